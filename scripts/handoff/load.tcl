source flow/platform.tcl
suppress_msg 1212
set design $::env(DESIGN)

proc fail {message} {
  puts "FAIL handoff $::check: $message"
  exit 1
}

# the top's netlist holds the slice's module too, so no block view is read beside the cells
foreach vt {LVT RVT SLVT} {
  foreach lib [cell_libs $vt slow] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
if {[catch {read_verilog $::env(NETLIST)} message]} {
  fail "cannot read $::env(NETLIST) ($message)"
}
if {![link_design $design]} {
  fail "$::env(NETLIST) does not link as $design"
}
