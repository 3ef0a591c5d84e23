# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macro has only a typical view, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# the top's crossbar register or return arbitration beside the pins, about 4 fF with its wire
set_load 4 [all_outputs]

# hand-off views are written without drivers, which write_timing_model would count into every arc
if {![info exists ::without_drivers] || !$::without_drivers} {
  source constraints/bsu_slice.drivers.sdc
}

# port budgets against the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# inputs from the top's registers beside the pins
set registered_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match rsp_accept* [get_name $port]]} {
    lappend registered_inputs $port
  }
}
set_input_delay {*}$outside -max [expr {0.35 * $core_period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# rsp_accept comes from the top's return arbitration, which reads this slice's registered response
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] [get_ports rsp_accept*]
set_input_delay {*}$outside -min 0 [get_ports rsp_accept*]

# every output leaves a register
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
