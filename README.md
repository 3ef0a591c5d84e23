# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top (run `top_route_1`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices hold no rows. The routed slice (run `slice_route_2`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. RTL freeze is declared (doc/plan.rst, Floorplan), with the slice at 72.144 by 97.74 um and the top at 323.568 by 258.93 um. One RTL change was made after freeze, for the top's clock-tree report: the ingress ring's slots are written whenever a request arrives, so that their clock-gate enables no longer wait for `head_taken` (commit d4524d6). Bench, coverage and mutants pass on it (`signoff --only design,bench` and `--only lock,coverage,mutants` on that commit).

The slice is routed, has its GDS and hand-off views, and has had a whole `signoff run` (run `slice_route_2`, verdict OPEN). It misses one check, hold in shift mode at TT and FF, where `mbist_mode` reaches the waiter memory's data pins up to 14.8 ps short of the macro's 50 ps hold at FF. The other 26 checks pass, among them LVS, DRC, routing, IR drop (0.65%), power, gate-level simulation, equivalence, crossings, clocks and mutants. The cause of the miss is known: the flow's `read_mode` keeps the mbist mode's case value on `mbist_mode` when it reads shift mode, so no stage timed those paths (runs/slice_route.rst). The fix needs both levels built again and is not made yet, and the back-end stamps do not yet hash flow/modes.tcl, so a change there would not rerun the stages that read it.

The slice's whole run was repeated on the current RTL (runs/reports/bsu_slice_signoff.txt): OPEN, 26 checks pass and only the shift-mode hold rows stay open. The top's configuration now lists the scan it inserts, the inputs that the interface leaves unread and the three asynchronous inputs' synchronisers, and a run of structure, crossings, equiv and rtl alone on the routed top of `top_route_1` passed each of them apart from their stale pending rows, which are removed. The project's own checks ran to their end on the final databases of `top_route_1` and `slice_route_2` (runs/reports/own_checks_final.txt): seven pass, and flat timing (setup -77.3 ps at SS, hold -11.4 ps at FF) and core_clk skew (101.4 ps at SS) fail. The top's floorplan now leaves a 5.4 um strip above the north row, with the die widened to 330.48 by 264.33 um to stay 5:4; on it the global route's overflow fell from 4,757 to 280 (run `top_groute_5`), but its clock tree came out with 205.9 ps of skew and setup -154.2 ps at SS, not yet analysed, and it was not routed further. So the top's routed figures below still come from `top_route_1`, built on the earlier floorplan (commit 657cb31), and `make` on this commit rebuilds the top on the new floorplan.

The slice's database predates commit d4524d6. The flow changes since touch only the top's stages; `make` rebuilt nothing of the slice but its synthesis, whose netlist came out byte for byte the same.

The top was placed again on the changed RTL (run `top_place_8`) and its tree built with each clock gate brought to the balancing centre less its own branch (run `top_cts_4`): setup -27.7 ps at SS, only on the port budget of `reg_clk_en`, hold +5.8 ps at FF and register skew 45.8 ps at SS, with parasitics estimated from placement (runs/top_clock_tree.rst). The cause of the global route's overflow over the slices was found: with M7 as its top layer, FastRoute gave M7 no capacity over the slices. With M8 in its range at no capacity (flow/bsu_groute.tcl), the overflow fell from 57,156 to 4,757 (run `top_groute_4`); the stage's congestion report puts 4,940 of its 5,053 units sideways over the north slices, in routing cells without capacity, where NoC nets turn along a slice towards their pins, and the global route keeps them. The detailed route ran five iterations on it (run `top_route_1`) and left 1,645 violations, every one over the north slices, most of them NoC nets shorted on M6 against the slices' blockage and M6 supply pins where the global route's guides cross them; setup misses by 60.6 ps at SS (the port budget of `reg_clk_en`) and by up to 43.2 ps on clock-gate enables and ingress registers fed from `req_ready`, and hold by 11.4 ps at FF, with the router's extraction (runs/reports/top_route.txt). Its GDS is streamed. The top's first whole sign-off run (runs/reports/bsu_signoff.txt) passes 16 checks, among them design, bench, coverage, placement, grid, macros, power and mutants, and fails 13, each listed in signoff/pending: the router's violations over the north slices (routing, drc, lvs), slack, electrical, clocks and ir, gate-level simulation, and gaps in the top's sign-off configuration that this first run found (structure, equiv, rtl, crossings). The project's own checks were started on the final databases and stopped unfinished at the end of the session, so they have not run on final databases (on the clock-tree databases of `top_cts_2` and `slice_cts_2` flat timing and skew failed; runs/reports/own_checks_cts.txt).

