# wrong on purpose: core_clk at 900 ps, well short of the specification's 1.25 ns, so the flat timing must fail
set core_period 900
set reg_clk_edges {1 2 5}

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source constraints/bsu.sdc
