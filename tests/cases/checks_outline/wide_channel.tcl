# wrong on purpose: the east column of slices moves 6 um east, which widens its channels to about 18 um
read_db $::env(ODB)
set block [ord::get_db_block]
set step [expr {6 * [$block getDbUnitsPerMicron]}]
foreach name {u_slice_3 u_slice_7} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
}
write_db $::env(OUT)
