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

The slice closed at placement with the RTL that followed, on the same path one cell shorter. In the last run the worst paths still start at ``rsp_accept``, with 27 ps::

    slack      depth  start                 end
    27.4       10     rsp_accept[3]         u_output.rsp_ports[2]$_SDFF_PP0_/D
    30.6       11     rsp_accept[3]         u_input.req_ready$_SDFF_PP0_/D

=================  ===========  ===========  ===========
figure             first run    second run   last run
=================  ===========  ===========  ===========
die (um)           67.8 x 97.7  68.7 x 97.7  69.1 x 97.7
synthesised cells  17,136       17,345       17,464
placed cells       16,883       16,998       17,042
registers          3,326        3,327        3,392
utilisation        52.1%        51.8%        51.8%
worst setup slack  -9.0 ps      +1.3 ps      +27.4 ps
TNS                -9.0 ps      0            0
out of a macro     108 ps       215 ps       209 ps
into a macro       130 ps       224 ps       209 ps
SLVT share         7.3%         8.6%         7.3%
=================  ===========  ===========  ===========

Every path within 30 ps of failing starts at ``rsp_accept``, which reaches the slice at 60% of the period and clears the response register's port bits. 27 ps is a thin margin ahead of the clock tree and routing, so the logic behind ``rsp_accept`` must not grow. The last run was repeated on the same inputs and gave the same database bit for bit. Stage runtimes on four threads were about 60 s for synthesis, 15 s each for scan, the floorplan and the grid, 120 to 150 s for global placement with legalisation, 45 to 60 s for placement and 20 s for each corner's view.

Not checked here: hold with a built clock tree, routing and parasitics from extraction.
