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

Placement around the final slice
--------------------------------

The top was placed again around the slice of 72.144 um width, with the slice's trial views from its placement (run ``slice_place_5``), in a die of 323.568 by 258.93 um with a spine of 63.45 um. The flow now leaves ``scan_en`` and ``test_mode`` free so that their nets are buffered, and the first run (``top_place_4``) then timed ``scan_en`` into each slice's own 392 ps buffer tree at the functional period, with half the period as its budget::

    slack      depth  start                                              end
    -33.2      4      scan_en                                            u_slice_7/scan_en
    -19.8      4      scan_en                                            u_slice_3/scan_en

Sign-off holds these ports constant in every mode, so the budget of the static test controls was set to 20% of the period, the same 0.25 ns that the ``scan_*`` entry of the sign-off configuration gives. The second run (``top_place_5``) met setup with a worst path of +80.3 ps, again on the die-to-die port 1::

    slack      depth  start                                              end
    80.3       9      d2d1_rsp_credit                                    g_port[7].u_egress.credit_ready$_SDFF_PP0_/D
    90.4       13     g_port[2].u_egress.credit_ready$_SDFF_PP0_/QN      u_slice_7/rsp_accept[2]

===================  =============  =============
figure               top_place_4    top_place_5
===================  =============  =============
placed cells         26,684         26,679
worst setup slack    -33.2 ps       +80.3 ps
TNS                  -59.5 ps       0
hold (ideal clocks)  +31.4 ps       +29.1 ps
SLVT share           14.0%          14.0%
utilisation          73.4%          73.4%
===================  =============  =============

Global placement took 829 s on six threads, with the placer's routability passes reporting about a third of its tiles over capacity in its own estimate.

Placement against the routed slice
----------------------------------

Run ``top_place_6`` placed the top again from its scan netlist with the routed slice's views in place of the trial views. Setup is still met at SS, but with 5.3 ps to spare in place of 83 ps, on the loop from one slice's ``rsp_valid`` through the return arbitration to another slice's ``rsp_accept``::

    slack      depth  start                                              end
    5.3        16     u_slice_3/rsp_valid                                u_slice_7/rsp_accept[2]
    9.0        13     u_slice_4/rsp_valid                                u_slice_7/rsp_accept[0]
    19.5       21     u_slice_4/req_ready                                g_port[4].u_ingress.ring_write[3]$_SDFFE_PP0P_/D

=======================  ==============
figure at SS             top_place_6
=======================  ==============
cells                    26,892
setup WNS                0 (worst +5.3 ps)
hold slack               +33.4 ps
utilisation, slices in   73.4%
SLVT share               14.2%
=======================  ==============
