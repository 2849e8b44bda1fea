S2: tile sign-off passes
========================

The tile's whole sign-off run, on the layout rebuilt from commit 8116434 (the
assertion change alone, so the netlist is that of run P4) with the bench of
commit 505e880, which reaches every PE, thread and register. A first
run recorded the figures with ``--record`` into
``runs/signoff.csv``; the second, without it, gave the verdict below.

Before it, the tile was open on coverage (87.6% of lines, 81.9% of branches),
mutants (8 of 30) and gate-level simulation. The coverage and mutant misses
came from a design description that listed only the workload run; it now
lists all eleven. Gate-level runs failed because the RTL's protocol
assertions fired from a random start before the synchronized reset had
acted; they now arm themselves once the reset has been seen.

Excerpt of the report::

    signoff 1.6d: pec_tile (block, ihp-sg13g2); logs in /var/cache/eriskay-pec/build/signoff/pec_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 8 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 18 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  parasitics   3 of 3 items passed, 36 s
    PASS  equiv        5 of 5 items passed, 36 s
    PASS  corners      12 of 12 items passed, 36 s
    PASS  slack        42 of 42 items passed, 38 s
    PASS  electrical   19 of 19 items passed, 38 s
    PASS  crossings    2 of 2 items passed, 46 s
    PASS  bench        14 of 14 items passed, 61 s
    PASS  routing      6 of 6 items passed, 104 s
    PASS  exceptions   3 of 3 items passed, 135 s
    PASS  clocks       10 of 10 items passed, 135 s
    PASS  constrained  19 of 19 items passed, 135 s
    PASS  sdc          20 of 20 items passed, 135 s
    PASS  lvs          9 of 9 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  power        3 of 3 items passed, 152 s
    PASS  gatesim      22 of 22 items passed, 157 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  ir           2 of 2 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  drc          3 of 3 items passed, 233 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_pixel=5.565 synth_cells=11256 die_area_um2=4.3283e+05 core_area_um2=4.1301e+05 cell_area_um2=2.1933e+05 wire_length_um=6.6773e+05 power_mw=10.318 period_ns=7.518 setup_slack_ns=0.042927 hold_slack_ns=0.059964 timed_endpoints=11284 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS pec_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    rc 0

============================== ============ =============
Figure                         P4 (open)    S2 (pass)
============================== ============ =============
Setup slack, slow (ns)         +0.043       +0.043
Hold slack, fast (ns)          +0.060       +0.060
Coverage, lines and branches   87.6%, 81.9% pass (90% each)
Mutants                        8 of 30      pass
Gate-level runs                2 failing    22 of 22
Verdict                        OPEN         PASS
============================== ============ =============

Nothing was waived. The tile's IR drop figure is its own share; the cluster's
adds to it.
