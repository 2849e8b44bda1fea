S9: release 1.4.1, the sticky error flag in metal only
======================================================

Release 1.4's cluster, rebuilt by main's flow from release 1.4's sources,
took one functional change in its metal layers: CFGSTS bit 1, ``resp_err``
(interface specification, Address map), from ``eco/pec_cluster_1_4_1.patch``.
The ECO stage put the new register on a spare flip-flop and its logic on 14
spare gates and routed 36 nets again; no cell was added, removed, resized or
moved. The whole sign-off run of ``signoff/pec_cluster_1_4_1.toml`` with
``--record`` gives SIGNOFF PASS (the lock, ``[frozen]`` against release 1.4's
DEF, the patched testbench and its mutants, the kit's extra DRC rules and
every other check), and the whole sign-off runs of both base levels in the
same build folder pass and match release 1.4's record. The run was made at
commit db4a0cf; the commits after it up to the release change documents,
pictures and report targets, not the layouts.

The base
--------

Main's ``make signoff`` rebuilt release 1.4's tile and cluster in this build
folder and passed both whole runs (tile 29 items, cluster 31 with the extra
DRC rules, 2,720 s of DRC), with the record check against release 1.4's
figures passing at both levels. That cluster's ``6_final.def`` is the start of
the ECO and of ``[frozen]``.

The change
----------

The flag is set while the slave presents a write or read response whose bit
1 is set (SLVERR or DECERR), and cleared while it presents the OKAY response
of a CFGSTS write whose data bit 1 is set. The CFGSTS read data take it into
bit 1. Its next state reads only the slave's own response, target and
write-data registers, which lie in the south channel near a spare group.

The testbench's new checks were written from the specification. They sit in
the host, core-reset and configuration-reset runs, and the reference model
carries the flag. On release 1.4's RTL those three runs fail (17, 6 and 24
errors, for example ``CFGSTS resp_err 0, expected 1: set by DECERR on a read
of 3004``), and each of seven deliberate faults of the flag (not cleared by
``cfg_rst_n``, cleared by a write with bit 1 clear, not set by SLVERR, set by
OKAY, cleared by a core reset, not set by read errors, clear needing
``wstrb[0]``) fails at least one run. These fault runs were made in a scratch
copy outside the project and are not a make target.

The stage
---------

============================================== ======================================================
Step                                           Result
============================================== ======================================================
Changed registers (proof against release 1.4's ``u_axil/resp_err`` (new), ``u_axil/s_axil_rdata[1]``
synthesis, with a placeholder for the new one)
New register                                   ``spare_g02_sdfrbpq_1_0``, 193 um (x plus y) from the
                                               centre of the registers that its cone reads and feeds
Its clock pin                                  ``clknet_leaf_19_cfg_clk``, 46 um away (6 loads before)
Its reset pin                                  ``net13058``, a branch of the configuration reset
Its scan enable                                ``net11984``, a ``scan_en`` branch (6 scan enables)
Its place in a chain                           chain 18, between ``u_axil/state[2]`` and
                                               ``u_axil/state[1]``, both ``cfg_clk``; 448 to 449
``s_axil_rdata[1]``                            old cone kept, a nor2 and an inverter add the term
Spares used                                    15: the flip-flop and 14 gates, group 01 8, group 02
                                               5, group 03 1 (table below)
Largest distance from a gate's place to its    287 um (the data cone's last nand2, on group 03, since
spare                                          group 02 had only two nand2 and its substitutes were
                                               taken)
