# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk leaves the one clock gate that reg_clk_en enables
set reg_clk_gates {}
foreach pin [get_fanout -from [get_ports reg_clk_en] -flat -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    lappend reg_clk_gates [get_full_name [get_cells -of_objects $pin]]
  }
}
if {[llength $reg_clk_gates] != 1} {
  error "reg_clk: expected one clock gate enabled by reg_clk_en, found [llength $reg_clk_gates]"
}
# reg_clk is a generated clock on the gate's output, core_clk divided by two in phase, or undivided in shift
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges $reg_clk_edges [get_pins [lindex $reg_clk_gates 0]/GCLK]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the slices' macros have only a typical view, so they take twice the derate in a session that reads it
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells]} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# an input register of the neighbouring block with about 20 um of wire
set_load 4 [all_outputs]

# hand-off views are written without drivers, which write_timing_model would count into every arc
if {![info exists ::without_drivers] || !$::without_drivers} {
  source constraints/bsu.drivers.sdc
}

# port budgets against the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# north NoC ports
set_input_delay {*}$core -max 560 [get_ports -filter "direction == input" noc*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" noc*]
set_output_delay {*}$core -max 560 [get_ports -filter "direction == output" noc*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" noc*]

# east die-to-die ports
set_input_delay {*}$core -max 680 [get_ports -filter "direction == input" d2d*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" d2d*]
set_output_delay {*}$core -max 680 [get_ports -filter "direction == output" d2d*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" d2d*]

# AXI4-Lite register port
set_input_delay {*}$reg -max 1000 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$reg -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$reg -max 1000 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$reg -min 0 [get_ports -filter "direction == output" axi_*]

# The chip's clock controller drives reg_clk_en from a register at the clock root, and it feeds the reg_clk gate
# at the clock pin, which sees the edge about 700 ps before the registers at SS. Counted from the registers'
# mean arrival, as every budget is, a quarter of the period leaves the gate's enable its setup.
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports reg_clk_en]
set_input_delay {*}$core -min 0 [get_ports reg_clk_en]

# static test controls, set by the test controller long before use. Sign-off holds them in every mode, but
# the flow leaves scan_en and test_mode free to buffer their nets, and the slices' own trees take 400 ps.
set_input_delay {*}$core -max [expr {0.20 * $core_period}] [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en mbist_mode}]

# scan data from and to the test access port at the die's edge, which leaves the chains most of the period
set_input_delay {*}$core -max [expr {0.20 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.20 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# memory test status leaves registers for the test controller, half the period
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {mbist_done mbist_pass}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_pass}]

# the resets and mbist_start are asynchronous and enter two-stage synchronisers; a zero input delay
# makes them timed, and the exceptions below replace their setup path by a bound of one period of
# their clock to the first stage, without clock latency
set_input_delay -clock core_clk 0 [get_ports {core_rst_n mbist_start}]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# asynchronous inputs, bound to one core_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n mbist_start}]
# asynchronous inputs have no hold relation to the clock
set_false_path -hold -from [get_ports {core_rst_n mbist_start}]
# asynchronous input, bound to one reg_clk period. It also gates the AXI ready outputs ahead of its
# synchroniser, so that no access is taken at an edge at which it is low; the same bound, less the
# output budget, makes a fall just after a reg_clk edge reach those outputs before the next one.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports reg_rst_n]
# asynchronous input, no hold relation to the clock
set_false_path -hold -from [get_ports reg_rst_n]