Design review S6 is fixed: a slice's `purge_busy` now stays high until the responses it held at the end of its purge have left, and the bench's review run covers it with the test plan's cases. The open items are listed in signoff/pending.

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload` (slice whole run) |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 10 | bench `+test=latency`, which requires exactly 10 on every port pair |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack, routed | not negative | +21 ps at SS (func and mbist), +3.5 ns in shift | slice whole run, `slack` |
| slice hold slack, routed | not negative | +7.4 ps func at FF; -14.8 ps shift at FF (fails) | slice whole run, `slack`; runs/reports/bsu_slice_shift_hold_ff.txt |
| slice clock skew and clock-pin slew | 100 ps target; slew at most 60 ps at TT | 57.6 ps at SS; 28.1 ps | slice whole run, `clocks` |
| slack on macro paths, SS | at least 60 ps | 124.8 ps out of, 184.3 ps into a macro | run `slice_route_2` (the flow's extracted timing; the own check was not run on it) |
| SLVT share | at most 25% | 6.0% slice routed; 7.0% of both levels together at their clock trees | run `slice_route_2`; own check on runs `top_cts_2` and `slice_cts_2` (runs/reports/own_checks_cts.txt) |
| slice utilisation | 52% | 51.9% (72.144 by 97.74 um) | run `slice_place_5` |
| top outline | 5:4, channels at most 12 um | 323.568 by 258.93 um, 11.664 um | run `top_place_5`; own check on run `top_cts_2` |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -77.3 ps at SS, hold -11.4 ps at FF (fails) | own check on the final databases of runs `top_route_1` and `slice_route_2` (runs/reports/own_checks_final.txt) |
| core_clk skew, slice against top registers | at most 100 ps | 101.4 ps at SS, 81.8 ps at FF (fails) | the same own check run |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 784 | the same own check run |
| MBIST on the netlists of both levels | completes | 5,413 cycles | the same own check run |
| idle against full-load standard-cell power | at most 15% | 10.0% (4.409 of 44.297 mW) | the same own check run |
| slice IR drop | at most 1.0% | 0.65% | slice whole run, `ir` |
| slice power, workload | reported | 22.5 mW, 18.7 mW of it in the three macros | slice whole run, `power` |
| slice DRC, LVS, router checker | clean | clean | slice whole run, `drc`, `lvs`, `routing` |
| coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | `signoff --only lock,coverage,mutants` on the top at commit d4524d6 |
| mutants | 26 of 30, 14 of 20 in control | slice 29 and 19; top 29 and 20 | slice whole run; the same run on the top at commit d4524d6; survivors in tb/mutant_survivors.txt |
| top clock tree | built, setup and hold met | built; setup -27.7 ps at SS on the port budget of `reg_clk_en` alone, hold +5.8 ps at FF, register skew 45.8 ps at SS, clock-pin slew up to 78.5 ps at TT on seven pins (estimated) | run `top_cts_4` (runs/top_clock_tree.rst) |
| top global route | no overflow | 4,757, over the north slices; setup -75.5 ps at SS on the `reg_clk` gate's port budgets, -25.0 ps on slice-to-slice return paths, hold +0.9 ps at FF (estimated) | run `top_groute_4` (runs/top_route.rst) |
| top route, GDS, sign-off | routed clean and passing | routed with 1,645 router violations, all over the north slices (1,225 on M6); setup -60.6 ps at SS, hold -11.4 ps at FF, skew 93.2 ps at SS, clock-pin slew up to 88.4 ps at TT (router's extraction); GDS streamed; first whole sign-off run: structure, equiv, rtl, crossings, gatesim, electrical, slack, lvs, ir, routing and clocks fail (signoff/pending), and so do drc (8 rule items, all over the north slices) and levels; verdict SIGNOFF FAIL | run `top_route_1` (runs/top_route.rst) |

The slice's figures come from its whole sign-off run (`make signoff-slice`, run `slice_route_2`, with its verdict and failed items in runs/reports/bsu_slice_signoff.txt and its figures in runs/signoff.csv), last run on the tree of commit e6f2580. The top's come from the runs named in the table, built by `make` at commits d4524d6 to 81032f7 (runs/runs.csv), and from its first whole sign-off run on the routed top (`make signoff-top`, runs/reports/bsu_signoff.txt, figures in runs/signoff.csv). Coverage and the top's mutants come from `signoff` runs on commit d4524d6, and a clean clone of commit 81032f7 passed `.ci/run` with an empty HOME (5 passed, 0 failed). Each run that decided something has a record in runs/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model of the operations and the macro's behavioural model |
| tb/ | the self-checking top-level testbench and the notes on surviving mutants |
| murphi/ | Murphi models of the port protocol and of the slice pipeline |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, the settings of each level, and the make fragments of the back end, the own checks and the sign-off |
| signoff/ | sign-off configurations, the locked limits and the top's supply feed points (generated) |
| scripts/ | CI, the project's own checks and small generators |
| doc/ | plan, interface, port budgets, integration notes and design review |
| runs/ | table and records of the runs that decided something |
| tests/cases/ | inputs that the project's checks must reject |

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` package.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels, the slice's flow through global placement with its floorplan and constraint checks, and the early sign-off of both levels |
| `make place` | both levels through placement, in build/flow/ |
| `make gds` | both levels through clock tree, routing, ECO and GDS, with the slice's hand-off views |
| `make signoff` | both levels to GDS, `signoff run` of the slice and then of the top, and the project's own checks with their bad inputs (`RECORD=--record` writes runs/signoff.csv) |
| `make own-checks` | the project's own checks of the targets that `signoff` does not measure (flow/checks.mk) |
| `make model` | the Murphi models |
