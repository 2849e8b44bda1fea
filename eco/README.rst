Metal-only ECOs
===============

Once the base layers of a level are out for masks, a logic fix can only go into the metal. Both levels carry
spare groups for this (``flow/common/spares.tcl``): inverters, nand2, nor2, a21oi, o21ai, xor2 and mux2
cells and a scan flip-flop, with their inputs on tie cells and their outputs open. An ECO rewires some of
them into the fix and routes again only the nets that it touched. The frozen RTL and layout scripts stay as
they are, so make still rebuilds the released database, and the fix is a patch in this folder that make
applies to a copy of ``rtl/`` and ``tb/`` under ``build/eco/``.

How the stage works
-------------------

The stage (``tools/eco.mk``, with ``flow/eco/``) starts from the level's routed database of the base variant
and takes these steps:

1. The patched RTL is synthesised twice: once as the base is, which sign-off's ``equiv`` compares the
   result with, and once onto the spare kinds alone, which gives the cones that the spares are to copy.
2. The equivalence checker compares the second netlist with the base's own synthesis, register by register.
   The registers that it finds different are the ones whose next state the patch changed.
3. ``cone_plan.py`` walks back from each such register's data input through the new netlist. Each net is
   simulated on random patterns, and on patterns around the checker's witnesses, in both netlists. Where a
   net's values equal those of a net of the database (or their complement, at the cost of an inverter), the
   walk stops there and the database's net is used. The gates passed on the way are the cone to build.
   A reused net may not go over the fanout limit of 8.

   A net is tapped only where its setup slack on the base layout, less one and a half times the tap's
   estimated delay, stays at 0.6 ns, and where that delay is under 1 ns. The estimate is the driver's drive
   resistance at the slow corner times the capacitance of a wire (0.18 fF/um) from the driver to the
   register served, plus one input. Otherwise the walk goes on through the net's driver. A register output
   or port that fails the rule is tapped once, by an inverter pair in the group nearest its driver.

   Where the new next state is the old one with a term more (old and X, or old or X, on every pattern),
   the register keeps its old cone. Its own data net is tapped beside it, and a nand2 or nor2 with an
   inverter adds X, taken from the net of the new netlist with the smallest cone that agrees with the new
   next state wherever the old one leaves it open. X is built once for every register that shares it and
   driven by a buffer, a spare mux2 with its select low, whose output is the strongest among the spares.
4. ``eco.tcl`` gives each gate the free spare nearest to the centre of the registers that the gate feeds,
   among those within a reach that can do its job. It unties the spare's inputs, connects it and moves the
   register's data pin to the new cone. Every touched net loses its wires and is routed again in an
   incremental session of the router. The script stops if any cell was added, removed, resized or moved.
5. The result is written as ``6_1_fill.odb`` of the flow variant ``eco_trial`` under the level's own
   ``WORK_HOME``, and the flow's own final report and GDS steps run in that variant.
6. The checker proves the new database equal to the patched RTL's synthesis, and sign-off then judges it
   with its own configuration (``signoff/NAME_trial.toml``), whose ``[frozen]`` section holds the base
   layers, ports, pin shapes and outline to the base DEF.

A register that the patch adds has no counterpart in the database. For step 2 the base's netlist gets a
placeholder of it (``placeholders.py``): a flip-flop of the same name, clock and reset that holds its own
value, so that the checker pairs it and reports it, and every register that reads it, as changed. The
planner then puts it on the free spare flip-flop nearest to the registers that its cone reads and feeds,
by wire distance (x plus y), within the flip-flop reach, and builds its data cone on spares placed at that
flip-flop, as for any other register. Its pins are joined as follows:

=========== =========================================================================================
Pin         Net
=========== =========================================================================================
``CLK``     the nearest leaf of the tree that clocks the registers that share its clock in the new
            netlist, with room for one more load
``RESET_B`` the nearest branch of the reset that those registers share
``SCE``     the nearest branch of the ``scan_en`` tree that drives scan enables, traced from the port
            through buffers and an even number of inverters
``SCD``     the net that fed the scan input of the next flip-flop of the cheapest chain link between
            two flip-flops of its own clock; that flip-flop's scan input moves to the new output
``Q``       the cones that read the new register
=========== =========================================================================================

The chain is cut only between two flip-flops on leaves of the new register's own clock, so no chain
changes clock more often than before, and none needs a lockup latch, of which no spare exists. The stage
refuses a new register with no free spare flip-flop within its reach: ``make eco-flop-fault`` (part of
``make eco-fault``) plans a test patch that adds one register to the configuration slave
(``tests/cases/faults/eco_new_register.patch``) first with the cluster's reach, which must succeed, and then
with a reach of 20 um, where the planner must stop with ``no free spare flip-flop``.

