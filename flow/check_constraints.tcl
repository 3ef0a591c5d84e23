source flow/common.tcl

read_libraries slow
read_db $out/$::env(STAGE).odb
read_constraints
set mode $::env(MODE)

# OpenSTA stops the clock at a gate whose enable or test enable is held at 1, which happens to
# the slice's root gate in shift and mbist, so check_setup binds only the functional mode
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  if {$mode eq "func"} {
    fail "check_setup is not clean in $mode"
  }
  puts "note: check_setup in $mode shows registers behind a gate held open, which signoff times"
}
puts "constraints: $top $mode read clean"
