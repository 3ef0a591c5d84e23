# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top (run `top_route_4`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows, and the top's logic sits in the middle of the spine between the slice rows. The routed slice (run `slice_route_4`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

Release 1.0 is commit 0dd8531. It was built and signed off from a clean clone with an empty build/ by `make signoff THREADS_bsu_slice=8 THREADS_bsu=10 SIGNOFF_CORES=10 THREADS=4 RECORD=--record`, which took four hours (runs/reports/release_1.0.txt). Its final databases and netlists of both levels are byte-identical to those of runs `slice_route_4` and `top_route_4`, and the figures that its sign-off runs wrote to runs/signoff.csv equal the committed ones, so every figure below holds for release 1.0.

The design is not signed off. The slice's whole run says SIGNOFF PASS with 27 checks passed (runs/reports/release_1.0_bsu_slice_signoff.txt). In the clone its `lock` check had no locked limits beside it and said N/A, and `signoff lock` in the project passes. The top's whole run says SIGNOFF OPEN with 24 checks passed (slack, ir, power, drc, gatesim, equiv, rtl, crossings, structure, bench, coverage, mutants, levels and goals among them), and routing, lvs, clocks and electrical open on their pending rows (runs/reports/release_1.0_bsu_signoff.txt). Seven of the nine own checks pass on the final databases, and flat timing and core_clk skew fail (runs/reports/own_checks_final.txt). Each of the nine bad inputs is rejected. `signoff run --release` was not run at the top, because its whole run is not PASS.

`top_route_4` keeps the placement, clock tree and routes of `top_route_3` and runs the ECO of commit 8c96dfd on them. That ECO estimates the nets that it changes, repairs hold and then setup by sizing, keeps edited cells close to where the repair put them, and takes two rounds, the second judged on the first one's extraction (runs/top_route.rst, An ECO on estimates). In sign-off's timing of the top, setup is +3.9 ps at SS and hold +5.0 ps at FF, and the return path from `u_slice_1`'s `rsp_valid` into `u_return_xbar.accept_q` has +8.5 ps at SS. Open, each in signoff/pending with its figure and cause:

- routing and lvs: two nets that the detailed router left on M6 over the south edges of `u_slice_1` and `u_slice_2`, beside the channel between them, where the global route keeps 89 of overflow. A route to no overflow needs detours that break timing (runs/top_route.rst, Reroutes in a full grid), and a lower placement density made the congestion worse, so the fix lies in how the top's logic and the NoC nets meet in the middle of the spine;
- clocks: 149.0 ps of clock-pin slew at TT on seven ingress ring registers, which stand up to 61 um from their leaf driver;
- electrical: 116 pins over the slew limit at SS, worst 0.471 ns. 29 are far loads of one clock net that carries 77 gate delay chains over 113 by 55 um, 32 are loads of four wire buffers on nets of about 90 um, and the rest are single far loads of nets of 120 to 250 um;
- flat timing (own check): setup -8.5 ps at SS from `u_slice_1`'s `req_ready` into a clock gate's enable, and hold -9.0 ps at FF from `u_slice_5`'s `rsp_data` into `u_return_xbar.held_data`, whose clock comes 92 ps after the slice's. The top's own run meets both, so the difference lies in the slice's timing view against its flat netlist and in the skew;
- core_clk skew (own check): 102.8 ps at FF and 98.7 ps at SS against 100. The cause is the clock net of the gates' delay chains above, which arrives 68 ps later once routed than its estimate.

A removed WAIT's partly paid units are still not returned on a purge (doc/interface.rst, Purge), because the slice's RTL was not opened.

