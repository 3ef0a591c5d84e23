# cells between a path's start and end, the launching register aside
proc path_depth {path_end} {
  set cells {}
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set first 0
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$first} {
      set launch $cell
      set first 0
      continue
    }
    if {[info exists launch] && $cell eq $launch} {
      continue
    }
    dict set cells $cell 1
  }
  return [expr {[dict size $cells] - 1}]
}

proc worst_slack_of {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# figures for the runs table, and the worst paths with their depth for the RTL
proc report_design {prefix} {
  global out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set macros 0
  set registers 0
  set gates 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL $name]} {
        incr slvt
      }
      if {[string match SDF* $name] || [string match DFF* $name]} {
        incr registers
      }
      if {[string match ICG* $name]} {
        incr gates
      }
    }
  }

  set wns [worst_slack -max]
  set figures [list \
    die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    core_area_um2 [format %.1f $core_area] \
    cells $cells \
    registers $registers \
    clock_gates $gates \
    macros $macros \
    cell_area_um2 [format %.1f $cell_area] \
    utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
    wns_ps [format %.1f [expr {min(0.0, $wns)}]] \
    worst_slack_ps [format %.1f $wns] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    hold_slack_ps [format %.1f [worst_slack -min]]]
  set macro_pins [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
  if {[llength $macro_pins]} {
    lappend figures macro_out_slack_ps [format %.1f [worst_slack_of -from $macro_pins]]
    lappend figures macro_in_slack_ps [format %.1f [worst_slack_of -to $macro_pins]]
  }

  set file [open ${prefix}_figures.txt w]
  foreach {key value} $figures {
    puts $file "$key: $value"
    puts "$key: $value"
  }
  close $file

  set file [open ${prefix}_paths.txt w]
  puts $file [format "%-10s %-6s %-50s %s" slack depth start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%-10.1f %-6d %-50s %s" [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > ${prefix}_timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> ${prefix}_timing.rpt
}
