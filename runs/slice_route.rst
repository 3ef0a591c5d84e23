Slice to GDS
============

The slice with the purge drain (design review S6) was taken from synthesis to GDS: placement ``slice_place_5``, clock tree ``slice_cts_2``, global route ``slice_groute_2``, detailed route and ECO ``slice_route_2``, then the GDS and the hand-off views, each view in a session with one corner loaded and from constraints without driving cells.

Scan enable on one net
----------------------

The first detailed route of the slice (before the purge drain) was slow, and its log named the cause::

    [WARNING DRT-0120] Large net scan_en_buffered has 3587 pins which may impact routing performance.

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis, and repair leaves a constant net alone, so ``scan_en`` reached every scan input on one net behind a ``BUFx2``. The flow now frees both ports after reading the constraints. Their nets get buffer trees in placement (``scan_en`` drives 40 buffers, each with 11 to 57 loads) and the shift paths get hold repair; sign-off's modes still hold them.

Lost route
----------

The next route ended clean after 1 h 44 min on eight threads, and the stage then stopped before writing the database::

    [INFO DRT-0198] Complete detail routing.
    [ERROR DPL-0050] No fillers found for RVTN.

The filler list held the LVT fillers only, and each implant needs fillers of its own flavour. The stage now writes the wires as soon as the router ends and fills with ``FILLER`` and ``FILLERxp5`` of every Vt in use. The route was run again (``slice_route_2``, nine threads, 1 h 26 min).

Route and ECO
-------------

The router went from 6,094 violations after its first pass to 683, 468, 16 and none, and the ECO stage found nothing to repair with the extracted parasitics in the functional and mbist modes::

    router violations: 0
    before the ECO: setup 0 hold 0 slew 0 capacitance 0 mbist {setup 0 hold 0 slew 0 capacitance 0}
    eco: nothing to repair, the design is left unchanged

Global route found no overflow, with M2 and M3 giving up most of their capacity to pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               31586         18914           59.88%             0 /  0 /  0
    M3               72587         47237           65.08%             0 /  0 /  0
    M4              164690         63927           38.82%             0 /  0 /  0
    M5              187892         69349           36.91%             0 /  0 /  0
    M6              146625          7381            5.03%             0 /  0 /  0

===========================  ==============  ==============  ==============  ==============
figure                       placement       clock tree      global route    routed, ECO
===========================  ==============  ==============  ==============  ==============
cells (without fillers)      18,092          22,309          22,489          22,489
utilisation                  51.9%           58.3%           58.5%           58.5%
setup WNS, slow              0               0               0               0
worst setup slack, slow      +17.0 ps        +12.2 ps        +10.3 ps        +20.3 ps
hold slack, fast             (ideal)         +8.8 ps         +9.6 ps         +7.4 ps
out of a macro, slow         198.8 ps        145.4 ps        83.5 ps         124.8 ps
into a macro, slow           198.8 ps        185.3 ps        160.8 ps        184.3 ps
clock skew, slow             (ideal)         49.9 ps         (as tree)       57.6 ps
clock-pin slew, typical      (ideal)         46.4 ps         (as tree)       47.4 ps
SLVT share                   7.2%            5.9%            5.9%            6.0%
===========================  ==============  ==============  ==============  ==============

Figures up to global route use parasitics estimated by OpenROAD, and the last column the SPEF that OpenROAD's extractor wrote from the routed database, with the macro's typical view derated by 10%. Stage times on nine threads: synthesis 70 s, global placement 144 s, placement 53 s, clock tree 310 s, global route 254 s, detailed route 5,149 s, ECO 166 s, views 92 s, GDS 15 s.

Whole sign-off run
------------------

