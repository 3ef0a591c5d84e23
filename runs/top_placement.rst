Top placement
=============

The top was placed with the slices as blocks, timed by the slices' trial Liberty views, which were written from the placed slice without driving cells, one corner a session. The flow was the slice's: scan replacement, the floorplan of two mirrored rows around the spine, the M1 to M9 grid, global placement with stitching of the top's own eight chains, then ``repair_design`` and ``repair_timing`` at the slow corner. Clocks are ideal and hold is not repaired.

The top met setup at placement in both runs, and ``repair_timing`` found nothing to repair. The worst paths of the last run are port paths of the die-to-die port 1 at the east edge, ahead of the return arbitration's paths into ``rsp_accept`` of slice 7, the slice farthest from most egress registers::

    slack      depth  start                                  end
    86.2       9      d2d1_rsp_credit                        g_port[7].u_egress.credit_ready$_SDFF_PP0_/D
    89.0       6      d2d1_peer_up                           g_port[7].u_ingress.in_valid$_SDFF_PN0_/D

In the first run the ``rsp_accept`` paths were the worst, at 66 ps, with the arbiter's state and the egress credit registers as starting points::

    slack      depth  start                                  end
    65.7       11     g_port[0].u_egress.credit_ready$_SDFF_PP0_/QN  u_slice_7/rsp_accept[0]

====================  =============  =============
figure                first run      last run
====================  =============  =============
die (um)              309.7 x 247.9  313.2 x 250.6
spine (um)            52.4           55.1
synthesised cells     24,758         25,172
placed cells          25,992         26,410
registers             6,269          6,269
worst setup slack     +65.7 ps       +86.2 ps
TNS                   0              0
hold (ideal clocks)   +30.7 ps       +13.3 ps
SLVT share            16.2%          14.1%
utilisation           76.4%          75.7%
====================  =============  =============

The utilisation counts the eight slices as macros over the top's core, so the spine and channels hold the top's own 4,400 um2 of cells at about 20%. Stage runtimes of the last run on four threads: synthesis 113 s, scan 18 s, floorplan 15 s, grid 23 s, global placement 684 s and placement 154 s. Global placement is slow because the timing-driven and routability-driven passes run over an almost empty die; it is the first setting to revisit when the top's runtime matters.

The top's paths into the slices are timed against the slices' own arcs, so the margin on ``rsp_accept`` rests on the slice's measured setup arc, not on the 60% budget. Not checked here: flat timing across both levels, hold with built clock trees, routing and IR drop on the M8 and M9 mesh.
