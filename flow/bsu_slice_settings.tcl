# synthesis
set top bsu_slice
set vt_list {LVT RVT SLVT}
set period_ps 1250
set blackboxes {}

# scan
set scan_chains 6
set scan_chain_limit 1000

# floorplan
set utilisation 0.52
set die_height 98.0
# The outline was fixed at RTL freeze, from the netlist at 52% in steps of 0.432 um (the site width and
# the M5 pitch, so that every copy's pins are on the top's tracks). A later netlist keeps it.
set die_width 72.144
set core_margin 0.54
set macro_master fakeregfile_128x64
set bank_pattern {u_sem_bank_*}
set bank_side west
set waiter_pattern {u_waiter_mem*}
set waiter_side east
# room beside the macro pins for hold buffers, and rows long enough for taps
set macro_halo {2.16 1.08}
set tap_distance 25
set pin_side south
set pin_layers {M4 M5}
set min_layer M2
set max_layer M6
set supply_pin_layer M6

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}

# placement
set place_density 0.62
# pins follow the placed logic along their edge
set refine_pins 1

# clock tree
set clock_port core_clk
set root_gates {u_clock_gate.u_icg}
set clock_min_layer M4
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_root_buffer BUFx12
set clock_cluster_size 20
set clock_cluster_diameter 20
set macro_clock_buffer BUFx8
# clock-pin slew at typical, in ps
set clock_slew_limit 60
# in ps; hold keeps room for the block's flat timing, which reads a few ps worse
set setup_margin 10
set hold_margin 10

# global route
# M2 and M3 carry the pin access, and crowding them slowed detailed routing, so they give up most of their capacity
set layer_adjustments {M2 0.8 M3 0.7 M4 0.2 M5 0.15 M6 0.1}

# detailed route
set route_iterations 64
set fill_cells {FILLER FILLERxp5}

# eco, in ps
set eco_hold_margin 5
