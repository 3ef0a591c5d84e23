# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![top](doc/images/bsu.png)

The routed top (run `top_route_2`), around the routed slice's abstract, with its eight slices (blue), flip-flops (orange), clock gates (red), tap and filler cells (light grey) and other cells (grey), drawn by scripts/layout_picture.py as `make pictures SLICE_PICTURE_STAGE=final TOP_PICTURE_STAGE=final` runs it. The channels between slices and the strip above the north row hold no rows. The routed slice (run `slice_route_3`) is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

This commit changes the top's return crossbar after RTL freeze (doc/design_review.rst, Review of the return buffer): each slice's response now moves into a return-buffer entry at the top, and the ports are granted from the entries by a registered grant, so no path runs from one slice through the top into another in one cycle. Release to wakeup becomes 11 cycles (limit 14). It also changes the top's power grid, ECO and test-control repair. Both levels are being rebuilt on this flow; until their runs are recorded, the figures below come from the earlier runs named with them, made on the RTL and flow before this change.

The design is not signed off. RTL freeze is declared (doc/plan.rst, Floorplan), with the slice at 72.144 by 97.74 um; the top, 323.568 by 258.93 um at freeze, is now 330.48 by 264.33 um with the strip above its north row. One RTL change was made after freeze, for the top's clock-tree report: the ingress ring's slots are written whenever a request arrives, so that their clock-gate enables no longer wait for `head_taken` (commit d4524d6).

Both levels were built from synthesis to GDS on this machine by `make` on the flow of this commit, the slice first (runs `slice_cts_3` to `slice_route_3`) and then the top on the routed slice's views (runs `top_place_10` to `top_route_2`).

The slice is signed off: its whole run (`make signoff-slice`, runs/reports/bsu_slice_signoff.txt) says SIGNOFF PASS with all 27 checks passed. The shift-mode hold miss of the earlier slice is closed, because the flow now clears the mode ports' case values before it reads a mode and repairs hold in shift mode at the clock-tree and global-route stages (runs/slice_route.rst).

The top is routed with no router violation and streamed to GDS. Its whole run (`make signoff-top`, runs/reports/bsu_signoff.txt) says SIGNOFF OPEN: 25 checks pass, among them routing, drc, lvs, gatesim, levels, structure, equiv, rtl, crossings, coverage and mutants, and four stay open, each in signoff/pending with its figure and cause:

- slack: setup -34.0 ps at SS on 14 endpoints of the return arbitration fed from u_slice_3's `rsp_valid`, and hold -17.7 ps at FF on 72 NoC request inputs into the ingress registers;
- clocks: 66.5 ps of clock-pin slew at TT on two register pins, against 60;
- electrical: 127 pins over the slew limit at SS, the worst 1.277 ns on the unbuffered `mbist_mode` net, which the flow never repairs because `mbist_mode` is held by case analysis in both modes in which it repairs nets;
- ir: static drop 2.74% on VDD and 2.81% on VSS against 1.5%. A side model found the drop in the M8 and M9 mesh and in the slices' M6 between their pins and the nearest M7 strap, and a grid change that brings it to 0.56% on the slices; it is not yet in the flow (runs/top_route.rst, Static drop).

The project's own checks ran on the final databases of `top_route_2` and `slice_route_3` (runs/reports/own_checks_final.txt): eight of nine pass, among them core_clk skew (86.1 ps at SS, limit 100), macro slack (118.1 ps), SLVT share (6.7%), scan shift of all 56 chains, MBIST on the netlists (5,413 cycles) and idle power (11.8%), and flat timing fails with setup -53.3 ps at SS and hold -18.6 ps at FF, on the same paths as the top's own slack misses. Every own check rejected its bad input (`make own-checks-bad`, same file).

