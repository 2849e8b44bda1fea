S3: both levels sign off
========================

Whole sign-off runs of both levels on the layouts of the scripts committed in
535cb7c and 7183b5e, with the RTL of a63883f and the bench of f16c8f8. The
tile ran first and passed; the cluster then ran with ``--record``, which
wrote its figures to ``runs/signoff.csv``, and once more without it, which
compared them and passed all 31 checks.

What changed since run S1, in which the cluster was open:

- Gate-level runs of the random test failed from two of the three random
  starts, on the synthesized netlist as well as the routed one. Comparing the
  tile ports of a netlist run and an RTL run cycle by cycle showed PE 1's
  first divergence at cycle 41,064, in a multiply of two registers that the
  program never wrote. The bench dropped the resets before the first clock
  edge, so a tile whose reset register started low never saw a falling edge
  and, in simulation, its register file kept its random start. The bench now
  holds both resets high for four clock edges first, as a synchronizer needs
  to carry the fall. The RTL did not change.
- The RTL's protocol assertions arm only after four low edges of their
  reset, since one low edge from a random start did not prove that the whole
  domain had been reset.
- The kit's extra DRC rules, which run on one core, had not finished the
  4.5 mm2 die after 80 minutes; they are off for the cluster, as at a release
  of over 10,000 cells. The tile still runs them.

Tile, excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  antenna      1 of 1 items passed, 16 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  crossings    2 of 2 items passed, 19 s
    PASS  equiv        5 of 5 items passed, 31 s
    PASS  parasitics   3 of 3 items passed, 36 s
    PASS  corners      12 of 12 items passed, 36 s
    PASS  electrical   19 of 19 items passed, 37 s
    PASS  slack        42 of 42 items passed, 39 s
    PASS  bench        14 of 14 items passed, 51 s
    PASS  exceptions   3 of 3 items passed, 67 s
    PASS  clocks       10 of 10 items passed, 67 s
    PASS  constrained  19 of 19 items passed, 67 s
    PASS  sdc          20 of 20 items passed, 67 s
    PASS  routing      6 of 6 items passed, 75 s
    PASS  lvs          9 of 9 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  gatesim      22 of 22 items passed, 117 s
    PASS  power        3 of 3 items passed, 126 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  ir           2 of 2 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 193 s
    PASS  drc          3 of 3 items passed, 213 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pec_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Cluster, excerpt::

    signoff 1.6d: pec_cluster (block, ihp-sg13g2); logs in /var/cache/eriskay-pec/build/signoff/pec_cluster
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  crossings    4 of 4 items passed, 33 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  bench        15 of 15 items passed, 75 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 110 s
    PASS  slack        48 of 48 items passed, 112 s
    PASS  corners      12 of 12 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  gatesim      22 of 22 items passed, 152 s
    PASS  constrained  19 of 19 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 184 s
    PASS  exceptions   3 of 3 items passed, 185 s
    PASS  sdc          21 of 21 items passed, 186 s
    PASS  power        4 of 4 items passed, 193 s
    PASS  routing      6 of 6 items passed, 199 s
    PASS  macros       19 of 19 items passed, 200 s
    PASS  ir           2 of 2 items passed, 263 s
    PASS  rtl          6 of 6 items passed, 327 s
    PASS  mutants      2 of 2 items passed, 397 s
    PASS  lvs          13 of 13 items passed, 494 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_pixel=5.565 synth_cells=12021 die_area_um2=4.5369e+06 core_area_um2=4.496e+06 cell_area_um2=2.9505e+05 wire_length_um=2.1826e+06 power_mw=74.822 period_ns=7.518 setup_slack_ns=0.055019 hold_slack_ns=0.031624 timed_endpoints=14974 exceptions=6 excepted_endpoints=8 max_delays_ns=2

========================================= ============ ============
Figure                                    Tile         Cluster
========================================= ============ ============
Setup slack, slow corner (ns)             +0.043       +0.055
Hold slack, fast corner (ns)              +0.060       +0.032
Clock skew (ns)                           0.096        0.268
Power (mW)                                10.3         74.8
IR drop (%)                               0.055        0.058
Cell area (um2)                           219,328      295,054
Verdict                                   PASS         PASS
========================================= ============ ============

The project's own checks (``make checks``) pass on the same layouts: all 22
scan chains shift, 1,024 of 1,024 register-file flops are gated, no
TopMetal2 shape, tile utilization 53.1%, channels 29.76 and 26.46 um, and
flat timing across both levels with setup +0.051 ns at slow and hold
+0.040 ns at fast.

Not run: the kit's extra DRC rules on the cluster (see above), and the
stricter antenna deck on this exact GDS (it found no marker on run R2's).

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit c729755, with HOME unset, rebuilt
both levels from their sources to GDS, ran both whole sign-offs and the own
checks: SIGNOFF PASS for ``pec_tile`` (27 checks) and ``pec_cluster`` (30
checks; lock is not applicable outside the project's folder), and "checks:
all passed". The rebuilt tile's final DEF is byte-identical to the one signed
off above. A first try at c729755's parent stopped at the tile's LVS, where
Magic crashed with signal 11 because HOME was unset; the Makefile now sets
one.
