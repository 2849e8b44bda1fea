S11: the hand-off model's gate inputs, and trials of the tile's clock skew
==========================================================================

Run S11 works on release 1.5's closing layouts of run S10 (commit 87ec02c;
``runs/s10_power_recovery.rst``), which no step here changes. It decided two
things: how the cluster's hand-off timing model is written, which mended the
one figure of the hand-off Liberty check that run S10 left failing, and that
none of the tile clock-tree trials below goes into release 1.5, whose tile
skew stays above its floor.

Hand-off Liberty check
----------------------

Run S10's ``make handoff`` failed one figure of the Liberty check: the hold
arc of ``s_axil_awvalid`` at slow was 0.458 ns in the model and 0.424 ns on
the routed cluster, against a tolerance of 0.020 ns. Both sessions were read
path by path:

- On the routed cluster (OpenROAD's ``sta``, the hand-off netlist and SPEF, the
  check's 0.1 ns slews) the hold path runs from the port through
  ``input2472`` (buf_1), ``u_axil/_327_`` (and2_2), ``u_axil/_346_``
  (a22oi_1) and ``u_axil/_348_`` (o21ai_1) into ``u_axil/target[0]``; with
  zero slews it gives 0.408 ns, with 0.1 ns 0.424 ns.
- In the session that writes the model, on the same database and parasitics,
  the same path is 0.034 ns faster, all of it in ``u_axil/_346_``: 0.256 ns
  against 0.289 ns. That session's delay report for the arc shows an
  allowance that the other lacks, for inputs that switch together (-0.035 ns
  on the falling input), because the a22oi's inputs A2 and B2 both follow
  ``s_axil_awvalid``. With zero slews the model's table gives 0.442 ns, which
  is this faster path's figure.

So the model was the more pessimistic for hold, but it did not say what
sign-off's timer and the chip's read, which take a gate's inputs one at a
time. The sessions that write the cluster's functional models and both
levels' shift models now take them one at a time as well (``MODEL_SETTINGS``,
``tools/model_timing.tcl``; commits 5c83f5d and 05074ff). The tile's own
views, which the cluster's sign-off reads, are written as before, so no
sign-off figure of run S10 moves.

``make handoff HANDOFF_RUN=S11-test`` on run S10's layouts, 150 s:

=================================================== ========== ==========
Hand-off check                                      Run S10    Run S11
=================================================== ========== ==========
Liberty, functional, slow: largest difference       0.035 ns   0.002 ns
Liberty, functional, fast: largest difference       0.015 ns   0.002 ns
Liberty, shift, slow / fast: largest difference     0.003 /    0.003 /
                                                    0.002 ns   0.002 ns
Figures beyond the 0.020 ns tolerance               1          0
Constraints: hold at fast, cluster                  0.111 ns   0.111 ns
Crossings' hold at fast, clk to cfg_clk / back      0.236 /    0.236 /
                                                    0.321 ns   0.321 ns
Abstract, supply netlists                           pass       pass
=================================================== ========== ==========

Every hand-off check passes. ``make handoff-faults`` on these views: every
check failed on its spoiled input, as it must (68 s).

Tile clock skew trials
----------------------

The tile's skew at slow, with the predecode offset taken out, is 0.142 ns on
sign-off's parasitics against the floor of 0.113 ns. The trials were judged on
the tree step's database (``4_cts``) with placement estimates, where run S10's
tree reads 0.145 ns: per leaf, the estimate and sign-off's parasitics differ by
0.007 ns in the root mean square, so the skew is decided at the tree step, not
by the routed wires.

What the arrivals show on run S10's tree:

- The twigs hand the clock on between 0.387 and 0.473 ns at placement
  (0.427 to 0.522 ns on sign-off's parasitics). A branch has only inv_4,
  inv_8 and inv_16 to choose from: ``clk_branch_3`` brings its twigs' loads
  0.035 ns late as inv_4 and 0.037 ns early as inv_8, and the twigs' own size
  moves their loads by less than 0.03 ns. The register-file gates under the
  late twigs (``g_reg[1]`` of threads 0, 1, 5 and 7) end 0.04 to 0.05 ns late.
- The R transmit word's gate drives five leaves over 268 um; sized one at a
  time its far leaves kept inv_2 and came out up to 0.066 ns late, while inv_4
  for all five gives a mean of 0.878 ns against a target of 0.846 ns.
- The receive words' leaf gates come out 0.045 ns early with their largest
  leaf buffer (buf_16), and a buffer ahead of the gate adds about 0.08 ns,
  which leaves them 0.04 to 0.06 ns late.
- The predecode registers' four leaves spread by 0.075 ns.

Trials, each the tree step alone on run S10's placement (``clock_tree.tcl``
in scratch checkouts, not committed). Run S10's trial T4 had already put a
delay buffer ahead of the leaf gates and found them 0.13 ns late:

=============================================================== ======================
Trial                                                            Skew at placement (ns)
=============================================================== ======================
Run S10's tree                                                   0.145
A delay buffer ahead of each leaf gate                           0.103
The same, the target raised to 0.852 / 0.857 / 0.867 ns          0.115 / 0.096 / 0.106
The same, the target raised to 0.877 / 0.880 / 0.890 / 0.900 ns  0.107 / 0.103 / 0.124 /
                                                                 0.136
The same, the target raised to the latest gate (0.917 ns)        0.127
Delay buffers, and a driver's leaves sized together first        0.109; 0.101 and 0.115
(target kept; raised to 0.848 and 0.878 ns)                      raised
The same, each size judged by its worst register                 0.114 to 0.134
No delay buffers, leaves sized together                          0.126
The same, branches and twigs judged by the gates alone           0.126 (same sizes)
The same, branches and twigs favouring early arrival             0.122
=============================================================== ======================

None went into the flow. The best figure, 0.096 ns, comes from one target out
of nine, which scattered between 0.096 and 0.136 ns with no trend in the
target; it rests on which discrete sizes the rounds happened to reach and
would not hold with the next netlist. Release 1.5 keeps run S10's tree, and its
tile skew floor stays missed. What the trials point to for a later release: a
finer step at the branches (more branches with fewer twigs each, or the
branch cells placed along their nets), a delay for the leaf gates shorter
than a buffer, and leaves sized together below the wide gates.

Tile gating proof with a longer budget
--------------------------------------

``make gating-equiv-tile`` (registers free, from reset) had ended undecided in
run S10 when its search for a relation between the registers used up its
share of the 1,800 s budget at 1,287 s. The same job was run again by hand
on the same inputs with a budget of 7,200 s: it ended undecided in the same
way, the search's share used up at 4,509 s with no relation found. The rule
keeps its 1,800 s budget, and for the gated tile the testbench stands alone
against release 1.4.1's RTL.

Trial ECO on the cluster with the tile trial's views
----------------------------------------------------

See the release record of release 1.5 for the cluster's check on the tile
trial's views, which run S10 had left unfinished.
