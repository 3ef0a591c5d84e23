Brixham-BSU interface
=====================

Brixham-BSU holds 2,048 counting semaphores and barriers for the engines of one compute die and of its two neighbours. Engines reach it over six NoC ports (``noc0`` to ``noc5``) and two die-to-die ports (``d2d0``, ``d2d1``). Each port carries 64-bit requests into the block and 32-bit responses out of it, both with credits. Software reaches a small register block over AXI4-Lite. Everything below is seen at the ports of the top level ``bsu`` and is enough to verify the block from.

All port timing is with respect to the rising edge of ``core_clk``, except the AXI4-Lite port, which is timed by ``reg_clk`` (``core_clk`` gated by ``reg_clk_en``, 2.5 ns).

Ports
-----

Each of the eight request ports has these signals, named with its prefix (``noc0_req_valid`` and so on).

========================  =========  =====  ===========================================================
signal                    direction  width  function
========================  =========  =====  ===========================================================
``_req_valid``            in         1      a request is on ``_req_data`` in this cycle
``_req_data``             in         64     request word
``_req_credit``           out        1      one request credit returned in this cycle
``_rsp_valid``            out        1      a response is on ``_rsp_data`` in this cycle
``_rsp_data``             out        32     response word
``_rsp_credit``           in         1      one response credit returned by the neighbour in this cycle
``_link_up``              out        1      the block's side of the port is up
``_peer_up``              in         1      the neighbour's side of the port is up
========================  =========  =====  ===========================================================

The remaining ports are listed below.

=====================  =========  =====  ==================================================================
port                   direction  width  function
=====================  =========  =====  ==================================================================
``core_clk``           in         1      core clock, 800 MHz
``reg_clk_en``         in         1      high in every other ``core_clk`` cycle, makes ``reg_clk``
``core_rst_n``         in         1      core reset, asynchronous, active low
``reg_rst_n``          in         1      register reset, asynchronous, active low
``axi_*``              in/out            AXI4-Lite slave, 12-bit address, 32-bit data, on ``reg_clk``
``scan_en``            in         1      scan shift enable
``test_mode``          in         1      scan test mode (clock gates open, resets from scan)
``scan_in``            in         56     scan chain inputs
``scan_out``           out        56     scan chain outputs
``mbist_mode``         in         1      static, selects the memory test side of every macro
``mbist_start``        in         1      asynchronous, a rising edge starts MBIST
``mbist_done``         out        1      MBIST has finished
``mbist_pass``         out        1      MBIST found no fault (valid while ``mbist_done`` is high)
=====================  =========  =====  ==================================================================

The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

Port numbers
~~~~~~~~~~~~

Ports are numbered 0 to 5 for ``noc0`` to ``noc5``, 6 for ``d2d0`` and 7 for ``d2d1``. An agent is a port number and a 5-bit engine number from the request, so a waiter's wakeup goes back to the port that parked it.

Request and response channels
-----------------------------

A request is transferred at a rising edge of ``core_clk`` at which ``_req_valid`` is high and the link is up (see below). Each transfer uses one request credit. The sender starts with no credits and must hold one for every request that it sends. The block returns a credit by driving ``_req_credit`` high for one cycle, once for each request that leaves its request buffer. A credit that is seen at an edge may be used for a request in the next cycle. The allowance is eight credits for every port, and the request buffer holds eight requests, which covers the credit loop (one cycle to return a credit, one for the sender to use it, one for the input register and one for the buffer), so that a port can send a request every cycle.

A response is transferred in a cycle in which ``_rsp_valid`` is high. The block sends a response only while it holds a response credit, and each ``_rsp_credit`` pulse returns one. The neighbour's allowance must be between 1 and 31. A credit pulsed in cycle t is first used by a response in cycle t + 4, so with a neighbour that returns each credit in the cycle after the response, an allowance of five lets a port send a response every cycle.

Requests from one port are applied in the order in which the port sent them. Responses carry the engine and tag of the request that they answer, and their order on a port is free between requests, except that the responses of one semaphore reach the ports in the order in which the block produced them, across all ports, and the parts of one response to several ports in any order among themselves (see Ordering).

Link state
~~~~~~~~~~

