Release 1.0
===========

Release 1.0 is commit f0b2ef4. The release run cloned it into an empty
folder, with an empty build folder and HOME unset, and ran in turn ``make
signoff``, ``signoff run --release`` on ``pec_tile`` and on ``pec_cluster``,
``make checks`` and ``make handoff HANDOFF_RUN=release-1.0``.

Both levels give SIGNOFF PASS in the whole runs and in the release runs. The
project's own checks pass but one: tile utilization at placement, 51.3%
against 52% +- 0.31, which stands in ``signoff/pending``. The design is
therefore released without being signed off in full.

The rebuilt layouts are those of run S4: both levels' final DEFs are
byte-identical to the ones that S4 signed off, so the figures of
``runs/s4_closure.rst``, its worst paths, its antenna decks and the run of
the kit's extra DRC rules on the cluster hold for this release too.

Steps
-----

======================================================= ======== =========
Step                                                     Result   Time (s)
======================================================= ======== =========
``make signoff`` (both levels from the sources to GDS    pass     1,191
and views, both whole sign-offs, ``make checks``)
``signoff run signoff/pec_tile.toml --release``          PASS     206
``signoff run signoff/pec_cluster.toml --release``       PASS     861
``make checks``                                          pass,    35
                                                         1 open
``make handoff HANDOFF_RUN=release-1.0``                 pass     67
``make handoff-faults``                                  pass     22
======================================================= ======== =========

Within ``make signoff`` the tile's whole sign-off took about 3.7 minutes and
the cluster's about 13, most of it the cluster's DRC (779 s) and LVS (562 s).
The layouts themselves took under five minutes at four threads.

Excerpts
--------

``make signoff``, tile::

    PASS  drc          3 of 3 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 221 s
            note: survivor 103 (control): rtl/pec_comm.sv:148: u_comm.nbr_v_rx_valid stuck at 1 ...
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.079336 hold_slack_ns=0.043621 ...
    SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``make signoff``, cluster::

    PASS  lvs          13 of 13 items passed, 562 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 418 s
            note: survivor 20 (all): rtl/pec_reset_sync.sv:28: u_rst_core.peer_in_reset stuck at 0
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=1.2053 hold_slack_ns=0.078396 ...
    SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults

Release runs::

    SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked

``make checks``::

    SCAN SHIFT PASS: 22 chains, longest 454, 1356 cycles shifted
    register-file flip-flops behind a clock gate: 1024 of 1024 (100.0%) through 64 gates, target at least 90%: pass
    flat timing func slow: setup worst slack 0.356 ns, total 0.000 ns, 0 endpoints failing: pass
    flat timing func fast: hold worst slack 0.082 ns, total 0.000 ns, 0 endpoints failing: pass
    utilization of the placed tile: 51.3% (211722 of 413012 um2, 170 rows), target 52% +- 0.31: OPEN (signoff/pending: ...)
    checks: passed, open in signoff/pending: check-utilization

``make handoff`` and ``make handoff-faults``::

    # run release-1.0
    # commit f0b2ef4
    PASS pec_cluster_func_slow.sdc   (and the seven other constraint files)
    PASS pec_cluster_slow.lib
    PASS pec_cluster_fast.lib
    PASS pec_cluster.lef
    hand-off checks: all passed
    hand-off faults: every check failed on its bad input

Figures
-------

================================== =============== ===============
Figure                             Tile            Cluster
================================== =============== ===============
Setup slack, slow corner           +0.079 ns       +1.205 ns
Hold slack, fast corner            +0.044 ns       +0.078 ns
Flat setup, hold (func)            n/a             +0.356, +0.082 ns
Power, typical, filter workload    10.07 mW        73.75 mW
Cell area                          220,711 um2     308,671 um2
Die area (goal: the frozen one)    432,833 um2     4,536,900 um2
Cycles per output pixel            5.565           5.565
Surviving mutants                  103 (proved     20 (proved
                                   equivalent in   equivalent)
                                   the cluster)
================================== =============== ===============

Left out or open
----------------

* Tile utilization (``signoff/pending``), as above.
* The kit's extra DRC rules are off in the whole runs at the cluster. They
  ran once on the same GDS (run S4) and found no marker.
* Sign-off's DRC checks no density at either level.
* The two surviving mutants are proved equivalent by ``make formal``, which
  is not part of sign-off; mutant 103 is equivalent only inside the cluster,
  under the rule that a link's transmit data holds the last word sent.
