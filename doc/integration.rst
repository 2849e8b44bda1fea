Eriskay-PEC integration notes
=============================

Eriskay-PEC is one cluster of the machine-vision array processor. It holds
four processing elements (PEs) in a 2x2 grid of hardened tiles
(``pec_tile``), ten SRAMs, a router to the chip's inter-cluster router, two
AXI4-Stream pixel feeders and an AXI4-Lite configuration slave. It is handed
over as one hard macro, ``pec_cluster``, in IHP SG13G2, closed at 133 MHz
(7.518 ns) at the slow corner (1.08 V, 125 C). The chip places four clusters
around the inter-cluster router, which sits in the notch of each cluster's
outline.

The ports, registers and protocols are given in the interface specification
and are not repeated here. These notes describe the layout of run S12 (commit
8cada9e), which is not yet released. Release 1.5 (commit 05074ff) stays the
current release until a release run is made. Run S12 is release 1.5's design
with two mends of its RTL, in the input feeder and the thread scheduler (see
`Programs and configuration`_), and with antenna diodes at the tile's inputs
(see `Antennas`_). Its cluster outline, notch, pins, SRAM places and power
grid, and its tile die, are release 1.5's. Figures are from run S12 unless
they name another run. Both levels gave SIGNOFF PASS on these layouts in whole
runs with the kit's extra DRC rules (run S12).

Release 1.5, signed off in run S10 and in its release run, cuts power at the
workload with clock gates (see `Clock gates`_), and its tile is three rows
smaller than release 1.4's. Release 1.4 (run S8) gave both levels spare cells
for metal-only changes (see `Spares and metal-only changes`_). Release 1.4.1
is release 1.4 with one functional change, CFGSTS bit 1 (see `Configuration
errors`_), carried into its routed cluster in metal alone (see `Release 1.4.1
masks and spares`_), and its figures are from run S9. `Hand-off views`_ gives
the commit and the make target that build each release's views.

A chip takes the release whose notch suits its inter-cluster router, and
releases 1.2, 1.3, 1.4, 1.4.1 and 1.5 share one outline:

=========== ======= ========================== ============== =================
Release     Commit  Cluster outline            Notch          Tile die
=========== ======= ========================== ============== =================
1.0         f0b2ef4 square of side 2,130 um    639 x 639 um   658.08 x 657.72 um
1.1         add4caf square of side 2,130 um    639 x 639 um   654.24 x 653.94 um
1.2         fdb5cf4 square of side 2,020 um    606 x 606 um   654.24 x 653.94 um
1.3         308a83e square of side 2,020 um    606 x 606 um   654.24 x 653.94 um
1.4         a08e6a3 square of side 2,020 um    606 x 606 um   654.24 x 653.94 um
1.4.1       075b0e0 square of side 2,020 um    606 x 606 um   654.24 x 653.94 um
1.5         05074ff square of side 2,020 um    606 x 606 um   642.72 x 642.60 um
=========== ======= ========================== ============== =================

Where four clusters abut around the inter-cluster router, releases 1.2 to
1.5 leave it a square of 1,212 um a side (2 x 606 um), against 1,278 um with
release 1.1. Release 1.2's figures are in the run record "S6: the cluster on
the smaller outline of release 1.2" and in its own integration notes at
commit fdb5cf4, and release 1.1's in the run record "S5: the tile re-outlined
to 169 rows" and in its notes at commit add4caf. Release 1.0's signal pins
are as in release 1.1, but its supply straps are placed differently (its own
LEF gives them), and its hand-off has neither the shift-mode models nor the
netlists with supplies.

Outline
-------

The cluster is a square of side 2,020 um with its northeast corner, 606 um by
606 um (30% of each side), notched out. In the LEF the macro has
``SIZE 2020 BY 2020`` and origin (0, 0), so its bounding box is (0, 0) to
(2,020, 2,020) um and the notch is the square from (1,414, 1,414) to the
northeast corner. The outline is one ``OVERLAP`` polygon::

    POLYGON 0 0 2020 0 2020 1414 1414 1414 1414 2020 0 2020

The inter-cluster router can therefore stand inside our bounding box. The
cluster draws nothing in the notch, and the LEF obstructs no layer there.

The cluster routes Metal1 to Metal5 and TopMetal1. The LEF obstructs Metal1 to
Metal5 over the L-shaped outline, and TopMetal1 over the same outline except
the supply pins, which are left open for the chip's vias. TopMetal2 belongs to
the chip. The cluster holds no TopMetal2 shape, and the chip's TopMetal2 may
cross the cluster and the notch freely.

Pins
----

Every signal pin is a 0.28 x 1.0 um shape at the outline, on Metal2 where the
edge runs east-west and on Metal3 where it runs north-south. Edges are named
in the cluster's own orientation (R0). Bits of a bus are in ascending order,
bit 0 at the lowest coordinate. The table gives pin centres. The exact shapes
are in the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - South, y = 0
     - ``scan_in[21:0]``
     - Metal2
     - x = 46.08 to 207.36, 7.68 apart
   * - South
     - AXI4-Lite write address, write data and write response channels
     - Metal2
     - x = 215.04 to 668.16
   * - South
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``
     - Metal2
     - x = 675.84 to 706.56, in that order
   * - South
     - AXI4-Lite read address and read data channels
     - Metal2
     - x = 714.24 to 1,121.28
   * - South
     - ``scan_out[21:0]``
     - Metal2
     - x = 1,128.96 to 1,290.24
   * - West, x = 0
     - ``s_axis_tvalid``, ``tready``, ``tuser``, ``tlast``, ``tdata[31:0]``
     - Metal3
     - y = 1,680.00 to 1,827.00, 4.2 apart
   * - West
     - ``m_axis_tvalid``, ``tready``, ``tuser``, ``tlast``, ``tdata[31:0]``
     - Metal3
     - y = 1,831.20 to 1,978.20, 4.2 apart
   * - Notch, west side, x = 1,414
     - ``link_in_valid``, ``link_in_ready``, ``link_in_data[35:0]``
     - Metal3
     - y = 1,444.38 to 1,599.78, 4.2 apart
   * - Notch, south side, y = 1,414
     - ``link_out_valid``, ``link_out_ready``, ``link_out_data[35:0]``
     - Metal2
     - x = 1,444.32 to 1,621.92, 4.8 apart
   * - Across the outline
     - ``VDD``, ``VSS`` straps (see `Power`_)
     - TopMetal1
     - x = 6.3 to 1,929.5

