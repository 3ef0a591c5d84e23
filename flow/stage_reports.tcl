# register clock latencies by corner, in ps, from the port budgets' own measure
proc register_latencies {clock} {
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner seconds} $corners {
      dict lappend found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

# latest slew at a pin in one corner, in ps
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match value} [regexp -all -inline {[\d.]+:([\d.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# every clock pin of a register or macro
proc sink_clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# slack by corner, clock latency and skew at the registers, clock-pin slew at typical
proc report_stage {prefix clock} {
  set figures {}
  foreach name [sta::scenes] {
    set corner [sta::find_scene $name]
    lappend figures setup_wns_${name}_ps [format %.1f [expr {min(0.0, [sta::worst_slack_scene $corner max] * 1e12)}]]
    lappend figures setup_tns_${name}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}]]
    lappend figures hold_slack_${name}_ps [format %.1f [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  dict for {corner times} [register_latencies $clock] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend figures latency_${corner}_ps [format "%.1f to %.1f" $low $high]
    lappend figures skew_${corner}_ps [format %.1f [expr {$high - $low}]]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [sink_clock_pins] {
    set slew [pin_slew $pin typical]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend figures clock_slew_typical_ps [format "%.1f (%s)" $worst $worst_pin]

  set file [open ${prefix}_stage.txt w]
  foreach {key value} $figures {
    puts $file "$key: $value"
    puts "$key: $value"
  }
  close $file
}
