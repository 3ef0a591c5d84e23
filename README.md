# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top of release 1.1 (run `top_route_8`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows, and the top's logic sits in the middle of the spine between the slice rows. The routed slice of the same release (run `slice_route_5`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. The current databases are those of release 1.1, commit 9381c91, built from a clean clone with an empty build/ by `make signoff THREADS_bsu_slice=8 THREADS_bsu=10 SIGNOFF_CORES=10 THREADS=4 RECORD=--record` (runs `slice_route_5` and `top_route_8`, runs/reports/release_1.1.txt). Its slice says SIGNOFF PASS with 27 checks passed (the lock is not applicable in a clone; `signoff lock` in the project passes), runs/reports/bsu_slice_signoff.txt. Its top says SIGNOFF OPEN with 25 checks passed and slack, electrical and ir open, runs/reports/bsu_signoff.txt; routing, lvs, drc, clocks and the rest pass. Eight of the nine own checks pass on the final databases, core_clk skew among them for the first time, and flat timing fails (runs/reports/own_checks_final.txt). Each of the nine bad inputs is rejected.

Release 1.1 carries three changes to the top's flow since `top_route_7` (runs/top_route.rst):

- the tree stage adds the slices' clock pins' routed delay (24 ps, measured on `top_route_7`) to their estimated arrival, and spreads each gate's delay chain between its feed and the gate with none at the feed. The top's registers now come within the slices' spread (847.3 ps mean at SS against 830.5 to 860.5 ps), where they came 49.3 ps early before;
- the ECO splits each net that the extraction still reads over the slew limit, and whose loads' centre lies 30 um or more from its driver, with a repeater halfway;
- the ECO sizes setup to a 10 ps margin and keeps the buffers that it finds (a first build stopped with GRT-0703 while the resizer removed buffers on the routed nets).

Open, each in signoff/pending with its figure and cause:

- slack: setup -22.3 ps at SS on 6 endpoints, all from a slice's `req_ready` (601 ps after the slice's clock pin, with 181 ps of slew on its wire) through 18 to 22 levels of port 6's ingress into a clock gate's enable and ring registers. The ECO sizes setup alone, and its two rounds did not close this path; a third round closed it in a trial (below). Hold misses by 0.6 ps at FF on one NoC input bit (`noc4_req_data[49]`);
- electrical: 4 pins over the 320 ps slew limit at SS, worst 0.473 ns: a buffer 104 um from the driver of `slice_req_tag[32]`, whose other loads are near, so the halfway split passes the net over, and two hold buffers placed about 100 um from their `noc3` input ports. The ECO saw all four after its second round, and the third round of the trial below left them too (16 pins on `top_route_7`);
- ir: 1.540% static drop on VDD against 1.5%, at the clock buffer that feeds the gates' delay chains in the middle of the spine (1.686% on `top_route_7`; VSS 1.43%);
- flat timing (own check): setup -26.1 ps at SS on the `req_ready` path above and hold -1.8 ps at FF from `u_slice_5`'s response register into the return crossbar, whose clock comes 96 ps later; the top's own run does not see that skew through the slice's timing view.

Since release 1.1 the top's ECO asks for a third round (flow/bsu_eco.tcl). A trial of that round, run by hand with the flow's ECO script on `top_route_8`'s final database and signed off in a copy of the project without recording (trial `top_route_9`, runs/top_route.rst and runs/reports/bsu_signoff_round3_trial.txt), closed the top's slack: setup +18.2 ps at SS and hold +0.0 ps at FF in every mode, and flat setup is met, while flat hold (-1.7 ps at FF), the 4 slow pins and the 1.540% drop stay. These are trial figures, not the project's: make has not yet built the third round, so the current databases and every figure of the table remain release 1.1's.

A removed WAIT's partly paid units are still not returned on a purge (doc/interface.rst, Purge), because the slice's RTL was not opened.

