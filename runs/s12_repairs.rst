S12: release 1.5's two RTL mends in a new layout
================================================

Two faults of release 1.5's RTL were mended (commit f21c44c) and laid out
again at both levels. The input feeder sent the words of a frame's line -1
before the frame's first input word, so after STREAM.enable was cleared and
set between frames each PE received them twice and the next frame came out
wrong. It now sends no word of a frame until the writer has taken that
frame's first word (a two-bit count of open frames gates every grant). The
scheduler woke a waiting thread on RD's look-ahead on the word in EX, so a
SEND in EX on the register that the thread waited on kept it from being
selected in the stall cycle. Its wake term now takes the registered
``tx_full`` and ``rx_full``, as the interface specification's Thread
scheduling section says. The testbench gained a case for each (see
`Tests`_).

The layout needed three changes to the flow before it signed off: the
netlist-specific reroute of release 1.5 was dropped, the tile got antenna
diodes at its inputs, and the cluster's routed rounds now take out diodes
that a repair leaves far from their nets' pins. Both levels then gave
SIGNOFF PASS in whole runs with ``--record`` (tile 28 items, cluster 31 with
its nine faults and the kit's extra DRC rules), ``make checks`` passed, and
the hand-off passed every check with its new hold floors.

Layout
------

The first cluster layout stopped at the end of its route stage::

    [ERROR FLW-0954] no net net4358 to route again (CLUSTER_REROUTE_NETS)

The list belongs to release 1.5's netlist, so it is empty now. The route
stage of release 1.5 (commit 05074ff) still routes net4358 again; the
mechanism stays in the route stage for a later netlist. With the list empty
the layout completed (routed setup +0.626 ns after six rounds), and
sign-off's layout groups passed but one:

    fail nets: 5 nets break an antenna rule: net4551 on Metal3 at u_tile_sw/rtr_rx_data[11]
    (ratio 208.15, at most 200.00), net4624 on Metal3 at u_tile_se/rtr_rx_data[7] (ratio 209.69,
    at most 200.00), net4634 on Metal3 at u_tile_se/rtr_rx_data[12] (ratio 217.93, at most 200.00)
    and 2 more

The tile's abstract gives each input's gate area on Metal4, where the tile's
own wires reach the gate (``ANTENNAGATEAREA 0.1807 LAYER Metal4``, the pin
itself on Metal2). The router's check counts the gate from Metal4, so it saw
at most 115 on these nets; sign-off's check counts it from the pin's Metal2
whatever layer is named, and so reads the top-level Metal2 and Metal3 run
into the pin against it. The cluster's diode beside each tile input did not
help, because the router joined it to the pin through Metal4 or higher, or
legalizing had moved it up to 105 um away. We tried two fixes first:

* Routing the five nets again at the end of the route stage, as release 1.5
  did for net4358, cleared three of them; net4551 and net4624 still failed.
* Writing the abstract's gate areas on the pin's layer made the router's
  check count as sign-off's does (23 nets flagged on the same layout, the
  five among them), but its repair left eight nets into tile pins
  unrepairable, and the cluster's routed rounds fell apart (setup +0.163,
  then +0.089 ns at ``scan_out[3]``, then 2,195 routing faults that ended
  in 308 shorts and no parasitics).

A copy of the abstract with a diffusion area on the five pins passed
sign-off's antenna check on the unchanged first layout (0 violations). The
tile now places an ``sg13g2_antennanp`` beside every input but ``clk``
before global routing (155 diodes, ``flow/pec_tile/antennas.tcl``), and its
abstract gives each input ``ANTENNADIFFAREA 2.0154``, so a top-level route
into a tile pin meets the kit's limit however it runs. The cluster puts
diodes only beside the gates that tile outputs drive.

The next cluster layout diverged in its routed rounds:

=========== ============= ============ =====
Round       Setup (ns)    Hold (ns)    Slews
=========== ============= ============ =====
1           +0.404        +0.076       99
2           +0.270        +0.109       25
3           -0.229        +0.116       7
4           -0.451        +0.116       5
5           -1.008        +0.117       5
6           -1.124        +0.117       41
=========== ============= ============ =====

The worst path ran from ``u_tile_sw/scan_out[3]``, whose driver in the tile
is a ``buf_1``, into a net of 0.17 pF: a repair had split the net and left
``ANTENNA_38``, a diode put beside the gate that it protected, 470 um away
on the driver's side. Each round now takes out, inside its incremental
session, every diode more than ``CLUSTER_DIODE_REACH`` (20 um) from every
other pin of its net; the antenna repair after the rounds adds what the new
routes need. The rounds then converged:

=========== ============= ============ ===== =====================
Round       Setup (ns)    Hold (ns)    Slews Diodes taken out
=========== ============= ============ ===== =====================
1           +0.599        +0.081       23    32
2           +0.600        +0.105       0     13
3           +0.599        +0.115       0     met, rounds end
=========== ============= ============ ===== =====================

That layout (sources at commit 8cada9e) is the one signed off below.

Tests
-----

