First synthesis
===============

Both levels were synthesised from their first complete RTL with the flow's settings: ABC's speed script with no adder map, registers mapped to LVT, logic to LVT, RVT and SLVT at the slow corner, and enabled registers gated in groups of four or more. The slice's netlist includes its three macros, the top's its eight slices as black boxes.

=========  ======  =========  ===========  ======  ==========
level      cells   registers  clock gates  macros  area (um2)
=========  ======  =========  ===========  ======  ==========
bsu_slice  17,136  3,326      164          3       3,090
bsu        27,442  6,989      115          8       4,120
=========  ======  =========  ===========  ======  ==========

The slice matches the plan's 18,000 cells and its 2,400 registers with the 900 of the link table. The top holds 60% more cells than the plan's 17,000. Later RTL brought it to 25,200 cells and 6,269 registers. Its eight chains then hold 784 registers each, so the top can grow by about a quarter before a chain passes 1,000. The locked planned size of 34,000 cells is not at risk.

The area is the netlist's, macros included for the slice. Scan replacement adds 0.073 um2 to each register.
