source flow/common.tcl

read_libraries slow
read_db $out/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# slices by instance number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set count [expr {2 * $slices_per_row}]
if {[dict size $slices] != $count} {
  fail "expected $count instances of $slice_master, found [dict size $slices]"
}
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# outline: four slices and three channels wide, and an edge margin at the west and east edges that makes the
# die high enough for the strip above the north row; 5:4, spine between the rows
set channel [expr {floor($channel / $placement_step) * $placement_step}]
set rows_width [expr {$slices_per_row * $slice_width + ($slices_per_row - 1) * $channel}]
set edge_margin [expr {ceil($north_strip / $aspect / 2.0 / $placement_step) * $placement_step}]
set die_width [expr {$rows_width + 2 * $edge_margin}]
set die_height [expr {round($aspect * $die_width / $row_height) * $row_height}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height - $north_strip}]
set pin_margin [lindex $slice_halo 1]
if {$spine_top - $spine_bottom < 10.0} {
  fail [format "the spine is %.1f um high" [expr {$spine_top - $spine_bottom}]]
}
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um, spine %.3f um, edge margins %.3f um, north strip %.3f um" \
  $die_width $die_height $slice_width $slice_height $channel [expr {$spine_top - $spine_bottom}] $edge_margin \
  [expr {$die_height - $spine_top - $slice_height}]]

# the rows stop a margin short of the die, since pdngen drops the vias of a rail on the core's edge
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# slices 0 to 3 west to east in the north row, 4 to 7 in the south row mirrored, pins facing the
# spine; the south row reaches the die's south edge, outside the core, where place_macro won't put them
dict for {index inst} $slices {
  set column [expr {$index % $slices_per_row}]
  set x [expr {$edge_margin + $column * ($slice_width + $channel)}]
  if {$index < $slices_per_row} {
    set y $spine_top
    set orient R0
  } else {
    set y 0
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "slice [$inst getName] at [format {%.3f %.3f} $x $y] $orient"
}

# the halo is a placement blockage too, so that global placement keeps out of it
set halo_x [expr {round([lindex $slice_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $slice_halo 1] * $dbu)}]
set die [$block getDieArea]
dict for {index inst} $slices {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$die xMin], [$box xMin] - $halo_x)}] [expr {max([$die yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$die xMax], [$box xMax] + $halo_x)}] [expr {min([$die yMax], [$box yMax] + $halo_y)}]
}

set lead [cell_suffix [lindex $vt_list 0]]
tapcell -distance $tap_distance -tapcell_master TAPCELL$lead -endcap_master TAPCELL$lead \
  -halo_width_x [lindex $slice_halo 0] -halo_width_y [lindex $slice_halo 1]

# The channels between slices, the edge margins beside them and the strip above the north row carry wires
# only, so their rows go with their end caps: every row outside the spine. Cells in the channels drew the NoC
# ports' buffers to the north ends, and every NoC net then ran sideways over the slices, which leave only M7,
# a vertical layer, free.
proc in_channel {box} {
  global spine_bottom spine_top dbu
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  return [expr {!($top > $spine_bottom + 1e-3 && $bottom < $spine_top - 1e-3)}]
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set rows 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
puts "channels: $rows rows and $removed end caps removed"

foreach {cell pin} [list TIELOx1$lead L TIEHIx1$lead H] {
  set lib_cell [get_lib_cell $cell]
  repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell/$pin
}

# NoC pins on the north edge on M7, each port in its own section of the edge in port order; the pin placer
# kept off an edge that a block touched, so they are placed here
set north_layer [[ord::get_db_tech] findLayer [lindex $pin_layers 1]]
set tracks [lsort -integer [[$block findTrackGrid $north_layer] getGridX]]
set pin_width [expr {[$north_layer getWidth] / double($dbu)}]
set section [expr {$die_width / [llength $north_ports]}]
set index 0
foreach port $north_ports {
  set names [lsort -dictionary [lmap pin [get_ports ${port}_*] {get_name $pin}]]
  set step [expr {$section / ([llength $names] + 1)}]
  set x [expr {$index * $section + $step}]
  foreach name $names {
    set track [lindex $tracks [expr {int(round(($x * $dbu - [lindex $tracks 0]) / double([lindex $tracks 1] - [lindex $tracks 0])))}]]
    place_pin -pin_name $name -layer [$north_layer getName] -location [list [expr {$track / double($dbu)}] $die_height] \
      -pin_size [list $pin_width [expr {6 * $pin_width}]] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  incr index
}

# die-to-die ports on the east edge and the rest on the west edge, both within the spine
set section [expr {($spine_top - $spine_bottom - 2 * $pin_margin) / [llength $east_ports]}]
set y [expr {$spine_top - $pin_margin}]
foreach port $east_ports {
  set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$y - $section}] $y] -pin_names [get_ports ${port}_*]
  set y [expr {$y - $section}]
}
set west {}
foreach port [get_ports *] {
  set name [get_name $port]
  set placed 0
  foreach prefix [concat $north_ports $east_ports] {
    if {[string match ${prefix}_* $name]} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend west $port
  }
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$spine_bottom + $pin_margin}] [expr {$spine_top - $pin_margin}]] -pin_names $west
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -exclude top:*

write_db $out/floorplan.odb
