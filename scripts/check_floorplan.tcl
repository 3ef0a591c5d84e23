source $::env(SETTINGS)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc edge_of {box outline} {
  if {[$box yMin] <= [$outline yMin]} {
    return south
  } elseif {[$box yMax] >= [$outline yMax]} {
    return north
  } elseif {[$box xMin] <= [$outline xMin]} {
    return west
  } elseif {[$box xMax] >= [$outline xMax]} {
    return east
  }
  return inside
}

proc toml_value {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    return ""
  }
  return $value
}

# the side of a placed block that holds its signal pins
proc pin_side_of {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict incr sides [edge_of [$iterm getBBox] $box]
    }
  }
  set best ""
  set most 0
  dict for {side count} $sides {
    if {$count > $most} {
      set best $side
      set most $count
    }
  }
  return $best
}

puts "check_floorplan: $top"

# routing layers against the specification's limits
set limits $::env(LIMITS)
check {[toml_value $limits top_layer] eq $max_layer} "signal routing ends on $max_layer, as the limits say"
check {[toml_value $limits top_supply_layer] eq $supply_pin_layer} "supply pins on $supply_pin_layer, as the limits say"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set highest [lsearch $layer_order $max_layer]

# signal pins: layers and sides
set wrong_layer {}
set pin_sides {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {$layer ne $supply_pin_layer} {
          lappend wrong_layer "[$bterm getName] on $layer"
        }
      } else {
        if {$layer ni $pin_layers || [lsearch $layer_order $layer] > $highest} {
          lappend wrong_layer "[$bterm getName] on $layer"
        }
        dict set pin_sides [$bterm getName] [list [edge_of $shape $die] [$shape xMin] [$shape yMin]]
      }
    }
  }
}
check {[llength $wrong_layer] == 0} "pins on [join $pin_layers /], supplies on $supply_pin_layer [lrange $wrong_layer 0 4]"

if {[info exists pin_side]} {
  set off {}
  dict for {name place} $pin_sides {
    if {[lindex $place 0] ne $pin_side} {
      lappend off $name
    }
  }
  check {[llength $off] == 0} "every signal pin on the $pin_side edge ([llength $off] elsewhere: [lrange $off 0 4])"
}

# utilisation: standard cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {$area / $core_area}]
if {[info exists utilisation]} {
  check {$used >= $utilisation - 0.01 && $used <= $utilisation + 0.15} \
    [format "utilisation %.1f%% from a target of %.0f%% at the scan netlist" [expr {100 * $used}] [expr {100 * $utilisation}]]
}

# keep-outs: nothing placed in a macro's halo, and rows beside a macro long enough for taps
set halo [expr {[info exists macro_halo] ? $macro_halo : $slice_halo}]
set halo_x [expr {round([lindex $halo 0] * $dbu)}]
set halo_y [expr {round([lindex $halo 1] * $dbu)}]
set intruders {}
set short_rows {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]] left bottom right upper
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $upper && [$cell yMax] > $bottom} {
      lappend intruders [$inst getName]
    }
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
    if {$gap > 0 && $gap < $halo_x + round(14.0 * $dbu)} {
      lappend short_rows "[$macro getName] [format %.2f [um $gap]] um from the core edge"
    }
  }
}
check {[llength $intruders] == 0} "no cell in a macro's halo ([llength $intruders]: [lrange $intruders 0 4])"

# macro placement of each level
if {[info exists bank_pattern]} {
  check {[llength $short_rows] == 0} "macros flush with the core edge or 14 um from it [lrange $short_rows 0 2]"
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set side [expr {[$box xMin] + [$box xMax] < 2 * $core_middle ? "west" : "east"}]
    set inward [dict get {west east east west} $side]
    set expected [expr {[string match $bank_pattern $name] ? $bank_side : $waiter_side}]
    check {$side eq $expected && [pin_side_of $macro] eq $inward} "$name on the $expected side with its pins facing $inward"
  }
} else {
  set spine_bottom 0
  set spine_top [$die yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] == [$die yMin]} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set toward [expr {[$box yMin] == [$die yMin] ? "north" : "south"}]
    check {[pin_side_of $macro] eq $toward} "[$macro getName] has its pins facing the spine ($toward)"
  }
  set widest 0
  foreach a $macros {
    foreach b $macros {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a yMin] == [$box_b yMin] && [$box_b xMin] > [$box_a xMax]} {
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        set nearest [expr {[info exists nearest] ? min($nearest, $gap) : $gap}]
      }
    }
    if {[info exists nearest]} {
      set widest [expr {max($widest, $nearest)}]
      unset nearest
    }
  }
  check {$widest <= round($channel * $dbu)} [format "channels at most %.1f um (widest %.2f um)" $channel [um $widest]]
  check {abs([um [$die dx]] * $aspect - [um [$die dy]]) < 0.5} [format "outline %.1f x %.1f um, 5:4" [um [$die dx]] [um [$die dy]]]

  set misplaced {}
  set order {}
  dict for {name place} $pin_sides {
    lassign $place side x y
    set group west
    foreach port [concat $north_ports $east_ports] {
      if {[string match ${port}_* $name]} {
        set group $port
      }
    }
    if {$group in $north_ports} {
      if {$side ne "north"} {
        lappend misplaced $name
      }
      dict lappend order $group $x
    } elseif {$side ne [expr {$group in $east_ports ? "east" : "west"}] || $y < $spine_bottom || $y > $spine_top} {
      lappend misplaced $name
    }
  }
  check {[llength $misplaced] == 0} "NoC pins north, die-to-die pins east and the rest west within the spine ([lrange $misplaced 0 4])"
  set previous -1
  set ordered 1
  foreach port $north_ports {
    if {![dict exists $order $port]} {
      set ordered 0
      continue
    }
    set xs [lsort -integer [dict get $order $port]]
    if {[lindex $xs 0] < $previous} {
      set ordered 0
    }
    set previous [lindex $xs end]
  }
  check {$ordered} "NoC ports in port order from west to east"
}

# scan chains, traced from each scan input through buffers and inverters to its scan output
proc scan_successor {net end depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end} {
      return [list port $bterm]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list register $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [scan_successor [$out getNet] $end [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# a first synchroniser stage, or any register loaded from an input port through buffers
proc from_input_port {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [from_input_port [$input getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [$inst getName] 0
  }
}
set chains 0
set longest 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end "scan_out\[$chain\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan input"
    continue
  }
  set net [$start getNet]
  set length 0
  set last ""
  while {1} {
    lassign [scan_successor $net $end 0] kind object
    if {$kind ne "register" || [dict get $registers [$object getName]] > 0} {
      break
    }
    dict incr registers [$object getName]
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$kind ne "port"} {
    lappend chain_faults "chain $chain stops after $length registers"
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {[from_input_port [[$last findITerm D] getNet] 0]} {
    lappend chain_faults "chain $chain ends on [$last getName], which an input port loads"
  }
}
set missing 0
set repeated 0
dict for {name count} $registers {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr repeated
  }
}
check {$chains == $scan_chains} "$chains of $scan_chains scan chains traced [lrange $chain_faults 0 2]"
check {$longest <= $scan_chain_limit} "longest chain $longest registers, limit $scan_chain_limit"
check {$missing == 0 && $repeated == 0} "every scan register on exactly one chain ($missing missing, $repeated repeated)"

if {$failures > 0} {
  puts "check_floorplan: $top FAIL ($failures)"
  exit 1
}
puts "check_floorplan: $top PASS"
