Brixham-BSU plan
================

Brixham-BSU is the barrier and semaphore unit of one compute die. It holds 2,048 counting semaphores and barriers in eight slices, parks waiters in hardware and wakes them in order when their semaphore is released. Engines on this die reach it over six NoC ports and engines on the two neighbouring dies over two die-to-die ports. What is seen at the ports and registers is specified in the interface document, and this plan gives the structure, sizes, clocks and floorplan behind it. The counting model follows "Implementations of Synchronization and Communication in Heterogeneous Multi-Core DSP" (section 2), extended with an amount per operation, barriers and a queue of waiters.

The block is built in ASAP7 at 800 MHz (1.25 ns at the SS corner, 0.63 V, 100 C) in two levels: the top ``bsu`` and the hardened slice ``bsu_slice``, which is placed eight times as ``u_slice_0`` to ``u_slice_7``. Each slice holds three ``fakeregfile_128x64`` macros (128 words of 64 bits, one read and one write port), 24 in all.

Structure
---------

=============================  ===========================================================================================
unit                           function
=============================  ===========================================================================================
ingress (eight)                input register, request buffer of eight, request credits and the port's link state
request crossbar               round-robin arbitration for each slice, combining of same-cycle releases with an adder tree, arbitration register and crossbar register
return crossbar and egress     a return buffer entry for each slice, round-robin delivery to ports from a registered grant, multi-port acknowledgements, response credits, egress register
link control                   ``link_up`` of each port, the MBIST port lock and the purge of a port whose link fell
register block                 AXI4-Lite slave on ``reg_clk``
event log                      request, wakeup and error counters and the first error, in the core domain
MBIST controller               March C- on all 24 macros in parallel over a broadcast command bus
clock and reset control        ``reg_clk`` gate, reset synchronisers and a reset pipeline register for each slice
slice (eight)                  input stage, read-modify-write pipeline, waiter queue manager, walk queue, purge, wakeup FIFO, output stage and BIST collar
=============================  ===========================================================================================

Every slice is the same number of registers from the arbitration, so requests apply in the order in which they leave it, and a slice never stalls a request that it has taken. This is what keeps a neighbouring die's issue order.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Release to wakeup is counted with one parked waiter and no other traffic, from the cycle in which the release is on its port's request channel to the cycle in which the wakeup is on the waiter's response channel. Every register on the way adds one cycle.

=================  ======================================================================  ======
unit               registers                                                               cycles
=================  ======================================================================  ======
ingress            input register, request buffer head                                     2
request crossbar   arbitration register, crossbar register                                 2
slice              input register (S0), S1, S2                                             3
slice output       output register, which a wakeup reaches through the empty wakeup FIFO   1
return crossbar    return buffer entry, return crossbar register                           2
egress             egress register                                                         1
total                                                                                      11
=================  ======================================================================  ======

The response to a request that wakes nobody, such as the COUNT of a QUERY, takes the same 11 cycles. The limit is 14, so three cycles are left for spine registers that the floorplan may still need.

Each slice applies one operation a cycle and the eight slices eight a cycle, when each cycle's eight requests go to eight different slices (port p to slice (p + t) mod 8 in cycle t). The return path keeps pace, with one response a cycle leaving each slice and one a cycle reaching each port. With uniformly random targets, in-order ports give about five a cycle through head-of-line blocking, which is a property of the ports and not a miss.

Return path
~~~~~~~~~~~

The top holds one return buffer entry for each slice. An entry holds one response with its code, data and the engine and tag fields of all eight ports, and a bit for each port that still has to take it. A slice's response moves into its entry in a cycle in which the entry's accept register is high. ``rsp_accept`` is that register ANDed with the slice's own ``rsp_valid`` and ``rsp_ports`` in gates beside the slice's pins, so every port of a response is accepted at once and ``rsp_accept`` depends on no other slice.

Each port's round-robin arbiter works one cycle ahead. In cycle t it reads the entries as they will be after the next edge (an entry's remaining bits, or the response that moves in at that edge) and the port's ``credit_ready_next`` from the egress, which is high when the port's credit count, less the credit used in cycle t, leaves a credit for cycle t + 1. It is worked out from registers alone, so a credit that arrives in cycle t is first granted in cycle t + 2 and the port's inputs stay out of the arbitration. The grant is registered, so in cycle t + 1 the granted entry's fields are selected into the return crossbar register from the registered grant, and the port uses up a credit. The accept register of an entry is set for cycle t + 1 when the grants made in cycle t take every bit that the entry will hold, so an entry that empties takes the next response in the same cycle.

A port whose link is down in a cycle loses its bit in every entry at the next edge, and a response that moves in during that cycle arrives without it. A response for such a port therefore never keeps its slice waiting, as the purge requires. Because the accept register is worked out a cycle ahead, an entry that is emptied only by such a drop takes its next response one cycle later. Two assertions check that a response moves only into an entry that is empty or emptied in the same cycle, and that a grant goes only to an entry that holds a bit for the port.

The entries exist for timing. Before them, a path ran in one cycle from one slice's ``rsp_valid`` through the return arbitration into another slice's ``rsp_accept`` and on to that slice's registers, so its slack depended on the top's placement as well as on the signed-off slice. The routed top missed setup on it by 34.0 ps at SS in its own sign-off run, and by 53.3 ps in the flat timing check across both levels (from ``u_slice_3/u_output.rsp_valid`` to ``u_slice_7/u_output.marked_wakes_q``), in run ``top_route_2``. Now every path from a slice's response outputs ends at a register of the top, and ``rsp_accept`` leaves one. The cost is one cycle of latency and about 1,120 flip-flops (eight entries of 131 bits, 64 grant and eight accept flip-flops).

Sizes
-----

The trial synthesis gave these counts (runs table, ``slice_fifo_24`` and ``top_synth_1`` onwards). The wakeup FIFO depth was set from trial syntheses at 8, 16, 24 and 32 entries, which gave 16,891, 17,464, 18,140 and 18,626 cells.

=========  ===========  ===========  =======================================================================
level      planned      synthesised  notes
=========  ===========  ===========  =======================================================================
slice      18,000       18,140       with ``WAKE_FIFO_DEPTH`` at 24, the depth that comes nearest the planned count
top        17,000       25,172       6,269 flip-flops, of which 3,328 are the eight request buffers
=========  ===========  ===========  =======================================================================

The top is about 48% over its planned count. Most of the excess is the request buffers, whose depth of eight follows from the credit loop, and the arbitration and crossbar registers of about 1,100 flip-flops. The return buffer, which was added after these counts, brings about 1,120 flip-flops more, so the top holds about 7,390 and its eight scan chains about 924 each against the limit of 1,000.

Clocks, resets and modes
------------------------

=============  ======================================================  =======  =========================================
clock          source                                                  period   domain
=============  ======================================================  =======  =========================================
``core_clk``   port                                                    1.25 ns  everything but the register block
``reg_clk``    clock gate on ``core_clk``, enabled by ``reg_clk_en``   2.5 ns   register block and the AXI4-Lite port
=============  ======================================================  =======  =========================================

``reg_clk`` is a generated clock of ``core_clk`` with edges 1, 2 and 5, and paths between the two clocks are timed as synchronous. A write that must act in the core domain becomes a one-cycle core pulse through a core-clocked edge detector. Each slice has a clock gate at its clock root, enabled whenever the slice holds work, clears its memories, runs MBIST or is in reset. Its reset flag sits on the ungated clock, so the whole slice is clocked through reset. Registers with an enable are gated in synthesis.

