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

# clock input of a leaf net's driver, a buffer or a gate, and the driver's location
proc leaf_driver_input {net} {
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      return [list [get_pins [$inst getName]/$input] \
        [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]]
    }
  }
  fail "clock net $net has no driver"
}

# one buffer of delay ahead of a pin: the first makes a net of its own for the pin, the next ones go on that net
proc delay_pin {pin location name round first} {
  global balance_buffer
  if {$first} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [list $pin] -location $location \
      -buffer_name ${name}_$round -net_name $name
  } else {
    insert_buffer -buffer_cell $balance_buffer -net [get_name [get_nets -of_objects $pin]] -location $location \
      -buffer_name ${name}_$round -net_name $name
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_root_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The tree builder's clusters can leave a register far from the rest of its leaf: on top_route_4
# g_port[4].u_ingress.ring[359] stood 61 um from its leaf driver and saw a 149 ps edge at TT. Such a register
# moves to the leaf of the same tree, so behind the same gate, whose driver is nearest. Where no leaf of the
# tree is near, it gets a copy of its leaf driver beside it, fed from the driver's own input.
set rehang_distance 25.0
set root_leaves {}
set copies {}
set rehung 0
set copied 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]
        || [string match ICG* [$master getName]] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [centre_of [$iterm getInst]] x y
    if {[distance $driver $x $y] / 1000.0 > $rehang_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set root [clock_root_net $net]
  if {![dict exists $copies [$driver getName]]} {
    dict set copies [$driver getName] {}
  }
  if {![dict exists $root_leaves [$root getName]]} {
    dict set root_leaves [$root getName] [tree_leaves $root 1]
  }
  foreach iterm $far {
    lassign [centre_of [$iterm getInst]] x y
    set nearest $driver
    foreach leaf [dict get $root_leaves [$root getName]] {
      if {[distance $leaf $x $y] < [distance $nearest $x $y]} {
        set nearest $leaf
      }
    }
    if {[distance $nearest $x $y] / 1000.0 > $rehang_distance} {
      set nearest ""
      foreach copy [dict get $copies [$driver getName]] {
        if {[distance $copy $x $y] / 1000.0 <= $rehang_distance / 2} {
          set nearest $copy
        }
      }
      if {$nearest eq ""} {
        set index [llength [dict get $copies [$driver getName]]]
        set nearest [odb::dbInst_create $block [$driver getMaster] [$driver getName]_near_$index]
        # the net must not share the copy's name, or a SPEF reader takes its nodes for the copy's pins
        set copy_net [odb::dbNet_create $block [$driver getName]_near_${index}_clock]
        $copy_net setSigType CLOCK
        [$nearest findITerm A] connect [[$driver findITerm A] getNet]
        [$nearest findITerm Y] connect $copy_net
        $nearest setLocation $x $y
        $nearest setPlacementStatus PLACED
        dict lappend copies [$driver getName] $nearest
        incr copied
      }
    }
    if {$nearest ne $driver} {
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr rehung
    }
  }
}
puts "rehang: $rehung registers moved to a nearer leaf of their tree, $copied leaf drivers copied"

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $macro_master} {
    dict set slice_pins [$inst getName] [get_pins [$inst getName]/$clock_port]
  }
}
lassign [view_clock_paths [lindex [dict get $block_libs slow] 0]] path_min path_max
set path_mid [expr {($path_min + $path_max) / 2.0}]

# The routed wire to the slice pins is slower than this stage's estimate, and the wire to the top's own
# leaves is not: on top_route_7 the slice pins saw the clock at 527.5 to 547.2 ps at SS on the final
# extraction against 503.5 to 523.1 ps estimated on the tree stage's database, while the top's registers
# averaged 813.5 ps against 818.8 ps. The slices' registers therefore came 49.3 ps after the top's on
# average in the flat timing, and the skew across the slice pins reached 109.6 ps. The slice pins' arrival
# is counted with the measured difference, so that they take that much less delay ahead of them.
set slice_pin_route_ps 24.0

