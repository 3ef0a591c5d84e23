source flow/common.tcl
source flow/checks.tcl

read_libraries slow
read_db $out/pdn.odb
read_constraints
set_flow_dont_use
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]

# a first pass places the registers for stitching by location
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# every switching port gets a buffer; buffer_ports skips inputs under case analysis
buffer_ports
set buffer_master [[ord::get_db] findMaster BUFx2[cell_suffix [lindex $vt_list 0]]]
foreach name {test_mode scan_en mbist_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_input_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

if {$refine_pins} {
  set edge [dict get {south bottom north top west left east right} $pin_side]
  set_io_pin_constraint -region $edge:* -pin_names [get_ports *]
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
}

global_placement -timing_driven -routability_driven -density $place_density

# legalised here already, so that keep-outs, rows and supplies are judged on real sites
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement found illegal cells ($message)"
}
estimate_parasitics -placement
global_connect

check_macros
check_supply_pins
check_macro_supply
check_grid 1
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  fail "check_setup is not clean"
}
report_worst_slack -max
report_tns

write_db $out/gplace.odb
