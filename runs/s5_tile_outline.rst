S5: the tile re-outlined to 169 rows
====================================

Both levels rebuilt from commit 393292e (RTL of a63883f, frozen) with the
tile's core one row smaller, then whole sign-off runs of the tile and of the
cluster, each with ``--record``. Both give SIGNOFF PASS with the outline
goals in force, the lock's and the tile's own, and ``make checks`` passes
with nothing pending.

Cause
-----

Run S4 passed sign-off at both levels, but the tile filled 51.3% of its core
at placement against 52% +- 0.31. The frozen 170-row outline had been sized
for 6% of growth in placement repair, and repair added 4.9%. At 169 rows the
tolerance is 52/169 = 0.308 points.

Fix
---

The tile was sized again with the measured growth (``TILE_REPAIR_GROWTH`` of
0.049): 211,627 um2 of placed cells ask for a square core of 637.9 um, which
is 168.8 rows, so the core takes 169. The floorplan log::

    Tile sizing: the netlist asks for 169 rows, the frozen outline has 169
    Tile sizing: cells 175382 um2, scan twins of 1816 flip-flops +26360 um2, repair +4.9%, placed 211627 um2
    Tile sizing: core 638.88 x 638.82 um (169 rows) at 51.9%, die 654.24 x 653.94 um

The outline was frozen before routing (commit 393292e), with its die area as
a goal in the tile's own sign-off configuration. The cluster keeps its
2,130 um outline. Its scripts place the tiles by query, so the SW tile
stays where it was, the eastern tiles moved 3.84 um west and the northern ones
3.78 um south, and the channels are unchanged.

Each level was judged at placement and global route and then routed once:

* Tile at placement: 51.9% utilization (``make tile-check-floorplan``),
  setup +0.08 ns on the flow's estimates at the slow corner.
* Tile at global route, with run S4's margins (0.05 ns setup, 0.05 ns hold):
  setup +0.021 ns, hold +0.19 ns at slow. Two gcell edges stood over the
  derated capacity by two tracks, with free tracks on both, against one in
  S4, and the tightest area reached 113% of what detailed routing can fill
  (104% in S4). The cells are the same and the core is 1.2% smaller.
* Cluster at placement: setup +1.22 ns; at global route, setup 0.94 ns
  beyond the 0.2 ns margin, and 61 gcell edges over derated capacity by
  78 tracks, all with free tracks, most of them at the east end of the read
  channel above the NE tile (S4: 21 edges, 23 tracks).

The router left no violation at either level.

The tile lost 0.057 ns of setup against S4. Its worst path is still the
program memory port: ``imem_rdata[30]`` through the fetch unit's predecode
into ``u_fetch/queue_pre``. The clock tree came out twelve levels deep
against eight in S4 (latency 845 to 897 ps on the builder's estimate, against
733 to 790), the capturing registers see the clock 95 ps before the mean
arrival that the port budget counts from (71 ps in S4), and the predecode
cone came out about 0.1 ns slower after the repair's rebuilding. The flow's
own extracted report put this path at -0.010 ns. Sign-off reads it at
+0.022 ns, so the tile is met with little to spare.

Figures
-------

==================================== ============ ============ ============ ============
Figure                               Tile, S4     Tile, S5     Cluster, S4  Cluster, S5
==================================== ============ ============ ============ ============
Tile utilization, placed             51.3%        51.9%        \-           \-
Tile utilization, routed             53.4%        54.0%        \-           \-
Die area (um2)                       432,832      427,834      4,536,900    4,536,900
Setup slack, slow (ns)               +0.079       +0.022       +1.205       +1.161
Hold slack, fast (ns)                +0.044       +0.056       +0.078       +0.070
Flat timing, setup / hold (ns)       \-           \-           +0.356 /     +0.161 /
                                                               +0.082       +0.071
