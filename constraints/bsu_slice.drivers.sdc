# the top drives every slice input, the clock too, from a BUFx4 beside the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
