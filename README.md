# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top of release 1.3 (run `top_route_17`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows, and the top's logic sits in the middle of the spine between the slice rows. The routed slice of the same release (run `slice_route_7`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. The current databases are those of release 1.3 (runs `slice_route_7` and `top_route_17`), built from a clean clone with an empty build/ by `make -j2 gds` at commit cc03e43 and signed off in the same clone, fast-forwarded to 397811d for the slice's whole run and to 3d376bc for the top's recorded run and the own checks (runs/reports/release_1.3.txt; the commits after cc03e43 change the bench, documents, records and sign-off configuration only, so no stage of the layout ran again). Release 1.3 lays out four RTL mends made since release 1.2 (commits c1afcd1 and cc03e43):

- a purge cancels a removed WAIT as a whole: what a queue's head has been paid, by releases or by the count that it found when it parked, is held in the word's surplus, the removed waiter's whole amount returns to the count, and the scan pays the surplus on to the waiters behind it in queue order (doc/interface.rst, Purge);
- `axi_awready`, `axi_wready` and `axi_arready` are low at every `reg_clk` edge at which `reg_rst_n` is low, since the pin gates them as well as its synchronised copy;
- the MBIST port lock is set by every core reset with `mbist_mode` high and from the start of a run, and cleared only by a core reset with `mbist_mode` low;
- the link control ignores the slices' cleared flags for two cycles after a core reset, so a reset sampled at one edge no longer opens the links during the clear.

The slice's outline is fixed at its freeze size (72.144 by 97.74 um), which the mended netlist fills to 51.3%. The slice says SIGNOFF PASS with 27 checks passed. The top's first whole run said SIGNOFF FAIL with 25 passed: crossings failed on the new path from `reg_rst_n` into the AXI handshake registers, which is now listed in signoff/bsu.toml with its reason (signoff prints it as not verified), ir failed at 1.60% on VDD and 1.50% on VSS, and slack was open. The whole run made again after that (`signoff run signoff/bsu.toml --record` with an `--out` of its own, at commit 3d376bc with the rows of ir and of the new slack figure in signoff/pending) says SIGNOFF OPEN with 26 passed and ir and slack open (runs/reports/release_1.3.txt). Hold (+4.7 ps at FF), electrical, clocks, routing, lvs, drc, gatesim, coverage and mutants pass. Eight of the nine own checks pass on the final databases (skew 86.6 ps at SS, idle power 14.9% against its 15% limit); flat timing fails on setup (-19.8 ps at SS on the path that sign-off misses) and on hold (-0.7 ps at FF, two slice input registers behind the request crossbar). Each of the nine bad inputs is rejected.

Open, each in signoff/pending with its figure and cause:

- slack: setup -18.0 ps at SS in func and mbist on one request head's clock-gate enable, from `u_slice_3`'s registered `req_ready` through the top's request arbitration in one cycle; the ECO sizes setup only and ended each of its four rounds on this endpoint, and the path has missed in every release since 1.1, so the fix is an RTL change (a registered grant or an earlier clock-gate enable), which was not made;
- ir: 1.6017% on VDD and 1.5004% on VSS (limit 1.5%) at two clock buffers of gated trees in the spine's middle; the cause was not analysed;
- flat timing (own check): setup -19.8 ps at SS on the same path, and hold -0.7 ps at FF from the request crossbar into two of `u_slice_6`'s input registers, which the top's run through the slice's timing view reads as met;
- the flow's own timing before the ECO frees the static test controls in the functional mode and reads setup misses at the scan-enable and `mbist_mode` pins that sign-off's modes do not time (the ECO holds them).

Release 1.2 is commit d2743d7 (runs/reports/release_1.2.txt): its slice said SIGNOFF PASS, and its top SIGNOFF OPEN with setup -3.8 ps at SS open. Release 1.1 is commit 9381c91 and release 1.0 commit 0dd8531 (runs/reports/release_1.1.txt, release_1.0.txt). The slice's placement does not always repeat on a new machine, so a rebuild of the same commit can differ in its last picoseconds.

