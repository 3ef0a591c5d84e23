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
