read_db $::env(ODB)
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
set handle [open $::env(MASTERS) w]
puts $handle [join $masters \n]
close $handle
puts "masters: [llength $masters] in [[ord::get_db_block] getName]"
