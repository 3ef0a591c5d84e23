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
  set worst {}
  set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
  foreach macro $macros {
    foreach {direction option} {in -to out -from} {
      foreach path [find_timing_paths -path_delay max $option $macro -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![dict exists $worst $direction] || $slack < [dict get $worst $direction]} {
          dict set worst $direction $slack
        }
      }
    }
  }
  figure macros [llength $macros]
  foreach direction {in out} {
    figure macro_${direction}_slack_ps [expr {[dict exists $worst $direction] ? [format %.1f [dict get $worst $direction]] : "none"}]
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
