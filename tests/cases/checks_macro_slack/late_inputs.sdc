source constraints/bsu_slice.func.sdc

# wrong on purpose: address, data and enables get 300 ps from the slice's flip-flops to the macros,
# far less than their paths take; paths that start at a macro keep their constraints
set flip_flops {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend flip_flops $pin
  }
}
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] \
  -filter "direction == input && name !~ *clk"]
set_max_delay 300 -from $flip_flops -to $macro_inputs
