source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/modes.tcl

# hold is repaired at the slow and fast corners together, and the clock slew is judged at typical
read_libraries {slow typical fast}
read_db $out/place.odb
read_constraints
set_flow_dont_use
# hold repair may use the kit's delay cells where the settings name them; the flow's list bars every xp cell
if {[info exists hold_delay_cells]} {
  foreach cell $hold_delay_cells {
    unset_dont_use [get_lib_cells $cell*]
  }
}
# the legaliser's reach, in sites and rows, where the settings widen it
set legalise_args {}
if {[info exists max_displacement]} {
  set legalise_args [list -max_displacement $max_displacement]
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set lead [cell_suffix [lindex $vt_list 0]]

# root gates beside the clock pin
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
foreach name $root_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no root clock gate $name"
  }
  set master [$inst getMaster]
  set x [expr {min(max(([$clock_box xMin] + [$clock_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$clock_box yMin] + [$clock_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  puts "root gate $name at [$inst getLocation]"
}
detailed_placement {*}$legalise_args

# the tree builder would give the macros a tree of their own, clocked well apart from the
# registers, so their clock pins leave the net here and join the register tree below
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend macro_pins $inst [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# the tree builder balances a gate like any other sink and its own clock's tree then comes on top,
# and with several corners loaded a generated clock takes the slow corner's latency up to its gate;
# so a root gate whose output is a clock of its own stays off the tree, on the clock pin's net
set own_clock_gates {}
foreach name $root_gates {
  set output [get_full_name [get_pins $name/GCLK]]
  foreach clock [all_clocks] {
    if {[lsearch -exact [get_full_name [get_property $clock sources]] $output] >= 0} {
      set iterm [[$block findInst $name] findITerm CLK]
      dict set own_clock_gates $name [list [get_name $clock] $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# clock wires are estimated on M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5
set buffers {}
foreach buffer $clock_buffers {
  lappend buffers $buffer$lead
}
clock_tree_synthesis -buf_list $buffers -root_buf $clock_root_buffer$lead \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# buffers of the tree below a net, level by level; a gate's output starts a tree of its own
proc tree_buffers {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend buffers $inst
        lappend next $output
      }
    }
    set nets $next
  }
  return $buffers
}

# leaf buffers of the register tree below a net: those that drive a register's clock pin, not a gate;
# with dummies set, a buffer that drives only the tree builder's dummy loads (clkload*) is no leaf either
proc tree_leaves {net {dummies 0}} {
  set leaves {}
  foreach inst [tree_buffers $net] {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isOutputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]
          && ![string match ICG* [$master getName]] && !($dummies && [string match clkload* [[$load getInst] getName]])} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# names of the nets of the tree below a net, itself included
proc tree_nets {net} {
  set names [dict create [$net getName] 1]
  foreach inst [tree_buffers $net] {
    dict set names [[[$inst findITerm Y] getNet] getName] 1
  }
  return $names
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# each macro gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest leaf buffer, so that it sits at the same depth as the registers
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer$lead]
set index 0
dict for {inst pins} $macro_pins {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[lindex $pin 0] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set root_net [lindex $pins 0 1]
  set nearest ""
  foreach leaf [tree_leaves $root_net] {
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    fail "no leaf of the tree on [$root_net getName] for [$inst getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clock from [$feed getName] beside [$nearest getName]"
  incr index
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# slow arrival of the clock at the driver of a net, in ps
proc net_arrival {net clock} {
  set driver [net_driver $net]
  set pin [sta::find_pin [$driver getName]/Y]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# With blocks on the tree, the tree builder delays every gate's branch on its own to meet the blocks'
# insertion delay, and the branches then differ by over 100 ps. The gates on the clock port's tree are
# moved to its register tree instead, and the branches that only fed gates are taken out. Gates behind
# a root gate, whose own tree the root gate's output drives, stay there: on the port's tree they would
# pass edges that the root gate stops.
# A gate hangs on the net above its nearest leaf whose arrival lies closest to that leaf's less the gate's
# own branch (the gate and two levels of its tree, about 90 ps at SS). Levels are no measure, because
# the tree builder's delay chains sit among them: two levels up put one gate 300 ps early. The blocks'
# branches end on dummy loads, and their buffers are no leaves here.
if {[llength $blackboxes]} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set leaves [tree_leaves $clock_net 1]
  set port_tree [tree_nets $clock_net]
  set gate_branch 90
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name [dict keys $port_tree] {
    set net [$block findNet $name]
    if {[net_driver $net] ne ""} {
      dict set arrivals $name [net_arrival $net $clock_port]
    }
  }
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || $name in $root_gates} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || ![dict exists $port_tree [[$clock_pin getNet] getName]]} {
      incr kept
      continue
    }
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
      if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
        set nearest $leaf
      }
    }
    set target [expr {[dict get $arrivals [[[$nearest findITerm Y] getNet] getName]] - $gate_branch}]
    set net [[$nearest findITerm A] getNet]
    set feed $net
    set error [expr {abs([dict get $arrivals [$net getName]] - $target)}]
    while {1} {
      set driver [net_driver $net]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {![dict exists $arrivals [$net getName]]} {
        break
      }
      set gap [expr {abs([dict get $arrivals [$net getName]] - $target)}]
      if {$gap < $error} {
        set feed $net
        set error $gap
      }
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    incr moved
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "gates: $moved moved to the register tree, $kept behind root gates left in place,\
    $removed buffers of their branches removed"
}

# the gate goes back on the clock pin's net, and its delay chain follows the balancing below
dict for {name gate} $own_clock_gates {
  lassign $gate gate_clock iterm net
  $iterm connect $net
}
estimate_parasitics -placement

# a block's clock pin that hangs on a long wire gets a buffer of its own beside it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $macro_master} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    if {[pin_slew $pin typical] <= $clock_slew_limit} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $macro_clock_buffer$lead -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name [$inst getName]_clock_buffer -net_name [$inst getName]_clock
  }
}

# leaf buffers whose sinks see too slow an edge at typical are sized up
estimate_parasitics -placement
set drivers {}
foreach pin [sink_clock_pins] {
  if {[pin_slew $pin typical] > $clock_slew_limit} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx(\d+)} $master -> drive] && $drive < 16} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f$lead]
    puts "$name: $master to BUFx16f$lead for the clock slew"
  }
}

