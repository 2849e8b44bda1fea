Release 1.5
===========

Release 1.5 is commit 05074ff. It is run S10's design
(``runs/s10_power_recovery.rst``, closing runs at commit 87ec02c, whose
figures were recorded with ``--record``): clock gates at both levels for the
registers that load rarely, release 1.4.1's CFGSTS flag folded into the RTL,
and a tile of 166 rows in release 1.2's frames. The commits from 87ec02c to
05074ff change documents, records and pictures, the trial ECOs' patches (the
cluster trial's and the ECO fault's new register, written again for the gated
slave), the rules of ``make gating-equiv``, the clock-tree report's
predecode offset at fast and, in run S11 (``runs/s11_handoff_model.rst``),
the sessions that write the hand-off timing models; none of them changes a
base layout or an input of the two levels' sign-off.

The release run cloned 05074ff into an empty folder with an empty build
folder, copied the locked files beside it so that sign-off's lock check
compares against them, set HOME to a new empty folder, and ran in turn
``make signoff``, ``signoff run --release`` on ``pec_tile`` and
``pec_cluster`` (each into its own folder), ``make checks``, ``make handoff
HANDOFF_RUN=release-1.5``, ``make handoff-faults`` and ``make eco-fault``.
Nothing was recorded in the clone.

Every step passed. ``pec_tile`` (29 items) and ``pec_cluster`` (32, the nine
faults among them) give SIGNOFF PASS in the whole runs, with the kit's extra
DRC rules on at both levels and the lock check comparing against the locked
files, and both give SIGNOFF PASS in their release runs. The record checks of
the whole and the release runs found every figure within its bounds of run
S10's (tile 15 of 15, cluster 16 of 16), so no figure moved. The project's own
checks all pass with ``signoff/pending`` empty. The hand-off views and every
hand-off check pass, as do the hand-off faults, and both ECO faults fail as
they must. The final DEFs are byte-identical to run S10's in the project
checkout's build folder (tile ``667665a4``, cluster ``016d9f81`` by MD5), as
are the tile's and the cluster's slow Liberty views. Release 1.5 is signed
off.

Steps
-----

============================================================ ======== =========
Step                                                         Result   Time (s)
============================================================ ======== =========
``make signoff`` (both levels from the sources to GDS and    pass     4,868
views, the tile's whole sign-off, the cluster's whole
sign-off, ``make checks``)
``signoff run signoff/pec_tile.toml --release``              PASS     464
``signoff run signoff/pec_cluster.toml --release``           PASS     1,154
``make checks``                                              pass     42
``make handoff HANDOFF_RUN=release-1.5``                     pass     122
``make handoff-faults``                                      pass     72
``make eco-fault`` (the tile's gate reach and the cluster's  pass     21
flip-flop reach)
============================================================ ======== =========

The tile's whole run spent 465 s in DRC and the cluster's 3,785 s, most of
the cluster's in the kit's extra rules on one core. The release runs leave
those rules out, as sign-off does for a release of more than 10,000 cells.

Excerpts
--------

``make signoff``::

    SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 465 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pec_cluster: 32 passed; not applicable: frozen, rebuilt
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3785 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 285 s
    PASS  record       16 of 16 items passed, 0 s
    checks: all passed

``signoff run --release``::

    figures: bench_cycles_per_pixel=5.565 synth_cells=10433 die_area_um2=4.1301e+05 ...
      power_mw=8.037 period_ns=7.518 setup_slack_ns=0.16854 hold_slack_ns=0.11774
    SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  faults       9 of 9 items passed, 340 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_pixel=5.565 synth_cells=8770 die_area_um2=4.0804e+06 ...
      power_mw=56.028 period_ns=7.518 setup_slack_ns=0.8582 hold_slack_ns=0.11898
    SIGNOFF PASS pec_cluster: 32 passed; not applicable: frozen, rebuilt

``make handoff HANDOFF_RUN=release-1.5``::

    # release 1.5, run release-1.5
    # commit 05074ff
    worst slack min 0.131                      (pec_tile_func_fast.sdc)
    worst slack min 0.111                      (pec_cluster_func_fast.sdc)
    crossing clk to cfg_clk hold slack 0.236   (fast)
    crossing cfg_clk to clk hold slack 0.321   (fast)
    largest difference 0.002 ns, tolerance 0.020 ns   (functional, slow and fast)
    largest difference 0.003 ns, tolerance 0.020 ns   (shift, slow)
    hand-off checks: all passed

``make eco-fault``::

    Error: eco.tcl, 129 ECO: no free spare sg13g2_inv_1 within 20 um of (269.5, 115.3), for gate 2
    eco_reach fault: the check failed on its bad input, as it must
    cone plan: no free spare flip-flop within 20 um of (1004.9, 37.8), for new register u_axil/write_seen
    eco_flop_reach fault: the check failed on its bad input, as it must

Trial ECOs
----------

The trial ECOs are not part of the release run, because they are not
released. In the project checkout's build folder, on release 1.5's base
layouts: the tile trial and the cluster trial passed their sign-off checks in
run S10 (15 items each), and the cluster's check on the tile trial's views,
which run S10 had left unfinished, ran after it (``make
eco-tile-views-signoff``, 4,114 s in all): the tile trial's checks passed
again (15 items) and the cluster with the tile trial's views passed frozen,
parasitics, corners, electrical, slack, clocks, constrained, exceptions, sdc,
lvs and drc (11 groups, DRC with the extra rules 3,762 s).

Left out and open
-----------------

- The tile's clock skew at slow, 0.142 ns with the predecode offset out,
  misses release 1.4's floor of 0.113 ns (run S11's trials).
- ``make gating-equiv-tile`` ended undecided (run S10); the cluster's
  sequential proof passed.
- The release run did not run ``make eco-trial`` or ``make gating-equiv``.
