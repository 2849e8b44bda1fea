Releases
========

Each release is one commit of this repository, rebuilt from a clone of that
commit into an empty folder (``build/`` empty) by ``make signoff``. The direct
``signoff run`` commands need HOME set (an empty folder serves), because the
LVS step's Magic crashes without one. The newest release comes first.

=========  ========  =========  ==========================================================
Release    Commit    Run        Change
=========  ========  =========  ==========================================================
1.5        05074ff   S10, S11   clock gates at both levels, tile three rows smaller
1.4.1      075b0e0   S9         CFGSTS sticky error flag, metal-only ECO on release 1.4
1.4        a08e6a3   S8         spare cells, ECO stage, tile clock tree balanced again
1.3        308a83e   S7         tile clock and ``scan_en`` trees built by plan
1.2        fdb5cf4   S6         smaller cluster outline (2,020 um, 606 um notch)
1.1        add4caf   S5         tile one row smaller, shift-mode hand-off models
1.0        f0b2ef4   S4         first release
=========  ========  =========  ==========================================================

Release notes
-------------

Release 1.5 is commit 05074ff. It is the full-layer release for power at the
workload: release 1.4.1's CFGSTS flag folded into ``rtl/``, ``tb/`` and the
reference model (commit 528c883), clock gates at both levels for the
registers that load rarely (the plan's Clock gating section; 87 gates in each
tile, 56 at the top, every one the kit's gate with its test enable on
``scan_en``), the tile's tree plan extended to those gates, and the tile
three rows smaller (166 rows, 642.72 x 642.60 um), each tile standing in
release 1.2's frame so that the cluster's outline, SRAMs, pins and grid stay
release 1.2's. Its closing runs are run S10 (commit 87ec02c,
``runs/s10_power_recovery.rst``), whose figures were recorded with
``--record``; run S11 (``runs/s11_handoff_model.rst``) has the sessions that
write the hand-off timing models take a gate's inputs one at a time, as
sign-off's timer does, which no sign-off figure depends on. Its release run
(``runs/release_1_5.rst``) cloned 05074ff into an empty folder with the
locked files beside it and ran ``make signoff``, ``signoff run --release`` on
both levels, ``make checks``, ``make handoff``, ``make handoff-faults`` and
``make eco-fault``. Every step passed and no recorded figure moved, so
release 1.5 is signed off, with its tile skew floor missed (below). To
rebuild it, clone the repository into an empty folder (``build/`` empty),
``git checkout 05074ff`` and run ``make signoff``; ``make handoff`` there
gives its hand-off.

Release 1.4.1 is commit 075b0e0, run S9's design. It is release 1.4 with one
functional change carried into its routed cluster in metal alone: CFGSTS bit 1,
``resp_err``, a sticky flag that every SLVERR or DECERR response sets, so that
a host driver learns of a failed access without checking every response
(interface specification, Address map). At 075b0e0 the change is the patch
``eco/pec_cluster_1_4_1.patch`` to a copy of the RTL, the reference model and
the testbench, and ``rtl/``, ``tb/`` and the tile are release 1.4's. The ECO
stage put the new register on a spare flip-flop in the south channel, on a
``cfg_clk`` leaf, the configuration reset and ``scan_en``, in scan chain 18
between two ``cfg_clk`` flip-flops, and its logic on 14 spare gates, with no
cell added, removed, resized or moved (run S9, ``runs/s9_release_1_4_1.rst``).
The eleven metal and via masks from Metal1 to TopMetal1 change and every base
mask stays release 1.4's. Its release run (``runs/release_1_4_1.rst``)
cloned 075b0e0 into an empty folder and ran ``make signoff``, ``signoff run
--release`` on release 1.4's levels and release 1.4.1's configuration, ``make
checks``, both releases' hand-offs with their faults and ``make eco-fault``.
Every step passed, no figure moved from run S9's record, and the final DEFs
are byte-identical to run S9's, so release 1.4.1 is signed off. To rebuild
it, clone the repository into an empty folder (``build/`` empty), ``git
checkout 075b0e0`` and run ``make signoff``, which builds release 1.4 and
release 1.4.1 together; ``make handoff-1.4.1`` there gives its hand-off.
Main folded the change into ``rtl/``, ``tb/`` and the reference model
(commit 528c883) and no longer builds release 1.4.1, since its patch does not
apply any more.

