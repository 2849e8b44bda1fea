Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty; placed timing is
before the clock tree, with ideal clocks and placement parasitics. Hold before
the clock tree is not meaningful and is left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1-tile
     - before f1c2df4
     - pec_tile
     - global and detailed placement
     - -0.152
     - -8.75
     - n/a
     - not routed
     - not run
     - 210,000 (52.0%)
     - `P1 <p1_first_placement.rst>`_
   * - P1-cluster
     - before f1c2df4
     - pec_cluster
     - global and detailed placement
     - +1.25
     - 0
     - n/a
     - 788 (trial global route)
     - not run
     - not recorded
     - `P1 <p1_first_placement.rst>`_
   * - P2-tile
     - 36b1b97
     - pec_tile
     - global and detailed placement
     - +0.14
     - 0
     - n/a
     - not routed
     - not run
     - 210,768 (51.0%)
     - `P2 <p2_rtl_fixes.rst>`_
   * - P2-cluster
     - 36b1b97
     - pec_cluster
     - global and detailed placement
     - +1.16
     - 0
     - n/a
     - not routed
     - not run
     - not recorded
     - `P2 <p2_rtl_fixes.rst>`_
   * - P3-tile
     - 4c4bf70 and the routing flow
     - pec_tile
     - routed, GDS, whole sign-off
     - +0.026
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 223,857 (54.2%)
     - `P3 <p3_tile_route.rst>`_
   * - P4-tile
     - 4c4bf70 and the routing flow
     - pec_tile
     - routed, GDS, whole sign-off
     - +0.043
     - 0
     - +0.060 (fast)
     - 0
     - 0
     - 219,328 (53.1%)
     - `P4 <p4_tile_clock_tree.rst>`_
   * - P3-cluster
     - the scripts of 535cb7c
     - pec_cluster
     - scan chains stitched, detailed placement
     - +1.03
     - 0
     - n/a
     - not routed
     - not run
     - 2,513,431 with macros (56%)
     - `C1 <c1_cluster_clock_tree.rst>`_
   * - C1-cluster
     - the scripts of 535cb7c
     - pec_cluster
     - clock tree, first as built
     - -0.38
     - not recorded
     - +0.10
     - not routed
     - not run
     - not recorded
     - `C1 <c1_cluster_clock_tree.rst>`_
   * - C2-cluster
     - the scripts of 535cb7c
     - pec_cluster
     - clock tree, balanced
     - +0.96
     - 0
     - +0.10
     - not routed
     - not run
     - 2,522,172 with macros (56%)
     - `C1 <c1_cluster_clock_tree.rst>`_
   * - R1-cluster
     - the scripts of 535cb7c
     - pec_cluster
     - routed, GDS
     - +0.66
     - 0
     - not recorded
     - 775 tracks over derated capacity, none over the tracks
     - 0 (router)
     - 2,529,381 with macros (56%)
     - `R1 <r1_cluster_route.rst>`_
   * - R2-cluster
     - the scripts of 535cb7c
     - pec_cluster
     - routed, GDS
     - +0.55
     - 0
     - +0.10 (flow, before extraction)
     - 65 tracks over derated capacity, none over the tracks
     - 0 (router)
     - 2,529,379 with macros (56%)
     - `R1 <r1_cluster_route.rst>`_
   * - S1-cluster
     - the scripts of 535cb7c
     - pec_cluster
     - sign-off of R2
     - +0.055
     - 0
     - +0.032
     - 65 tracks over derated capacity, none over the tracks
     - 0 (main rules)
     - 295,054 (cells), 2,234,325 (macros)
     - `S1 <s1_cluster_signoff.rst>`_
   * - S2-tile
     - f341cad
     - pec_tile
     - whole sign-off, SIGNOFF PASS
     - +0.043
     - 0
     - +0.060
     - 0
     - 0
     - 219,328 (53.1%)
     - `S2 <s2_tile_signoff.rst>`_
   * - S3-tile
     - f16c8f8
     - pec_tile
     - whole sign-off, SIGNOFF PASS
     - +0.043
     - 0
     - +0.060
     - 0
     - 0
     - 219,328 (53.1%)
     - `S3 <s3_final_signoff.rst>`_
   * - S3-cluster
     - f16c8f8
     - pec_cluster
     - whole sign-off, SIGNOFF PASS
     - +0.055
     - 0
     - +0.032
     - 65 tracks over derated capacity, none over the tracks
     - 0 (main rules)
     - 295,054 (cells), 2,234,325 (macros)
     - `S3 <s3_final_signoff.rst>`_
   * - S4-tile
     - cbc5200
     - pec_tile
     - whole sign-off, SIGNOFF PASS
     - +0.079
     - 0
     - +0.044
     - 1 track over derated capacity, none over the tracks
     - 0
     - 220,711 (51.3% placed, 53.4% routed)
     - `S4 <s4_closure.rst>`_
   * - S4-cluster
     - cbc5200
     - pec_cluster
     - whole sign-off, SIGNOFF PASS
     - +1.205
     - 0
     - +0.078
     - 23 tracks over derated capacity, none over the tracks
     - 0 (main rules)
     - 308,671 (cells), 2,234,325 (macros)
     - `S4 <s4_closure.rst>`_
   * - Release 1.0, tile
     - f0b2ef4
     - pec_tile
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +0.079
     - 0
     - +0.044
     - as S4 (identical DEF)
     - 0
     - 220,711 (51.3% placed, 53.4% routed)
     - `Release 1.0 <release_1_0.rst>`_
   * - Release 1.0, cluster
     - f0b2ef4
     - pec_cluster
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +1.205
     - 0
     - +0.078
     - as S4 (identical DEF)
     - 0 (main rules)
     - 308,671 (cells), 2,234,325 (macros)
     - `Release 1.0 <release_1_0.rst>`_
   * - S5-tile
     - 393292e
     - pec_tile
     - re-outlined (169 rows), whole sign-off, SIGNOFF PASS
     - +0.022
     - 0
     - +0.056
     - 2 tracks over derated capacity, none over the tracks
     - 0
     - 220,560 (51.9% placed, 54.0% routed)
     - `S5 <s5_tile_outline.rst>`_
   * - S5-cluster
     - 393292e
     - pec_cluster
     - whole sign-off, SIGNOFF PASS
     - +1.161
     - 0
     - +0.070
     - 78 tracks over derated capacity, none over the tracks
     - 0 (main rules)
     - 309,219 (cells), 2,214,330 (macros)
     - `S5 <s5_tile_outline.rst>`_
   * - Release 1.1, tile
     - add4caf
     - pec_tile
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +0.022
     - 0
     - +0.056
     - as S5 (identical DEF)
     - 0
     - 220,560 (51.9% placed, 54.0% routed)
     - `Release 1.1 <release_1_1.rst>`_
   * - Release 1.1, cluster
     - add4caf
     - pec_cluster
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +1.161
     - 0
     - +0.070
     - as S5 (identical DEF)
     - 0 (main rules)
     - 309,219 (cells), 2,214,330 (macros)
     - `Release 1.1 <release_1_1.rst>`_
   * - S6-cluster
     - f113634
     - pec_cluster
     - whole sign-off on the release 1.2 outline, SIGNOFF PASS
     - +1.165
     - 0
     - +0.053
     - 189 tracks over adjusted capacity, none over the tracks
     - 0 (main rules)
     - 317,798 (cells), outline 4,080,400
     - `S6 <s6_smaller_outline.rst>`_
   * - Release 1.2, tile
     - fdb5cf4
     - pec_tile
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +0.022
     - 0
     - +0.056
     - as S5 (identical DEF)
     - 0
     - 220,560 (51.9% placed, 54.0% routed)
     - `Release 1.2 <release_1_2.rst>`_
   * - Release 1.2, cluster
     - fdb5cf4
     - pec_cluster
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +1.165
     - 0
     - +0.053
     - as S6 (identical DEF)
     - 0 (main rules)
     - 317,798 (cells), outline 4,080,400
     - `Release 1.2 <release_1_2.rst>`_
   * - S7-tile
     - 308a83e
     - pec_tile
     - whole sign-off with the planned clock and scan-enable trees, SIGNOFF PASS
     - +0.137
     - 0
     - +0.122
     - 1 edge, 1 track over adjusted capacity
     - 0
     - 223,102 (52.1% placed, 54.7% routed)
     - `S7 <s7_clock_trees.rst>`_
   * - S7-cluster
     - 308a83e
     - pec_cluster
     - whole sign-off on the tile of S7, SIGNOFF PASS
     - +0.604
     - 0
     - +0.111
     - 389 tracks over adjusted capacity, none over the tracks
     - 0 (main rules)
     - 330,072 (cells), outline 4,080,400
     - `S7 <s7_clock_trees.rst>`_
   * - Release 1.3, tile
     - 308a83e
     - pec_tile
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +0.137
     - 0
     - +0.122
     - as S7 (identical DEF)
     - 0
     - 223,102 (52.1% placed, 54.7% routed)
     - `Release 1.3 <release_1_3.rst>`_
   * - Release 1.3, cluster
     - 308a83e
     - pec_cluster
     - clean rebuild, whole and release sign-off, SIGNOFF PASS
     - +0.604
     - 0
     - +0.111
     - as S7 (identical DEF)
     - 0 (main rules)
     - 330,072 (cells), outline 4,080,400
     - `Release 1.3 <release_1_3.rst>`_
   * - S8-tile
     - 8e1ec16
     - pec_tile
     - whole sign-off with spares, the kit's extra DRC rules and --record, SIGNOFF PASS; trial ECO passed
     - +0.167
     - 0
     - +0.117
     - 2 edges, 2 tracks (global route)
     - 0 (extra rules on)
     - 222,964 (52.2% placed, 54.6% routed)
     - `S8 <s8_spares_eco.rst>`_
   * - S8-cluster
     - 8e1ec16
     - pec_cluster
     - whole sign-off on the tile of S8, the kit's extra DRC rules and --record, SIGNOFF PASS
     - +1.056
     - 0
     - +0.110
     - 235 edges, 257 tracks (global route, all with free tracks)
     - 0 (extra rules on)
     - 333,911 (cells), outline 4,080,400
     - `S8 <s8_spares_eco.rst>`_
   * - Release 1.4, tile
     - a08e6a3
     - pec_tile
     - clean rebuild, whole sign-off with the kit's extra DRC rules and release sign-off, SIGNOFF PASS
     - +0.167
     - 0
     - +0.117
     - as S8 (same figures)
     - 0 (extra rules on)
     - 222,964 (52.2% placed, 54.6% routed)
     - `Release 1.4 <release_1_4.rst>`_
   * - Release 1.4, cluster
     - a08e6a3
     - pec_cluster
     - clean rebuild, whole sign-off with the kit's extra DRC rules and release sign-off, SIGNOFF PASS
     - +1.056
     - 0
     - +0.110
     - as S8 (same figures)
     - 0 (extra rules on in the whole run)
     - 333,911 (cells), outline 4,080,400
     - `Release 1.4 <release_1_4.rst>`_
   * - E1-tile
     - a08e6a3
     - pec_tile
     - trial ECO on the release's database (21 spares), sign-off checks PASS
     - +0.107
     - 0
     - +0.117
     - 53 nets rerouted
     - 0 (extra rules on)
     - 222,964 (unchanged)
     - `Release 1.4 <release_1_4.rst>`_
   * - E1-cluster
     - a08e6a3
     - pec_cluster
     - trial ECO on the release's database (15 spares), sign-off checks FAIL (slack, slew)
     - -0.954
     - -14.85
     - +0.110
     - 64 nets rerouted
     - 0 (extra rules on)
     - 333,911 (unchanged)
     - `Release 1.4 <release_1_4.rst>`_
   * - E2-tile
     - af6fddc
     - pec_tile
     - trial ECO with the changed planner (27 spares), fresh clone, sign-off checks PASS
     - +0.142
     - 0
     - +0.117
     - 59 nets rerouted
     - 0 (extra rules on)
     - 222,964 (unchanged)
     - `Release 1.4 <release_1_4.rst>`_
   * - E2-cluster
     - af6fddc
     - pec_cluster
     - trial ECO with the changed planner (16 spares, old cones kept), fresh clone, sign-off checks PASS
     - +1.056
     - 0
     - +0.110
     - 49 nets rerouted
     - 0 (extra rules on)
     - 333,911 (unchanged)
     - `Release 1.4 <release_1_4.rst>`_
   * - S9-base
     - db4a0cf
     - pec_tile, pec_cluster
     - release 1.4 rebuilt by main's flow, both whole sign-offs with the kit's extra DRC rules, SIGNOFF PASS, record check against release 1.4 passes
     - +0.167 / +1.056
     - 0
     - +0.117 / +0.110
     - as S8 (same figures)
     - 0 (extra rules on)
     - 222,964 / 333,911 (as S8)
     - `S9 <s9_release_1_4_1.rst>`_
   * - S9-1.4.1
     - db4a0cf
     - pec_cluster
     - release 1.4.1's ECO on S9-base's cluster (1 spare flip-flop, 14 spare gates), whole sign-off of its own configuration with --record, SIGNOFF PASS
     - +1.056
     - 0
     - +0.110
     - 36 nets rerouted (66 by sign-off's count)
     - 0 (extra rules on)
     - 333,911 (unchanged: 0 added, removed, resized, moved)
     - `S9 <s9_release_1_4_1.rst>`_
   * - Release 1.4.1, tile
     - 075b0e0
     - pec_tile
     - clean rebuild with the locked files beside it, whole sign-off and release sign-off, SIGNOFF PASS (release 1.4's tile)
     - +0.167
     - 0
     - +0.117
     - as S8 (same figures)
     - 0 (extra rules on)
     - 222,964
     - `Release 1.4.1 <release_1_4_1.rst>`_
   * - Release 1.4.1, cluster 1.4 and 1.4.1
     - 075b0e0
     - pec_cluster, pec_cluster_1_4_1
     - clean rebuild, ECO, both whole sign-offs side by side with the kit's extra DRC rules, release sign-offs, SIGNOFF PASS
     - +1.056 / +1.056
     - 0
     - +0.110 / +0.110
     - as S9 (same figures, DEFs byte-identical)
     - 0 (extra rules on in the whole runs)
     - 333,911 (both)
     - `Release 1.4.1 <release_1_4_1.rst>`_
   * - S10-tile trials
     - 0e367dd (worktree)
     - pec_tile
     - T1 to T6 routed on the flow's extraction: gates, receive leaf gates, 167 then 166 rows, predecode offset 0.12 ns
     - -0.120 to +0.232
     - 0 at T6
     - +0.098 to +0.126
     - tightest area 100 to 110%, router 0 violations
     - not run
     - as S10-tile at T6
     - `S10 <s10_power_recovery.rst>`_
   * - S10-tile
     - 3e5c33a
     - pec_tile
     - whole sign-off without --record: 28 PASS, record FAIL (figures moved), power 8.037 mW
     - +0.169
     - 0
     - +0.118
     - router 0 violations
     - 0 (extra rules on)
     - 215,941
     - `S10 <s10_power_recovery.rst>`_
   * - S10-cluster
     - 3e5c33a
     - pec_cluster
     - to GDS with the top's gates; whole sign-off: routing FAIL (one Metal5 step on net4358), the rest passed until stopped in DRC
     - +0.602 (flow)
     - 0
     - +0.117 (flow)
     - tightest area 124%, 94 tracks on 88 edges
     - 1 routing fault
     - 313,771
     - `S10 <s10_power_recovery.rst>`_
   * - S10-close tile
     - 87ec02c
     - pec_tile
     - whole sign-off with --record, SIGNOFF PASS (28)
     - +0.169
     - 0
     - +0.118
     - router 0 violations
     - 0 (extra rules on)
     - 215,941
     - `S10 <s10_power_recovery.rst>`_
   * - S10-close cluster
     - 87ec02c
     - pec_cluster
     - net4358 routed again; whole sign-off with --record, SIGNOFF PASS (31, nine faults), make checks passed
     - +0.858
     - 0
     - +0.119
     - router 0 violations
     - 0 (extra rules on, 4,864 s)
     - 313,771
     - `S10 <s10_power_recovery.rst>`_
   * - S11-trees
     - 1d44b3e (scratch)
     - pec_tile
     - tree step trials on run S10's placement (skew at placement 0.096 to 0.136 ns against S10's 0.145); none kept
     - n/a
     - n/a
     - n/a
     - not routed
     - not run
     - 205,740 (placed)
     - `S11 <s11_handoff_model.rst>`_
   * - S11-handoff
     - 05074ff
     - pec_cluster
     - hand-off on run S10's layouts, models with gate inputs one at a time: every check and fault passed
     - +0.858 (S10)
     - 0
     - +0.111 (hand-off SDC)
     - n/a
     - n/a
     - 313,771
     - `S11 <s11_handoff_model.rst>`_
   * - Release 1.5, tile
     - 05074ff
     - pec_tile
     - clean rebuild, whole and release sign-off, SIGNOFF PASS (29), record check passed
     - +0.169
     - 0
     - +0.118
     - as S10 (identical DEF)
     - 0 (extra rules on)
     - 215,941
     - `Release 1.5 <release_1_5.rst>`_
   * - Release 1.5, cluster
     - 05074ff
     - pec_cluster
     - clean rebuild, whole and release sign-off, SIGNOFF PASS (32, nine faults), record check passed; hand-off and its faults passed
     - +0.858
     - 0
     - +0.119
     - as S10 (identical DEF)
     - 0 (extra rules on, 3,785 s)
     - 313,771
     - `Release 1.5 <release_1_5.rst>`_
   * - S12-cluster A
     - f21c44c
     - pec_cluster
     - route stage stopped: the reroute list named net4358, which the new netlist lacks
     - n/a
     - n/a
     - n/a
     - router 0 violations before the stop
     - not run
     - n/a
     - `S12 <s12_repairs.rst>`_
   * - S12-cluster B
     - f21c44c, reroute list empty
     - pec_cluster
     - GDS; sign-off's layout groups: antenna FAIL (5 nets into tile inputs, 208 to 218 against 200), the rest PASS
     - +0.626 (flow's extraction)
     - 0
     - +0.119
     - router 0 violations
     - not run
     - n/a
     - `S12 <s12_repairs.rst>`_
   * - S12-cluster trials
     - worktree of f21c44c
     - pec_cluster
     - B's five nets routed again (two still fail); gate areas on the pins' layer (eight nets unrepairable, routed rounds +0.163 then +0.089 ns, 308 shorts)
     - +0.089 at best
     - n/a
     - n/a
     - 2,195 routing faults in the last round
     - not run
     - n/a
     - `S12 <s12_repairs.rst>`_
   * - S12-cluster C
     - tile diodes, before the stranded-diode step
     - pec_cluster
     - GDS; routed rounds diverged at scan_out[3] (a diode left 470 um away)
     - -1.124 (flow's extraction)
     - n/a
     - +0.117
     - router 0 violations
     - not run
     - n/a
     - `S12 <s12_repairs.rst>`_
   * - S12-tile
     - e5e298f (layout 8cada9e)
     - pec_tile
     - whole sign-off with --record: SIGNOFF PASS (28), 155 input diodes, power 8.158 mW
     - +0.112
     - 0
     - +0.119
     - router 0 violations
     - 0 (extra rules on)
     - 215,676
     - `S12 <s12_repairs.rst>`_
   * - S12-cluster
     - 46ee8e2 (layout 8cada9e)
     - pec_cluster
     - whole sign-off with --record: SIGNOFF PASS (31, nine faults), power 56.76 mW; make checks passed (flat +0.459 / +0.111)
     - +0.725
     - 0
     - +0.111
     - router 0 violations
     - 0 (extra rules on, 4,825 s)
     - 312,469
     - `S12 <s12_repairs.rst>`_
   * - S12-handoff
     - 46ee8e2 (layout 8cada9e)
     - both
     - hand-off with the hold floors judged: every check passed (hold 0.131 / 0.113 ns, crossings 0.245 / 0.327 ns); handoff-faults: every check failed on its spoiled view
     - +0.725 (S12)
     - 0
     - +0.113 (hand-off SDC)
     - n/a
     - n/a
     - 312,469
     - `S12 <s12_repairs.rst>`_