The link of a port is up while ``_link_up`` and ``_peer_up`` are both high. ``_link_up`` is low while the core is in reset, while the slices clear their memories after reset, while ``mbist_mode`` is high, and while the block removes the waiters of a port whose link fell (see Purge). It is also low after MBIST has run, or after a core reset with ``mbist_mode`` high, until a core reset has completed with ``mbist_mode`` low. A run sets this hold from the cycle in which it starts, and ``STATUS`` bit 4 shows it. ``_peer_up`` is low while the neighbour's side of the port is in reset.

While the link is down the port accepts no request, sends no response and ignores ``_rsp_credit``. At every fall of the link the port drops its buffered requests and responses and zeroes both credit counts. The request at the head of the buffer may still leave at the edge at which the fall is first seen, and then applies. ``_rsp_valid`` and ``_req_credit`` are low in every cycle that follows an edge at which ``_peer_up`` or ``_link_up`` was low.

When the link comes up, the block returns the port's full allowance of eight request credits, one a cycle, starting within two cycles, and the neighbour returns its allowance of response credits.

Request word
~~~~~~~~~~~~

=======  ==========  =============================================================
bits     field       meaning
=======  ==========  =============================================================
63:61    op          0 WAIT, 1 RELEASE, 2 ARRIVE, 3 INIT, 4 QUERY, 5 to 7 reserved
60       ack         RELEASE only: an acknowledgement is wanted, ignored by the other ops
59:56    reserved    ignored
55:45    sem         semaphore identifier
44:40    engine      requesting engine on this port, returned in the response
39:32    tag         returned in the response
31:16    amount      WAIT and RELEASE: amount, 1 to 32767. INIT: initial count. Ignored by the other ops
15:8     target      INIT only: barrier target, 0 for a semaphore, 1 to 128 for a barrier, ignored by the other ops
7:0      reserved    ignored
=======  ==========  =============================================================

Bits 2:0 of ``sem`` select the slice and bits 10:3 the semaphore word within it, so consecutive identifiers land in different slices.

Response word
~~~~~~~~~~~~~

=======  ==========  =============================================================
bits     field       meaning
=======  ==========  =============================================================
31:29    code        0 GRANT, 1 WAKE, 2 ACK, 3 COUNT, 4 ERROR, 5 RETRY
28:24    engine      engine of the request
23:16    tag         tag of the request
15:0     data        see below
=======  ==========  =============================================================

For GRANT, WAKE and ACK, data bits 10:0 hold the semaphore identifier and bits 15:11 are zero. For COUNT, data is the count in two's complement. For ERROR, bits 15:12 hold the cause, bit 11 is zero and bits 10:0 the identifier. For RETRY, bits 15:11 are zero and bits 10:0 hold the identifier.

=====  ================  ===========================================================================
cause  name              reason
=====  ================  ===========================================================================
1      ``OPCODE``        reserved op
2      ``AMOUNT``        WAIT or RELEASE with an amount of 0 or above 32767
3      ``KIND``          WAIT or RELEASE on a barrier, or ARRIVE on a semaphore
4      ``POOL_FULL``     a WAIT must park and no unreserved waiter entry is free
5      ``OVERFLOW``      the count would leave the range -32768 to 32767
6      ``PARKED``        INIT while waiters or arrivals are parked
7      ``NO_ROOM``       INIT of a barrier whose reservation does not fit
8      ``INIT_VALUE``    INIT with a negative count, a target above 128, or a count not below the target
=====  ================  ===========================================================================

Operations
----------

Every semaphore has a signed 16-bit count, a target (zero for a semaphore, 1 to 128 for a barrier) and a queue of parked waiters, and starts after reset with a count and target of zero and an empty queue. Each parked waiter keeps the unpaid part of its amount. A response names the request's engine and tag.

WAIT (amount a)
  On a barrier: ERROR ``KIND``. If the queue is empty and the count c is at least a, the count becomes c - a and the response is GRANT. Otherwise the count becomes c - a and the waiter is parked at the tail of the queue with an unpaid amount of a - max(c, 0) if the queue was empty, or a if it was not. A WAIT that would take the count below -32768 gets ERROR ``OVERFLOW``, and one that must park while no unreserved waiter entry is free gets ERROR ``POOL_FULL``, both with the count unchanged. A parked waiter gets WAKE when it has been paid in full. While a release's payments to the queue are still pending the queue is not empty, so a WAIT parks behind it even when the count covers it, and gets WAKE once paid.

