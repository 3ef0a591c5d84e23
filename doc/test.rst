Brixham-BSU test access
=======================

Brixham-BSU is tested by full scan of its flip-flops and by a built-in memory test of its 24 ``fakeregfile_128x64`` macros. Every flip-flop of both levels is one of the kit's ``SDFH`` scan flip-flops, stitched into six chains in each slice and eight in the top, 56 chains in all. The macros are not on the chains. The MBIST controller in the top tests all of them in parallel at 800 MHz with March C- and reports each failing macro in a register. The test ports are on the west edge, and the memory test can also be run over AXI4-Lite.

Test ports
----------

=================  =========  =====  =============================================================  ==========================================
port               direction  width  function                                                       timing
=================  =========  =====  =============================================================  ==========================================
``core_clk``       in         1      shift and capture clock, memory test clock                     100 MHz in shift and capture, 800 MHz in MBIST
``test_mode``      in         1      opens every clock gate through its test enable                 static
``scan_en``        in         1      every flip-flop takes its scan input                           static
``scan_in``        in         56     chain inputs                                                   20% of the period (2 ns at 100 MHz)
``scan_out``       out        56     chain outputs                                                  20% of the period (2 ns at 100 MHz)
``mbist_mode``     in         1      selects the test side of every macro multiplexer, closes the   static
                                     request and response ports
``mbist_start``    in         1      a rising edge starts a run                                     asynchronous, two-stage synchroniser
``mbist_done``     out        1      the run has ended                                              50% of the period (625 ps at 800 MHz)
``mbist_pass``     out        1      no macro failed, valid while ``mbist_done`` is high            50% of the period (625 ps at 800 MHz)
=================  =========  =====  =============================================================  ==========================================

The budgets count from the mean clock arrival at the block's registers, as every port budget does (Port budgets, Top ports). The static inputs are held by case analysis in every timing mode, so no mode times a change of them, and each is changed several clock periods ahead of the edges that depend on it.

Scan
----

Chains
~~~~~~

The chains of each level are stitched at global placement. The level's flip-flops are sorted by position into stripes from west to east, one for each chain, with chain 0 the westernmost. A chain runs north through the west half of its stripe and back south through the east half. With N flip-flops in C chains, chain c holds floor((c + 1) N / C) - floor(c N / C) of them, so the chains of a level differ in length by one at most. The last flip-flop of a chain is never one loaded straight from an input port, such as a first synchroniser stage, nor one whose output is already a port, so ``scan_out`` is never shared with a functional output.

Bits 7 to 0 of ``scan_in`` and ``scan_out`` carry the top's own chains. Bit 8 + 6s + c carries chain c of slice s, which runs from the top's ports to the slice's pins and back with no flip-flop between them, so every slice chain has the same length at the top as in the slice alone.

