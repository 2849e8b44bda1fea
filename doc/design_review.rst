Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. Each finding below has
the case that fails, its severity, the fix now in the specification, and the
simulation run or flow stage that covers it. Bench runs are named by their
``+test`` plusarg, layout runs by their record in ``runs/``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``ld r1`` in EX at cycle e, ``add`` at e+1, ``recv r2`` at e+2: the
       load and the receive both write through W1 at e+4 and one write is
       lost.
     - high
     - Received words leave EX on the result path and write through W0. W1
       carries load returns only. An assertion in the register file allows
       one W1 writer per cycle and never W0 and W1 on one register.
     - ``test=isa``: ``ld; add; recv`` and receives 0 to 5 words after a
       load, against the reference model.
   * - R2
     - A two-line input buffer at a width of 512 lets row r+1 advance only
       one column per loop of the PE that owns the current stripe, so the
       stripes run one after another (16 to 29 cycles per pixel).
     - high
     - The input feeder keeps three lines of up to 340 pixels in its stream
       buffer and serves all four stripes at once, sending each stripe's edge
       columns to both PEs that need them.
     - ``test=workload`` at WIDTH = 340: ``FIGURE cycles_per_pixel`` and each
       PE's busy share.
   * - R3
     - Without a multiply-accumulate one output pixel costs about 25 words, 29
       of 32 cycles, and three sums and three pixels fill all six registers at
       ``NUM_REGS`` = 6. A switch costs 4 slots, not 3.
     - high
     - MACI and MULI with a signed immediate coefficient; one pixel per router
       word; three sums and one pixel register; 18 words and 21 cycles per
       column (interface specification, Streamed 3x3 filter). Switch cost
       stated as 4.
     - ``test=workload`` at ``NUM_REGS`` = 8, and the same program at 6
       (``make bench-regs6``).
   * - R4
     - A configuration reset clears the request's address flops within skew
       of the core edge that captures the request; a core reset alone leaves
       an accepted AXI4-Lite write hanging.
     - high
     - Both resets are asserted and released through their own domain's
       synchronizer, so every register that drives the other domain changes
       at a timed edge. Each domain sees a timed "other in reset" bit. The
       slave refuses core accesses while the core is in reset and ends an
       accepted one with SLVERR; the core ignores requests while the
       configuration domain is in reset.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=min_reset``; the
       sign-off crossings check, passed at both levels (runs S3).
   * - R5
     - Metal1 rails and Metal5 straps both run horizontally, so most rails of
       a tile float; the SRAMs' supply pins are vertical Metal4, parallel to
       TopMetal1.
     - high
     - Tile grid of Metal1 rails, vertical Metal4 straps and horizontal Metal5
       straps (the tile's pins). Horizontal Metal5 straps over every SRAM at
       the top, under vertical TopMetal1 straps.
     - ``check_power_grid`` in each level's floorplan stage and the CI
       supply check; sign-off's grid, IR-drop and LVS checks passed at both
       levels (runs S3).
   * - R6
     - With the clock pin at the tile's inner corner, tree latency of 1.0 to
       1.3 ns leaves ``imem_addr`` 0.4 to 0.7 ns short of a 1.5 ns allowance.
     - high
     - Tile port budgets count from the mean clock arrival at the tile's
       registers; the top's tree reaches the tile clock pins earlier by the
       tile's insertion delay; the uncertainty is taken once, in the tile.
     - Tile constraints (1.5 ns inside each registered port); the cluster's
       tree reaches the tile clock pins early by the tile's insertion delay
       (run C2); flat timing across both levels at both corners, setup
       +0.051 ns and hold +0.040 ns (``make check-flat-timing``).
   * - R7
     - ``send tx_v,r1; send tx_v,r2`` with no credit: the second word sees the
       registered flag still empty and overwrites the first.
     - medium
     - RD judges a communication register by its state after the word in EX.
     - The Murphi pipeline model; ``test=comm`` with back-to-back SEND and
       back-to-back RECV on one register.
   * - R8
     - A credit registered in the stall cycle empties the register on the
       same edge at which the thread is marked waiting; a wake on a change
       never comes.
     - medium
     - Readiness is the register's needed state, evaluated in every cycle
       including the stall cycle.
     - The Murphi pipeline model, whose counterexample without the level
       rule is a lost wake-up. ``test=stall_edge`` aims the credit of a SEND
       and the word of a RECV at each cycle from one before the stall cycle
       to two after, in three cases:

       * a stall on an otherwise idle PE (H, V and R),
       * a stall while a second thread of the PE runs, which keeps the issue
         slots until it stalls itself (H and V),
       * the stall of a load or store held by the host's SRAM slot, where at
         offset 0 the woken thread and the held one become ready in the same
         cycle and round robin puts the woken one first (a word on H, a
         credit on V).

       It checks the issue slots lost, and the order of the threads where
       two compete, against the specification and the data against the
       reference model. It fails on a thread that never runs again.
       ``test=comm`` sweeps the arrival with varying delays.
   * - R9
     - A host write to a data SRAM while a load is in EX: the tile learns of
       the held slot after the load has left RD, and both meet on one port.
     - medium
     - ``mem_hold`` reaches the tile's register four edges before the SRAM
       samples in the host's slot (see the case below); a load or store in RD
       stalls, and TS skips its fetch one cycle later.
     - ``test=host``: host accesses at every cycle offset against fetches,
       loads and stores. ``test=stall_edge``: a load or store held by the
       host's slot, with a wake from one cycle before that stall to two
       after (see R8).
   * - R10
     - A configuration reset alone clears a cluster index held in the
       configuration domain, so link flits are misdelivered.
     - medium
     - The index and every core setting are core-domain registers cleared
       only by ``rst_n``.
     - ``test=link`` with ``cfg_rst_n`` pulsed in mid-traffic.
   * - R11
     - At S = 2,040 um the north arm has 67 um left for five halos and two
       channels; a larger tile shrinks the router column to 38 um.
     - medium
     - S is set from the measured tile and an explicit north-arm stack, and
       frozen with the RTL.
     - The cluster floorplan stage and its floorplan check in CI; S = 2,130 um
       from the measured tile and a 501.5 um north-arm stack (run P1).
   * - R12
     - A result pixel for the output stream has only destination bits, all of
       which name PEs, so the router cannot deliver it to the output feeder.
     - medium
     - A 2-bit kind travels with every router word inside the cluster (38-bit
       tile router ports).
     - ``test=workload`` (every output pixel checked at ``m_axis``) and
       ``test=link`` (each kind).
   * - R13
     - ``rtr_rx_credit`` was an input, so a tile had no way to return a
       router credit.
     - low
     - ``rtr_rx_credit`` is a tile output; every link signal has its
       direction in the specification's tables.
     - ``test=comm``: a two-word router-to-PE transfer.

Cases from a second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``mem_hold`` raised three edges before the host slot reaches the tile's
       register two edges before it: a store already in EX is sampled in the
       host's slot and is lost, as there is no refusal or retry.
     - high
     - The memory unit raises ``mem_hold`` four edges before the SRAM samples
       the host's access. RD acts on the registered bit at once and TS one
       cycle later. The tile asserts that it never requests in a host slot.
     - ``test=host``: a load or store in RD exactly when the slot is
       announced, with the assertions in the tile and the memory unit.
   * - S2
     - With asynchronous reset assertion the configuration flops clear
       mid-cycle at different times, while the request registers that drive
       ``clk`` still sample; the core can take a request with a damaged
       address. ``rst_n`` likewise changes link and SRAM inputs mid-cycle.
     - high
     - Assertion is synchronized too: the raw reset feeds the data input of
       each domain's synchronizer (three stages for the core, two for the
       configuration domain), so every register of a domain
       enters reset at a clock edge and the paths that leave it are timed.
       The added cycles are in the minimum reset lengths.
     - ``test=cfg_reset`` in each cycle of a configuration transfer;
       recovery, removal and crossing paths in sign-off timing and the
       crossings check, passed (runs S3).