The router link is on the notch's two inner edges, so the inter-cluster router
reaches it without crossing the cluster. The pixel streams enter and leave on
the west edge beside the stream buffers. The clocks, resets, scan ports and
the AXI4-Lite slave are on the south edge below the centre of the tile grid,
with the clock pins in the middle of that group.

Antennas
--------

Every input of the tile except ``clk`` has an antenna diode
(``sg13g2_antennanp``) beside it inside the tile, 155 in each tile, and
``pec_tile.lef`` gives each such pin ``ANTENNADIFFAREA 2.0154`` (um2). The
cluster adds diodes only beside the top-level gates that tile outputs drive.
Sign-off's antenna check found no net that breaks a rule at either level.

Clocks
------

``clk`` is the core clock, 133 MHz. ``cfg_clk`` clocks the AXI4-Lite slave
and must be ``clk`` divided by two at the chip level, synchronous and
edge-aligned at the cluster's pins, so that its rising edges coincide with
every other rising edge of ``clk``. The paths between the two domains are
timed as synchronous and have no synchronizer, so the alignment is a
condition of the timing.

The cluster's own trees carry each clock from its pin to the registers. The
hand-off constraints count the port budgets from the mean arrival at the
cluster's registers, measured on the hand-off parasitics (see `Port timing`_).
Sign-off extracts its own parasitics, and its means differ from the hand-off's
by up to 0.030 ns. The last column gives how far the farthest register on a
port path lies from the mean, as sign-off measured it on run S12's layouts.

====== =========== ================ ============== ========================
Corner Clock       Mean, hand-off   Mean, sign-off Port registers, farthest
                   SDC (ns)         (ns)           from the mean (ns)
====== =========== ================ ============== ========================
slow   ``clk``     1.500            1.481          0.093
slow   ``cfg_clk`` 1.505            1.504          0.042
fast   ``clk``     0.585            0.615          0.027
fast   ``cfg_clk`` 0.609            0.619          0.034
====== =========== ================ ============== ========================

By sign-off's means the ``cfg_clk`` registers see the clock 0.023 ns after the
``clk`` registers at the slow corner and 0.004 ns after them at the fast one,
within release 1.3's target of 0.03 ns at both corners.

The chip's clock tree must do two things:

* Bring ``clk`` and ``cfg_clk`` to the cluster's pins edge-aligned. Sign-off
  times the crossings with the pins aligned, with 225 ps of setup and 50 ps of
  hold uncertainty. Timed register to register on the hand-off views with the
  functional hand-off SDC (``make handoff-check-sdc`` prints them), the
  crossings have 0.245 ns of hold slack at the fast corner from ``clk`` to
  ``cfg_clk`` and 0.327 ns from ``cfg_clk`` to ``clk`` (0.743 and 0.800 ns at
  the slow corner), and at least 1.919 ns of setup slack (run S12). The skew
  that the chip leaves between the two pins, beyond those uncertainties, comes
  off these hold slacks, so it must stay under the smaller, 0.245 ns. The
  hand-off's constraints check fails if a later layout leaves less than
  0.20 ns of hold on either crossing, or less than +0.08 ns of hold anywhere,
  at the fast corner.
* Reach the cluster's ``clk`` pin early by the cluster's insertion delay, so
  that the cluster's registers and the chip's registers at the other end of
  each interface see the same edge together. The budgets below assume this.
  A tree that reaches our pin at the same time as the chip's own registers
  delays our registers by the mean arrival. That gives the cluster's inputs as
  much more setup time, but takes it from their hold margin and from the
  outputs' setup time.

Both Liberty models carry, on each clock pin, ``min_clock_tree_path`` and
``max_clock_tree_path`` tables (the earliest and latest sink against the input
slew) for a clock tree builder to balance against, and ``minimum_period`` and
``min_pulse_width`` checks. The early end of ``clk`` is at the clock pins of
the SRAMs and the tiles, which the cluster's tree reaches early, the SRAMs for
their hold times and the tiles by their own insertion delay. The setup, hold
and clock-to-output arcs of the ports are referred to the clock pins and
already include the insertion delay.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
asynchronous at the pins. Each is asserted and released through a
synchronizer of its own domain, so every register of a domain enters and
leaves reset at a clock edge of that domain. The core domain's synchronizer
has three stages, so the core is in reset from the third or fourth ``clk``
edge after ``rst_n`` falls until the third or fourth after it rises. The
configuration domain's has two, so that domain is in reset from the second or
third ``cfg_clk`` edge after ``cfg_rst_n`` falls until the second or third
after it rises. The interface specification gives the full behaviour in its
section Resets.

========== ================ ================================= ================================
Reset      Minimum length   Clears                            Leaves alone
========== ================ ================================= ================================
rst_n      8 ``clk``        tiles, threads, register files,   the configuration domain
           cycles           router, feeders, memory units,
                            every core register (CLUSTER,
                            WIDTH, HEIGHT, STREAM, counters)
cfg_rst_n  4 ``cfg_clk``    the AXI4-Lite slave               everything in the core domain:
           cycles                                             running threads, routing, core
                                                              registers
========== ================ ================================= ================================

Both clocks must run while a reset is applied, because a reset takes effect
only at its own domain's clock edges, and the minimum lengths cover the other
domain's view of the reset and the handshakes that it clears. SRAM contents
survive both resets.

