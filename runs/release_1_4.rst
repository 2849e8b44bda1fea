Release 1.4
===========

Release 1.4 is commit a08e6a3. It is run S8's design: release 1.3's frozen
RTL, testbench, outlines, macros, grid and pins, with spare cells in the base
layers of both levels, the tile's reset tree and rebalanced clock tree, the
kit's extra DRC rules in the whole sign-off of both levels, and the scripted
metal-only ECO stage with a trial patch at each level (``runs/s8_spares_eco.rst``).
The commits between run S8's 8e1ec16 and a08e6a3 change the spare and tree
scripts' form and the ECO scripts, and give the make rules the final stage's
side outputs and an order for the flow's stages under ``make -j``.

The release run cloned a08e6a3 into an empty folder with an empty build
folder (the machine of run S8 had been replaced, so nothing was left from
earlier builds) and ran in turn ``make signoff``, ``signoff run --release``
on ``pec_tile`` and on ``pec_cluster``, ``make checks``, ``make handoff
HANDOFF_RUN=release-1.4``, ``make handoff-faults``, ``make -j2 eco-trial``
and ``make eco-fault``, with HOME set to a new empty folder. The figures had
been recorded by run S8 (``--record`` at both levels), so the release runs
compared against them.

Both levels give SIGNOFF PASS in the whole runs, with the kit's extra DRC
rules on at both, and in the release runs. The project's own checks all pass
with ``signoff/pending`` empty, and the hand-off views and their checks
pass, as do their faults. The rebuilt final DEFs of both levels are
byte-identical to those of the project checkout's own build of the same
commit on the same machine. Every sign-off figure equals run S8's record
(the release runs' record check), so the figures, hop paths and worst paths
of ``runs/s8_spares_eco.rst`` hold for the release. Both trial ECOs passed
their sign-off checks once the ECO planner had been changed; in the release
clone the cluster's trial failed (below). Release 1.4 is signed off.

Steps
-----

======================================================= ======== =========
Step                                                     Result   Time (s)
======================================================= ======== =========
``make signoff`` (both levels from the sources to GDS    pass     4,128
and views, both whole sign-offs, ``make checks``)
``signoff run signoff/pec_tile.toml --release``          PASS     278
``signoff run signoff/pec_cluster.toml --release``       PASS     731
``make checks``                                          pass     40
``make handoff HANDOFF_RUN=release-1.4``                 pass     151
``make handoff-faults``                                  pass     72
``make -j2 eco-trial``                                   FAIL     4,231
(the cluster trial's slack and electrical)
``make eco-fault``                                       pass     1
``make -j2 eco-trial``, fresh clone of af6fddc with an   pass     3,889
empty build folder (below)
``make eco-fault``, the same clone                       pass     1
======================================================= ======== =========

Most of ``make signoff`` is the cluster's DRC with the kit's extra rules
(3,509 s, patience 20). The release run of the cluster leaves those rules
out, as sign-off does for a release of more than 10,000 cells, so they ran
only in the whole run.

Excerpts
--------

``make signoff``::

    PASS  bench        15 of 15 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 308 s
    PASS  drc          3 of 3 items passed, 315 s
    figures: ... cell_area_um2=2.2296e+05 ... power_mw=10.004 period_ns=7.518
             setup_slack_ns=0.16714 hold_slack_ns=0.11666 ...
    SIGNOFF PASS pec_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  lvs          13 of 13 items passed, 523 s
    PASS  drc          3 of 3 items passed, 3509 s
    figures: ... cell_area_um2=3.3391e+05 ... power_mw=73.6 period_ns=7.518
             setup_slack_ns=1.0563 hold_slack_ns=0.11017 ...
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults
    checks: all passed

Release runs::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pec_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

``make checks``::

    SCAN SHIFT PASS: 22 chains, longest 454, 1356 cycles shifted
    scan flip-flops of pec_cluster on no chain: 0 of 2685, and 18 spares
    flat timing func slow: 0 of 75102 loaded drivers without parasitics, at most 1%: pass
    flat timing func slow: setup worst slack 0.248 ns, total 0.000 ns, 0 endpoints failing: pass
    flat timing func fast: hold worst slack 0.110 ns, total 0.000 ns, 0 endpoints failing: pass
    utilization of the placed tile: 52.2% (213167 of 408129 um2, 169 rows), target 52% +- 0.31: pass
    checks: all passed

``make handoff HANDOFF_RUN=release-1.4`` and ``make handoff-faults``::

    # run release-1.4
    # commit a08e6a3
    worst slack min 0.133
    PASS pec_tile_func_fast.sdc
    worst slack min 0.112
    crossing clk to cfg_clk hold slack 0.250
    crossing cfg_clk to clk hold slack 0.345
    PASS pec_cluster_func_fast.sdc
    hand-off checks: all passed
    hand-off faults: every check failed on its bad input

Trial ECOs
----------

``make -j2 eco-trial`` in the release clone took each level's trial patch
through the ECO stage of a08e6a3 on the release's routed databases and ran
its sign-off checks (``--only`` with their own ``--out``). The tile's trial
(21 spares, setup +0.107 ns, as in run S8's record) and the cluster's checks
on the tile trial's views passed. The cluster's
trial failed setup and slew at the slow corner:

::

    FAIL  electrical   17 of 19 items passed, 186 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst spare_g00_nand2_1_0/B 3.458 ns (at most 2.507),
            u_cfg_xfer/_2273_/A 3.457 ns (at most 2.507)
    FAIL  slack        47 of 48 items passed, 188 s
            fail setup/func/slow_1p08V_125C: -0.95423 ns (at least 0), u_axil/req_addr[8]$_DFFE_PN0P_/Q to
            u_cfg_xfer/ctl_valid[1]$_DFF_PN0_/D; 32 of 6556 endpoints miss, by 14.85 ns in all
    PASS  drc          3 of 3 items passed, 3900 s
    SIGNOFF FAIL pec_cluster_trial (not signed off): 13 passed; failed: slack, electrical

The failing path shows two causes. The planner had tapped
``u_cfg_xfer/_0072_``, the output of a ``nor4_1`` (drive resistance 25 kohm
at slow), for a spare 520 um away, because the net had 2.6 ns of setup
slack; the wire put 134 fF on it, for a slew of 3.5 ns and 2.8 ns of delay.
And the planner had rebuilt the whole new next state of the four
``ctl_valid`` registers, 660 um apart along the south channel, as one cone
of 15 gates on spares of three groups, so long wires on the spares' weak
outputs took another 3 ns. On an earlier base during run S8 the same patch
had kept +0.097 ns.

Four changes of the planner, and a variant of the last, were tried on the
flow's own extraction of the cluster, each judged at the rewired registers (worst setup at slow, base
+3.05 ns) and, for the last two, by sign-off or the slew on the shared term:

============================================== ====== ============== =========
Planner                                        Gates  Result         Kept
============================================== ====== ============== =========
a08e6a3: taps on nets with 0.6 ns of slack     15     setup -0.331   replaced
                                                      ns (sign-off
                                                      -0.954)
Each tap's delay estimated from the driver's   24     setup -1.544   yes, with
drive resistance and the wire; a net keeps            ns             the next
0.6 ns after it                                                      change
As above, each gate then moved to the centre   24     refused: no    no
of the pins that it connects to                       nor2 within
                                                      450 um
As above but the last: a next state that is    15     setup +1.990   yes
the old one and a term keeps the old cone,            ns; sign-off
and two gates beside the register add the             (9146fc4):
term                                                  setup +1.056,
                                                      slew 2.683 ns
                                                      at 5 pins
                                                      (at most
                                                      2.507)
As above, and the shared term driven by a      16     setup +2.088   yes
buffer on a spare mux2                                ns, slew 1.03
                                                      ns on the term
============================================== ====== ============== =========

With the tap rule alone the cone grew to 24 gates, whose wires between
groups cost more than the tap had. Pulling the gates together put all 24 near
one point, where two groups cannot hold them. The old-cone form follows from
the patch itself: the new next state is the old one and the operation's
test, so each register keeps its cone, its own data net is tapped beside it,
and a nand2 and an inverter there add the test, which seven spares build once
from ``req_wdata[21:20]``, the transfer's state and the reset status. That
test then ran from an ``a21oi_1`` (12.6 kohm) to four registers 775 um
apart, and its slew at sign-off was 7% over the limit; a spare mux2 with its
select low drives it as a buffer (6.3 kohm). A shared inverter was tried
first, but the south channel's eight spare inverters were all in use and it
went onto an ``xor2_1`` of the same drive as the ``a21oi_1`` (slew 2.33 ns
against 2.44 ns on the flow's extraction), so it was not kept. The stage
was committed with the kept changes (5b1e37e and af6fddc, with the make
fixes of 5808195 and 9146fc4).

The trials were then run again from a fresh clone of af6fddc with an empty
build folder, on base databases rebuilt byte for byte as the release's:
``make -j2 eco-trial`` and ``make eco-fault``. The tile's planner took the
same route as before the old-cone form for its six registers, since their
old data nets have too little slack to tap, and the new tap rule gave it 27
gates.

=============================================== ====================== ======================
Figure                                          Tile                   Cluster
=============================================== ====================== ======================
Registers whose next state changed              6                      4
Registers that kept their old cone              0                      4
Gates on spares                                 27                     16
Cells added, removed, resized, moved            0, 0, 0, 0             0, 0, 0, 0
Nets rerouted (sign-off's count)                59                     49
Largest distance from a gate's place to its     161.3 um               156.2 um
spare
Setup at slow, base / after (ns)                +0.167 / +0.142        +1.056 / +1.056
Hold at fast, base / after (ns)                 +0.117 / +0.117        +0.110 / +0.110
Stage's wall time, sign-off's                   about 30 s, 486 s      about 30 s, 3,200 s
Sign-off (frozen, equiv, rtl, routing,          PASS every item        PASS every item
antenna, drc, lvs, timing)
=============================================== ====================== ======================

The tile's spares came from groups 0, 1, 4, 5, 8 and 12: eight inverters,
six NAND2 and six NOR2, and standing in for others, three A21OI, three O21AI
and one XOR2. The cluster's spares came from the south channel's four
groups (4 from group 0, 8 from group 1, 2 each from groups 2 and 3): seven
inverters, five NAND2, a NOR2 and an A21OI, and standing in for others, an
O21AI as NAND2 and the MUX2 as the buffer. On the flow's own extraction its
four rewired registers keep at least +2.09 ns of setup (base +3.05 ns), and
the worst path of the level stays the base's. The cluster's checks on the tile trial's views (frozen, drc,
lvs and timing) passed again, with setup +1.056 ns and hold +0.110 ns and
3,037 s of DRC with the kit's extra rules.

``make eco-fault``::

    ECO: 152 free spares, reach 20 um
    Error: eco.tcl, 108 ECO: no free spare sg13g2_inv_1 within 20 um of (144.7, 115.3), for gate 0
    eco_reach fault: the check failed on its bad input, as it must

Figures
-------

================================== =============== ===============
Figure                             Tile            Cluster
================================== =============== ===============
Setup slack, slow corner           +0.167 ns       +1.056 ns
Hold slack, fast corner            +0.117 ns       +0.110 ns
Hold slack, hand-off SDC check     +0.133 ns       +0.112 ns
Flat setup, hold (func)            n/a             +0.248, +0.110 ns
Crossing hold, fast, hand-off      n/a             0.250 / 0.345 ns
Tile utilization at placement      52.2%           n/a
Power, typical, filter workload    10.004 mW       73.600 mW
Cell area                          222,964 um2     333,911 um2
Die area                           427,834 um2     4,080,400 um2
Cycles per output pixel            5.565           5.565
================================== =============== ===============

Left out or open
----------------

* The release clone has no copy of the locked limits beside it, so
  sign-off's lock check had nothing to compare there (N/A). In the
  project's checkout, ``signoff lock`` and the lock check pass, and the
  testbench equals its locked copy.
* Run S8's own DEFs were on the replaced machine, so the release's DEFs were
  compared with the project checkout's new build, not with them. Every
  figure that sign-off records equals run S8's.
* The stricter antenna deck (``make tile-antennas-strict``,
  ``make cluster-antennas-strict``) found 0 markers on both levels' GDS of
  the project checkout's build of this commit (173 s and 837 s), not in the
  release clone.
* Sign-off's DRC checks no density at either level.
* The two surviving mutants are proved equivalent by ``make formal``, which
  is not part of sign-off.
* The ECO stage does not use the spare flip-flops, so a change that needs a
  new register is refused. It chooses spares by distance, not by timing, and
  every spare has a drive of 1, so long wires at the top stay slow.
* Release 1.4's commit holds the ECO stage whose cluster trial failed. The
  whole release sequence was not repeated on af6fddc; its trials ran from a
  fresh clone of af6fddc with an empty build folder, whose base DEFs are
  byte-identical to the release run's.
