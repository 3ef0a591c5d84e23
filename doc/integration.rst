Integration notes
=================

Brixham-BSU is delivered as the top ``bsu``, a hard block of 330.48 by 264.33 um with eight copies of the hardened slice ``bsu_slice`` inside it. It routes signals on M1 to M7 and carries its power mesh on M8 and M9. What is seen at its ports and registers is given in the interface specification, and the derivation of every port budget in the port budget document.

Pins
----

Every signal pin lies on the north, east or west edge. The east and west pins lie within the height of the spine, between 98.82 and 160.11 um from the south edge, so that their nets reach the spine without crossing a slice.

=====  ==============================================================  =====  ================================================================
edge   ports                                                           layer  order
=====  ==============================================================  =====  ================================================================
north  ``noc0_*`` to ``noc5_*``                                        M7     each port in its own sixth of the edge, west to east in port order, and its pins spread evenly over that sixth in name order
east   ``d2d0_*``, ``d2d1_*``                                          M4     ``d2d0`` in the upper half of the range above and ``d2d1`` in the lower half
west   ``core_clk``, ``reg_clk_en``, resets, ``axi_*``, ``scan_*``,    M4     set by the pin placer within the range above
       ``test_mode``, ``mbist_*``
=====  ==============================================================  =====  ================================================================

The supply pins are the M9 straps of the power mesh, which run under the bump columns (see Supply). The exact pin positions are those of the block's GDS and final DEF.

Clocks
------

``core_clk`` runs at 800 MHz. ``reg_clk_en`` must be driven by a register at the chip's clock root, high in the ``core_clk`` cycle that ends at each rising edge of the chip's 400 MHz register clock and low in the cycle between, so that ``reg_clk`` keeps the phase of the chip's register clock. It enters the ``reg_clk`` gate beside the clock pin directly. The block times ``reg_clk`` as a generated clock of ``core_clk`` with edges 1, 2 and 5, so the enable must never change phase while the block runs. In scan shift ``test_mode`` opens every clock gate, and both clocks are ``core_clk`` at 100 MHz.

The top's clock tree is built so that its registers and the registers of the slices behind their root clock gates are clocked within 100 ps of each other. The slice's Liberty view carries the slice's own clock latency, which the top's tree allows for. Every port budget counts from the mean ``core_clk`` arrival at the block's registers, so the chip's timing of a port adds the block's insertion delay from the ``core_clk`` pin to those registers.

On the final databases of release 1.4 (runs ``top_route_18`` and ``slice_route_7``), with extracted parasitics and clocks propagated across both levels, the 6,634 registers on both sides of the slices' pins are clocked 92.2 ps apart at SS (792.8 to 885.0 ps) and 72.8 ps apart at FF (473.0 to 545.8 ps), within the 100 ps target, and the means of the two levels' registers there lie 22.5 ps apart at SS and 11.8 ps at FF (own check ``check-skew``).

Resets and link state
---------------------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is synchronised in two stages inside the block. They may be asserted and released independently. Both act only at edges of their own clock, so ``reg_rst_n`` must be low across at least one ``reg_clk`` edge with ``reg_clk_en`` toggling, and a register block whose ``reg_clk`` starts late is reset after it starts. After ``core_rst_n`` rises the slices clear their memories for 128 cycles before ``_link_up`` rises. After MBIST has run, or after a core reset with ``mbist_mode`` high, a core reset with ``mbist_mode`` low is needed before the ports open again. ``_link_up`` falls within three cycles of ``core_rst_n`` falling, and a request taken in those cycles is dropped by the reset. A register reset alone holds the AXI4-Lite ready outputs low and leaves the ports running. The ready outputs are gated by the ``reg_rst_n`` pin as well as by its synchronised copy, so they fall with the pin.

