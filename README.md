# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top (run `top_route_7`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows, and the top's logic sits in the middle of the spine between the slice rows. The routed slice (run `slice_route_4`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. The current databases are those of runs `slice_route_4` and `top_route_7` (flow of commit e8816dd). On the tree of commit 3797fad the slice's whole run says SIGNOFF PASS with 28 checks passed (runs/reports/bsu_slice_signoff.txt). The top's recorded whole run passed 26 checks and failed on ir, which had no pending row (runs/reports/bsu_signoff.txt). With that row added, a repeat said SIGNOFF OPEN with 27 checks passed and ir, slack and electrical open (runs/reports/bsu_signoff_pending.txt). Routing, lvs, drc and clocks now pass at the top. Seven of the nine own checks pass on the final databases, and flat timing and core_clk skew fail (runs/reports/own_checks_final.txt). Each of the nine bad inputs is rejected.

`top_route_7` was built from the top's tree stage by `make bsu-gds THREADS_bsu=10` with four changes since release 1.0 (runs/top_route.rst):

- the tree stage spreads each clock gate's delay chain from its feed net's driver to the gate and moves far registers onto a nearer leaf or a copy of their leaf driver, whose net is named apart from the copy so that a SPEF reader keeps its parasitics;
- the top's global route has layer adjustments of its own (M2 0.7, M4 0.1, M6 0.05), since the slice's left the spine's horizontal layers short in its 0.57 um routing cells. The first route has no overflow (89 before), and the detailed route reached no violation in seven passes, so the NoC nets no longer run over the north slices' edges;
- repair_design aims 20% under the slew limit in the top's global-route and ECO stages, because it judges slew more kindly than the timer;
- the ECO legalises its edited cells with a site of room on each side, after a build that stopped with DRT-1231 on a register's scan pin.

Open, each in signoff/pending with its figure and cause:

- slack: setup -20.2 ps at SS on 13 endpoints, all from `u_slice_3`'s `req_ready` (579 ps after the slice's clock pin) through 16 to 23 levels of the ingress into clock gates' enables and ring registers. The ECO repairs setup by sizing alone. Hold is met (+1.0 ps at FF);
- electrical: 16 pins over the 320 ps slew limit at SS, worst 0.343 ns, the eight loads each of two wire buffers on nets of 88 um (116 pins in release 1.0);
- ir: 1.686% static drop on VDD against 1.5%, at a delay-chain buffer of a clock gate in the middle of the spine (1.47% in release 1.0 on the same grid). The cause was not analysed further;
- flat timing (own check): setup -33.2 ps at SS from the input `noc2_rsp_credit` into `g_port[2].u_egress.credits` and -28.4 ps on the `req_ready` path above, hold -3.9 ps at FF from the request crossbar into the slices' input registers;
- core_clk skew (own check): 109.6 ps at SS and 81.2 ps at FF against 100. The top's registers now arrive 49.3 ps earlier on average than the slices', because the routed tree is faster than the estimate that the tree stage balances against.

A removed WAIT's partly paid units are still not returned on a purge (doc/interface.rst, Purge), because the slice's RTL was not opened.

Release 1.0 is commit 0dd8531. It was built from a clean clone with an empty build/ by `make signoff THREADS_bsu_slice=8 THREADS_bsu=10 SIGNOFF_CORES=10 THREADS=4 RECORD=--record` (runs/reports/release_1.0.txt), and its databases were byte-identical to those of `slice_route_4` and `top_route_4`. Its slice said SIGNOFF PASS (27 checks, 28 under `--release`) and its top SIGNOFF OPEN with 24 checks passed and routing, lvs, clocks and electrical open. `top_route_7` has not been through such a clean build. A clean clone of commit 4f42543 rebuilt the slice in this way, and its tree stage mirrored one cell more than `slice_route_4`'s (DPL-0020, 8,037 against 8,036), so the slice's detailed placement does not always repeat. That build was stopped before its sign-off, since the bench changed after it.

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
| slack on macro paths, SS | at least 60 ps | 193.5 ps into a macro, 106.5 ps out of one (slice alone and flat) | own check |
| SLVT share | at most 25% | 6.4% of both levels together | own check |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -33.2 ps at SS, hold -3.9 ps at FF (fails) | own check |
| core_clk skew, slice against top registers | at most 100 ps | 109.6 ps at SS, 81.2 ps at FF (fails); the top's flow reads 71.3 ps at SS among its own registers | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,165 flip-flops on chains | own check |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles in the own check; the forced-fault run of `make mbist-routed` is release 1.0's; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 12.7% (6.292 of 49.447 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check |
| slice IR drop | at most 1.0% | 0.63% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.686% on VDD (open) | top whole run, `ir` |
| power, workload | reported | slice 22.46 mW; top 194.8 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro; doc/plan.rst, own checks) | both whole runs, `power` |
| DRC, LVS, router checker | clean | clean at both levels; the top's DRC in the deck's 184 windows | both whole runs |
| top setup and hold, routed | not negative | setup -20.2 ps at SS on 13 endpoints (open), hold +1.0 ps at FF | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | met; 39.7 ps at the slowest pin in the flow's timing | top whole run, `clocks` |
| top slew at SS | at most 320 ps | 16 pins over, worst 0.343 ns (open) | top whole run, `electrical` |
| port groups of the top against their budgets | not negative | every group met; worst setup +19.7 ps at SS (`d2d1` inputs), worst hold +5.3 ps at FF (`d2d1` inputs) | `make port-slack` on `top_route_4`, runs/reports/port_slack.txt |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches | top whole run (bench of commit 3797fad) |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | 0 at every route of the stage; functional setup +13.4 ps at SS, hold +7.4 ps at FF (estimated) | run `top_groute_11` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice whole run, runs/reports/bsu_slice_signoff.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 pass; slack, electrical, ir open | top whole run and its repeat, runs/reports/bsu_signoff.txt and bsu_signoff_pending.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass (release 1.0; not run on `top_route_7`) | `make handoff` |

The figures of both levels come from the whole runs and own checks on the final databases of `slice_route_4` (tree of commit 7948a02) and `top_route_7` (flow of commit e8816dd), run on the tree of commit 3797fad (runs/reports/bsu_slice_signoff.txt, bsu_signoff.txt, bsu_signoff_pending.txt and own_checks_final.txt), and their figures are in runs/signoff.csv. The port slack table (runs/reports/port_slack.txt) and the integration notes' insertion delay and skew are still those of `top_route_4`, and `make handoff`, `make mbist-routed` and `make port-slack` were not run on `top_route_7`. The stage runs are in runs/runs.csv, and each run that decided something has a record in runs/. A clean clone of commit 57c7351 passed `.ci/run` with an empty HOME (5 passed, 0 failed).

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