RELEASE (amount n)
  On a barrier: ERROR ``KIND``. If the count would rise above 32767: ERROR ``OVERFLOW`` with the count unchanged. Otherwise the count rises by n and the n units are paid to the parked waiters in queue order. The head is paid first, and the next waiter is paid only once the head has been paid in full. Each waiter paid in full gets WAKE and leaves the queue. If ``ack`` is set the response is ACK, otherwise there is none.

ARRIVE
  On a semaphore: ERROR ``KIND``. The count rises by one. If it reaches the target, every parked arrival of the barrier gets WAKE, the arriving request gets GRANT, the count returns to zero and the queue is empty. Otherwise the arrival is parked, or gets RETRY with the count unchanged while the waiter entries of the barrier's previous round are still being freed.

INIT (count, target)
  Sets the count and target and answers ACK. It gets ERROR ``PARKED`` if waiters or arrivals are parked, ERROR ``INIT_VALUE`` for a count below zero, a target above 128, or a target of one or more with the count not below it, and ERROR ``NO_ROOM`` if the barrier's reservation does not fit (see below). It gets RETRY while the waiter entries of the barrier's previous round are still being freed. Any error or RETRY leaves the semaphore unchanged.

QUERY
  COUNT with the count. Between releases and the end of their payments the count can be zero or above with waiters still parked. For a barrier the count is the number of arrivals of the current round.

Reserved op codes get ERROR ``OPCODE``.

Waiter pool and barrier reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 128 waiter entries shared by its 256 semaphores. An INIT of a barrier with target t reserves t - 1 entries for its arrivals, and releases any reservation that the semaphore held before. With R the sum of the reservations in the slice and W the number of entries held by parked WAITs, the INIT fails with ``NO_ROOM`` unless W + R is at most 128 after it, and a WAIT may park only while W + R is below 128. An arrival parks only within its barrier's reservation, so a barrier always completes once all its participants have arrived. The entries of a completed barrier are freed one a cycle after the completion, and until they are free an ARRIVE that would park on that barrier, and an INIT of it, get RETRY.

Combining
~~~~~~~~~

Each slice takes at most one request a cycle. When the request chosen for a slice is a RELEASE, every other port whose oldest request in the same cycle is a RELEASE of the same semaphore with a valid amount is combined with it into one release of the summed amount. The result is the same as applying the releases one after another in any order, except at overflow: if the sum would take the count above 32767, every combined request gets ERROR ``OVERFLOW`` and the count is unchanged. Each combined request that asked for an acknowledgement gets its own ACK, and several ports can receive theirs in the same cycle. A RELEASE whose amount is out of range is never combined.

Ordering
~~~~~~~~

Requests from one port apply in the order in which the port sent them, to every semaphore, so operations from a neighbouring die apply in that die's issue order. Between ports the order is chosen by round-robin arbitration for each slice and is free. A RELEASE and a WAIT of the same semaphore from different ports in the same cycle therefore meet in either order: the WAIT is granted if it goes second and the count allows it, or parked and then woken by the release if it goes first. An ARRIVE that completes a barrier and an ARRIVE of the next round meet in the order of arbitration; the later one counts towards the next round, or gets RETRY if it must park before the previous round's entries are free.

A WAKE paid in the release's own pass leaves the slice before the response to any request that the slice applies after that release. A WAKE paid by a later payment pass (the second and later waiters of one release) can leave after the responses to requests applied in between. The GRANT of the ARRIVE that completes a barrier leaves before the WAKEs of the parked arrivals, which follow in the order in which they parked. Responses from different slices to one port are in a free order.

Purge
~~~~~

When the link of a port falls while the core is running, ``_link_up`` of that port stays low until every slice has removed the waiters and arrivals that the port had parked, and until every response and wakeup that a slice held when it finished removing them has left the slice. A removed WAIT is cancelled as a whole. Its unpaid amount returns to its semaphore's count without paying anyone. The units already paid to it, by releases or from the count when it parked, return to the count as well and are paid on to the waiters behind it in queue order, as a release pays them. A waiter paid in full in this way gets WAKE and leaves the queue, and one paid in part keeps the rest unpaid. A removed arrival decreases its barrier's count by one. No response is sent for a removed entry. A response or wakeup for the port that leaves a slice while the link is down is dropped by the return crossbar, so a response held behind one for a port without response credits never reaches the port after its link has come back. The link of the purged port then stays down until those credits return. Requests from other ports are served while a slice waits for its output to drain.

Resets
------

