set core_period 10000
set reg_clk_edges {1 2 3}

# scan shift: test_mode opens every clock gate, the register clock gate too
set_case_analysis 1 [get_ports test_mode]
# scan shift: every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/bsu.sdc
