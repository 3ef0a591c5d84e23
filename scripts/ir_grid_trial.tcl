# Trial of the top's power grid on a routed database, as used for the grid of release 1.4: the grid of the
# database is taken off and drawn again with changed straps, and signoff's own static drop run follows on it.
# It is sourced in place of the line 'read_db $::so::odb' of a copy of the script that signoff's ir check
# writes for one supply (build/signoff/bsu/ir/VDD.tcl or VSS.tcl), and run from a folder of its own:
#   sed "s|^read_db \$::so::odb\$|source $PWD/scripts/ir_grid_trial.tcl|" build/signoff/bsu/ir/VDD.tcl > trial/VDD.tcl
#   cd trial && VARIANT='dict set strap_m7 pitch 10.8' openroad -no_splash -no_init -threads 1 -exit VDD.tcl
# VARIANT is Tcl that changes the settings below, which are release 1.3's grid (flow/bsu_settings.tcl at
# commit 19058d5); the sources are the bump points that flow/pdn_bsu.tcl writes for that grid. The supply
# pins of the database are dropped with the grid, since the slices' M7 pins at the die's edge no longer
# meet a strap of the redrawn grid and the solver stops on them (PSM-0069). The trials of release 1.3's
# database are in runs/top_route.rst (Release 1.4).
read_db $::so::odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach n {VDD VSS} {
  set net [$block findNet $n]
  foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }
}
proc strap_args {strap} { set args {}; dict for {k v} $strap { lappend args -$k $v }; return $args }
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set strap_m7 {width 0.544 spacing 0.096 pitch 21.6 offset 4.0}
set strap_m7_slice {width 0.544 spacing 0.096 pitch 35.2 offset 0.3}
set strap_m8 {width 1.8 spacing 1.0 pitch 12.5 offset 6.0}
set strap_m9 {width 1.8 spacing 0.4 pitch 25.0 offset 6.0}
set m9_group 3
set m9_group_step 4.0
set bump_pitch 50.0
set bump_pad 16.0
eval $::env(VARIANT)
set_voltage_domain -power VDD -ground VSS
set m9_width [dict get $strap_m9 width]
set bump_offset [expr {$bump_pitch / 4.0}]
dict set strap_m9 pitch $bump_pitch
dict set strap_m9 spacing [expr {$bump_pitch / 2.0 - $m9_width}]
dict set strap_m9 offset [expr {$bump_offset - [[$block getCoreArea] xMin] / double($dbu)}]
dict set strap_m9 starts_with POWER
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8} { add_pdn_stripe -grid core -layer $layer {*}[strap_args [set strap_[string tolower $layer]]] }
set m9_shifts {}
for {set i 0} {$i < $m9_group} {incr i} { lappend m9_shifts [expr {($i - ($m9_group - 1) / 2.0) * $m9_group_step}] }
foreach shift $m9_shifts {
  set strap $strap_m9
  dict set strap offset [expr {[dict get $strap_m9 offset] + $shift}]
  add_pdn_stripe -grid core -layer M9 {*}[strap_args $strap] -extend_to_boundary
}
if {[info exists extra_m9]} { eval $extra_m9 }
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name slices -macro -cells bsu_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 {*}[strap_args $strap_m7_slice]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}
pdngen
set m9count 0
foreach sw [[$block findNet $::so::net] getSWires] { foreach box [$sw getWires] { if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { incr m9count } } }
puts "trial: M9 straps on $::so::net: $m9count"
# sources: the bump lattice as the flow writes it, each point a 1.8 um square on M9
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set srcs {}
set row 0
for {set y $bump_offset} {$y < $height} {set y [expr {$y + $bump_pitch / 2.0}]} {
  set column 0
  for {set x $bump_offset} {$x < $width} {set x [expr {$x + $bump_pitch / 2.0}]} {
    if {($row + $column) % 2} { incr column; continue }
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    if {$net eq $::so::net} {
      foreach dy [list [expr {-$bump_pad / 2.0 + 1.0}] 0.0 [expr {$bump_pad / 2.0 - 1.0}]] {
        foreach dx $m9_shifts {
          if {$y + $dy > 0 && $y + $dy < $height} {
            set cx [expr {round(($x + $dx) * $dbu)}]; set cy [expr {round(($y + $dy) * $dbu)}]
            lappend srcs [list M9 [list [expr {$cx - 900}] [expr {$cy - 900}] [expr {$cx + 900}] [expr {$cy + 900}]]]
          }
        }
      }
    }
    incr column
  }
  incr row
}
puts "trial: [llength $srcs] source boxes, signoff's list has [llength $::so::sources]"
set ::so::sources $srcs
