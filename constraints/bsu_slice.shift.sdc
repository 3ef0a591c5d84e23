set core_period 10000

# scan shift: test_mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# scan shift: every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/bsu_slice.sdc
