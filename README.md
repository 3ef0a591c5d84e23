# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top of release 1.2 (run `top_route_13`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows, and the top's logic sits in the middle of the spine between the slice rows. The routed slice of the same release (run `slice_route_6`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. The current databases are those of release 1.2 (runs `slice_route_6` and `top_route_13`, commit d2743d7), built from a clean clone with an empty build/ by the steps of `make signoff` (runs/reports/release_1.2.txt; the clone was started at 994321a and fast-forwarded before the top's ECO, the commits between changing only flow/bsu_eco.tcl, signoff/pending and records). The slice says SIGNOFF PASS with 27 checks passed, and `signoff run --release` on it also says SIGNOFF PASS (28 passed). The top said SIGNOFF FAIL with 27 checks passed and slack alone failed: setup -3.8 ps at SS on 2 clock-gate enables from `u_slice_3`'s `req_ready`. The row `bsu:slack` was then added to signoff/pending, and the top's whole run, made again on the same databases (`make signoff-top`, recorded), says SIGNOFF OPEN with 27 passed and slack open. Hold (+5.9 ps at FF), electrical (no pin over the slew limit), ir (1.35% VDD, 1.20% VSS), routing, lvs, drc and clocks pass. Eight of the nine own checks pass on the final databases; flat timing fails on setup only (-9.7 ps at SS on the same path) and its hold passes (runs/reports/release_1.2.txt). Each of the nine bad inputs is rejected.

Since release 1.1 the top's ECO (flow/bsu_eco.tcl, runs/top_route.rst):