The top's tree now takes its leaf delay ahead of each leaf's driver and 150 ps ahead of the `reg_clk` gate, which took the setup miss after global route from -154.2 ps to none and the skew from 244.3 to 88.8 ps (runs/top_route.rst). Design review S6 is fixed, and the open items are listed in signoff/pending.

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload` (both whole runs) |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 11 | bench `+test=latency`, which requires exactly the plan's 11 on every port pair (this commit's bench) |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack, routed | not negative | +24.8 ps at SS, worst of the three modes | slice whole run, `slack` |
| slice hold slack, routed | not negative | +7.6 ps, worst of the three modes, at FF | slice whole run, `slack` |
| slice clock port skew and clock-pin slew | skew within half the port budget; slew at most 60 ps at TT | 26.1 ps at SS; 27.3 ps | slice whole run, `clocks` |
| slack on macro paths, SS | at least 60 ps | 118.1 ps out of a macro (own check); 184.4 ps into one (the flow's extracted timing) | own check on `slice_route_3`; run `slice_route_3` |
| SLVT share | at most 25% | 6.7% of both levels together | own check |
| slice utilisation | 52% | 51.8% (72.144 by 97.74 um) | own check |
| top outline | 5:4, channels at most 12 um | 330.48 by 264.33 um (aspect 0.7998), channels 11.664 um | own check |
| flat timing across both levels, SS and FF | setup and hold not negative | setup -53.3 ps at SS (func and mbist), hold -18.6 ps at FF (func and shift) (fails) | own check |
| core_clk skew, slice against top registers | at most 100 ps | 86.1 ps at SS | own check |
| scan shift through every chain | 56 chains, none over 1,000 | 56 of 56 shift, longest 784, 35,053 flip-flops on chains | own check |
| MBIST on the netlists of both levels | completes | 5,413 cycles | own check |
| idle against full-load standard-cell power | at most 15% | 11.8% (5.501 of 46.712 mW) | own check |
| slice IR drop | at most 1.0% | 0.62% VDD, 0.65% VSS | slice whole run, `ir` |
| top IR drop | at most 1.5% | 2.74% VDD, 2.81% VSS (fails) | top whole run, `ir` |
| power, workload | reported | slice 22.48 mW; top 192.2 mW with its eight slices | both whole runs, `power` |
| DRC, LVS, router checker | clean | clean at both levels | both whole runs, `drc`, `lvs`, `routing` |
| coverage | 90% of lines and branches | top 99.8% lines, 99.3% branches; slice 99.6% and 99.2% | both whole runs |
| mutants | 26 of 30, 14 of 20 in control | slice 29 and 19; top 29 and 20 | both whole runs; survivors in tb/mutant_survivors.txt |
| top clock tree | built, setup and hold met | setup met (worst +2.2 ps at SS), hold +7.0 ps, register skew 47.5 ps at SS, clock-pin slew 54.8 ps at TT (estimated) | run `top_cts_6` (runs/top_route.rst) |
| top global route | no overflow | 156; setup met (worst +9.5 ps), hold -18.8 ps at FF on one scan path, skew 88.8 ps (estimated) | run `top_groute_6` |
| top route and GDS | routed clean | no router violation; setup -34.0 ps at SS, hold -18.3 ps at FF (router's extraction); GDS streamed | run `top_route_2` (runs/reports/top_route.txt) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack, clocks, electrical and ir open (signoff/pending) | top whole run |

The slice's figures come from its whole run (`make signoff-slice SIGNOFF_CORES=5 RECORD=--record`) on run `slice_route_3`, on the tree of commit 9819a6e with the changes that commit 8c79444 records, and the top's from its whole run (`make signoff-top SIGNOFF_CORES=7 RECORD=--record`) on run `top_route_2` at commit 8c79444; their figures are in runs/signoff.csv. An earlier whole run of the same top, made before its pending rows were written again, passed the same checks and failed routing, drc and lvs only on their stale rows. The own checks ran as `make own-checks CHECKED_STAGE=final` and `make own-checks-bad` on those runs' outputs. The stage runs are in runs/runs.csv, and each run that decided something has a record in runs/. A clean clone of commit 8c79444 passed `.ci/run` with an empty HOME (5 passed, 0 failed).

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
