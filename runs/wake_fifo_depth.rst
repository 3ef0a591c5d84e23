Wakeup FIFO depth
=================

The plan allows 8 to 32 wakeup FIFO entries per slice and asks for the depth that brings the slice nearest 18,000 cells. The slice was synthesised with the flow's own script (flow/synth.tcl, settings of bsu_slice) at four depths, with the module default changed in a copy of the RTL for each.

=====  =============  ==========================
depth  cells          distance from 18,000
=====  =============  ==========================
8      16,891         1,109
16     17,464         536
24     18,140         140
32     18,626         626
=====  =============  ==========================

Each step of eight entries costs about 490 to 680 cells. The module default is now 24, which is 0.8% over the planned count and leaves more room for wakeups behind withheld response credits. The testbench passed all twelve runs at the new default before it was committed. The counts are from synthesis alone, before scan replacement and placement.
