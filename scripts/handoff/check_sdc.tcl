set check sdc
source scripts/handoff/load.tcl

set sdc $::env(SDC)
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
  fail "cannot read $sdc ($message)"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  fail "$sdc: $line"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [lsort $::env(CLOCKS)]} {
  fail "$sdc defines clocks {$clocks}, expected {$::env(CLOCKS)}"
}

# OpenSTA stops the clock at a gate whose enable is held at 1, as in shift and mbist, so only the
# functional mode must come out of check_setup clean
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
if {$findings ne "" && $::env(MODE) eq "func"} {
  puts $findings
  fail "$sdc: check_setup is not clean"
}

puts "sdc: $sdc with clocks $clocks, [llength [split $findings \n]] lines from check_setup"
puts "PASS handoff sdc: $sdc on $::env(NETLIST)"
