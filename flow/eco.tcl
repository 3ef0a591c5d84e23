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

# each corner reads the SPEF on its own, or the fast corner keeps the slow one's wires
proc read_parasitics {spef} {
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

read_parasitics $out/route.spef
report_stage $out/route $clock_port
set before [violations]
read_mode mbist
report_stage $out/route_mbist $clock_port
dict set before mbist [violations]
# shift mode leaves mbist_mode free, and its path into the macros' data pins needs hold of its own
read_mode shift
dict set before shift [violations]
read_mode func
puts "before the ECO: $before"

set changed 0
foreach counts [list $before [dict get $before mbist] [dict get $before shift]] {
  dict for {kind count} $counts {
    if {$kind ni {mbist shift}} {
      incr changed $count
    }
  }
}

if {$changed && [info exists eco_repair] && !$eco_repair} {
  puts "eco: $changed violations left unrepaired, as the settings ask"
  set changed 0
}

# clock leaves whose sinks see too slow an edge on the routed wires
set slow_leaves {}
if {[info exists eco_clock_slew_limit]} {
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
  incr changed [dict size $slow_leaves]
}

if {$changed} {
  remove_fillers
  global_route -start_incremental

  proc connections {net} {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $names]
  }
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

  repair_design
  repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin -repair_tns 100
  read_mode mbist
  repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin -repair_tns 100
  read_mode shift
  repair_timing -hold -hold_margin $eco_hold_margin
  read_mode func
  repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin -repair_tns 100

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
  detailed_placement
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
  puts "eco: [llength $edited] cells edited, [dict size $rerouted] nets rerouted"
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
} else {
  puts "eco: nothing to repair, the design is left unchanged"
}

# physical cells have no place in the netlist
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

# extraction drops the router's patches, so it follows the written database
if {$changed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/final.spef
  read_parasitics $out/final.spef
} else {
  file copy -force $out/route.spef $out/final.spef
  # the copy keeps the source's date, which would leave the stage older than its stamp
  file mtime $out/final.spef [clock seconds]
}
set after [violations]
report_design $out/final
report_stage $out/final $clock_port
read_mode mbist
report_stage $out/final_mbist $clock_port
dict set after mbist [violations]
read_mode shift
dict set after shift [violations]
read_mode func
puts "after the ECO: $after"
