Integration notes
=================

Brixham-BSU is delivered as the top ``bsu`` with eight copies of the hardened slice ``bsu_slice`` inside it. This note gives what chip integration needs beyond the interface specification: clocks, resets, port timing, test access and the hand-off views.

Clocks
------

``core_clk`` runs at 800 MHz. ``reg_clk_en`` must be driven high in every other ``core_clk`` cycle by a register at the chip's clock root, so that ``reg_clk`` keeps the phase of the chip's register clock. The block times ``reg_clk`` as a generated clock of ``core_clk`` with edges 1, 2 and 5, so the enable must never change phase while the block runs. In scan shift ``test_mode`` opens every clock gate, and both clocks are ``core_clk`` at 100 MHz.

The top's clock tree is built so that its registers and the registers of the slices behind their root clock gates are clocked within 100 ps of each other. The slice's Liberty view carries the slice's own clock latency, which the top's tree allows for.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is synchronised in two stages inside the block. They may be asserted and released independently. After ``core_rst_n`` rises the slices clear their memories for 128 cycles before ``_link_up`` rises. A core reset is also needed after MBIST, with ``mbist_mode`` low, before the ports open again. ``_link_up`` falls within three cycles of ``core_rst_n`` falling, and a request taken in those cycles is dropped by the reset.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` as driver and outputs with a 4 fF load, which stands for a short wire to a neighbouring register.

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
``reg_rst_n``                               in         2.5 ns maximum          asynchronous, into a synchroniser
==========================================  =========  ======================  =========================================

The slice's own budgets are derived in the port budget document.

Test
----

MBIST is run with ``mbist_mode`` high: start it with a rising edge of ``mbist_start`` or a write of ``MBIST_CTRL``, wait for ``mbist_done`` (5,411 cycles after the start reaches the controller), then read ``mbist_pass`` and ``MBIST_FAIL``, where bit 3s + m names macro m of slice s. The algorithm and its cycle count are in the plan.

Scan has 56 chains on ``scan_in`` and ``scan_out``: bits 7 to 0 are the top's own chains, and bit 8 + 6s + c is chain c of slice s. Every chain inverts, because the kit's scan flip-flop has only an inverted output. Shift with ``test_mode`` and ``scan_en`` high at up to 100 MHz.

Hand-off views
--------------

The back-end stages write the views of both levels under build/flow/: the slice's LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF and GDS, and the top's GDS, netlist, SPEF and SDC. The slice's Liberty views are each written in a session with one corner loaded and from constraints without driving cells, because the timing model would otherwise count the clock port's driver into every arc.
