Release 1.2
===========

Release 1.2 is commit fdb5cf4. It keeps the frozen RTL, the testbench and
the tile of release 1.1, and puts the cluster on a smaller outline: a square
of side 2,020 um with a 606 um notch, against 2,130 um and 639 um, with the
southern tiles' SRAM pairs in the east arm below the notch (run S6). The
bounding box is 10.1% smaller. Release 1.1 stays the release for a chip
that keeps the 639 um notch.

The release run cloned fdb5cf4 into an empty folder with an empty build
folder and ran in turn ``make signoff``, ``signoff run --release`` on
``pec_tile`` and on ``pec_cluster``, ``make checks``, ``make handoff
HANDOFF_RUN=release-1.2`` and ``make handoff-faults``, with HOME set to a new
empty folder. The figures had been recorded by run S6 (``--record``, the
cluster) and run S5 (the tile), so the release run compared against them.

Both levels give SIGNOFF PASS in the whole and the release runs, the
project's own checks all pass with ``signoff/pending`` empty, and the
hand-off views and their checks pass. The rebuilt final DEFs of both levels
are byte-identical to run S6's (and, for the tile, run S5's), so the
figures, hop paths and worst paths of ``runs/s6_smaller_outline.rst`` hold
for the release. The hand-off files equal those of run S6 but for the
manifest, which names the run and commit, and the two GDS files, which have
the same length and differ in 402 (tile) and 1,636 (cluster) bytes of their
time stamps. Release 1.2 is signed off.

Steps
-----

======================================================= ======== =========
Step                                                     Result   Time (s)
======================================================= ======== =========
``make signoff`` (both levels from the sources to GDS    pass     851
and views, both whole sign-offs, ``make checks``)
``signoff run signoff/pec_tile.toml --release``          PASS     203
``signoff run signoff/pec_cluster.toml --release``       PASS     515
``make checks``                                          pass     24
``make handoff HANDOFF_RUN=release-1.2``                 pass     90
``make handoff-faults``                                  pass     46
======================================================= ======== =========

CI (``.ci/run`` with HOME unset, from a fresh clone of fdb5cf4) passed in
6 min 13 s.

Excerpts
--------

``make signoff``::

    PASS  mutants      2 of 2 items passed, 232 s
            note: survivor 103 (control): rtl/pec_comm.sv:148: u_comm.nbr_v_rx_valid stuck at 1 ...
    SIGNOFF PASS pec_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 371 s
            note: survivor 20 (all): rtl/pec_reset_sync.sv:28: u_rst_core.peer_in_reset stuck at 0
    PASS  lvs          13 of 13 items passed, 383 s
    PASS  drc          3 of 3 items passed, 464 s
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults
    checks: all passed

Release run of the cluster::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=4.0804e+06 ... power_mw=74.459 ... setup_slack_ns=1.1649 hold_slack_ns=0.052635 ...
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

``make checks``::

    SCAN SHIFT PASS: 22 chains, longest 454, 1356 cycles shifted
    flat timing func slow: setup worst slack 0.161 ns, total 0.000 ns, 0 endpoints failing: pass
    flat timing func fast: hold worst slack 0.053 ns, total 0.000 ns, 0 endpoints failing: pass
    utilization of the placed tile: 51.9% (211802 of 408129 um2, 169 rows), target 52% +- 0.31: pass
    checks: all passed

``make handoff`` and ``make handoff-faults``::

    # run release-1.2
    # commit fdb5cf4
    hand-off checks: all passed
    hand-off faults: every check failed on its bad input

Figures
-------

================================== =============== ===============
Figure                             Tile            Cluster
================================== =============== ===============
Setup slack, slow corner           +0.022 ns       +1.165 ns
Hold slack, fast corner            +0.056 ns       +0.053 ns
Flat setup, hold (func)            n/a             +0.161, +0.053 ns
Tile utilization at placement      51.9%           n/a
Power, typical, filter workload    10.16 mW        74.46 mW
Cell area                          220,560 um2     317,798 um2
Die area                           427,834 um2     4,080,400 um2
Cycles per output pixel            5.565           5.565
================================== =============== ===============

Left out or open
----------------

* The release clone has no copy of the locked limits beside it, so
  sign-off's lock check had nothing to compare there (N/A). In the
  project's checkout, ``signoff lock`` and the lock check pass, and the
  testbench equals its locked copy.
* The kit's extra DRC rules are off in the whole runs at the cluster. They
  passed with no marker on run S6's GDS, whose layout the release rebuilt
  byte for byte, in a run of their own (2,414 s; run S6's record). The stricter antenna deck found no marker on that GDS
  (``make cluster-antennas-strict``, 646 s).
* Sign-off's DRC checks no density at either level.
* The two surviving mutants are proved equivalent by ``make formal``, which
  is not part of sign-off.
* The tile meets setup at the slow corner by 0.022 ns, and the cluster meets
  hold at the fast corner by 0.053 ns, on an east-arm SRAM's write-data pin.