Each neighbour drives ``_peer_up`` low while its side of a port is in reset. At every edge at which it sees the link down (``_link_up`` or ``_peer_up`` low) it must zero its request credits and forget its outstanding requests, and once the link is up again it returns its full allowance of response credits. The block drops the port's buffered requests and responses at every fall of the link and then removes the port's parked waiters and arrivals from every slice (the purge). ``_link_up`` of that port stays low until the purge has ended and every response that a slice held at its end has left, which takes at most 1,532 cycles once the slices' pipelines have emptied, plus that drain. Both can wait for other ports. A response for a port without response credits holds back the responses behind it in its slice, and a purge that pays units on to waiters waits for room in the slice's wakeup FIFO, so a neighbour that withholds its credits can keep another port's link down. Requests from every other port are served meanwhile.

Port timing
-----------

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` as driver and outputs with a 4 fF load, which stands for a short wire to a neighbouring register. Minimum delays are zero.

==========================================  =========  ======================  =========================================
ports                                       direction  budget                  reason
==========================================  =========  ======================  =========================================
``noc0_*`` to ``noc5_*``                    in, out    560 ps                  the NoC's timing
``d2d0_*``, ``d2d1_*``                      in, out    680 ps                  the edge adapters' timing
``axi_*``                                   in, out    1.0 ns of ``reg_clk``   the register port's share of 2.5 ns
``reg_clk_en``                              in         312 ps                  a register at the chip's clock root
``test_mode``, ``scan_en``, ``mbist_mode``  in         static (250 ps)         set long before use
``scan_in``, ``scan_out``                   in, out    250 ps                  the test access port at the die's edge
``mbist_done``, ``mbist_pass``              out        625 ps                  registered status for the test controller
``core_rst_n``, ``mbist_start``             in         1.25 ns maximum         asynchronous, into a synchroniser
``reg_rst_n``                               in         2.5 ns maximum          asynchronous, into a synchroniser and the
                                                                               AXI ready outputs (1.5 ns)
==========================================  =========  ======================  =========================================

On the final database of release 1.4 (run ``top_route_18``) with its extraction, every port group meets its budget. The worst slack of each group against the budget above, setup at SS and hold at FF, in the functional mode (``make port-slack``, runs/reports/port_slack.txt):

=================================  ===========  ============  ==========  ===========
ports                              setup in     setup out     hold in     hold out
=================================  ===========  ============  ==========  ===========
``noc0_*``                         72.0 ps      218.2 ps      17.2 ps     116.1 ps
``noc1_*``                         32.9 ps      140.1 ps      17.9 ps     102.2 ps
``noc2_*``                         97.9 ps      338.6 ps      19.0 ps     69.9 ps
``noc3_*``                         53.2 ps      314.1 ps      19.7 ps     61.2 ps
``noc4_*``                         74.4 ps      311.5 ps      14.3 ps     83.4 ps
``noc5_*``                         39.7 ps      266.7 ps      16.7 ps     109.2 ps
``d2d0_*``                         53.8 ps      259.8 ps      20.2 ps     71.8 ps
``d2d1_*``                         51.0 ps      192.6 ps      18.4 ps     69.2 ps
``axi_*``                          1045.1 ps    832.6 ps      6.2 ps      98.4 ps
``reg_clk_en``                     48.6 ps                    387.4 ps
``scan_in``, ``scan_out``          446.2 ps     506.4 ps      20.2 ps     63.8 ps
``mbist_done``, ``mbist_pass``                  342.2 ps                  104.8 ps
asynchronous inputs (max delay)    832.6 ps
=================================  ===========  ============  ==========  ===========

The slices enter these figures through their timing views. The NoC and die-to-die inputs keep only 14.3 to 20.2 ps of hold at FF with their minimum input delay of zero, so the registers that drive them must not launch ahead of the block's mean ``core_clk`` arrival.

With no other traffic, a wakeup is on its port's response channel 11 cycles after the release that pays it was on the releasing port's request channel, and the response to a request that wakes nobody follows its request by the same 11 cycles, against a limit of 14. The plan derives the figure under Latency and throughput.

Supply
------

The block assumes bumps over the whole die. VDD bumps stand on a 50 um grid at (12.5 + 50i, 12.5 + 50j) um from the die's south-west corner and VSS bumps on the same grid moved by 25 um in x and in y, each with a 16 um pad. The M9 straps of the mesh run north to south under the bump columns in groups of five 1.8 um straps 4.0 um apart, the outer ones centred on the pad's east and west edges, VDD and VSS groups half a bump pitch apart, and they are the block's supply pins. The chip's bumps or redistribution layer must land on them, on all five straps of a group. Below them the top's mesh has M8 straps of 1.8 um at a pitch of 6.25 um for each supply pair, east to west, and M7 straps of 0.544 um at 10.8 um outside the slices.

The static IR drop limit of 2.5% of the supply is shared between the levels, because their drops add: 1.0% from the slice's M6 supply pins to its cells and macros, and 1.5% from the bumps to the slices' pins and the top's own cells. Each level is checked alone with 2 mW for each macro, the top with the feed points of its bump list at three places along each of the five straps under each pad. On the final databases of release 1.4 the slice drops 0.62% on VDD and 0.65% on VSS (``slice_route_7``) and the top 0.98% on VDD and 1.05% on VSS (``top_route_18``), within its 1.5% share, 1.60% and 1.70% in all against 2.5%.

Test
----

MBIST is run with ``mbist_mode`` high: start it with a rising edge of ``mbist_start`` or a write of ``MBIST_CTRL``, wait for ``mbist_done`` (5,411 cycles after the start reaches the controller), then read ``mbist_pass`` and ``MBIST_FAIL``, where bit 3s + m names macro m of slice s. The algorithm and its cycle count are in the plan. ``mbist_mode`` must be low in functional use, and the ports stay closed while it is high.

Scan has 56 chains on ``scan_in`` and ``scan_out``: bits 7 to 0 are the top's own chains, and bit 8 + 6s + c is chain c of slice s. No chain holds more than 1,000 flip-flops (923 at most, in the top's chains of releases 1.0 to 1.2). A chain of an odd number of flip-flops inverts, because the kit's scan flip-flop has only an inverted output, and the chain table of the test document gives each chain's length and inversion. Shift with ``test_mode`` and ``scan_en`` high at up to 100 MHz. ``test_mode``, ``scan_en`` and ``mbist_mode`` are static in every mode and are set long before use.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/bsu_slice/`` and ``build/handoff/bsu/``, with a manifest (``build/handoff/manifest.txt``) of the commit, the databases' hashes and each file's size and SHA-256. Each view is read back once by a tool that uses it (the LEF and Liberty into OpenROAD with a timing report through a small wrapper, the netlists linked with their SPEF, the SDCs read on the netlists, the GDS into KLayout with its cells counted), and the target fails on any view that does not read back. ``make handoff-bad`` shows each read-back failing on a damaged view.

=========================  ==============================================  ===========================================
view                       slice (``build/handoff/bsu_slice/``)            top (``build/handoff/bsu/``)
=========================  ==============================================  ===========================================
layout                     ``bsu_slice.gds``                               ``bsu.gds``, with the eight slices merged
abstract                   ``bsu_slice.lef``                               ``bsu.lef``
timing model               ``bsu_slice_slow.lib``, ``_typical.lib``,       ``bsu_slow.lib``, ``_typical.lib``,
                           ``_fast.lib``                                   ``_fast.lib``
netlist                    ``bsu_slice.v``                                 ``bsu.v``, hierarchical, slices as blocks
parasitics                 ``bsu_slice.spef``                              ``bsu.spef`` and ``bsu_slice.spef``
constraints                ``bsu_slice.MODE.sdc``                          ``bsu.MODE.sdc``
scan chains                ``bsu_slice.scan_chains.tsv``                   ``bsu.scan_chains.tsv``, every flip-flop of
                                                                           the 56 chains in shift order
=========================  ==============================================  ===========================================

The constraints are written for each mode (``func``, ``shift``, ``mbist``) from the sources in ``constraints/``, which hold a common file, one file for each mode and the drivers of the inputs (``LEVEL.drivers.sdc``). Each level's Liberty views are written in a session with one corner loaded and from constraints without driving cells, because the timing model would otherwise count the clock port's driver into every arc.
