# The top's ECO reads its settings through this overlay (the Makefile passes it as SETTINGS to that stage
# alone, and only that stage's stamp hashes it), so that a change here leaves the slice's ECO alone.
source flow/bsu_settings.tcl

# Repairs judged on one extraction did not all hold on the next, since the new route of the edited nets
# moves its neighbours too (top_route_3: hold repaired to +5 ps on the router's extraction read -36.4 ps at
# FF on the ECO's own). A second round repairs what the first round's extraction shows, and a third what
# the second's shows: on top_route_8 the second round left setup at -22.3 ps at SS on 6 endpoints, and one
# more round run by hand on its final database (eco.tcl with these settings and one round) sized 20 cells
# and ended with no setup miss in the flow's timing (runs/top_route.rst). A round that finds nothing to
# repair ends the loop, so the rounds are a limit.
set eco_rounds 3

# The legaliser's reach for the edited cells, in whole um across and up, tried in turn; empty is its default
# (500 sites and 100 rows). A trial on top_route_3 with a first reach of 50 by 5 um still moved the 177
# edited cells by 992 um in all and one of them by 57 um.
set eco_displacements {{6 2} {25 6} {}}

# repair_design judges slew more kindly than the timer, so it aims below the limit (flow/bsu_groute.tcl).
# It also judges the nets that it makes on the platform's average wire, 32 ohm per um, while the extraction
# read 6.6 kohm on the 90 um of the net that a wire buffer (BUFx16f) drove on top_route_7: its eight loads
# saw up to 343 ps at SS, and the second round's repair_design left them so. After repair_design, each net
# whose loads the extraction still reads over the limit, and whose loads lie far from its driver, gets a
# repeater halfway between the two, so that each half has a quarter of the wire's delay.
set split_min_um 30.0
set split_count 0
rename repair_design flow_repair_design
proc repair_design {args} {
  global out split_min_um split_count vt_list
  flow_repair_design -slew_margin 20 {*}$args
  set report $out/eco_slew_[incr ::eco_slew_reads].rpt
  report_check_types -max_slew -violators -format end > $report
  set file [open $report]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[regexp {VIOLATED} $line]} {
      close $file
      fail "eco: unparsed slew report line: $line"
    }
  }
  close $file
  if {[dict size $pins] != [sta::max_slew_violation_count]} {
    fail "eco: the slew report lists [dict size $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  set nets {}
  dict for {name value} $pins {
    set net [get_nets -of_objects [get_pins $name]]
    dict set nets [get_full_name $net] 1
  }
  set block [ord::get_db_block]
  set split 0
  dict for {name value} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set x0 $x
        set y0 $y
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || ![llength $xs]} {
      continue
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set reach [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$reach < $split_min_um} {
      puts "eco: $name misses slew with its loads $reach um from its driver, left to the report"
      continue
    }
    set master [[$driver getMaster] getName]
    set cell [expr {[string match BUF* $master] ? $master : "BUFx12f[cell_suffix [lindex $vt_list 0]]"}]
    set location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
    insert_buffer -buffer_cell $cell -net $name -location $location -buffer_name split_${split_count} \
      -net_name split_${split_count}_net
    puts [format "eco: %s, loads %.1f um from its driver %s, split by %s at %.1f %.1f" $name $reach \
      [$driver getName] $cell {*}$location]
    incr split_count
    incr split
  }
  puts "eco: $split slow nets split halfway, of [dict size $nets] with pins over the slew limit"
}

# The flat timing read the path from a slice's req_ready 8.2 ps slower than the top's own timing on
# top_route_7 (-28.4 against -20.2 ps at SS), so the ECO's sizing works to a margin of that size. Its
# first build with the margin stopped in the first setup pass with GRT-0703 (no routed segment at a pin)
# as the resizer began to remove buffers, which changes the routed nets under the global router's
# incremental state, so the setup repair removes none.
set eco_setup_margin 10
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  set index [lsearch -exact $args -setup_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::eco_setup_margin
    lappend args -skip_buffer_removal
  }
  flow_repair_timing {*}$args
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
