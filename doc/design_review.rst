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
     - ``link_up`` is low while ``mbist_mode`` is high and after MBIST until a core reset with ``mbist_mode`` low has cleared the slices.
     - ``+test=mbist_fault``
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
