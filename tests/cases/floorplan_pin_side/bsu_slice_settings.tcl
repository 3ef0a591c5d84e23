source flow/bsu_slice_settings.tcl

# wrong on purpose: the slice's pins face the spine from its south edge, so the check must fail
set pin_side north
