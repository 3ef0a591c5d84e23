source flow/common.tcl

# the mode's own constraints with the case values that sign-off holds, on the extracted database, so that
# the budgets count from the same mean clock arrival as in sign-off
set corners {slow typical fast}
read_libraries $corners
read_db $out/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1

set mode $::env(MODE)
utl::teeStringBegin
read_sdc constraints/$top.$mode.sdc
set messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages line]} {
  fail "constraints: $line"
}
write_sdc -no_timestamp $::env(VIEWS_OUT)/$top.$mode.sdc
