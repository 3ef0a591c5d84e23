# The top's detailed route reads its settings through this overlay (the Makefile passes it as SETTINGS to that
# stage alone, and only that stage's stamp hashes it). With NoC nets run sideways over the north slices, the
# first passes were far slower than the slice's and the run with the settings' 64 iterations was stopped. On
# the floorplan with the strip above the north row the route converged (12,512, 1,433, 879, 33 and 11 after
# five passes, 20 minutes) and left 11 violations at one corner of u_slice_1, so the top's route stops after
# twenty, and its checker's count of what is left stands in route_drc.rpt.
source flow/bsu_settings.tcl
set route_iterations 20