Both resets are synchronised in two stages and used as synchronous resets, because the kit's scan flip-flops have no asynchronous reset. Each slice gets the core reset through a pipeline register of its own.

=========  ==========================  ===================================================
mode       clocks                      case analysis
=========  ==========================  ===================================================
``func``   1.25 ns and 2.5 ns          ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
``shift``  10 ns                       ``test_mode`` 1, ``scan_en`` 1
``mbist``  1.25 ns and 2.5 ns          ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1
=========  ==========================  ===================================================

Floorplan
---------

The slice is sized at 52% utilisation, counted as the standard cells and macros of the synthesised netlist with scan over the core area. With the 24-entry wakeup FIFO and the purge drain it is 72.144 by 97.74 um at 51.9% (run ``slice_place_5``). That outline has been fixed since RTL freeze, and the floorplan stops if a netlist fills it beyond 52%. The height stays near the plan's 98 um and a larger slice grows wider, because in the 5:4 top the spine is 0.8 (4w + 36) - 2h um high for a slice of w by h with 12 um channels. The two semaphore banks are stacked against the west edge and the waiter memory stands against the east edge, each with its pins facing inward, and the pipeline lies between them. Every signal pin is on the south edge, which faces the spine, on M4 and M5, and the supply pins are on M6. The slice routes on M1 to M6.

The top is 330.48 by 264.33 um around that slice (run ``top_place_10``), with a strip of 5.4 um and no rows between the north row and the north edge, where NoC nets turn along the slices to their pins, and an edge margin of 3.456 um at the west and east edges that keeps the outline 5:4. Slices 0 to 3 form the north row and 4 to 7 the south row, west to east, and the south row is the north row mirrored about the x axis, so every slice has its pins on the spine. The channels between slices are 11.664 um, so that every copy's pins fall on the top's tracks, and the spine is 63.45 um high. The six NoC ports are on the north edge on M7 in port order, the two die-to-die ports on the east edge, and the AXI4-Lite, scan, MBIST, clock, clock enable and reset pins on the west edge, all within the spine's height. The top routes signals on M1 to M7, with its power mesh on M8 and M9. The static IR drop limit of 2.5% is shared as 1.0% in the slice and 1.5% at the top, each counted with 2 mW for each macro.

RTL freeze is declared with these outlines: the slice at 72.144 by 97.74 um is fixed, and the top was 323.568 by 258.93 um at freeze and grew to 330.48 by 264.33 um with the north strip, a change of the floorplan alone. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in its commit, and a change that moves the slice's utilisation by more than one point reopens the floorplan. Two changes were made after freeze inside the top alone. The ingress ring's slots are written whenever a request arrives, so that their clock-gate enables no longer wait for ``head_taken`` (commit d4524d6, for the top's clock-tree report in runs/top_route.rst). The return buffer (Return path) takes the slice-to-slice path out of the return arbitration, for the setup miss of the routed top's timing report. Four defects found by failing cases were then mended in one change (commits c1afcd1 and cc03e43): the purge pays a removed head's units on (the slice, whose netlist now fills 51.3% of its outline), the AXI ready outputs follow ``reg_rst_n`` at once, the MBIST port lock is set by a core reset with ``mbist_mode`` high and from a run's start, and the link control ignores the slices' flags for two cycles after a core reset. The request arbitration was then restructured without a change of behaviour (commits de0f318 and cd5e324), for the top's setup miss from a slice's ``req_ready`` through the arbitration into a request head's clock-gate enable: each slice's arbitration is worked out as if the slice were ready, and its ``req_ready`` only gates the outcome, in ``bsu_request_grant``; and every register that the outcome moves (a port's head, ring pointers and owed count, and the arbitration registers) is clocked by an enable of registered state, while the outcome selects its next or present value. ``make check-request-path`` proves the new crossbar and ingress equal to the earlier ones at every output and register.


Slice interface
---------------

The top talks to each slice over the ports below. Slice ``s`` of ``u_slice_0`` to ``u_slice_7`` owns the semaphores whose identifier has bits 2:0 equal to ``s``. Bits 10:3 of the identifier form ``req_index``. Bit 0 of ``req_index`` (bit 3 of the identifier) selects the semaphore bank, and bits 7:1 the row in it.

=======================  =========  =====  =====================================================================
port                     direction  width  function
=======================  =========  =====  =====================================================================
``core_clk``             in         1      core clock, ungated
``core_rst``             in         1      synchronous reset, active high, from the top's reset pipeline register
``slice_id``             in         3      slice number, tied in the top
``req_valid``            in         1      a request, which the slice must take
``req_op``               in         3      op of the request word
``req_index``            in         8      semaphore word in this slice
``req_amount``           in         18     amount, or the sum of a combined RELEASE; INIT count in bits 15:0
``req_target``           in         8      INIT target
``req_ports``            in         8      ports that contributed, one bit except for a combined RELEASE
``req_ack``              in         8      contributing ports that want ACK
``req_engine``           in         40     engine of port p in bits 5p+4:5p
``req_tag``              in         64     tag of port p in bits 8p+7:8p
``req_ready``            out        1      registered, see below
``rsp_valid``            out        1      a response is held on the outputs
``rsp_ports``            out        8      ports that still have to take it
``rsp_code``             out        3      response code
``rsp_data``             out        16     response data, as in the response word
``rsp_engine``           out        40     engine for port p in bits 5p+4:5p
``rsp_tag``              out        64     tag for port p in bits 8p+7:8p
``rsp_accept``           in         8      ports that take the response at the end of this cycle
``cleared``              out        1      the memories have been cleared since the last reset
``purge_start``          in         1      one-cycle pulse, starts a purge of the ports in ``purge_ports``
``purge_ports``          in         8      ports whose parked waiters are removed, valid with ``purge_start``
``purge_busy``           out        1      a purge or its drain is running
``mbist_mode``           in         1      static, selects the test side of every macro multiplexer
``bist_*``               in                memory test command, registered at the slice's edge
``bist_fail``            out        3      sticky fail flag of each macro
``scan_en``              in         1      scan shift enable
``test_mode``            in         1      scan test mode, opens the root clock gate
``scan_in``              in         6      the slice's six chain inputs
``scan_out``             out        6      the slice's six chain outputs
=======================  =========  =====  =====================================================================

Requests
~~~~~~~~

The top presents a request in cycle t only if ``req_ready`` was high in cycle t - 2, because the request crossbar takes two registered stages from its arbitration to the slice's pins. The slice must therefore take every request, and lowers ``req_ready`` early enough that requests already on their way never overflow its walk queue, response buffer or wakeup FIFO. ``req_ready`` is low during ``core_rst``, while the memories are cleared, while ``mbist_mode`` is high, while the walk queue is not empty and while a purge runs.

A single request has one bit set in ``req_ports`` and its engine and tag in that port's field. A combined RELEASE has a bit for each contributing port, its engines and tags in their fields, and the summed amount. A combined RELEASE is never formed from requests with an amount out of range, so the slice checks the amount only for a single request.

Responses
~~~~~~~~~