Both resets are asynchronous, active low, and synchronised to their own clock in two stages before use. A ``core_rst_n`` that is low at one rising edge of ``core_clk`` is a full core reset, and a low of two cycles is always sampled.

A core reset alone stops all traffic at once. It drops every buffered request and response, lowers ``_link_up`` on every port and zeroes the credit counts. When it ends the slices clear their memories in 128 cycles, and then ``_link_up`` rises on every port unless the ports are held closed for MBIST (see Link state). The links stay low through the reset and the clear and rise once. The register block keeps running through a core reset and answers accesses to every register but ``ID`` and ``STATUS`` with SLVERR until the core is out of reset and the slices are cleared. Counters, the error log and the MBIST results are cleared by a core reset.

A register reset alone returns the register block to its reset state, while traffic on the request ports goes on. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low at every ``reg_clk`` edge at which ``reg_rst_n`` is low, and until the reset has passed its synchroniser. An access that is waiting when the reset ends is accepted in the first ``reg_clk`` cycle after that. An access taken before ``reg_rst_n`` falls and not yet answered is lost, so the master must have none outstanding when a register reset starts.

Registers
---------

Registers are 32 bits wide at word-aligned offsets. Writes to read-only registers are ignored with OKAY, reads of write-only registers return zero, and offsets that are not listed or not word-aligned answer DECERR. A write of ``ERR_CLEAR`` acts one core cycle after the edge that raises ``axi_bvalid``, as a write of ``MBIST_CTRL`` does. An ERROR on its port in that cycle or later is logged after the clear, and one before it is cleared. ``axi_wstrb`` is ignored, and ``axi_awprot`` and ``axi_arprot`` are not checked.

======  ================  ======  ===================================================================
offset  name              access  contents
======  ================  ======  ===================================================================
0x000   ``ID``            RO      0x42530100
0x004   ``STATUS``        RO      bit 0 core ready (out of reset and cleared), 1 MBIST running, 2 MBIST done, 3 MBIST passed, 4 ports held closed until a core reset with ``mbist_mode`` low (after a run or a core reset with ``mbist_mode`` high), bits 15:8 ``_link_up`` of ports 0 to 7
0x008   ``MBIST_CTRL``    WO      writing bit 0 as 1 starts MBIST, while ``mbist_mode`` is high and no test runs
0x00C   ``MBIST_FAIL``    RO      bits 23:0, bit 3s + m set if macro m of slice s failed (m 0 and 1 the semaphore banks, 2 the waiter memory)
0x010   ``MBIST_CYCLES``  RO      bits 15:0, core cycles from the start to the end of the last MBIST run (during a run, the cycles so far)
0x014   ``ERR_INFO``      RO      first error since it was cleared (of errors in one cycle, the lowest port's): bit 31 valid, bits 19:16 cause, bits 14:12 port, bits 10:0 semaphore
0x018   ``ERR_COUNT``     RO      ERROR responses sent since it was cleared, saturating
0x01C   ``ERR_CLEAR``     WO      any write clears ``ERR_INFO`` and ``ERR_COUNT``
0x020   ``OPS_n``         RO      at 0x020 + 4n for port n (0 to 7): requests accepted, wrapping
0x040   ``WAKE_COUNT``    RO      WAKE responses sent on all ports, wrapping
======  ================  ======  ===================================================================

Memory test
-----------

MBIST runs only while ``mbist_mode`` is high. It starts on a rising edge of ``mbist_start`` or on a write of ``MBIST_CTRL``, tests all 24 macros in parallel, and ends with ``mbist_done`` high. ``mbist_pass`` and ``MBIST_FAIL`` then give the result, and both stay until the next start or core reset. The algorithm is March C- with seven data backgrounds (all zeros, and bit i equal to bit k of i for k from 0 to 5), and a run takes the number of cycles given in the plan. If ``mbist_mode`` falls during a run, the run stops without ``mbist_done``, unless it is first low in the run's last cycle, whose ending edge raises ``mbist_done``. After MBIST the slices must be reset with ``mbist_mode`` low before the ports open again.

Scan
----

Every register is a scan flip-flop. There are 56 chains, none over 1,000 flip-flops. Bits 7 to 0 of ``scan_in`` and ``scan_out`` are the top's own chains, and bit 8 + 6s + c is chain c of slice s. Chains invert, because the kit's scan flip-flop has only an inverted output. During shift ``test_mode`` and ``scan_en`` are high and every clock gate passes ``core_clk``.
