S7: the tile's clock and scan-enable trees by plan, with timing margin at both levels
======================================================================================

Both levels rebuilt on release 1.2's outline, RTL and testbench, with the
tile's clock tree and ``scan_en`` tree built from the plan's Tile clock tree
and Tile scan enable sections, the cluster rebuilt on the new tile views,
and the clock balance, hold and crossing margins of the cluster fixed at
their causes. The layouts are those of commit 308a83e. The whole sign-off
of each level with ``--record`` gives SIGNOFF PASS, and ``make checks``,
``make handoff`` and its checks pass with nothing pending.

Causes
------

Tile setup. Run S5 met setup at the slow corner by 0.022 ns, on the fetch
predecode registers behind ``imem_rdata``. Their port path has 1.5 ns inside
the tile, less 0.225 ns of uncertainty and the scan flip-flop's 0.34 ns of
setup. The port budget counts from the registers' late-derated mean
arrival while the capture clock is early-derated, so a tree of 0.89 ns costs
these paths about 0.09 ns, which S5's record counted as the capture
registers seeing the clock 95 ps before the mean. The tree's latency is set
by the drive it needs (1,816 registers and 64 clock gates, eight loads a
net) and cannot drop much, so the predecode registers now see the clock
0.08 ns after the others, inside the clocks check's 2% of the period, and
repair aims 0.15 ns past the clock. Their outputs have over a nanosecond to
spare.

Tile clock tree. The builder's stock clustering gave 11 to 12 levels in S5
and 8 in S4 and changed with the outline. The tree now has a fixed
topology: four inverter levels from the pin to the twigs, then a clock gate
with two inverters below it or, for a free register, a delay buffer and two
inverters, so that every register is seven cells from ``clk`` (the
predecode registers eight). With buffers at the free registers' leaves the
tile's power rose to 10.65 mW; inverters there and every level sized at 20
fF per unit of drive brought the tree's power under S5's.

Tile ``scan_en``. Global placement's timing repair strung the enable's
1,879 loads through chains of up to 18 small buffers and inverters. The
tile's hook takes them out ahead of the first repair and builds four buffer
levels with at most eight loads a net. The repair after global routing split
89 of the leaves' nets again until the tree's nets were held as well.

Cluster hold. S6 kept 0.053 ns at an east-arm SRAM's write-data pin where
repair had aimed at 0.10 ns, because the wire estimates are nominal at
every corner while sign-off extracts 0.88 of nominal at the fast corner.
Hold is now repaired again on the routed wires, extracted at each corner
with the kit's spread, in rounds that also repair setup to 0.5 ns and then
the limits, and route the new cells in place.

Crossings. The flow's constraints add 0.10 ns of hold uncertainty between
``clk`` and ``cfg_clk`` behind the tree, on top of the 50 ps, for skew that
the chip may leave between the two pins.

``cfg_clk`` against ``clk``. The balance aims at both corners, with the
offsets that sign-off's extraction adds against the estimates.

Cluster setup. With the hold and slew repair on the routed wires alone, the
long net from the stream settings (``u_cfg_xfer``) to the input feeder's read
address came out driven by a small buffer (0.82 ns for one stage), and
sign-off's setup slack fell to +0.197 ns. The same rounds now repair setup to
0.5 ns first, then hold, then the limits (repaired before hold, the hold
cells left two SRAM address pins over their slew limit at sign-off).

Cluster power. Once the tile's views changed, the tree builder, timing the
data paths, sized the cluster tree's middle levels up (57 ``buf_8`` and 17
``buf_16`` against 19 and 8), its clock power rose to 6.46 mW and the
cluster's power to 74.685 mW. It now builds the tree without the data paths'
timing (6.06 mW of clock power on the final layout, S6: 6.03, and 73.65 mW in
all).

Antennas. The first whole sign-off of the cluster failed one net at a tile
pin (``u_tile_se/dmem_rdata[3]``, ratio 210 against 200) that the flow's own
check had passed, so every net is now repaired with the 15% margin after the
routed rounds.

Hand-off. The top's scan chains are stitched by place, and on this layout
chain 20 starts on ``clk``, no longer on ``cfg_clk``. The Liberty check's
fixed table of chain clocks missed both arcs of ``scan_in[20]``; each top scan
input is now timed against both clocks and must have its arcs on one.