Findings on the smaller outline (release 1.2)
---------------------------------------------

The derivative's floorplan was reviewed in the same way before its layout
work, by one reviewer with only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At S = 1,976 um with a 30 um column and a 140 um south channel, about
       440 signals between the north arm and the rest have about 311
       vertical tracks on Metal2 and Metal4 in the west margin, the vertical
       channel and the column, about twice the need at 70% use. Release 1.1
       had a 138 um column with the router in it.
     - high
     - The plan counts the signals on the netlist (529 nets) and sizes the
       column from what the west margin, the vertical channel and TopMetal1
       over the tiles can't carry at 70% of their free tracks: a column of
       at least 56.6 um and S = 2,020 um. The TopMetal1 straps stand
       151.2 um apart and keep clear of the channel and the column, which
       holds no cells up to the grid's top.
     - Plan, Sizes and margins; run S6 at placement and global route, with
       its congestion map, before S was frozen; the router's detailed
       routing with no violation.
   * - D2
     - The derivative moves S from 2,130 um to about 2,000 um and the notch
       from 639 um to about 600 um, while the plan said every target stays:
       the chip's inter-cluster router loses room, and the outline frozen at
       RTL freeze no longer matches the layout.
     - high
     - The outline is the one target that changes. S = 2,020 um and the
       606 um notch were frozen before routing, with a die-area goal in the
       cluster's own sign-off configuration under the locked one. The
       integration notes give both outlines, and release 1.1 stays
       buildable from its commit for a chip that keeps the 639 um notch.
     - Run S6 sign-off with both die-area goals; the cluster floorplan check
       in CI on the new outline; the integration notes' outline table.
   * - D3
     - Every SW memory pin lies at x <= 669 um and every east-arm SRAM pin at
       x >= 1,383 um, so the SW memory hops are 1.0 to 1.9 mm, not about
       1 mm, and the southern router hops 1.9 to 2.6 mm; at 0.5 to 0.8 ns
       per mm they were compared with the wrong figure.
     - low
     - Every hop is checked against the top's share of a registered tile
       port, 7.518 - 1.5 - 0.225 = 5.79 ns less clock-to-output and setup,
       which holds one-cycle hops up to about 2.6 mm.
     - Run S6: the worst SW memory path and the worst southern router path
       at the slow corner, and the east-arm SRAM pins' hold at the fast
       corner, on sign-off's parasitics.

