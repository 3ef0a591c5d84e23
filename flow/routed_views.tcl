source flow/common.tcl

# one corner a session, since a view written with several loaded takes the slow clock-to-output
set corner $::env(CORNER)
read_libraries $corner
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
set without_drivers 1
read_constraints

set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$out/routed_views"}]
file mkdir $views
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
