Top placement
=============

The top was placed with the slices as blocks, timed by the slices' trial Liberty views, which were written from the placed slice without driving cells, one corner a session. The flow was the slice's: scan replacement, the floorplan of two mirrored rows around the spine, the M1 to M9 grid, global placement with stitching of the top's own eight chains, then ``repair_design`` and ``repair_timing`` at the slow corner. Clocks are ideal and hold is not repaired.

The top met setup at placement in every run, and ``repair_timing`` found nothing to repair. The worst paths of the last run are port paths of the die-to-die port 1 at the east edge, ahead of the return arbitration's paths into ``rsp_accept`` of the slices::

    slack      depth  start                                                     end
    83.0       9      d2d1_rsp_credit                                           g_port[7].u_egress.credit_ready$_SDFF_PP0_/D
    101.4      12     u_return_xbar.g_port[3].u_arbiter.after_last[6]$_SDFFE_PN0P_/QN  u_slice_7/rsp_accept[3]

In the first run the ``rsp_accept`` paths were the worst, at 66 ps, with the arbiters' state and the egress credit registers as starting points::

    slack      depth  start                                           end
    65.7       11     g_port[0].u_egress.credit_ready$_SDFF_PP0_/QN   u_slice_7/rsp_accept[0]

===================  =============  =============
figure               first run      last run
===================  =============  =============
die (um)             309.7 x 247.9  311.5 x 249.2
spine (um)           52.4           53.7
synthesised cells    24,758         25,172
placed cells         25,992         26,469
registers            6,269          6,269
worst setup slack    +65.7 ps       +83.0 ps
TNS                  0              0
hold (ideal clocks)  +30.7 ps       +12.6 ps
SLVT share           16.2%          14.1%
utilisation          76.4%          76.1%
===================  =============  =============

The utilisation counts the eight slices as macros over the top's core, so the spine and channels hold the top's own 4,400 um2 of cells at about 20%. Stage runtimes of the last run on four threads: synthesis 118 s, scan 17 s, floorplan 15 s, grid 20 s, global placement with legalisation 725 s and placement 145 s. Global placement takes most of the time: its routability mode ran 954 of its 1,248 iterations and ended at a weighted congestion of 1.23 (the slice's ends at 0.92 after 70), which says the spine's wiring to the slice pins, not the cell area, is what crowds the top. That is the figure to watch once the top is routed.

The top's paths into the slices are timed against the slices' own arcs, so the margin on ``rsp_accept`` rests on the slice's measured setup arc, not on the 60% budget. Not checked here: flat timing across both levels, hold with built clock trees, routing and IR drop on the M8 and M9 mesh.