Release 1.0 is commit 0dd8531, built in the same way (runs/reports/release_1.0.txt); its top said SIGNOFF OPEN with routing, lvs, clocks and electrical open. Release 1.1's slice is not byte-identical to release 1.0's (cell area 3,138.9 against 3,141.3 um2), so the slice's placement does not always repeat on a new machine.

The testbench drives every finding and test-plan entry of the two Murphi models and checks each outcome. The answers to the INIT and ARRIVE of finding 8, the GRANT of the surplus case and the five model covers are now judged from the timing seen at the ports, and each of these checks was made to fail once on a copy of the RTL or a changed stimulus (doc/plan.rst, Test plan). One weakness is left: the full walk queue of finding 9 is not checked, because it cannot be seen at the ports and sign-off rejects a bench that binds a probe into the design. The case checks instead that the RELEASEs are admitted as the wakeup FIFO's depth predicts.

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload` (both whole runs) |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 11 | bench `+test=latency`, which requires exactly the plan's 11 on every port pair |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack, routed | not negative | +20.8 ps at SS, worst of the three modes | slice whole run, `slack` |
| slice hold slack, routed | not negative | +5.6 ps, worst of the three modes | slice whole run, `slack` |
| slack on macro paths, SS | at least 60 ps | 189.7 ps into a macro, 130.7 ps out of one (slice alone and flat) | own check |
| SLVT share | at most 25% | 6.4% of both levels together | own check |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -26.1 ps at SS, hold -1.8 ps at FF (fails) | own check |
| core_clk skew, slice against top registers | at most 100 ps | 87.0 ps at SS, 62.3 ps at FF; the top's flow reads 55.4 ps at SS among its own registers | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,165 flip-flops on chains | own check |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles at the pins on the routed netlists of release 1.1, and each of three stuck bits fails with only its macro's `MBIST_FAIL` bit; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 12.9% (6.414 of 49.577 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check |
| slice IR drop | at most 1.0% | 0.63% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.540% on VDD (open), 1.43% on VSS | top whole run, `ir` |
| power, workload | reported | slice 22.45 mW; top 194.9 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro; doc/plan.rst, own checks) | both whole runs, `power` |
| DRC, LVS, router checker | clean | clean at both levels; the top's DRC in the deck's 184 windows | both whole runs |
| top setup and hold, routed | not negative | setup -22.3 ps at SS on 6 endpoints, hold -0.6 ps at FF on 1 endpoint (both open) | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | met; 37.4 ps at the slowest pin in the flow's timing | top whole run, `clocks` |
| top slew at SS | at most 320 ps | 4 pins over, worst 0.473 ns (open) | top whole run, `electrical` |
| port groups of the top against their budgets | not negative | every group's setup met, worst +19.9 ps at SS (`reg_clk_en`); hold met but for `noc4` inputs at -0.6 ps at FF (one bit), next worst +3.1 ps (`d2d0` inputs) | `make port-slack` on `top_route_8`, runs/reports/port_slack.txt |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches | top whole run |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | 1 overflow on M6 in the first route, none left to the detailed route, which ended clean; stage end setup +13.1 ps at SS on functional paths, hold +8.1 ps at FF (estimated) | run `top_groute_12` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone) | slice whole run, runs/reports/bsu_slice_signoff.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 pass; slack, electrical, ir open | top whole run, runs/reports/bsu_signoff.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass, on release 1.1's databases | `make handoff` |

The figures of both levels come from release 1.1 (commit 9381c91): the whole runs and own checks on the final databases of `slice_route_5` and `top_route_8` (runs/reports/release_1.1.txt, bsu_slice_signoff.txt, bsu_signoff.txt and own_checks_final.txt), and their figures are in runs/signoff.csv. `make port-slack`, `make handoff` and `make mbist-routed` ran in the project on the same databases. The stage runs are in runs/runs.csv, and each run that decided something has a record in runs/. Clean clones of commits d6fec04 and df44b29 passed `.ci/run` with an empty HOME (5 passed, 0 failed each); the commit after them changes only this README and the wording of signoff/pending.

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