Two cases were added to the cluster's testbench, written from the interface
specification and the expected values of the two faults. Sign-off allows
twelve bench runs, so they join existing runs: the readiness case runs after
the stall-edge cases in ``test=stall_edge``, and the STREAM restart cases
after the tall frame in ``test=tall``.

* STREAM restart: a 28x1 frame, STREAM cleared and set once, three times, or
  twice with WIDTH and HEIGHT changed to 16x3 while it is 0, then a second
  frame, each output word against the reference model.
* Readiness: thread 2 sends A, NOP, B on R and waits at B; thread 5 runs ten
  NOPs, sends C and stalls on an empty V. B must leave 5 cycles after C on
  ``link_out`` (9 on release 1.5). The case first measures the router's
  credit delay with a lone thread, and fails if it is not 1 or 2 cycles,
  because with a later credit both RTLs give the same distance.

Sign-off's bench group with this testbench:

=================================== ================= =================
RTL                                 Items passed      Runs failing
=================================== ================= =================
release 1.5 (commit f21c44c~1)      14 of 16          stall_edge, tall
mended (commit f21c44c and later)   16 of 16          none
=================================== ================= =================

On release 1.5's RTL::

    BENCH FAIL at cycle 27085: PE 0: B 9 cycles after C, expected 5 (thread 2 ready by the registered flags in the cycle of the RECV stall)
    BENCH FAIL at cycle 90703: STREAM cleared and set once, frame after: m_axis word 0 (line 0, pixels 0 to 3): 00000000, expected 8a918678

The same failures show on all four PEs and in all three restart cases. The
workload still runs at 5.565 cycles per pixel. The PEs' late columns are not
seen directly at the ports, only through the wrong output frame.

Sign-off
--------

Both levels were signed off on the layout of commit 8cada9e with the
testbench of commit 46ee8e2, each with a whole run and ``--record``, the
tile first (641 s) and then the cluster (5,321 s, the kit's extra
DRC rules on, 4,825 s). The figures are in ``runs/signoff.csv``::

    SIGNOFF PASS pec_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, record

=========================================== ============ ============ ============ ============
Figure                                      Tile, S10    Tile, S12    Cluster, S10 Cluster, S12
=========================================== ============ ============ ============ ============
Setup slack, slow (ns)                      +0.169       +0.112       +0.858       +0.725
Hold slack, fast (ns)                       +0.118       +0.119       +0.119       +0.111
Power, typical, workload (mW)               8.037        8.158        56.03        56.76
Static IR drop, worst rail                  0.051%       0.057%       0.078%       0.099%
Cells at synthesis                          10,433       10,473       8,770        8,804
Routed cells, fill left out                 13,098       13,144       18,130       17,377
Cycles per pixel, WIDTH = 340               5.565        5.565        5.565        5.565
=========================================== ============ ============ ============ ============

The tile's worst setup path runs from ``imem_rdata[26]`` into the predecode
register ``u_fetch/queue_pre[0][4]``, as in release 1.5; the diode on each
input adds its load to the port's wire, and the slack fell from +0.147 ns
on the tile without diodes to +0.112 ns, above the tile's +0.10 ns. The
cluster's power rose by 0.73 mW, of which the four tiles give 0.48 mW.

``make checks`` on the same layouts: all passed, flat setup +0.459 ns at slow
and hold +0.111 ns at fast in ``func``, shift through every chain (22 chains,
longest 454), gated shares 74.4% in the tile and 59.8% at the top (1,611 of
2,695), spares 1.10% and 1.16% of the placed cells.

Hand-off
--------

``make handoff HANDOFF_RUN=S12`` (about 150 s) passed every check, with the
constraints check now judging the hold floors at the fast corner:

=================================================== ========== ==========
Hand-off check                                      Run S11    Run S12
=================================================== ========== ==========
Constraints: worst hold at fast, tile / cluster     0.131 /    0.131 /
                                                    0.111 ns   0.113 ns
Crossings' hold at fast, clk to cfg_clk / back      0.236 /    0.245 /
                                                    0.321 ns   0.327 ns
Liberty, largest difference                         0.002 ns   0.002 ns
                                                               (0.003 in
                                                               shift, slow)
Abstract, supply netlists                           pass       pass
=================================================== ========== ==========

``make handoff-faults`` (83 s): every check failed on its spoiled input, the
two new spoiled SDC files among them::

    FAIL worst hold slack -0.087 ns is below the floor of 0.080 ns
    FAIL crossing clk to cfg_clk hold slack -0.005 ns is below the floor of 0.200 ns

Left open and not run
---------------------

* The tile's clock skew at slow is 0.196 ns (``make clock-tree-report``),
  against release 1.4's floor of 0.113 ns and release 1.5's 0.142 ns with the
  predecode offset taken out. The worst pair no longer involves the predecode
  registers. No tree trial was made in this run.
* ``make eco-trial``, ``make gating-equiv`` and a release run were not run.
* The STREAM restart cases and the readiness case share runs with older
  cases, because sign-off allows twelve runs; the frame-queuing loop of the
  restart task repeats that of ``filter_frame``.
* The readiness case relies on the router's credit delay, which the
  specification does not give; it measures it first and fails if it
  changes.
