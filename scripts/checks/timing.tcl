set check "timing of $::env(DESIGN) in $::env(MODE) at $::env(CORNER)"
source scripts/checks/load.tcl
set mode $::env(MODE)

proc figure {key value} {
  global figures
  lappend figures $key $value
  puts "$key: $value"
}

set figures {}
figure parasitics $parasitics
figure clocks [expr {$tree ? "propagated" : "ideal"}]

# registers that no clock reaches, and endpoints behind a clock gate that stops the clock, are left
# out of every slack below
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints
set messages [sta::redirect_string_end]
set unclocked 0
set unconstrained 0
regexp {(\d+) unclocked} $messages -> unclocked
regexp {(\d+) unconstrained endpoint} $messages -> unconstrained
figure unclocked_registers $unclocked
figure unconstrained_endpoints $unconstrained

figure setup_wns_ps [format %.1f [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
figure setup_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

set paths [file rootname $::env(REPORT)].rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# functional mode only: macro paths and the skew between the levels
if {$mode eq "func"} {
  set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
  figure macros [llength $macros]

  # macro inputs behind the test multiplexers; case analysis holds mbist_mode in this mode, so the
  # trace follows disabled arcs too
  set behind_bist {}
  foreach pin [get_fanout -from [get_ports mbist_mode] -flat -endpoints_only -trace_arcs all] {
    dict set behind_bist [get_full_name $pin] 1
  }

  # setup slack at each macro pin, that of the paths into an input or out through an output; a pin
  # that case analysis or a tie cell holds carries no functional path
  array set count {in,pins 0 in,constant 0 in,timed 0 in,bist 0 out,pins 0 out,constant 0 out,timed 0}
  set bus_slack {}
  set worst {}
  foreach macro $macros {
    foreach pin [get_pins [get_full_name $macro]/*] {
      set bus [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
      if {[string match *clk $bus]} {
        continue
      }
      set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
      incr count($direction,pins)
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr count($direction,constant)
        if {![dict exists $bus_slack $bus]} {
          dict set bus_slack $bus constant
        }
        continue
      }
      if {$direction eq "in" && [dict exists $behind_bist [get_full_name $pin]]} {
        incr count(in,bist)
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e29} {
        continue
      }
      incr count($direction,timed)
      if {![dict exists $bus_slack $bus] || ![string is double [dict get $bus_slack $bus]] \
        || $slack < [dict get $bus_slack $bus]} {
        dict set bus_slack $bus $slack
      }
      if {![dict exists $worst $direction] || $slack < [lindex [dict get $worst $direction] 1]} {
        dict set worst $direction [list $pin $slack]
      }
    }
  }

  foreach key [lsort [array names count]] {
    figure macro_[string map {, _} $key] $count($key)
  }
  dict for {bus slack} $bus_slack {
    figure macro_bus_${bus}_ps [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]
  }

  # the worst path each way, named and reported
  foreach direction {in out} {
    if {![dict exists $worst $direction]} {
      figure macro_${direction}_slack_ps none
      continue
    }
    lassign [dict get $worst $direction] pin slack
    figure macro_${direction}_slack_ps [format %.1f $slack]
    if {$direction eq "in"} {
      set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
      figure macro_in_path "[get_full_name [get_property $path startpoint]] to [get_full_name $pin]"
      report_checks -path_delay max -to $pin -fields {fanout capacitance slew} -digits 1 >> $paths
    } else {
      set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
      figure macro_out_path "[get_full_name $pin] to [get_full_name [get_property $path endpoint]]"
      report_checks -path_delay max -through $pin -fields {fanout capacitance slew} -digits 1 >> $paths
    }
  }
}
if {$mode eq "func" && $design eq "bsu"} {
  # clock arrival at every core_clk register, midway between early and late, as the port budgets count it
  set latency {}
  set all [::clock_arrival::latencies fakeregfile_128x64]
  if {[dict exists $all core_clk]} {
    dict for {pin corners} [dict get $all core_clk] {
      dict set latency [file dirname [get_full_name $pin]] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  figure core_clk_registers [dict size $latency]

  # registers on either side of a slice pin: top registers that drive or read it, slice registers
  # behind it; the clock pin would take in every register of the slice, and the scan pins lead to
  # the top's ports alone
  set interface {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[get_name $pin] eq "core_clk" || [string match scan_* [get_name $pin]]} {
        continue
      }
      foreach end [concat [get_fanin -to $pin -flat -startpoints_only] [get_fanout -from $pin -flat -endpoints_only]] {
        set register [file dirname [get_full_name $end]]
        if {[dict exists $latency $register]} {
          dict set interface $register [dict get $latency $register]
        }
      }
    }
  }

  # mean arrival of each level's registers
  set sums {}
  dict for {name time} $latency {
    set group top
    foreach slice $slices {
      if {[string match $slice/* $name]} {
        set group $slice
      }
    }
    dict lappend sums $group $time
  }
  set means {}
  dict for {group times} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure mean_latency_${group}_ps [format %.1f [dict get $means $group]]
  }
  if {[dict size $means]} {
    set values [dict values $means]
    figure mean_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  figure interface_registers [dict size $interface]
  if {[dict size $interface]} {
    set times [dict values $interface]
    set early [lindex [lsort -real -stride 2 -index 1 $interface] 0]
    set late [lindex [lsort -real -stride 2 -index 1 -decreasing $interface] 0]
    figure interface_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    figure interface_earliest [format "%s %.1f" $early [dict get $interface $early]]
    figure interface_latest [format "%s %.1f" $late [dict get $interface $late]]
  }
}

set handle [open $::env(REPORT) w]
foreach {key value} $figures {
  puts $handle "$key: $value"
}
close $handle
