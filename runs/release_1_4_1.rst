Release 1.4.1
=============

Release 1.4.1 is commit 075b0e0. It is run S9's design
(``runs/s9_release_1_4_1.rst``): release 1.4's cluster, rebuilt by main's
flow from release 1.4's sources, with CFGSTS bit 1, ``resp_err``, carried into
its routed layout on spares by the ECO stage of the same commit, and release
1.4's tile. The commits between run S9's db4a0cf and 075b0e0 change
documents, pictures and report targets, not the layouts.

The release run cloned 075b0e0 into an empty folder with an empty build
folder, copied the locked files beside it so that sign-off's lock check
compares against them, set HOME to a new empty folder, and ran in turn
``make signoff``, ``signoff run --release`` on ``pec_tile``, ``pec_cluster``
and release 1.4.1's configuration (each into its own folder), ``make
checks``, ``make handoff HANDOFF_RUN=release-1.4.1``, ``make
handoff-faults``, ``make handoff-1.4.1 HANDOFF_RUN=release-1.4.1``, ``make
handoff-faults-1.4.1`` and ``make eco-fault``. The figures had been recorded
by run S9 (release 1.4.1's configuration) and earlier by run S8 (both base
levels), and the release runs compared against them; nothing was recorded in
the clone.

Every step passed. ``pec_tile`` (29 items), ``pec_cluster`` (31) and release
1.4.1's configuration (32, the record check among them) give SIGNOFF PASS in
the whole runs, with the kit's extra DRC rules on at both clusters and the
lock check comparing against the locked files, and all three give SIGNOFF PASS
in their release runs, whose record checks found every figure within its
tolerance of the committed ones, so no figure moved. The project's own checks
all pass with ``signoff/pending`` empty, release 1.4.1's scan shift through
all 22 chains and its chain balance among them, and the hand-off views of
both releases and their checks pass, as do their faults. Both ECO faults
fail as they must. Release 1.4.1 is signed off.

Steps
-----

============================================================ ======== =========
Step                                                         Result   Time
============================================================ ======== =========
``make signoff`` (both levels of release 1.4 from the        pass     3,817
sources to GDS and views, release 1.4.1's ECO, the
tile's whole sign-off, the cluster's and release
1.4.1's whole sign-offs side by side, the report and
``make checks``)
``signoff run signoff/pec_tile.toml --release``              PASS     213
``signoff run signoff/pec_cluster.toml --release``           PASS     590
``signoff run signoff/pec_cluster_1_4_1.toml --release``     PASS     651
``make checks``                                              pass     55
``make handoff HANDOFF_RUN=release-1.4.1``                   pass     108
``make handoff-faults``                                      pass     52
``make handoff-1.4.1 HANDOFF_RUN=release-1.4.1``             pass     119
``make handoff-faults-1.4.1``                                pass     60
``make eco-fault`` (the tile's gate reach and release        pass     12
1.4.1's flip-flop reach)
============================================================ ======== =========

Within ``make signoff`` the flows of both levels and the ECO took about 4
minutes, the tile's whole run 5 minutes, the two cluster runs side by side 53
minutes, and the report and the checks 1.5 minutes. The cluster runs spent
most of their time in the kit's extra DRC rules (3,176 s for release 1.4's
cluster and 3,139 s for release 1.4.1's, each on one core). The release runs
leave those rules out, as sign-off does for a release of more than 10,000
cells, so they ran only in the whole runs.

Excerpts
--------

``make signoff``::

    SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3176 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 128 s
    PASS  drc          3 of 3 items passed, 3139 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pec_cluster_1_4_1: 32 passed; not applicable: rebuilt, faults
    spare_g02_sdfrbpq_1_0/CLK at slow: arrival 1.5920 ns, +0.0154 ns from the mean, ...
    spare_g02_sdfrbpq_1_0/CLK at fast: arrival 0.6523 ns, +0.0005 ns from the mean, ...
    checks: all passed

Release runs::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pec_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS pec_cluster: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 461 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pec_cluster_1_4_1: 32 passed; not applicable: rebuilt, faults

Hand-off of release 1.4.1 (``build/handoff_1_4_1/MANIFEST`` names release
1.4.1, run release-1.4.1 and commit 075b0e0)::

    crossing clk to cfg_clk hold slack 0.251
    crossing cfg_clk to clk hold slack 0.345
    hand-off checks: all passed
    hand-off faults: every check failed on its bad input

``make eco-fault``::

    cone plan: no free spare flip-flop within 20 um of (1061.1, 16.5), for new register u_axil/resp_err
    eco_flop_reach fault: the check failed on its bad input, as it must
    eco_reach fault: the check failed on its bad input, as it must

Layouts
-------

The final DEFs of the release run are byte-identical to run S9's: the tile
(``8f8569da...``), release 1.4's cluster (``399707fc...``) and release 1.4.1's
cluster (``e69c6248...``). Their GDS files differ in their checksums only by
the time written into them: ``flow/eco/gds_layers.py`` found every cell and
layer of both clusters' GDS the same as run S9's. The ECO stage in the clone
took 2.5 s of synthesis, 2.6 s of spare-kind synthesis, 1.7 s to find the
changed registers, 4.2 s to plan, 2.3 s for the spares and routing, 14.1 s
for the final report and GDS and 2.1 s for the proof, and planned, placed
and routed exactly what run S9 did.

Left out and not run
--------------------

* ``make eco-trial`` was not part of the release run: the trials are not
  released. In the project checkout the trials' layouts were rebuilt by this
  commit's ECO stage with the same plans, and the tile trial's sign-off checks
  passed again (+0.142 ns, 59 nets); the cluster trial's and the tile-views
  sign-offs were not rerun on this commit.
* The stricter antenna deck was not run on release 1.4.1's GDS.
* The weaknesses of run S9 stand: spares chosen by distance, a 1.41 ns edge
  on a shared gate's wire, eleven masks changed, the set-and-clear case and
  the flag's logic under sign-off's mutant draw untested, and the earlier
  open items (``cfg_clk`` late at slow, no density DRC, supply netlists not
  simulated, mutants 20 and 103 proved by ``make formal``).
