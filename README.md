# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top of run `top_route_10` (the ECO of commit d223f65 rerun on release 1.1's routed database), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows, and the top's logic sits in the middle of the spine between the slice rows. The routed slice of the same release (run `slice_route_5`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. The current databases are those of the slice of release 1.1 (run `slice_route_5`, commit 9381c91, built from a clean clone with an empty build/) and of the top's run `top_route_10`: release 1.1's routed top, on which `make bsu-gds THREADS_bsu=10` reran only the top's ECO with the rules of commit d223f65. A clean `make signoff` of that commit from an empty build/ has not been run. The slice says SIGNOFF PASS with 27 checks passed (the lock is not applicable in a clone; `signoff lock` in the project passes), runs/reports/bsu_slice_signoff.txt. The top says SIGNOFF OPEN with 27 checks passed and slack and electrical open (`make signoff-top SIGNOFF_CORES=9 RECORD=--record`, runs/reports/bsu_signoff.txt); ir now passes, and routing, lvs, drc, clocks and the rest pass. Eight of the nine own checks pass on the final databases, and flat timing fails (runs/reports/own_checks_final.txt). Each of the nine bad inputs is rejected.

The top's ECO changed in four ways since release 1.1 (flow/bsu_eco.tcl, runs/top_route.rst):

- it takes three rounds, each judged on the extraction of the last;
- it splits each net that the extraction reads over the slew limit toward its far loads alone, from halfway between the driver and them, and takes input ports as drivers; release 1.1's rule had missed `slice_req_tag[32]` by its escaped name in the database and had skipped port nets;
- in its first round it moves each clock cell that draws over 20 uW at typical, and lies more than 1 um from an M5 strap pair, to a free place within 1 um of one: three cells moved, `clkbuf_1_1_0_core_clk_regs`, release 1.1's IR hotspot, among them;
- it takes the slices' early cell delays at 0.867 in place of 0.95, since the top's run read the clock-to-output of a slice's response register 19.4 ps later than the flat timing, and its hold repair could not see the flat miss.

Open, each in signoff/pending with its figure and cause:

- slack: hold -5.5 ps at FF on one NoC input bit (`noc4_req_data[49]`), whose input delay is referenced to a register clocked 65 ps ahead of the capturing one; the third round repaired it to its 5 ps margin on the second round's extraction, and its own route left it short. Setup passes in every mode (+4.4 ps at SS; -22.3 ps on release 1.1);
- electrical: 1 pin over the 320 ps slew limit at SS, 0.328 ns at a hold buffer on `noc5_req_data[32]` about 100 um from its port, which the ECO saw only after its last round (4 pins, worst 0.473 ns, on release 1.1);
- flat timing (own check): hold -16.9 ps at FF and -4.7 ps at SS on NoC request inputs, and setup -2.2 ps at SS from a slice's `req_ready` into port 6's ingress. The flat timing starts those inputs from a reference clock 11.4 ps earlier than sign-off's for the same pin, which was not analysed. The slice-to-crossbar hold path of release 1.1 is no longer among the misses;
- the flow's own final timing reads -22.3 ps of setup on the `mbist_mode` input's paths to three slices, which sign-off's modes hold constant and a one-corner session on the same database reads at +916.6 ps; the cause of the difference was not found.

Since `top_route_10` the top's ECO allows a fourth round (flow/bsu_eco.tcl). A trial of that round, run by hand with the flow's ECO script on `top_route_10`'s final database and signed off in a copy of the project without recording (trial `top_route_11`, runs/top_route.rst and runs/reports/bsu_signoff_round4_trial.txt), split the last slow net, and sign-off read no pin over the slew limit; the hold miss on `noc4_req_data[49]` stayed at -5.5 ps. These are trial figures: make has not built four rounds, so the current databases and the table remain `top_route_10`'s.

A removed WAIT's partly paid units are still not returned on a purge (doc/interface.rst, Purge), because the slice's RTL was not opened.

Release 1.1 is commit 9381c91 (runs/reports/release_1.1.txt): its slice is the current one, and its top (`top_route_8`) said SIGNOFF OPEN with 25 checks passed and slack, electrical and ir open. Release 1.0 is commit 0dd8531, built in the same way (runs/reports/release_1.0.txt); its top said SIGNOFF OPEN with routing, lvs, clocks and electrical open. Release 1.1's slice is not byte-identical to release 1.0's (cell area 3,138.9 against 3,141.3 um2), so the slice's placement does not always repeat on a new machine.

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
| SLVT share | at most 25% | 6.3% of both levels together | own check |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -2.2 ps at SS; hold -16.9 ps at FF and -4.7 ps at SS on NoC inputs (fails) | own check |
| core_clk skew, slice against top registers | at most 100 ps | 89.1 ps at SS, 67.0 ps at FF; the top's flow reads 59.6 ps at SS among its own registers | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,165 flip-flops on chains | own check |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles at the pins on the routed netlists of `top_route_10` and `slice_route_5`, and each of three stuck bits fails with only its macro's `MBIST_FAIL` bit; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 13.0% (6.432 of 49.663 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check |
| slice IR drop | at most 1.0% | 0.63% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.46% on VDD, 1.44% on VSS | top whole run, `ir` |
| power, workload | reported | slice 22.45 mW; top 195.0 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro; doc/plan.rst, own checks) | both whole runs, `power` |
| DRC, LVS, router checker | clean | clean at both levels; the top's DRC in the deck's 184 windows | both whole runs |
| top setup and hold, routed | not negative | setup +4.4 ps at SS; hold -5.5 ps at FF on 1 endpoint (open) | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | met; 37.3 ps at the slowest pin in the flow's timing | top whole run, `clocks` |
| top slew at SS | at most 320 ps | 1 pin over, 0.328 ns (open) | top whole run, `electrical` |
| port groups of the top against their budgets | not negative | every group's setup met, worst +20.1 ps at SS (`reg_clk_en`); hold met but for `noc4` inputs at -5.5 ps at FF (one bit), next worst +6.1 ps (`noc0` inputs) | `make port-slack` on `top_route_10`, runs/reports/port_slack.txt |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches | top whole run |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | 1 overflow on M6 in the first route, none left to the detailed route, which ended clean; stage end setup +13.1 ps at SS on functional paths, hold +8.1 ps at FF (estimated) | run `top_groute_12` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock not applicable in the clone) | slice whole run, runs/reports/bsu_slice_signoff.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 pass; slack, electrical open | top whole run, runs/reports/bsu_signoff.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass, on the databases of `top_route_10` and `slice_route_5` | `make handoff` |

The slice's figures come from release 1.1 (commit 9381c91, run `slice_route_5`, runs/reports/release_1.1.txt and bsu_slice_signoff.txt). The top's figures come from run `top_route_10`, built by make in the project on release 1.1's routed top with the flow of commit d223f65 (the ECO alone reran), and from the recorded whole run and own checks on it (runs/reports/bsu_signoff.txt and own_checks_final.txt); the figures are in runs/signoff.csv. `make port-slack`, `make handoff` and `make mbist-routed` ran in the project on the same databases. The stage runs are in runs/runs.csv, and each run that decided something has a record in runs/. A clean clone of commit 93e0ada, which brought these figures, passed `.ci/run` with an empty HOME (5 passed, 0 failed); the commits after it change the ECO's round limit, the run records and this README.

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