Release 1.4 is commit a08e6a3. It is release 1.3's design
made ready for metal-only changes: both levels carry spare cells in their
base layers (16 groups in the tile, 18 at the top, about 1% of each level's
placed cells), and a scripted ECO stage (``eco/README.rst``) carries a patched
RTL's changed logic onto the nearest spares and routes only the touched nets.
A trial patch at each level went through the stage and passed its sign-off
checks, the cluster's once the planner had been changed after the release
run's first trial missed setup. The tile's clock tree is balanced again
(skew at slow 0.103 ns with the predecode offset taken out, against 0.261 ns in release 1.3), its reset
tree is built by plan, and the kit's extra DRC rules run in the whole
sign-off of both levels (run S8, ``runs/s8_spares_eco.rst``). The RTL,
testbench, outlines, pins, macros and grid are release 1.3's. Its release run
(``runs/release_1_4.rst``) rebuilt both levels from an empty build folder and
passed at both levels, and release 1.4 is signed off. To rebuild it, clone the
repository into an empty folder (``build/`` empty), ``git checkout a08e6a3``
and run ``make signoff``. Sign-off's lock item fails in such a rebuild where
the locked files lie beside the clone, because the locked testbench is now
release 1.4.1's; a clone without them skips that comparison. The trials that
passed come from the ECO stage of commit af6fddc, after a08e6a3.

Release 1.3 is commit 308a83e. It keeps release 1.2's RTL, testbench,
outlines, macros, grid and pins, and builds the tile's clock tree and
``scan_en`` tree from the plan (run S7, ``runs/s7_clock_trees.rst``). Its
release run (``runs/release_1_3.rst``) passed at both levels, and release 1.3
is signed off, with one own target open (``cfg_clk``'s balance against
``clk``). To rebuild it, clone the repository into an empty folder
(``build/`` empty), ``git checkout 308a83e`` and run ``make signoff``.

Release 1.2 is commit fdb5cf4. It is a derivative on a
smaller outline: a square of side 2,020 um with a 606 um notch, against
2,130 um and 639 um, with the southern tiles' SRAM pairs moved into the east
arm below the notch, so its bounding box is 10.1% smaller. The tile, the RTL,
the testbench and every other target are release 1.1's. Its release run
(``runs/release_1_2.rst``) cloned fdb5cf4 into an empty folder and ran
``make signoff``, ``signoff run --release`` on both levels, ``make checks``,
``make handoff`` and ``make handoff-faults``. Both levels gave SIGNOFF PASS in
the whole and the release runs, every own check passed with
``signoff/pending`` empty, and the rebuilt layouts are byte-identical to run
S6's. Release 1.2 is signed off. To rebuild it, clone the repository into an
empty folder (``build/`` empty), ``git checkout fdb5cf4`` and run ``make
signoff``.

Release 1.1 is commit add4caf. It is the release for a chip that keeps the
639 um notch. Its tile core is one row smaller than release 1.0's (169 rows
against 170), so that the placed tile meets its utilization target, and its
hand-off adds shift-mode Liberty models and netlists with supply ports. Its
release run (``runs/release_1_1.rst``) cloned add4caf into an empty folder
and ran ``make signoff``, ``signoff run --release`` on both levels, ``make
checks``, ``make handoff`` and ``make handoff-faults``. Both levels gave
SIGNOFF PASS in the whole and the release runs, every own check passed with
``signoff/pending`` empty, and the rebuilt layouts are byte-identical to run
S5's. Release 1.1 is signed off. To rebuild it, clone the repository into an
empty folder (``build/`` empty), ``git checkout add4caf`` and run ``make
signoff``. The direct ``signoff run`` commands need HOME set (an empty folder serves),
because the LVS step's Magic crashes without one.

