source flow/common.tcl
source flow/modes.tcl

proc fail {message} {
  puts "FAIL handoff port slack: $message"
  exit 1
}

set corner $::env(CORNER)
foreach file [list $out/final.odb $out/final.spef {*}[dict get $block_libs $corner]] {
  if {![file readable $file]} {
    fail "no $file"
  }
}

# One corner a session, because generated clocks give wrong figures with several corners loaded. The
# slices are timed through their Liberty views.
read_libraries $corner
if {[catch {read_db $out/final.odb} message]} {
  fail "cannot read $out/final.odb ($message)"
}
if {[catch {read_spef $out/final.spef} message]} {
  fail "cannot read $out/final.spef ($message)"
}
set ::clock_tree_built 1

# port groups: name, port patterns, modes, checks
set groups {}
foreach port [concat $north_ports $east_ports] {
  lappend groups [list $port ${port}_* func {setup hold}]
}
lappend groups {axi axi_* func {setup hold}}
lappend groups {reg_clk_en reg_clk_en func {setup hold}}
lappend groups {scan {scan_in* scan_out*} {func shift} {setup hold}}
lappend groups {mbist_status {mbist_done mbist_pass} func {setup hold}}
# the asynchronous inputs are bound by a maximum delay alone
lappend groups {async {core_rst_n mbist_start reg_rst_n} func setup}

# worst path from or to the ports: slack, port, far end
proc worst_path {ports direction side} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set worst [expr {$direction eq "in" ? [list $slack $start $end] : [list $slack $end $start]}]
  }
  return $worst
}

set records [open $::env(RECORDS) w]
foreach mode {func shift mbist} {
  set timed {}
  foreach group $groups {
    if {$mode in [lindex $group 2]} {
      lappend timed $group
    }
  }
  if {![llength $timed]} {
    continue
  }

  # The func constraints are read once more to hold the test controls again, as sign-off does. read_mode
  # frees them for the flow's repairs.
  read_mode $mode
  if {$mode eq "func"} {
    read_sdc constraints/$top.$mode.sdc
  }

  foreach group $timed {
    lassign $group name patterns modes checks
    foreach pattern $patterns {
      if {![llength [get_ports -quiet $pattern]]} {
        fail "$name: $pattern matches no port of $top"
      }
    }

    foreach direction {in out} {
      set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
      if {![llength $ports]} {
        continue
      }
      set fields [list $corner $mode $name $direction [llength $ports]]
      foreach check {setup hold} side {max min} {
        if {$check ni $checks} {
          lappend fields - - -
          continue
        }
        set worst [worst_path $ports $direction $side]
        if {![llength $worst]} {
          fail "$name: no timed $check path [expr {$direction eq "in" ? "from its inputs" : "to its outputs"}] in $mode mode"
        }
        lassign $worst slack port far
        lappend fields [format %.1f $slack] $port $far
      }
      puts $records [join $fields \t]
      puts "port slack: [join $fields { }]"
    }
  }
}
close $records
