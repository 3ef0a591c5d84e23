# The top's global route reads its settings through this overlay (the Makefile passes it as SETTINGS to that
# stage alone, and only that stage's stamp hashes it).
#
# The slices' abstract blocks M1 to M6, so over a slice only M7 is free. With M7 as the router's top layer,
# FastRoute counts a lone layer between a block's obstruction and the top of its range as blocked too: over
# the slices it gave M7 no capacity at all, and the NoC nets, whose pins sit on M7 above the north slices,
# went down M5 and M3 under the blockage (57,156 of overflow, runs/top_route.rst). With M8 in the range at
# no capacity, M7 over the slices keeps its tracks and no route uses M8; the detailed router keeps M7 as its
# top layer, since the route stage reads the settings without this overlay.
source flow/bsu_settings.tcl
set max_layer M8
lappend layer_adjustments M8 1.0

# The global-routing cells here are 0.57 um square, so each layer's capacity is rounded down to whole tracks
# in every cell, and the slice's adjustments left M2 three tracks a cell and M4 and M6 fewer than their
# share. On top_cts_8 the first route kept 89 of overflow with them, 23 of it in cells of no capacity inside
# the north slices' south edges, where the detailed router shorted NoC nets with the slices' supply. With M2
# at 0.7, M4 at 0.1 and M6 at 0.05 the same route had none and 2.3% less wire (runs/top_route.rst).
set layer_adjustments {M2 0.7 M3 0.7 M4 0.1 M5 0.15 M6 0.05 M7 0.1 M8 1.0}

# The global router's own iterations did not clear what is left: on top_cts_4 a side run read 1,671 of
# overflow after two iterations, 1,603 of it sideways on M6 over the north slices, where NoC nets that come
# up a channel turn along a slice towards their pins (runs/top_route.rst), and the stage was still iterating
# after 21 of its 50 extra iterations (44 minutes). So the top's global routes run five iterations and keep
# the overflow that they leave; it stands in groute_congestion.rpt, and the detailed router and its checker
# judge the result. This changes only the options of the command that flow/groute.tcl calls.
#
# While overflow stands, this OpenROAD takes the clock tree's non-default rules off one net at a time and
# starts its iterations again after each (GRT-0273): the first run with five iterations was on its fifth
# restart after 8 minutes, with 120 gated trees to go. The rules (double spacing on the tree's upper nets)
# are taken off every net before the first route instead, so the clock nets route at the default rule.
rename global_route flow_global_route
proc global_route {args} {
  if {"-start_incremental" ni $args} {
    lappend args -allow_congestion
  }
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    lappend args -congestion_iterations 5
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "global route: non-default rules taken off $cleared nets"
  }
  flow_global_route {*}$args
}

# repair_design judges a driver's slew more kindly than the timer does: on top_groute_10 it found 34 of the
# 46 nets over 320 ps at SS and left 30 over, among them the request fields that run to all eight slices
# over 315 um, and the extracted route read 0.45 ns on them. With a margin of 20% it left none.
rename repair_design flow_repair_design
proc repair_design {args} {
  flow_repair_design -slew_margin 20 {*}$args
}
