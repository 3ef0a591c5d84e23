Brixham-BSU plan
================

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
``purge_busy``           out        1      a purge is running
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

The response outputs are registered. A response addressed to several ports (the ACKs or ERRORs of a combined RELEASE) carries the same code and data for all of them. In each cycle the top raises ``rsp_accept[p]`` only for ports set in ``rsp_ports`` while ``rsp_valid`` is high. At the end of that cycle those ports have taken the response and their bits are cleared. When no bit is left the slice presents its next response, which may be in the following cycle. ``rsp_accept`` is a combinational output of the top's return arbitration.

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

In S0 the request is in the slice's input register and the read address of its bank is driven. In S1 the word arrives, the bypass replaces it with a newer value from S2, and the new count, target, surplus and tail are computed. A RELEASE (or a walk pass) on a non-empty queue with a surplus drives the head entry's read address at the end of S1. In S2 the head entry arrives, is paid from the surplus, and if it is paid in full its wakeup is written to the wakeup FIFO, its entry is freed and the head moves to its link. The word and any waiter entry are written at the end of S2, and both are forwarded to the next request in S1 (the word) and in S2 (the waiter entry), because a read of the row written on the same edge is undefined in the macro.

A park writes the new waiter entry into the waiter memory and the old tail's link into the link table, which is a set of 128 registers, in the same cycle.

Walk queue
~~~~~~~~~~

A pass that leaves a surplus on a non-empty queue, or a completed barrier, leaves work for later passes. Such work goes into the walk queue and ``req_ready`` stays low while the queue is not empty. A walk entry for a release holds only the semaphore index. Its pass works like a RELEASE with an amount of zero and no response: it reads the word, pays the head from the surplus if there is one, and queues itself again if a surplus and a waiter are left. A walk pass that finds an empty queue or no surplus does nothing, so a walk can never pay a waiter with units that a later request has already spent. A completed barrier detaches its whole queue, the word returns to an empty queue with a count of zero, and the walk entry holds the barrier's index and the detached list's head and tail. Each of its passes frees one entry and sends its wakeup, without touching the word.

The walk queue must hold one entry for the pass that first finds the work and one for every request that can follow it before ``req_ready`` has stopped the flow. Its depth is derived from the final pipeline and checked by an assertion that it never overflows.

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

A start is taken only while ``mbist_mode`` is high and no run is in progress. If ``mbist_mode`` falls during a run, the run stops without raising ``mbist_done``. ``mbist_done``, ``mbist_pass``, ``MBIST_FAIL`` and ``MBIST_CYCLES`` hold their values until the next start or core reset.
