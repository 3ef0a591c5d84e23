# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top (run `top_route_3`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows. The routed slice (run `slice_route_4`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. The slice is: its whole run on run `slice_route_4` says SIGNOFF PASS with all 28 checks passed, the locked outline goal among them. The top's whole run on run `top_route_3` says SIGNOFF FAIL. 22 checks pass (ir, power, gatesim, equiv, rtl, crossings, structure, bench, coverage, mutants, levels and goals among them), slack, clocks and electrical are open on their pending rows, and routing, drc and lvs fail on three nets that the detailed router left on M6 over the south edges of `u_slice_1` and `u_slice_2`, beside the channel between them. The run read the pending rows of the earlier top: ir failed only because its old row found nothing left to hold, and routing, drc and lvs had no row. With this run's rows written into signoff/pending, the same database says SIGNOFF OPEN, with 24 checks passed and routing, drc, lvs, slack, clocks and electrical open (runs/reports/bsu_signoff_pending.txt). The project's own checks pass on seven of nine targets, and flat timing and core_clk skew fail. Every own check rejected its bad input (`make own-checks-bad`; check-mbist-bad was run again alone, because its first run built the same simulation as `make own-checks` at the same time and stopped).

After RTL freeze the top's return crossbar was changed, for the timing of the earlier routed top (doc/design_review.rst, Review of the return buffer). Each slice's response now moves into a return-buffer entry at the top, and the ports are granted from the entries by a grant registered a cycle ahead, so no path runs from one slice through the top into another in one cycle. Release to wakeup became 11 cycles (limit 14), the throughput figures are unchanged, and the slice's RTL is unchanged. The top also got a new power grid (M7 over each slice from its origin, M8 1.8 um every 12.5 um, groups of three M9 straps under each bump column), an ECO that repairs hold, setup and slew on the routed database and sizes up slow clock leaves, and repair with `mbist_mode` free along with `scan_en` and `test_mode`. Both levels were built again from synthesis on this machine (runs/slice_route.rst, runs/top_route.rst).

Closed by this rebuild: the top's static drop (2.74% and 2.81% before, now 1.47% on VDD and 1.23% on VSS against 1.5%), the unbuffered `mbist_mode` net (1.277 ns of slew before), the slice-to-slice return path (the flat check's -53.3 ps) and the NoC input hold misses (-17.7 ps). Open, each in signoff/pending with its figure and cause:

- slack: setup -28.9 ps at SS on four endpoints from `u_slice_1`'s `rsp_valid` into `u_return_xbar.accept_q`, where a weak wire buffer at 142 ps of slew and the gate it drives take 238 ps; hold -36.4 ps at FF on seven ingress registers whose gated clock branches come late;
- clocks: 182.1 ps of clock-pin slew at TT on seven pins, after the ECO's detailed route reworked the whole top and left one register 60 um from the rest of its leaf;
- electrical: 137 pins over the slew limit at SS, worst 0.507 ns, not analysed;
- routing, drc and lvs: the three nets above (six router violations, one V6 spacing marker, one short);
- flat timing: setup -28.0 ps at SS on the same return path, hold -36.4 ps at FF and -1.6 ps at SS on the same ingress paths;
- core_clk skew: 102.9 ps at FF and 98.7 ps at SS against 100. The tree read 49.0 ps, and the gated branches of the ingress rings and the return buffer come late once routed, because the tree stage underestimates their wire.

The top's ECO reroutes the whole top in detailed routing, so its repairs, made on the router's extraction, did not hold (setup -6.6 ps at SS before it, -42.2 ps after on the flow's own extraction, mostly on `test_mode` paths that sign-off holds by case analysis). A removed WAIT's partly paid units are still not returned on a purge (doc/interface.rst, Purge), because the slice's RTL was not opened.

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
| SLVT share | at most 25% | 6.3% of both levels together | own check |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| outline (locked goals) | slice at most 7,052 um2, top at most 87,356 um2 | 7,051.4 and 87,355.8 um2 | both whole runs, `goals` |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -28.0 ps at SS, hold -36.4 ps at FF and -1.6 ps at SS (fails) | own check |
| core_clk skew, slice against top registers | at most 100 ps | 102.9 ps at FF, 98.7 ps at SS (fails) | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 923, 36,165 flip-flops on chains | own check |
| MBIST on the routed netlists of both levels | completes | 5,413 cycles; each of three stuck bits fails with only its macro's bit; no cell delays (Verilator reads no SDF) | own check and `make mbist-routed` |
| idle against full-load standard-cell power | at most 15% | 11.5% (5.571 of 48.635 mW of standard cells at TT, 400 idle and 500 full-load cycles at 1.25 ns, whole block; macros outside) | own check |
| slice IR drop | at most 1.0% | 0.63% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 1.47% VDD, 1.23% VSS | top whole run, `ir` |
| power, workload | reported | slice 22.46 mW; top 194 mW with its eight slices (signoff's figure, which adds the macros' Liberty power and 2 mW a macro; doc/plan.rst, own checks) | both whole runs, `power` |
| DRC, LVS, router checker | clean | slice clean; top one V6 marker, one short, six router violations (fails) | both whole runs |
| top setup and hold, routed | not negative | setup -28.9 ps at SS, hold -36.4 ps at FF (open) | top whole run, `slack` |
| top clock-pin slew | at most 60 ps at TT | 182.1 ps (open) | top whole run, `clocks` |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches | top whole run |
| mutants | 26 of 30, 14 of 20 in control | slice 30 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top global route | no overflow | 89; setup met, hold -3.7 ps at FF, skew 99.9 ps at SS (estimated) | run `top_groute_7` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; routing, drc, lvs fail; slack, clocks, electrical open. Repeated with this run's pending rows: SIGNOFF OPEN, 24 pass | top whole run; runs/reports/bsu_signoff_pending.txt |
| hand-off views | built and read back | 23 files, 12 read-backs pass | `make handoff` |

The slice's figures come from its whole run (`make signoff-slice SIGNOFF_CORES=4 RECORD=--record`, runs/reports/bsu_slice_signoff.txt) on run `slice_route_4`, and the top's from its whole run (`make signoff-top SIGNOFF_CORES=12 RECORD=--record`, runs/reports/bsu_signoff.txt) on run `top_route_3`, both on the tree of commit 7948a02; their figures are in runs/signoff.csv. The own checks ran as `make own-checks CHECKED_STAGE=final` and `make own-checks-bad` on those runs' outputs (runs/reports/own_checks_final.txt), and `make handoff` and `make mbist-routed` on the same databases and netlists. The stage runs are in runs/runs.csv, and each run that decided something has a record in runs/. A clean clone of commit 0d57bd7 passed `.ci/run` with an empty HOME (5 passed, 0 failed).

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
| `make handoff` | the hand-off views of both levels from their final databases into build/handoff/, each read back by a tool that uses it, with a manifest; `make handoff-bad` shows each read-back rejecting a damaged view |
| `make mbist-routed` | the bench's MBIST pass and forced-fault case on signoff's routed netlists of both levels, without cell delays (Verilator reads no SDF) |
| `make model` | the Murphi models |
