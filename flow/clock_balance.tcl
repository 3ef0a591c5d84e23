# The slices' registers lie behind their clock pins by the latency that each slice's slow view gives, so
# the top's leaf nets are brought within a window around them and every slice pin is delayed to meet that
# centre. Delay comes from buffers inserted on a leaf net or ahead of a slice pin, judged at the slow corner.
set balance_window 50
set balance_tolerance 8
set balance_rounds 24
set balance_buffer BUFx4$lead
set clock_name $clock_port

proc view_clock_paths {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      fail "no ${kind}_clock_tree_path in $lib"
    }
    lappend paths $value
  }
  return $paths
}

proc slow_arrival {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock slow]} {
    fail "no slow arrival of $clock at [get_full_name $pin]"
  }
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# mean slow latency of each leaf net's registers on the clock
proc leaf_means {clock} {
  set groups {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all $clock] {
    dict lappend groups [get_name [get_nets -of_objects $pin]] [expr {[dict get $corners slow] * 1e12}]
  }
  set means {}
  dict for {net times} $groups {
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc driver_location {net} {
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  fail "clock net $net has no driver"
}

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $macro_master} {
    dict set slice_pins [$inst getName] [get_pins [$inst getName]/$clock_port]
  }
}
lassign [view_clock_paths [lindex [dict get $block_libs slow] 0]] path_min path_max
set path_mid [expr {($path_min + $path_max) / 2.0}]

estimate_parasitics -placement
set means [leaf_means $clock_name]
set sorted [lsort -real [dict values $means]]
set late [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
set centre [expr {$late - $balance_window / 2.0}]
dict for {name pin} $slice_pins {
  set centre [expr {max($centre, [slow_arrival $pin $clock_name] + $path_mid)}]
}
puts [format "balance: leaves %.1f to %.1f ps, slice registers %.1f to %.1f ps behind their pins, centre %.1f ps" \
  [lindex $sorted 0] [lindex $sorted end] $path_min $path_max $centre]

set inserted 0
set slice_nets {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set count 0
  dict for {name pin} $slice_pins {
    set arrival [slow_arrival $pin $clock_name]
    if {$arrival + $path_mid >= $centre - $balance_tolerance} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    if {![dict exists $slice_nets $name]} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [list $pin] -location $location \
        -buffer_name ${name}_clock_delay_$round -net_name ${name}_clock_delay
      dict set slice_nets $name 1
    } else {
      insert_buffer -buffer_cell $balance_buffer -net [get_name [get_nets -of_objects $pin]] -location $location \
        -buffer_name ${name}_clock_delay_$round -net_name ${name}_clock_delay
    }
    incr count
  }
  dict for {net mean} $means {
    if {$mean >= $centre - $balance_window / 2.0} {
      continue
    }
    insert_buffer -buffer_cell $balance_buffer -net $net -location [driver_location $net] \
      -buffer_name clock_delay_${round}_$count -net_name clock_delay_${round}_$count
    incr count
  }
  incr inserted $count
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
  set means [leaf_means $clock_name]
}

set sorted [lsort -real [dict values $means]]
set arrivals {}
dict for {name pin} $slice_pins {
  lappend arrivals [slow_arrival $pin $clock_name]
}
puts [format "balance: %d buffers in %d rounds, leaves %.1f to %.1f ps, slice pins %.1f to %.1f ps" $inserted $round \
  [lindex $sorted 0] [lindex $sorted end] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