A gate may go onto a spare of another kind that does the same job with an input doubled or tied: a21oi or
o21ai as nor2 or nand2, any of them or xor2 as an inverter, and mux2 as a buffer. The substitute counts 20 um further away, so
that the scarcer kinds stay for gates that need them. The gate whose nearest spare is closest is placed
first. Old logic that the fix no longer uses stays in place and connected.

The stage refuses a change when a gate has no free spare of a kind that can do its job within the reach. The
reach is 200 um in the tile, whose groups stand about 160 um apart, and 450 um at the cluster, whose groups
along the south channel stand 300 to 500 um apart. ``make eco-fault`` runs the tile's trial plan with a reach
of 20 um, where the stage must stop with ``no free spare``.

Trial patches
-------------

The trials are not released. They show that the stage works at each level, and ``make eco-trial`` rebuilds
them, their sign-off runs included, from the committed files.

============================ ================== ======================================================
Patch                        Module             Change
============================ ================== ======================================================
``pec_tile_trial.patch``     ``pec_comm``       valid pulses only from an empty transmit register, and
                                                credits only for a word that is held
``pec_cluster_trial.patch``  ``pec_cfg_xfer``   a TCTL write with operation 3 raises no ``ctl_valid``
============================ ================== ======================================================

The tile's patch guards the link protocol inside the tile. In normal operation RD stalls a SEND while the
transmit register is full and a RECV while the receive register is empty, so the pulses never differ. If a
stall were ever missed, the tile would still neither overrun a neighbour nor return a credit for a word that
it never took. It changes the next state of the six valid and credit registers of the three links.

The cluster's patch stops passing TCTL operation 3, which does nothing, on to the tiles. The tile's
scheduler ignores it already, so the change only keeps a command that has no effect out of the tiles. It
changes the next state of the four ``ctl_valid`` registers of ``u_cfg_xfer``.

Both patches leave the behaviour that the testbench checks unchanged, so the testbench is not patched.

Release 1.4.1
-------------

``pec_cluster_1_4_1.patch`` (in commit 075b0e0) is a released change: release 1.4.1 is release 1.4's cluster with this patch
carried into its routed layout on spares, with the tile, its layout and views unchanged. It adds CFGSTS
bit 1, ``resp_err`` (interface specification, Address map), so that a host driver learns of a failed
access without checking every response. The patch changes the RTL of ``pec_axil_slave``, the reference
model and the testbench, whose new checks sit in the host, core-reset and configuration-reset runs beside
the existing ones.

In the RTL the flag is set while the slave presents a write or read response with bit 1 set (SLVERR or
DECERR) and cleared while it presents the OKAY response of a CFGSTS write whose data bit 1 was set; a set
and a clear never meet, since both happen in the response phase of one access. The CFGSTS read data take
the flag into bit 1. Its next state reads only the slave's own response, target and write-data registers,
so its cone stays small. The change adds one register and changes the next state of ``s_axil_rdata[1]``.

At commit 075b0e0, ``make release-1.4.1-layout`` runs the stage, ``make release-1.4.1-signoff`` the whole
sign-off run of ``signoff/pec_cluster_1_4_1.toml`` (its ``[frozen]`` section keeps base layers, ports, pin
shapes, pin order and outline against release 1.4's DEF, and its goals keep release 1.4's margins and
power), ``make release-1.4.1-report`` collects the spares used, the slack at the changed registers, the new
register's clock, the GDS layers that differ from release 1.4's and the checksums, and ``make
handoff-1.4.1`` writes its hand-off. The patch has since been folded into ``rtl/``, ``tb/`` and the
reference model (commit 528c883) for release 1.5, so it no longer applies and main has none of these
rules; release 1.4.1 is rebuilt from its own commit.

Running
-------

``make eco-tile-trial`` and ``make eco-cluster-trial`` run each level's stage, the tile's views and each
sign-off, and ``make eco-tile-views-signoff`` judges the cluster's base layout with the tile trial's views
(frozen, drc, lvs and timing). The cluster trial's lvs takes the tile as proved clean by the tile's own
sign-off run in ``build/signoff/pec_tile``, which ``make signoff`` leaves, and the run with the tile trial's
views takes the tile trial's run. ``build/eco/LEVEL_trial/`` then holds the plan (``plan.txt``), the spares
used and nets rerouted (``eco.txt``), the proof and each step's wall time (``times.txt``). A cluster drc
takes about 40 minutes with the kit's extra rules.
