set block [ord::get_db_block]

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# registers, and those that may not end a chain: a first synchroniser stage or any register
# loaded straight from an input port, and one whose output is already a port
set registers {}
set no_end {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend registers $inst
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {($data ne "NULL" && [llength [$data getBTerms]] > 0) || ($output ne "NULL" && [llength [$output getBTerms]] > 0)} {
    dict set no_end $inst 1
  }
}

set count [llength $registers]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$count < $scan_chains} {
  fail "scan: $count registers for $scan_chains chains"
}
if {$length > $scan_chain_limit} {
  fail "scan: chains of $length registers exceed $scan_chain_limit"
}

# stripes from west to east; each chain runs north along its stripe's west half and back
# south along the east half, so that it starts and ends by the pins
set registers [lsort -integer -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $registers]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stripe [lrange $registers $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} [lrange $stripe $half end]]
  set order [concat $up $down]

  for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [dict exists $no_end [lindex $order $i]]} {incr i -1} {}
  if {$i < 0} {
    fail "scan: chain $chain has no register that may end it"
  }
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst QN]
  }

  # the RTL ties the scan outputs; drop the tie once nothing else reads it
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has [llength $order] registers, ends on [[lindex $order end] getName]"
}
