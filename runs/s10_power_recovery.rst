S10: release 1.5, clock gates at both levels
=============================================

Release 1.5 puts the registers that load in few cycles behind clock gates, at
both levels, to cut power at the workload (design plan, Clock gating). This
run measured the registers first, gated them, sized the tile again and judged
it at placement and global route, built both levels to GDS, and closed with a
whole sign-off of each level with ``--record`` (tile at commit 3e5c33a, the
cluster at 87ec02c, after one net of its route was routed again): SIGNOFF
PASS at both levels, 28 and 31 items, the kit's extra DRC rules on, the
faults check with nine faults, and ``make checks`` passing with
``signoff/pending`` empty. The figures are in ``runs/signoff.csv``. What this
run leaves open is listed at its end.

Measurement before the change
-----------------------------

``make register-table`` read release 1.4.1's RTL with Yosys, ran the
workload on that netlist in Verilator (5.565 cycles per pixel, as on the RTL)
and joined every register group with run S9's sign-off power. The whole
table is ``runs/tables/s10_registers_release_1_4_1.txt``, and the power of
release 1.4.1 by kind and unit is ``runs/tables/s10_power_release_1_4_1.txt``.
The groups that decided the change:

=============================== ======== ======= ============================= ==========
Group (tile)                    Bits     Load    Enable from                   uW
=============================== ======== ======= ============================= ==========
Fetch queue words               128      0.50    issue, arrival (selection)    767
Loop counters                   128      0.005   RD word through ``issue``     713
Saved PCs                       40       0.000   the stall itself              223
R receive word                  38       0.110   ``rtr_rx_valid`` (tile input) 197
R transmit word                 38       0.037   ``send_on`` (EX registers)    183
Product register                36       0.330   ``ex_mul``                    179
EX operands                     48       0.660   ``issue``                     333
Write-back and MW data          32       0.586   ``mw_we``, ``ex_w0``          250
H, V receive and transmit words 64       0.000   tile inputs / ``send_on``     362
Data memory address and data    24       0.000   EX load, store                136
=============================== ======== ======= ============================= ==========

At the top the router's input, staging and receive words (432 bits, load 0.04
to 0.11, 2.34 mW), the output feeder's queue (136 bits, 0.03, 0.78 mW), the
memory ports' host slots and read data (424 bits, 0.002) and the AXI4-Lite
slave's request and response registers (87 bits, 0.02) load rarely; the
performance counters (165 bits), the stream feeders' line registers and the
memory read registers load in every cycle.

What was gated
--------------

The rule and the tile's groups are in the plan. In the tile 328 registers
joined the register file's 1,024 behind gates: 14 gates on twigs (loop
counters, transmit words, data memory address and data, product) and 9 leaf
gates for the receive words, whose enables come from tile inputs. At the top
56 gates put 1,611 of the 2,693 flip-flops behind exact enables (router 626 of
746, output feeder 224 of 445, input feeder 124 of 418, configuration
transfer 126 of 317, each memory port 106 of 165, AXI4-Lite slave 87 of 100 on
``cfg_clk``). ``make check-rf-gating`` and ``make check-gating-cluster``:

    register-file flip-flops behind a clock gate: 1024 of 1024 (100.0%) through 64 gates, target at least 90%: pass
    pec_tile flip-flops behind a clock gate: 1352 of 1816 (74.4%) through 87 gates, reported
    pec_cluster flip-flops behind a clock gate: 1611 of 2693 (59.8%) through 56 gates, reported

