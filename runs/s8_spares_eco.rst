S8: spare cells at both levels, the tile's clock skew, and metal-only ECOs
==========================================================================

Both levels rebuilt on release 1.3's outlines, RTL and testbench with spare
groups in their base layers (design plan, section Spares), a planned reset
tree in the tile, and the tile's clock tree balanced again. The cluster was
rebuilt on the new tile views. The whole sign-off of each level with
``--record``, the kit's extra DRC rules included at both levels, gives
SIGNOFF PASS, and ``make checks``, ``make handoff`` with its checks and
``make handoff-faults`` pass with nothing pending. The layouts are those of
commit 8e1ec16, which release 1.4 (a08e6a3) rebuilds with the same figures.
The tile's trial ECO went through the new ECO stage on these databases and
passed its sign-off checks; the cluster's failed setup until the planner was
changed (release record).

Causes and fixes
----------------

Room for the spares. The tile's placed cells filled 52.10% of its core in
S7, against 52% +- 0.31, and 1% of spares would have taken it to about 52.6%.
The placed area by class and unit showed two trees that cost more than they
need: global placement's timing repair hung the reset register's 1,815
reset pins on 283 buffers up to 15 levels deep (2,145 um2), and the
``scan_en`` tree's leaves were buffers sized for speed. Both trees are now
built by the tile's resize hook as two inverter levels (leaves and
branches, as many leaves as eight loads each need) under buffer trunks,
which saved about 1,300 um2. The spare flip-flops stand in alternate groups
only. Two other tries did not serve: leaving out the flow's port buffers
saved 2,300 um2, but sign-off's electrical check wants a buffer at every
port; keeping no resize from timing-driven placement
(``GPL_KEEP_OVERFLOW = 0``) let the first repair add 1,707 buffers instead.
The placed tile now fills 52.23% of its core with the spares.

Tile clock skew. S7's per-register arrivals on sign-off's parasitics showed
three causes: the twigs were sized for their load alone and handed the clock
to the gates 0.10 ns apart, splitting for span left leaves of one or two
registers far from the rest (``wb_thread[0]`` alone at 0.717 ns), and each
leaf was sized against its own registers although it also slowed its
neighbours. The tree now splits the free registers and leaves evenly into
groups of about seven, keeps the upper levels at ``inv_4`` or larger and
balances them so every gate and delay buffer sees the clock at one time, and
sizes each leaf for all the registers of its driver (design plan, Tile clock
tree).

Spare flip-flops' clocks. With the spare flip-flops on the tree, the tile's
power at sign-off was 10.036 mW, over release 1.3's 9.93 mW plus 1%. Their
eight clock pins and the leaves they needed took 0.03 mW; tied off, the same
layout gives 10.004 mW. The project's placed-design and hand-off SDC checks
accept the spares' unclocked clock pins by name and count them.

ECO taps. On these layouts the tile trial's first plan tapped a net driven
by an ``inv_1`` (``net4169``) with a wire to a spare 160 um away, and the path
from ``u_decode/ex_imm[6]`` to ``u_fetch/fetch_pc[2]`` failed setup by 0.121
ns at sign-off. The planner now reads every net's setup slack on the base
layout and taps only nets with 0.6 ns or more; a register output below that
is tapped once, by an inverter pair at its driver.

Flat timing. The spares' open outputs (152 free in each tile and 180 at the
top) are drivers with no wire to extract, which put the flat check's count of
bare drivers at 856 of 75,102, over its 1%. The rule now counts loaded drivers
(0) and reports the unloaded ones beside them.

Tile
----

Figures on sign-off's parasitics. Levels, insertion and clock power are
from ``make clock-tree-report``, ``scan_en`` from ``make scan-enable-report``,
the spares from ``make check-spares``.

=============================================== ====================== ======================
Figure                                          S7 (release 1.3)       S8 (release 1.4)
=============================================== ====================== ======================
Spare groups, cells (tie cells among them)      none                   16, 208 (56)
Spare kinds                                                            inv_1 32, nand2_1 32,
                                                                       nor2_1, a21oi_1,
                                                                       o21ai_1, xor2_1,
                                                                       mux2_1 16 each,
                                                                       sdfrbpq_1 8
Spare area, share of the placed cells           none                   2,250 um2, 1.06%
Largest distance from a cell to a group         none                   114.7 um
Utilization placed / routed                     52.1% / 54.7%          52.2% (52.23) / 54.6%
Reset tree cells and levels                     283 buffers, 2 to 15   263, 3
Clock tree cells (besides 64 clock gates)       405                    367
Cell levels from ``clk`` to a register          7 to 8                 7 to 8
Insertion min / mean / max, slow (ns)           0.717 / 0.873 / 0.979  0.788 / 0.833 / 0.915
Skew, slow (ns)                                 0.261                  0.127
Skew, slow, predecode offset taken out (ns)     not measured           0.103
Insertion min / mean / max, fast (ns)           0.322 / 0.383 / 0.429  0.338 / 0.370 / 0.413
Skew, fast, all / predecode offset out (ns)     0.107 / not measured   0.075 / 0.052
Clock-network power, typical workload (mW)      5.933                  5.980
  tree cells                                    1.700                  1.730
  registers' clock pins (internal)              4.233                  4.251
``scan_en`` cells and levels                    293, 4                 272, 4
``scan_en`` at the farthest pin, slow (ns)      1.185                  1.477
Shift model's ``scan_en`` setup, rise / fall    0.954 / 0.911          1.332 / 1.381
Setup slack, slow, func and shift (ns)          +0.137                 +0.167
Hold slack, fast, func and shift (ns)           +0.122                 +0.117
Hold slack in the hand-off SDC check (ns)       +0.128                 +0.133
Power, typical workload (mW)                    9.932                  10.004 (+0.7%)
Static IR drop, VDD                             0.053%                 0.063%
Cell area (um2)                                 223,102                222,964
Global route overflow                           1 edge, 1 track        2 edges, 2 tracks
DRC (with the kit's extra rules), LVS           clean (extra rules     clean, in the whole run
                                                in a separate run)
