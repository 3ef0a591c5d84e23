set core_period 1250

# functional mode: scan and memory test are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# functional mode: the macros take the functional side of the test multiplexers
set_case_analysis 0 [get_ports mbist_mode]

source constraints/bsu_slice.sdc
