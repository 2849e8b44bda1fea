S4: estimates in line with sign-off, both levels with margin
============================================================

Both levels rebuilt from the scripts of commits db680d6 and cbc5200 (RTL of
a63883f, frozen), then whole sign-off runs of the tile (with ``--record``)
and of the cluster (with ``--record``, then once more to compare). Both give
SIGNOFF PASS with the outline goals of the lock in force.

Cause
-----

Run S3 passed with +0.043 ns (tile) and +0.055 ns (cluster) of setup slack.
The cluster's worst path was the host read-data gather in ``u_cfg_xfer``:
``mem_pe[0]`` to ``ack_rdata[29]``, where a ``nor2_1`` and a ``nand2_1``
drove 140 and 116 fF with edges of 1.78 and 1.27 ns. The flow had seen that
path 0.5 ns better than sign-off did.

We compared the flow's estimates with sign-off's extraction on S3's routed
layouts, net by net and endpoint by endpoint:

* The flow estimated wires from the platform's layer values. Against the
  extracted SPEF of the slow corner, its resistance was about twice too high
  (the extracted resistance was 0.38 to 0.55 of the estimate), and its
  capacitance 4 to 42% too low depending on the net's size.
* The router can instead forecast extraction from the extraction rules that
  sign-off extracts with. Its resistance then came within 8% of the extracted
  one, and its capacitance was 13 to 16% low across all net sizes, which is
  the slow corner's 12% capacitance scale that nominal rules leave out.
* On the 600 worst endpoints of the cluster, sign-off's slack was 0.16 ns
  below the global route's estimate (median) and at most 0.20 ns below for
  three quarters of them; the gather's endpoints were 0.3 to 1.3 ns below.
  The tile's 400 worst endpoints were at most 0.02 ns below.

The large misses were all on weak gates driving long wires, where an edge of
over a nanosecond turns every percent of capacitance into delay.

Fix
---

* The flow's estimates forecast extraction from sign-off's rules, with the
  technology LEF's via resistance (``tools/estimates.tcl``, the flow's
  ``LAYER_PARASITICS_FILE``). The rules are nominal and one set serves both
  corners in a session, so the slow corner's extra capacitance is left to a
  margin rather than scaled in, which would have made hold at the fast corner
  look better than it is.
* Setup repair aims 0.2 ns (cluster) and 0.05 ns (tile) past the clock
  (``SETUP_SLACK_MARGIN``), from the differences above.
* Repair keeps every data edge within 0.75 ns, a tenth of the cycle, through
  ``set_max_transition`` in the flow's constraints only. Placement repair
  found 163 slew violations at the cluster and added 497 buffers.
* The gather (486 cells: the ``ack_rdata`` registers and their cone inside
  ``u_cfg_xfer``) is held in a 160 x 240 um box east of the SE tile, beside
  the AXI4-Lite slave. Its decoded selects stay short, and the long wires are
  the memory units' registered read words, which repair buffers.
* The cluster's hand-off SPEF is now extracted per corner, like the tile's.

After the change, the global route's estimates and sign-off's extraction
differ by 0.03 ns at the median on the cluster's worst endpoints (0.07 ns for
three quarters of them, 0.43 ns at most), and by 0.01 ns on the tile's (0.10
ns at most).

Figures
-------

==================================== ============ ============ ============ ============
Figure                               Tile, S3     Tile, S4     Cluster, S3  Cluster, S4
==================================== ============ ============ ============ ============
Setup slack, slow (ns)               +0.043       +0.079       +0.055       +1.205
Hold slack, fast (ns)                +0.060       +0.044       +0.032       +0.078
Global route estimate of WNS (ns)    not kept     +0.10        +0.34        +0.93
Largest data edge, slow (ns)         1.294        0.522        2.087        0.760
Cell area (um2)                      219,328      220,711      295,054      308,671
Power (mW)                           10.3         10.07        74.8         73.7
Global route, edges over derated     0            1 (1 track)  58 (65)      21 (23)
capacity (tracks)
Router DRC                           0            0            0            0
Verdict                              PASS         PASS         PASS         PASS
==================================== ============ ============ ============ ============

The largest data edges are read on sign-off's parasitics by ``make
worst-paths``. At the cluster the worst one, 0.760 ns at
``u_stream_in/_1712_/B2``, is just above the flow's 0.75 ns, because
sign-off's slow corner has 12% more capacitance than the estimates. The
tile's clock tree came out shorter, with a mean insertion delay of 0.756 ns
(slow) and 0.318 ns (fast) against 0.952 and 0.418 ns, since it was built on
the new estimates.

Worst paths
-----------

``make worst-paths`` lists the ten worst setup and hold paths of each level,
mode and corner on sign-off's parasitics. The worst of each, setup at the
slow corner and hold at the fast one:

