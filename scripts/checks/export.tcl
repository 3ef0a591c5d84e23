source flow/platform.tcl
set_thread_count $::env(THREADS)

foreach vt {LVT RVT SLVT} {
  foreach lib [cell_libs $vt slow] {
    read_liberty $lib
  }
}
read_liberty $macro_lib

# the placed stages have no extracted parasitics, so the netlist goes out with an estimate from placement
read_db $::env(ODB)
source $rc_script
set block [ord::get_db_block]

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "export: [$block getName] to $::env(NETLIST) and $::env(SPEF)"
