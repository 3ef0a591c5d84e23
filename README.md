# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![placed top](doc/images/bsu.png)

The placed top with its eight slices (blue), flip-flops (orange), clock gates (red) and other cells (grey), drawn by `make pictures` (scripts/layout_picture.py) from the placed databases. The placed slice is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. Both levels are synthesised at full size and placed on their floorplans with setup met at the slow corner, and the slice has its clock tree and a global route with no overflow and timing met at the slow, typical and fast corners. The testbench passes all twelve runs at both levels. Detailed routing, GDS, the hand-off views, the project's own sign-off scripts and a whole sign-off run are open, as is RTL freeze. A response for a port whose link fell can still be delivered after the link returns (design review S6). The project's own checks (`make own-checks`, flow/checks.mk) were run only on the placed databases with estimated parasitics: flat timing across both levels fails setup by 266.8 ps in func and mbist at SS, on slice `rsp_valid` through the top's return arbitration back to the slice's `rsp_accept`, because the top was placed against stale slice views; skew cannot be measured without the top's tree; macro slack (172.8 ps), SLVT (8.4%), outline, four-state reset, scan shift of all 56 chains, MBIST on the netlists (5,413 cycles) and idle power (7.0% of full load, typical corner) pass there.

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload`, `bench_ops_per_cycle` |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 10 | bench `+test=latency` |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack at placement, SS | WNS at least -62 ps | 0 (worst path +33 ps) | run `slice_place_3` |
| slice setup and hold at global route, SS to FF | not negative | setup 0 at every corner (worst +9.8 ps), hold +10.0 ps at FF | run `slice_groute_1` (estimated parasitics) |
| slice clock skew and clock-pin slew | skew within the 100 ps target, slew at most 60 ps at TT | 41 ps, 50 ps | run `slice_groute_1` |
| top setup slack at placement, SS | WNS at least -62 ps | 0 (worst path +83 ps) | run `top_place_3`, with the slice's trial views |
| slack on macro paths, SS | at least 60 ps | 134.5 ps out of, 180.8 ps into a macro | run `slice_groute_1` (estimate: typical-only macro view) |
| SLVT share | at most 25% | 6.1% slice, 14.1% top | runs `slice_groute_1`, `top_place_3` |
| scan chains | 6 per slice, 8 at the top, none over 1,000 | 6 (longest 566), 8 (longest 784) | runs `slice_place_2`, `top_place_3` |
| slice utilisation | 52% | 51.7% (71.712 by 97.74 um) | run `slice_place_3` |
| coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | `signoff --only coverage` on the top (CI) |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 19, slice 29 and 19 | `signoff --only mutants` (CI); the four survivors and what each changes are in tb/mutant_survivors.txt; one of them (slice survivor 1) only delays admission by a cycle, which the bench does not time |

Setup and hold with extracted parasitics in every mode, flat timing and skew across both levels, idle power, IR drop, DRC and LVS are not measured yet, because no level is routed. The top was placed with views of the slice from its placement, before the wakeup FIFO depth became 24. The figures above come from the commit that carries this README and the runs named in [runs/runs.csv](runs/runs.csv).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model of the operations and the macro's behavioural model |
| tb/ | the self-checking top-level testbench |
| murphi/ | Murphi models of the port protocol and of the slice pipeline |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | CI and the project's own checks |
| doc/ | plan, interface, port budgets and design review |
| runs/ | table and records of the runs that decided something |
| tests/cases/ | inputs that the project's checks must reject |

## Tools

The project needs the `signoff` command, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur` package.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels, the slice's flow through global placement with its floorplan and constraint checks, and the early sign-off of both levels |
| `make place` | both levels through placement, in build/flow/ |
| `make model` | the Murphi models |
| `signoff run signoff/bsu.toml` | the whole sign-off of the top, after the slice's |
