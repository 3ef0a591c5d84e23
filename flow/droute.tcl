source flow/common.tcl
source flow/checks.tcl

read_libraries slow
read_db $out/groute.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_db $out/droute_wires.odb

# fill every gap in the rows; decap cells beside routed wires can break spacing, so plain fillers only.
# Each implant needs fillers of its own flavour.
set fillers {}
foreach vt $vt_list {
  foreach cell $fill_cells {
    lappend fillers $cell[cell_suffix $vt]
  }
}
filler_placement $fillers
if {[catch {check_placement -verbose} message]} {
  fail "check_placement found illegal cells ($message)"
}
global_connect
check_supply_pins
check_grid 1
check_antennas -report_file $out/route_antennas.rpt

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "router violations: $violations"
write_db $out/route.odb

# parasitics for the ECO, extracted once the database is written, because extraction drops the router's patches
set rcx_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/route.spef
