source flow/common.tcl
source flow/checks.tcl

read_libraries slow
read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc strap_args {strap} {
  set args {}
  dict for {key value} $strap {
    lappend args -$key $value
  }
  return $args
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 straps run under the bump columns, VDD and VSS half a bump pitch apart
set m9_width [dict get $strap_m9 width]
set bump_offset [expr {$bump_pitch / 4.0}]
dict set strap_m9 pitch $bump_pitch
dict set strap_m9 spacing [expr {$bump_pitch / 2.0 - $m9_width}]
dict set strap_m9 offset [expr {$bump_offset - [[$block getCoreArea] xMin] / double($dbu)}]
dict set strap_m9 starts_with POWER

# rails on M1 and M2, straps on M5 and M6 in the spine and channels, M7 over everything,
# and the mesh on M8 and M9 with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8} {
  add_pdn_stripe -grid core -layer $layer {*}[strap_args [set strap_[string tolower $layer]]]
}
# a group of M9 straps under each bump column, centred on it
set m9_shifts {}
for {set i 0} {$i < $m9_group} {incr i} {
  lappend m9_shifts [expr {($i - ($m9_group - 1) / 2.0) * $m9_group_step}]
}
puts "M9 straps at [join $m9_shifts {, }] um from each bump column"

foreach shift $m9_shifts {
  set strap $strap_m9
  dict set strap offset [expr {[dict get $strap_m9 offset] + $shift}]
  add_pdn_stripe -grid core -layer M9 {*}[strap_args $strap] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 cuts stand closer than the V6 spacing rule, and M8 to M9 closer than V8's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the slices bring their supplies on M6; M7 straps of their own, laid out from each slice's origin, cross
# them and join the core's M8
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 {*}[strap_args $strap_m7_slice]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

check_macros
check_supply_pins
check_macro_supply
check_grid 0

# staggered bumps over the die, each rail's a pitch apart on its own M9 straps; the static drop
# is fed at three points along each strap of the group under each pad
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set file [open $out/bumps.txt w]
set row 0
for {set y $bump_offset} {$y < $height} {set y [expr {$y + $bump_pitch / 2.0}]} {
  set column 0
  for {set x $bump_offset} {$x < $width} {set x [expr {$x + $bump_pitch / 2.0}]} {
    if {($row + $column) % 2} {
      incr column
      continue
    }
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    foreach dy [list [expr {-$bump_pad / 2.0 + 1.0}] 0.0 [expr {$bump_pad / 2.0 - 1.0}]] {
      foreach dx $m9_shifts {
        if {$y + $dy > 0 && $y + $dy < $height} {
          puts $file [format "%s %s %.3f %.3f" $net $supply_pin_layer [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
    incr column
  }
  incr row
}
close $file

write_db $out/pdn.odb
