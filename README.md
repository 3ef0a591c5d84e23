# Brixham-BSU

Brixham-BSU is the barrier and semaphore unit of a training-accelerator chiplet. It holds 2,048 counting semaphores and barriers in eight hardened slices, parks waiters in hardware and wakes them in queue order, for engines on its own die (six NoC ports) and on its two neighbours (two die-to-die ports). It is built in ASAP7 at 800 MHz with MBIST over its 24 `fakeregfile_128x64` macros and full scan. The interface is specified in [doc/interface.rst](doc/interface.rst) and the plan in [doc/plan.rst](doc/plan.rst).

![placed top](doc/images/bsu.png)

The placed top with its eight slices (blue), flip-flops (orange), clock gates (red) and other cells (grey), drawn by `make pictures` (scripts/layout_picture.py) from the placed databases. The placed slice is in [doc/images/bsu_slice.png](doc/images/bsu_slice.png), with the two semaphore banks on its west edge and the waiter memory on its east edge.

## Status

The design is not signed off. Both levels are synthesised at full size and placed on their floorplans with setup met at the slow corner. The testbench passes all twelve runs at both levels. Routing, GDS and a whole sign-off run are open, as is RTL freeze.

| target | limit | measured | source |
|---|---|---|---|
| operations per cycle across slices | at least 8.0 | 8.0 | bench `+test=workload`, `bench_ops_per_cycle` |
| same-semaphore operations per cycle | at least 1.0 | 1.0 | bench `+test=same_semaphore` |
| release to wakeup | at most 14 cycles | 10 | bench `+test=latency` |
| MBIST run | under 20,000 cycles | 5,413 at the pins (5,411 in `MBIST_CYCLES`) | bench `+test=mbist` |
| random-target operations per cycle | reported | 4.946 | bench `+test=random_targets` |
| slice setup slack at placement, SS | WNS at least -62 ps | 0 (worst path +27 ps) | run `slice_place_2` |
| top setup slack at placement, SS | WNS at least -62 ps | 0 (worst path +83 ps) | run `top_place_1` |
| slack on macro paths at placement | at least 60 ps | 209 ps | run `slice_place_2` |
| SLVT share | at most 25% | 7.3% slice, 14.1% top (placement) | runs `slice_place_2`, `top_place_1` |
| scan chains | 6 per slice, 8 at the top, none over 1,000 | 6 (longest 566), 8 (longest 784) | placement runs |
| slice utilisation | 52% | 51.8% | run `slice_place_2` |
| coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | `signoff --only coverage` on the top |
| mutants | 26 of 30, 14 of 20 in control | top 25 and 19, slice 23 and 17 | `signoff --only mutants`, listed in tb/pending |

Setup and hold at every corner with extracted parasitics, clock skew, idle power, IR drop, DRC and LVS are not measured yet, because no level is routed. The figures above come from the commit that carries this README and the runs named in [runs/runs.csv](runs/runs.csv).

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
