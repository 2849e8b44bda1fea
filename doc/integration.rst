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

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/``, with a
manifest, and then checks them. ``pec_tile`` is handed off beside the cluster
because the cluster's netlist instantiates it four times.

======================================== ========================================
File                                     Contents
======================================== ========================================
``pec_cluster.gds``, ``pec_tile.gds``    layouts, the cluster's with the tiles
``pec_cluster.lef``, ``pec_tile.lef``    abstracts
``pec_cluster.v``, ``pec_tile.v``        routed netlists with the antenna diodes
``LEVEL_slow.lib``, ``LEVEL_fast.lib``   timing models in functional mode
``LEVEL_slow.spef``, ``LEVEL_fast.spef`` extracted parasitics of the netlists
``LEVEL_MODE_CORNER.sdc``                constraints of ``func`` and ``shift``
                                         at ``slow`` and ``fast``
``MANIFEST``                             run name, commit and SHA-256 of each
                                         file
======================================== ========================================

The netlists are written from the routed databases for the hand-off. They
keep the antenna diodes, because the SPEF names their pins, and leave out only
fill and decap cells, which have no signal pin.

Constraints
~~~~~~~~~~~

The project's constraints count every port budget from the mean clock arrival
at the block's own registers, which only the routed layout fixes, and source a
helper of our sign-off installation to find it. The hand-off SDC files are
written from those constraints and the routed database, one for each mode and
corner, with the helper's result turned into numbers. They source nothing and
use only plain SDC commands, so any timer reads them.

Each budget is the specification's figure plus the mean arrival of its clock
at that corner, and is marked ``-network_latency_included``. An input delay
grows by the mean arrival and an output delay shrinks by it, so the router
link's 3.0 ns becomes ``-max 4.564`` at the inputs and ``-max 1.436`` at the
outputs with the slow corner's 1.564 ns. The figures follow each new layout,
and each file's header gives its own. On the layouts checked when these notes
were written they were:

=========== ====== ========= =============
Block       Corner ``clk``   ``cfg_clk``
=========== ====== ========= =============
pec_cluster slow   1.564 ns  1.514 ns
pec_cluster fast   0.618 ns  0.627 ns
pec_tile    slow   0.756 ns  .
pec_tile    fast   0.318 ns  .
=========== ====== ========= =============

Both clocks are created at their ports with a stated waveform that rises at
time 0. ``cfg_clk`` has twice the period of ``clk``, which is how the files
state the divide by two at the chip level. Case analysis, the reset bounds and
every other exception keep the comment that gives their reason.

Sign-off counts the budgets from the clock pin of one register near the mean
and applies the 5% derates to that pin's latency as well. The hand-off files
therefore show about half the derated spread more slack at the inputs than
sign-off does, and as much less at the outputs: 0.08 ns at the slow corner and
0.03 ns at the fast one.

The check reads each file in a fresh OpenSTA session with the hand-off
netlist, the kit's cells, the SRAMs' Liberty, the tile's model and the SPEF,
and fails on any warning or error, on an endpoint that ``check_setup`` finds
unconstrained, on any ``source`` or other Tcl, and on an exception without a
comment above it.

Liberty models
~~~~~~~~~~~~~~

The cluster's models are written from the routed layout in functional mode.
Their setup and hold arcs hold the paths inside the block with the 5% derates
already applied. Their clock-to-output arcs carry no derate, so the chip must
time them with the same derates as the hand-off SDC. ``scan_en`` has no arc,
because case analysis holds it in functional mode, and the two resets have a
setup arc only, since their paths are bounded and have no hold check.

The check times the routed cluster from its netlist and SPEF at each corner,
and then the model alone, both under the same constraints: the clocks and
derates of the functional SDC, zero port delays, no uncertainty, a 0.1 ns slew
at every input and a 20 fF load at every output. It compares setup and hold at
inputs, and the late and early clock-to-output times at outputs, on pins of
every interface (link, both AXI4-Stream ports, AXI4-Lite and scan, including
the scan input whose chain starts on ``cfg_clk``). The tile's models are read
by the cluster's checks but not compared with the tile's layout by this check.

The tolerance is 20 ps. The model is a table of the timer's own results over a
range of slews and loads, so a figure between table points is interpolated,
and that moved the figures by up to 8 ps at the slow corner and 3 ps at the
fast one. The tolerance is well under the 50 ps hold uncertainty, so a model
that passes cannot use up the hold margin at a port by itself.

Abstract
~~~~~~~~

The check reads the cluster's LEF and requires that the outline is one
OVERLAP polygon, the square with the notch cut out, the notch being 30% of
each side, and that no obstruction on any layer covers any part of the notch.
It also requires that the link pins lie on the notch's two inner edges, the
AXI4-Stream pins on the west edge and the AXI4-Lite, clock, reset and scan
pins on the south edge, that no shape is on TopMetal2, and that every supply
pin shape is on TopMetal1.

``make handoff-faults`` runs each check on copies spoiled at run time, and
passes only if every check fails: an SDC with a constraint on a port that does
not exist, an SDC that sources the helper, a slow model with 0.1 ns more on
one setup arc, and LEF files with a link pin on the west edge, a TopMetal2
shape, an obstruction in the notch and no OVERLAP polygon.
