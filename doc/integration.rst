Integration notes
=================

These notes are for the chip team that places four Eriskay-PEC clusters
around the inter-cluster router. The ports, registers and protocols are in
the interface specification; this page covers what the chip must provide and
what it must not do.

Outline and pins
----------------

The cluster is a square of side 2,130 um with its northeast corner, 639 um by
639 um, notched out for the inter-cluster router. The cluster draws nothing in
the notch, which is free on every layer. The link pins (``link_in_*`` and
``link_out_*``) sit on the notch's two inner edges, so the inter-cluster
router reaches them without crossing the cluster. The AXI4-Stream pins are on
the west edge; AXI4-Lite, clocks, resets and scan are on the south edge.

The cluster routes on Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to
the chip: the cluster holds no TopMetal2 shape, and the chip's TopMetal2 may
cross it freely. The cluster's supply pins are vertical TopMetal1 straps; the
chip's grid joins them from TopMetal2.

The hand-off views are the GDS, the LEF, the netlist, Liberty models at the
slow and fast corners, the SPEF and the SDC, all rebuilt by ``make``.

Clocks and resets
-----------------

``cfg_clk`` must be ``clk`` divided by two, synchronous and edge-aligned at
the cluster's pins within the skew that the chip's clock tree allows, because
the paths between the two domains are timed as synchronous and have no
synchronizer. In scan shift both clocks run at 25 MHz from the tester,
edge-aligned.

``rst_n`` and ``cfg_rst_n`` are asynchronous; each is synchronized inside the
cluster, assertion and release, so every register enters and leaves reset at
a clock edge. Both clocks must run while a reset is applied. Hold ``rst_n``
low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles. A configuration reset alone leaves the core running; a
core reset alone makes the AXI4-Lite slave refuse core accesses until it
ends.

Timing budgets at the pins
--------------------------

======================== ===================== ====================================
Interface                Outside the cluster   Counted from
======================== ===================== ====================================
Router link              3.0 ns of 7.518 ns    the mean clock arrival at the
                                               cluster's port registers
AXI4-Stream              3.8 ns of 7.518 ns    the same
AXI4-Lite                6.8 ns of 15.036 ns   the same, on ``cfg_clk``
======================== ===================== ====================================

Programs
--------

The router holds one word per source, and a PE's receive register holds one
word. Programs in which PEs send to each other in a cycle, each sending
before it receives, can therefore deadlock: every PE waits for a credit that
only a receive in another blocked PE would return. Programs must receive
before they send on such a cycle, or break it with a thread that only
receives.

A configuration access takes a slot of a PE's SRAMs and so never disturbs a
running program, but a host write to a program word that a thread will fetch
takes effect only for fetches in later slots.
