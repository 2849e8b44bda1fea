P1: first placement of both levels
==================================

The first synthesis and placement of the tile and the cluster, on the RTL as
it stood just before it was first committed (f1c2df4), with ``NUM_REGS`` = 8.
The cluster used the tile's placed views from the same run.

Cell counts
-----------

=========== ======= ========= =========== ======== ==============
NUM_REGS    Cells   Registers Clock gates Buffers  Logic cells
=========== ======= ========= =========== ======== ==============
8           11,376  1,835     64          847      10,528
7           10,740  1,707     56          747      9,992
6           10,073  1,579     48          595      9,477
=========== ======= ========= =========== ======== ==============

Every setting is below the planned 15,500 per tile, so ``NUM_REGS`` = 8 comes
nearest to the planned 72,000 cells in all. The cluster's own logic was 11,568
cells.

Tile
----

The floorplan sized the core from the netlist: 176,505 um2 of cells, plus
26,635 um2 for the scan flops and 6% for repair, over 52%, gives a core of
646.56 x 646.38 um (171 rows) and a die of 661.92 x 661.50 um. Utilization
read 51.9% after placement.

Worst slack was -0.152 ns (TNS -8.75 ns), within the 0.38 ns allowed at this
stage. The three worst groups were all port paths, each long in the RTL:

- ``imem_rdata[27]`` into the instruction queue's predecode, six stages after
  the input buffer (-0.152 ns, 48 endpoints);
- ``imem_rvalid`` into the queue's write selects (-0.104 ns, 82 endpoints);
- ``rst_n`` to 1,835 reset pins through a seven-level buffer tree inside the
  1.5 ns port budget (-0.051 ns after repair, -0.378 ns before).

Cluster
-------

S = 2,130 um was set from the measured tile and the north-arm stack (see the
plan's floorplan section). Placed worst slack was +1.25 ns after two rounds of
setup repair with legalization between them (one round gave -0.46 ns, because
legalization moved repair's cells up to 272 um). Synthesis showed paths that
placement repair hid: the 32-bit cycle counter's ripple (-1.34 ns), the issue
counters behind the tiles' status outputs (-1.17 ns), the router's cluster
index compare (-0.93 ns) and the gather of host read data from four memory
units 1.6 mm apart (-0.46 ns). A trial global route outside the flow showed
788 overflowed tracks, mostly in the channel between the tile columns and over
the north-arm SRAMs.

Fix
---

The predecode was cut to the stall causes alone before the commit, and the
counters, router, host read path and tile reset were changed in the RTL
(run P2).
