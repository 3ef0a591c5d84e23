# every input, the clock too, comes from a BUFx4 of the neighbouring block or the pad ring
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
