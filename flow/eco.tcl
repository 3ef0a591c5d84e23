source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/modes.tcl

read_libraries {slow typical fast}
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set rcx_rules $platform_dir/rcx_patterns.rules

# Each corner reads the SPEF on its own, or the fast corner keeps the slow one's wires. The nets are first
# estimated from placement, so that the repairs have a source of parasitics for the nets that they make or
# change: without one the resizer took wire-load models (EST-0027), which give a new net no wire at all,
# and on top_route_3 its wire buffers were left to drive 90 to 170 um of routed wire at up to 0.507 ns of
# slew. The SPEF that follows replaces the estimate on every net that it holds; a probe on top_route_3
# read the same setup and hold slack with and without the estimate ahead of it.
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc violations {} {
  return [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# violations in every mode, the functional mode's at the top of the dictionary
proc mode_violations {} {
  set counts [violations]
  read_mode mbist
  dict set counts mbist [violations]
  # shift mode leaves mbist_mode free, and its path into the macros' data pins needs hold of its own
  read_mode shift
  dict set counts shift [violations]
  read_mode func
  return $counts
}

proc violation_total {counts} {
  set total 0
  foreach mode [list $counts [dict get $counts mbist] [dict get $counts shift]] {
    dict for {kind count} $mode {
      if {$kind ni {mbist shift}} {
        incr total $count
      }
    }
  }
  return $total
}

read_parasitics $out/route.spef
report_stage $out/route $clock_port
read_mode mbist
report_stage $out/route_mbist $clock_port
read_mode func
set before [mode_violations]
puts "before the ECO: $before"

proc connections {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

# clock leaves whose sinks see too slow an edge on the routed wires
proc slow_clock_leaves {} {
  global eco_clock_slew_limit block
  set slow_leaves {}
  if {![info exists eco_clock_slew_limit]} {
    return $slow_leaves
  }
  foreach pin [sink_clock_pins] {
    if {[pin_slew $pin typical] <= $eco_clock_slew_limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {[regexp {^BUFx(\d+)f?(_ASAP7_75t_.+)$} [[$inst getMaster] getName] -> drive suffix] && $drive < 16} {
        dict set slow_leaves [$inst getName] BUFx16f$suffix
      }
    }
  }
  puts "eco: [dict size $slow_leaves] clock leaf drivers to size up for slew over $eco_clock_slew_limit ps at typical"
  return $slow_leaves
}

# The legaliser moves only new and resized cells, and first within a short reach: on top_route_3 its
# default reach of 500 sites let one edited cell go 78.9 um from where the repair put it. A wider reach
# is taken only where the short one leaves a cell unplaced.
proc legalise_edits {} {
  global eco_displacements
  set reaches [expr {[info exists eco_displacements] ? $eco_displacements : {{}}}]
  foreach reach $reaches {
    set args [expr {[llength $reach] ? [list -max_displacement $reach] : {}}]
    if {![catch {detailed_placement {*}$args} message]} {
      puts "eco: legalised within [expr {[llength $reach] ? $reach : {the default reach}}]"
      return
    }
    puts "eco: legalisation within $reach failed ($message)"
  }
  fail "eco: the edited cells could not be legalised"
}

# one round of repair: edits on the extracted wires, legalisation of the edited cells, a new route of
# their nets, fill and the physical checks
proc eco_round {round slow_leaves spef} {
  global block eco_hold_margin route_iterations out vt_list fill_cells
  remove_fillers
  global_route -start_incremental

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set wiring {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wiring [$net getName] [connections $net]
    }
  }

  dict for {name master} $slow_leaves {
    set inst [$block findInst $name]
    puts "$name: [[$inst getMaster] getName] to $master for the clock slew"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  # Removing the fillers and swapping masters outside the resizer leave its estimates behind, and the
  # repairs then stop (EST-0104, inconsistent parasitics state), so the parasitics are read again here.
  read_parasitics $spef

  # Hold first, then setup by sizing alone: a new buffer on a setup path brings a net that only the
  # router can judge, and in a probe on the routed top (without the global router's incremental state
  # that this stage sets up) this OpenROAD's rebuffering stopped with signal 11 in the global router's
  # pin lookup.
  repair_design
  foreach mode {func mbist shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $eco_hold_margin
    if {$mode ne "shift"} {
      repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning
    }
  }
  read_mode func

  # only new and resized cells move in legalisation
  set edited {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend edited $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalise_edits
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets of edited cells and nets whose pins changed lose their wires and are routed again
  set rerouted {}
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $wiring $name] || [dict get $wiring $name] ne [connections $net])} {
      dict set rerouted $name $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [llength $edited] cells edited, [dict size $rerouted] nets rerouted"
  global_route -end_incremental

  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set fillers {}
  foreach vt $vt_list {
    foreach cell $fill_cells {
      lappend fillers $cell[cell_suffix $vt]
    }
  }
  filler_placement $fillers
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement found illegal cells ($message)"
  }
  global_connect
  check_supply_pins
  check_grid 1
  check_antennas -report_file $out/eco_antennas.rpt
}

# physical cells have no place in the netlist
proc write_outputs {} {
  global out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells $physical $out/final.v
}

# The top's repairs made on one extraction did not hold on the next (top_route_3: hold -31.9 ps at FF
# before the ECO, repaired to +5 ps on the router's extraction, -36.4 ps on the new one), so the settings
# may ask for further rounds, each judged on the extraction of the last; the slice takes one.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
set current $before
set spef $out/route.spef
set edited_rounds 0
for {set round 1} {$round <= $rounds} {incr round} {
  set changed [violation_total $current]
  if {$changed && [info exists eco_repair] && !$eco_repair} {
    puts "eco: $changed violations left unrepaired, as the settings ask"
    set changed 0
  }
  set slow_leaves [slow_clock_leaves]
  incr changed [dict size $slow_leaves]
  if {!$changed} {
    break
  }
  eco_round $round $slow_leaves $spef
  incr edited_rounds
  # Extraction drops the router's patches, so each round's database is written ahead of it: on top_route_4,
  # written after the extraction, the GDS lost them (13,269 M2 minimum-area markers in sign-off's check).
  write_outputs
  if {$edited_rounds == 1} {
    define_process_corner -ext_model_index 0 X
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/final.spef
  set spef $out/final.spef
  read_parasitics $spef
  set current [mode_violations]
  puts "after round $round: $current"
}
if {!$edited_rounds} {
  puts "eco: nothing to repair, the design is left unchanged"
}

if {!$edited_rounds} {
  write_outputs
  file copy -force $out/route.spef $out/final.spef
  # the copy keeps the source's date, which would leave the stage older than its stamp
  file mtime $out/final.spef [clock seconds]
}
set after [mode_violations]
report_design $out/final
report_stage $out/final $clock_port
read_mode mbist
report_stage $out/final_mbist $clock_port
read_mode func
puts "after the ECO: $after"