The testbench passes unchanged with 5.565 cycles per pixel; coverage and the
mutant check pass at both levels. Sign-off's faults check plants nine faults
(the seven of release 1.4.1's flag and two of the gates: the loop counters'
gate missing a LOOP, every transmit gate opening on the H link's SEND) and
each fails the bench (297 s at ``-j 6``).

Tile trials
-----------

The tile was judged at placement, global route and routing, about 80 s a
run, on the flow's own extraction:

=== ========================================== ======== ========= ========== =============== ===========
Run Change                                     Rows     Placed    Tightest   Setup / hold    Note
=== ========================================== ======== ========= ========== =============== ===========
T1  first gates (258 registers), no receive    167      51.9%     101%       +0.161 / +0.126 8.505 mW
T2  receive gates driving eight registers      167      51.6%     100%       +0.068 / +0.124 see below
T3  166 rows, a leaf for every eight registers 166      52.3%     110%       -0.120 / +0.098 product
T4  leaf gate behind a delay buffer            166      52.3%     106%       +0.107 / +0.121 0.13 late
T5  leaf gate on a twig, buffer leaves         166      52.3%     105%       -0.003 / +0.111 predecode
T6  predecode offset 0.12 ns                   166      52.3%     107%       +0.232 / +0.104 S10's tile
=== ========================================== ======== ========= ========== =============== ===========

T1 missed the power goal by 0.005 mW (sign-off's power item: 8.505 mW), so
the receive words, the largest group left, were gated too. In T2 each of
their gates drove eight clock pins itself, with a 0.46 ns edge and the
registers 0.38 ns late (1.20 ns against a mean of 0.82 ns): the kit's gate is
too weak for that, so from T4 a buffer follows it. The hold logic that left
also dropped the placed tile to 51.6% at 167 rows, outside 52% +- 0.31, so
from T3 the core has 166 rows. In T3 the worst path was the multiplier into
the product register, whose gated leaves came out 0.036 ns early; fewer,
fuller leaves (eight registers each) moved it. T4's leaf gates came out
0.13 ns late behind a delay buffer and a buffer, so T5 hangs them on twigs.
T5 then failed the predecode port path by 0.003 ns: the port budgets count
from a reference register, here ``u_comm/rtr_tx_data[2]`` behind a gate,
whose late arrival at slow was 0.981 ns against a mean of 0.854 ns, where
release 1.4's reference stood 0.061 ns above its mean. T6 moves the
predecode registers' offset from 0.08 to 0.12 ns, within the port check's
2%.

The tightest area at global route stayed between 100 and 110% of what
detailed routing can fill, against 113% in run S5, and the router left no
violation in any trial, so the 166-row outline was frozen (die 642.72 x
642.60 um, a goal in ``signoff/pec_tile.toml``).

Tile sign-off
-------------

The tile rebuilt on main (the same figures as T6) passed every check of its
whole sign-off but the record (28 passed), and the closing run with
``--record`` gave SIGNOFF PASS with the same figures. From its report:

    setup/func/slow_1p08V_125C  0.16854 ns, imem_rdata[6] to u_fetch/queue_pre[3][2]/D
    hold/func/fast_1p32V_m40C   0.11774 ns, nbr_h_rx_data[12] to u_comm/rx_h_data[12]/D
    port_skew/func/slow         0.13143 ns (at most 0.3), u_fetch/queue_pre[2][0]/CLK at 1.018, mean 0.8869
    drop/VDD                    0.051417 % (at most 1.5)
    goals power_mw 8.037 (at most 8.5), die_area_um2 4.1301e+05 (at most 4.1301e+05)
    mutants: survivor 5 (an R receive leaf gate held open), proved equal in the cluster (make formal)

``make clock-tree-report``: 455 cells with the 87 gates, registers 6 to 8
cells from ``clk``, mean insertion 0.887 ns at slow and 0.391 ns at fast,
skew at slow 0.142 ns with the predecode offset taken out (0.188 with it),
against release 1.4's 0.103 ns and the release floor of 0.113 ns. This floor
is missed: the register file's gates spread from 0.899 to 0.982 ns on
sign-off's parasitics, the R transmit word's leaves, which span 268 um,
reach 1.014 ns, and the receive words' leaf gates come out at 0.87 to
0.91 ns. The tree is balanced on placement estimates only; a balance on
routed parasitics is the next step. On sign-off's parasitics the predecode
registers stand 0.112 ns after the others at slow and 0.043 ns at fast, which
``make clock-tree-report`` now takes out at fast (0.049 ns of skew there).

Cluster
-------

The cluster was rebuilt around the 166-row tile, first with the top ungated
(routed setup +0.974 ns, hold +0.118 ns on the flow's extraction) and then
with the top's gates (setup +0.602 ns, hold +0.117 ns). The tiles stand in
release 1.2's frames: every SRAM, pin, strap and row is where release 1.2 put
it, the channels are 29.76 and 26.46 um, and ``make cluster-check-floorplan``
passes. The top's scan stitching and floorplan check had to trace clocks
through gates (a first run stopped with ``FLW-0932``, no clock port behind a
gated register). At global route the tightest area was 126% with the top
ungated and 124% with its gates (94 tracks over on 88 gcell edges, all with
free tracks; release 1.3's run S7 had 389 tracks on 358 edges).

Sign-off's power item on that layout: 56.028 mW against the goal of
62.57 mW.

Power before and after
----------------------

From ``flow/power/breakdown.py`` on run S9's and this run's sign-off folders:

=========================== ========= ========= =========
Tile (mW)                   1.4.1     S10       change
=========================== ========= ========= =========
register-file flip-flops    1.710     1.710     0.0%
other flip-flops            4.671     3.133     -32.9%
clock gates                 0.135     0.191     +41.7%
clock-tree cells            1.594     1.206     -24.3%
other logic                 1.893     1.796     -5.1%
total                       10.004    8.037     -19.7%
=========================== ========= ========= =========

=========================== ========= ========= =========
Cluster (mW)                1.4.1     S10       change
=========================== ========= ========= =========
flip-flops and latches      14.853    7.032     -52.7%
clock gates                 0         0.146     new
clock-tree cells            5.769     3.863     -33.0%
SRAMs                       11.551    11.555    0.0%
tiles (four)                40.017    32.148    -19.7%
other logic                 1.415     1.285     -9.2%
total                       73.606    56.028    -23.9%
=========================== ========= ========= =========

By unit the tile's communication registers fell 77%, the scheduler 53%, the
LSU 25% and the multiplier 21%; at the top the router fell 71% (4.32 to
1.25 mW), the AXI4-Lite slave 83%, the output feeder 42%, the configuration
transfer 38%, the memory ports 11 to 15% (their SRAMs do not change) and the
top's clock tree 30%. The plan's estimates were 8.0 to 8.4 mW for the tile
and about 26 mW for the top; the top came out at 23.88 mW.

Equivalence with release 1.4.1
------------------------------

``make gating-equiv`` compares each level's gated synthesis with a reference
written from release 1.4.1's RTL (commit 528c883), each gate taken as its
registers' load enable. A register-by-register job stops at once: every new
gate is a register (its latch) with no partner in the reference, and at the
tile the 128 loop-counter bits also differ as functions of the paired
registers, since their enable no longer reads the stall term and is equal only
under the invariant that ``make formal`` proves (``fetch_predecode``). The
jobs therefore compare sequentially with registers free, in mode replace:

============ ============================================================== ==========
Level        Outcome                                                        Time
============ ============================================================== ==========
pec_cluster  EQUIVALENT, the checker accepted the certificate (tiles and    about 10 s
             SRAMs as boxes, ``scan_en`` at 0)
pec_tile     INCONCLUSIVE from its reset: no relation between the           1,800 s
             registers found within the budget
============ ============================================================== ==========

At the tile the testbench stands alone for the claim that no cycle of
behaviour changed (with sign-off's equivalence between the gated RTL and its
layout, and ``make formal``'s proof of the loop counters' enable). The top's
gates were also checked one module at a time against the old enables by a
Yosys equivalence run outside the project. Sign-off's tile equivalence rests
25 of 5,576 compare points (``u_mul.product_q``) on 20,000 random cycles. The
project's own ``make tile-equiv`` (the placed tile's netlist against the RTL,
6 s) ends EQUIVALENT with a certificate that the checker accepted, so it
covers those points in full for the placed netlist; the routed netlist adds
only the clock tree, hold and routed repair cells, which sign-off's equiv and
rtl items compare.

Tile skew trials
----------------

The tile's skew at slow (0.142 ns with the predecode offset out, on
sign-off's parasitics) comes from three groups: the R transmit word's 38
registers arrive late (0.963 ns mean against 0.93), the receive words behind
leaf gates early (0.83 to 0.87 ns on the flow's extraction), and the predecode
registers reach about 0.10 ns of their planned 0.12 ns offset. Two trials on
the flow's extraction did not help: judging each leaf of a wide gate by its own
registers gave 0.134 ns, and splitting a wide gate's output inverter in two
made one half 0.28 ns late (0.311 ns). Neither went into the flow. A balance
on routed parasitics, or a second gate for the R transmit word, is the next
step.

Cluster routing
---------------

The first whole sign-off of the cluster failed one routing item:

    fail rules/Metal_Spacing/Metal5: 1 in routing/violations.txt: net4358 at 883.715 374.115 um

net4358, a repair buffer's net crossing the SE tile on TopMetal1, has via
patches on Metal5 that leave a 10 nm step, which sign-off's checker reads as a
spacing fault while the router's own check at the end of the route stage
passed it. Routing the net again (its wires destroyed, an incremental global
and detailed route) gives a route without the step, and sign-off's routing
item passes (6 of 6). The route stage now does that for the nets listed in
``CLUSTER_REROUTE_NETS`` (``flow/pec_cluster/route_exit.tcl``).

Hand-off Liberty figure
-----------------------

The hand-off's Liberty check compares the cluster's slow model with the
routed cluster: the hold arc of ``s_axil_awvalid`` is 0.458 ns in the model
and 0.424 ns on the routed cluster (tolerance 0.020 ns). The routed path ends
at ``u_axil/target[0]``, a free register on ``cfg_clk``. The model's fall
hold table for the pin rises from 0.442 ns at a 0 ns clock edge to about
0.50 ns at the check's 0.1 ns, a dependence on the clock's transition about
twice what the routed cluster shows, while every other AXI4-Lite input
matches to 1 ps. Which endpoint the model's arc was taken from (possibly one
behind the slave's new clock gates) was not found in this run.

Closing runs
------------

=================================== ================ ================ ==========================
Figure                              Release 1.4.1    S10              Floor or target
=================================== ================ ================ ==========================
Tile setup at slow                  +0.167 ns        +0.169 ns        at least +0.10 ns
Tile hold at fast                   +0.117 ns        +0.118 ns        at least +0.10 ns
Cluster setup at slow               +1.056 ns        +0.858 ns        at least 0
Cluster hold at fast                +0.110 ns        +0.119 ns        at least +0.10 ns
Flat timing, setup / hold           +0.248 / +0.110  +0.341 / +0.119  at least 0
Power at the workload, tile         10.004 mW        8.037 mW         at most 8.50 mW
Power at the workload, cluster      73.606 mW        56.028 mW        at most 62.57 mW
Static IR drop, tile / cluster      0.063 / 0.153%   0.051 / 0.078%   at most 1.5%
Tile die                            427,834 um2      413,012 um2      frozen, 166 rows
Tile utilization at placement       52.2%            52.3%            52% +- 0.31
Channels between tiles              29.76, 26.46 um  29.76, 26.46 um  at most 30 um
Register-file flops behind gates    100%             100%             at least 90%
All flops behind gates, tile / top  56% / 0%         74.4% / 59.8%    reported
Spares, tile / top                  1.06 / 1.05%     1.09 / 1.15%     at least 1%
Tile skew at slow, offset out       0.103 ns         0.142 ns         at most 0.113 ns (missed)
cfg_clk after clk at slow           0.069 ns         0.039 ns         0.03 ns (release 1.3, missed)
Cluster DRC with extra rules        3,106 s          4,864 s          0 markers
=================================== ================ ================ ==========================

The tile's worst setup path runs from ``imem_rdata[6]`` into
``u_fetch/queue_pre[3][2]``, the cluster's from ``u_cfg_xfer/height[3]`` into
``u_stream_in/sbuf_read_addr[7]``, and the cluster's worst hold is the output
feeder's write data into its stream buffer.

Hand-off and trial ECOs
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN=S10`` on the closing layouts built every view
(GDS, LEF, Liberty of both modes at slow and fast, netlists with and without
supply ports, SPEF, SDC) and passed the constraints check (crossings' hold
at fast 0.236 and 0.321 ns), the abstract and the supply netlists, but its
Liberty check fails one figure, the ``s_axil_awvalid`` hold arc described
above. ``make handoff-faults`` on these views: every hand-off check failed on
its spoiled input, as it must (10 faults, 79 s). ``make eco-trial``: the tile trial and the cluster trial pass their
sign-off checks (15 items each, the cluster's DRC with extra rules 4,292 s);
the cluster's check on the tile trial's views had not finished when this
record was written. ``make eco-fault`` passes: the tile stage refuses a reach
of 20 um, and the planner places the test patch's new register on
``spare_g01_sdfrbpq_1_0`` (158 um from its cone, a free ``cfg_clk`` leaf) at
the cluster's reach and refuses it at 20 um. The test patch was written
again against the gated slave.

Release bars in this build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on both levels, in this run's build folder and not
from a clean clone, gave SIGNOFF PASS: the tile 29 items in about 6 minutes,
the cluster 32 items with the nine faults and the record check (16 of 16
figures within their bounds of the recorded ones) in about 21 minutes. This
is not the release run, which starts from an empty build folder with the
locked files beside it.

Open after this run
-------------------

- Tile skew at slow 0.142 ns with the predecode offset out, against 0.113 ns.
- The hand-off Liberty check's ``s_axil_awvalid`` hold arc (0.035 ns off, the
  model the more pessimistic).
- ``make gating-equiv-tile`` inconclusive, as described.
- The release run of release 1.5.
