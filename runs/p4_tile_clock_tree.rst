P4: inverter clock tree and the scan enable's budget
====================================================

Two changes to the tile flow of run P3, each judged on the routed tile, and a
second whole sign-off.

Scan enable
-----------

In P3 the ``scan_en`` tree held 773 buffers and inverters for its 1,879 loads
(1,815 scan flip-flops and 64 clock gates), because the flow's constraints
held it to the 1.5 ns of a functional port. ``scan_en`` changes only between
cycles of the tester's 40 ns shift clock, and sign-off holds it constant in
both modes, so the flow's constraints now give it a multicycle of five core
periods. The tree fell to 390 cells in nine levels, with the fanout limit of
8 kept, and hold is still checked at the launching edge.

Clock tree
----------

With the new placement the tree builder chose buffers instead of inverters.
The tree kept its 13 levels, but each level took two stages, and the mean
clock arrival rose from 1.01 to 1.65 ns at the slow corner. The setup slack
of the port paths fell to +0.012 ns, because the registers behind them see
the derate on a longer tree.

Trials from the same placement, clock tree only (the tree builder's figures):

====================== ============= ============ ==========
Cells, distance        Latency (ns)  Skew (ps)    Levels
====================== ============= ============ ==========
any, 100 um            1.66 to 1.73  64           13
any, 200 um            1.06 to 1.13  69           13
inverters, 100 um      1.05 to 1.15  109          12
inverters, 200 um      0.97 to 1.02  51           12
====================== ============= ============ ==========

The tree is now built of inverters alone (``CTS_BUF_LIST``) with 200 um
between its cells. Its largest slew at a register is 101 ps at the slow
corner, and sign-off reads 70 ps at the typical one, against 150 ps.

Results
-------

=================================== ================= =================
Figure (sign-off)                   P3                P4
=================================== ================= =================
Setup slack, slow                   +0.026 ns         +0.043 ns
Hold slack, fast                    +0.056 ns         +0.060 ns
Clock arrival, slow, typ, fast      1.014, 0.645,     0.952, 0.610,
                                    0.438 ns          0.418 ns
Clock skew, port skew               0.138, 0.071 ns   0.096, 0.037 ns
Cells                               13,933            13,555
Cell area                           223,857 um2       219,328 um2
                                    (54.2%)           (53.1%)
Global route overflow               0                 0
Router violations, DRC, LVS         0, clean, clean   0, clean, clean
Power, IR drop                      n/a               10.3 mW, 0.055%
=================================== ================= =================

The whole run ended in ``SIGNOFF FAIL`` with 24 checks passed. Every layout,
timing and deck check passed. The four that failed are not in the layout:

::

    FAIL  coverage   lines: 87.624 % (at least 90); branches: 81.868 % (at least 90)
    FAIL  mutants    all: 26.667 % (at least 85); control: 35 % (at least 70)
    FAIL  gatesim    synth/test=workload, final/test=workload: fails from seed1, ones:
                     pec_pe_mem.sv:152: Assertion failed ... tile request in the host slot
    ERROR record     runs/signoff.csv has no row for pec_tile

The tile's design description runs only the workload test of the cluster's
testbench, which leaves the ALU's logic and shift operations, the neighbor
links, loads and most thread commands untried, hence coverage and mutants.
A trial with all ten runs of that testbench listed for the tile passed
coverage and the control mutants, and caught 25 of the 30 others (83.3%,
against 85%).
The gatesim failure is the same on the synthesized netlist as on the routed
one: the memory unit's assertion judges the tile's requests at the first clock
edge of a random or all-ones start, while its reset is still the core
synchronizer's unreset last stage. Each stands in ``signoff/pending``, and
the whole run repeated with that list ends in ``SIGNOFF OPEN`` with the same
figures.

Synthesis output to views took 37 s on four threads, and the whole sign-off
run 4.5 minutes, most of it in mutants.

Not checked here: flat timing of the tile inside the cluster, and the scan
shift simulation through the chains.