=============================================== ====================== ======================

Worst paths (sign-off): setup at slow from ``imem_rdata[29]`` into
``u_fetch/queue_pre[3][4]`` (+0.167 ns), as in S7; hold at fast from
``u_regfile/g_thread[5].g_reg[4]`` bit 2 into the same bit of thread 6
(+0.117 ns). The port registers lie at most 0.082 ns from the mean arrival at
slow (S7 0.111 ns). The predecode registers see the clock 0.080 ns after the
others at slow and 0.038 ns at fast, as planned.

The spare groups follow from the placed cells: with 168 rows instead of 169
(``make tile-place TILE_ROWS=168`` in a scratch folder) the same 16 groups,
208 cells and names came out at places that follow the cells, the farthest
cell 115.7 um from a group, and a rerun gave a byte-identical placed DEF.

Cluster
-------

=============================================== ====================== ======================
Figure                                          S7 (release 1.3)       S8 (release 1.4)
=============================================== ====================== ======================
Spare groups (south, north, east), cells        none                   18 (4, 7, 7), 252
Spare area, share of the placed cells           none                   3,168 um2, 1.05%
Largest distance from a cell to a group         none                   826 um (channels)
Setup slack, slow (ns)                          +0.604                 +1.056
Hold slack, fast (ns)                           +0.111                 +0.110
Hold slack in the hand-off SDC check (ns)       +0.114                 +0.112
Flat setup at slow / hold at fast (ns)          +0.230 / +0.071        +0.248 / +0.110
Crossing hold at fast, clk to cfg_clk (ns)      0.279                  0.250
Crossing hold at fast, cfg_clk to clk (ns)      0.291                  0.345
``clk`` / ``cfg_clk`` mean, slow (ns)           1.342 / 1.388          1.500 / 1.569
``clk`` / ``cfg_clk`` mean, fast (ns)           0.544 / 0.597          0.623 / 0.649
Power, typical workload (mW)                    73.652                 73.600
Clock power of the top's trees (mW)             6.057                  5.767
Static IR drop, worst rail                      0.119%                 0.153%
Cell area (um2)                                 330,072                333,911
Global route overflow                           358 edges, 389 tracks  235 edges, 257 tracks
DRC (with the kit's extra rules), LVS           clean (extra rules     clean, in the whole run
                                                in a separate run)     (2,416 s of DRC)
=============================================== ====================== ======================

Worst paths: setup at slow from ``s_axis_tvalid`` into the input feeder
(+1.056 ns); hold at fast at ``u_mem_sw/u_imem`` ``A_BM[19]`` (+0.110 ns).
Global route overflow is all on edges with free tracks, and the router leaves
no violation. The worst flat hold path is now at fast in the tiles' register
file (+0.110 ns), no longer at ``link_out_data[18]``.

Trial ECOs
----------

Each trial patch (``eco/``) went through the ECO stage on these databases,
and sign-off judged the result with its own configuration, whose ``[frozen]``
section holds base layers, ports, pins and outline to the base DEF. The
figures below are those of the stage as run S8 left it, the tile's from this
run and the cluster's from the release run, which rebuilt the same databases.

=============================================== ====================== ======================
Figure                                          Tile                   Cluster
=============================================== ====================== ======================
Patch                                           ``pec_comm``: valid    ``pec_cfg_xfer``: TCTL
                                                and credit pulses      operation 3 raises no
                                                only for a word that   ``ctl_valid``
                                                is there
Registers whose next state changed              6                      4
Gates on spares                                 21                     15
Cells added, removed, resized, moved            0, 0, 0, 0             0, 0, 0, 0
Nets rerouted (sign-off's count)                53                     64
Setup at slow, base / after (ns)                +0.167 / +0.107        +1.056 / -0.954
Hold at fast, base / after (ns)                 +0.117 / +0.117        +0.110 / +0.110
Sign-off (frozen, equiv, rtl, routing,          PASS every item        FAIL slack and
antenna, drc, lvs, timing)                                             electrical (slew)
=============================================== ====================== ======================

The tile's spares came from groups 0, 1, 4, 5, 8 and 12: seven inverters,
four NAND2 and five NOR2, and standing in for others, two A21OI and an O21AI
as NOR2, and an O21AI and an XOR2 as inverters. Four of the inverters are the
pairs at the drivers of two register outputs with little slack. The stage
itself takes about 20 s, sign-off's checks about 4 minutes at the tile and an
hour at the cluster, most of it the kit's extra DRC rules.

The cluster's trial failed at the slow corner: a tap on a ``nor4_1``'s
output 520 um from its spare (slew 3.5 ns), and a cone of 15 gates shared by
four registers 660 um apart on spares of three groups. The release record
(``runs/release_1_4.rst``) gives the cause in full, the three changes of the
planner that were tried, and the trials as they passed with the stage that
was kept.

Open and not run
----------------

* The stage has no timing-driven choice of spares, only the rules for taps
  and for keeping an old cone (release record).
* The stage does not use the spare flip-flops. A change that needs a new
  register is refused.
* The cluster's spare groups leave the cells in the channels between the tiles
  up to 826 um from a group. The release asks for a distance at the tile only.
* ``cfg_clk``'s registers see the clock 0.069 ns after ``clk``'s at slow and
  0.026 ns at fast; release 1.3's target of 0.03 ns is not a target of this
  release and stays missed at slow.
* Density was not checked by sign-off's DRC at either level.
