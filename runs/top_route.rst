Top global route
================

The top's first global route (run ``top_groute_1``) started from the committed clock tree (``top_cts_2``) and did not converge. Three congestion iterations of the same global route, run again on the side, ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              161180         68817           42.70%             8 /  0 / 10372
    M3              329830        111549           33.82%             0 /  4 / 5486
    M4              744713        335339           45.03%             9 /  0 / 9627
    M5              798467        247991           31.06%             0 /  3 / 3851
    M6              622093        190966           30.70%             5 /  0 / 1213
    M7              613068         68483           11.17%             0 /  2 / 2099
    Total          3269351       1023145           31.30%            22 /  9 / 32648

and the stage's own run was still in its 19th of 50 extra iterations after 24 minutes when it was stopped. Almost all of the overflow lay over the north row of slices, in global-routing cells without capacity (30,626 of 32,648), on the NoC ports' data nets. Lighter layer adjustments (M2 and M3 at 0.3) left 24,040, so the derating was not the cause.

The route guides showed it. A NoC input pin sits on M7 at the north edge, above a slice, and its net went sideways on M6 and M4 across the slice to a cell at the north end of the channel between two slices::

    noc0_req_data[18]
    11400 258210 22800 258930 M6
    22230 247950 74100 248520 M4
    73530 254790 74100 255360 M1

The placer put the NoC ports' first cells as near their pins as it could, which is the north ends of the three channels. Over a slice only M7 is free, and it runs vertically, so every such net overflowed. The floorplan stage now removes the rows of the six channels between slices, with their end caps (2,184 row segments), so that cells can only stand in the spine and a NoC net runs straight down on M7 over its slice to the spine.

The project's own checks, run on both levels' clock-tree databases with parasitics estimated from placement, read before the fix:

==========================  ============================================
check                       top_cts_2 with the slice's clock tree
==========================  ============================================
flat timing, setup          -94.9 ps at SS (func and mbist)
flat timing, hold           -38.1 ps at SS, -87.9 ps at FF
core_clk skew               150.6 ps at SS, 170.3 ps at FF (limit 100)
==========================  ============================================

Without the channels
--------------------

The top was placed and its tree built again on the new floorplan (runs ``top_place_7`` and ``top_cts_3``, commit e9cc801). Placement still met setup at SS (worst +1.4 ps), and the layout picture (doc/images/bsu.png) shows the channels empty and the logic packed into the middle three fifths of the spine. The clock tree came out worse than ``top_cts_2``:

=============================  ==============  ==============
figure, estimated               top_cts_2       top_cts_3
=============================  ==============  ==============
cells                           33,818          36,245
setup WNS, SS                   -19.6 ps        -180.6 ps
setup TNS, SS                   -231.1 ps       -15,168 ps
hold slack, FF                  -21.3 ps        -32.3 ps
top register skew, SS / FF      70.3 / 61.6 ps  59.3 / 95.9 ps
stage time, twelve threads      1,930 s         6,951 s
=============================  ==============  ==============

The worst paths are again the ingress clock-gate enables fed from a slice's ``req_ready``. On the tree before repair the gate ``_40556_`` sees the clock at 570 ps while its registers arrive at about 845 ps, so a gate's own branch is far more than the 90 ps that the stage allows for when it hangs the gate. The gated registers then come late, balancing moves the centre to 819 ps and every slice pin later with it (534 ps for ``u_slice_4``), and the enable path loses both. Measuring each gate's branch on the built tree, before the gate is moved, is the next change to the stage.

Global routing (run ``top_groute_2``) was stopped in its ninth extra iteration. A side run with three congestion iterations read 57,156 of overflow. The sideways overflow over the north slices fell from 19,204 to 2,195, but 10,582 of vertical overflow remains there, again in cells without capacity::

    M3              330853        108242           32.72%             1 /  3 / 13242
    M5              801059        225830           28.19%             1 /  5 / 22342
    M7              613068         48860            7.97%             0 /  2 / 17672

A NoC net now runs down its slice in one straight segment, but on M5, which the slice's abstract blocks, not on M7, which carries 8% of its capacity::

    noc0_req_data[18]
    9120 159600 9690 258930 M5

The demand is small. Over the north slices the side run's guides hold 514 long vertical segments, at most nine in one routing cell's column and one in the median column, 232 of them on M5, 143 on M3 and 139 on M7. So the layers are chosen against the slices' blockage, not for want of M7 tracks. Why the global router assigns them so was not found in this run, so the top has no global route without overflow, and detailed routing was not started. One explanation, not yet tested here, is that FastRoute routes a pin on an upper layer as if it lay on the lowest one and adds the stack of vias to it afterwards, which would start every NoC net on the blocked layers above its slice.

The cause: M7 had no capacity over the slices
---------------------------------------------

Probes on the ``top_cts_3`` database read the global router's own capacity grid after a route (odb's ``dbGCellGrid``, capacity and usage per layer and routing cell). With M7 as the router's top layer, every routing cell over a slice, north row and south row alike, showed M7 used to its capacity before any net was routed there, as M5 and M3 are under the slices' blockage; in the spine M7 was free::

    y 230 (over u_slice_0): M5@10 12.0/12.0  M7@10 9.0/9.0
    y 130 (spine):          M5@10 12.0/2.0   M7@10 9.0/1.0