The order of the resets is free, and each may be applied alone or with the
other. After power-up both must be applied, since each clears only its own
domain. While the core domain is in reset, ``s_axis_tready``,
``link_in_ready``, ``m_axis_tvalid`` and ``link_out_valid`` are 0, and the
AXI4-Lite slave accepts no access to a core address (its ready outputs stay 0
for it) but still serves CFGSTS. An access to a core address that the slave
had already accepted when the core domain entered reset ends with SLVERR, and
a write so ended may or may not have taken effect. A host that releases
``cfg_rst_n`` first can poll CFGSTS bit 0 to see when the core domain leaves
reset. While the configuration domain is in reset, the core ignores
configuration requests and the slave's ready and valid outputs are 0. A
configuration access that the core had already taken completes in the core.

Configuration errors
--------------------

CFGSTS (0x3000) bit 1, ``resp_err``, is a sticky error flag for the host
driver. The slave sets it whenever it ends an access with SLVERR or DECERR,
read or write, whatever the address, whether or not the core domain is in
reset. The flag stays set until the host writes CFGSTS with bit 1 set, or
until ``cfg_rst_n``. A core reset leaves it alone. A driver can therefore run
a batch of accesses, read CFGSTS once, and clear the flag by writing 0x2
(write 1 to clear). Bit 0 and the other bits ignore writes, and the write is
answered OKAY. With the core domain in reset, CFGSTS is the only mapped
address that is served, and an unmapped address is still answered DECERR and
sets the flag.

Release 1.4 reads bit 1 as 0, so a driver that must also run on release 1.4
must not take a clear bit 1 as proof that every access succeeded unless it
knows the release.

Port timing
-----------

Every cluster port is registered inside the cluster, and no path runs from an
input to an output without a register. The chip may use the following share
of each cycle outside the cluster. The budgets count from the mean clock
arrival at the cluster's registers, and the outside's minimum is 0 ns at
every port, so the chip covers its own hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (``func``)
     - Scan shift (``shift``)
   * - Router link, ``link_in_*`` and ``link_out_*``
     - ``clk``
     - 3.0 ns of 7.518 ns
     - 16.0 ns of 40 ns
   * - AXI4-Stream, ``s_axis_*`` and ``m_axis_*``
     - ``clk``
     - 3.8 ns of 7.518 ns
     - 16.0 ns of 40 ns
   * - AXI4-Lite, ``s_axil_*``
     - ``cfg_clk``
     - 6.8 ns of 15.036 ns
     - 16.0 ns of 40 ns
   * - Scan, ``scan_in`` and ``scan_out``
     - ``clk``
     - 3.759 ns of 7.518 ns (chains idle)
     - 16.0 ns of 40 ns
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - No budget. The wire from each pin to its synchronizer is bounded to
       2.0 ns inside, with no hold check.
     - as in ``func``
   * - ``scan_en``
     - none
     - held at 0 by case analysis
     - held at 1 by case analysis

In shift the tester takes 40% of the 40 ns cycle at every port. The
constraints drive every input with ``sg13g2_buf_4`` and each clock with
``sg13g2_buf_8``, load every output with 20 fF (10 fF on the link outputs),
and limit fanout to 8. A chip whose drivers or loads are worse must time the
cluster with its own.

The hand-off SDC files state each budget as a plain number. Each is the
budget plus the mean arrival of its clock at that corner, marked
``-network_latency_included``. An input delay grows by the mean arrival and an
output delay shrinks by it. The router link's 3.0 ns, for example, becomes
``-max 4.500`` at the inputs and ``-max 1.500`` at the outputs with the slow
corner's 1.500 ns. The minimum delays become the mean arrival at the inputs
and its negative at the outputs. The functional files of run S12 hold:

=========== =========================== ===========================
Ports       Slow: input, output (ns)    Fast: input, output (ns)
=========== =========================== ===========================
Router link 4.500, 1.500                3.585, 2.415
AXI4-Stream 5.300, 2.300                4.385, 3.215
AXI4-Lite   8.305, 5.295                7.409, 6.191
Scan        5.259, 2.259                4.344, 3.174
=========== =========================== ===========================

In the shift files every ``clk`` port has 17.500 and 14.500 ns at the slow
corner and 16.585 and 15.415 ns at the fast one, and every ``cfg_clk`` port
17.505 and 14.495 ns, and 16.609 and 15.391 ns. The figures follow each new
layout, and each file's header gives its own mean arrivals.

Sign-off counts the budgets differently. It takes the clock pin of one
register near the mean as the reference and applies the 5% derates to that
pin's latency as well. The hand-off files therefore show about half the
derated spread more slack at the inputs than sign-off does, and as much less
at the outputs, about 0.07 ns at the slow corner and 0.03 ns at the fast one.

Power
-----

The cluster has one supply, ``VDD`` with ``VSS``, and no other domain. Its
supply pins are vertical TopMetal1 straps, 4.0 um wide, in pairs with VSS to
the west of VDD and 8.0 um between them. The pairs repeat every 151.2 um
across the whole outline, and none stands over the channel between the
western and eastern tiles or over the column between the NE tile and the
notch (x = 1,353.1 to 1,414), whose tracks carry signals.

====== ====== ============================= ====================================
Net    Straps Left edge x (um)              Extent in y (um)
====== ====== ============================= ====================================
VSS    13     99.12 + 151.2 k, k = 0 to 12  from 3.1 or 3.6 to 2,015.0 or
                                            2,015.4 west of the notch (x below
                                            1,414), and to 1,412.8 under it
VDD    13     111.12 + 151.2 k, k = 0 to 12 from 3.6 to 2,015.0 west of the
                                            notch, and to 1,412.8 under it
====== ====== ============================= ====================================

