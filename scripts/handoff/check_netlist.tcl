set check netlist
source scripts/handoff/load.tcl

set slices {}
if {$design eq "bsu"} {
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bsu_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    fail "the top holds [llength $slices] instances of bsu_slice, expected 8"
  }
}
set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "netlist: $design linked from $::env(NETLIST), $cells cells[expr {[llength $slices] ? " with [llength $slices] slices" : ""}]"

# the divider is the file's own, because a flat layout's names can hold slashes
proc read_parasitics {spef args} {
  if {[catch {open $spef} handle]} {
    fail "cannot open $spef"
  }
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  if {[catch {read_spef {*}$args $spef} message]} {
    fail "cannot read $spef ($message)"
  }
  sta::set_path_divider /
}

read_parasitics $::env(SPEF)
foreach slice $slices {
  read_parasitics $::env(SLICE_SPEF) -path $slice
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation report"
}

# outputs that drive nothing, such as the clock tree's dummy loads and spare tie cells, have no wire to extract
set dangling 0
set loaded {}
set listing [string range $annotation 0 [string first "partially unannotated" $annotation]]
foreach name [regexp -all -inline -line {^ \S+$} $listing] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
set partial {}
foreach name [regexp -all -inline -line {^ \S+$} [string range $annotation [string first "partially unannotated" $annotation] end]] {
  lappend partial [string trim $name]
}
puts "spef: $unannotated drivers without parasitics, $dangling of them driving nothing, [llength $partial] partially annotated"
if {[llength $loaded] + [llength $partial] > $::env(UNANNOTATED_LIMIT)} {
  fail "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]) and [llength $partial]\
    partially annotated ([lrange $partial 0 4]), limit $::env(UNANNOTATED_LIMIT)"
}

# the chain list holds exactly the netlist's scan flip-flops
set flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
  dict set flops [string map {\\ {}} [get_full_name $cell]] 0
}
set chains $::env(CHAINS)
if {[catch {open $chains} handle]} {
  fail "cannot open $chains"
}
gets $handle
set listed 0
while {[gets $handle line] >= 0} {
  set instance [lindex [split $line \t] 4]
  if {![dict exists $flops $instance]} {
    fail "$chains lists $instance, which is no scan flip-flop of the netlist"
  }
  if {[dict get $flops $instance]} {
    fail "$chains lists $instance twice"
  }
  dict set flops $instance 1
  incr listed
}
close $handle
if {$listed != [dict size $flops]} {
  fail "$chains lists $listed flip-flops, and the netlist has [dict size $flops] scan flip-flops"
}
puts "PASS handoff netlist: $design with the parasitics of every loaded net and $listed scan flip-flops in $chains"