and the router's resource table gave M7 only 693,194 tracks of original resources, about the share of the die outside the slices. The top's supply straps were not the cause: with every M7 strap removed in memory, M7 over the slices stayed blocked. So FastRoute treats a free layer between a block's obstruction (M1 to M6 in the slice's abstract) and the top of its own layer range as blocked too, and the NoC nets, which must cross the north slices, had nowhere to go but layers with no capacity. The untested explanation above (pins on upper layers routed as if on the lowest) was wrong.

Put M8 in the router's range with a layer adjustment of 1.0, so that no route can use it, and M7 over the slices keeps most of its tracks (three of nine free in each routing cell; what takes the other six was not found). On the same database, with three congestion iterations::

    M6              622093        196413           31.57%             3 /  0 / 1866
    M7             1102455         94888            8.61%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          3763876        997007           26.49%             5 /  3 / 1955

against 57,156 with M7 as the top layer, and no route guide on M8. What is left is sideways on M6 over the north slices, where NoC nets go up a channel and turn along the top of a slice to their pins; the stage's own congestion iterations are to remove it. The top's global route now reads this setting through an overlay of its settings (flow/bsu_groute.tcl), passed to that stage alone; the detailed router keeps M7 as its top layer.

Building that overlay showed a fault in the stage stamps: the back-end stages' list of inputs was expanded when it was defined, so the private additions for the top (clock_balance.tcl at the clock tree) never reached the stamp, and a change to clock_balance.tcl would not have rebuilt the top's tree. The list is now expanded when the stamp is written.

Global route on the gated tree (run ``top_groute_3``)
------------------------------------------------------

The stage ran on ``top_cts_4`` with the M8 overlay. Its first global route was still iterating after 21 of its 50 extra iterations (44 minutes) and was stopped; a side run on the same database read 1,671 of overflow after two iterations, 1,603 of it sideways on M6 over the north slices, in routing cells without capacity. The nets there are NoC nets whose spine cell stands under a channel or another slice: ``noc3_rsp_valid`` leaves its driver at (165.3, 155.6) um, runs up the channel between ``u_slice_1`` and ``u_slice_2`` on M5, turns east on M6 over ``u_slice_2`` at y = 247 um for 50 um, and climbs M7 to its pin at x = 215 um::

    165.30 155.61 165.87 247.38 M5
    165.30 246.81 214.89 247.38 M6
    214.32 246.81 214.89 258.93 M7

