set core_period 1250

# memory test: scan is off
set_case_analysis 0 [get_ports test_mode]
# memory test: no shift
set_case_analysis 0 [get_ports scan_en]
# memory test: the macros take the test side of their multiplexers
set_case_analysis 1 [get_ports mbist_mode]

source constraints/bsu_slice.sdc