============ ====== ======= ===================================================================
Level, mode  Check  Slack   Path (interface or unit at each end)
============ ====== ======= ===================================================================
tile, func   setup  +0.079  program memory port ``imem_rdata[30]`` to ``u_fetch/queue_pre``
tile, func   hold   +0.043  control port ``ctl_data[4]`` to ``u_sched/command_data[4]``
tile, shift  setup  +0.079  as in func (the same constraints with scan_en held)
tile, shift  hold   +0.043  as in func
cluster,     setup  +1.205  ``u_cfg_xfer/width[0]`` to ``u_stream_in/sbuf_read_addr[4]``
func
cluster,     hold   +0.077  scan port ``scan_in[21]`` to ``u_axil/req_addr[2]`` (scan data
func                        pin), then ``u_mem_*`` write masks into the program SRAMs
cluster,     setup  +1.564  core reset port ``rst_n`` to its synchronizer (bounded wire)
shift
cluster,     hold   +0.077  as in func
shift
============ ====== ======= ===================================================================

The ten worst paths of each level and mode, setup at the slow corner and hold
at the fast one, on sign-off's parasitics (``make worst-paths``; the tile's
shift mode gives the same lists as func, since its constraints differ only in
``scan_en``)::

    pec_tile, func, setup at slow
      0.079  imem_rdata[30] -> u_fetch/queue_pre[1][3]$_DFFE_PN0P_/D
      0.089  imem_rdata[30] -> u_fetch/queue_pre[0][2]$_DFFE_PN0P_/D
      0.090  imem_rdata[30] -> u_fetch/queue_pre[2][2]$_DFFE_PN0P_/D
      0.091  imem_rdata[30] -> u_fetch/queue_pre[3][1]$_DFFE_PN0P_/D
      0.096  imem_rdata[30] -> u_fetch/queue_pre[0][3]$_DFFE_PN0P_/D
      0.098  imem_rdata[30] -> u_fetch/queue_pre[2][3]$_DFFE_PN0P_/D
      0.099  imem_rdata[30] -> u_fetch/queue_pre[2][1]$_DFFE_PN0P_/D
      0.100  imem_rdata[30] -> u_fetch/queue_pre[1][1]$_DFFE_PN0P_/D
      0.101  imem_rdata[30] -> u_fetch/queue_pre[1][2]$_DFFE_PN0P_/D
      0.102  imem_rdata[26] -> u_fetch/queue_pre[2][6]$_DFFE_PN0P_/D

    pec_tile, func, hold at fast
      0.043  ctl_data[4] -> u_sched/command_data[4]$_DFF_PN0_/D
      0.045  ctl_data[3] -> u_sched/command_data[3]$_DFF_PN0_/D
      0.045  ctl_data[13] -> u_sched/command_data[13]$_DFF_PN0_/D
      0.048  ctl_thread[0] -> u_sched/command_thread[0]$_DFF_PN0_/D
      0.049  ctl_valid -> u_sched/command_valid$_DFF_PN0_/D
      0.049  ctl_thread[1] -> u_sched/command_thread[1]$_DFF_PN0_/D
      0.050  dmem_rdata[1] -> u_lsu/return_data[1]$_DFF_PN0_/D
      0.052  dmem_rvalid -> u_lsu/return_valid$_DFF_PN0_/D
      0.052  ctl_op[1] -> u_sched/command_op[1]$_DFF_PN0_/D
      0.055  rst_n -> local_rst_n$_DFF_P_/D

    pec_cluster, func, setup at slow
      1.205  u_cfg_xfer/width[0]$_DFFE_PN0P_/Q -> u_stream_in/sbuf_read_addr[4]$_DFF_P_/D
      1.241  u_cfg_xfer/width[0]$_DFFE_PN0P_/Q -> u_stream_in/sbuf_read_addr[7]$_DFF_P_/D
      1.252  u_tile_ne/scan_out[3] -> scan_out[15]
      1.255  u_cfg_xfer/width[0]$_DFFE_PN0P_/Q -> u_stream_in/sbuf_read_addr[6]$_DFF_P_/D
      1.312  u_cfg_xfer/width[0]$_DFFE_PN0P_/Q -> u_stream_in/sbuf_read_addr[5]$_DFF_P_/D
      1.345  scan_in[14] -> u_tile_ne/scan_in[2]
      1.368  u_cfg_xfer/width[0]$_DFFE_PN0P_/Q -> u_stream_in/sbuf_read_addr[3]$_DFF_P_/D
      1.399  scan_in[15] -> u_tile_ne/scan_in[3]
      1.409  scan_in[13] -> u_tile_ne/scan_in[1]
      1.430  u_tile_ne/scan_out[1] -> scan_out[13]

    pec_cluster, func, hold at fast
      0.077  scan_in[21] -> u_axil/req_addr[2]$_DFFE_PN0P_/SCD
      0.082  u_mem_sw/slot_wmask[22]$_DFFE_PP_/Q -> u_mem_sw/u_imem/u_sram/A_BM[22]
      0.082  u_mem_se/slot_wmask[30]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[30]
      0.083  u_mem_se/slot_wmask[23]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[23]
      0.084  u_mem_se/slot_wmask[29]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[29]
      0.085  u_mem_sw/slot_wmask[24]$_DFFE_PP_/Q -> u_mem_sw/u_imem/u_sram/A_BM[24]
      0.085  u_mem_ne/slot_wdata[0]$_DFFE_PP_/Q -> u_mem_ne/u_imem/u_sram/A_DIN[0]
      0.085  u_mem_sw/slot_wmask[23]$_DFFE_PP_/Q -> u_mem_sw/u_imem/u_sram/A_BM[23]
      0.087  u_mem_se/slot_wmask[21]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[21]
      0.087  u_mem_se/slot_wmask[19]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[19]

    pec_cluster, shift, setup at slow
      1.564  rst_n -> u_rst_core.chain[0]$_DFF_P_/D
      1.711  cfg_rst_n -> u_rst_cfg.chain[0]$_DFF_P_/D
     18.474  scan_lockup_21/Q -> u_cfg_xfer/count_high[21]$_DFF_PN0_/SCD
     18.982  u_axil/s_axil_rresp[1]$_DFFE_PN0P_/Q -> scan_lockup_21/D
     20.768  s_axil_awaddr[12] -> u_axil/state[0]$_DFFE_PN0P_/D
     21.044  s_axil_awaddr[12] -> u_axil/target[0]$_DFFE_PN0P_/D
     21.071  s_axil_awaddr[12] -> u_axil/target[1]$_DFFE_PN1P_/D
     21.261  link_out_ready -> u_router/out_spare_data[9]$_DFFE_PP_/D
     21.267  link_out_ready -> u_router/out_spare_data[6]$_DFFE_PP_/D
     21.270  link_out_ready -> u_router/out_spare_data[2]$_DFFE_PP_/D

    pec_cluster, shift, hold at fast
      0.077  scan_in[21] -> u_axil/req_addr[2]$_DFFE_PN0P_/SCD
      0.082  u_mem_sw/slot_wmask[22]$_DFFE_PP_/Q -> u_mem_sw/u_imem/u_sram/A_BM[22]
      0.082  u_mem_se/slot_wmask[30]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[30]
      0.083  u_mem_se/slot_wmask[23]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[23]
      0.084  u_mem_se/slot_wmask[29]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[29]
      0.085  u_mem_sw/slot_wmask[24]$_DFFE_PP_/Q -> u_mem_sw/u_imem/u_sram/A_BM[24]
      0.085  u_mem_ne/slot_wdata[0]$_DFFE_PP_/Q -> u_mem_ne/u_imem/u_sram/A_DIN[0]
      0.085  u_mem_sw/slot_wmask[23]$_DFFE_PP_/Q -> u_mem_sw/u_imem/u_sram/A_BM[23]
      0.087  u_mem_se/slot_wmask[21]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[21]
      0.087  u_mem_se/slot_wmask[19]$_DFFE_PP_/Q -> u_mem_se/u_imem/u_sram/A_BM[19]