- takes up to four rounds, splits slow nets toward their far loads from ports too, and moves clock cells over 20 uW beside an M5 strap pair;
- leaves the input ports' nets untouched in its hold repair: the repair judged a port's net by its placement estimate after an edit that it took back (16.53 fF against the extraction's 7.21 fF), and so left `noc4_req_data[49]` at -5.5 ps in release 1.1's successor `top_route_10`;
- times the core clock's inputs with their minimum input delay 12 ps lower: the flat timing takes its reference register from the mean over both levels' registers, 11.4 ps earlier at FF than the top's own mean, and that offset was the cause of the flat hold misses on the NoC inputs.

Since release 1.2 the top's ECO (commits 9cd9d1d and 177ed05; runs/top_route.rst) also:

- times the functional mode with `test_mode`, `scan_en` and `mbist_mode` held at 0, as sign-off does, and frees them for `repair_design` alone, so that its setup repair and its count of misses no longer take in the scan-enable and `mbist_mode` paths that sign-off does not time; it sizes setup to a 20 ps margin (was 10);
- splits, before each round's repairs, every wire of over 30 ps on a path within the setup margin halfway toward its load on the path. The setup repair judges the nets of the cells that it edits on the placement estimate, and 71.2 ps of the failing path lay in one 121 um wire after `u_slice_3`'s `req_ready`, which saw 214 ps of slew.

Neither change is in a release, and neither has reached a whole recorded sign-off. Each was rebuilt by make in a clean clone with a copy of release 1.2's build/, so that only the top's ECO ran again. The first alone (run `top_route_14`) ended at -3.1 ps on the same endpoint in the flow's timing. With both (run `top_route_15`), the ECO stopped with DRT-1231 (a pin without an access point) in its second round's detailed route, after inserting 1,089 hold buffers, so **`make` at this commit is known to have stopped once at the top's ECO**, and the cause is not found. One round of the same ECO, run by hand on the third-round database of `top_route_14` (trial `top_route_16`), split that wire and needed no other setup edit. In signoff's unrecorded run of its result, every check passed (28) except slack, and slack failed only because the row `bsu:slack` then matched nothing: setup +5.3 ps at SS, hold +5.4 ps at FF; with the row taken out of a copy, `signoff run --only slack` said PASS. The own flat timing on it still fails setup by 0.9 ps at SS on the same path (was -9.7 ps), and skew passes at 82.7 ps (runs/reports/bsu_signoff_top_route_16_trial.txt, runs/top_route.rst). That database was made by hand and is not the project's.

Open, each in signoff/pending with its figure and cause:

- slack: setup -3.8 ps at SS in func and mbist on two clock-gate enables of the ports' request heads, a path that crosses the top in one cycle from a slice (575.8 ps from the slice's clock pin to `req_ready`, then the top's arbitration); the wire split above closed it in a trial by hand but not yet in a build by make;
- flat timing (own check): setup -9.7 ps at SS on the same path;
- the flow's own timing of release 1.2 frees the static test controls in the functional mode and reads setup misses at the scan-enable and `mbist_mode` pins that sign-off's modes do not time (the ECO at this commit holds them, the earlier stages still free them);
- the ECO's stop with DRT-1231 in run `top_route_15` (not in signoff/pending, since no sign-off ran on it).

Since release 1.2 the RTL has four mends (commits c1afcd1 and cc03e43). A purge now cancels a removed WAIT as a whole and pays what a queue's head had been paid on to the waiters behind it, the AXI ready outputs are low at every `reg_clk` edge at which `reg_rst_n` is low, the MBIST port lock is set by a core reset with `mbist_mode` high and from a run's start, and a core reset sampled at one edge no longer opens the links during the clear. The slice's outline is fixed at its freeze size. The layout figures below are release 1.2's, of the RTL before these mends, until the layout of the mended RTL is recorded.

Release 1.1 is commit 9381c91 (runs/reports/release_1.1.txt): its slice is the current one, and its top (`top_route_8`) said SIGNOFF OPEN with 25 checks passed and slack, electrical and ir open. Release 1.0 is commit 0dd8531, built in the same way (runs/reports/release_1.0.txt); its top said SIGNOFF OPEN with routing, lvs, clocks and electrical open. Release 1.1's slice is not byte-identical to release 1.0's (cell area 3,138.9 against 3,141.3 um2), so the slice's placement does not always repeat on a new machine.

The testbench drives every finding and test-plan entry of the two Murphi models and checks each outcome. The answers to the INIT and ARRIVE of finding 8, the GRANT of the surplus case and the five model covers are now judged from the timing seen at the ports, and each of these checks was made to fail once on a copy of the RTL or a changed stimulus (doc/plan.rst, Test plan). One weakness is left: the full walk queue of finding 9 is not checked, because it cannot be seen at the ports and sign-off rejects a bench that binds a probe into the design. The case checks instead that the RELEASEs are admitted as the wakeup FIFO's depth predicts.

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload` (both whole runs) |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 11 | bench `+test=latency`, which requires exactly the plan's 11 on every port pair |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack, routed | not negative | +18.7 ps at SS, worst of the three modes | slice whole run, `slack` |
| slice hold slack, routed | not negative | +6.6 ps, worst of the three modes | slice whole run, `slack` |
| slack on macro paths, SS | at least 60 ps | estimate: 193.5 ps into a macro, 106.5 ps out of one (slice alone), on the macro's typical view with the constraints' 10% derate, since `fakeregfile_128x64` has no slow or fast view | own check |
| SLVT share | at most 25% | 6.3% of both levels together | own check |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -9.7 ps at SS (fails); hold +0.2 ps at FF, +11.7 ps at SS | own check |
| core_clk skew, slice against top registers | at most 100 ps | 82.8 ps at SS, 64.6 ps at FF; the top's flow reads 57.5 ps at SS among its own registers | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,165 flip-flops on chains | own check |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles at the pins on the routed netlists of `top_route_13` and `slice_route_6`, and each of three stuck bits fails with only its macro's `MBIST_FAIL` bit; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 12.1% (5.935 of 49.083 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check |
| slice IR drop | at most 1.0% | 0.63% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.35% on VDD, 1.20% on VSS | top whole run, `ir` |
| power, workload | reported | slice 22.46 mW; top 194.45 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro) | both whole runs, `power` |
| DRC, LVS, router checker | clean | clean at both levels; the top's DRC in the deck's 184 windows | both whole runs |
| top setup and hold, routed | not negative | setup -3.8 ps at SS on 2 endpoints (open); hold +5.9 ps at FF | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | met; 43.9 ps at the slowest pin in the flow's timing | top whole run, `clocks` |
| top slew at SS | at most 320 ps | met, no pin over | top whole run, `electrical` |
| port groups of the top against their budgets | not negative | every group met: worst setup +13.7 ps at SS (`noc2` inputs), worst hold +7.4 ps at FF (`axi` inputs) | `make port-slack` |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches | top whole run |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | release 1.1 (`top_groute_12`): 1 overflow on M6 in the first route, none left to the detailed route, which ended clean; stage end setup +13.1 ps at SS on functional paths, hold +8.1 ps at FF (estimated) | run `top_groute_12` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks (lock not applicable in the clone) | slice whole run, runs/reports/release_1.2.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 pass; slack open (in signoff/pending; the first run, before the row, said SIGNOFF FAIL) | top whole run, runs/reports/release_1.2.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass, on the databases of `top_route_13` and `slice_route_6` | `make handoff` |

Every figure in the table comes from release 1.2 (commit d2743d7, runs `slice_route_6` and `top_route_13`, runs/reports/release_1.2.txt) except the bench figures, coverage, mutants and global route, which come from the whole runs named in their rows.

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
| doc/ | plan, interface, port budgets, integration notes, test document and design review |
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
| `make port-slack` | the worst setup and hold slack of each port group of the top on its final database, at SS and FF |
| `make handoff` | the hand-off views of both levels from their final databases into build/handoff/, each read back by a tool that uses it, with a manifest; `make handoff-bad` shows each read-back rejecting a damaged view |
| `make mbist-routed` | the bench's MBIST pass and forced-fault case on signoff's routed netlists of both levels, without cell delays (Verilator reads no SDF) |
| `make model` | the Murphi models |