where the straight way, along the spine and up M7 over the slice, was free. Over a slice M7 offers the router only three or four of its nine tracks in each routing cell (what takes the rest was not found: neither the top's M7 straps nor any via of the supply grid), and FastRoute's cost of a nearly full edge is close to that of an overflowing one, which would explain the choice; this was not tested.

The overlay now also makes the top's global routes keep the overflow that five iterations leave (``-allow_congestion``), and it takes the tree's non-default rules off the clock nets before the first route: while overflow stands, this OpenROAD takes the rule off one clock net at a time and starts its iterations again after each (GRT-0273), and a run with five iterations was on its fifth such restart after eight minutes with 120 gated trees to go. The stage's first route then ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              161110         55921           34.71%             2 /  0 / 10
    M3              330853        106200           32.10%             1 /  0 /  1
    M4              746270        335586           44.97%             2 /  0 / 138
    M5              801059        241516           30.15%             0 /  0 /  0
    M6              622093        191178           30.73%             3 /  0 / 4608
    M7             1102455         84615            7.68%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          3763840       1015016           26.97%             8 /  0 / 4757

The repairs that follow in the stage (run ``top_groute_4``, 2,238 s at twelve threads) left, with parasitics estimated from the global route::

    slack      depth  start                                              end
    -75.5      1      reg_clk_en                                         u_clock_reset.u_reg_clk_gate.u_icg/ENA
    -37.4      1      test_mode                                          u_clock_reset.u_reg_clk_gate.u_icg/SE
    -25.0      14     u_slice_3/rsp_valid                                u_slice_7/rsp_accept[7]
    -17.4      24     u_slice_0/req_ready                                g_port[3].u_ingress.ring_count[2]$_SDFF_PP0_/D

setup TNS -391.5 ps at SS, hold +0.9 ps at FF, top register latency 831.3 to 915.2 ps at SS (skew 83.9 ps), and clock-pin slew up to 83.7 ps at typical. The two worst are port budgets into the ``reg_clk`` gate at the clock pin: the budgets follow the mean register latency, which the global route's wires raised by about 40 ps, while the gate itself sees the clock at the pin. Detailed routing was started on this result with its overflow.

Detailed route
--------------

The detailed router's first pass on ``top_groute_4`` took 15 minutes at fourteen threads and ended with 25,798 violations, among them 2,855 shorts on M6 and 2,279 on M7, where the NoC nets' guides cross the north slices, and 1,987 cut-spacing violations on V6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    192      0    390      0    177      0   1987      0
    Short                0    282      4    277     19    585     47    507     42   2855    491   2279
    eolKeepOut           0   2973      0    119      0   1066      0    414      0   2152      0   1380

The second pass stood at 15,322 after 80% and 14 minutes. The slice's route had read 6,094 and 683 at the same points and needed 86 minutes in all, so the top's run with the settings' 64 iterations could not be expected to end within this session, and it was stopped. The top's route now stops after five iterations (flow/bsu_droute.tcl, an overlay of its settings for that stage alone), and what its checker leaves is listed.

The run with five iterations (run ``top_route_1``, 3,505 s at fourteen threads) read 25,798, 12,921, 6,969 and, after its last iteration, 1,645 violations (runs/reports/top_route.txt)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     17      0     12      0      4      0    139      0
    Short               28      3     12      0     31      0      4      1   1189      4     30
    eolKeepOut          15      0      9      0     50      0      9      0     34      0     15

Every one of the 1,645 lies over the north row of slices (y above 160 um): 1,225 on M6 and 143 on V6. The M6 shorts are NoC nets (``noc2_req_data``, ``noc0_rsp_data``, ``noc3_rsp_data`` and the others) against the slices' blockage and their M6 supply pins (VDD and VSS appear in 524 of them), just where the global route left its guides sideways over the slices. So the cause of the violations is the global route's, and the fix belongs there or in the floorplan, not in more detailed-routing iterations. No wire was drawn on M8 or M9. The spine, the channels and the south row are clean.

The ECO stage repairs nothing at the top (its settings), reads the router's extraction and reports::

    setup_wns_slow_ps: -60.6      (reg_clk_en into the reg_clk gate at the clock pin)
    setup_tns_slow_ps: -789.8
    hold_slack_fast_ps: -11.4
    after the ECO: setup 52 hold 160 slew 185 capacitance 0

with register skew 93.2 ps at SS and clock-pin slew up to 88.4 ps at typical at the route stage. The GDS was streamed from this database (34 s). This is the top's first routed database, dirty as it is; its whole sign-off run is recorded below where it ran.

The top's first whole sign-off run
----------------------------------

``make signoff-top SIGNOFF_CORES=14 RECORD=--record`` ran ``signoff run signoff/bsu.toml`` on this database and GDS (the slice's whole run of ``slice_route_2`` before it, verdict OPEN). The checks and what failed (runs/reports/bsu_signoff.txt holds the lines):

==============  ======  =====================================================================================
check           result  what failed, and its cause where it is known
==============  ======  =====================================================================================
lock, size,     pass
design, bench,
coverage,
placement,
grid, macros,
parasitics,
corners, power,
mutants,
exceptions,
constrained,
sdc
structure       fail    137 unread inputs (``axi_arprot``, ``axi_awprot`` and 132 more) not listed under [[allow]]
equiv, rtl      fail    scan_out and every register's next state differ: the top's configuration lacks the
                        [[inserted]] entry for scan that the slice's has
crossings       fail    ``core_rst_n``, ``reg_rst_n`` and ``mbist_start`` have no [[crossing]] entry
gatesim         fail    every test on the synthesised netlist stops on the slice's ``pool_in_range`` assertion
                        in ``u_slice_0``; not analysed
electrical      fail    185 pins over the slew limit at SS (worst 1.584 ns); ``mbist_mode_input_buffer`` drives
                        158 fF against 92 in shift; not analysed
slack           fail    setup -62.9 ps at SS (``reg_clk_en``'s port budget), hold -11.4 ps at FF (160 endpoints)
lvs             fail    one short of VDD, VSS, ``noc0_req_valid`` and ``noc0_rsp_credit`` over the north slices
ir              fail    3.73% on VDD at ``u_slice_2``, 3.00% on VSS at ``u_slice_6`` (limit 1.5%); not analysed
routing         fail    29 of 33 rule items: the router's leftover violations over the north slices
clocks          fail    clock-pin slew 88.4 ps at TT on 51 pins (limit 60)
drc             fail    8 of 11 rule items on the 172 of 858 windows that the deck ran on: 66 bends on M6,
                        43 V6 spacings and a few on M4, M7, V4 and V5, all over the north slices
levels          fail    the slice's whole run says OPEN, and predates the ingress change in the RTL
goals           pass
antenna         n/a     the kit has no antenna rules
==============  ======  =====================================================================================

The verdict was SIGNOFF FAIL, with 16 checks passed in 1,948 s at fourteen cores, and 18 figures recorded in runs/signoff.csv. Each miss now has its row in signoff/pending, written from this run's results after it had started, so the run itself counted none of them as pending. The configuration gaps (structure, equiv, rtl, crossings) were found by this run, the first whole one at the top, and are not yet mended.

A strip above the north row (top_place_9 to top_groute_5)
-----------------------------------------------------------

The floorplan now leaves a strip of 5.4 um between the north row and the north edge, with no rows, and widens the die by 3.456 um at the west and east edges so that the outline stays 5:4 and the spine keeps its 63.45 um (die 330.48 by 264.33 um, channels 11.664 um). NoC nets that come up a channel turn along the strip to their pins instead of over a slice's blockage. Built by ``make bsu-groute THREADS_bsu=10`` from the tree of this commit (ten threads, not the Makefile's twelve, because the slice's whole run shared the machine). The global route's overflow fell from 4,757 to 280, none of it left on M7 over the slices::

    M4              840460        332553           39.57%             2 /  0 / 132
    M6              702584        212192           30.20%             4 /  0 / 96
    M7             1166519         94476            8.10%             1 /  1 /  2
    Total          4168879       1032113           24.76%             9 /  3 / 280

The clock tree came out worse on the new placement, and the cause was not analysed: after balancing the leaves span 817.1 to 1016.2 ps at SS (792.7 to 831.1 ps in top_cts_4), skew reads 205.9 ps at SS, and a leaf net of ``g_port[6].u_ingress`` sees a clock edge of 165.4 ps at typical. Setup after the stage's repair is -112.1 ps at SS and -154.2 ps after global route (estimated parasitics), on the ``reg_clk`` gate's test enable and port budgets. Detailed routing was not started on this run.

=====================  ================  ================
figure                  top_groute_4      top_groute_5
=====================  ================  ================
overflow                4,757             280
setup WNS, SS           -75.5 ps          -154.2 ps
hold, FF                +0.9 ps           -7.7 ps
register skew, SS       45.8 ps (cts)     244.3 ps
=====================  ================  ================

Leaf delay ahead of the driver, and the reg_clk gate (top_place_10 to top_groute_6)
-----------------------------------------------------------------------------------

Leaf balancing put its delay buffers on a leaf net itself, at the driver, so each new buffer drove the whole leaf. On a long leaf one step added far more than the 22 ps intended and a weak edge with it, which is how a ``g_port[6].u_ingress`` leaf reached 1,016 ps with 165 ps of slew on top_cts_5. flow/clock_balance.tcl now puts the delay ahead of the leaf's driver (a buffer's input or a gate's clock pin), where each buffer drives only the next. A trial tree on this floorplan, built from the placed slice's views with a tree (so not a recorded run), came out with leaves of 809.2 to 842.8 ps, skew 50.5 ps at SS and slew 59.6 ps at typical, and its only large miss was ``reg_clk_en``'s port budget at the ``reg_clk`` gate (-60.8 ps at SS).

That gate stands at the clock pin and sees the edge about 800 ps before the registers, while the port budget counts from their mean arrival. Part of the gate's delay chain now stands ahead of its clock pin (``root_gate_delay`` of 150 ps in flow/bsu_settings.tcl), and the chain below it comes out that much shorter. A probe on the trial tree read the gate's enable at -34.6 ps before and +92.9 ps after, and its test enable at +130.1 ps. At the trial's first global route the worst clock pin's slew went from 59.6 to 91.9 ps at typical, so the stage now sizes the top's leaves to 40 ps (``clock_slew_limit``).

The top was then built on the routed slice of ``slice_route_3`` by ``make bsu-gds THREADS_bsu=10``::

    balance: leaves 696.7 to 852.7 ps, slice registers 274.6 to 359.1 ps behind their pins, centre 813.9 ps
    balance: 120 gates, 403 buffers ahead of them in 5 rounds, 0 still early
    balance: 258 buffers in 9 rounds, leaves 789.1 to 831.8 ps, slice pins 495.1 to 512.9 ps
    balance: u_clock_reset.u_reg_clk_gate.u_icg clock pin from 58.4 to 225.4 ps with 6 buffers
    reg_clk: 22 delay buffers, mean latency 802.7 ps against 802.6 ps

=====================  ================  ================  ================  ================
figure, estimated       top_cts_5         top_cts_6         top_groute_5      top_groute_6
=====================  ================  ================  ================  ================
setup WNS, SS           -112.1 ps         0 (worst +2.2)    -154.2 ps         0 (worst +9.5)
hold, worst corner      +2.3 ps           +7.0 ps           -7.7 ps           -18.8 ps
register skew, SS       205.9 ps          47.5 ps           244.3 ps          88.8 ps
clock-pin slew, TT      165.4 ps          54.8 ps           n/a               58.5 ps
overflow                                                    280               156
=====================  ================  ================  ================  ================

Skew grows by about 40 ps from the clock-tree stage to global route. A probe on the trial tree compared each register's latency with placement and with global-route parasitics: the earliest leaves gained 29 ps and the gated leaves of ``u_request_xbar`` 93 ps, so the tree is balanced on estimates that understate the wire of the gated branches. This was not fixed. The hold miss left after global route is a scan path from ``u_event_log.err_info[6]`` to ``u_return_xbar.port_data[55]``, whose clocks arrive 110 ps apart at FF; the stage's hold repair reported it could not repair it within margin, and the reason was not analysed.

Gate-level simulation
---------------------

Every test of signoff's ``gatesim`` stopped on the slice's ``pool_in_range`` assertion at the first clock edge from a random start. At the top the slices are simulated as RTL with their assertions, and a random start reaches their registers too. ``core_rst`` takes four edges to reach a slice (two synchroniser stages, the top's ``slice_rst`` register and the slice's own ``rst_q``), and until then ``rst`` and ``pool_sum`` hold random values, so ``disable iff (rst)`` does not hold the assertion off. Every register that feeds ``pool_sum`` is reset, so this is no design fault, and no RTL term can guard it, since every RTL signal is random before the reset arrives. The bench now holds assertions off for the first eight clock edges of ``core_clk``. A side run of the top's synthesised netlist with the slice RTL under Verilator, with signoff's random-start options, passed 48 of 48 runs (twelve tests from three seeds and from all ones) with the change, and failed without it.

Static drop
-----------

The top's first whole run read a static drop of 3.73% on VDD at u_slice_2 and 3.00% on VSS at u_slice_6, against 1.5%. A side model was built the way sign-off's ``ir`` check builds its own (PSM with sign-off's sheet and via resistances, 0.7 V, each slice drawing its workload power of 22.48 mW through its M6 pins and the top's cells sharing the rest evenly, fed at the bump points), and it read 3.68% and 3.00% at the same points on the earlier floorplan and 2.73% and 2.81% on the floorplan with the north strip. With one layer at a time made ideal, most of the drop on the worst slice lies in the upper grid and in the M6 between the slice's pins and the nearest M7 strap (mV, earlier floorplan, VDD at u_slice_2):

=====================  =======
part                    drop
=====================  =======
M9 and V8               7.1
M8 and V7               8.4
M7                      4.6
V6                      0.2
M6 of the slice's pins  5.2
total                   25.5
=====================  =======

The core's M7 pitch of 21.6 um falls anywhere on a slice, since slices repeat every 83.808 um, which is why the worst slice moves between floorplans. The model read 0.56% and 0.51% on the slices (0.84% and 0.87% on the spine's cells, with an even share of power a cell) for three changes together: M8 2.0 um wide every 12.5 um, M9 8 um wide, and M7 over each slice laid out from the slice's origin with a VDD and VSS pair on each side edge, over the macros, and one on its centre line, which takes 250 M7 tracks over the north row against 315 today. Neither the M8 and M9 change alone (1.36%) nor the slice's own M7 alone was enough. M8 at 2.0 um is the layer's maximum width and above the 1.805 um at which its vias need two cuts, and neither DRC nor routing was run on the changed grid. This change was found after the top's placement had started on this machine and is not in the flow yet, so the routed top keeps the old grid and its drop stays listed.

Route and whole sign-off on the new tree (top_route_2)
------------------------------------------------------

The detailed route on ``top_groute_6`` converged where ``top_route_1`` had not. After the overlay's five passes (20 minutes at eleven threads) it left 11 violations at one corner of u_slice_1, so the overlay now allows twenty, and the route ended with none after nine passes (21 minutes at twelve threads)::

    [INFO DRT-0199]   Number of violations = 12512.
    [INFO DRT-0199]   Number of violations = 1433.
    [INFO DRT-0199]   Number of violations = 879.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage reported and repaired nothing, by the top's settings (runs/reports/top_route.txt). The top's whole run (``make signoff-top``, runs/reports/bsu_signoff.txt) passed 22 checks, among them routing, drc, lvs, gatesim, levels, structure, equiv, rtl and crossings. Routing, drc and lvs counted as failed only because their pending rows from ``top_route_1`` found nothing to hold; those rows are removed. Four checks stay open:

- slack: setup -34.0 ps at SS on 14 endpoints of the return arbitration fed from u_slice_3's ``rsp_valid``, and hold -17.7 ps at FF on 72 NoC request inputs into the ingress ``in_entry`` registers, in every mode;
- clocks: 66.5 ps of slew at TT on two register pins;
- electrical: 127 pins over the slew limit at SS, the worst 1.277 ns on the loads of ``mbist_mode_buffered``; ``mbist_mode`` is held by case analysis in both modes in which the flow repairs nets, so ``repair_design`` never buffered it;
- ir: 2.74% on VDD and 2.81% on VSS, as the side model predicted for this grid (see Static drop).

The run was repeated with the pending rows written again (commit 8c79444, seven cores) and said SIGNOFF OPEN, with 25 checks passed and these four open.

=====================  ==================  ==================
figure                  top_route_1         top_route_2
=====================  ==================  ==================
router violations       1,645               0
setup WNS, SS           -62.9 ps            -34.0 ps
hold WNS, FF            -11.4 ps            -17.7 ps
clock-pin slew, TT      88.4 ps (51 pins)   66.5 ps (2 pins)
slew violations, SS     185                 127
static drop             3.73%               2.81%
checks passed           16                  22
=====================  ==================  ==================


Return buffer, new grid and a repairing ECO (top_place_11 to top_route_3)
-------------------------------------------------------------------------

The top was rebuilt from synthesis on the routed slice of ``slice_route_4`` by ``make bsu-gds THREADS_bsu=10``, with every change that the last whole run justified:

- the return buffer (doc/plan.rst, Return path), so that no path runs from one slice through the return arbitration into another; the top has 7,381 flip-flops (923 a chain at most) against 6,269;
- ``mbist_mode`` free with ``scan_en`` and ``test_mode`` whenever the flow repairs nets;
- the grid of the side model (Static drop above), built so that DRC can pass: M7 pairs laid out from each slice's origin on its side edges and centre line (``strap_m7_slice``), M8 1.8 um wide every 12.5 um (under the 1.805 um above which its vias need two cuts, and 1.0 um apart as the technology's wide-run spacing asks), and M9 as a group of three 1.8 um straps under each bump column, since the deck's largest M9 width is 2 um. pdngen drew all three straps of a group only at 4.0 um apart (at 3.0 um it left out the middle or the outer ones), and the bump list feeds every strap of the group under its pad;
- an ECO that repairs hold, setup and slew on the routed, extracted database in every mode, and sizes up the drivers of clock leaves over 50 ps at TT.

Placement met setup (worst +20.5 ps, estimated). The clock tree read 49.0 ps of register skew at SS. Global route left 89 of overflow (156 before), one of it on M7, and met setup after repair (worst +8.0 ps), with hold -3.7 ps at FF and skew 99.9 ps at SS::

    M4              840460        328950           39.14%             1 /  0 / 38
    M6              702584        215358           30.65%             3 /  0 / 38
    M7             1178691        107108            9.09%             0 /  1 /  1
    Total          4180468       1045693           25.01%             5 /  5 / 89

The skew grew by 50.9 ps from the tree to global route, as in ``top_cts_6`` (47.5 to 88.8 ps). The late registers are the gated branches of the ingress rings (1,392 of the 1,739 registers later than 865 ps at SS on the routed database are in ``g_port[*]``), so the tree's wire estimate for those branches is short; calibrating it was not done in this run.

The detailed route stopped at 21 violations after twenty passes, on three nets that the router ran on M6 over the south edge of ``u_slice_1`` and ``u_slice_2`` beside the channel between them (``noc2_req_data[44]``, ``noc3_req_data[36]`` and a repair net), shorting with the slices' blockage and the supply. The ECO then found, on the router's extraction::

    before the ECO: setup 4 hold 35 slew 308 capacitance 1 mbist {setup 4 hold 14 slew 308 capacitance 1} shift {setup 0 hold 14 slew 308 capacitance 1}
    eco: 3 clock leaf drivers to size up for slew over 50 ps at typical
    eco: 185 cells edited, 377 nets rerouted
    after the ECO: setup 10 hold 7 slew 137 capacitance 0 mbist {setup 5 hold 7 slew 137 capacitance 0} shift {setup 0 hold 7 slew 137 capacitance 0}

Its detailed route worked over the whole top again (4,012 violations after the first pass) and ended after 55 passes with six, on the same three nets. Because the route changed everywhere, the ECO's repairs, made on the earlier extraction, did not hold: the flow's own figures on the final extraction are setup -42.2 ps at SS (on ``test_mode`` into slice pins, which sign-off's modes hold by case analysis, and -28.9 ps on the return path), hold -36.4 ps at FF, and a clock-pin slew of 182.1 ps at TT on ``g_port[4].u_ingress.ring[255]``, a register placed 60 um from the rest of its leaf. The ECO took 43 minutes at ten threads.

The return path now ends at a register of the top, as the review expected (doc/design_review.rst, B2), but it still misses at SS. Its breakdown on the final database with the flow's extraction (final_timing.rpt)::

    567.8  clock network delay to u_slice_1/core_clk
    594.4  u_slice_1 core_clk to rsp_valid (the slice's view)
     30.7  NAND2x1 beside the slice's pins
     70.6  BUFx5 and a BUFx3 wire buffer driving 33.5 fF at 142.4 ps slew
    202.4  AND3x1 at that slew
    523.1  twelve levels of the arbitration into accept_q[6]
    756.1  clock network delay to accept_q[6], 30.0 uncertainty, 25.8 setup
    -28.9  slack

So about a quarter of the top's 827 ps lies in one weak wire buffer and the gate that it drives, which the repair made on the earlier extraction did not see.

The top's whole run (``make signoff-top SIGNOFF_CORES=12 RECORD=--record``, runs/reports/bsu_signoff.txt) read the pending rows of ``top_route_2`` and said SIGNOFF FAIL, with 22 checks passed::

    OPEN  electrical   10 of 19 items passed, 249 s
    OPEN  slack        34 of 45 items passed, 251 s
    FAIL  lvs          6 of 7 items passed, 411 s
            fail shorts: 1 shorts: VDD to noc2_req_data[44] to noc3_req_data[36]
    OPEN  clocks       21 of 24 items passed, 633 s
    FAIL  ir           2 of 3 items passed, 736 s
            fail pending/*: nothing fails under the pending row bsu:ir: remove the row
    FAIL  routing      4 of 7 items passed, 751 s
    FAIL  drc          3 of 4 items passed, 1148 s
            fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (151.60, 164.82) in bsu
    SIGNOFF FAIL bsu (not signed off): 22 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical

The run was repeated after its rows were written into signoff/pending (runs/reports/bsu_signoff_pending.txt)::

    SIGNOFF OPEN bsu (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The new grid meets the static drop: 1.47% on VDD and 1.23% on VSS against 1.5% (sign-off's ``ir`` logs), against the side model's 0.56% for straps wider than the deck allows, so the narrower M8 and the M9 groups leave 0.03% of the top's share. The one DRC marker is the router's via of ``net5993`` over ``u_slice_1`` (the same place as the routing check's V6 violation); the deck ran on 184 of the die's 918 windows and found nothing in the new grid's vias there. The NoC nets over the north row kept their tracks: global-route overflow fell to 89, with one on M7. The 1.277 ns ``mbist_mode`` net is gone from the electrical list, whose worst is now 0.507 ns and not analysed. The hold misses on the NoC inputs are closed, and the SS hold miss of -1.6 ps and the FF ones lie on ingress ``in_entry`` and ``head_entry`` into ``ring`` registers, whose gated clock branches come late (the skew growth above), so the flat check's hold at SS has the same cause as its skew.

The own checks (``make own-checks CHECKED_STAGE=final``, runs/reports/own_checks_final.txt) pass on macro slack (193.5 ps into a macro and 106.5 ps out of one, both now measured), SLVT (6.3%), outline, reset, scan (56 chains, longest 923, 36,165 flip-flops), MBIST on the routed netlists (5,413 cycles) and idle power (11.5%, 5.571 of 48.635 mW at TT), and fail on flat timing (setup -28.0 ps at SS on the return path into ``accept_q``, hold -36.4 ps at FF and -1.6 ps at SS) and skew (102.9 ps at FF, 98.7 ps at SS). ``make mbist-routed`` ran the bench's MBIST pass and its forced-fault case on sign-off's routed netlists of both levels, without cell delays: 5,413 cycles, and each of three stuck bits failed with only its own macro's bit of ``MBIST_FAIL``.

=====================  ==================  ==================
figure                  top_route_2         top_route_3
=====================  ==================  ==================
router violations       0                   6 (three nets)
setup WNS, SS           -34.0 ps            -28.9 ps
hold WNS, FF            -17.7 ps            -36.4 ps
clock-pin slew, TT      66.5 ps (2 pins)    182.1 ps (7 pins)
slew violations, SS     127                 137
static drop             2.81%               1.47%
flat setup, SS          -53.3 ps            -28.0 ps
skew at SS (own)        86.1 ps             98.7 ps (102.9 at FF)
flip-flops at the top   6,269               7,381
checks passed           25 (OPEN)           22 (FAIL)
=====================  ==================  ==================

A trial outside the flow, on this final database, took the wires off the three nets alone and routed again (``global_route -start_incremental`` and ``-end_incremental`` around ``odb::dbWire_destroy``, then ``detailed_route`` for twenty passes at six threads). Its first pass ran over the whole top for nine minutes and ended at 50 violations, and it then stood at 13 to 22 after seventeen passes and was stopped::

    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 19.

So a new route of the three nets through the same guides does not clear them, and the cause lies in their global route over the slices' edges.

What the next build must fix, from these runs: the ECO must not reroute the whole top, since repairs made on one extraction do not survive a new route (an incremental route of the edited nets alone, or repairs judged again on the new extraction); the three nets over the slices' south edges need their M6 turn kept off the slices (a blockage or halo along the slice edges in the global route); the weak wire buffer on the return path should be sized on the routed extraction; and the tree stage's wire estimate for gated branches should be calibrated against the routed clock nets, which would also close the skew and the ingress hold misses.

An ECO on estimates, in two rounds (top_route_4)
------------------------------------------------

``top_route_3``'s ECO repaired with no source of parasitics for the nets that it made or changed: the resizer warned ``EST-0027 no estimated parasitics. Using wire load models`` before each repair, and the kit's wire-load models give a new net no wire. Its wire buffers were then left to drive 90 to 170 um of routed wire (the worst slow pins, up to 0.507 ns), and its hold buffers were judged without their wires. Its legaliser also moved one edited cell 78.9 um, at its default reach of 500 sites. flow/eco.tcl now estimates every net from placement before it reads the SPEF (a probe on ``top_route_3``'s route read the same setup and hold slack, -6.565 and -31.881 ps, with and without the estimate ahead of the SPEF), repairs hold and then setup by sizing alone, legalises the edited cells within 6 by 2 um first and wider only where that fails, and may take further rounds, each judged on the extraction of the last. The top takes two (flow/bsu_eco.tcl). The detailed route of ``top_route_3`` was kept, since its inputs were unchanged, and only the ECO ran again (``make bsu-gds THREADS_bsu=10``)::

    before the ECO: setup 4 hold 14 slew 308 capacitance 1 mbist {setup 4 hold 14 slew 308 capacitance 1} shift {setup 0 hold 14 slew 308 capacitance 1}
    eco: legalisation within 6 2 failed (DPL-0036)
    eco: legalised within 25 6
    eco: round 1, 177 cells edited, 358 nets rerouted
    after round 1: setup 0 hold 3 slew 117 capacitance 0 mbist {setup 0 hold 3 slew 117 capacitance 0} shift {setup 0 hold 3 slew 117 capacitance 0}
    eco: legalised within 6 2
    eco: round 2, 16 cells edited, 31 nets rerouted
    after round 2: setup 0 hold 0 slew 116 capacitance 0 mbist {setup 0 hold 0 slew 116 capacitance 0} shift {setup 0 hold 0 slew 116 capacitance 0}

Each round's detailed route ran all 64 passes and ended at six and ten violations, on the three nets over the slices' edges. The legaliser reported a largest move of 57.3 um in the first round even within its reach of 25 by 6 um, and 0.9 um in the second. The stage took 71 minutes at ten threads.

The top's whole run (``make signoff-top SIGNOFF_CORES=14 RECORD=--record``, runs/reports/bsu_signoff.txt) read the pending rows written for this run::

    OPEN  electrical   10 of 19 items passed, 282 s
    OPEN  lvs          6 of 7 items passed, 337 s
    OPEN  clocks       21 of 24 items passed, 713 s
    OPEN  routing      4 of 6 items passed, 874 s
    FAIL  drc          3 of 4 items passed, 986 s
    SIGNOFF FAIL bsu (not signed off): 24 passed; failed: drc; open: routing, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes in every mode and corner: setup +3.9 ps at SS (``u_slice_1``'s ``req_ready`` into a clock gate's enable), +8.5 ps on the return path into ``accept_q[6]``, and hold +5.0 ps at FF. The V6 marker is gone, so drc failed only on its pending row, which found nothing left to hold and was removed. A partial repeat with the rows as committed (``--only drc,routing,lvs``, runs/reports/bsu_signoff_drc_repeat.txt) read ``PASS  drc  3 of 3 items passed`` and left routing and lvs open; a whole repeat was not run. The router's checker still finds six M6 shorts of ``noc2_req_data[44]`` and ``noc3_req_data[36]`` with VDD, and lvs the one short that they make. Of the 116 slow pins at SS, 29 are far loads of ``clknet_1_1_0_core_clk_regs``, 32 the loads of four wire buffers (BUFx16f after the ECO) that drive eight loads over 87 to 97 um, and the rest single far loads of nets over 120 to 250 um, among them the slice request fan-out. The ECO's repair_design judges the nets that it changes on placement estimates, which are short for such nets, and it sized their drivers without adding a buffer.

=====================  ==================  ==================
figure                  top_route_3         top_route_4
=====================  ==================  ==================
setup WNS, SS           -28.9 ps            +3.9 ps
hold WNS, FF            -36.4 ps            +5.0 ps
return path, SS         -28.9 ps            +8.5 ps
clock-pin slew, TT      182.1 ps (7 pins)   149.0 ps (7 pins)
slew violations, SS     137                 116
router violations       6                   10 (two nets shorted)
DRC markers judged      1 (V6)              0
register skew, SS       110.7 ps (flow)     110.6 ps (flow)
checks passed           22 (FAIL)           24 (FAIL on a stale row)
=====================  ==================  ==================

The first build of this ECO extracted each round before writing its database, and extraction drops the router's patches: its GDS lost them, and the top's whole run found 13,269 M2 minimum-area markers and thousands of corner-spacing markers besides the three nets. Its figures were taken out of runs/signoff.csv. Each round now writes its database ahead of the extraction, as the single round did, and the stage was run again.

Trials on the global route and the clock tree (outside the flow)
-----------------------------------------------------------------

Global route to no overflow. A side run on the tree of ``top_cts_7`` (the flow's global route alone, four threads, the router's own limit of 50 extra iterations in place of the five that flow/bsu_groute.tcl sets) ended without overflow after 15 extra iterations and 6 minutes, against 89 after five, for 702,413 um of wire against 681,271 um. The 89 of ``top_groute_7`` lay wholly on NoC nets run sideways one to seven microns inside the south edges of ``u_slice_1`` and ``u_slice_2`` (``noc2_req_data[44]``, ``noc3_req_data[36]``, ``noc3_req_data[54]`` and others, in gcells of no capacity), beside rows of the spine that were full (18 to 20 of 20), and three of those nets are the detailed router's shorts. The flow's global route was then run with the full limit (nine threads, ``top_groute_8``) and was stopped: its first route also ended without overflow (24 extra iterations, 17 minutes, 705,584 um) and read better than ``top_groute_7`` (setup -115.4 against -126.0 ps at SS, hold -54.0 against -57.6 ps at FF, skew 82.2 against 101.3 ps at SS, estimated), but after the stage's repair_design (88 buffers on 91 nets, against 26 on 49) and the incremental route that follows it, setup repair started at -1,615.5 ps on 1,819 endpoints (a clock gate's enable, ``_42444_/ENA``), against -100.7 ps on 276, and ended at -56.9 ps; hold repair started at -314.1 ps on 1,010 endpoints and ended at -145.4 ps after two buffers. The cause was not found, and flow/bsu_groute.tcl was left at five iterations.

Where the tree's estimate goes wrong. A probe read each clock pin's arrival at SS on ``top_route_3``'s routed database twice: with its extraction, and with placement estimates at the tree stage's wire setting (M5). The routed arrivals were 22.0 ps later on average at the registers, with a deviation of 27.4 ps and a spread of 98.7 ps. Traced stage by stage, almost all of the late arrival at the latest registers (``u_return_xbar.held_*`` and ``g_port[5].u_ingress.ring[*]``, +76 ps) is made on one net: ``clknet_1_1_0_core_clk_regs`` adds 68 ps over its estimate (from -12.6 ps at its driver's input to +55.8 ps at its far loads), and the next buffer adds 15 ps more from the slow edge that it receives. That net carries 81 loads over 169 um, the gates that the tree stage hangs on the register tree by arrival; ``clknet_1_0_0_core_clk_regs`` (55 loads, 177 um) adds 39 ps. Nets under 30 um add 1.0 ps on average. Estimates on other layers shift the mean but leave the deviation at 19 to 26 ps (M2 to M4), so no one wire setting calibrates the tree.

Splitting the long clock nets. Three variants of a step at the head of flow/clock_balance.tcl were built on ``top_place_11`` (tree stage and first global route, not recorded runs): each clock net whose loads spread over a threshold had its loads cut into groups of a set span, and each group got a buffer.

=============================================  =============  ====================  ==========================================
variant                                        tree skew, SS  first route skew, SS  first route, other
=============================================  =============  ====================  ==========================================
none (top_cts_7, top_groute_7)                 49.0 ps        101.3 ps              setup -126.0 ps at SS, hold -57.6 ps at FF
buffer per group, nets over 40 um (75 nets)    71.4 ps        157.0 ps              setup -123.8 ps at SS, hold -97.5 ps at FF
copy of the driver per group, nets over 40 um  81.7 ps        651.4 ps              clock-pin slew 833 ps at TT
copy of the driver, nets over 100 um (3 nets)  54.1 ps        125.1 ps              setup -158.0 ps at SS, hold -85.7 ps at FF
=============================================  =============  ====================  ==========================================

Each made the skew after the first global route worse, so none went into the flow. Copying a driver moves the long wire up to the net that feeds the copies; why the second variant broke so badly was not analysed. The gates' hanging point (flow/cts.tcl) is what makes the long nets, so the next attempt is there: hang each gate near its registers and let the balancing delay the rest, or give the gates a tree of their own.