The response outputs are registered. A response addressed to several ports (the ACKs or ERRORs of a combined RELEASE) carries the same code and data for all of them. In each cycle the top raises ``rsp_accept[p]`` only for ports set in ``rsp_ports`` while ``rsp_valid`` is high. At the end of that cycle those ports have taken the response and their bits are cleared. When no bit is left the slice presents its next response, which may be in the following cycle. The slice takes any subset of its ports, and the top accepts all of ``rsp_ports`` at once, from a register ANDed with the slice's own ``rsp_valid`` and ``rsp_ports`` (Return path).

Memory test command
~~~~~~~~~~~~~~~~~~~

The ``bist_*`` inputs (``bist_we``, ``bist_waddr[6:0]``, ``bist_wdata_invert``, ``bist_re``, ``bist_raddr[6:0]``, ``bist_expect_invert``, ``bist_background[2:0]`` and ``bist_clear``) are broadcast by the MBIST controller and registered at the slice's input, so a command at the slice's pins in cycle t reaches the macro pins in cycle t + 1. The write data and the expected read data are the background pattern, inverted when the matching invert bit is set. Background 0 is all zeros and background k from 1 to 6 has bit i equal to bit k - 1 of i. The read data is compared with the expected pattern of its own command, and a mismatch sets the macro's ``bist_fail`` bit, which stays set until ``bist_clear``. A fail flag reflects every read whose command was at the pins at least four cycles earlier. Macro 0 is ``u_sem_bank_0``, 1 is ``u_sem_bank_1`` and 2 is ``u_waiter_mem``.

Slice operation
---------------

Semaphore word
~~~~~~~~~~~~~~

Each semaphore word holds the count, the target, a surplus, the queue's head and tail entry indices and a queue valid bit. The surplus is the part of the count that has been released but not yet paid to the parked waiters. It is zero whenever the queue is empty. For a semaphore that is not a barrier the count equals the surplus minus the sum of the unpaid amounts of its queue, whenever the queue is not empty.

Pipeline
~~~~~~~~

In S0 the request is in the slice's input register and the read address of its bank is driven. In S1 the word arrives, the bypass replaces it with a newer value from S2, and the new count, target, surplus and tail are computed. A RELEASE (or a walk pass) on a non-empty queue with a surplus drives the head entry's read address at the end of S1. In S2 the head entry arrives and is paid from the surplus if the surplus covers its unpaid amount. Its wakeup is then written to the wakeup FIFO, its entry is freed and the head moves to its link. A surplus that does not cover the head stays in the word, and the entry is left as it is. The word and any new waiter entry are written at the end of S2, and both are forwarded to the next request in S1 (the word) and in S2 (the waiter entry), because a read of the row written on the same edge is undefined in the macro.

A park writes the new waiter entry into the waiter memory and the old tail's link into the link table, which is a set of 128 registers, in the same cycle.

Walk queue
~~~~~~~~~~

A pass that leaves a surplus on a non-empty queue, or a completed barrier, leaves work for later passes. Such work goes into the walk queue and ``req_ready`` stays low while the queue is not empty. A walk entry for a release holds only the semaphore index. Its pass works like a RELEASE with an amount of zero and no response: it reads the word, pays the head from the surplus if there is one, and queues itself again if a surplus and a waiter are left. A walk pass that finds an empty queue or no surplus does nothing, so a walk can never pay a waiter with units that a later request has already spent. A completed barrier detaches its whole queue, the word returns to an empty queue with a count of zero, and the walk entry holds the barrier's index and the detached list's head and tail. Each of its passes frees one entry and sends its wakeup, without touching the word.

The walk queue must hold one entry for the pass that first finds the work and one for every request that can follow it before ``req_ready`` has stopped the flow. Its depth is derived from the final pipeline and checked by an assertion that it never overflows.

Word layout
~~~~~~~~~~~

A semaphore word takes bits 56:0 of its bank row, and bits 63:57 are written as zero.

=======  ===========  ==========================================
bits     field        meaning
=======  ===========  ==========================================
15:0     ``count``    signed count
33:16    ``surplus``  units released but not yet paid, unsigned
40:34    ``limit``    target minus one, the barrier's reservation
41       ``barrier``  the target is not zero
48:42    ``head``     first waiter entry of the queue
55:49    ``tail``     last waiter entry of the queue
56       ``valid``    the queue is not empty
=======  ===========  ==========================================

The target is kept as ``barrier`` and ``limit`` so that S1 compares the count with the limit and reads the old reservation directly. Between walks the surplus is below the head's unpaid amount, at most 32,767. It grows beyond that only while a walk of its semaphore is pending, and ``req_ready`` is low during that time, so at most six requests reach the semaphore before the surplus is paid out. The first leaves at most 65,534, and each later RELEASE adds at most what the WAITs between them took, so the surplus stays below 131,072 and 18 bits hold it. An assertion checks that it never carries out.

A waiter entry takes bits 31:0 of its row: the port in bits 31:29, the engine in 28:24, the tag in 23:16 and the unpaid amount in 15:0. A WAIT is parked with its whole amount unpaid. What the head of a queue has been paid, by releases or by a positive count that the WAIT found in an empty queue, is held in the word's surplus until it covers the head. An arrival is parked with an unpaid amount of zero.

Errors
~~~~~~

When several causes apply, the response carries the first one in the order below. Any error and RETRY leave the word and the pool unchanged.

=======  ========================================================
op       checks, in order
=======  ========================================================
any      ``OPCODE``
WAIT     ``AMOUNT``, ``KIND``, ``OVERFLOW``, ``POOL_FULL``
RELEASE  ``AMOUNT`` (single request only), ``KIND``, ``OVERFLOW``
ARRIVE   ``KIND``, then RETRY if it must park
INIT     ``INIT_VALUE``, ``PARKED``, RETRY, ``NO_ROOM``
=======  ========================================================

The pool tests use W + R as it will be after the item in S2, including an entry that S2 frees in the same cycle, so a WAIT that follows a RELEASE freeing the last entry parks. An ARRIVE that must park and an INIT get RETRY from the S2 of the ARRIVE that completed the barrier until the pass that frees the last detached entry has left S2.

Bypasses
~~~~~~~~

A bank is read at the end of S0 and written at the end of S2, so the word that S1 receives can miss the updates of the two items ahead of it: the one in S2, and the one whose write met this read on the same edge. S1 takes the newest of the S2 result, the S3 register (a copy of the word written on the last edge) and the bank. The index compares are made in S0 between registers and reach S1 as one-hot selects. Passes of a detached list are not compared because they do not write the word, and purge passes because they run alone.

==========================================  ===========================================  =======
value                                       source                                       used in
==========================================  ===========================================  =======
word of the item one ahead                  S2 result, after payment and park            S1
word written on the edge of the bank read   S3 register                                  S1
waiter entry written by the item one ahead  forward register                             S2
link of the head that S2 pays               link table, read in S1                       S2
==========================================  ===========================================  =======

An S2 that pays a head in part, or parks into an empty queue, writes the waiter entry that the next item reads when that item is a RELEASE or walk pass of the same semaphore. The forward flag is set from that condition at the end of S1, and the next S2 takes the entry from the forward register. An assertion on the wrapper's ``read_collision`` checks that no other read meets a write of its row.

The link of the head that S2 will pay is read from the link table in S1 and registered. When S1 follows an S2 of the same semaphore, S2's changes are patched in: a head that S2 advances gives the link of S2's link, and an append to a queue of one entry gives the new entry. The path from the waiter memory through the payment to its read address then passes only the final multiplexer of the head.

A walk pass applies when it passes S2. A request that the slice applies before that pass answers before the wakeups that the pass produces, and a WAIT that meets a queue with a walk pending parks behind it with its full amount and gets WAKE from the walk, as for any queue that is not empty.

