set check "idle power"
source scripts/checks/load.tcl

# standard-cell power of the whole block under one simulation's activity, in mW
proc cell_power {vcd scope} {
  need $vcd "activity"
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set annotation [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
    fail "read_vcd of $vcd reported no annotation"
  }

  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set groups {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\w+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Total Macro} {
    if {![dict exists $groups $group]} {
      fail "no $group row in the power report for $vcd"
    }
  }
  puts $report
  set total [lindex [dict get $groups Total] 3]
  set macro [lindex [dict get $groups Macro] 3]
  set pad [expr {[dict exists $groups Pad] ? [lindex [dict get $groups Pad] 3] : 0.0}]
  return [list [expr {1e3 * ($total - $macro - $pad)}] $annotated]
}

lassign [cell_power $::env(WORKLOAD_VCD) $::env(WORKLOAD_SCOPE)] full full_pins
lassign [cell_power $::env(IDLE_VCD) $::env(IDLE_SCOPE)] idle idle_pins

# most pins and ports must take their activity from the simulation, as signoff asks of its own
# power check; the cells' internal Liberty pins have none to take
set pins [expr {[llength [get_pins -hierarchical -filter "is_hierarchical == 0 && direction != internal" *]] \
  + [llength [get_ports *]]}]
puts "note: parasitics $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}], $corner corner"
puts [format "full load: %.3f mW of standard cells, activity on %d of %d pins and ports" $full $full_pins $pins]
puts [format "idle:      %.3f mW of standard cells, activity on %d of %d pins and ports" $idle $idle_pins $pins]
foreach annotated [list $full_pins $idle_pins] {
  if {$annotated < $::env(ANNOTATED_PCT) / 100.0 * $pins} {
    fail [format "the simulation gives the activity of %.1f%% of the pins, under %s%%" \
      [expr {100.0 * $annotated / $pins}] $::env(ANNOTATED_PCT)]
  }
}
if {$full <= 0.0} {
  fail "the full-load power is $full mW"
}
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}]
puts [format "%s idle power: %.3f mW idle against %.3f mW at full load, %.1f%% (limit %s%%)" \
  $verdict $idle $full $ratio $::env(LIMIT_PCT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