The top's tree stage has changed since release 1.0. flow/clock_balance.tcl now spreads each clock gate's delay chain from its feed net's driver to the gate, so that no clock net runs to every gate, and it moves a register that stands far from its leaf onto a nearer leaf behind the same gate, or onto a copy of its leaf driver. At global route this took the top's register skew from 99.9 to 56.9 ps at SS, hold from -3.7 to +1.1 ps at FF and the slowest clock pin from 61.2 to 46.5 ps at TT (runs `top_cts_8` and `top_groute_9`, run by hand on the placement of `top_route_4`). The stage's last incremental route left `scan_en`, which sign-off holds by case analysis, 62.4 ps late. Detailed routing, the ECO and sign-off have not been run on this tree, so every figure below still comes from release 1.0 (runs/top_route.rst, Gate chains spread from their feed). A detailed route of `top_groute_9`, run by hand, ended at 37 violations, all on NoC nets under the south edges of the north slices, where the routing miss of release 1.0 lies too. The top's global route now has layer adjustments of its own (M2 0.7, M4 0.1, M6 0.05), since the slice's left the spine's horizontal layers short by rounding in its small routing cells. On this tree its first route had no overflow (89 before), and the detailed route (`top_route_6`, `make bsu-gds THREADS_bsu=10`) reached 0 violations after five passes (runs/top_route.rst, Layer adjustments of the top's global route). Its ECO and sign-off are still to run.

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
| slack on macro paths, SS | at least 60 ps | 193.5 ps into a macro, 106.5 ps out of one (slice alone and flat) | own check (release 1.0) |
| SLVT share | at most 25% | 6.3% of both levels together | own check (release 1.0) |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -8.5 ps at SS, hold -9.0 ps at FF (fails) | own check (release 1.0) |
| core_clk skew, slice against top registers | at most 100 ps | 102.8 ps at FF, 98.7 ps at SS (fails); the top's flow reads 110.6 ps at SS | own check (release 1.0) |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,165 flip-flops on chains | own check (release 1.0) |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles; each of three stuck bits fails with only its macro's bit; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 11.5% (5.570 of 48.631 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check (release 1.0) |
| slice IR drop | at most 1.0% | 0.63% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.47% VDD, 1.23% VSS | top whole run, `ir` |
| power, workload | reported | slice 22.46 mW; top 194 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro; doc/plan.rst, own checks) | both whole runs, `power` |
| DRC, LVS, router checker | clean | slice clean; top DRC clean in the deck's windows, one short of VDD with two nets, six M6 shorts in the router's checker (open) | both whole runs |
| top setup and hold, routed | not negative | setup +3.9 ps at SS, hold +5.0 ps at FF, every mode | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | 149.0 ps on 7 of 7,381 pins (open) | top whole run, `clocks` |
| top slew at SS | at most 320 ps | 116 pins over, worst 0.471 ns (open) | top whole run, `electrical` |
| port groups of the top against their budgets | not negative | every group met; worst setup +19.7 ps at SS (`d2d1` inputs), worst hold +5.3 ps at FF (`d2d1` inputs) | `make port-slack`, runs/reports/port_slack.txt |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches | top whole run |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | 89; setup met, hold -3.7 ps at FF, skew 99.9 ps at SS (estimated) | run `top_groute_7` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 under `--release` | slice whole run of release 1.0, runs/reports/release_1.0_bsu_slice_signoff.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 pass; routing, lvs, clocks, electrical open | top whole run of release 1.0, runs/reports/release_1.0_bsu_signoff.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass | `make handoff` |

The figures of both levels come from the whole runs and own checks of release 1.0 (commit 0dd8531, runs/reports/release_1.0.txt, release_1.0_bsu_slice_signoff.txt, release_1.0_bsu_signoff.txt and own_checks_final.txt), whose databases are those of runs `slice_route_4` (tree of commit 7948a02) and `top_route_4` (the ECO of commit 8c96dfd on the placement, tree and route of `top_route_3`, commit 7948a02); their figures are in runs/signoff.csv. After the release, `signoff run --release` of the slice said SIGNOFF PASS with 28 checks passed (runs/reports/release_1.0_bsu_slice_release.txt), and `make mbist-routed` and `make handoff` ran in the release's clone. The port slack table is `make port-slack` on `top_route_4`. The stage runs are in runs/runs.csv, and each run that decided something has a record in runs/. A clean clone of commit 53b318f passed `.ci/run` with an empty HOME (5 passed, 0 failed).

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
