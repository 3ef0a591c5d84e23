source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# views of hardened blocks that this level places, by corner
set block_lefs {}
set block_libs {slow {} typical {} fast {}}
foreach block $blackboxes {
  set views $::env(VIEWS_$block)
  lappend block_lefs $views/$block.lef
  foreach corner {slow typical fast} {
    dict lappend block_libs $corner $views/${block}_$corner.lib
  }
}

proc read_lefs {} {
  global tech_lef macro_lef vt_list block_lefs
  read_lef $tech_lef
  foreach vt $vt_list {
    read_lef [cell_lef $vt]
  }
  read_lef $macro_lef
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# cells first, so that the session takes the cells' ps and fF
proc read_libraries {corners} {
  global vt_list macro_lib block_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_list {
      foreach lib [cell_libs $vt $corner] {
        read_liberty {*}$corner_arg $lib
      }
    }
    # the macro has a typical view only, derated in the constraints
    read_liberty {*}$corner_arg $macro_lib
    foreach lib [dict get $block_libs $corner] {
      read_liberty {*}$corner_arg $lib
    }
  }
}

# a constraint that names nothing stops the flow
proc read_constraints {} {
  global rc_script
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages line]} {
    fail "constraints: $line"
  }
  free_scan_controls
  source $rc_script
}

# The functional SDC holds scan_en, test_mode and mbist_mode by case analysis, and repair then leaves
# their nets alone: scan_en reached all 3,587 scan inputs of the slice on one unbuffered net, and at the
# top the buffered mbist_mode net reached the controller and all eight slices unrepaired (1.277 ns of slew
# at SS in the top's whole run). The flow frees them, so that their nets get buffer trees and the shift
# paths get hold repair; sign-off's modes hold them.
proc free_scan_controls {} {
  set ports [get_ports -quiet {scan_en test_mode mbist_mode}]
  if {[llength $ports]} {
    unset_case_analysis $ports
  }
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
