Top clock tree
==============

The top's tree has to bring its own registers to core_clk at the same time as the slices' registers, which lie behind each slice's clock pin by the latency that the slice's view gives. Three trial runs of the clock-tree stage (flow/cts.tcl) on the top placed as run ``top_place_5`` decided how.

Views from placement
--------------------

The first trial read the slice's trial views, written from the placed slice before its tree existed. Their clock pin claims an insertion delay that no tree would have::

    timing_type : max_clock_tree_path;
    cell_rise(scalar) {
      values("3467.12769");

The tree builder balanced the top's registers against it::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 1719 delay buffers

and the top's registers then arrived 262 to 3,607 ps after the clock port at SS. Views written before the slice's tree are only fit for the floorplan and placement of the top, as the flow uses them. The later trials read views written from the slice's global route (``slice_groute_2``), where the slice's registers lie 289 to 381 ps behind its pin at SS.

Leaves balanced by delay
------------------------

With those views, the tree builder and the flow's own steps (the gates hung on the register tree, the ``reg_clk`` gate behind its delay chain) left the top's registers 601 to 746 ps behind the port and the slice pins at 269 to 307 ps. The registers fell into three groups about 60 ps apart, those on the root's own leaves first and those behind deeper clock gates last. The slices' registers therefore spanned 558 to 688 ps, and the whole clock 558 to 746 ps, far from the 100 ps target. Hold repair then met 5,299 endpoints with hold violations, most of them scan inputs whose neighbours in the chain sit on another group::

    [INFO RSZ-0046] Found 5299 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -165.542 | -87614.789 | g_port[3].u_ingress.ring_read[4]$_SDFFE_PP0P_/SI

The fix is a balancing step after the tree (flow/clock_balance.tcl, top only). It takes a centre 25 ps below the 98th percentile of the leaf nets' mean latencies, or the slices' mid latency if that is later, and inserts buffers on every leaf net whose mean lies more than 25 ps before it, and ahead of every slice pin whose registers' mid latency lies more than 8 ps before it, until nothing is early.

=============================  ===============  ===============
figure at SS, estimated         tree alone       tree balanced
=============================  ===============  ===============
top registers                   601 to 746 ps    687 to 746 ps
top register skew               145 ps           59 ps
slice clock pins                269 to 307 ps    370 to 389 ps
buffers added by balancing      0                625 in 4 rounds
=============================  ===============  ===============

The figures come from the tree stage's report (``cts_tree_stage.txt``) and a histogram of register latencies by leaf net, both with parasitics estimated from placement and clock wires on M5.
