Design review
=============

The plan was reviewed against the requirements before design work started, and again later from the plan and the requirements alone. Each row gives the failing case that was shown, its severity, the change that followed and the test or run that covers it. Runs are the testbench's plusargs (``+test=review`` and so on), and the model checks are the targets of ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Waiter parked with 2, two RELEASE(1) back to back. The second reads the waiter entry on the edge that writes it and pays against the old amount, so the waiter is never woken.
     - critical
     - Every waiter write is at the end of S2 and is forwarded to the following S2 that reads the same entry.
     - ``+test=review`` (r1), wrapper ``read_collision`` assertion, pipeline model
   * - R2
     - Six releases that each need a follow-on pass reach one slice on consecutive cycles, and a one-entry walk buffer loses five remainders.
     - critical
     - Walk queue with a derived depth, ``req_ready`` low while it is not empty.
     - ``+test=review`` (r2), overflow assertion and cover in the slice, pipeline model
   * - R3
     - A park writes the new entry and the old tail's link on one write port, so parking runs at half rate.
     - major
     - Links in a table of 128 seven-bit registers beside the waiter memory.
     - ``+test=same_semaphore`` (same_semaphore_ops_per_cycle)
   * - R4
     - A barrier counts upward with arrivals parked, so a count of zero or above does not mean an empty queue and the second ARRIVE orphans the first.
     - major
     - Queue valid bit in the semaphore word, and barriers take only ARRIVE, INIT and QUERY.
     - ``+test=review`` (r4), ``+test=errors``
   * - R5
     - Two barriers of target 100 fill the pool with 64 arrivals each and neither can complete.
     - major
     - INIT reserves target minus one entries or fails with NO_ROOM, arrivals park only in their reservation.
     - ``+test=review`` (r5), pipeline model liveness
   * - R6
     - A neighbour that resets alone cannot restart its credits without losing a request or leaking credits.
     - major
     - ``peer_up`` input, and every fall of the link drops the port's buffers and zeroes its credits, every rise returns both allowances.
     - ``+test=review`` (r6), ``+test=link``, message model
   * - R7
     - Eight operations a cycle need spread traffic, since in-order ports with random targets give about five.
     - minor
     - The throughput pattern is stated, and the random-target figure is reported.
     - ``+test=workload``, ``+test=random_targets``
   * - R8
     - Slices at unequal register distance break issue order; the root clock gate must run through reset; the wakeup FIFO needs flow-through; the MBIST count was loose.
     - minor
     - Equal distance, reset flag on the ungated clock, flow-through FIFO, stated MBIST count.
     - ``+test=review`` (r8), ``+test=latency``, ``+test=mbist``, four-state simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Count -2 with A(1) and B(1) parked. RELEASE(2) queues a walk for the remaining unit, RELEASE(1) then pays B and empties the queue, WAIT(1) is granted and WAIT(1) parks C. A walk that carries its remaining amount pays C with a unit that was already spent.
     - critical
     - The semaphore word keeps a surplus of released but unpaid units, and a walk carries only the semaphore index and pays from the surplus that it reads, so a stale walk finds nothing to pay.
     - ``+test=review`` (surplus), pipeline model
   * - S2
     - Seven releases that each leave a remainder arrive on consecutive cycles, and a walk queue of six loses the seventh.
     - major
     - Walk queue depth derived from the pipeline and the ``req_ready`` look-ahead, with an overflow assertion.
     - ``+test=review`` (r2, seven releases), slice assertion, pipeline model
   * - S3
     - A neighbour's waiter stays parked after the neighbour resets, takes a later release and blocks the local waiter behind it.
     - major
     - Purge: the port's ``link_up`` stays low until the slices have removed its waiters and arrivals and passed their units on.
     - ``+test=review`` (purge), message model
   * - S4
     - The ports reopen after MBIST with test patterns in the semaphore memories.
     - major
     - ``link_up`` is low while ``mbist_mode`` is high, and after MBIST has run (from the cycle in which the run starts) or after a core reset with ``mbist_mode`` high, until a core reset has completed with ``mbist_mode`` low.
     - ``+test=mbist``, ``+test=mbist_fault``
   * - S5
     - A completed barrier's entries are still held by its detached list when the next round's ARRIVE must park in the reservation.
     - major
     - RETRY, with the count unchanged, for an ARRIVE that would park and for an INIT while the barrier's detached list is pending.
     - ``+test=review`` (reservation), pipeline model
   * - S6
     - Found by the message model after the second review: a RELEASE with ACK from a die-to-die port is in flight when the neighbour resets, and its ACK waits in a slice behind a WAKE for another port that has no response credit. The link comes back first and the restarted neighbour gets an ACK that it never asked for.
     - major
     - Fixed. When a slice has removed the purged ports' entries, its ``purge_busy`` stays high until every response and wakeup that it held at that moment has left, and the return crossbar drops those for a port whose link is down. Requests from other ports are served meanwhile.
     - message model, ``+test=review`` (``stale_ack_after_link_fall``)