The testbench drives every finding and test-plan entry of the two Murphi models and checks each outcome. The answers to the INIT and ARRIVE of finding 8, the GRANT of the surplus case and the five model covers are now judged from the timing seen at the ports, and each of these checks was made to fail once on a copy of the RTL or a changed stimulus (doc/plan.rst, Test plan). One weakness is left: the full walk queue of finding 9 is not checked, because it cannot be seen at the ports and sign-off rejects a bench that binds a probe into the design. The case checks instead that the RELEASEs are admitted as the wakeup FIFO's depth predicts. The four RTL mends of release 1.3 each have cases that failed on the RTL before them and pass now: the purge's pay-on (`+test=review`, and `+test=latency` with the wakeup FIFO full during the purge), the readies during a register reset and a core reset sampled at one edge (`+test=resets`), and the port lock after a core reset with `mbist_mode` high, at power-up and after a run stopped in its first cycles (`+test=mbist`). Two weaknesses of these are left: the power-up case cannot show the value with which an unreset lock powers up, because the testbench starts every register at zero, and the reference model purges one port at a time, so a purge of two ports at once that pays one port's waiter from the other's head is not modelled. Signoff's mutants leave top mutants 17, 25 and 109 and slice mutants 0, 97 and 110 alive, and tb/mutant_survivors.txt gives for each the reason that no port can show it (reasoning, not simulation).

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload` (both whole runs) |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 11 | bench `+test=latency`, which requires exactly the plan's 11 on every port pair |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack, routed | not negative | +8.3 ps at SS, worst of the three modes | slice whole run, `slack` |
| slice hold slack, routed | not negative | +3.6 ps, worst of the three modes | slice whole run, `slack` |
| slack on macro paths, SS | at least 60 ps | estimate: 156.7 ps into a macro, 138.1 ps out of one (slice alone), on the macro's typical view with the constraints' 10% derate, since `fakeregfile_128x64` has no slow or fast view | own check |
| SLVT share | at most 25% | 7.8% of both levels together | own check |
| slice utilisation | 52% | 51.3% of the outline fixed at freeze (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -19.8 ps at SS and hold -0.7 ps at FF (fails); hold +16.1 ps at SS | own check |
| core_clk skew, slice against top registers | at most 100 ps | 86.6 ps at SS | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,174 flip-flops on chains | own check |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles at the pins on the routed netlists of `top_route_17` and `slice_route_7`, and each of three stuck bits fails with only its macro's `MBIST_FAIL` bit; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 14.9% (7.553 of 50.698 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check |
| slice IR drop | at most 1.0% | 0.62% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.60% on VDD, 1.50% on VSS (fails, open) | top whole run, `ir` |
| power, workload | reported | slice 22.52 mW; top 196.60 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro) | both whole runs, `power` |
| DRC, LVS, router checker | clean | clean at both levels; the top's DRC in the deck's 184 windows | both whole runs |
| top setup and hold, routed | not negative | setup -18.0 ps at SS on 1 endpoint (open); hold +4.7 ps at FF | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | met; 39.5 ps at the slowest pin | top whole run, `clocks` |
| top slew at SS | at most 320 ps | met, no pin over (worst 295.8 ps) | top whole run, `electrical` |
| port groups of the top against their budgets | not negative | every group met: worst setup +28.9 ps at SS (`d2d1` inputs), worst hold +5.2 ps at FF (`axi` inputs) | `make port-slack` |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches; slice 99.6% lines, 99.2% branches | both whole runs |
| mutants | 26 of 30, 14 of 20 in control | slice 29 and 18; top 28 and 19 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | release 1.3 (`top_route_17`): no overflow; stage end setup +9.4 ps at SS on the first functional path (-62.8 ps on `mbist_mode` paths that sign-off does not time), hold -4.2 ps at FF, both estimated before the detailed route and the ECO | run `top_route_17` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone) | slice whole run, runs/reports/release_1.3.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 pass; ir and slack open (in signoff/pending; the first run, before the crossing was listed and the rows were written, said SIGNOFF FAIL with 25) | top whole run, runs/reports/release_1.3.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass, on the databases of `top_route_17` and `slice_route_7` | `make handoff` |

Every figure in the table comes from release 1.3 (runs `slice_route_7` and `top_route_17`, runs/reports/release_1.3.txt, commits as given there). The bench figures are the same in every whole run of both levels.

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
