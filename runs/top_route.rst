Top global route
================

The top's first global route (run ``top_groute_1``) started from the committed clock tree (``top_cts_2``) and did not converge. Three congestion iterations of the same global route, run again on the side, ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              161180         68817           42.70%             8 /  0 / 10372
    M3              329830        111549           33.82%             0 /  4 / 5486
    M4              744713        335339           45.03%             9 /  0 / 9627
    M5              798467        247991           31.06%             0 /  3 / 3851
    M6              622093        190966           30.70%             5 /  0 / 1213
    M7              613068         68483           11.17%             0 /  2 / 2099
    Total          3269351       1023145           31.30%            22 /  9 / 32648

and the stage's own run was still in its 19th of 50 extra iterations after 24 minutes when it was stopped. Almost all of the overflow lay over the north row of slices, in global-routing cells without capacity (30,626 of 32,648), on the NoC ports' data nets. Lighter layer adjustments (M2 and M3 at 0.3) left 24,040, so the derating was not the cause.

The route guides showed it. A NoC input pin sits on M7 at the north edge, above a slice, and its net went sideways on M6 and M4 across the slice to a cell at the north end of the channel between two slices::

    noc0_req_data[18]
    11400 258210 22800 258930 M6
    22230 247950 74100 248520 M4
    73530 254790 74100 255360 M1

The placer put the NoC ports' first cells as near their pins as it could, which is the north ends of the three channels. Over a slice only M7 is free, and it runs vertically, so every such net overflowed. The floorplan stage now removes the rows of the six channels between slices, with their end caps (2,184 row segments), so that cells can only stand in the spine and a NoC net runs straight down on M7 over its slice to the spine.

The project's own checks, run on both levels' clock-tree databases with parasitics estimated from placement, read before the fix:

==========================  ============================================
check                       top_cts_2 with the slice's clock tree
==========================  ============================================
flat timing, setup          -94.9 ps at SS (func and mbist)
flat timing, hold           -38.1 ps at SS, -87.9 ps at FF
core_clk skew               150.6 ps at SS, 170.3 ps at FF (limit 100)
==========================  ============================================