===  =============  =============  =====  ======  ============  =========
bit  level          instance       chain  length  clock         inversion
===  =============  =============  =====  ======  ============  =========
0    ``bsu``        top level      0      922     ``core_clk``  none
1    ``bsu``        top level      1      923     ``core_clk``  inverted
2    ``bsu``        top level      2      923     ``core_clk``  inverted
3    ``bsu``        top level      3      923     ``core_clk``  inverted
4    ``bsu``        top level      4      922     ``core_clk``  none
5    ``bsu``        top level      5      923     ``core_clk``  inverted
6    ``bsu``        top level      6      923     ``core_clk``  inverted
7    ``bsu``        top level      7      923     ``core_clk``  inverted
8    ``bsu_slice``  ``u_slice_0``  0      599     ``core_clk``  inverted
9    ``bsu_slice``  ``u_slice_0``  1      600     ``core_clk``  none
10   ``bsu_slice``  ``u_slice_0``  2      600     ``core_clk``  none
11   ``bsu_slice``  ``u_slice_0``  3      600     ``core_clk``  none
12   ``bsu_slice``  ``u_slice_0``  4      600     ``core_clk``  none
13   ``bsu_slice``  ``u_slice_0``  5      600     ``core_clk``  none
14   ``bsu_slice``  ``u_slice_1``  0      599     ``core_clk``  inverted
15   ``bsu_slice``  ``u_slice_1``  1      600     ``core_clk``  none
16   ``bsu_slice``  ``u_slice_1``  2      600     ``core_clk``  none
17   ``bsu_slice``  ``u_slice_1``  3      600     ``core_clk``  none
18   ``bsu_slice``  ``u_slice_1``  4      600     ``core_clk``  none
19   ``bsu_slice``  ``u_slice_1``  5      600     ``core_clk``  none
20   ``bsu_slice``  ``u_slice_2``  0      599     ``core_clk``  inverted
21   ``bsu_slice``  ``u_slice_2``  1      600     ``core_clk``  none
22   ``bsu_slice``  ``u_slice_2``  2      600     ``core_clk``  none
23   ``bsu_slice``  ``u_slice_2``  3      600     ``core_clk``  none
24   ``bsu_slice``  ``u_slice_2``  4      600     ``core_clk``  none
25   ``bsu_slice``  ``u_slice_2``  5      600     ``core_clk``  none
26   ``bsu_slice``  ``u_slice_3``  0      599     ``core_clk``  inverted
27   ``bsu_slice``  ``u_slice_3``  1      600     ``core_clk``  none
28   ``bsu_slice``  ``u_slice_3``  2      600     ``core_clk``  none
29   ``bsu_slice``  ``u_slice_3``  3      600     ``core_clk``  none
30   ``bsu_slice``  ``u_slice_3``  4      600     ``core_clk``  none
31   ``bsu_slice``  ``u_slice_3``  5      600     ``core_clk``  none
32   ``bsu_slice``  ``u_slice_4``  0      599     ``core_clk``  inverted
33   ``bsu_slice``  ``u_slice_4``  1      600     ``core_clk``  none
34   ``bsu_slice``  ``u_slice_4``  2      600     ``core_clk``  none
35   ``bsu_slice``  ``u_slice_4``  3      600     ``core_clk``  none
36   ``bsu_slice``  ``u_slice_4``  4      600     ``core_clk``  none
37   ``bsu_slice``  ``u_slice_4``  5      600     ``core_clk``  none
38   ``bsu_slice``  ``u_slice_5``  0      599     ``core_clk``  inverted
39   ``bsu_slice``  ``u_slice_5``  1      600     ``core_clk``  none
40   ``bsu_slice``  ``u_slice_5``  2      600     ``core_clk``  none
41   ``bsu_slice``  ``u_slice_5``  3      600     ``core_clk``  none
42   ``bsu_slice``  ``u_slice_5``  4      600     ``core_clk``  none
43   ``bsu_slice``  ``u_slice_5``  5      600     ``core_clk``  none
44   ``bsu_slice``  ``u_slice_6``  0      599     ``core_clk``  inverted
45   ``bsu_slice``  ``u_slice_6``  1      600     ``core_clk``  none
46   ``bsu_slice``  ``u_slice_6``  2      600     ``core_clk``  none
47   ``bsu_slice``  ``u_slice_6``  3      600     ``core_clk``  none
48   ``bsu_slice``  ``u_slice_6``  4      600     ``core_clk``  none
49   ``bsu_slice``  ``u_slice_6``  5      600     ``core_clk``  none
50   ``bsu_slice``  ``u_slice_7``  0      599     ``core_clk``  inverted
51   ``bsu_slice``  ``u_slice_7``  1      600     ``core_clk``  none
52   ``bsu_slice``  ``u_slice_7``  2      600     ``core_clk``  none
53   ``bsu_slice``  ``u_slice_7``  3      600     ``core_clk``  none
54   ``bsu_slice``  ``u_slice_7``  4      600     ``core_clk``  none
55   ``bsu_slice``  ``u_slice_7``  5      600     ``core_clk``  none
===  =============  =============  =====  ======  ============  =========

The table is written by ``scripts/handoff/chain_table.py`` from the chain lists of ``make handoff`` on the final databases of release 1.4 (runs ``top_route_18`` and ``slice_route_7``), and ``make handoff`` reads it back against those lists chain by chain (``chain_table.pass``), each slice chain flip-flop by flip-flop against the slice's own list. The top holds 7,382 flip-flops (its return buffer included) and each slice 3,599, 36,174 in all. A chain of an odd number of flip-flops inverts, since every scan flip-flop drives the next from its inverting output. Releases 1.0 to 1.2 had other lengths in chains 2, 4 and 5 of the top and in chain 3 of each slice, so the chains must be taken from the build whose netlist the patterns are generated for.

