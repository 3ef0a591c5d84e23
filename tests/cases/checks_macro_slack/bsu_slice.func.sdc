source constraints/bsu_slice.func.sdc

# wrong on purpose: the macros' view is taken as twice as slow, which costs their paths far more than 60 ps
set_timing_derate -late -cell_delay 2.2 [get_lib_cells */fakeregfile_128x64]
