R1: cluster routing to GDS
==========================

The cluster was routed from its clock tree and merged with the tile's and the
SRAMs' GDS on ``make cluster-route cluster-gds``, with the tile's routed views.
Signals use Metal2 to TopMetal1 (pins on Metal1); nothing is drawn on
TopMetal2. The whole flow from floorplan to GDS takes about two minutes on
four threads.

Ahead of global routing, ``flow/pec_cluster/antennas.tcl`` puts an
``sg13g2_antennanp`` beside each of the 624 tile inputs and beside each of the
390 gates that a tile output drives, because the tile's abstract gives the
router's antenna check no view of the gates inside. Fill cells (plain fill, no
decap) go in before detailed routing. The router is started only on a global
route that fits the tracks and with setup slack above -0.2 ns.

First route
-----------

The first global route ended over the derated capacity on many edges::

    [INFO GRT-9010] 611 gcell edges exceed the adjusted capacity by 775 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (763.2, 1555.2) (792.0, 1584.0) um: 120% of what detailed routing can fill

Every such edge still had free tracks, and detailed routing ended with no
violation. Two nets broke the antenna rule at a tile pin, both
``rtr_rx_data[13]`` (SE and NE tiles), on a Metal2 stub from the pin to the
first free row::

    Pin:   u_tile_se/rtr_rx_data[13] (pec_tile)
      Layer: Metal2
      Cumulative area ratio:  204.87
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

A trial sign-off of timing on that layout also found the three outputs
``scan_out[19:21]`` driven straight from a flip-flop, and the netlist
readers refused the layout, because a new clock buffer shared its name with
its net.

Fixes
-----

- Global routing derates Metal2 and Metal3 by 0.2, Metal4 and Metal5 by 0.05
  and TopMetal1 not at all, in place of 0.5, 0.4 and 0.2. The tracks lie on the
  cells' grid, and TopMetal1's tracks already leave out the supply straps.
- After detailed routing, ``route_exit.tcl`` repairs antennas again with a
  15% margin and routes once more.
- Each top scan port has a buffer beside it.
- New cells and nets never share a name, and the flow stops if any do.

Result
------

================================ ============= ==========
Figure                           First route   Final
================================ ============= ==========
Edges over derated capacity      611 (775 tr.) 58 (65 tr.)
Edges over the real tracks       0             0
Router violations                0             0
Antenna violations (flow check)  2             0
Setup slack at global route (ns) +0.65         +0.35
Setup slack, final report (ns)   +0.66         +0.55
Wire length (um)                 2,234,728     2,182,575
Vias                             144,725       145,430
================================ ============= ==========

The remaining 65 tracks over the derated capacity lie at both ends of the
channel between the western and eastern tiles (Metal2 and Metal4), where the
wires between the south band and the north arm turn. The final figures are
the flow's, with its own extraction at the slow corner; sign-off's are in
run S1.
