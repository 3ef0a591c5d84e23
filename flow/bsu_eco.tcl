# The top's ECO reads its settings through this overlay (the Makefile passes it as SETTINGS to that stage
# alone, and only that stage's stamp hashes it), so that a change here leaves the slice's ECO alone.
source flow/bsu_settings.tcl

# Repairs judged on one extraction did not all hold on the next, since the new route of the edited nets
# moves its neighbours too (top_route_3: hold repaired to +5 ps on the router's extraction read -36.4 ps at
# FF on the ECO's own). A second round repairs what the first round's extraction shows.
set eco_rounds 2

# The legaliser's reach for the edited cells, in whole um across and up, tried in turn; empty is its default
# (500 sites and 100 rows). A trial on top_route_3 with a first reach of 50 by 5 um still moved the 177
# edited cells by 992 um in all and one of them by 57 um.
set eco_displacements {{6 2} {25 6} {}}

# repair_design judges slew more kindly than the timer, so it aims below the limit (flow/bsu_groute.tcl)
rename repair_design flow_repair_design
proc repair_design {args} {
  flow_repair_design -slew_margin 20 {*}$args
}

# The first build of this ECO on top_route_6 stopped in its detailed route with DRT-1231 (no access point
# on a register's SI pin) after a new cell had been placed against it, so the edited cells are legalised
# with a site of room on each side. At this step the edited cells are the only ones not locked.
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set edited [lsearch -all -inline -not -exact [lmap inst [[ord::get_db_block] getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller] ? [$inst getName] : ""}
  }] ""]
  set cells [lmap name $edited {sta::find_instance $name}]
  set_placement_padding -instances $cells -left 1 -right 1
  set status [catch {flow_detailed_placement {*}$args} message]
  set_placement_padding -instances $cells -left 0 -right 0
  if {$status} {
    error $message
  }
}