The pin list also holds shorter straps that the grid lays where rows would
otherwise miss the pairs. Over the channel between the western and eastern
tiles, VDD is at x = 676.62 um and VSS at x = 690.30 um (left edges), and in
the west margin beside the western tiles VDD is at x = 6.30 um and VSS at
x = 19.98 um. These four run from y = 158.1 to 1,493.7 um, each in two
pieces. West of the stream buffers, VDD is at x = 13.14 um and VSS at
x = 26.82 um, from y = 1,659.2 to 2,015.4 um, each in two pieces. In the
column beside the notch, above the grid, VDD is at x = 1,376.58 um and VSS at
x = 1,390.26 um, from y = 1,530.3 to 1,671.4 um. A VDD piece at x = 1,408.50 um
runs from y = 1,405.5 to 1,421.5 um by the notch's inner corner. The LEF has
the exact shapes. The straps join the cells' Metal1 rails directly, and land
on the tiles' Metal5 supply pins and on Metal5 straps over every SRAM.

The chip's grid joins the straps from TopMetal2. Its straps run east-west,
cross ours and land on them with TopVia2, which the TopMetal1 obstruction
allows only over the supply pins. Since the cluster holds no TopMetal2, the
chip's grid may cross the cluster and the notch at whatever pitch its own plan
uses. The kit's TM2.bR rule (5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um) applies to the chip's own
TopMetal2, its straps and rings included. No shape of ours takes part in it.

