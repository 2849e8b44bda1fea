Release 1.3
===========

Release 1.3 is commit 308a83e. It keeps release 1.2's frozen RTL, testbench,
outlines, macros, grid and pins, and changes how the layouts are built: the
tile's clock tree and ``scan_en`` tree come from the plan, the cluster is
rebuilt on the new tile with hold and setup repaired again on its routed
wires, the crossings between ``clk`` and ``cfg_clk`` are padded for skew
between the chip's two clock pins, and ``cfg_clk`` is balanced against
``clk`` at both corners (run S7).

The release run cloned 308a83e into an empty folder with an empty build
folder and ran in turn ``make signoff``, ``signoff run --release`` on
``pec_tile`` and on ``pec_cluster``, ``make checks``, ``make handoff
HANDOFF_RUN=release-1.3`` and ``make handoff-faults``, with HOME set to a new empty folder. The figures had
been recorded by run S7 (``--record`` at both levels), so the release run
compared against them.

Both levels give SIGNOFF PASS in the whole and the release runs, the
project's own checks all pass with ``signoff/pending`` empty, and the
hand-off views and their checks pass, as do their faults. The rebuilt final
DEFs of both levels are byte-identical to run S7's, so the figures, hop
paths and worst paths of ``runs/s7_clock_trees.rst`` hold for the release.
The hand-off files equal those that run S7's layouts gave but for the
manifest and the two GDS files, whose time stamps differ. Release 1.3 is
signed off, with one of its own targets open (below).

Steps
-----

======================================================= ======== =========
Step                                                     Result   Time (s)
======================================================= ======== =========
``make signoff`` (both levels from the sources to GDS    pass     855
and views, both whole sign-offs, ``make checks``)
``signoff run signoff/pec_tile.toml --release``          PASS     264
``signoff run signoff/pec_cluster.toml --release``       PASS     503
``make checks``                                          pass     23
``make handoff HANDOFF_RUN=release-1.3``                 pass     87
``make handoff-faults``                                  pass     45
======================================================= ======== =========

CI (``.ci/run`` with HOME unset, from a fresh clone of 652297a, whose
layout scripts are those of 308a83e) passed in 5 min 28 s.

Excerpts
--------

``make signoff``::

    PASS  mutants      2 of 2 items passed, 212 s
            note: survivor 103 (control): rtl/pec_comm.sv:148: u_comm.nbr_v_rx_valid stuck at 1 ...
    SIGNOFF PASS pec_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 360 s
            note: survivor 20 (all): rtl/pec_reset_sync.sv:28: u_rst_core.peer_in_reset stuck at 0
    PASS  lvs          13 of 13 items passed, 372 s
    PASS  drc          3 of 3 items passed, 442 s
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
    flat timing func slow: setup worst slack 0.230 ns, total 0.000 ns, 0 endpoints failing: pass
    flat timing func fast: hold worst slack 0.071 ns, total 0.000 ns, 0 endpoints failing: pass
    utilization of the placed tile: 52.1% (212648 of 408129 um2, 169 rows), target 52% +- 0.31: pass
    checks: all passed

``make handoff HANDOFF_RUN=release-1.3`` and ``make handoff-faults``::

    # run release-1.3
    # commit 308a83e
    hand-off checks: all passed
    hand-off faults: every check failed on its bad input

Figures
-------

================================== =============== ===============
Figure                             Tile            Cluster
================================== =============== ===============
Setup slack, slow corner           +0.137 ns       +0.604 ns
Hold slack, fast corner            +0.122 ns       +0.111 ns
Flat setup, hold (func)            n/a             +0.230, +0.071 ns
Tile utilization at placement      52.1%           n/a
Power, typical, filter workload    9.93 mW         73.65 mW
Cell area                          223,102 um2     330,072 um2
Die area                           427,834 um2     4,080,400 um2
Cycles per output pixel            5.565           5.565
================================== =============== ===============

Left out or open
----------------

* An earlier release run, of commit ef9e9a7, passed every step in the same
  way, but CI's placed-design check then found the tile's new tree cells with
  open supply pins at placement (the later stages had connected them). The
  hooks were fixed, both levels were built and signed off again (run S7's
  final layouts) and the release was run again on 308a83e, which is the one
  recorded here.
* ``cfg_clk``'s registers see the clock 0.053 ns after ``clk``'s at the fast
  corner, against the release's own target of 0.03 ns (0.046 ns at slow),
  after the three attempts that run S7's record gives.
* The release clone has no copy of the locked limits beside it, so
  sign-off's lock check had nothing to compare there (N/A). In the
  project's checkout, ``signoff lock`` and the lock check pass, and the
  testbench equals its locked copy.
* The kit's extra DRC rules are off in the whole runs at the cluster.
  They passed with no marker on run S7's GDS, which the release rebuilt byte
  for byte, in a run of sign-off's DRC alone (2,196 s, run S7's record). The
  stricter antenna deck found no marker on either level's GDS of run S7.
* Sign-off's DRC checks no density at either level.
* The two surviving mutants are proved equivalent by ``make formal``, which
  is not part of sign-off.
