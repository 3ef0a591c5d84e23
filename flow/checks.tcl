# every supply pin on its global net
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on a supply net"
  }
}

# every macro's supply pins are reached by vias from the grid
proc check_macro_supply {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set pin_layers {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend pin_layers [[$shape getTechLayer] getName]
        }
      }
      set net [[$inst findITerm [$mterm getName]] getNet]
      set vias 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [$wire getTechVia]
          set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$wire getBlockVia] getBottomLayer]}]
          if {[$bottom getName] in $pin_layers && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
              && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        fail "supply pin [$inst getName]/[$mterm getName] is not reached by the grid"
      }
    }
  }
}

proc check_grid {placed} {
  foreach net {VDD VSS} {
    set args [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      fail "$net grid: $message"
    }
  }
}

# every macro placed and fixed, inside the die, on the manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set box2 [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
          && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}
