Slice placement
===============

The slice was taken through synthesis, scan replacement, floorplan, power grid, global placement with scan stitching, and placement with ``repair_design`` and ``repair_timing`` at the slow corner, with the functional constraints. Clocks are ideal at this stage and hold is not repaired.

First run
---------

The first complete RTL missed setup by 9 ps after ``repair_timing``, on a single endpoint::

    slack      depth  start                 end
    -9.0       18     rsp_accept[2]         u_input.req_ready$_SDFF_PP0_/D
    18.4       11     rsp_accept[2]         u_output.rsp_data[15]$_DFF_P_/D

``rsp_accept`` arrives at 60% of the period, as the top's return arbitration needs, which leaves 470 ps inside the slice. The path runs from ``rsp_accept`` through an adder (two XNOR stages and a majority gate) into the ``req_ready`` register, 18 cells deep. The macro paths had 108 ps into the output side and 130 ps into the macros, over the 60 ps that the plan keeps.

Later runs
----------

The slice closed at placement with the RTL that followed, on the same path one cell shorter, and the last run has 17 ps on its worst path, again from ``rsp_accept``::

    slack      depth  start                 end
    16.9       12     rsp_accept[0]         u_output.wakes_out_q[5]$_SDFFE_PP0P_/D
    17.4       10     rsp_accept[0]         u_output.rsp_ports[3]$_SDFF_PP0_/D

=================  ===========  ===========  ===========
figure             first run    second run   last run
=================  ===========  ===========  ===========
die (um)           67.8 x 97.7  68.7 x 97.7  69.6 x 97.7
placed cells       16,883       16,998       17,448
registers          3,326        3,327        3,393
utilisation        52.1%        51.8%        51.8%
worst setup slack  -9.0 ps      +1.3 ps      +16.9 ps
TNS                -9.0 ps      0            0
out of a macro     108 ps       215 ps       221 ps
into a macro       130 ps       224 ps       221 ps
SLVT share         7.3%         8.6%         9.0%
=================  ===========  ===========  ===========

Every path within 30 ps of failing starts at ``rsp_accept``, which reaches the slice at 60% of the period. With the last RTL ``req_ready`` is no longer among the twenty worst endpoints, and what remains is 10 to 12 cells in front of the output register, whose bits ``rsp_accept`` clears and whose next response it selects. 17 ps is a thin margin ahead of the clock tree and routing, so that logic must not grow. Stage runtimes on four threads were about 60 s for synthesis, 15 s each for scan, the floorplan and the grid, 120 to 150 s for global placement with legalisation, 45 to 60 s for placement and 20 s for each corner's view.

Not checked here: hold with a built clock tree, routing and parasitics from extraction.