Flow control
~~~~~~~~~~~~

``req_ready`` is a register. A value computed in cycle c reaches the top in c + 1 and admits a request at the pins in c + 3, so it must also leave room for the requests that the two previous values admitted. It is high when the memories are cleared, ``mbist_mode`` is low, no purge is pending or running, no walk work is left (an entry in the walk queue, a push in this cycle, or a walk pass in S0 to S2), and both the response buffer and the wakeup FIFO pass this test::

    N + S1 + S0 + P(c) + P(c + 1) + P(c + 2) + 1 <= D

For the response buffer N is the occupancy after this cycle's write and transfer to the output register. For the wakeup FIFO it is the present occupancy plus one when S2 holds an item that can produce a wakeup, so that the payment in S2 does not reach the register. S1 and S0 count the items in those stages that can produce an entry, P(c) is a request at the pins now, P(c + 1) and P(c + 2) count one each when ``req_ready`` was high in c - 1 and in c, the 1 stands for the request that this value admits, and D is the depth. Every request counts for the response buffer, and only a RELEASE or a walk pass for the wakeup FIFO. The response buffer's test is worked out both for an output register that frees in this cycle and for one that holds, and ``rsp_accept`` only picks one, because it arrives late.

The walk queue needs no such test. The first push happens in S2 in some cycle p, and ``req_ready`` is low from p + 1, so requests arrive at the pins until p + 2 at most. The five requests at the pins in cycles p - 2 to p + 2 reach S2 after that push and can push one entry each, and a walk pass takes its entry out while it runs and puts back one at most. The queue therefore holds six entries at most, which is its depth, and ``req_ready`` stays low until it is empty and no walk pass is in flight.

The response buffer holds six responses, each with all eight ports' engines and tags, so the ACKs or ERRORs of a combined RELEASE take one entry. Six is the smallest depth at which a stream of one response a cycle runs at full rate, because the test then reads 0 + 5 + 1 <= 6. The wakeup FIFO has ``WAKE_FIFO_DEPTH`` entries. With every stage busy, the test admits requests while the FIFO holds at most ``WAKE_FIFO_DEPTH`` - 7 wakeups.

Follow-on passes use the input register in cycles without a request at the pins. A walk pass goes only when the wakeup FIFO has room for a wakeup from it, from every item in S0 to S2, and from the requests that the two previous ``req_ready`` values admitted. A detached list gives one pass, and one wakeup, a cycle.

Output order
~~~~~~~~~~~~

The output register takes items in the order in which S2 produced them, except that a request's own response goes ahead of the wakeup that the same S2 produced (the ACK of a RELEASE ahead of the WAKE it paid). Each buffered response records how many wakeups were produced before it and leaves once they have all left. A wakeup goes from S2 straight to the output register when the FIFO is empty and no response is waiting, so a release without an acknowledgement shows its wakeup at the slice outputs four cycles after it was at the slice pins.

Reset and clocking
~~~~~~~~~~~~~~~~~~

The reset flag is ``core_rst`` registered on the free-running clock, and it resets the registers on the gated clock. In the 128 cycles after it falls, the sweep writes rows 0 to 127 of both banks, and every waiter entry is marked free. ``cleared`` rises in the cycle after the last row is written, and ``req_ready`` one cycle later. The link table and the data fields of the queues and buffers are not reset.

The root clock gate is enabled by ``core_rst``, the reset flag, the sweep, ``mbist_mode``, ``bist_clear`` and the collar's own pipeline, a request or ``purge_start`` at the pins, and any state that is not idle: an item in S0 to S2, a pending waiter forward, walk entries, wakeups, buffered responses, a valid output register, a purge, and a ``req_ready`` that has not settled. All of these are registers or slice inputs. ``test_mode`` drives the gate's test enable.

Purge
~~~~~

A purge starts once no request can still arrive (``req_ready`` low for two cycles and none at the pins), the pipeline is empty and the walk queue is empty. It then visits the 256 words in index order, one pass at a time so that no pass needs a bypass. A pass reads the word and, when its queue is not empty, one waiter entry from the head onwards, and the next pass starts when its result has left S2, four cycles later. A purge therefore takes four cycles for each word and four for each parked entry after the first of its queue, 1,532 cycles at most once the pipeline has emptied. While the scan is paying units on (see below), a pass waits, as a walk pass does, until the wakeup FIFO has room for a wakeup, so a purge that pays on can be lengthened by wakeups for a port that withholds its response credits. ``req_ready`` is low and ``purge_busy`` high from the cycle after ``purge_start`` until the last word has been visited. ``req_ready`` then follows its usual conditions again, while ``purge_busy`` stays high until the responses and wakeups held in the response buffer, the wakeup FIFO and the output register at that moment have left the slice. Both queues are in order, so two down-counters loaded at the end of the scan and the first cycle that frees the output register after they reach zero mark that point. The wakeups of waiters that the purge paid are in the wakeup FIFO when the scan ends, so they too leave before ``purge_busy`` falls. The top drops what leaves for a port whose link is down and keeps ``_link_up`` low while any slice's ``purge_busy`` is high, so nothing reaches a purged port after its link returns (design review S6).

A removed WAIT is cancelled as a whole and leaves W. Its whole amount is added to the count, which returns what it was owed and what it had been paid. Because no walk is pending when the purge runs, only the head of a queue has been paid anything, and that is held in the surplus, so the amount of a removed waiter behind the head pays nobody (finding 3 under Model checking). When the head is removed, its surplus passes to the next entry, and the scan, which visits the queue from the head, pays that entry in full if the surplus covers it: the entry is woken, leaves the queue, and the rest passes on in the same way. An entry that the surplus does not cover becomes the head and keeps it. A removed arrival takes one from the count. The queue is linked around every entry that leaves it. A ``purge_start`` during a purge adds its ports, and the scan starts again at word 0 once the current word is done.

Memory test collar
~~~~~~~~~~~~~~~~~~

The collar registers the command at the slice edge, so the macro pins see it in cycle t + 1 for a command at the pins in cycle t. It registers the expected pattern with each read and compares it with the read data in t + 2, registers a mismatch for each macro in t + 3, and sets the sticky ``bist_fail`` flag, which is the output, in t + 4. Compares are made only while ``mbist_mode`` is high. ``bist_clear`` at the pins in cycle t clears the flags at the end of t + 1, so they read zero from t + 2, and it wins over the mismatch registered in t + 1 (that of a read at the pins in t - 2). A core reset also clears them.

Memory test
-----------

The MBIST controller in the top runs March C- on all 24 macros at once, once for each of the seven data backgrounds. Its command registers drive the slice pins directly, and each slice registers the command once more at its edge. A start clears the fail flags with ``bist_clear``, and the test begins in the next cycle.

Each background runs the six elements below, where 0 stands for the background pattern and 1 for its inverse. An element that reads and writes issues the read of row a together with the write of the row read in the cycle before, so the write of a row always follows its read by one cycle. No row is read and written on the same edge. Such an element ends with a drain cycle that carries only its last write, so the next element never reads a row before that write.

=======  ==========  ==========  ======
element  order       operations  cycles
=======  ==========  ==========  ======
1        ascending   w0          128
2        ascending   r0, w1      129
3        ascending   r1, w0      129
4        descending  r0, w1      129
5        descending  r1, w0      129
6        ascending   r0          128
=======  ==========  ==========  ======