# the top's registers are brought level with the slices' registers
if {[llength $blackboxes]} {
  source flow/clock_balance.tcl
}

# the gate's registers would lead the others by a whole tree, so a chain of buffers below the gate
# brings their mean latency at the slow corner level with that of the registers on the clock pin
estimate_parasitics -placement
dict for {name gate} $own_clock_gates {
  set gate_clock [lindex $gate 0]
  set times [dict get [register_latencies $clock_port] slow]
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set box [[$block findInst $name] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set index 0} {$index < $delay_chain_limit} {incr index} {
    set times [dict get [register_latencies $gate_clock] slow]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean >= $target - $delay_step / 2} {
      break
    }
    set output [[[$block findInst $name] findITerm GCLK] getNet]
    insert_buffer -buffer_cell $clock_root_buffer$lead -net [$output getName] -location $location \
      -buffer_name ${gate_clock}_delay_$index -net_name ${gate_clock}_delay_$index
  }
  puts [format "%s: %d delay buffers, mean latency %.1f ps against %.1f ps" $gate_clock $index $mean $target]
}

global_connect
detailed_placement {*}$legalise_args
estimate_parasitics -placement
report_stage $out/cts_tree $clock_port

# The top's scan inputs sit on leaves up to 60 ps apart, so its hold repair needs more buffers than the
# default share of a fifth of the cells.
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage $out/cts_budgets $clock_port

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
  -max_buffer_percent $hold_buffer_percent

# memory test drives the macros from the collar's side of the multiplexers, which the functional mode leaves untimed
read_mode mbist
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
  -max_buffer_percent $hold_buffer_percent
report_stage $out/cts_mbist $clock_port
# scan shift opens every clock gate, so its hold paths differ from the functional mode's
read_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_mode func
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
  -max_buffer_percent $hold_buffer_percent
detailed_placement {*}$legalise_args
optimize_mirroring
global_connect
estimate_parasitics -placement

if {[catch {check_placement -verbose} message]} {
  fail "check_placement found illegal cells ($message)"
}
check_supply_pins
check_grid 1

report_design $out/cts
report_stage $out/cts $clock_port
write_db $out/cts.odb
