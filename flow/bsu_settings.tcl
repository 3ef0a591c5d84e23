# synthesis
set top bsu
set vt_list {LVT RVT SLVT}
set period_ps 1250
set blackboxes {bsu_slice}

# scan
set scan_chains 8
set scan_chain_limit 1000

# floorplan
set aspect 0.8
set channel 12.0
# A strip of free tracks between the north row and the north edge, in um (a whole number of rows). The NoC
# nets that come up a channel turn along it to their pins; with the row against the edge they turned on M6
# over the slices' blockage, where the global route kept 4,757 of overflow and the detailed router left
# 1,645 violations (runs/top_route.rst). The die is widened by an equal margin at the west and east edges,
# so that the outline stays 5:4 and the spine keeps its height.
set north_strip 5.4
# slice origins on a multiple of the site width and the M5 pitch keep the slice pins on the top's tracks
set placement_step 0.432
set slice_master bsu_slice
set slice_pattern {u_slice_*}
set slices_per_row 4
set core_margin 0.54
set slice_halo {1.08 1.08}
set tap_distance 25
set macro_master fakeregfile_128x64
set north_ports {noc0 noc1 noc2 noc3 noc4 noc5}
set east_ports {d2d0 d2d1}
# the NoC pins sit on M7 on the north edge, above the strip over the north row
set pin_layers {M4 M7}
set min_layer M2
set max_layer M7
set supply_pin_layer M9

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
# The static drop of release 1.3 (1.60% VDD, 1.50% VSS against 1.5%) spread over the spine between the bump
# rows, worst where the gated trees' root buffers sit in its middle. The grid was rebuilt on that routed top
# and the drop solved as sign-off does, with its powers and sources: M7 at half the pitch gave 1.31% VDD,
# twice the M8 straps or five M9 straps a bump column 1.49% each, and all three 1.17% on both rails
# (runs/top_route.rst, Static drop). M8 and M9 carry no signals, and the extra M7 straps lie only outside
# the slices, which keep their own M7 below.
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 4.0}
# The static drop of the earlier grid (2.74% VDD, 2.81% VSS against 1.5%) lay in the M8 and M9 mesh and in
# the slices' M6 between their pins and the nearest M7 strap (runs/top_route.rst, Static drop). So each slice
# gets M7 of its own, laid out from its origin: a VDD and VSS pair on each side edge and one on its centre line.
set strap_m7_slice {width 0.544 spacing 0.096 pitch 35.2 offset 0.3}
# M8 at 1.8 um stays under the 1.805 um above which its vias need two cuts, twice as dense as before, and
# apart by the technology's 1.0 um for wide parallel runs
set strap_m8 {width 1.8 spacing 1.0 pitch 6.25 offset 6.0}
# M9 runs under the bump columns (pitch and offset from the bumps); its deck's largest width is 2 um, so a
# column gets a group of straps across the 16 um pad, the outer ones centred on its edges; pdngen left out a
# group's middle or outer straps when they stood 3.0 or 3.6 um apart on trial grids, and drew them all at 4.0
set strap_m9 {width 1.8 spacing 0.4 pitch 25.0 offset 6.0}
set m9_group 5
set m9_group_step 4.0
set bump_pitch 50.0
set bump_pad 16.0

# placement
set place_density 0.55
# pins keep the order that the floorplan gives them
set refine_pins 0

# clock tree
set clock_port core_clk
# the reg_clk gate stands at the clock pin, ahead of the core_clk tree
set root_gates {u_clock_reset.u_reg_clk_gate.u_icg}
set clock_min_layer M4
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_root_buffer BUFx12
set clock_cluster_size 20
set clock_cluster_diameter 20
set macro_clock_buffer BUFx8
# the reg_clk gate's registers are brought level with the others by a chain of buffers, about 22 ps each
set delay_step 22
set delay_chain_limit 40
# part of that chain stands ahead of the gate, in ps, for the setup of its enable (flow/clock_balance.tcl)
set root_gate_delay 150
# Clock-pin slew at typical, in ps, to which the clock-tree stage sizes its leaves on placement estimates.
# The routed wires add to it: on a trial tree the worst pin went from 59.6 to 91.9 ps at the first global
# route, against sign-off's 60, so the stage sizes to 40.
set clock_slew_limit 40
# hold repair may add buffers up to this share of the cells
set hold_buffer_percent 45
# The kit's delay cells, which the flow's dont-use list bars with every xp cell, give hold repair the same
# delay in fewer cells: 6,117 in place of 10,940 on one placement (runs/top_clock_tree.rst).
set hold_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
# the placed top packs its logic into the middle of the spine, where the hold cells find no free site at the
# legaliser's default reach; in um, across and up
set max_displacement {3000 300}
# in ps; hold keeps room for flat timing across both levels
set setup_margin 10
set hold_margin 10

# global route
# M2 and M3 carry the pin access, and crowding them slowed detailed routing, so they give up most of their capacity
set layer_adjustments {M2 0.8 M3 0.7 M4 0.2 M5 0.15 M6 0.1 M7 0.1}

# detailed route
set route_iterations 64
set fill_cells {FILLER FILLERxp5}

# eco, in ps
set eco_hold_margin 5
# The ECO repairs hold and then setup on the routed, extracted database in every mode, since hold was last
# repaired at global route on estimated wires and left the NoC inputs 17.7 ps short at FF.
set eco_repair 1
# clock leaves were sized to 40 ps on estimated wires, and the routed ones reached 66.5 ps against sign-off's
# 60, so the ECO sizes up the drivers of leaves over 50 ps on the extracted wires
set eco_clock_slew_limit 50
