set check "idle power"
source scripts/checks/load.tcl

# pins that carry activity, for the top and for each slice; internal Liberty pins have none to take
set levels [concat top $slices]
foreach level $levels {
  set level_pins($level) 0
}
set leaf_pins [get_pins -hierarchical -filter "is_hierarchical == 0 && direction != internal" *]
foreach pin $leaf_pins {
  set level top
  regexp {^(u_slice_\d+)/} [get_full_name $pin] -> level
  incr level_pins($level)
}
incr level_pins(top) [llength [get_ports *]]
set pins 0
foreach level $levels {
  incr pins $level_pins($level)
}

set sdc_period_ns [expr {1e9 * [sta::time_ui_sta [get_property [get_clocks core_clk] period]]}]

# time span of a dump, from its first to its last time step, which read_vcd divides the toggles by
proc dump_span_ns {vcd} {
  set handle [open $vcd]
  set header ""
  while {[gets $handle line] >= 0 && ![string match {$enddefinitions*} $line]} {
    if {[string match {$timescale*} $line] || $header ne ""} {
      append header " $line"
    }
    if {[string match {*$end*} $header]} {
      break
    }
  }
  if {![regexp {(\d+)\s*(fs|ps|ns)} $header -> step unit]} {
    fail "no timescale in $vcd"
  }
  set scale [expr {$step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
  set first ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^#(\d+)} $line -> first]} {
      break
    }
  }

  # the last time step, from the end of the file backwards
  set size [file size $vcd]
  set last ""
  for {set back 1048576} {$last eq "" && $back < 2 * $size} {set back [expr {4 * $back}]} {
    set from [expr {max(0, $size - $back)}]
    seek $handle $from
    set lines [split [read $handle] "\n"]
    if {$from > 0} {
      set lines [lrange $lines 1 end]
    }
    foreach line $lines {
      regexp {^#(\d+)$} $line -> last
    }
  }
  close $handle
  if {$first eq "" || $last eq ""} {
    fail "no time steps in $vcd"
  }
  return [expr {($last - $first) * $scale}]
}

# the window of one simulation: its first and last cycle from the log, and the period from the dump
proc window {vcd log} {
  need $log "simulation log"
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {window: cycles (\d+) to (\d+)} $text -> start end] || $end <= $start} {
    fail "no window in $log"
  }
  set span [dump_span_ns $vcd]
  return [list $start $end [expr {$span / ($end - $start)}] $span]
}

# power of one simulation's activity, in mW: the total and the macros' part
proc block_power {vcd scope} {
  global levels level_pins leaf_pins
  need $vcd "activity"

  # activity of an earlier dump would stay on every pin that this one does not name; pin by pin,
  # because unset_power_activity gathers its list at a cost that grows with its square
  foreach pin $leaf_pins {
    sta::unset_power_pin_activity $pin
  }
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set annotation [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
    fail "read_vcd of $vcd reported no annotation"
  }

  # a scope that misses a level leaves that level's pins without activity
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  foreach level $levels {
    set missing($level) 0
  }
  foreach line [split $unannotated "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set level top
    regexp {^(u_slice_\d+)/} $name -> level
    incr missing($level)
  }
  set coverage {}
  foreach level $levels {
    dict set coverage $level [expr {100.0 * ($level_pins($level) - $missing($level)) / max(1, $level_pins($level))}]
  }

  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts $report
  set groups {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\w+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)} $line -> group internal switching leakage total]} {
      dict set groups $group [expr {1e3 * $total}]
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group]} {
      fail "no $group row in the power report for $vcd"
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  return [list $cells [dict get $groups Macro] $annotated $coverage]
}

set corner_tag [dict get $corner_tags $corner]
puts "note: parasitics $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}]"
puts [format "corner: %s, the kit's %s Liberty, core_clk at %.3f ns in the constraints" $corner $corner_tag $sdc_period_ns]

set problems {}
set results {}
foreach {run label} {WORKLOAD "full load" IDLE "idle"} {
  set vcd $::env(${run}_VCD)
  set scope $::env(${run}_SCOPE)
  lassign [block_power $vcd $scope] cells($run) macros($run) annotated coverage
  lassign [window $vcd $::env(${run}_LOG)] start end period span
  set slices_covered 0
  foreach slice $slices {
    if {[dict get $coverage $slice] >= $::env(ANNOTATED_PCT)} {
      incr slices_covered
    }
  }
  lappend results [format "%s: %.3f mW of standard cells, %d cycles of %.3f ns (cycles %d to %d, %.1f ns), scope %s" \
    $label $cells($run) [expr {$end - $start}] $period $start $end $span $scope]
  lappend results [format "%s: activity on %d of %d pins and ports, %.1f%% of the top's, %d of %d slices at %s%% or more" \
    $label $annotated $pins [dict get $coverage top] $slices_covered [llength $slices] $::env(ANNOTATED_PCT)]

  # each dump must run core_clk at the constraints' period and give every level its activity
  if {abs($period - $sdc_period_ns) > 0.01 * $sdc_period_ns} {
    lappend problems [format "the %s dump runs core_clk at %.3f ns, not %.3f ns" $label $period $sdc_period_ns]
  }
  if {$annotated < $::env(ANNOTATED_PCT) / 100.0 * $pins} {
    lappend problems [format "the %s dump gives the activity of %.1f%% of the pins, under %s%%" \
      $label [expr {100.0 * $annotated / $pins}] $::env(ANNOTATED_PCT)]
  }
  dict for {level percent} $coverage {
    if {$percent < $::env(ANNOTATED_PCT)} {
      lappend problems [format "the %s dump under %s leaves %.1f%% of %s pins without activity" \
        $label $scope [expr {100.0 - $percent}] [expr {$level eq "top" ? "the top's" : "${level}'s"}]]
    }
  }
}
foreach line $results {
  puts $line
}
puts [format "note: the macros take %.3f mW at full load and %.3f mW idle by their Liberty view, outside both figures" \
  $macros(WORKLOAD) $macros(IDLE)]

if {[llength $problems]} {
  fail [join $problems ", "]
}
set full $cells(WORKLOAD)
set idle $cells(IDLE)
if {$full <= 0.0} {
  fail "the full-load power is $full mW"
}
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}]
puts [format "%s idle power: %.3f mW idle against %.3f mW at full load, %.1f%% (limit %s%%), %s corner" \
  $verdict $idle $full $ratio $::env(LIMIT_PCT) $corner_tag]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
