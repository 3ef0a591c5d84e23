Port budgets
============

Every budget counts from the mean clock arrival at the level's own registers, as an input or output delay of ``core_clk`` (``reg_clk`` for the register port). ``reg_clk_en`` feeds the ``reg_clk`` gate at the clock pin, which sees each edge about 700 ps before the registers at SS, so its budget of a quarter of the period leaves the gate's enable its setup while the chip's controller still has most of a period from the clock root. Minimum delays are zero throughout. The setup uncertainty of 30 ps comes on top of each budget.

Slice ports
-----------

The slice's inputs come from registers that the top places beside the slice's pins: the crossbar register of the request path, the slice's reset pipeline register and the MBIST command register. Such a path at the top is a clock-to-output delay of about 50 ps at the slow corner, an output buffer and at most 20 um of wire, about 100 ps in all. An input delay of 35% of the period (438 ps) covers it four times over and leaves the slice 782 ps to its input registers, which it needs only for the request decode in front of S0.

Every slice output leaves a register, so the slice's own part of an output path is a clock-to-output delay, a buffer and the wire to the pin, about 150 ps. An output delay of 40% of the period (500 ps) leaves the slice 720 ps and gives the top 500 ps from the pin to its own registers. The response outputs end in the top's return path: every field at the slice's return buffer entry, and ``rsp_valid`` and ``rsp_ports`` also, through the look-ahead arbitration of all eight ports, at the grant registers and the entries' accept registers. Those arbitration paths read all eight slices and can cross the spine, but they end at registers of the top and never enter another slice. The top closes them against the slice's real output arcs, which leave it about 1,070 ps after the setup uncertainty, so a change of the top's floorplan can cost the top's own slack but not the slice's.

``rsp_accept`` is the exception. It is the accept register of the slice's return buffer entry ANDed with the slice's own ``rsp_valid`` and ``rsp_ports``, in gates beside the slice's pins, and it reads no other slice. The top's part of the path is the later of the response leaving the slice (about 150 ps) and the accept register's clock-to-output delay with its wire to the gates, then one gate and a short wire back to the pin, about 250 ps in all. The input delay stays at 60% of the period (750 ps), the value with which the slice was built and signed off, so the slice keeps 470 ps from the pin to the registers that clear the accepted bits and the top keeps about 500 ps of it in hand. That path is the tightest one in the slice, so the logic behind ``rsp_accept`` must stay shallow.

=======================================  =========  ======  ==========  ===========================================================
ports                                    direction  budget  at 800 MHz  top side
=======================================  =========  ======  ==========  ===========================================================
``req_*``, ``core_rst``, ``slice_id``    in         35%     438 ps      crossbar register, reset pipeline register, tie cells
``purge_*``, ``bist_*``, ``mbist_mode``  in         35%     438 ps      link control and MBIST command registers, static port
``scan_in``, ``scan_en``, ``test_mode``  in         35%     438 ps      top ports
``rsp_accept``                           in         60%     750 ps      entry's accept register ANDed with ``rsp_valid`` and ``rsp_ports``
every output                             out        40%     500 ps      registers of the top: the return buffer entry, grant and accept registers for the ``rsp_*`` outputs
=======================================  =========  ======  ==========  ===========================================================

The top is timed against the slice's own Liberty view, whose setup and output arcs are the slice's measured delays. The budgets therefore bind the slice alone, and the top closes against what the slice really uses.

Top ports
---------

==========================================  =========  ======================  =========================================
ports                                       direction  budget                  reason
==========================================  =========  ======================  =========================================
``noc0_*`` to ``noc5_*``                    in, out    560 ps                  the NoC's timing
``d2d0_*``, ``d2d1_*``                      in, out    680 ps                  the edge adapters' timing
``axi_*``                                   in, out    1000 ps of ``reg_clk``  the register port's 1.0 ns of 2.5 ns
``reg_clk_en``                              in         25%                     a register at the chip's clock root
``test_mode``, ``scan_en``, ``mbist_mode``  in         20%                     static, set long before use
``scan_in``, ``scan_out``                   in, out    20%                     the test access port at the die's edge
``mbist_done``, ``mbist_pass``              out        50%                     registered status for the test controller
``core_rst_n``, ``mbist_start``             in         1.25 ns maximum         asynchronous, into a synchroniser
``reg_rst_n``                               in         2.5 ns maximum          asynchronous, into a synchroniser and the
                                                                               AXI ready outputs
==========================================  =========  ======================  =========================================

``_rsp_credit`` and ``_peer_up`` do not reach the return arbitration in the cycle in which they arrive. The egress tells the look-ahead arbiter of a credit for the next cycle from its credit count alone, which is zero after any cycle with the link down, so both inputs end at the egress's own registers. A credit is therefore first granted two cycles after it arrives, one cycle later than a credit register read in the same cycle would allow, and a port sends a response every cycle when the neighbour's allowance covers that loop (Brixham-BSU interface, Request and response channels). A grant in the cycle after the link falls is dropped at the egress register, as is any response while the link is down.

Sign-off holds ``test_mode``, ``scan_en`` and ``mbist_mode`` constant in every mode. The flow leaves ``scan_en`` and ``test_mode`` free so that their nets are buffered, and the small budget then leaves room for each slice's own buffer tree of about 400 ps behind its pin.

The asynchronous inputs keep a maximum delay to the first synchroniser stage, counted without clock latency, and have no hold check. ``reg_rst_n`` also gates ``axi_awready``, ``axi_wready`` and ``axi_arready`` directly, and the same bound less the outputs' 1.0 ns budget leaves that path 1.5 ns, so a fall just after a ``reg_clk`` edge holds the readies low at the next one. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF at both levels. The hand-off views of the slice are written without the driving cells, because the timing model would otherwise count the clock port's driver into every arc.