Global route estimate of WNS (ns)    +0.10        +0.02        +0.93        +0.94
Largest data edge, slow (ns)         0.522        0.650        0.760        0.744
Cell area (um2)                      220,711      220,560      308,671      309,219
Placed cells                         13,846       13,764       73,957 in    73,590 in
                                                               all          all
Power, typical workload (mW)         10.07        10.16        73.75        73.99
Static IR drop                       0.060%       0.054%       0.061%       0.053%
Global route, edges over derated     1 (1 track)  2 (2)        21 (23)      61 (78)
capacity (tracks)
Router and sign-off DRC              0            0            0            0
Verdict                              PASS         PASS         PASS         PASS
==================================== ============ ============ ============ ============

The flat timing figures are those of ``make checks`` across both levels; the
cluster's placed cells count each tile. The stricter antenna deck found no
marker on either GDS (``make tile-antennas-strict`` and ``make
cluster-antennas-strict``, the cluster's in 12 minutes).

Worst paths
-----------

``make worst-paths`` on sign-off's parasitics; the worst slack of each level
and mode in S4 and S5, setup at the slow corner and hold at the fast one:

============ ====== ======= ======= ==============================================================
Level, mode  Check  S4      S5      Worst path of S5 (interface or unit at each end)
============ ====== ======= ======= ==============================================================
tile, func   setup  +0.079  +0.022  program memory port ``imem_rdata[30]`` to ``u_fetch/queue_pre``
                                    (the same path in S4)
tile, func   hold   +0.043  +0.056  data memory port ``dmem_rdata[11]`` to ``u_lsu/return_data``
                                    (S4: control port ``ctl_data[4]`` to ``u_sched``)
tile, shift  setup  +0.079  +0.022  as in func
tile, shift  hold   +0.043  +0.056  as in func
cluster,     setup  +1.205  +1.165  scan port ``scan_in[10]`` to the NW tile's ``scan_in[2]``
func                                (S4: ``u_cfg_xfer`` to the input feeder's read address)
cluster,     hold   +0.077  +0.071  ``u_stream_out`` write mask into its stream buffer's ``A_BM``
func                                (S4: ``scan_in[21]`` to ``u_axil``, then the SRAM write masks)
cluster,     setup  +1.564  +1.580  core reset port ``rst_n`` to its synchronizer (bounded wire)
shift
cluster,     hold   +0.077  +0.071  as in func
shift
============ ====== ======= ======= ==============================================================

``make worst-paths`` times the cluster in its own session and reads its worst
setup 0.004 ns better than sign-off's +1.161 ns. The first ten of the tile's setup paths at slow are all ``imem_rdata[30]``
into ``u_fetch/queue_pre``, from +0.022 to +0.032 ns. The cluster's functional
setup list now begins with the scan inputs into the NW and NE tiles
(+1.165 and +1.202 ns), which are timed in functional mode because
``scan_en`` is free there, ahead of ``u_cfg_xfer`` into the input feeder's
read address (+1.220 ns).

The kit's extra DRC rules
-------------------------

The extra rules are off in the whole runs at the cluster. They ran on the S5
cluster's GDS in a scratch checkout with ``[decks] extra_rules`` on and
``patience = 20``, as ``signoff run --only drc``, and passed in 4,901 s::

    PASS  drc          3 of 3 items passed, 4901 s
            note: black boxes, not checked inside: pec_tile (passed in .../pec_tile/report.json)

Five of the six parts of the extra deck found nothing. The sixth logged two
markers of rule M3.d (Metal3 area at least 0.144 um2), at (1327.1, 931.0) and
(1327.3, 931.9) um, which lie 1.2 to 2.2 um inside the NE tile's outline and
so inside the black box, where sign-off does not count them. In the merged
GDS the two Metal3 shapes there measure 0.1449 um2 each (a short KLayout
script on ``6_final.gds``), and the tile's own whole run, whose deck includes
the extra rules, found no M3.d marker. The release rebuilt this GDS's layout
byte for byte (same DEF), so the result holds for release 1.1.
