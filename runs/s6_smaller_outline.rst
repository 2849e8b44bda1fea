S6: the cluster on the smaller outline of release 1.2
======================================================

The cluster rebuilt on a square of side 2,020 um with a 606 um notch, the
southern tiles' SRAM pairs moved from the south band into the east arm, and
the tile of release 1.1 unchanged (its layout, views and sign-off of run S5).
The outline was derived in the plan's Sizes and margins, judged at placement
and global route, and frozen in commit 96f5031. One trial routing of that
outline (no violation) ran a few minutes before the freeze commit landed; S
did not change after it. The layouts are those of commit f113634.
The whole sign-off of the cluster with ``--record`` gives SIGNOFF PASS with
both die-area goals in force, and ``make checks`` passes with nothing
pending.

Cause
-----

Release 1.1's outline (S = 2,130 um) was set by the tile grid, a router
column of about 100 um and a 250 um south band. The east arm below the notch,
about 640 x 1,490 um, held only scattered cells. Release 1.2 is a derivative
for a chip that wants its four clusters smaller, and the outline is the one
target that changes (the plan's section on the smaller outline, and findings
D1 to D3 of its review).

Derivation
----------

``flow/pec_cluster/crossings.tcl`` counts the nets between the floorplan's
regions on the netlist: 230 between the north arm and the router, 299
between the north arm and the rest, 452 between the south channel and the
east arm or router. At 70% of the free tracks of the west margin (66), the
vertical channel (90, after the grid's two straps there), TopMetal1 over the
tiles (346) and a column of 4.48 tracks per um, the column needs 56.6 um and
S at least 2,013.9 um; S = 2,020 um leaves a 60.9 um column. The south
channel needs 135.7 um for its wires at 70% of Metal3 and Metal5. The east
arm is 666.9 um wide with its four SRAM rows from 11.3 to 603.9 um.

Judged at global route
----------------------

Each step below changed what the previous report pointed at (G2 changed
four things at once) and ran the cluster from floorplan to global route,
about a minute each.
"Over capacity" counts the gcell edges past the global router's adjusted
capacity and the tracks by which they exceed it; "none short" means every
such edge still had free tracks.

===== =============================================== ==================== =====================================
Step  Change                                          Over capacity        What the report showed
===== =============================================== ==================== =====================================
G1    derived outline, 36-row south channel, south    534 edges, 575       353 of the tracks on TopMetal1, over
      pins 3.8 um apart, TopMetal1 derated by 0.3     tracks, none short   the NW tile and the vertical channel;
                                                                           the south channel around the pins
G2    45-row south channel, pins 7.6 um apart, a      3,510 edges, 3,919   TopMetal1 2,948: with no repeater
      larger gather box, vertical channel closed to   tracks               in the channel the north-south wires
      cells                                                                took TopMetal1 at once
G3    vertical channel open again                     2,593 edges, 2,767   TopMetal1 2,086, over the NE tile's
                                                      tracks               top
G4    TopMetal1 not derated, 36-row south channel     212 edges, 232       TopMetal1 0; the rest in the south
                                                      tracks, none short   channel by the pins and the gather
G5    45-row south channel                            241 edges, 373       south channel clear; the 44 um
                                                      tracks, none short   feeder channel congested at its
                                                                           east end, and the column
G6    42-row south channel                            88 edges, 96         scattered; frozen here
                                                      tracks, none short
===== =============================================== ==================== =====================================

The 0.3 derating of G1 to G3 was a mistake: the global router already counts
TopMetal1 at its line-to-via pitch of 3.21 um (its report, GRT-0088), close
to the width and spacing of 3.28 um, so the derating cut TopMetal1 to about
40% of its real tracks. G4 put back release 1.1's setting with that reason
written beside it. G6 placed at +1.21 ns and global-routed at +1.03 ns of
setup slack at the slow corner, beyond the 0.2 ns repair margin of run S5.

After the freeze, three changes followed, each from a report, and each rerun
from the stage it touched:

* The clock pins stood at the west end of the south pin row (x = 65 um), and
  the clock tree reached the registers at 1.72 ns on the flow's estimate.
  With the clocks and resets in the middle of the row, below the grid's
  centre, it was 1.53 ns, and global route fell to 72 edges (77 tracks).
* ``cfg_clk``'s root buffers, inserted on the pin and legalized only at the
  end, came out 0.06 ns later than the balance had measured. Each is now
  legalized before the next is judged, and the balance aims 0.10 ns past
  ``clk``'s estimate, which is how far sign-off's extraction moved the two
  trees apart on run S5.
* The first whole sign-off of S6 failed its placement check: all 88 members
  of the stream buffers' read-register fences broke the region check
  (DPL-0008). With every row in the column beside the notch removed, no row
  stood anywhere at the 36 heights of the NW and NE SRAM pairs, and the
  checker numbers rows as if each height had one. The column keeps its rows
  above the grid now; ``signoff run --only placement`` passed, and so did the
  whole run that followed. That run also failed ``record``, because every
  outline figure had moved; the final run wrote them with ``--record``.

The final layout global-routed with 172 edges over capacity by 189 tracks,
all with free tracks, most of them in the south channel around the pins and
the host gather, and setup +0.97 ns on the global route's estimates. The
router left no violation.

.. image:: images/r12_floorplan.png
   :width: 400
   :alt: The routed cluster's floorplan: the tile grid in the southwest corner,
         the northern tiles' SRAMs and both stream buffers above it, the
         southern tiles' SRAMs in four rows in the east arm, and the notch

.. image:: images/r12_congestion.png
   :width: 400
   :alt: The placed cluster of release 1.2 with the gcells over the global
         router's adjusted capacity in red

.. image:: images/r12_routed.png
   :width: 400
   :alt: The routed cluster: TopMetal1 signal wires run north-south over the
         tiles, Metal5 east-west over them and over the SRAMs, and Metal4
         fills the vertical channel and the column beside the notch

Sign-off
--------

``signoff run signoff/pec_cluster.toml --record`` (15 min 41 s, 4 cores)::

    PASS  placement    3 of 3 items passed, 146 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  slack        48 of 48 items passed, 572 s
    PASS  lvs          13 of 13 items passed, 598 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile was not run again: its layout, views and sign-off are run S5's.

Figures
-------

===================================== ======================= =======================
Figure                                Cluster, S5             Cluster, S6
===================================== ======================= =======================
Side S                                2,130 um                2,020 um
Bounding box (um2)                    4,536,900               4,080,400
Notch                                 639 x 639 um            606 x 606 um
Placed, macros and cells over the     2,506,119 um2, 56%      2,512,865 um2, 62%
core box (the flow's figure)
Cell area, sign-off (um2)             309,219                 317,798
Global route, edges over adjusted     61 (78)                 172 (189)
capacity (tracks), all with free
tracks
Setup slack, slow (ns)                +1.161                  +1.165
Hold slack, fast (ns)                 +0.070                  +0.053
Tile setup / hold (ns), the same      +0.022 / +0.056         +0.022 / +0.056
tile layout in both
Flat timing, setup / hold (ns)        +0.161 / +0.071         +0.161 / +0.053
Worst SW memory hop, setup, slow      not measured; the pair  +3.256 ns, 1,811 um
                                      stood below its tile    (``imem_req``)
Worst SW router hop, setup, slow      not measured            +2.007 ns, 2,056 um
Worst SE router hop, setup, slow      not measured            +1.872 ns, 319 um
East-arm SRAM pins, hold, fast        \-                      +0.053 ns
``cfg_clk`` against ``clk``, mean     -0.151 / -0.082         -0.072 / +0.007
register arrival, slow / fast (ns)
Largest data edge, slow (ns)          0.744                   0.694
Router and sign-off DRC               0                       0 (main rules)
Power, typical workload (mW)          73.99                   74.46
Static IR drop, VDD / VSS             0.053% / 0.044%         0.188% / 0.110%
Verdict                               PASS                    PASS
===================================== ======================= =======================

The hop figures come from ``make hop-paths`` on sign-off's parasitics, and
the distance is the Manhattan distance between the two pins. The flat figures
are ``make checks``'s, the mean arrivals sign-off's port-skew items.

Review D3
---------

Every hop is held against the top's share of a registered tile port,
5.79 ns less clock-to-output and setup. The SW tile's memory hops run 1.8 to
2.1 mm to the east arm and keep 3.26 ns of setup slack at the slow corner,
the SE tile's 0.6 to 0.7 mm and 4.24 ns. The SW router port, at the far west
end of its tile, runs 2.06 mm to the router's input lane at the notch's inner
corner with 2.01 ns to spare; the SE port's worst hop is shorter but starts
from ``rtr_tx_valid``, which fans out to the lane's enables, and keeps
1.87 ns. At the fast corner the east-arm SRAM pins keep at least 0.053 ns of
hold (``u_mem_se/slot_wdata[28]`` into the SE program SRAM's ``A_DIN[28]``),
the same figure as the cluster's worst hold. Load-to-use stays five cycles:
the RTL and the tile are unchanged, and every hop is one cycle.

What was not run or is weak
---------------------------

* The kit's extra DRC rules are off in the whole runs at the cluster. They
  ran on S6's GDS in a scratch checkout with ``[decks] extra_rules`` on and
  ``patience = 20``, as ``signoff run --only drc``, and passed in 2,414 s
  with no marker in any part of the deck, inside the black boxes included::

      PASS  drc          3 of 3 items passed, 2414 s

  Sign-off's DRC checks no density.
* The stricter antenna deck found no marker on S6's GDS (``make
  cluster-antennas-strict``, 646 s).
* Global route's 189 tracks over adjusted capacity are more than S5's 78;
  every such edge had free tracks and the router left no violation.
* ``cfg_clk``'s registers still see the clock 0.072 ns before ``clk``'s at
  the slow corner (S4: 0.05 ns). One more root buffer would have overshot
  by more than it helps.
* The hold slack at the fast corner fell from 0.070 to 0.053 ns, on an
  SRAM write-data pin in the east arm.
* The hand-off SDC's own check reads the cluster's fast hold at +0.033 ns
  on the hand-off parasitics (sign-off's: +0.053 ns).