Sign-off measured 56.76 mW for the cluster on the streamed 3x3 filter at
WIDTH = 340 (the testbench's ``test=workload``, 71.4 us of activity) at the
typical corner, 1.20 V and 25 C (run S12). That is an average current of
47.3 mA at 1.20 V. The figure includes the four tiles at the 8.158 mW of the
tile's own run each, and the SRAMs by the kit's typical models. The activity
comes from a simulation without cell delays, so glitch power is left out. No
power figure was made at the slow or fast corner.

The specification's static IR-drop limit of 3% per rail is shared, 1.5% in
the tile and 1.5% at the cluster's top level, because the drops of the two
levels add. Sign-off analysed each level at the typical corner with the power
above, and held that level's own pin shapes at the ideal supply. These are the
cluster's 21 VDD and 20 VSS shapes on TopMetal1, and the tile's 30 VDD and 33
VSS shapes on Metal5. Run S12 gave:

=========== ====== ================== =======
Level       Rail   Drop               Limit
=========== ====== ================== =======
pec_tile    VDD    0.057% (0.689 mV)  1.5%
pec_tile    VSS    0.044% (0.533 mV)  1.5%
pec_cluster VDD    0.099% (1.19 mV)   1.5%
pec_cluster VSS    0.073% (0.872 mV)  1.5%
=========== ====== ================== =======

The cluster's worst points are at the clock buffers ``clkbuf_leaf_139_clk``
on VDD, about (1,761, 265) um, and ``clkbuf_1_0__f_clk`` on VSS, about
(1,060, 821) um. The two levels together drop 0.16% on VDD and 0.12% on VSS.
The drop in the chip's grid, and along our straps between the chip's vias, is
not in these figures, because the analysis held the straps at the ideal
voltage over their whole length.

Clock gates
-----------

Registers that load in few cycles stand behind clock gates: in each tile
1,352 of 1,816 flip-flops behind 87 gates (the register file's 64 and 23
more), and at the top 1,611 of 2,695 behind 56 gates, as counted in run S12's
hand-off netlists. Every gate is the kit's ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``, so in scan shift every gate is open. In capture each
gate follows its register's load enable, so a test pattern clocks a gated
register only where the function would. No cycle of behaviour changes at the
ports. Release 1.4.1, which has no gates, drew 73.61 mW on the same workload
(run S9). In run S12 sign-off's clock group takes 1.45 mW in each tile and
4.03 mW at the top.

In the tile the gates stand in the clock tree, which reaches every register
through 6 to 8 cells. ``make clock-tree-report`` gives the tile a mean
insertion delay of 0.897 ns at the slow corner and 0.411 ns at the fast one,
with a skew of 0.196 ns and 0.078 ns (run S12, see `Open items`_).

Programs and configuration
--------------------------

Each cluster learns its place in the chip's 4x4 grid only from its CLUSTER
register (address 0x2000), which ``rst_n`` clears to 0. The router delivers a
word of kind PE locally only if the cluster index in its destination equals
CLUSTER, and drops a link flit whose index differs. The host must therefore
write CLUSTER in every cluster before any PE sends on the link.

The router holds one word per source, and a PE's receive register holds one
word. Programs in which PEs send to each other in a cycle, each sending
before it receives, can therefore deadlock, because every PE waits for a
credit that only a receive in another blocked PE would return. Programs must
receive before they send on such a cycle, or break it with a thread that only
receives.

A configuration access takes a slot of a PE's SRAMs and so never disturbs a
running program. A host write to a program word that a thread will fetch takes
effect only for fetches in later slots.

Between frames, a host may clear STREAM.enable, change WIDTH and HEIGHT while
it is 0 and set it again, and the next frame is correct (interface
specification, section Stream feeders). In release 1.5 and earlier the frame
after such a clear comes out wrong and only ``rst_n`` recovers. A driver that
must also run on those releases must not clear STREAM.enable between frames,
or must apply ``rst_n`` after clearing it, which also clears CLUSTER, WIDTH
and HEIGHT.

A waiting thread is selected by the registered full/empty flag of the
register that it waits on, as the interface specification states. Against
release 1.5 this changes when some threads issue, and nothing else that
software sees. The filter workload runs at 5.565 cycles per pixel, as before.

Scan
----

The cluster has 22 scan chains behind ``scan_en``, ``scan_in[21:0]`` and
``scan_out[21:0]``. Chains 4i to 4i+3 run through tile i (0 SW, 1 SE, 2 NW,
3 NE), and chains 16 to 21 through the top level. Every flip-flop is on a
chain except the seven of the reset synchronizers at the top and the local
reset register in each tile. The lengths below are those of run S12's
hand-off netlists.

=============== ========== ============ ===============================================
Chains          Level      Flip-flops   Clocks
=============== ========== ============ ===============================================
4i, 4i+1, 4i+2  tile i     454          ``clk``
4i+3            tile i     453          ``clk``
16              top        448          ``cfg_clk`` (35), then ``clk``, with one lockup
                                        latch between them
17              top        448          ``cfg_clk`` (14), then ``clk``, with one latch
18              top        448          ``cfg_clk`` (51), then ``clk``, with one latch
19, 20, 21      top        448          ``clk``
=============== ========== ============ ===============================================

The chains are balanced within 0.2% at each level, against the specification's
10%. A full load takes 454 shift cycles.

In shift, ``scan_en`` is 1 and both clocks run at 25 MHz from the tester,
edge-aligned, with ``cfg_clk`` not divided. The chip's divider must therefore
let the tester's clock through to ``cfg_clk`` in this mode. ``scan_en`` is
also the test enable of every clock gate, so every gate is open while it is 1.
Within a chain the ``cfg_clk`` flip-flops come before the ``clk`` ones, so a
chain changes clock at most once. Where it does, a lockup latch that is open
while the launching clock is low passes the bit on half a cycle after the
launching edge, so the capturing flip-flop can take its clock up to half a
cycle late without a hold miss.

``scan_en`` must be 0 in functional use. Each mode holds it constant by case
analysis, so no mode times a change of it, and it must settle before the
clocks run in the new mode.

Spares and metal-only changes
-----------------------------

Both levels carry spare cells in their base layers, so that a functional fix
found after the base masks are made can be a change of metal alone. The
design plan (section Spares) gives the mix, the groups and how their inputs
are tied. In short:

=========== ======= ============================================================= =========
Level       Groups  Cells in each group                                           Area
=========== ======= ============================================================= =========
pec_tile    16      2 inv_1, 2 nand2_1, nor2_1, a21oi_1, o21ai_1, xor2_1, mux2_1;  2,250 um2
                    sdfrbpq_1 in the 8 groups on alternate squares of a 4 x 4
                    grid; 3 tielo, and a tiehi beside each flip-flop
pec_cluster 18      the same gates and a sdfrbpq_1 in every group; 4 in the south  3,168 um2
                    channel, 7 in the north arm and 7 in the east arm
=========== ======= ============================================================= =========

Spare cells are named ``spare_gNN_KIND_I`` (``spare_g05_nor2_1_0``), tie cells
``spare_gNN_tielo_I`` and ``spare_gNN_tiehi_I``, and every input of a spare is
on one of its group's tie nets until a change uses it. The spare flip-flops
have ``CLK``, ``D``, ``SCD`` and ``SCE`` tied low and ``RESET_B`` tied high,
so they are off the clock tree and off the scan chains. Each level's netlist
in the hand-off holds its spares. They have no function, and sign-off's
equivalence checks against the RTL pass with them in place.

A metal-only change is made by the ECO stage (described in the document
Metal-only ECOs), which starts from the level's routed database of the
release, rebuilt from its commit. The change is written as a patch to the RTL
in ``eco/``, which make applies to a copy. The stage synthesizes the patched
RTL, finds the registers whose next state changed by an equivalence proof,
takes their fan-in cones back to nets that the database already has, and
puts each gate of the cones on the nearest free spare that can do its job,
within 200 um in the tile and 450 um at the top. A net is tapped only if it
keeps 0.6 ns of setup slack after the tap's delay, estimated from its
driver's drive resistance and the wire, and a register output that can't is
tapped once through an inverter pair at its driver. A register whose new next
state is the old one with a term more keeps its old cone, and two gates beside
it add the term, which is built once and driven by a spare mux2 as a buffer.
Only the touched nets are routed again, and the stage refuses the change if a
cell was added, removed, resized or moved, or if no spare of a needed kind is
in reach. The result is a flow variant of its own (``eco_trial`` for the
trials), with its own views, and sign-off judges it with a configuration
whose ``[frozen]`` table holds the base layers, ports, pins and outline to the
release's DEF.

A chip team that takes a change at the tile must take the tile's new GDS,
netlist and timing views together. The tile's LEF and pins are unchanged, so
the cluster's own layout stands and only its GDS is merged again. A change
that adds a register puts it on the free spare flip-flop nearest its cone,
with its clock pin on the nearest leaf of its neighbours' clock tree, its
reset on their reset, its scan enable on the ``scan_en`` tree, and a place in
a scan chain between two flip-flops of its own clock.

Release 1.4.1 masks and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1's change went through the stage as follows (run S9):

#. The patched RTL was synthesized as the base is and onto the spare kinds.
   The proof against release 1.4's synthesis found two registers changed:
   the new ``u_axil/resp_err`` and ``u_axil/s_axil_rdata[1]``.
#. ``resp_err`` went onto ``spare_g02_sdfrbpq_1_0`` in the south channel,
   193 um (x plus y) from the centre of the registers that its cone reads and
   feeds. Its clock pin joined ``clknet_leaf_19_cfg_clk``, 46 um away, its
   reset the configuration domain's reset branch ``net13058``, and its scan
   enable the ``scan_en`` branch ``net11984``. It sits in chain 18 between
   ``u_axil/state[2]`` and ``u_axil/state[1]``, both ``cfg_clk`` flip-flops,
   so the chain grows from 448 to 449 flip-flops and changes clock no more
   often than before.
#. ``s_axil_rdata[1]`` kept its old cone, and a nor2 and an inverter beside
   it add the term that reads ``resp_err`` in a CFGSTS read.
#. The cones took 14 spare gates of groups 01, 02 and 03, the farthest
   287 um from its planned place; 36 nets were routed again, and no cell was
   added, removed, resized or moved.

======================================= =================================================
Item                                    Release 1.4.1
======================================= =================================================
Spares used                             1 sdfrbpq_1 (group 02); 14 gates: group 01 2 inv_1,
                                        2 nand2_1, nor2_1, a21oi_1 as nor2, o21ai_1 as
                                        nand2, mux2_1 as buffer; group 02 inv_1, 2 nand2_1,
                                        a21oi_1, o21ai_1; group 03 nand2_1
Spares left                             165 of 180 at the top: 17 flip-flops, and every
                                        spare of the other 15 groups; the tile's are all
                                        free
Mask layers that change                 Metal1 to Metal5, TopMetal1, and Via1 to Via4 and
                                        TopVia1 (11 layers)
Mask layers that stay                   every base layer (Activ, GatPoly, Cont, NWell,
                                        pSD and the rest), and TopMetal2, which the
                                        cluster does not use
======================================= =================================================

Metal1 and TopMetal1 change because the router, routing the touched nets
again, also moves a few pieces of wire of their neighbours (27 and 11 shapes
added). A chip team orders the eleven metal and via masks for release 1.4.1
and keeps every base mask of release 1.4. The layer-by-layer comparison of
the two GDS files is ``make release-1.4.1-report`` at commit 075b0e0.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/`` with a
manifest, and then checks them. ``pec_tile`` is handed off beside the cluster
because the cluster's netlist instantiates it four times. Run S12's hand-off
(``make handoff HANDOFF_RUN=S12`` at commit 8cada9e) passed every check, and
``make handoff-faults`` saw each check fail on its spoiled copy.

Each release's views are built at its own commit. At commit 05074ff, ``make
handoff`` gives release 1.5's, which passed every check in run S11 and in the
release run, with hold at fast +0.111 ns at the cluster and +0.131 ns at the
tile, crossing hold 0.236 and 0.321 ns, and Liberty models within 0.002 ns of
the routed cluster. At commit 075b0e0, ``make handoff`` gives release 1.4's
views, and ``make handoff-1.4.1`` writes release 1.4.1's to
``build/handoff_1_4_1/`` in the same way. There the cluster's GDS, netlists
with and without supplies (the used spare flip-flop among their cells), SPEF,
constraints and Liberty models of both modes are release 1.4.1's own, the
tile's views are release 1.4's, and the cluster's LEF has release 1.4's pins
and obstructions (only the antenna figures of ``s_axil_rresp[1]``, whose net
now also feeds the flag's cone, differ). In run S9 it passed every check with
hold at fast +0.112 ns and crossing hold 0.251 and 0.345 ns, and ``make
handoff-faults-1.4.1`` saw each check fail on its spoiled copy. Release 1.1
adds the shift-mode models and the netlists with supply ports to the views of
release 1.0.

============================================== ========================================
File                                           Contents
============================================== ========================================
``pec_cluster.gds``, ``pec_tile.gds``          layouts, the cluster's with the tiles
                                               and the SRAMs merged in
``pec_cluster.lef``, ``pec_tile.lef``          abstracts
``pec_cluster.v``, ``pec_tile.v``              routed netlists with the antenna diodes
``pec_cluster_pg.v``, ``pec_tile_pg.v``        routed netlists with supply ports and
                                               every instance's supply pins
``LEVEL_slow.lib``, ``LEVEL_fast.lib``         timing models in functional mode
``LEVEL_shift_slow.lib``,                      timing models in scan shift mode
``LEVEL_shift_fast.lib``
``LEVEL_slow.spef``, ``LEVEL_fast.spef``       extracted parasitics of the netlists
``LEVEL_MODE_CORNER.sdc``                      constraints of ``func`` and ``shift``
                                               at ``slow`` and ``fast``
``MANIFEST``                                   run name, commit and SHA-256 of each
                                               file
============================================== ========================================

The views serve the chip's tasks as follows:

.. list-table::
   :header-rows: 1

   * - Task
     - Views
   * - GDS merge
     - ``pec_cluster.gds`` alone, which holds the tiles, the SRAMs and the
       cells
   * - Placement and routing
     - ``pec_cluster.lef``
   * - Block-level timing of the chip
     - ``pec_cluster_slow.lib`` and ``pec_cluster_fast.lib``
   * - Block-level timing of scan shift
     - ``pec_cluster_shift_slow.lib`` and ``pec_cluster_shift_fast.lib``
   * - Chip-level simulation and the chip's netlist
     - ``pec_cluster.v`` with ``pec_tile.v`` and the kit's cell and SRAM models
   * - Chip-level LVS
     - ``pec_cluster_pg.v`` with ``pec_tile_pg.v`` and the kit's CDL of the
       cells and SRAMs
   * - Power-aware simulation
     - ``pec_cluster_pg.v`` with ``pec_tile_pg.v``, and cell and SRAM models
       that have supply ports
   * - Flat timing with parasitics
     - ``pec_cluster.v`` and ``pec_tile.v`` with ``pec_cluster_CORNER.spef``
       and ``pec_tile_CORNER.spef``
   * - Timing the cluster alone, in either mode
     - the netlists and SPEF with ``pec_cluster_MODE_CORNER.sdc``, the
       tile's Liberty model and the SRAMs' Liberty
   * - Checking a delivery
     - ``MANIFEST``

Netlists
~~~~~~~~

Both kinds of netlist are written from the routed databases for the
hand-off. The timing netlists (``pec_cluster.v``, ``pec_tile.v``) keep the
antenna diodes, because the SPEF names their pins, and leave out only fill and
decap cells, which have no signal pin. They have no supply ports.

The netlists with supplies (``pec_cluster_pg.v``, ``pec_tile_pg.v``) are for
the chip's LVS and for power-aware simulation. Each has the ``VDD`` and
``VSS`` ports of its abstract, as ``inout``, and connects the supply pins of
every instance:

=================== ================================= ===========================
Instances           Supply pins                       Connected to
=================== ================================= ===========================
cells               ``VDD``, ``VSS``                  ``VDD``, ``VSS``
SRAMs               ``VDD!``, ``VDDARRAY!``, ``VSS!`` ``VDD``, ``VDD``, ``VSS``
tiles               ``VDD``, ``VSS``                  ``VDD``, ``VSS``
=================== ================================= ===========================

They keep every instance of the layout, fill cells included, so that they list
the layout cell for cell. Run S12's have 315,072 instances in the cluster, of
which 297,681 are fill cells, and 31,882 in the tile, of which 18,738 are
fill. The kit's fill cells hold no device. Apart from the fill cells and the
supply pins, each is the same netlist as its timing netlist.

Note that both netlists of a level define the same module, so each kind must
be used in its pair: ``pec_cluster_pg.v`` with ``pec_tile_pg.v``, whose
``pec_tile`` has the ``VDD`` and ``VSS`` ports that the cluster connects,
and ``pec_cluster.v`` with ``pec_tile.v``. The kit's Verilog models of the
cells and SRAMs have no supply ports, so a power-aware simulation needs
models that have them. Neither has been through an LVS or a
simulation here. Sign-off's LVS compares each level's layout with a netlist
of its own, so the chip's LVS can still take the cluster as a black box.

The check reads each netlist with supplies and requires:

* the supply pins of the level's abstract as ``inout`` ports, and no port
  that neither the abstract nor the timing netlist has
* every ``POWER`` and ``GROUND`` pin of every instance, as the LEF of the
  cells, the SRAMs and the tile gives them, on a port of the same kind
* the instances, masters, signal connections and assignments of the timing
  netlist, with only cells that have no signal pin beside them

The tile's instances in the cluster are thereby held to the tile's LEF, and
``pec_tile_pg.v`` to the same LEF, so the two files meet.

Constraints
~~~~~~~~~~~

The project's constraints count every port budget from the mean clock arrival
at the block's own registers, which only the routed layout fixes, and call
``at_mean_arrival`` from our sign-off installation to find it. The hand-off
SDC files are written from those constraints and the routed database, one for
each mode and corner, with that command's result turned into numbers (see
`Port timing`_). They source nothing and use only plain SDC commands, so any
timer reads them. The tile's files are resolved the same way, on its mean
arrival of 0.853 ns at the slow corner and 0.361 ns at the fast one (run S12).
These include the delay of the ``sg13g2_buf_8`` that drives its clock pin in
the constraints. The tile's Liberty models are written without that driver, on
a mean insertion delay of 0.801 and 0.342 ns.

Both clocks are created at their ports with a stated waveform that rises at
time 0. ``cfg_clk`` has twice the period of ``clk``, which is how the files
state the divide by two at the chip level. Case analysis, the reset bounds and
every other exception keep the comment that gives their reason.

The check reads each file in a fresh OpenSTA session with the hand-off
netlist, the kit's cells, the SRAMs' Liberty, the tile's model and the SPEF,
and fails on any warning or error, on an endpoint that ``check_setup`` finds
unconstrained, on any ``source`` or other Tcl, on an exception without a
comment above it, and on the hold floors given in `Clocks`_. The spare
flip-flops' tied-off clock pins are the one kind of unclocked pin that it
takes, and it counts them. On run S12's views it found these worst slacks:

=========== ====== ============= ============ ============= ============
Level       Corner Setup, func   Hold, func   Setup, shift  Hold, shift
                   (ns)          (ns)         (ns)          (ns)
=========== ====== ============= ============ ============= ============
pec_tile    slow   +0.163        +0.406       +0.163        +0.406
pec_tile    fast   +0.827        +0.131       +0.827        +0.131
pec_cluster slow   +0.655        +0.306       +1.290        +0.306
pec_cluster fast   +1.737        +0.113       +1.737        +0.113
=========== ====== ============= ============ ============= ============

Liberty models
~~~~~~~~~~~~~~

The cluster's functional models are written from the routed layout in
functional mode. Their setup and hold arcs hold the paths inside the block
with the 5% derates already applied. Their clock-to-output arcs carry no
derate, so the chip must time them with the same derates as the hand-off SDC.
``scan_en`` has no arc, because case analysis holds it in functional mode, and
the two resets have a setup arc only, since their paths are bounded and have
no hold check.

The sessions that write the cluster's models, functional and shift, and the
tile's shift models time a gate's inputs one at a time, as OpenSTA does. The
tile's functional models, which the cluster's sign-off reads, are written by
the layout tool's default, which lets two inputs of a gate that follow one
signal switch together.

The shift models are written from the same layout with the shift constraints,
in which both clocks have a 40 ns period. Each corner is written in a session
of its own, on the hand-off parasitics. ``scan_en`` is released from the case
analysis that holds it at 1 in the shift SDC, so the models have setup and
hold arcs from ``scan_en`` to both clocks. The arcs that scan shift needs are:

================== ========================== ============================
Pins               Arcs                       Clock
================== ========================== ============================
``scan_in[15:0]``  setup and hold             ``clk``
``scan_in[20:16]`` setup and hold             ``cfg_clk``
``scan_in[21]``    setup and hold             ``clk``
``scan_out[21:0]`` clock to output            ``clk``
``scan_en``        setup and hold             ``clk`` and ``cfg_clk``
================== ========================== ============================

The other ports keep their arcs too. With ``scan_en`` free these cover the
functional paths as well as the scan paths, at the shift clocks. The
derates are applied as in the functional models. To time ``scan_en`` against
the model, the chip's shift constraints must leave it free, whereas the
hand-off's ``pec_cluster_shift_CORNER.sdc`` holds it at 1.

The cluster's shift models are timed through the tile's shift models
(``pec_tile_shift_CORNER.lib``), which are written the same way from the
tile's layout, because the tile's functional model has no ``scan_en`` arc and
the paths from ``scan_en`` into the four tiles would otherwise end untimed at
the tiles' pins. At a 0.1 ns input slew the cluster's models of run S12 hold:

====== =========== ========== =========
Corner Clock       Setup (ns) Hold (ns)
====== =========== ========== =========
slow   ``clk``     2.989      0.605
slow   ``cfg_clk`` 0.822      0.677
fast   ``clk``     1.222      0.230
fast   ``cfg_clk`` 0.323      0.271
====== =========== ========== =========

The check times the routed cluster from its netlist and SPEF at each corner,
and then the model alone, both under the same constraints: the clocks and
derates of the hand-off SDC of the model's mode, zero port delays, no
uncertainty, a 0.1 ns slew at every input and a 20 fF load at every output.
It compares setup and hold at inputs, each into the registers of its own
clock, and the late and early clock-to-output times at outputs. The
functional models are compared on pins of every interface (link, both
AXI4-Stream ports, AXI4-Lite and scan, including the scan input whose chain
starts on ``cfg_clk``). The shift models are compared at both ends of all 22
chains, which covers each tile's group of four and the top's six, and on
``scan_en`` against each clock. In shift ``scan_en`` is left free in both
sessions, and the layout session reads the tile's shift model. The largest
differences on run S12's views were:

====== ================ ============
Corner Functional (ns)  Shift (ns)
====== ================ ============
slow   0.002            0.003
fast   0.002            0.002
====== ================ ============

The tolerance is 20 ps. The model is a table of the timer's own results over a
range of slews and loads, so a figure between table points is interpolated,
and that moves the figures by the few picoseconds above. The tolerance is well
under the 50 ps hold uncertainty, so a model that passes cannot use up the
hold margin at a port by itself.

The check reads the tiles by their models, as the cluster's models were
written, so it holds the cluster's own modelling and not the tile's. The
tile's models are not compared with the tile's layout (see `Open items`_).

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
not exist, an SDC that sources the sign-off installation's script, a fast
functional SDC with 0.2 ns more hold uncertainty on ``clk`` and one with
0.3 ns of hold uncertainty between the two clocks, a slow functional model
with 0.1 ns more on the setup arc of ``link_in_valid``, a slow shift model
with 0.1 ns more on that of ``scan_in[5]``, LEF files with a link pin on the
west edge, a TopMetal2 shape, an obstruction in the notch and no OVERLAP
polygon, a tile netlist with supplies that lacks its ``VSS`` port, and a
cluster netlist with supplies in which tile ``u_tile_se`` has no ``VDD``.

Sign-off results
----------------

=============================================== ================= ======================
Figure                                          pec_tile, run S12 pec_cluster, run S12
=============================================== ================= ======================
Verdict                                         SIGNOFF PASS      SIGNOFF PASS
Setup slack, slow corner                        +0.112 ns         +0.725 ns
Hold slack, fast corner                         +0.119 ns         +0.111 ns
Power, typical corner, filter workload          8.158 mW          56.76 mW
Static IR drop, worst rail                      0.057%            0.099%
DRC (the kit's extra rules too) and LVS         clean             clean
=============================================== ================= ======================

The stricter antenna deck (``make tile-antennas-strict`` and ``make
cluster-antennas-strict``) found no marker on either level's GDS of run S12.

Open items
----------

These are open on run S12's layouts:

* The tile's clock skew at the slow corner is 0.196 ns, above release 1.4's
  floor of 0.113 ns. Taking out the planned predecode offset makes no
  difference, because the worst pair does not involve the predecode
  registers.
* Sign-off's whole runs check the kit's extra DRC rules at both levels. A
  ``--release`` run of a design of over 10,000 cells leaves them out, as
  sign-off does for every release.
* Sign-off's DRC does not check density.
* Sign-off's DRC and LVS of the cluster take the tile and the kit's SRAMs as
  black boxes. The tile passed both in its own run.
* The ECO stage chooses spares by distance, not by timing. The spares are all
  of drive 1, so a long ECO wire at the top is slow, and a stronger spare kind
  would need a change of the base layers. The router's incremental pass also
  moves a few wires of neighbouring nets on every layer, which is why release
  1.4.1 changes eleven masks. Holding the upper layers would need the touched
  nets routed with every other net held, which the stage does not do.
* The case in which a set and a clear of ``resp_err`` meet cannot be reached
  at the ports, so no test checks that the set wins.
* The hand-off check does not compare the tile's Liberty models with the
  tile's layout. Timed once against the flat layout of run S5, the cluster's
  models came within 6 ps at every scan pin. That comparison has not been
  repeated on a later layout.
* The netlists with supplies have been checked against the abstracts, the
  LEF and the timing netlists, but not run through an LVS or a simulation.
* The hand-off budgets count from the mean clock arrival, while sign-off
  counts from a reference register with derated latency (see `Port timing`_).
  The two differ by about 0.07 ns at the slow corner and 0.03 ns at the fast
  one, and the mean arrivals on the hand-off parasitics differ from
  sign-off's by up to 0.030 ns.
* The worst-paths report (``build/reports/worst_paths/``) picks its own
  reference register for the tile's port budgets, not the one sign-off uses,
  so its port figures differ from sign-off's. Sign-off's figures are the ones
  held to the limits.
* The SRAM timing rests on the kit's Liberty models as given, at
  ``slow_1p08V_125C`` and ``fast_1p32V_m55C``. The kit's fast SRAM model is at
  -55 C while the cells' fast corner is at -40 C. The cluster's power counts
  the SRAMs by the kit's typical models.
* The IR-drop figures are static, at the typical corner, with ideal supplies
  at each level's pins.
* The shift simulation through every chain and the flat timing across both
  levels (``make checks``) passed on run S12's layouts, with flat setup slack
  +0.459 ns at slow and hold slack +0.111 ns at fast in ``func`` (+1.239 and
  +0.111 ns in ``shift``). The flat session has no parasitics for 856 of its
  drivers, none of them with a load.