Tile
----

Figures on sign-off's parasitics; levels, insertion and clock-network power
from ``make clock-tree-report``, ``scan_en`` from ``make scan-enable-report``.

=============================================== ====================== ======================
Figure                                          S5 (release 1.1, 1.2)  S7 (release 1.3)
=============================================== ====================== ======================
Clock tree cells (besides 64 clock gates)       366 inverters          405 (27 buffers)
Cell levels from ``clk`` to a register          11 to 12               7 to 8
Insertion min / mean / max, slow (ns)           0.828 / 0.892 / 0.941  0.717 / 0.873 / 0.979
Skew, slow (ns)                                 0.113                  0.261
Insertion min / mean / max, fast (ns)           0.369 / 0.392 / 0.412  0.322 / 0.383 / 0.429
Skew, fast (ns)                                 0.043                  0.107
Clock-network power, typical workload (mW)      6.188                  5.933
  tree cells                                    1.897                  1.700
  registers' clock pins (internal)              4.291                  4.233
``scan_en`` cells and levels                    375, 18 deep           293, 4 deep
``scan_en`` at the farthest pin, slow (ns)      6.268                  1.185
Shift model's ``scan_en`` setup, rise / fall    5.975 / 5.338          0.954 / 0.911
Setup slack, slow (ns)                          +0.022                 +0.137
Hold slack, fast (ns)                           +0.056                 +0.122
Hold slack in the hand-off SDC check (ns)       not recorded           +0.128
Power, typical workload (mW)                    10.164                 9.932
Static IR drop                                  0.054%                 0.053%
Cell area (um2)                                 220,560                223,102
Utilization placed / routed                     51.9% / 54.0%          52.1% / 54.7%
Global route overflow                           2 edges                1 edge, 1 track
DRC, router violations                          0, 0                   0, 0
=============================================== ====================== ======================

Of the skew at slow, 0.08 ns is the predecode registers' offset (they see
the clock at 0.91 to 0.96 ns). The rest comes from a few small leaf groups
far from their pre-leaf inverter: three quarters of the registers lie within
0.04 ns of 0.87 ns, and one register (``wb_thread[0]``) at 0.717 ns. The mean latency
fell by 0.02 ns only, because the tree's depth is set by the drive that 1,816
registers and 64 gates need at eight loads a net, and a clock gate is two
inverter stages long.

