source flow/platform.tcl
suppress_msg 1212
set corner $::env(CORNER)
set tree $::env(TREE)
set design $::env(DESIGN)

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "no $what ($path)"
  }
}

# the divider is the file's own, because a flat layout's names can hold slashes
proc read_parasitics {spef args} {
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

need $::env(SLICE_NETLIST) "slice netlist"
if {$design eq "bsu"} {
  need $::env(TOP_NETLIST) "top netlist"
}
need $::env(SDC) "constraints"

# cells of every flavour at one corner; the sequential files are the copies whose clock gates pass a
# rising edge while held open
foreach vt {LVT RVT SLVT} {
  foreach lib [cell_libs $vt $corner] {
    set mended [file join $::env(LIBERTY) [file tail $lib]]
    if {[file exists $mended]} {
      set lib $mended
    }
    need $lib "Liberty"
    read_liberty $lib
  }
}
read_liberty $macro_lib

# the flat top, or the slice alone
read_verilog $::env(SLICE_NETLIST)
set slices {}
if {$design eq "bsu"} {
  read_verilog $::env(TOP_NETLIST)
  link_design bsu
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bsu_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    fail "expected 8 instances of bsu_slice, found [llength $slices]"
  }
} else {
  link_design bsu_slice
}

# no SPEF at all means no parasitics, which the reports say
set parasitics none
if {$::env(SLICE_SPEF) ne ""} {
  need $::env(SLICE_SPEF) "slice parasitics"
  if {$design eq "bsu"} {
    need $::env(TOP_SPEF) "top parasitics"
    read_parasitics $::env(TOP_SPEF)
    foreach slice $slices {
      read_parasitics $::env(SLICE_SPEF) -path $slice
    }
  } else {
    read_parasitics $::env(SLICE_SPEF)
  }
  set parasitics $::env(PARASITICS)
}

# constraints as signoff reads them, with propagated clocks once the tree is built
if {$tree} {
  set ::clock_tree_built 1
}
if {[catch {source $::env(SDC)} message]} {
  fail "constraints: $message"
}
if {$tree} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

