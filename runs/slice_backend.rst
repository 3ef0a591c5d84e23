Slice clock tree and global route
=================================

The slice with ``WAKE_FIFO_DEPTH`` at 24 was taken from placement through the clock tree and global routing (stages cts and groute of flow/backend.mk). The tree starts at the root clock gate, the macros' clock pins hang on the register tree, and clock wires are estimated on M5. After the tree the functional constraints are read again with the tree built, and setup and hold are repaired at the slow and fast corners.

Global routing found no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              146107         60157           41.17%             0 /  0 /  0
    M3              211329         95711           45.29%             0 /  0 /  0
    M4              162132         24815           15.31%             0 /  0 /  0
    Total           797829        199794           25.04%             0 /  0 /  0

==========================  ===========  ===========  ============
figure                      placement    clock tree   global route
==========================  ===========  ===========  ============
cells                       17,689       21,718       21,861
utilisation                 51.7%        57.9%        58.1%
setup WNS, slow             0            0            0
worst setup slack, slow     +32.8 ps     +16.8 ps     +9.8 ps
hold slack, fast            (ideal)      +8.1 ps      +10.0 ps
out of a macro, slow        172.8 ps     195.3 ps     134.5 ps
into a macro, slow          172.8 ps     213.3 ps     180.8 ps
clock skew, slow            (ideal)      44.8 ps      41.2 ps
clock latency, slow         (ideal)      305 to 350   315 to 357
clock-pin slew, typical     (ideal)      46.3 ps      50.2 ps
SLVT share                  7.3%         6.1%         6.1%
==========================  ===========  ===========  ============

The tree and hold repair added about 4,000 cells. Figures are from OpenROAD's estimated parasitics at these stages, with the macro's typical view derated by 10%.

Detailed routing had started from this database when these figures were recorded. Its first iterations reported about 8,000 violations, which later iterations must clear; it had not finished, so the routed database, GDS, views and the whole sign-off run are not yet made.
