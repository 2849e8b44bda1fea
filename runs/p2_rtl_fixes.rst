P2: placement after the RTL timing fixes
========================================

Commit 36b1b97: counters added in registered 16-bit halves, the router's
sink decided at its input registers, host read data registered in each memory
unit, and the tile's reset registered once inside the tile from the second
stage of a three-stage core synchronizer. Both levels were synthesized and
placed again with ``make tile-place tile-views cluster-place``.

============================== =========== ==========
Figure                         Before      After
============================== =========== ==========
Tile synthesis worst slack     -0.86 ns    -0.44 ns
Tile placed worst slack        -0.152 ns   +0.14 ns
Tile cells (synthesis)         11,376      11,256
Cluster synthesis worst slack  -1.35 ns    -0.59 ns
Cluster placed worst slack     +1.25 ns    +1.16 ns
Cluster cells (synthesis)      11,568      11,998
============================== =========== ==========

The "before" synthesis figures are f1c2df4 synthesized again with the same
scripts; the "before" placed figures are run P1's.

The tile's worst placed path now starts at the local reset register, with
1.68 ns to spare on its tree. In all the design has 4 x 11,256 + 11,998 =
57,022 cells at synthesis, against 72,000 planned.

Still open at synthesis: the output feeder's queue from ``m_axis_tready``
(-0.59 ns, 85 endpoints) and the input feeder's buffer read address from
HEIGHT (-0.51 ns), both repaired by placement; the tile's multiplier and
operand selection (-0.44 ns). Hold before the clock tree reads -0.78 ns into
the stream buffer's bit-mask pins, whose hold time is 0.85 to 1.03 ns at the
slow corner; that is for the clock-tree stage.