All ten setup paths of the tile start at the program memory's read-data
ports, whose budget leaves 1.5 ns inside the tile, and end in the fetch
queue. Before the change they were the same paths at +0.043 to +0.069 ns.
The cluster's worst setup paths moved from the gather (+0.051 to +0.334 ns
for its ten worst) to the input feeder's read address, the tile scan ports
and the AXI4-Lite registers, all over 1.2 ns. The hold paths are the SRAMs'
write masks and data, whose registers sit at the pins, and the top's scan
inputs.

Other checks on the same layouts
--------------------------------

* The stricter antenna deck of the kit's closing notes found 0 markers on
  the tile's GDS and 0 on the cluster's (``make tile-antennas-strict``,
  ``make cluster-antennas-strict``; about 12 minutes for the cluster).
* The kit's extra DRC rules on the cluster's GDS ran once, in a scratch
  checkout with ``[decks] extra_rules`` on and ``patience = 20``, as
  ``signoff run --only drc``: PASS, no marker in any of the six parts of the
  extra deck or in the main rules, in 6,031 s (the longest part alone took
  5,884 s on one core). The main configuration keeps them off, since each
  whole run would take that long again::

    PASS  drc          3 of 3 items passed, 6031 s
    Number of DRC errors for maximum rule set: 0   (each of extra0 to extra5)
* The twelfth bench run, ``test=stall_edge``, was in both sign-offs; two of
  the tile's four surviving mutants of S3 are now caught.
* ``make checks`` on the same layouts: all 22 scan chains shift (453 to 454
  flip-flops in the tiles, 447 to 448 at the top), 1,024 of 1,024
  register-file flip-flops are gated, no TopMetal2 shape, channels of 29.76
  and 26.46 um, and flat timing across both levels with setup +0.356 ns at
  slow and hold +0.082 ns at fast (func; shift +1.564 and +0.082 ns).
  Utilization is open (below).
* ``make handoff HANDOFF_RUN=S4``: the hand-off views and their three checks
  (constraints, the cluster's Liberty model, its abstract) pass.

Left open
---------

* Tile utilization, now judged at placement against 52% +- 0.31 (the row
  grid of the frozen 170-row core): 51.3%, listed in ``signoff/pending``.
* The flow's setup margin covers the slow corner's capacitance only on
  average. Single endpoints still read up to 0.43 ns worse at sign-off than
  at global route, all on paths with over 1 ns of slack.