``make signoff-slice`` ran ``signoff run signoff/bsu_slice.toml`` on this database (runs/reports/bsu_slice_signoff.txt). Twenty-six checks pass, and slack fails on hold in shift mode::

    FAIL  slack        52 of 54 items passed, 213 s
            fail hold/shift/TT: -0.001561 ns (at least 0), mbist_mode to u_waiter_mem.u_macro/wdata_in[34]; 4 of 7609 endpoints miss, by 0.003953 ns in all
            fail hold/shift/FF: -0.014818 ns (at least 0), mbist_mode to u_waiter_mem.u_macro/wdata_in[34]; 24 of 7609 endpoints miss, by 0.1428 ns in all

Shift mode leaves ``mbist_mode`` free, and its path through the macro's test multiplexer into the data pins meets the macro's 50 ps hold too early (runs/reports/bsu_slice_shift_hold_ff.txt). The ECO stage, given shift mode as well, read no miss on these paths with its own extraction and repaired nothing. A version of the ECO that put two ``BUFx2`` behind the ``mbist_mode`` input, which is constant in every other mode, was tried and withdrawn. Its two new cells changed three nets::

    eco: 2 cells edited, 3 nets rerouted

but the router's first pass then went over the whole slice, as a fresh route does, and ended with 990 violations after 34 minutes on five threads::

    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0267] cpu time = 02:45:44, elapsed time = 00:34:11, memory = 8643.45 (MB), peak = 9867.94 (MB)

So any ECO on this slice costs a detailed route of the whole slice (86 minutes on nine threads for the first route), and this one was stopped in its second pass. The ECO stage is back to repairing only what the flow's own timing sees, the slice stays as routed in ``slice_route_2``, and the shift-mode hold miss stays listed in signoff/pending.

The flow missed these paths because of case analysis, not delay. ``read_mode`` (flow/modes.tcl) reads the next mode's SDC on top of the last, and ``read_sdc`` clears nothing. The shift SDC does not name ``mbist_mode``, so after the mbist mode it stays held at 1, and in the ECO's shift session no path from ``mbist_mode`` exists. A session on ``route.odb`` and ``route.spef`` with that case removed read the same path as sign-off, cell for cell, with the same clock arrival at the macro's ``wclk`` (226.2 ps) and the same 50 ps hold:

=====================  ==========  =======================  ======================
worst shift hold        sign-off    flow, after mbist        flow, mbist_mode free
=====================  ==========  =======================  ======================
FF                      -14.8 ps    +7.4 ps                  -15.6 ps
TT                      -1.6 ps     +14.3 ps                 -1.9 ps
SS                      +20.8 ps    +29.9 ps                 +19.1 ps
=====================  ==========  =======================  ======================

The 0.8 ps left at FF comes from the input delay's reference pin, which the flow picks with three corners loaded and sign-off with one. In that session ``repair_timing -hold`` put two buffers on the ``mbist_mode`` branch and read +7.4 ps at FF afterwards, without legalisation or routing. The fix, for the next build of both levels, is for ``read_mode`` to remove the mode ports' case values before it reads a mode, for the clock-tree and global-route stages to repair hold in shift mode too, and for the back-end stamps to hash flow/modes.tcl, which they do not yet, so that a change there reruns the stages that read it.

Repeatability
-------------

The clock-tree stage was run again three times on the same placement after the top-only changes to flow/cts.tcl, to show that the slice's result does not change. Two runs (nine threads and three threads) wrote a database with the same SHA-256 as the one routed in ``slice_route_2`` (``4f399d08...``). The third, on nine threads under make, differed in one line of its log and one instance::

    < [INFO DPL-0020] Mirrored 8028 instances
    > [INFO DPL-0020] Mirrored 8027 instances

So ``optimize_mirroring`` does not always repeat, even with the thread count fixed. The database from the matching runs was put back before global routing started again, since it is an output of the same script on the same input and the routed slice was built from it. The global-route stage had already started on the third run's database and rewritten its stamp; it was stopped, and its stamp was put back by hand to the earlier content and date, which name the matching database. Its database and the later stages were not changed, but two of its report files (groute_first_stage.txt and groute_mbist_stage.txt) are from the stopped run.

Shift mode timed with the mode ports cleared (slice_route_3)
------------------------------------------------------------