Cells added, removed, resized, moved           0, 0, 0, 0 (sign-off's ``[frozen]`` figures)
Nets rerouted                                  36 by the stage's count, 66 by sign-off's
Router violations after the stage              0
============================================== ======================================================

================== ========================================================================
Group              Spares used (kind, as kind)
================== ========================================================================
01 (894, 85)       inv_1 2, nand2_1 2 (one as inverter), nor2_1, a21oi_1 as nor2,
                   o21ai_1 as nand2, mux2_1 as buffer
02 (1,194, 77)     sdfrbpq_1, inv_1, nand2_1 2, a21oi_1, o21ai_1
03 (1,495, 112)    nand2_1
================== ========================================================================

.. image:: ../doc/images/pec_cluster_1_4_1_eco.png
   :width: 640
   :alt: The south channel from x = 860 to 1,540 um: the used spare flip-flop
         and gates of groups 01, 02 and 03, and the wires of the nets that the
         change routed again

The picture (``make release-1.4.1-picture``) shows the south channel with the
used spares and the wires of the 36 rerouted nets. The wire that leaves the
top of the picture is ``net3366``, an inverter's output that also feeds
``u_cfg_xfer`` up to y = 270 um; the flag's cone taps it, so it was routed
again whole.

Stage times on this machine: synthesis 2.4 s, spare-kind synthesis 2.9 s,
changed registers 1.7 s, plan 4.5 s, spares and routing 2.3 s, final report
and GDS 13.2 s, proof 1.3 s; the whole sign-off run 3,124 s, most of it the
kit's extra DRC rules (3,106 s).

Before and after
----------------

Figures of sign-off's whole runs, release 1.4's rebuilt cluster against
release 1.4.1, unless named otherwise.

=============================================== ====================== ======================
Figure                                          Release 1.4            Release 1.4.1 (S9)
=============================================== ====================== ======================
Verdict                                         SIGNOFF PASS           SIGNOFF PASS
Setup at slow, func (ns)                        +1.056                 +1.056
Setup at typical / fast, func (ns)              +1.730 / +1.829        +1.730 / +1.829
Setup at slow, shift (ns)                       +1.547                 +1.547
Hold at fast, func / shift (ns)                 +0.110 / +0.110        +0.110 / +0.110
Hold at slow / typical, func (ns)               +0.287 / +0.173        +0.287 / +0.173
Hold in the hand-off SDC check, fast func (ns)  +0.112                 +0.112
Crossing hold at fast on the hand-off views,    0.250 / 0.345          0.251 / 0.345
clk to cfg_clk / cfg_clk to clk (ns)
Flat setup at slow / hold at fast (ns)          +0.248 / +0.110        +0.248 / +0.110
``cfg_clk`` mean arrival, slow / fast (ns)      1.569 / 0.649          1.570 / 0.649
Power, typical workload (mW)                    73.600                 73.606 (+0.008%)
Static IR drop, worst rail                      0.153%                 0.153%
Largest data edge at slow (worst-paths report)  0.714 ns               1.412 ns (below)
DRC with the kit's extra rules, LVS             clean (2,720 s)        clean (3,106 s)
Sign-off items passed                           31                     31
Cells added, removed, resized, moved            n/a                    0, 0, 0, 0
Scan chains at the top                          6, 447 to 448          6, 447 to 449 (0.4%)
=============================================== ====================== ======================

Worst paths on sign-off's parasitics (``make worst-paths`` and ``make
release-1.4.1-worst-paths``) are release 1.4's in every mode and corner: setup
at slow in ``func`` from ``s_axis_tvalid`` into the input feeder (+1.056 ns),
in ``shift`` from ``cfg_rst_n`` into the configuration reset synchronizer
(+1.547 ns), and hold at fast in both modes at ``u_mem_sw/u_imem``
``A_BM[19]`` (+0.110 ns). No path through the change comes near the worst.
The report's largest data edge is new: 1.412 ns at slow at
``spare_g02_o21ai_1_0/A1``, the wire from group 01's o21ai, used as a nand2
of the CFGSTS target decode that both the flag's cone and the read data's
term share, placed between them and 183 um from its spare. Sign-off's slew
check passes (its worst pin is still an SRAM pin at 0.346 of 0.595 ns), and
the flag's data input keeps 10 ns of setup slack, but it is the slowest edge
in the cluster.

At the changed registers, on the flow's own extraction (``slack.txt``):

=============================================== ====================== ======================
Endpoint                                        Release 1.4            Release 1.4.1
=============================================== ====================== ======================
``u_axil/s_axil_rdata[1]`` D, setup at slow     +4.062 ns              +3.311 ns
``u_axil/s_axil_rdata[1]`` D, hold at fast      +0.350 ns              +0.524 ns
``u_axil/state[1]`` (its scan input from the    +14.084 / +0.188 ns    +13.512 / +0.353 ns
new register), setup / hold
New register's D, setup at slow / hold at fast  n/a                    +10.030 / +0.782 ns
=============================================== ====================== ======================

The new register's clock, on sign-off's parasitics (``make
release-1.4.1-report``), against the 107 other ``cfg_clk`` registers:

====== ============ ================== ==================== ==================
Corner New register ``cfg_clk`` mean    Range of the others  Skew to the mean
====== ============ ================== ==================== ==================
slow   1.5920 ns    1.5766 ns          1.5583 to 1.5913 ns  +0.0154 ns
fast   0.6523 ns    0.6518 ns          0.6407 to 0.6689 ns  +0.0005 ns
====== ============ ================== ==================== ==================

At slow it is 0.8 ps later than the latest of the others, and at fast it
lies inside their range. Sign-off's ``cfg_clk`` mean moves by 1 ps.