Release 1.0 is commit f0b2ef4. Its release run (``runs/release_1_0.rst``)
cloned that commit into an empty folder and ran ``make signoff``, ``signoff
run --release`` on both levels, ``make checks`` and ``make handoff`` in 39
minutes. Both levels gave SIGNOFF PASS, with layouts byte-identical to run
S4's (``runs/s4_closure.rst`` has its figures), but the tile's utilization at
placement (51.3%) missed its target, so it was not signed off in full. To
rebuild it, clone the repository into an empty folder (``build/`` empty),
``git checkout f0b2ef4`` and run ``make signoff``.

Release targets
---------------

Each release was held to the specification's targets and to targets of its
own. Release 1.4's own targets, measured by the project's scripts (run S8
against run S7):

.. list-table:: Release 1.4 targets
   :header-rows: 1

   * - Target
     - Run S7
     - Run S8
     - Met
   * - Spares by plan: mix, groups, ties, names, inserted by a script that
       gives the same result on a rerun and with one row fewer
     - none
     - design plan, Spares; byte-identical rerun; same 16 groups at 168 rows
     - yes
   * - Spares, at least 1% of the placed cells, tile / cluster
     - none
     - 2,250 um2, 1.06% / 3,168 um2, 1.05%
     - yes
   * - Tile: no cell more than about 120 um from a spare group
     - none
     - 114.7 um (cluster: 826 um, in the channels, reported)
     - yes
   * - Cluster spares shared over the south channel, north arm and east arm
       by their cells
     - none
     - 4, 7 and 7 groups
     - yes
   * - Tile skew at slow with the predecode offset taken out
     - 0.261 ns with it
     - 0.103 ns (0.127 with it; fast 0.052 / 0.075)
     - yes (at most 0.113)
   * - Tile insertion, slow / fast mean, and clock-network power
     - 0.873 / 0.383 ns, 5.93 mW
     - 0.833 / 0.370 ns, 5.98 mW
     - reported
   * - Metal-only ECO stage at each level, refusing a change with no spare
       in reach (seen failing by ``make eco-fault``)
     - none
     - ``make eco-tile-trial``, ``make eco-cluster-trial``
     - yes
   * - Trial ECO at each level passes frozen, equiv, rtl, routing, antenna,
       drc, lvs and timing; the cluster's checks on the tile trial's views
     - none
     - tile: PASS, 27 spares, setup +0.142 ns; cluster: PASS, 16 spares, setup +1.056 ns (the
       base's path; the rewired registers +2.09 ns); cluster on the tile
       trial's views: PASS (``runs/release_1_4.rst``)
     - yes
   * - The kit's extra DRC rules in the whole sign-off of both levels
     - cluster: separate run only
     - both levels, in the whole runs
     - yes
   * - Tile utilization at placement, with the spares
     - 52.1%
     - 52.2% (52.23)
     - yes (52% +- 0.31)
   * - Tile setup at slow on sign-off
     - +0.137 ns
     - +0.167 ns
     - yes (at least +0.10)
   * - Hold at fast on sign-off, tile / cluster; in the hand-off SDC check
     - +0.122 / +0.111 ns; +0.128 / +0.114 ns
     - +0.117 / +0.110 ns; +0.133 / +0.112 ns
     - yes (at least +0.10; +0.08)
   * - Flat timing at both corners and in both modes
     - setup +0.230, hold +0.071 ns
     - setup +0.248, hold +0.110 ns
     - yes
   * - Crossings' hold at fast on the hand-off views, each way
     - 0.279 / 0.291 ns
     - 0.250 / 0.345 ns
     - yes (at least 0.20)
   * - Tile tree: at most 8 cell levels from ``clk``; ``scan_en`` as planned
     - 7 to 8; 4 levels
     - 7 to 8; 4 levels
     - yes
   * - Power at the workload, tile / cluster, at most 1% over release 1.3
     - 9.93 / 73.65 mW
     - 10.00 / 73.60 mW
     - yes

Release 1.5's own targets (run S10, and run S11 for the hand-off, against
release 1.4.1):