``read_mode`` now clears the case values of ``test_mode``, ``scan_en`` and ``mbist_mode`` before it reads a mode, the clock-tree and global-route stages repair hold in shift mode after the mbist mode, and the back-end stamps hash flow/modes.tcl. The slice was built again from synthesis on this machine by ``make bsu_slice-routed-views bsu_slice-gds`` (nine threads). The clock-tree stage found the paths that no stage had seen before::

    mode shift: 173 held gate enables cut
    [INFO RSZ-0046] Found 57 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -18.527 | -258.795 | u_waiter_mem.u_macro/wdata_in[34]
        final |       0 |       5 |            0 |    +0.0% |  10.009 |   0.000 | u_waiters.link_q[31][2]$_DFF_P_/SI

Global route left no overflow and no hold violation in any mode, the detailed route ended clean after 29 minutes, and the ECO found nothing to repair::

    before the ECO: setup 0 hold 0 slew 0 capacitance 0 mbist {setup 0 hold 0 slew 0 capacitance 0} shift {setup 0 hold 0 slew 0 capacitance 0}

The slice's whole run (``make signoff-slice RECORD=--record``, runs/reports/bsu_slice_signoff.txt) passes every check. It ran with the bench change of the same commit, which holds assertions off for the first eight clock edges (runs/top_route.rst, gate-level simulation), and with the two shift-hold pending rows removed::

    PASS  slack        54 of 54 items passed, 470 s
    SIGNOFF PASS bsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ==================  ==================
figure                  slice_route_2       slice_route_3
=====================  ==================  ==================
setup slack, SS         +21.0 ps            +24.8 ps
hold slack, all modes   -14.8 ps (shift)    +7.6 ps
cell area               3,146.6 um2         3,143.3 um2
wire length             120,407 um          120,149 um
workload power          22.48 mW            22.48 mW
verdict                 OPEN                PASS
=====================  ==================  ==================

Rebuilt with the test controls free in repair (slice_route_4)
-------------------------------------------------------------

The machine was new, so the slice was built again from synthesis by ``make bsu_slice-views bsu_slice-routed-views bsu_slice-gds THREADS_bsu_slice=8``. Two flow changes reach it: the flow frees ``mbist_mode`` along with ``scan_en`` and ``test_mode`` before repair (flow/common.tcl), and the slice's synthesis now reads only the files of its own hierarchy, so a change to the top's RTL no longer rebuilds it. Its RTL is unchanged. Global route left no overflow, the detailed route ended clean after 35 minutes at eight threads (load from other work was high), and the ECO found nothing to repair::

    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    before the ECO: setup 0 hold 0 slew 0 capacitance 0 mbist {setup 0 hold 0 slew 0 capacitance 0} shift {setup 0 hold 0 slew 0 capacitance 0}

The whole run (``make signoff-slice SIGNOFF_CORES=4 RECORD=--record``, runs/reports/bsu_slice_signoff.txt) passes every check, the locked outline goal among them::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS bsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first whole run of this database was started while the bench was being changed for the return buffer, and failed its bench, coverage, mutants and gatesim checks on a bench case that was then still being written. Its figures were taken out of runs/signoff.csv, and the run was repeated on the finished bench.