Findings on the first functional metal-only change (release 1.4.1)
-------------------------------------------------------------------

The plan for release 1.4.1, a sticky error flag in CFGSTS carried into
release 1.4's routed cluster on its spares, was reviewed in the same way
before it was written up as work, by one reviewer with the requirements, the
plan and the project.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the change in the RTL and testbench of the main line, CI places
       and proves a 1.4.1 RTL whose layout is never made, the base has to
       come from history, nothing signs off the base any more, and the
       first testbench edit breaks the lock check.
     - high
     - ``rtl/``, ``tb/`` and the model stay release 1.4's. The change is a
       patch in ``eco/`` that make applies to a copy, with its own sign-off
       configuration (locked limits, ``[frozen]``, own goals), and CI also
       runs that configuration's lock, design and bench checks.
     - One ``make signoff`` that signs off both base levels and release
       1.4.1's configuration (run S9, release record of 1.4.1);
       ``make ci`` with ``release-1.4.1-function`` (both at 075b0e0).
   * - E2
     - The chain pair nearest the south channel's spare flip-flop is two
       ``u_cfg_xfer`` registers on ``clk``; a ``cfg_clk`` register between
       them makes a chain go ``clk``, ``cfg_clk``, ``clk`` with no lockup
       latch, and there is no spare latch.
     - medium
     - The stage cuts a chain only between two flip-flops on leaves of the
       new register's own clock (here ``u_axil/state[2]`` and
       ``u_axil/state[1]``, both on ``cfg_clk``).
     - ``make checks``: chain trace and shift simulation through all 22
       chains of release 1.4.1; shift-mode hold at fast in its sign-off.
   * - E3
     - With the core domain in reset, a read of an unmapped address is
       taken and answered DECERR, so "CFGSTS is the only address served"
       would make a testbench expect it refused.
     - low
     - The interface specification says CFGSTS is the only mapped address
       served then, and an unmapped address is still answered DECERR and
       sets the flag.
     - The core-reset run of the patched testbench.
   * - E4
     - No DEF or checksum of release 1.4's release run was kept, and release
       1.4's commit holds an ECO stage whose cluster trial failed, so "the
       same base" and "the released stage" rest on nothing checkable.
     - low
     - The base is main's own rebuild of release 1.4's sources, whose
       sign-off figures equal release 1.4's record; run S9 gives the
       SHA-256 of the base and final DEF and GDS; the release run runs the
       stage of the released commit.
     - The release run's record check; the S9 record's checksums.
   * - E5
     - A figure that moves in the release clone, recorded there again, makes
       ``--release`` compare a run with itself, while the released commit
       still holds run S9's figures.
     - low
     - Figures are recorded only in run S9 and committed; a moved figure in
       the release run is a failure to explain.
     - The release record of 1.4.1.