estimate_parasitics -placement
set means [leaf_means $clock_name]
set sorted [lsort -real [dict values $means]]
set late [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
set centre [expr {$late - $balance_window / 2.0}]
dict for {name pin} $slice_pins {
  set centre [expr {max($centre, [slow_arrival $pin $clock_name] + $path_mid + $slice_pin_route_ps)}]
}
puts [format "balance: leaves %.1f to %.1f ps, slice registers %.1f to %.1f ps behind their pins, centre %.1f ps" \
  [lindex $sorted 0] [lindex $sorted end] $path_min $path_max $centre]

# A clock gate's enable is captured at the gate, a whole branch (the gate and the tree below it) ahead of
# the registers that it gates. The gates hang high on the register tree, and on top_cts_3 they saw the clock
# about 300 ps before the registers, so enables fed from a slice's req_ready missed setup by 180 ps at SS.
# Each gate on the port's tree is therefore brought to the centre less its own branch, measured here on the
# built tree, by buffers ahead of its clock pin; the registers below it then land near the centre too.
proc gate_sink_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]]} {
          lappend next [[$sink findITerm Y] getNet]
        } else {
          lappend pins [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $pins
}

set port_tree [tree_nets [[$block findBTerm $clock_port] getNet]]
set gate_targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || $name in $root_gates} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $port_tree [$clock_net getName]]} {
    continue
  }
  set times {}
  foreach pin [gate_sink_pins $inst] {
    lappend times [slow_arrival $pin $clock_name]
  }
  if {![llength $times]} {
    continue
  }
  set branch [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [slow_arrival [get_pins $name/CLK] $clock_name]}]
  dict set gate_targets $name [expr {$centre - $branch}]
}
# one buffer ahead of each gate still early, round by round, until none is
proc delay_gates {first last} {
  global gate_targets gate_nets balance_tolerance clock_name
  set block [ord::get_db_block]
  set inserted 0
  for {set round $first} {$round < $last} {incr round} {
    set count 0
    dict for {name target} $gate_targets {
      set pin [get_pins $name/CLK]
      if {[slow_arrival $pin $clock_name] >= $target - $balance_tolerance} {
        continue
      }
      set box [[$block findInst $name] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      delay_pin $pin $location ${name}_gate_delay $round [expr {![dict exists $gate_nets $name]}]
      dict set gate_nets $name 1
      incr count
    }
    incr inserted $count
    if {$count == 0} {
      break
    }
    # arrivals are searched again only on request
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  return [list $inserted $round]
}
set gate_nets {}
lassign [delay_gates 0 $balance_rounds] gate_inserted round

# With its delay buffers beside the gate, the net that feeds the chains ran to every gate: on top_route_3 one
# such net carried 77 chains over 169 um and arrived 68 ps later once routed than its estimate. Each chain is
# spread from the feed net's driver to its gate instead, so that every wire is a short segment with one load,
# and the gates that then come early get more delay. The chain's buffers stand at even steps between the
# two and none at the feed driver itself: on top_route_7 the first buffer of each of 77 chains stood at the
# same feed driver, 141 delay buffers lay within 10 um of it, and the static drop peaked there at 1.686% VDD.
proc gate_chain {name} {
  set chain {}
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$net getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ${name}_gate_delay* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return [list $chain $net]
}

set spread 0
dict for {name target} $gate_targets {
  if {![dict exists $gate_nets $name]} {
    continue
  }
  lassign [gate_chain $name] chain feed
  set feed_driver [net_driver $feed]
  if {$feed_driver eq "" || ![llength $chain]} {
    continue
  }
  lassign [centre_of $feed_driver] x0 y0
  lassign [centre_of [$block findInst $name]] x1 y1
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1)}]
    set inst [lindex $chain $index]
    $inst setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
  }
  incr spread
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set errors {}
dict for {name target} $gate_targets {
  lappend errors [expr {[slow_arrival [get_pins $name/CLK] $clock_name] - $target}]
}
set errors [lsort -real $errors]
puts [format "balance: %d gate chains spread from their feed driver, gates %.1f to %.1f ps from their target" \
  $spread [lindex $errors 0] [lindex $errors end]]
lassign [delay_gates $balance_rounds [expr {2 * $balance_rounds}]] more round
incr gate_inserted $more

set early 0
dict for {name target} $gate_targets {
  if {[slow_arrival [get_pins $name/CLK] $clock_name] < $target - $balance_tolerance} {
    incr early
  }
}
puts [format "balance: %d gates, %d buffers ahead of them in %d rounds, %d still early" \
  [dict size $gate_targets] $gate_inserted $round $early]
set means [leaf_means $clock_name]

set inserted 0
set slice_nets {}
set leaf_nets {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set count 0
  dict for {name pin} $slice_pins {
    set arrival [slow_arrival $pin $clock_name]
    if {$arrival + $path_mid + $slice_pin_route_ps >= $centre - $balance_tolerance} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    delay_pin $pin $location ${name}_clock_delay $round [expr {![dict exists $slice_nets $name]}]
    dict set slice_nets $name 1
    incr count
  }
  # A buffer on a leaf net itself drove the whole leaf, and on a long one added far more than a step: on
  # top_cts_5 a leaf went from early to 1,016 ps with 165 ps of slew. The delay goes ahead of the leaf's
  # driver instead, where each buffer drives only the next.
  dict for {net mean} $means {
    if {$mean >= $centre - $balance_window / 2.0} {
      continue
    }
    lassign [leaf_driver_input $net] input location
    delay_pin $input $location ${net}_leaf_delay $round [expr {![dict exists $leaf_nets $net]}]
    dict set leaf_nets $net 1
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

# The reg_clk gate stands at the clock pin and sees the edge about 800 ps before the registers, while
# reg_clk_en's budget counts from their mean arrival, so its enable missed setup by 60 ps at SS on
# top_cts_5. Part of the gate's delay chain goes ahead of its clock pin, and the chain below it then
# comes out that much shorter.
foreach name $root_gates {
  set pin [get_pins $name/CLK]
  set start [slow_arrival $pin $clock_name]
  set box [[$block findInst $name] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set count 0
  while {[slow_arrival $pin $clock_name] < $start + $root_gate_delay && $count < $delay_chain_limit} {
    delay_pin $pin $location ${name}_root_delay $count [expr {$count == 0}]
    incr count
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "balance: %s clock pin from %.1f to %.1f ps with %d buffers" $name $start \
    [slow_arrival $pin $clock_name] $count]
}
