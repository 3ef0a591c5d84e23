source constraints/bsu.func.sdc

# wrong on purpose: slice 3's root clock gate is given 200 ps, several times its own delay, so its registers arrive late
set_assigned_delay -cell -from [get_pins u_slice_3/u_clock_gate.u_icg/CLK] -to [get_pins u_slice_3/u_clock_gate.u_icg/GCLK] 200