``make handoff`` writes the order of every chain to ``build/handoff/bsu/bsu.scan_chains.tsv`` (and the slice's own to ``build/handoff/bsu_slice/bsu_slice.scan_chains.tsv``), with every flip-flop by instance name. Because the chains follow placement, the list must come from the same build as the netlist that the patterns are generated for.

Shift
~~~~~

During shift ``test_mode`` and ``scan_en`` are high, ``mbist_mode`` is low, and ``core_clk`` runs at up to 100 MHz, the frequency at which the shift mode is timed. ``test_mode`` opens every clock gate through its test enable: the root gate of each slice, the gates that synthesis inserted, and the ``reg_clk`` gate. Every chain therefore shifts on ``core_clk``, the register block's flip-flops on the top's chains included, and ``reg_clk_en`` has no effect. All 56 chains shift together, so a load takes as many edges as the longest chain.

The kit's scan flip-flop has only an inverted output, so a bit is inverted at every flip-flop. A bit applied at ``scan_in`` before a rising edge is at ``scan_out`` after L edges on a chain of length L, inverted when L is odd, which is the inversion column of the table. Before the first shift edge ``scan_out`` shows the last flip-flop's state inverted.

Capture
~~~~~~~

For capture ``scan_en`` falls while ``test_mode`` stays high, and one or more pulses of ``core_clk`` follow at the shift frequency. Every clock gate stays open, so every flip-flop captures on every pulse and the register block is clocked by ``core_clk`` itself, where it takes every other edge in functional operation. The resets are synchronous and come from the second stages of the reset synchronisers, which are on the chains, so a pattern sets them like any other state. ``core_rst_n`` and ``reg_rst_n`` reach only the first stages and are held high during scan.

Capture at 800 MHz is not timed. The functional mode times the register block at 2.5 ns with ``test_mode`` low, and no mode times ``test_mode`` high at the functional period, so capture runs at the shift frequency.

The macros have no scan bypass. Their read data reaches pipeline registers during capture, so a pattern generator must treat it as unknown unless it models the macro (128 words of 64 bits, with the data of a read presented in one cycle available in the next).

Memory test
-----------

The MBIST controller in the top drives a command bus to the eight slices. Each slice registers the command at its edge and applies it to its three macros through the test side of their multiplexers, which ``mbist_mode`` selects for the whole run. A collar in each slice compares every read with its expected pattern and keeps a sticky fail flag for each macro. While ``mbist_mode`` is high every port is closed, and the slices accept no request.

Algorithm
~~~~~~~~~

The controller runs the six elements of March C- once for each of seven data backgrounds, on all 24 macros at once. In the table 0 stands for the background and 1 for its inverse. An element that reads and writes issues the read of row a together with the write of the row that it read one cycle before, so the macro's read and write ports work in the same cycle. Such an element ends with a drain cycle that carries only its last write, and no row is ever read and written on the same edge.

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

==========  =========================  =================
background  word, bit 63 first         bit i of the word
==========  =========================  =================
0           ``0x0000_0000_0000_0000``  0
1           ``0xAAAA_AAAA_AAAA_AAAA``  bit 0 of i
2           ``0xCCCC_CCCC_CCCC_CCCC``  bit 1 of i
3           ``0xF0F0_F0F0_F0F0_F0F0``  bit 2 of i
4           ``0xFF00_FF00_FF00_FF00``  bit 3 of i
5           ``0xFFFF_0000_FFFF_0000``  bit 4 of i
6           ``0xFFFF_FFFF_0000_0000``  bit 5 of i
==========  =========================  =================

The macros' write-mask pins are tied high in the wrapper and are not tested. The test names the failing macro only, and records no failing row, bit or background.

Cycle count
~~~~~~~~~~~

A background takes 128 + 4 x 129 + 128 = 772 cycles of the sequencer and the seven take 5,404. A run is counted from the cycle in which the start request is at the controller. The sequencer starts in the next cycle, and each of its steps reaches the bus one cycle later. A read at the bus reaches the macro pins one cycle later, its data is compared in the cycle after that, and the mismatch is registered and then held in the fail flag, four cycles from bus to flag. The flags are copied into ``MBIST_FAIL`` at the end of the cycle in which the last read reaches them, and ``mbist_done`` rises one cycle later.

=====================================================  ======
event                                                  cycle
=====================================================  ======
start request at the controller                        0
first step of the sequencer                            1
first command on the bus                               2
last read on the bus                                   5,405
last read reflected in the fail flags                  5,409
fail flags captured for ``MBIST_FAIL``                 5,410
``mbist_done`` and ``mbist_pass`` high                 5,411
=====================================================  ======

A run therefore takes 1 + 5,404 + 6 = 5,411 cycles, 6.8 us at 800 MHz and 27% of the limit of 20,000, and ``MBIST_CYCLES`` reads 5,411 after it. At the pins the synchroniser of ``mbist_start`` adds two cycles. ``mbist_done`` is first sampled high 5,413 rising edges after the edge that first samples ``mbist_start`` high, or 5,414 when the synchroniser takes an extra cycle. A write of ``MBIST_CTRL`` reaches the controller one core cycle after the edge that raises ``axi_bvalid``.

Registers
~~~~~~~~~

======  ================  ======  ===========================================================================
offset  name              access  contents for the memory test
======  ================  ======  ===========================================================================
0x004   ``STATUS``        RO      bit 0 core ready, 1 MBIST running, 2 MBIST done, 3 MBIST passed, 4 ports held closed until a core reset with ``mbist_mode`` low (after a run or a core reset with ``mbist_mode`` high), bits 15:8 ``_link_up`` of ports 0 to 7
0x008   ``MBIST_CTRL``    WO      writing bit 0 as 1 starts a run while ``mbist_mode`` is high and no run is in progress
0x00C   ``MBIST_FAIL``    RO      bits 23:0, bit 3s + m set when macro m of slice s failed
0x010   ``MBIST_CYCLES``  RO      bits 15:0, core cycles from the start to the end of the last run
======  ================  ======  ===========================================================================

==========  ===============  ==================  ==================  ==================
slice       instance         ``u_sem_bank_0``    ``u_sem_bank_1``    ``u_waiter_mem``
                             (m = 0)             (m = 1)             (m = 2)
==========  ===============  ==================  ==================  ==================
0           ``u_slice_0``    bit 0               bit 1               bit 2
1           ``u_slice_1``    bit 3               bit 4               bit 5
2           ``u_slice_2``    bit 6               bit 7               bit 8
3           ``u_slice_3``    bit 9               bit 10              bit 11
4           ``u_slice_4``    bit 12              bit 13              bit 14
5           ``u_slice_5``    bit 15              bit 16              bit 17
6           ``u_slice_6``    bit 18              bit 19              bit 20
7           ``u_slice_7``    bit 21              bit 22              bit 23
==========  ===============  ==================  ==================  ==================

The macro of bit 3s + m is the instance ``u_slice_<s>/<bank or memory>.u_macro`` of the netlist, for example ``u_slice_5/u_waiter_mem.u_macro`` for bit 17. A start clears the fail flags, ``MBIST_FAIL``, ``mbist_done`` and ``mbist_pass``. They then hold their values until the next start or core reset.

Running the test
~~~~~~~~~~~~~~~~

``mbist_mode`` is raised while ``core_rst_n`` is low, as the testbench does, and held high for the whole test, with ``test_mode`` and ``scan_en`` low. The register block runs on ``reg_clk``, so ``reg_clk_en`` must toggle as in functional operation for a test run over AXI4-Lite. From the pins alone, a rising edge of ``mbist_start`` after the core reset has ended starts the run and ``mbist_pass`` is read once ``mbist_done`` is high. Over AXI4-Lite the sequence is as follows.

====  ======  ================  ===============  =================================================================
step  access  register          data             expected
====  ======  ================  ===============  =================================================================
1     read    ``STATUS``                         repeated until bit 0 (core ready) is 1, once the slices have cleared their memories after the core reset. A write of ``MBIST_CTRL`` before that answers SLVERR and starts nothing.
2     write   ``MBIST_CTRL``    ``0x00000001``   OKAY, and the run starts
3     read    ``STATUS``                         repeated until bit 2 (done) is 1, with bit 1 (running) high until then
4     read    ``STATUS``                         ``0x0000001D`` when every macro passed, ``0x00000015`` when one failed
5     read    ``MBIST_FAIL``                     0 when every macro passed, otherwise bit 3s + m of each failing macro
6     read    ``MBIST_CYCLES``                   5,411
====  ======  ================  ===============  =================================================================

The test leaves its patterns in the semaphore and waiter memories, so every ``_link_up`` stays low after MBIST has run, or after a core reset with ``mbist_mode`` high, until a core reset has completed with ``mbist_mode`` low (``STATUS`` bit 4). A run sets this hold from the cycle in which it starts. The core reset that ends it clears the results as well, so they are read first. ``mbist_mode`` is then lowered and ``core_rst_n`` held low for at least ten ``core_clk`` cycles, the length that the testbench verifies. After ``core_rst_n`` rises the slices clear their memories for 128 cycles, the link of every port whose neighbour is up rises within 160 cycles, and ``STATUS`` reads ``0x0000FF01`` when all eight neighbours are up. Lowering ``mbist_mode`` alone opens no port.

A start is taken only while ``mbist_mode`` is high and no run is in progress, so a second start during a run is ignored (a write of ``MBIST_CTRL`` then still answers OKAY). If ``mbist_mode`` falls during a run, the run stops without raising ``mbist_done``, ``MBIST_CYCLES`` holds the cycles up to the edge that saw ``mbist_mode`` low, and the ports stay closed as after a complete run. ``mbist_mode`` low in cycle 5,410 no longer stops the run, which completes with ``mbist_done`` high and ``MBIST_CYCLES`` at 5,411.

Verification
------------

The testbench's run ``+test=mbist`` stops two runs by lowering ``mbist_mode`` after 1,000 and 1,001 cycles and checks ``MBIST_CYCLES`` and the closed ports after each. It then starts a full run with ``mbist_start``, starts it again by the pin and by a register write during the run, and checks ``mbist_pass``, ``STATUS``, ``MBIST_FAIL``, ``MBIST_CYCLES`` and the count at the pins, the ports held closed until the core reset, and traffic afterwards. The run ``+test=mbist_fault`` plants a stuck bit in one macro model at a time: bit 41 of slice 5's waiter memory stuck at one with a register start, then bit 63 of slice 0's second bank stuck at zero with a pin start and no reset between, then, after a core reset, bit 5 of slice 7's first bank stuck at one. Each run must end with ``mbist_pass`` low and ``MBIST_FAIL`` holding that macro's bit alone (17, 1 and 21).

``+test=mbist`` also checks the port lock. With ``mbist_mode`` raised during a core reset, after traffic that left counts and parked waiters, and lowered 300 cycles later without a run, every ``_link_up`` must stay low with ``STATUS`` bit 4 set, and after a core reset with ``mbist_mode`` low every semaphore must read a count of zero and behave as after reset. The same must hold with ``mbist_mode`` high through the power-up reset, and when ``mbist_mode`` falls one to five cycles after ``mbist_start`` rises, which stops one of those runs in its first cycle (``MBIST_CYCLES`` 2). A counter of rises of every ``_link_up`` fails the case on any single high cycle. The power-up case cannot show the value with which an unreset lock powers up, because the testbench starts every register at zero.

``make mbist-routed`` runs both on the routed netlists of both levels together, signoff's layout netlists of its whole runs (``build/signoff/bsu/layout/final.v`` with ``build/signoff/bsu_slice/layout/final.v``). ``make mbist-routed-slice`` runs both on the slice's routed netlist inside the top's RTL, for use before the top is routed. Each prints a PASS or FAIL line for each run, and a missing netlist fails. The gate-level runs take their cells from the kit's Liberty without delays and annotate no SDF, so the memory test's timing at 800 MHz rests on the mbist mode's static timing with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - run
     - design
     - result
   * - ``+test=mbist``, ``+test=mbist_fault``
     - RTL
     - pass, 5,413 cycles at the pins, ``MBIST_CYCLES`` 5,411
   * - ``+test=mbist``, ``+test=mbist_fault``
     - each level's final netlist with the other level's RTL, no delays
     - pass at both levels (signoff's gate simulation in the whole runs of ``slice_route_7`` and ``top_route_18``)
   * - ``+test=mbist``
     - final netlists of ``slice_route_7`` and ``top_route_18`` together, no delays
     - pass, 5,413 cycles at the pins (own check ``check-mbist``)
   * - ``make mbist-routed``
     - routed netlists of both levels together (signoff's layout netlists of ``slice_route_7`` and ``top_route_18``), no delays
     - pass, 5,413 cycles at the pins, ``MBIST_CYCLES`` 5,411; each of three stuck bits fails with only its own macro's bit of ``MBIST_FAIL`` (17, 1 and 21)
   * - mbist mode, static timing
     - ``slice_route_7`` and ``top_route_18`` with extracted parasitics
     - met at both levels in every corner: the top's own run reads setup +6.7 ps at SS and hold +5.0 ps at FF in mbist mode, as in the functional mode, and flat across both levels the mbist mode reads setup +6.7 ps at SS and hold +5.0 ps at FF (own check ``check-flat-timing``).
   * - shift through every chain
     - final netlists of ``slice_route_7`` and ``top_route_18``, no delays
     - 56 of 56 chains, longest 923, 36,174 of 36,174 flip-flops on chains (own check ``check-scan``)
