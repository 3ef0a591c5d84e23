source flow/common.tcl

read_libraries slow
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap_args {strap} {
  set args {}
  dict for {key value} $strap {
    lappend args -$key $value
  }
  return $args
}

# rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_args $strap_m6] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros bring their supplies on M4, which the M5 straps cross
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

source flow/checks.tcl
check_macros
check_supply_pins
check_macro_supply
check_grid 0

write_db $out/pdn.odb
