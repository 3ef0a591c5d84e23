source flow/common.tcl

read_libraries slow
read_db $out/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fixed outline, which the scan netlist must not fill beyond the utilisation
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set row_height 0.27
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
set used [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: %.1f um2 of cells and macros, die %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $die_width $die_height [expr {100.0 * $used}]]
if {$used > $utilisation} {
  error [format "floorplan: the netlist fills %.1f%% of the fixed outline, over %.0f%%" [expr {100.0 * $used}] [expr {100.0 * $utilisation}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# macros against the side edges, top aligned, pins facing the pipeline between them
set banks {}
set waiters {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    fail "unexpected macro $name ([[$inst getMaster] getName])"
  } elseif {[string match $bank_pattern $name]} {
    lappend banks $inst
  } elseif {[string match $waiter_pattern $name]} {
    lappend waiters $inst
  } else {
    fail "macro $name is neither a semaphore bank nor the waiter memory"
  }
}
if {[llength $banks] != 2 || [llength $waiters] != 1} {
  fail "expected two semaphore banks and one waiter memory, found [llength $banks] and [llength $waiters]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set macro_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# the kit's macro has its pins on its west edge, so a macro on the west side is mirrored
set edge_x [dict create west $core_left east [expr {$core_right - $macro_width}]]
set inward [dict create west MY east R0]

set y $core_top
foreach inst $banks {
  set y [expr {$y - $macro_height}]
  place_macro -macro_name [$inst getName] -location [list [dict get $edge_x $bank_side] $y] \
    -orientation [dict get $inward $bank_side] -exact
}
set waiter_y [expr {$core_top - [llength $banks] * $macro_height / 2.0 - $macro_height / 2.0}]
place_macro -macro_name [[lindex $waiters 0] getName] -location [list [dict get $edge_x $waiter_side] $waiter_y] \
  -orientation [dict get $inward $waiter_side] -exact
# the halo is a placement blockage too, so that global placement keeps out of it
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set die [$block getDieArea]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$die xMin], [$box xMin] - $halo_x)}] [expr {max([$die yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$die xMax], [$box xMax] + $halo_x)}] [expr {min([$die yMax], [$box yMax] + $halo_y)}]
  puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# rows beside the macros keep the halo free; every row segment starts and ends in a tap
set lead [cell_suffix [lindex $vt_list 0]]
tapcell -distance $tap_distance -tapcell_master TAPCELL$lead -endcap_master TAPCELL$lead \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# tie cells near their loads
foreach {cell pin} [list TIELOx1$lead L TIEHIx1$lead H] {
  set lib_cell [get_lib_cell $cell]
  repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell/$pin
}

# signal pins on the edge that faces the spine
set edge [dict get {south bottom north top west left east right} $pin_side]
set_io_pin_constraint -region $edge:* -pin_names [get_ports *]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

write_db $out/floorplan.odb