.. list-table:: Release 1.5 targets
   :header-rows: 1

   * - Target
     - Release 1.4.1
     - Release 1.5
     - Met
   * - Power at the workload, typical corner, tile / cluster
     - 10.004 / 73.606 mW
     - 8.037 / 56.028 mW
     - yes (at most 8.50 / 62.57)
   * - Register table and power by kind and unit, before and after
     - none
     - ``make register-table``, ``make power-breakdown``; run S10 record
     - yes
   * - Exact enables; locked testbench passes; cycles per pixel
     - 5.565
     - 5.565
     - yes
   * - Equivalence with release 1.4.1, registers free (``make gating-equiv``)
     - none
     - cluster EQUIVALENT; tile INCONCLUSIVE (register by register refused
       by the tool: each gate is a register without a partner)
     - cluster yes; tile no, the testbench stands alone there
   * - Tile outline derived again and frozen as a goal
     - 169 rows, 427,834 um2
     - 166 rows, 413,012 um2; tightest routing area 105 to 110% (S5: 113%)
     - yes
   * - Tile utilization at placement
     - 52.2%
     - 52.3%
     - yes (52% +- 0.31)
   * - Tile setup at slow / cluster setup at slow
     - +0.167 / +1.056 ns
     - +0.169 / +0.858 ns
     - yes (at least +0.10 / 0)
   * - Hold at fast on sign-off, tile / cluster; in the hand-off SDC check
     - +0.117 / +0.110 ns; +0.133 / +0.112 ns
     - +0.118 / +0.119 ns; +0.131 / +0.111 ns
     - yes (at least +0.10; +0.08)
   * - Flat timing at both corners and in both modes
     - setup +0.248, hold +0.110 ns
     - setup +0.341, hold +0.119 ns
     - yes
   * - Crossings' hold at fast on the hand-off views, each way
     - 0.251 / 0.345 ns
     - 0.236 / 0.321 ns
     - yes (at least 0.20)
   * - Tile skew at slow, predecode offset out; cell levels
     - 0.103 ns; 7 to 8
     - 0.142 ns; 6 to 8
     - no (at most 0.113 ns); levels yes
   * - Flip-flops behind gates: register file; all, tile / top
     - 100%; 56% / 0%
     - 100%; 74.4% / 59.8%
     - yes
   * - Spares, tile / top
     - 1.06 / 1.05%
     - 1.09 / 1.15%
     - yes (at least 1%)
   * - Trial ECOs on release 1.5's base (``make eco-trial``)
     - pass
     - tile and cluster trials pass their checks (run S10); the cluster's
       checks on the tile trial's views pass, 11 groups
       (``runs/release_1_5.rst``)
     - yes
   * - Flag faults and gating faults as sign-off faults
     - none (scratch copy)
     - seven flag faults, two gating faults, each failing the bench
     - yes
   * - The kit's extra DRC rules in both whole runs
     - both
     - both
     - yes
   * - Hand-off rebuilt with its checks and faults
     - pass
     - pass (run S11: Liberty largest difference 0.002 ns)
     - yes

Release 1.4.1's own targets (run S9 against release 1.4):