Excerpts of the whole run (``signoff run signoff/pec_cluster_1_4_1.toml
--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  bench        16 of 16 items passed, 403 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... cell_area_um2=3.3391e+05 wire_length_um=2.6061e+06 power_mw=73.606
             period_ns=7.518 setup_slack_ns=1.0563 hold_slack_ns=0.11017 ...
    SIGNOFF PASS pec_cluster_1_4_1: 31 passed; not applicable: rebuilt, faults, record

The ten goals are the outline, release 1.4's setup and hold floors, the power
ceiling of 74.336 mW (release 1.4's 73.60 mW plus 1%) and no cell added,
removed, resized or moved. ``make checks`` then passed every check, release
1.4.1's scan shift through all 22 chains, its chain balance (447 to 449,
0.4%), TopMetal2 and flat timing among them.

Layers and checksums
--------------------

The GDS of release 1.4.1 differs from release 1.4's only in the cluster's own
top cell, and only on these layers (``flow/eco/gds_layers.py``, cell by cell;
shapes drawn in the top cell, and each via instance once on each layer below
it):

=========== ======= =========== =========== ======= =======
Layer       GDS     Base shapes ECO shapes  Added   Removed
=========== ======= =========== =========== ======= =======
Metal1      8/0     3,435       3,435       27      14
Via1        19/0    288         288         27      14
Metal2      10/0    175,849     175,886     324     198
Via2        29/0    263         263         114     38
Metal3      30/0    113,833     113,930     394     146
Via3        49/0    271         271         106     31
Metal4      50/0    38,615      38,694      317     111
Via4        66/0    112         112         78      26
Metal5      67/0    31,986      32,027      268     173
TopVia1     125/0   17          17          6       4
TopMetal1   126/0   4,117       4,115       11      11
=========== ======= =========== =========== ======= =======

Every other layer is unchanged, the base layers among them (Activ, GatPoly,
Cont, NWell, pSD and the rest), and no cell other than the top differs. The
router moved a few wires of neighbouring nets on Metal1 and TopMetal1 as it
routed the touched nets, which is why those two masks change too.

=========================================== ================================================================
File                                        SHA-256
=========================================== ================================================================
release 1.4 cluster ``base/6_final.def``    ``399707fc57f256943ee292ac0d5f9be87262863a21681abe4e83c2ccd5394e07``
release 1.4 cluster ``base/6_final.gds``    ``c8126dea6222112d8fe69d28cbaab89f7d879f0fda2f14a74266c85f9ef672f5``
release 1.4.1 ``eco_1_4_1/6_final.def``     ``e69c6248020988286f1fd5c7e64484d5bca764b90d5e200f89e9d96fd8cfdec4``
release 1.4.1 ``eco_1_4_1/6_final.gds``     ``3542306e229f47aa59b79fc74a93742aafecb54a5975299917255eb16c18a079``
=========================================== ================================================================

The DEFs are the same byte for byte in every build of these sources. A GDS
file carries the time it was written, so its checksum differs from build to
build; ``gds_layers.py`` compares its content, cell by cell and layer by
layer, and found no difference between this run's GDS files and those of
release 1.4.1's release run.

Hand-off
--------

``make handoff-1.4.1`` wrote release 1.4.1's views to
``build/handoff_1_4_1/`` and passed every check: the constraints of both modes
at both corners (hold at fast +0.112 ns, crossings 0.251 and 0.345 ns), the
Liberty models of both modes against the routed cluster (largest difference
0.002 ns in functional mode), the abstract, and the netlists with supplies
(294,409 instances, the used spare flip-flop among them). ``make
handoff-faults-1.4.1`` saw each check fail on its spoiled copy. The cluster's
LEF has the same pins, shapes and obstructions as release 1.4's; only the
antenna figures of ``s_axil_rresp[1]`` differ, because that register's output
now also feeds the flag's cone. The tile's views are release 1.4's.

Open and not run
----------------

* The stage chooses spares by distance, not by timing. The flag's last gate
  went 287 um away, to group 03, because group 02's two nand2 and their
  substitutes were taken; the path keeps about 10 ns of its 15 ns.
* The testbench cannot reach the case in which a set and a clear of the flag
  meet, since the slave takes one access at a time; the specification gives
  the outcome (the set wins) and the RTL follows it, but no test checks it.
  SLVERR on a write is covered only because this RTL ends the write caught by
  the core reset that way; the specification also allows OKAY there. The
  min_reset and link runs track the flag in the model but do not compare it.
* Sign-off's mutants are drawn at random over the RTL, and none of the 56
  drawn in this run fell on the flag's logic (two fell elsewhere in the
  slave and were caught). The seven deliberate faults above stand in for
  them there, run by hand in a scratch copy.
* The shared nand2 of the CFGSTS target decode sits between the two cones
  that read it, 183 um from its spare, and its output edge reaches 1.41 ns at
  slow, against 0.71 ns for the worst edge of release 1.4. Sign-off passes
  it; a planner that copies a shared gate for each far consumer, or buffers
  it on a spare mux2 as it does a shared term, would halve the wire.
* Eleven masks change, not only the lower metals: the router's incremental
  pass is free to move neighbouring wires on every layer. Holding the upper
  layers would need the touched nets routed in a scratch session with every
  other net held as special wiring, which the stage does not do.
* Earlier open items stand: ``cfg_clk`` 0.069 ns after ``clk`` at slow, no
  density DRC, supply netlists not run through LVS or simulation, surviving
  mutants 20 and 103 (proved by ``make formal``).