Findings on the power recovery plan (release 1.5)
-------------------------------------------------

The plan for release 1.5, clock gates for registers that load rarely at both
levels with release 1.4.1's flag folded into the RTL, was reviewed in the
same way before it was written up as work, by one reviewer with the
requirements, the plan and the project.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The tile's power target rested on registers that the plan's own
       enable rule left free: the saved PCs load on ``rd_switch``, the loop
       counters on an enable through ``issue``, and the fetch queue shifts
       in most cycles, so the tile would land near 9.0 mW against its
       target.
     - high
     - A table of every register group's enable source and load rate comes
       first; an enable is exact and formed from earlier signals where the
       specification shows them equal (LOOP and SETLC never stall, so the
       loop counters need no stall term); the queue and saved PCs stay
       free; the target is 15% below release 1.4.1 (tile 8.50 mW).
     - ``make register-table`` (runs/tables, run S10); the loop counters'
       enable proved in ``make formal`` (``fetch_predecode``); sign-off's
       power item against the tile's goal.
   * - F2
     - The program SRAMs already read only on an issued fetch, the
       write-back register already loads only on a write, and the
       configuration transfer's performance counters count in every cycle,
       so a cluster target that counted on them needed the top's other
       logic cut by up to 65%.
     - medium
     - Those items are dropped, the counters stay free, and the cluster's
       target is 62.57 mW, 15% below release 1.4.1.
     - The top's rows of the register table; sign-off's power item against
       the cluster's goal.
   * - F3
     - A gate sees the clock about 0.5 ns ahead of its registers, so an
       enable that comes from a tile input loses that from the 1.275 ns of
       the port budget, and register-fed enables lose more than the hold
       logic they replace gave.
     - medium
     - Gates are admitted only where the enable path keeps the tile's
       +0.10 ns; the receive words, enabled from tile inputs, get leaf gates
       that see the clock a buffer and their own delay ahead.
     - The enable paths in the S10 record; the tile's port budgets and
       setup in sign-off.
   * - F4
     - The hold logic that the gates replace takes 3,300 to 6,200 um2 off
       the tile, so its utilization leaves 52% +- 0.31 on the old outline,
       and run S5's one-row shrink had already tightened the routing.
     - medium
     - The outline is derived again (166 rows, three fewer) and judged at
       global route against run S5's 113% before it is frozen.
     - The CI floorplan check (placed utilization); the global-route
       figures in the S10 record.