.. list-table:: Release 1.4.1 targets
   :header-rows: 1

   * - Target
     - Release 1.4
     - Run S9
     - Met
   * - The new register on the free spare flip-flop nearest its cone, its
       clock on the nearest ``cfg_clk`` leaf, its reset on the configuration
       domain's synchronized reset
     - none
     - ``spare_g02_sdfrbpq_1_0``, 193 um from its cone; leaf 46 um away;
       a branch of the configuration reset
     - yes
   * - The new register on a scan chain, cut only inside a ``cfg_clk``
       segment, ``SCE`` on ``scan_en``; shift through it; chains within 10%;
       shift hold at fast with spares alone
     - 447 to 448
     - chain 18 between two ``cfg_clk`` flip-flops, 449; shift simulation
       passes; 447 to 449 (0.4%); shift hold +0.110 ns
     - yes
   * - The stage refuses a new register with no spare flip-flop in reach
     - none
     - ``make release-1.4.1-fault`` at 075b0e0 (``no free spare flip-flop``)
     - yes
   * - No cell added, removed, resized or moved; base layers, ports, pins,
       pin order and outline frozen
     - n/a
     - 0, 0, 0, 0; ``[frozen]`` 5 of 5
     - yes
   * - Whole sign-off of release 1.4.1's configuration, extra DRC rules on
     - n/a
     - SIGNOFF PASS, 31 items
     - yes
   * - Hold at fast on sign-off; in the hand-off SDC check
     - +0.110 ns; +0.112 ns
     - +0.110 ns; +0.112 ns
     - yes (at least +0.10; +0.08)
   * - Setup at slow on sign-off, worst path named
     - +1.056 ns
     - +1.056 ns, ``s_axis_tvalid`` into the input feeder
     - yes (at least 0)
   * - Flat timing at both corners and in both modes
     - setup +0.248, hold +0.110 ns
     - setup +0.248, hold +0.110 ns
     - yes
   * - Crossings' hold at fast on the hand-off views, each way
     - 0.250 / 0.345 ns
     - 0.251 / 0.345 ns
     - yes (at least 0.20)
   * - Power at the workload, at most 1% over release 1.4
     - 73.600 mW
     - 73.606 mW (+0.008%)
     - yes (at most 74.336)
   * - Report: spares, cells, nets, distances, the new register's clock,
       slack before and after, times, changed GDS layers
     - none
     - ``make release-1.4.1-report`` at 075b0e0; run S9 record
     - yes

Outlines and freeze
-------------------

The RTL is frozen as of commit ``a63883f``, its last change, and the outline
with it. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit. Release 1.1 froze a tile outline one
row smaller, sized again from the repair growth that run S4 measured (the
plan's Sizes and margins), before its closure runs; ``signoff/pec_tile.toml``
holds its die area as a goal. Release 1.2 keeps that tile and froze a smaller
cluster outline after judging it at global route, derived in the same section
from the wires between the north arm and the rest; ``signoff/pec_cluster.toml`` holds
its die area as a goal, under the locked one. Releases 1.3 and 1.4 keep release
1.2's outlines and change only how the layouts are built. Release 1.4.1 keeps
release 1.4's RTL in ``rtl/``, its outlines and its base layers; its one RTL
change is the patch in ``eco/``, whose reason its commit and the ECO notes
give. Main then took that change into ``rtl/``, ``tb/`` and the reference model
exactly as the patch gives it (commit 528c883, with its reason), as the base
of release 1.5. Release 1.5's RTL changes (the clock gates) carry their reason
in their commits (power at the workload, chosen by release 1.4.1's register
table); its
tile outline is 166 rows (642.72 x 642.60 um, die area 413,012 um2), derived
again by the plan's method and frozen as a goal in ``signoff/pec_tile.toml``
before the closing runs, and its cluster keeps release 1.2's outline with the
tiles in release 1.2's frames.

========================== ========================== ========================== ========================== ========================== ==========================
Item                       Release 1.0                Release 1.1                Release 1.2                Release 1.3                Release 1.4
========================== ========================== ========================== ========================== ========================== ==========================
Tile die                   658.08 x 657.72 um         654.24 x 653.94 um         the same as 1.1            the same as 1.2            the same as 1.3
Tile core                  170 rows of 3.78 um        169 rows of 3.78 um        the same as 1.1            the same as 1.2            the same as 1.3
Cluster outline            square of side 2,130 um    the same                   square of side 2,020 um    the same as 1.2            the same as 1.3
Notch                      639 x 639 um, northeast    the same                   606 x 606 um, northeast    the same as 1.2            the same as 1.3
Cluster die bounding box   (0, 0) to (2,130, 2,130)   the same                   (0, 0) to (2,020, 2,020)   the same as 1.2            the same as 1.3
Southern tiles' SRAMs      south band                 south band                 east arm, below the notch  the same as 1.2            the same as 1.3
========================== ========================== ========================== ========================== ========================== ==========================
