source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/modes.tcl

read_libraries {slow typical fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $out/groute_first $clock_port

# repairs with the routed wires, each followed by a reroute of the nets that moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/groute_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
read_mode mbist
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
report_stage $out/groute_mbist $clock_port
# scan shift opens every clock gate, so its hold paths differ from the functional mode's
read_mode shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
read_mode func
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/groute_congestion_timing.rpt
estimate_parasitics -global_routing

repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $out/groute_antennas.rpt
global_connect

if {[catch {check_placement -verbose} message]} {
  fail "check_placement found illegal cells ($message)"
}
check_supply_pins

report_design $out/groute
report_stage $out/groute $clock_port
write_db $out/groute.odb
