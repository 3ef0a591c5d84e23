source flow/common.tcl

read_lefs
read_libraries slow
read_verilog $out/synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "$name is not a port of [$block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_en [port_net scan_en]
set test_mode [port_net test_mode]

# scan replacement, keeping each register's name and drive
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx$drive$suffix]
  if {$scan_master eq "NULL"} {
    fail "no scan flop for $master_name"
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# synthesised gates come with SE tied low; test_mode opens them for shift and capture
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $test_mode
    incr opened
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $test_mode
      incr opened
      break
    }
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] end] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]] || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]} {
    puts "not a scan register: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain registers or latches have no scan replacement"
}

puts "scan: $swapped registers replaced, $opened clock gates tied to test_mode"
write_db $out/scan.odb
write_verilog $out/scan.v