A background takes 772 cycles and the seven take 5,404. A run is counted from the cycle in which the start request is at the controller (a write of ``MBIST_CTRL``, or the rising edge of ``mbist_start`` after its two synchroniser stages) to the first cycle in which ``mbist_done`` is high.

=====================================================  ======
event                                                  cycle
=====================================================  ======
start request at the controller                        0
first command on the bus                               2
last read on the bus                                   5,405
last read reflected in the fail flags                  5,409
fail flags captured for ``MBIST_FAIL``                 5,410
``mbist_done`` and ``mbist_pass`` high                 5,411
=====================================================  ======

A run therefore takes exactly 5,411 cycles, 6.8 us at 800 MHz and 27% of the limit of 20,000, and ``MBIST_CYCLES`` reads 5,411 after it. A write of ``MBIST_CTRL`` reaches the controller one core cycle after the edge that raises ``axi_bvalid``, and ``mbist_start`` reaches it two or three cycles after the pin rises. The capture cycle rests on the four-cycle latency of the slice's fail flags, so the top must not add registers to the command bus or to ``bist_fail``.

A start is taken only while ``mbist_mode`` is high and no run is in progress. If ``mbist_mode`` falls during a run, the run stops without raising ``mbist_done``. ``mbist_mode`` low in cycle 5,410 no longer stops the run, which completes as usual (``mbist_done`` and ``mbist_pass`` valid, ``MBIST_CYCLES`` 5,411). ``mbist_done``, ``mbist_pass``, ``MBIST_FAIL`` and ``MBIST_CYCLES`` hold their values until the next start or core reset.

Own checks
----------

``signoff`` judges each level alone. The targets that it does not measure are held by the scripts in ``scripts/checks``, and ``make own-checks`` runs them in turn (``flow/checks.mk``). Each prints one PASS or FAIL line with its figure and exits with an error on a miss. A missing database, netlist, parasitics file or report, a simulation that does not finish and a line that cannot be read all count as a miss.

The checks read the final databases (``build/flow/LEVEL/final.odb``) and the final netlists and parasitics of signoff's whole runs of both levels (``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``). With ``CHECKED_STAGE`` set to an earlier stage (``place`` or ``cts``) they take that stage's databases instead, write netlists from them and estimate parasitics from placement. Before the clock tree the clocks are ideal, and every report says which parasitics and clocks it used.

Timing and power sessions run in OpenSTA, one mode and corner each, with the constraints in ``constraints/`` and signoff's settings: on-chip variation, recovery, removal and gating checks, and propagated clocks once the tree is built. The kit's sequential Liberty is read from a copy in which the clock gates' falling arc has no condition, because that condition stops every rising edge of a gate that is held open in ``shift`` and ``mbist`` and leaves its registers untimed.

==================  ============================================================================  ==========================
target              measure                                                                       limit
==================  ============================================================================  ==========================
check-flat-timing   setup and hold slack of the flat top, each slice's netlist and parasitics     no negative slack, no
                    read on its instance, in ``func``, ``shift`` and ``mbist`` at the slow and    unclocked register or
                    fast corners                                                                  unconstrained endpoint
check-skew          spread of ``core_clk`` arrival (midway between early and late) over the       100 ps
                    registers on both sides of every slice pin but the clock, ``func`` mode at
                    the slow and fast corners
check-macro-slack   worst setup slack into every ``fakeregfile_128x64`` (address, data, mask      60 ps each way, every
                    and enables, each behind its BIST multiplexer) and out of it, slice alone     input timed or held
                    and flat, ``func`` mode at the slow corner                                    constant
check-slvt          SLVT cells over all standard cells of both netlists, the slice's counted      25%
                    eight times
check-outline       cells and macros of the slice's scan netlist over its core as built,          52%, and at least 51%
                    the top's height over its width, and the gap between neighbouring             0.8 within one row
                    slices in a row                                                               (0.27 um), 12 um
check-reset         four-state simulation of the RTL in Icarus, every input known: the 31         none unknown, and every
                    control outputs in the 400 cycles after both resets                           link up at the end
check-scan          shift simulation in Verilator of the slice alone and of the top: every scan   1,000 flops a chain
                    flop on a chain, each chain's length from the delay of a random stream to
                    ``scan_out``, and chain c of slice s at bit 8 + 6s + c as long as the
                    slice's own chain c
check-mbist         the testbench's ``+test=mbist`` run on the flat netlist of both levels        BENCH PASS, and
                                                                                                  ``mbist_cycles`` at most
                                                                                                  19,999
check-idle-power    standard-cell power of the flat netlist at the typical corner with its        15%, with at least 95%
                    parasitics, an idle window against the workload's                             of the pins annotated
==================  ============================================================================  ==========================

The utilisation may lie one point below the target because the slice's outline is fixed at its freeze size. The skew check needs a built tree and fails without one.

The flat timing reads each level's parasitics as extracted alone, so coupling between the top's wires over a slice and the slice's own wires is left out. The macros are timed by their typical view with the derate of the constraints, so every figure on a macro path is an estimate.

The gate-level simulations take their cells from the kit's Liberty through Yosys, and their clock gates from a model of their own because the Liberty gives the gates no function. The macros are ``model/fakeregfile_128x64.sv``. There are no delays. The shift simulation drives 3,000 random bits into every chain and takes each length from the delay at which ``scan_out`` repeats ``scan_in``, inverted once for each flop. Two chains of one slice with the same length could be swapped at the top's ports without a failure.

MBIST is run here because signoff's gate simulation of the top takes the slices as RTL, and the slice's own places its netlist in the top's RTL, so neither runs the test through both netlists together.

The full-load activity is the first 500 cycles of the workload run's measurement window (``+test=workload``, every slice busy in every cycle). The idle activity is 400 cycles of the project's own testbench (``scripts/checks/gate_tb.sv``), starting 64 cycles after the links are up, with ``reg_clk_en`` toggling and no request. The testbench writes no files, so a wrapper (``scripts/checks/gate_bench.sv``) dumps the window and ends the run there. The dumps hold every cell pin, and the cells' internal Liberty pins are the only ones without activity. Macro power and glitches are left out. Each dump's activity is cleared before the next is read, each must run ``core_clk`` within 1% of 1.25 ns, and the check prints its corner, windows and scope.

Signoff's power figure for the block is not comparable with this one. It averages the whole workload run (reset, the memory sweep, ramp-up and drain included), counts one slice eight times, and adds to the standard cells both the macros' Liberty power (the view gives each clock edge 1.345 pJ, about 12.65 mW a slice) and a fixed 2 mW a macro from the configuration. For ``top_route_2`` its 192.2 mW at TT was 48.0 mW of fixed macro power, 101.2 mW of the macros' Liberty power and 43.0 mW of standard cells, against 46.7 mW of standard cells in this check's full-load window.

Each check is also run on a bad input from ``tests/cases``, and ``make own-checks-bad`` passes only when every one of them fails with its own FAIL line.

======================  ==================================================================================
target                  bad input
======================  ==================================================================================
check-flat-timing-bad   ``checks_flat_timing/bsu.func.sdc``, ``core_clk`` at 900 ps
check-skew-bad          ``checks_skew/bsu.func.sdc``, a delay of 200 ps in slice 3's root clock gate
check-macro-slack-bad   ``checks_macro_slack/bsu_slice.func.sdc``, the macro's late derate at 2.2, and
                        ``checks_macro_slack/late_inputs.sdc``, 300 ps left for paths into the macros
