set_output_delay -clock core_clk -max 500 [get_ports rsp_valid_q]