Review of the return buffer
---------------------------

The return buffer (the plan, Return path) changed the slice-to-top response interface after RTL freeze, because the routed top's timing showed a same-cycle path from one slice's ``rsp_valid`` through the return arbitration into another slice's ``rsp_accept`` (setup -34.0 ps at SS in the top's own run, -53.3 ps in the flat check). The change was reviewed from the requirements, the plan, the interface specification and the change alone, with a directed and random simulation of the two changed modules against the earlier ones, a k-induction proof of the entry and credit invariants (SymbiYosys, depth 10, seen to fail on two broken versions) and gate-level depth counts of a generic mapping. That simulation and proof were made for the review and are not kept in the repository, so rows that cite them (review simulation) rest on the review's own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The egress first offered the arbiter the credit state of the next edge, ``credits + _rsp_credit - taken``. A credit arriving on ``d2d1`` (680 ps input budget) then had to pass the adder, the port's arbiter and the accept logic into ``accept_q`` of a slice at the far end of the spine in about 520 ps, 45 gate levels of the generic mapping against 8 before.
     - major
     - Fixed. The arbiter is told of a credit for the next cycle from the count alone (``credits > 1``, or one credit not used in this cycle), so the port's inputs end at the egress's registers. A credit is first granted a cycle later, and a port needs an allowance of five in place of four to send a response every cycle.
     - ``+test=latency``, ``+test=workload`` (8.0 operations a cycle), review simulation
   * - B2
     - The path from one slice through the arbitration now ends at the accept register of another slice's entry, which stands beside that slice, so the distance it crosses is the same as before. In the generic mapping it has 41 gate levels, against 38 for the earlier path to ``rsp_accept``, which then went on into the slice.
     - medium
     - Met on release 1.0. The path no longer enters a slice, so the flat check and the top's own run judge it at the same top register. On ``top_route_3`` they read -28.0 and -28.9 ps at SS (-53.3 and -34.0 ps before), and a quarter of the top's part lay in one weak wire buffer and the gate it drives. The ECO of ``top_route_4`` sized that path on the routed extraction, and on release 1.0 the top's own run reads +8.5 ps there, while the flat check's three setup misses (worst -8.5 ps at SS) all start at ``u_slice_1``'s ``req_ready`` and none lies on this path (runs/top_route.rst).
     - top whole run, own flat-timing check
   * - B3
     - A grant made in the cycle before a one- or two-cycle link outage leaves after the link is back. The earlier design does the same.
     - low
     - None needed. A fall of the link starts the purge, which keeps ``_link_up`` low for several cycles, so an outage of one or two cycles is not seen at the crossbar.
     - ``+test=review`` (``stale_ack_after_link_fall``), message model
   * - B4
     - With an allowance of one credit a port sends one response every four cycles, as before the change. No deadlock was found.
     - none
     - The credit loop is stated in the interface specification (Request and response channels).
     - review simulation
   * - B5
     - The two concurrent assertions of the crossbar do not parse in Yosys's own reader or in Icarus.
     - low
     - None. The flow reads the RTL through slang and the bench runs in Verilator, both of which take them, in the same style as the slice's.
     - flow synthesis, ``make ci``
   * - B6
     - About 1,120 flip-flops are added to the top, 14% of its scan capacity, with about 1,000 short paths from the slices that need hold.
     - low
     - The top's chains stay under 1,000 (scan check), and hold is repaired by the flow and the ECO.
     - own scan check, top whole run
   * - B7
     - No overwrite of an entry, no response without a credit or two for one credit, no loss, duplicate or stale response across a link fall of three cycles or more, fair shares between slices (1,247 to 1,248 of 10,000 each at a saturated port), one response a cycle for each slice (0.996 to 0.999), correct partial grants of a multicast, and no unknown control output after a reset in mid-traffic.
     - none
     - None needed.
     - review simulation and proof, message model
   * - B8
     - Not from this change: a WAIT that is removed by a purge after its semaphore has paid it in part keeps those units. A local waiter parked behind it can then wait for ever, because the semaphore's count never gets them back.
     - major
     - Fixed. A removed WAIT is cancelled as a whole. What a queue's head has been paid is held in the word's surplus, the purge returns the removed waiter's whole amount to the count, and the scan pays the surplus on to the waiters behind it in queue order, as a release does (the plan, Purge).
     - ``+test=review`` (``purge_partly_paid_head``)