=====================  ==================  ==================
figure                  slice_route_3       slice_route_4
=====================  ==================  ==================
setup slack, SS         +24.8 ps            +18.7 ps
hold slack, all modes   +7.6 ps             +6.6 ps
cell area               3,143.3 um2         3,141.3 um2
wire length             120,149 um          120,430 um
workload power          22.48 mW            22.46 mW
release to wakeup       10 cycles           11 cycles (top's return buffer)
verdict                 PASS (27 checks)    PASS (28 checks)
=====================  ==================  ==================

Release 1.1 (slice_route_5)
---------------------------

The machine was new again, and release 1.1 rebuilt the slice from synthesis in a clean clone of commit 9381c91 with an empty build/ (``make signoff THREADS_bsu_slice=8 THREADS_bsu=10 SIGNOFF_CORES=10 THREADS=4 RECORD=--record``). Its RTL and flow are those of ``slice_route_4``. Global route left no overflow; the detailed route went from 6,158 violations to none in five passes (2,224 s at eight threads), and the ECO found nothing to repair::

    before the ECO: setup 0 hold 0 slew 0 capacitance 0 mbist {setup 0 hold 0 slew 0 capacitance 0} shift {setup 0 hold 0 slew 0 capacitance 0}
    eco: nothing to repair, the design is left unchanged

The whole run says (runs/reports/bsu_slice_signoff.txt)::

    SIGNOFF PASS bsu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clean clone, which has no copy of the locked limits beside it; ``signoff lock`` in the project compares them. The database is not the same as ``slice_route_4``'s (cell area 3,138.9 against 3,141.3 um2), as the earlier note on the tree stage's mirroring warned.

=====================  ==================  ==================
figure                  slice_route_4       slice_route_5
=====================  ==================  ==================
setup slack, SS         +18.7 ps            +20.8 ps
hold slack, all modes   +6.6 ps             +5.6 ps
cell area               3,141.3 um2         3,138.9 um2
wire length             120,430 um          119,620 um
workload power          22.46 mW            22.45 mW
verdict                 PASS (28 checks)    PASS (27 checks; lock not applicable)
=====================  ==================  ==================

Release 1.3 (slice_route_7)
---------------------------

The slice's RTL changed for the purge's pay-on (commits c1afcd1 and cc03e43). The first form recorded each waiter's paid units in its entry and carried them through S2, which took the scan netlist from 3,558.0 to 3,575.4 um2 and the derived outline from 72.144 to 72.576 um, so the die (7,093.6 um2) would have broken the 7,052 um2 goal. A trial synthesis of each form, ``make bsu_slice-floorplan`` into a scratch build (about 45 s each), gave:

=============================================  ===============  ==========
form                                            scan netlist     derived width
=============================================  ===============  ==========
6b27941 (release 1.2)                           3,558.0 um2      72.144 um
paid units in the entry, carried in S2          3,575.4 um2      72.576 um
paid units in S2's response data field          3,588.9 um2      72.576 um
WAIT's amount in the entry                      3,593.2 um2      72.576 um
part payment held in the word's surplus         3,525.1 um2      71.280 um
=============================================  ===============  ==========

The last form writes no waiter entry on a part payment, which is why it is smaller than release 1.2's. The outline is now fixed at its freeze size (72.144 by 97.74 um) in flow/bsu_slice_settings.tcl, so a netlist no longer moves it, and the floorplan stops if a netlist fills it beyond 52% (51.3% now).

A clean clone of cc03e43 with an empty build/ ran ``make -j2 gds THREADS_bsu_slice=10 THREADS_bsu=11 THREADS=4``. Global route estimated -4.6 ps at SS on ``rsp_accept[4]`` into ``u_output.marked_wakes_q[4]``; the detailed route took 1,725 s to reach no violations, and the ECO found nothing to repair::

    before the ECO: setup 0 hold 0 slew 0 capacitance 0 mbist {setup 0 hold 0 slew 0 capacitance 0} shift {setup 0 hold 0 slew 0 capacitance 0}
    eco: nothing to repair, the design is left unchanged

Signoff's whole run in the clone, fast-forwarded to 32df5af (bench cases only), said SIGNOFF PASS with 27 passed, and so did the same run after the clone was fast-forwarded to 397811d (two more bench cases), which is the recorded one (``make signoff-slice SIGNOFF_CORES=4 RECORD=--record``)::

    PASS  slack        54 of 54 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 1214 s
    SIGNOFF PASS bsu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone's runs/signoff.csv, which ``--record`` writes, was reset by mistake before it was copied, so the slice's rows of runs/signoff.csv were written from the figures of that run's report (build/signoff/bsu_slice/report.json), which the run marks as recorded.

=====================  ==================  ==================
figure                  slice_route_6       slice_route_7
=====================  ==================  ==================
setup slack, SS         +18.7 ps            +8.3 ps
hold slack, all modes   +6.6 ps             +3.6 ps
cell area               3,141.3 um2         3,118.4 um2
wire length             120,427 um          120,279 um
workload power          22.46 mW            22.52 mW
IR drop, VDD / VSS      0.63% / 0.65%       0.62% / 0.65%
verdict                 PASS (27 checks)    PASS (27 checks; lock not applicable)
=====================  ==================  ==================

Release 1.4
-----------

Release 1.4 changed only the top (runs/top_route.rst, Release 1.4). The slice's synthesis output at cd5e324 is byte-identical to release 1.3's, so ``slice_route_7`` was kept: its build folder was copied into the release clone, every stamp of its stages matched, and make ran none of them. Its whole run was made again at cd5e324 (``make signoff-slice SIGNOFF_CORES=4 RECORD=--record``), since the slice's bench now compiles the top's new request path: SIGNOFF PASS with 27 passed, and the same 17 figures in runs/signoff.csv (setup +8.3 ps, hold +3.6 ps). ``signoff run signoff/bsu_slice.toml --release`` at 380e9b0 said SIGNOFF PASS with 28 passed, its record check comparing those figures.

Rebuild on a new machine (slice_route_8)
----------------------------------------

The machine was new, so a clean checkout with an empty build folder ran ``make -j2 gds`` at the default thread counts (``THREADS_bsu_slice=9``, ``THREADS_bsu=12``) at commit 2463315, whose one flow change, to the top's ECO, does not reach the slice (and was taken out again, runs/top_route.rst), and the slice was laid out again from synthesis. Its RTL and flow are release 1.4's. Global route left no overflow and an estimated -3.5 ps at SS; the detailed route took 1,975 s and ended clean after seven iterations (5,810, 658, 328, 11, 1, 1 and 0 violations), and the ECO found nothing to repair::

    before the ECO: setup 0 hold 0 slew 0 capacitance 0 mbist {setup 0 hold 0 slew 0 capacitance 0} shift {setup 0 hold 0 slew 0 capacitance 0}
    eco: nothing to repair, the design is left unchanged

Its placement is not release 1.4's: the cell area is 3,119.0 um2 against 3,118.4 um2, and the wire 120,360 um against 120,279 um. Signoff's whole run at 2463315 (``make signoff-slice SIGNOFF_CORES=3 RECORD=--record``) said SIGNOFF PASS with 28 passed, and ``signoff run signoff/bsu_slice.toml --release`` in an ``--out`` folder of its own said SIGNOFF PASS with 29 passed, its record check finding every figure as recorded::

    PASS  slack        54 of 54 items passed, 473 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  mutants      2 of 2 items passed, 1262 s
    SIGNOFF PASS bsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.012156 ns (at least 0), rsp_accept[1] to u_output.marked_wakes_q[4]$_SDFF_PP0_/D
    hold/func/FF   0.005701 ns (at least 0), u_stage2.purge_index_q[0]$_DFF_P_/QN to u_sem_bank_0.u_macro/wen_in
    drop/VDD       0.61771 % (at most 1), 4.32 mV at u_waiter_mem.u_macro (67.424, 63.744)
    drop/VSS       0.65229 % (at most 1), 4.57 mV at u_waiter_mem.u_macro (67.424, 63.36)

=====================  ==================  ==================
figure                  slice_route_7       slice_route_8
=====================  ==================  ==================
setup slack, SS         +8.3 ps             +12.2 ps
hold slack, all modes   +3.6 ps             +5.7 ps
cell area               3,118.4 um2         3,119.0 um2
wire length             120,279 um          120,360 um
workload power          22.52 mW            22.52 mW
IR drop, VDD / VSS      0.62% / 0.65%       0.62% / 0.65%
verdict                 PASS (27 checks)    PASS (28 checks)
=====================  ==================  ==================