Worst paths (``make worst-paths`` on sign-off's parasitics, the same as
sign-off's figures): setup at slow from ``imem_rdata[29]`` into
``u_fetch/queue_pre[3][4]`` (+0.137 ns); hold at fast from ``dmem_rdata[7]``
into ``u_lsu/return_data[7]`` (+0.122 ns). ``make worst-paths`` times the
port paths against a reference register that it picks for the mean itself,
another than sign-off's, so its output ports read about 0.07 ns below
sign-off's (``nbr_h_tx_data[12]`` at +0.162 against +0.230 ns).

The stricter antenna deck (``make tile-antennas-strict
cluster-antennas-strict``) found no marker on either level's GDS. The kit's
extra DRC rules passed with no marker on the cluster's GDS in a run of
sign-off's DRC alone from a scratch checkout with ``[decks] extra_rules`` on
and ``patience = 20`` (2,196 s).

With one row fewer (``make tile-cts TILE_ROWS=168`` in a scratch folder, the
die 650.40 x 650.16 um) the same scripts give the same levels, 396 tree cells
against 405 (131 leaves, 22 pre-leaves and delay buffers), and the same 293
buffers in four levels for ``scan_en``.

Cluster
-------

=============================================== ====================== ======================
Figure                                          S6 (release 1.2)       S7 (release 1.3)
=============================================== ====================== ======================
Setup slack, slow (ns)                          +1.165                 +0.604
Hold slack, fast (ns)                           +0.053                 +0.111
Hold slack in the hand-off SDC check (ns)       +0.033                 +0.114
Flat setup at slow / hold at fast (ns)          +0.161 / +0.053        +0.230 / +0.071
Crossing hold at fast, clk to cfg_clk (ns)      0.134                  0.279
Crossing hold at fast, cfg_clk to clk (ns)      0.138                  0.291
``clk`` / ``cfg_clk`` mean, slow (ns)           1.494 / 1.422          1.342 / 1.388
``clk`` / ``cfg_clk`` mean, fast (ns)           0.604 / 0.611          0.544 / 0.597
Power, typical workload (mW)                    74.46                  73.652
Clock power of the top's trees (mW)             6.028                  6.057
Static IR drop                                  0.188%                 0.119%
Cell area (um2)                                 317,798                330,072
Global route overflow                           172 edges, 189 tracks  358 edges, 389 tracks
DRC, LVS                                        clean                  clean
=============================================== ====================== ======================

Worst paths: setup at slow from ``u_cfg_xfer/height[5]`` to
``u_stream_in/sbuf_read_addr[7]`` (+0.604 ns, the path of S6's worst, +1.165
ns there); hold at fast at ``u_mem_se/u_imem`` ``A_BM[18]`` (+0.111 ns). Hops
(``make hop-paths``, slow): SW memory +3.197 ns at 1,811 um, SE memory
+3.828 ns, SW router +1.590 ns at 2,039 um (S6: +2.007), SE router +2.175 ns;
east-arm SRAM pins' hold at fast +0.111 ns. Global route ends with 389
tracks over the adjusted capacity on 358 edges, every one with free tracks
(S6: 189 on 172), and the router leaves no violation.

Sign-off and the hand-off SDC check time the same netlist on two
extractions of the same layout: sign-off extracts its own parasitics, and the
check reads the SPEF that the hand-off views were written with. In S6 the
worst SRAM pin had been repaired on wire estimates only, which count those
nets about a tenth heavier than extraction, and the two extractions then read
it at +0.053 and +0.033 ns. In S7 hold is repaired again on the routed,
extracted wires to 0.115 ns, and the two read +0.111 and +0.114 ns.

The flat timing check finds 68 of 75,799 drivers without parasitics (84 of
73,498 in release 1.2): the 64 ``A_DOUT`` outputs of the two stream buffers'
SRAMs, which the two-port wrapper leaves unread, and the four input ports
``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``, which the AXI4-Lite slave
does not decode (its registers are word-aligned). Neither has a load, so
the router drew no wire and extraction wrote no net. Release 1.2 also had
16 ``sg13g2_tielo`` cells, four a tile, left behind when scan stitching took
out the buffer that had carried the tied-off ``scan_out`` to its port; the
stitching script now takes them out too.

Open
----

* ``cfg_clk``'s registers see the clock 0.046 ns after ``clk``'s at slow and
  0.053 ns after at fast, against the release's 0.03 ns at both corners.
  Three attempts: a copy of ``clk``'s trunk at ``cfg_clk``'s root (sign-off
  -0.072 / +0.020 ns, and 0.06 mW more, reverted); a root chain sized against
  both corners with measured estimate-to-extraction offsets (-0.012 / -0.005
  ns on an early layout, +0.026 / +0.046 on the first layouts of this run,
  +0.046 / +0.053 on the final ones); the offsets moved to those of the
  intermediate layouts (+0.009 / +0.055 ns on one of them). The offsets drift
  by 0.02 to 0.05 ns between routings, and a chain of buffers at the root
  moves both corners together, so the 0.03 ns window is not held. The
  crossings keep 0.279 and 0.291 ns of hold at fast all the same.
* The tile's clock skew is larger than S5's (above).
* The cluster's setup slack is +0.604 ns against 1.165 in S6, on the same
  path: ``u_cfg_xfer`` was placed farther from the input feeder once the
  tile's views changed, and the routed rounds' setup repair, which aims at
  0.5 ns, cannot shorten the wire. It was +1.016 ns on the first layouts of
  this run.
* Hold cells: the routed rounds add about 470 on the cluster, which is part
  of the 12,300 um2 of cell area over S6. Global route overflows twice as
  many tracks as in S6, all with free tracks beside them.
* The first whole sign-off of both levels passed on layouts whose tile tree
  cells had open supply pins at placement (the later stages connected them).
  CI's placed-design check found them; the hooks now connect them at once,
  the layouts changed with it, and both levels were built and signed off
  again. The figures above are those of the second sign-off.
* The new branch of the hand-off Liberty check (a top scan input that reaches
  no register of either clock) was seen to fail only while it had a wrong
  lookup, not on a spoiled view; the existing faults of ``make
  handoff-faults`` still fail as they must.
