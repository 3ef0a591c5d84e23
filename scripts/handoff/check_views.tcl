source flow/platform.tcl
source $::env(SETTINGS)
suppress_msg 1212

proc fail {message} {
  puts "FAIL handoff views: $message"
  exit 1
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what ($message)"
  }
}

set lef $::env(LEF)
set corners {slow typical fast}

# abstract
attempt "cannot read $lef" {
  read_lef $tech_lef
  read_lef $lef
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$lef holds no macro $top"
}

set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set obstruction_layers [lrange $routing_layers 0 [lsearch $routing_layers $supply_pin_layer]]
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -dictionary -unique $blocked]
if {$blocked ne [lsort -dictionary $obstruction_layers]} {
  fail "$top is blocked on {$blocked}, expected {$obstruction_layers}"
}

# supplies reach the edge on the level's own top layers too, where their straps cross it
set supply_layers [lrange $routing_layers [lsearch $routing_layers $max_layer] [lsearch $routing_layers $supply_pin_layer]]

set signal_pins 0
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    incr signal_pins
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set outside {}
  foreach layer $layers {
    if {$layer ni $supply_layers} {
      lappend outside $layer
    }
  }
  if {$supply_pin_layer ni $layers || [llength $outside]} {
    fail "$type pin [$mterm getName] is on {$layers}, expected $supply_pin_layer and at most {$supply_layers}"
  }
  dict set supplies $type [$mterm getName]
  lappend supply_pin_layers {*}$layers
}
if {![info exists supplies] || [dict size $supplies] != 2} {
  fail "$top has no power and ground pins"
}
puts "lef: $top [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um,\
  $signal_pins signal pins, blocked on $blocked, supplies [dict values $supplies] on [lsort -unique $supply_pin_layers]"

# timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  set liberty [file join $::env(VIEWS) ${top}_$corner.lib]
  attempt "cannot read $liberty" {
    read_liberty -corner $corner $liberty
  }
  set library [sta::find_liberty ${top}_$corner]
  if {$library eq "NULL" || [$library find_liberty_cell $top] eq "NULL"} {
    fail "$liberty holds no cell $top in a library ${top}_$corner"
  }
}

# a wrapper with the block's own ports, linked against the abstract and the models
attempt "the wrapper does not link" {
  read_verilog $::env(WRAPPER)
  link_design handoff_wrapper
}
set block [ord::get_db_block]
set ports [llength [$block getBTerms]]
set connected 0
foreach iterm [[$block findInst u_block] getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr connected
  }
}
if {$ports != $signal_pins || $connected != $ports} {
  fail "the netlist has $ports port bits, the abstract $signal_pins signal pins, and $connected are joined"
}
# the timing model lists the supplies as plain inputs
foreach corner $corners {
  set modelled 0
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus] && [get_name $pin] ni [dict values $supplies]} {
      incr modelled
    }
  }
  if {$modelled != $ports} {
    fail "${top}_$corner models $modelled pins of the $ports port bits"
  }
}

# the models' clock-to-output arcs count from the block's own clock latency, which only a propagated clock adds
create_clock -name core_clk -period $period_ps [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

# A model written with several corners loaded carries the slow delays at every corner, so the latest
# and the earliest clock to output must each fall from the slow corner to the fast one.
foreach delay {max min} {
  set arrivals {}
  foreach corner $corners {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -to [all_outputs]]
    if {![llength $ends]} {
      fail "no $delay path to an output at $corner"
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    puts "liberty: $corner $delay clock to output $arrival ps at $endpoint"
    lappend arrivals $arrival
  }
  lassign $arrivals slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    fail "$delay clock to output is $slow ps slow, $typical typical and $fast fast, not in corner order"
  }
}

report_checks -path_delay max -scenes slow -to [all_outputs]
puts "PASS handoff views: $top abstract and timing models at [join $corners {, }]"