check-slvt-bad          ``checks_slvt``, two small netlists with three SLVT cells of four in the slice
check-outline-bad       ``checks_outline/wide_channel.tcl``, the east slices moved 6 um east
check-reset-bad         ``checks_reset_x/lost_reset.patch``, ``core_ready`` without its reset
check-scan-bad          ``checks_scan/break_chain.py``, the scan input of the slice's hundredth scan flop
                        tied low
check-mbist-bad         ``checks_mbist/stuck_bit.mk``, bit 41 of macro 22 stuck at one
check-idle-power-bad    ``checks_idle_power/limits.mk``, a limit of 1%, and
                        ``checks_idle_power/slow_clock.mk``, the idle window simulated at 2.5 ns
======================  ==================================================================================

Model checking
--------------

Two Murphi models check the ordering rules at the ports and the slice pipeline: ``murphi/bsu_messages.m`` for the messages between ports, crossbars and slices, and ``murphi/bsu_pipeline.m`` for one slice cycle by cycle. ``make model`` runs both outside CI by calling ``make -C murphi``. Each model is translated by rumur, compiled with ``-O2 -mcx16 -pthread`` and run with two threads, and its outputs go to ``build/murphi``. A run fails on a failed assertion or invariant, a cover statement that was never reached, a state from which every rule leads back to itself (rumur's stuttering deadlock), or a time-out after five minutes.

================  =========  =============  ====================================================================
model             states     time           size
================  =========  =============  ====================================================================
``bsu_messages``  4,702,606  160 to 175 s   two ports, two slices with one semaphore each, request allowance and buffer of two, response allowance of one, one return buffer entry for each slice
``bsu_pipeline``  2,195,944  120 to 140 s   one slice with two words in one bank, a pool of three entries (eight in one start state), a walk queue of six, a look-ahead of two cycles
================  =========  =============  ====================================================================

The times are the wall-clock times of several runs with two threads on the development machine, and they vary with its load. ``make model`` takes five to six minutes in all.

Messages model
~~~~~~~~~~~~~~

Port 0 stands for an on-die port with one request outstanding and port 1 for a die-to-die port with two, and both issue in order. Each port has its ingress register, a request buffer of two and its credit return, and the neighbour behind it holds the request credits and returns a response credit for every response it takes. Either neighbour can go into reset in any cycle and come out in any later one, and a core reset can come between any two cycles. The request crossbar picks one request a cycle for each slice by round robin and combines the other port's oldest request with it when both are RELEASEs of that slice's semaphore. A request reaches its slice two cycles after it leaves the buffer, and the slice applies it whole to a count from -3 to 1 and a queue of up to three waiters. WAITs ask for one unit, or for two from port 1 to slice 0, and every RELEASE asks for an ACK. A slice output holds three responses, and its oldest moves into the slice's return buffer entry at an edge that leaves the entry empty, without the bits of ports whose link is down. An entry emptied at an edge only by such a drop takes its next response one edge later, as the registered accept does. The return crossbar takes one response a cycle for each port from the entries by round robin while the port holds a response credit, and drops an entry's bit for a port whose link is down. A slice takes a new request only when its delivery path and its output are empty, which stands in for its flow control.

At every fall of a link the port drops its ingress register and buffer and zeroes its counts, and the neighbour forgets its requests. The purge starts once no request is left between the buffers and the slices, removes the port's waiters from both slices in one step, and ``link_up`` rises again once no response for the port is left in the slices.

The neighbour takes any response that it does not expect as an error: a code that does not fit the request, a tag that is not outstanding, or an answer to a request sent before its last link fall. The model also checks the following.

- A request applies only when it is the oldest request of its port still in flight, so issue order is kept across both slices.
- While both sides see the link up, the request credits held by the neighbour, the requests in the ingress register and buffer, and the credits owed or on the wire add up to the allowance. The same holds for the response credits, and every count has an overflow assertion.
- While both sides see the link up, every outstanding request is held exactly once (as a request, a parked waiter or a response), and nothing sent before the last link fall is left anywhere. This covers lost, repeated and stale responses and stale wakeups.
- A slice's count is minus the sum of its unpaid amounts while its queue is not empty, and zero or above while it is empty.
- From any state the neighbours may stop sending, and the block must then drain, or the run reports a deadlock.

The model leaves out barriers, INIT and QUERY, RELEASEs without an ACK, more than one semaphore in a slice, the slice pipeline and its walks, the order of a RELEASE's ACK and the WAKEs it paid (the model sends the WAKEs first), the sizes of the response buffer and the wakeup FIFO, the look-ahead of the return arbitration (the model grants from an entry with the credits held at the same edge), the register block, more than two ports, and the paid units of a removed WAIT, which the model neither returns nor pays on.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model holds one slice with the registers that Pipeline, Bypasses and Flow control describe: the two crossbar stages, S0, S1 and S2, ``req_ready`` with its look-ahead of two cycles and its full condition for walk work, the S2 result and the S3 register for the word, the waiter forward register with its flag, the link table read in S1 with the append of S2 patched in, the free-entry bitmap with W and R, and the walk queue of six entries for release walks and detached lists. Both words sit in bank 0, so that a read and a write of one word meet on the macro. A read that meets a write of its row on the same edge is an error unless a bypass replaces it. What a request asks for is chosen when it reaches the input register, because nothing ahead of that point depends on it. A full wakeup FIFO is represented by letting the walk passes be held back in any cycle.

The model starts from three states.

======================  ======================================================================================
start                   traffic
======================  ======================================================================================
after the init sweep    Word 0 is a semaphore with WAITs and RELEASEs of one or two units and INIT as a semaphore. Word 1 takes INIT with a target of 0, 2 or 3, ARRIVE, and RELEASE while it is a barrier. The pool has three entries, counts run from -4 to 3, and two requesters can wait or arrive at once.
two waiters parked      A(1) and B(1) are parked on word 0 with a count of -2, followed by RELEASEs of one or two units and WAITs of one unit from two more requesters.
eight waiters parked    Eight waiters of one unit are parked on word 0 in a pool of eight, followed by RELEASEs of one or two units.
======================  ======================================================================================

A reference applies each request on its own, as the interface specification describes it, at the moment S1 decides the request's outcome. The slice's response code and count must match the reference, every wakeup must go to the first waiter that the reference has paid and the slice has not yet woken, and whenever the slice is quiet its memories must hold the reference's queues. Waiters that the reference has paid and the slice has not yet woken count as parked, as QUERY in the interface specification allows. The model also checks the following.

- The count equals the surplus minus the unpaid amounts while the queue is not empty. While it is empty the surplus is zero and the count is zero or above. A barrier's count equals its parked arrivals and stays below its target.
- Free, parked and detached entries and the entry being parked add up to the pool, W and R match the words, and a barrier's arrivals and detached entries stay within its reservation. No allocation fails, and no ARRIVE is refused for want of an entry.
- The walk queue never overflows.
- From any state the top may stop sending, and the slice must then go quiet with every paid waiter woken, or the run reports a deadlock. With the reservation check this gives barrier liveness.

The second start state holds the case that the surplus exists for. With RELEASE(2), RELEASE(1), WAIT(1) and WAIT(1) back to back, A and B are woken, the first WAIT is granted and the second (C) stays parked with a count of -1, although the walk that RELEASE(2) queued is still pending. In the third start state RELEASEs follow each other as fast as ``req_ready`` allows and each leaves walk work, which is the seven-release case of finding 9.

The model leaves out the response buffer, the contents of the wakeup FIFO and the output order, QUERY, ACKs, combined RELEASEs, purge passes, the init sweep, MBIST, the second bank, engines and tags, and amounts and counts beyond the small ranges above, so the width of the surplus is not checked. Targets stop at 3, and because at most two requesters wait or arrive at once, a barrier of target 3 never completes in the model while one of target 2 does.

Findings
~~~~~~~~

Each finding below was shown by a counterexample of a model in which the mechanism named was missing or followed an earlier wording. The models pass with the design as specified now.

#. Stale response after a link fall. A RELEASE with ACK from port 1 is in flight when its neighbour resets. The purge finds no waiter of port 1, and the link comes up again while the ACK still waits in the slice output behind a WAKE for port 0, which has no response credit. The restarted neighbour then receives an ACK that it never asked for. ``link_up`` of a port must therefore stay low until no response or wakeup addressed to the port is left in any slice, and the return crossbar takes and drops everything for a port whose link is down, as Purge in the interface specification states.
#. Stale waiter after a purge. A WAIT from port 1 is between the buffer and the slice when its neighbour resets, and a purge that starts at once lets it park afterwards. The purge must start only once no request can still arrive and the pipeline is empty, as Purge above states.
#. Purge that pays on. Port 0's WAIT(1) is at the head, port 1's WAIT(1) is behind it and the count is -2, and port 0's link falls. A purge that returns the unpaid unit to the count and pays it to the waiter behind wakes that waiter although nothing was released, and leaves the count at -1 with an empty queue. The unpaid amount of a removed WAIT returns to the count and pays nobody, as Purge above states. Only units that were paid to the removed WAIT are paid on.
#. Requests kept in the buffer across a link fall make the credits exceed the allowance once the link returns, which confirms that every fall drops the buffer.
#. Word read on the edge that writes it. Two RELEASE(1) of one semaphore that reach the slice one cycle apart, or RELEASEs of X, Y and X back to back, make the last one read the word on the edge at which the first writes it, when the first has already left S2. The S3 register of Bypasses closes this, and a single bypass from S2 is not enough.
#. Waiter entry read on the edge that writes it. Without the forward register, a part payment followed by a RELEASE of the same semaphore reads the entry on the edge that writes it, as in R1 of the design review.
#. Link of an append. With A(1) and B(1) parked, RELEASE(1), WAIT(1) from C and RELEASE(1) back to back make the second RELEASE pay B while C is linked behind B on the same edge. Without the patch of Bypasses the new head is lost.
#. RETRY while a barrier is freed. On a barrier of target 2, one ARRIVE parks and a second completes the round, and an INIT of the barrier two cycles later meets the detached pass as it leaves the walk queue. A compare over the queue alone answers ACK while the arrival's entry is still held. The compare must cover the queue, the entry leaving it and S0 to S2, as Errors states.
#. Walk queue depth. When ``req_ready`` is lowered only while the walk queue holds an entry, seven RELEASEs back to back that each leave work overflow six entries while the wakeup FIFO holds the passes back. With the condition of Flow control, where a push in this cycle and a walk pass in S0 to S2 also hold ``req_ready`` low, the queue fills to exactly six and never overflows, and five entries overflow. When the passes are never held back the queue holds three entries at most, because a pass takes the input register as soon as the pins are empty.
#. Pool tests. With W taken straight from its register, a WAIT that follows the RELEASE freeing the last unreserved entry gets ``POOL_FULL``. The pool tests must count W as it will be after the item in S2, as Errors states, and the model checks that ``POOL_FULL`` and ``NO_ROOM`` then agree with the reference exactly.

Decisions
~~~~~~~~~

The models rest on the following decisions where the documents were silent or disagreed.

- A WAIT that meets a semaphore with a walk pending parks behind the waiters still being paid, with its full amount, even when the count covers it, and gets WAKE from the walk, as Bypasses states. It gets ``POOL_FULL`` when the pool is full at that moment. The rule for WAIT in the interface specification is read with the slice's own queue, which QUERY already describes, so the testbench must accept WAKE for such a WAIT. Granting such a WAIT from the count would be closer to what a user expects and would hold no entry, and an earlier version of the model passed its other checks with it, but it is not the specified behaviour.
- INIT of a semaphore whose waiters are paid but not yet woken gets ``PARKED``, by the order of Errors, so software that initialises a semaphore again right after its last RELEASE must retry.
- An ARRIVE or INIT that meets the pass freeing a barrier's last detached entry in S2 gets RETRY, although the entry is free one edge later.
- The WAKE of a waiter paid by a walk pass can leave after the responses to requests that the slice applied before that pass. The rule in Ordering of the interface specification holds only for waiters paid in the release's own pass and must be qualified in the same way.
- The GRANT of the ARRIVE that completes a barrier leaves before the WAKEs of its parked arrivals, which follow in park order.
- ``link_up`` is low in the cycle after every edge at which the link was seen down. The request at the head of the buffer may still leave at the edge at which the fall is first seen, and then applies, which is safe because the purge waits for it.
- A neighbour zeroes its request credits and forgets its outstanding requests at every edge at which it sees the link down, and after the link comes up it returns its response allowance one credit a cycle.

Test plan
~~~~~~~~~

The counterexamples give the following cases of the testbench run ``+test=review``. The R1 case and the surplus case of that run already cover finding 6 and the case that the surplus exists for.

- ``+test=review`` ``stale_ack_after_link_fall``: park a WAIT(1) of noc0 in slice k and wake it while noc0's response credits are withheld, so that its WAKE waits in slice k's return buffer entry. Then send a RELEASE(1) with ACK to another semaphore of slice k from d2d0 and pull ``d2d0_peer_up`` low for one cycle as it leaves the buffer. ``d2d0_link_up`` must stay low until noc0's credits return and the ACK has been dropped, and d2d0 must receive no response to its earlier tags.
- ``+test=review`` ``wait_in_flight_at_link_fall``: send a WAIT(1) from d2d0 to a semaphore with a count of zero and pull ``d2d0_peer_up`` low for one cycle while the WAIT is between the request buffer and the slice. Once the link is up again, a RELEASE(1) from noc0 must produce no WAKE on d2d0, and QUERY must read 1.
- ``+test=review`` ``purge_head_with_waiter_behind``: with a count of zero, park a WAIT(1) of noc1 and then a WAIT(1) of d2d0 on one semaphore and reset noc1's neighbour. d2d0 must not be woken, QUERY must read -1, and a RELEASE(1) must then wake d2d0.
- ``+test=review`` ``purge_partly_paid_head``: with a count of 1, park a WAIT(2) of d2d0, which is paid one unit, and a WAIT(1) of noc0 behind it, and reset d2d0's neighbour. noc0 must get WAKE, paid with the unit paid on, and QUERY must read 0. The count was 1 - 2 - 1 = -2, the purge returns d2d0's unpaid unit and its paid unit, and paying noc0 leaves the count as it is.
- ``+test=review`` ``purge_head_paid_by_release``: with a count of zero, park a WAIT(3) of noc0 and a WAIT(2) of noc1, send RELEASE(2) with ACK from noc2, and hold ``noc0_peer_up`` low for 10 cycles. noc1 must get WAKE and QUERY must read 0. In a second part the head's units pay one waiter behind it in full and the next in part.
- ``+test=latency``, case "purge paying units on while noc2's wakeups fill the wakeup FIFO, in every slice": in every slice, fill the wakeup FIFO, the output register and the return buffer entry with wakeups for noc2, whose response credits are withheld, and purge a head whose surplus must pay four waiters on. The purged link must stay down until noc2's credits return, and every wakeup must arrive exactly once.
- ``+test=review`` ``link_fall_with_full_buffer``: keep d2d0's target slice busy so that its buffer holds eight requests, pull ``d2d0_peer_up`` low for one cycle, and check that exactly eight request credits come back and that d2d0 then sends a request every cycle with no overflow assertion.
- ``+test=review`` ``same_semaphore_one_cycle_apart``: send two RELEASE(1) of one semaphore that reach the slice one cycle apart, and then RELEASE(1) of semaphores s, s + 16 and s back to back. Every count must rise by the sum of its releases, and a WAIT(2) parked before the first pair must be woken exactly once.
- ``+test=review`` ``append_then_release``: with A(1) and B(1) parked and a count of -2, send RELEASE(1), WAIT(1) from C and RELEASE(1) back to back, then one more RELEASE(1). A, B and C must be woken in that order and the count must end at 0.
- ``+test=review`` ``init_after_detach``: on a barrier of target 2, send ARRIVE, ARRIVE and then INIT of the barrier, with the INIT reaching the slice one to six cycles after the completing ARRIVE, and repeat with an ARRIVE in place of the INIT. Each must get RETRY until the detached entry is free and ACK or park afterwards, and all 128 entries must be free at the end.
- ``+test=review`` ``seven_releases_held_passes``: park WAIT(1) of eight engines on one semaphore, fill the wakeup FIFO with wakeups of other waiters while their port's response credits are withheld, and send RELEASE(2) and six RELEASE(1) of that semaphore as fast as the ports allow. The walk queue's overflow assertion must not fire, a cover of the queue full must be hit, all eight waiters must be woken in park order once the credits return, and the count must end at 0.
- ``+test=review`` ``wait_after_last_entry_freed``: fill the pool with a barrier of target 128 and one parked WAIT(1) of A, then send RELEASE(1) of A's semaphore and a WAIT(1) of C on a semaphore with a count of zero back to back. C must park and not get ``POOL_FULL``.
- ``+test=review`` ``wait_behind_walk``: with A(1) and B(1) parked and a count of -2, send RELEASE(3) and a WAIT(1) of C back to back. A, B and C must get WAKE in that order and the count must end at 0.
- ``+test=review`` ``pool_full_during_walk``: fill the pool with a barrier reservation, A(1), B(1) and C(1) parked on one semaphore and one more waiter elsewhere, send RELEASE(3) of the semaphore and a WAIT(1) of D back to back, and then a WAIT(1) of E. D must park, and E must get ``POOL_FULL`` while B and C are still being woken.
- ``+test=review`` ``init_with_paid_waiters``: with A(1) and B(1) parked, send RELEASE(2) and INIT(0, 0) of the semaphore back to back. The INIT must get ``PARKED`` while B's WAKE is pending, and an INIT after B's WAKE must get ACK.
- ``+test=review`` ``barrier_grant_before_wakes``: on a barrier of target 3 with two arrivals parked, the GRANT of the third ARRIVE must leave before the two WAKEs, which must follow in park order.

Every finding, test-plan entry and start state above is driven by a case of the testbench, and the cases assert the outcomes given here. Several checks rest on timing seen at the ports. A request leaves its port's buffer in the cycle that its request credit shows and reaches S2 a fixed number of cycles later, and a slice's answers reach a port that holds credits a fixed number of cycles after their S2 while nothing else is sent to that port.

- Finding 8 (``init_after_detach``). The parked arrival is woken by the pass that frees its entry, so its WAKE marks that pass, and the cycles at noc3 give the distance in S2 of every INIT or ARRIVE from it. Each attempt must get RETRY if it reaches S2 at most one cycle after the pass, and ACK or a park if it reaches S2 later. With the present RTL the first attempts at offsets 1 to 5 reach S2 between three cycles before and one cycle after the pass and get RETRY, and the one at offset 6 is held back by ``req_ready`` and reaches S2 seven cycles after it.
- Finding 9 (``seven_releases_held_passes``). Six RELEASEs that each make a wakeup are all admitted only while the wakeup FIFO starts at most six entries short of full, and the passes behind them find no room only when it starts exactly that short. With the two wakeups held ahead of the FIFO the queue therefore fills at ``WAKE_FIFO_DEPTH`` - 4 wakeups held (20), and the case runs ``WAKE_FIFO_DEPTH`` - 10 to ``WAKE_FIFO_DEPTH`` - 2. Up to the filling level the six RELEASEs must leave noc1's buffer one a cycle, and above it fewer must. At the filling level the seventh must stay in the buffer until the FIFO drains. The queue itself is not checked. It cannot be seen at the ports, because a pass that starts before the sixth push changes neither the waiters paid nor their order, and the sign-off rejects a bench that reads it inside the design (its check ``bench/inside`` fails on a ``bind``). A run of a copy of the bench with a probe bound into ``bsu_slice_walk`` found the queue full at 20 wakeups held and at no other level, and at 12 with a FIFO of 16 entries.
- Surplus case. The scoreboard accepts WAKE in place of GRANT only while the slice may still hold waiters that the reference has paid. It bounds their number from the RELEASEs sent, removes one for the pass of each RELEASE that cannot have been combined with another port's, and clears the bound once every WAKE owed by a walk has arrived. The first WAIT of the surplus case meets an empty queue while the walk of RELEASE(2) is pending, so it must get GRANT, and the case checks this directly as well. Where a walk may or may not have reached the paid waiters, either answer is still accepted.

Each of the five covers of the models below is a check in the case that reaches it.

=================================================  ===================================  ======================================================================
cover                                              case                                 check
=================================================  ===================================  ======================================================================
releases of both ports combined                    combined RELEASE acknowledged in     the RELEASEs of noc0, noc2, noc3, noc5 and d2d1 leave their buffers
                                                   parts (``+test=link``)               in the same cycle
die-to-die requests in both slices at once         R8 (``+test=review``)                d2d0's two RELEASEs leave its buffer in consecutive cycles in at least
                                                                                        one trial (40 of 44 do)
acknowledgements of a combined release in one      combined RELEASE acknowledged in     noc0 and noc3 receive the ACK in the same cycle while noc2, noc5 and
return buffer entry                                parts (``+test=link``)               d2d1 wait for response credits
waiter forward from S2 to S2                       R1 (``+test=review``)                the RELEASEs behind the part payment leave their buffer one a cycle
word forward from the write of the last edge       ``same_semaphore_one_cycle_apart``   the RELEASEs of s, s + 16 and s leave noc0's buffer one a cycle, and
                                                                                        the pair leaves as many cycles apart as it was sent
=================================================  ===================================  ======================================================================

Each new check was made to fail once. The finding 8 check failed on a copy of the RTL whose RETRY compare leaves out the pass in S1, and the surplus check on a copy in which such a WAIT parks behind the walk with its full amount. The earlier bench passed both copies. The admission check of finding 9 failed with a gap in the RELEASE stream, and on a copy of the RTL with a FIFO of 16 entries against the bench's 24. Each cover check failed with the stimulus of its case spread by one or more cycles.
