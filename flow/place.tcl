source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl

read_libraries slow
read_db $out/gplace.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

if {[catch {check_placement -verbose} message]} {
  fail "check_placement found illegal cells ($message)"
}
check_macros
check_supply_pins
check_macro_supply
check_grid 1

report_design $out/place
write_db $out/place.odb
