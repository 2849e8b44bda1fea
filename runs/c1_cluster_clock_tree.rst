C1: cluster scan chains and clock trees
=======================================

The cluster's six chains (16 to 21) were stitched by location after global
placement and the clock trees were built, with the tile's routed views, on
``make cluster-place cluster-cts``. Slack figures are the flow's own, with
placement parasitics.

Scan
----

Every flip-flop of the top but the seven of the reset synchronizers
(``u_rst_core``, ``u_rst_cfg``) was swapped for its scan twin after the
floorplan. The chains take vertical strips of equal count, and within a strip
the ``cfg_clk`` flip-flops come before the ``clk`` ones, so a chain changes
clock at most once. ``scan_en`` is free in the flow's constraints
(``constraints/pec_cluster/flow.sdc``), so repair gave it a buffer tree and
hold repair covers the shift paths.

===== ======= ================ =========================================
Chain Length  Lockup latches   Clocks
===== ======= ================ =========================================
16    448     0                clk
17    448     0                clk
18    448     0                clk
19    447     0                clk
20    447     1                cfg_clk 1, clk 446
21    447     1                cfg_clk 98, clk 349
===== ======= ================ =========================================

``checks/cluster_floorplan_check.tcl`` traces each chain from ``scan_in`` to
``scan_out`` through buffers and inverter pairs and finds all 2,685 scan
flip-flops on them, none of a synchronizer.

First tree
----------

The first tree, as the builder made it, left the domains far apart (slow
corner, mean arrival at the sinks)::

    slow     clk      sram        12    0.922    0.989    1.068
    slow     clk      register  2590    1.742    1.782    1.815
    slow     clk      tile         4    0.964    0.972    0.980
    slow     cfg_clk  register   103    0.302    0.308    0.311

``cfg_clk``'s registers came 1.47 ns before ``clk``'s, although the two
clocks are edge-aligned and timed together. The tile pins were 0.8 ns early
by a guess of the builder's own, at a time when the tile's views still gave no
insertion delay. Worst setup slack after repair was -0.38 ns, on ``rst_n`` to
``u_rst_core.chain[0]``: the reset's input delay named the tree's reference
pin, so the pin's 1.78 ns of latency counted against the 2.0 ns bound on the
reset wire.

Fix
---

``flow/pec_cluster/clock_balance.tcl`` runs between the tree and timing
repair. It hangs the four tile clock pins, which meet at the centre of the
tile grid, from a row of new buffers off an early enough point of the tree,
and adds buffers in series until they arrive earlier than the registers by
the tile's insertion delay (midway between ``min_clock_tree_path`` and
``max_clock_tree_path`` of its slow model, 0.882 ns). It then delays the root
of ``cfg_clk`` with buffers until its registers arrive with ``clk``'s. The
builder keeps the SRAM clock pins early by itself, which serves their hold
times of 0.85 to 1.03 ns at the slow corner. The reset inputs now name the
clock alone in their input delay.

Result
------

After repair, with 118 hold buffers (81 more after global routing):

======== ======== ========= ====== ====== ======
Corner   Clock    Sinks     Min    Mean   Max
======== ======== ========= ====== ====== ======
slow     clk      register  1.621  1.668  1.717
slow     clk      tile      1.624  1.627  1.629
slow     clk      SRAM      0.736  0.904  1.065
slow     cfg_clk  register  1.732  1.734  1.738
fast     clk      register  0.847  0.877  0.916
fast     clk      tile      0.748  0.750  0.752
fast     clk      SRAM      0.457  0.528  0.612
fast     cfg_clk  register  0.743  0.744  0.746
======== ======== ========= ====== ====== ======

Tile figures include its own insertion delay (0.882 ns slow, 0.371 ns fast),
so they compare with our registers; the tile pins themselves are at 0.745 ns
(slow) and 0.379 ns (fast). The balance is set at the slow corner, and at the
fast corner the tile and ``cfg_clk`` come 0.13 ns before ``clk``'s registers.

============================== ========== ========
Figure                         First tree Final
============================== ========== ========
Setup slack after repair (ns)  -0.38      +0.96
Hold slack after repair (ns)   +0.10      +0.10
cfg_clk against clk, slow (ns) -1.47      +0.07
Tile registers against ours    -0.81      -0.04
Hold buffers at the tree       259        118
============================== ========== ========

The tree is balanced by the flow's placement estimate; sign-off's own figures
on the routed layout are in run S1.
