Release 1.1
===========

Release 1.1 is commit add4caf. It keeps the frozen RTL and the cluster's
outline, gives the tile a core of 169 rows (a die of 654.24 x 653.94 um) so
that the placed tile meets its utilization target, adds shift-mode Liberty
models and netlists with supply ports to the hand-off, and aims
``test=stall_edge`` at two more stall cases.

The release run cloned add4caf into an empty folder with an empty build
folder and ran in turn ``make signoff``, ``signoff run --release`` on
``pec_tile`` and on ``pec_cluster``, ``make checks``, ``make handoff
HANDOFF_RUN=release-1.1`` and ``make handoff-faults``. The figures had been
recorded by run S5 (``--record``), so the release run compared against them.

Both levels give SIGNOFF PASS in the whole and the release runs, the
project's own checks all pass with ``signoff/pending`` empty, and the
hand-off views and their checks pass. The rebuilt final DEFs of both levels
are byte-identical to run S5's, so the figures, worst paths and antenna
results of ``runs/s5_tile_outline.rst`` hold for the release. The hand-off
files equal those that run S5 handed off, but for the two GDS files, which
have the same length and differ in 402 (tile) and 2,454 (cluster) bytes; GDS
records carry the time at which they were written, and the DEFs they are
streamed from are identical. Release 1.1 is signed off.

Steps
-----

======================================================= ======== =========
Step                                                     Result   Time (s)
======================================================= ======== =========
``make signoff`` (both levels from the sources to GDS    pass     1,110
and views, both whole sign-offs, ``make checks``)
``signoff run signoff/pec_tile.toml --release``, HOME    FAIL     191
unset (Magic crashed, see below)
``signoff run signoff/pec_tile.toml --release``, empty   PASS     203
HOME
``signoff run signoff/pec_cluster.toml --release``,      PASS     726
empty HOME
``make checks``                                          pass     30
``make handoff HANDOFF_RUN=release-1.1``                 pass     108
``make handoff-faults``                                  pass     58
======================================================= ======== =========

The first release run of the tile was started with HOME unset, as the
release 1.0 run had been described. Sign-off's LVS then failed at its
extraction, because Magic crashed with signal 11 while starting::

    ERROR lvs          3 of 4 items passed, 50 s
            error run: magic exited with -11: Switching to BOX tool.; see .../lvs/extract.log

It crashed again when LVS alone was rerun with HOME unset. The Makefile sets
HOME to /tmp for this reason when it is unset, so ``make signoff`` was not
affected; the direct ``signoff run`` commands were. Both release runs were
then run with HOME set to a new empty folder and passed. The cluster's first
release run, started with HOME unset, was stopped before it ended.

Excerpts
--------

``make signoff``, tile::

    PASS  lvs          9 of 9 items passed, 213 s
    PASS  drc          3 of 3 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 258 s
            note: survivor 103 (control): rtl/pec_comm.sv:148: u_comm.nbr_v_rx_valid stuck at 1 ...
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... die_area_um2=4.2783e+05 ... setup_slack_ns=0.022278 hold_slack_ns=0.05591 ...
    SIGNOFF PASS pec_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

``make signoff``, cluster::

    PASS  mutants      2 of 2 items passed, 399 s
            note: survivor 20 (all): rtl/pec_reset_sync.sv:28: u_rst_core.peer_in_reset stuck at 0
    PASS  lvs          13 of 13 items passed, 487 s
    PASS  drc          3 of 3 items passed, 685 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=1.161 hold_slack_ns=0.070441 ...
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release runs::

    SIGNOFF PASS pec_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

``make checks``::

    SCAN SHIFT PASS: 22 chains, longest 454, 1356 cycles shifted
    register-file flip-flops behind a clock gate: 1024 of 1024 (100.0%) through 64 gates, target at least 90%: pass
    flat timing func slow: setup worst slack 0.161 ns, total 0.000 ns, 0 endpoints failing: pass
    flat timing func fast: hold worst slack 0.071 ns, total 0.000 ns, 0 endpoints failing: pass
    utilization of the placed tile: 51.9% (211802 of 408129 um2, 169 rows), target 52% +- 0.31: pass
    checks: all passed

``make handoff`` and ``make handoff-faults``::

    # run release-1.1
    # commit add4caf
    PASS pec_cluster_func_slow.sdc   (and the seven other constraint files)
    PASS pec_cluster_slow.lib
    PASS pec_cluster_fast.lib
    PASS pec_cluster_shift_slow.lib
    PASS pec_cluster_shift_fast.lib
    PASS pec_cluster.lef
    PASS pec_tile_pg.v
    PASS pec_cluster_pg.v
    hand-off checks: all passed
    hand-off faults: every check failed on its bad input

Figures
-------

================================== =============== ===============
Figure                             Tile            Cluster
================================== =============== ===============
Setup slack, slow corner           +0.022 ns       +1.161 ns
Hold slack, fast corner            +0.056 ns       +0.070 ns
Flat setup, hold (func)            n/a             +0.161, +0.071 ns
Tile utilization at placement      51.9%           n/a
Power, typical, filter workload    10.16 mW        73.99 mW
Cell area                          220,560 um2     309,219 um2
Die area                           427,834 um2     4,536,900 um2
Cycles per output pixel            5.565           5.565
Surviving mutants                  103 (proved     20 (proved
                                   equivalent in   equivalent)
                                   the cluster)
================================== =============== ===============

Left out or open
----------------

* The release clone has no copy of the locked limits beside it, so
  sign-off's lock check had nothing to compare there (N/A). In the
  project's checkout, ``signoff lock`` and the lock check pass.
* The kit's extra DRC rules are off in the whole runs at the cluster. They
  passed on run S5's GDS, whose layout the release rebuilt byte for byte, in
  a run of their own (4,901 s; run S5's record has the details).
* Sign-off's DRC checks no density at either level.
* The two surviving mutants are proved equivalent by ``make formal``, which
  is not part of sign-off; mutant 103 is equivalent only inside the cluster,
  under the rule that a link's transmit data holds the last word sent.
* The tile meets setup at the slow corner by 0.022 ns, on the program memory
  port's path into the fetch unit's predecode.
