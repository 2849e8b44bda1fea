Eriskay-PEC design plan
=======================

Eriskay-PEC is one cluster of a machine-vision array processor. Four
processing elements (PEs), each a hardened tile with eight hardware threads,
sit in a 2x2 grid with ten SRAMs, a router to the chip's inter-cluster router,
two AXI4-Stream pixel feeders and an AXI4-Lite configuration slave. The
cluster is a hard macro in IHP SG13G2, closed at 133 MHz (7.518 ns) at the
slow corner (1.08 V, 125 C). The chip places four clusters around the
inter-cluster router, which sits in the notch of our outline.

What is seen at the ports, the control words and every collision rule are in
the interface specification. This document explains how the design is built
and where its sizes and margins come from.

Levels
------

=============== ============ =============================================== ==========
Level           Module       Instances                                       Hardened
=============== ============ =============================================== ==========
Tile            pec_tile     u_tile_sw, u_tile_se, u_tile_nw, u_tile_ne      yes, one
                                                                             layout
Cluster         pec_cluster  top                                             top
=============== ============ =============================================== ==========

Both levels have two modes, ``func`` and ``shift``. The clocks are ``clk``
and ``cfg_clk``, the resets ``rst_n`` and ``cfg_rst_n``.

Tile
----

A tile holds one PE. Its units are the scheduler (``pec_sched``: threads, PCs,
loop counters and the one-cycle thread-select loop), fetch (``pec_fetch``),
decode (``pec_decode``), the register file (``pec_regfile``), the ALU
(``pec_alu``), the two-stage multiplier (``pec_mul``), the communication
registers (``pec_comm``), the load/store unit (``pec_lsu``) and the clock-gate
wrapper (``pec_clock_gate``).

Pipeline
~~~~~~~~

========= ======================================================================
Stage     Work
========= ======================================================================
TS        pick the thread, form its PC, register the fetch address at the
          tile's output
F1        the address crosses to the program SRAM at the top, which samples it
F2        SRAM read, registered beside the SRAM
F3        the word crosses back and is registered in the tile's instruction
          queue, where its stall causes are predecoded
RD        decode, three register reads, bypass, full/empty check, stall
          detect, branch resolution
EX        ALU, address generation, first multiplier stage, communication
          register access
MW        second multiplier stage: round, saturate, accumulate
WB        W0 writes ALU, multiplier and received results, W1 writes load returns
========= ======================================================================

The program SRAM is at the top, so a fetch takes three cycles of wire and
SRAM between TS and RD. The scheduler's loop from a stall in RD to the next
thread's fetch address is one cycle and cannot be pipelined, so RD only
combines registered bits: the stall causes are decoded when the word enters
the queue, and the full/empty flags are registers. The new thread's first word
reaches RD four cycles later, so a switch costs four issue slots; a taken
branch costs three.

RD can hold a word for a multiplier, load or branch-condition interlock while
three fetches are in flight. A four-entry instruction queue after F3 absorbs
them, and TS issues a fetch only when the queue and the fetches in flight
leave room, so the peak rate stays at one word per cycle.

Register file
~~~~~~~~~~~~~

8 threads x ``NUM_REGS`` x 16 bits of scan flops, 1,024 bits at
``NUM_REGS`` = 8, with three read ports (64-to-1 trees ending at EX's operand
registers) and two write ports. An ALU result feeds the next word of the same
thread without a bubble through a bypass into RD's operand selection, so the
register file must sit between the instruction queue and the ALU. Each 16-bit
register has its own clock gate (``sg13g2_slgcp_1`` in ``pec_clock_gate``),
enabled by a write hit from either port, with ``scan_en`` as test enable, so
every register-file flop is gated against the target of at least 90%.

W0 takes ALU, multiplier, LI and received results; W1 takes load returns
only, one per cycle in issue order. Each load in flight carries its
destination's register number, and RD holds a word that reads or writes a
register of that number, whichever thread issued the load (the rule is in the
interface specification, Timing of a thread's words), so W0 and W1 never
write one register in the same cycle.

Memory timing
~~~~~~~~~~~~~

A load in EX in cycle e is registered at the tile's output at e+1, sampled by
the data SRAM at e+2, registered beside the SRAM at e+3 and in the tile's input
register at e+4, from which RD bypasses it to a consumer that executes at e+5:
a load-to-use of five cycles. A host access takes a slot that the memory unit
announces on ``mem_hold`` four edges before the SRAM samples it. The tile
registers the bit, RD stalls a load or store at once and TS skips its fetch
one cycle later, so the tile never requests in a host slot.

Top
---

=================== =========================== ========= ======================================
Unit                Instance                    Domain    Work
=================== =========================== ========= ======================================
pec_axil_slave      u_axil                      cfg_clk   AXI4-Lite: program and data loading,
                                                          thread control, status, settings
pec_pe_mem          u_mem_sw, _se, _nw, _ne     clk       a PE's program and data SRAMs, their
                                                          read registers, slot arbitration
pec_stream_in       u_stream_in                 clk       AXI4-Stream input, three-line buffer,
                                                          columns to the PEs
pec_stream_out      u_stream_out                clk       results into the output buffer,
                                                          raster AXI4-Stream output
pec_router          u_router                    clk       four PE ports, both feeders and the
                                                          36-bit link
pec_reset_sync      u_rst_core, u_rst_cfg       own       reset assertion and release at the
                                                          domain's clock edges
=================== =========================== ========= ======================================

Every cluster port is registered inside the cluster, and no path runs from an
input port to an output port without a register.

Memories
~~~~~~~~

All ten SRAMs are at the top, behind wrappers that tie the BIST pins off and
``A_DLY``/``B_DLY`` to 1. Each read is registered beside the SRAM in the next
cycle.

=================================== ===== ================================== ============== ======================================
Use                                 Count Macro                              Size (um)      Instances
=================================== ===== ================================== ============== ======================================
Program, 32 words per thread        4     RM_IHPSG13_1P_256x32_c2_bm_bist    416.6 x 118.8  u_mem_*.u_imem
Data partitions                     4     RM_IHPSG13_1P_256x16_c2_bm_bist    236.8 x 118.8  u_mem_*.u_dmem
Stream buffers                      2     RM_IHPSG13_2P_256x32_c2_bm_bist    702.8 x 137.0  u_stream_in.u_sbuf, u_stream_out.u_sbuf
=================================== ===== ================================== ============== ======================================

Every pin of these macros is on one long edge, which faces the logic that
uses it. The read access at the slow corner is 5.0 to 5.4 ns of the 7.518 ns
period, which is why the read register stands at the pins.

Clocks and resets
-----------------

``cfg_clk`` is ``clk`` divided by two at the chip level and arrives
edge-aligned, so paths between the domains are synchronous and timed, with no
synchronizer. A configuration access crosses by a four-phase request and
acknowledge: the configuration side holds request, address and data in
registers until the acknowledge, and the core side takes the request once.

Each reset is synchronized in its own domain, assertion as well as release,
so every register of a domain enters and leaves reset at a clock edge and the
paths that leave it are timed. This answers the case in which a configuration
reset, asserted mid-cycle, would clear the request's address flops while the
core still samples them. The cluster index and every other setting that the
core uses are core-domain registers that only ``rst_n`` clears, so a
configuration reset alone leaves routing and running threads alone.

In ``shift`` both clocks run at 25 MHz from the tester, edge-aligned. A chain
that passes from ``cfg_clk`` registers to ``clk`` registers gets a lockup
latch.

Timing budgets
--------------

========================================= =========================================
Item                                      Budget
========================================= =========================================
Period                                    7.518 ns (``cfg_clk`` 15.036 ns)
Setup and hold uncertainty                225 ps and 50 ps
On-chip variation                         5% derates, early and late
SRAM read to its register                 5.4 ns access, about 0.6 ns of wire and
                                          setup, about 1 ns of slack
Tile output register to SRAM pins         one cycle, up to about 2 mm of
                                          buffered wire
SRAM read register to tile input register one cycle, as above
Tile ports                                1.5 ns inside the tile, the rest at the
                                          top, counted from the mean clock arrival
                                          at the tile's registers
Router link                               3.0 ns outside the cluster
AXI4-Stream                               3.8 ns outside
AXI4-Lite                                 6.8 ns outside, of 15.036 ns
========================================= =========================================

The tile port budget takes the setup uncertainty once, inside the tile, so a
tile input has 1.5 - 0.225 = 1.275 ns from its pin to the first register. The
top's clock tree reaches the tile clock pins earlier by the tile's measured
insertion delay, so that both levels count from the same mean arrival. A flat
timing run across the hierarchy checks the real paths at both corners.

Size
----

``NUM_REGS`` (registers per thread, 6 to 8) is the size parameter. It was
to be set after the first synthesis so that the total came nearest 72,000
cells, 4 x 15,500 in the tiles and 10,000 at the top. The throughput of the
filter workload does not depend on it, since its loop uses four registers.

The first synthesis came out smaller than that estimate, so ``NUM_REGS`` is
8, its largest value, and the planned size is now the measured one. No logic
was added to reach a size. The counts of run S5:

=============================== ========== ========== ==========
Count                           Tile       Top        Cluster
=============================== ========== ========== ==========
Cells at synthesis              11,256     12,025     57,049
Logic cells (sign-off's
``all_levels_cells``, without
buffers and ties)               10,417     11,023     52,691
Placed cells of the routed
layout (no fill, decap or tap)  13,764     18,534     73,590
=============================== ========== ========== ==========

The cluster's column counts each of the four tiles. As placed and routed,
with the scan flip-flops, the clock trees and repair, the cluster holds
73,590 cells and the ten SRAMs. The top's synthesis reads the tile's timing
model, so its count moves a little with each tile layout.

Floorplan
---------

Tile
~~~~

The tile is a square sized for 52% utilization, routes Metal1 to Metal4 and
carries its power grid on Metal1 rails, sparse vertical Metal4 straps and
horizontal Metal5 straps, which are its supply pins and leave most of Metal5
to the top. Metal1 rails and Metal5 straps both run horizontally in this kit,
so the vertical Metal4 straps are what joins them.

Pins follow the data flow of the unmirrored (southwest) tile: memory, router,
control and scan on the south edge toward the SRAMs and the top's logic, the
horizontal neighbor link on the east edge, the vertical one on the north
edge, and the clock and reset at the northeast corner, the centre of the 2x2
grid. The four copies are mirrored about the grid's centre (SW R0, SE MY,
NW MX, NE R180), so neighbor pins face each other across the channels and the
clock pins meet at the centre.

.. image:: images/pec_tile.png
   :width: 400
   :alt: The routed tile: signal wiring on Metal2 to Metal4 under the vertical
         Metal4 and horizontal Metal5 supply straps, pins on the south, east
         and north edges

The routed tile, drawn from its final DEF by ``make pictures``.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's clock reaches 1,816 registers. Since release 1.5, 1,352 of them
sit behind 87 clock gates: the register file's 1,024 bits behind 64 gates,
one for each 16-bit register, 258 more behind 14 gates of the same kind, and
the 70 bits of the receive words behind 9 leaf gates (see `Clock gating
(release 1.5)`_). The other 464 registers are free. Liberty allows eight
loads on a net, the clock pin stands at the tile's inner corner, and the
register file fills the north and east of the core while the free registers
sit mostly in the south and west. The tree is built from this plan by the
tile's clock-tree hook ahead of the flow's tree step, which keeps it, so it
comes out the same on every run and after a small change of outline: the
levels do not depend on where the registers lie, only the groups and sizes
do.

========================= ======== ================================================
Level                     Cells    Drives
========================= ======== ================================================
Root                      1        the trunk, from just inside the core below the clk pin
Trunk                     1        four branches, from the centre of the branches
Branch                    4        the twigs of its quarter
Twig                      16       up to eight clock gates, leaf gates or delay buffers
Clock gate                78       one inverter beside it
Gate output               78       one leaf for every eight registers, at least two
Leaf gate                 9        one buffer for its eight registers
Leaf-gate buffer          9        up to eight registers
Delay buffer              13       one pre-leaf inverter (free registers only)
Pre-leaf                  13       up to eight leaves
Leaf                      232      up to eight registers (162 below gates)
========================= ======== ================================================

Counts are those of run S10 (the predecode registers' own chain included).

Every level above the gates is an inverter, since an inverter here is about
twice as fast as a buffer of the same size. Four of them sit above the gates,
so each gate sees a rising edge. Below a gate, a register's sixteen bits lie
along the register file's bit columns some 300 um apart, so the gate is moved
to the centre of its bits and drives one small inverter beside it, which drives
one leaf for each half. A free register has the same seven cells from the pin:
a delay buffer stands where the gated registers have their gate and matches
its delay, and two inverters follow. Leaves at the registers are inverters
rather than buffers, because a buffer's first stage toggles too, which cost
0.6 mW of the tile's 10 mW when we tried them.

Groups are made by halving the sinks along the longer side of their box, which
keeps every group compact. The free registers, and then their leaves, are
split evenly into groups of about seven. A group is split again for its span
(250 um for a leaf, 400 um for a pre-leaf) only while both halves keep three or
more, so no leaf is left with one or two registers far from the rest. In run
S7 such leaves came out up to 0.16 ns early. Each cell is first sized for 20 fF
of load per unit of drive (3 fF a pin and 0.2 fF a micron of its group's
span), and the trunk, branches and twigs are never smaller than
``sg13g2_inv_4``, where one step of size moves the delay by more than the
levels below can make up for.

The tree is then balanced at the slow corner on the placement's wire estimates,
from the top down. The branches and twigs are sized so that every clock gate
and delay buffer sees the clock at one time. Sized for their load alone, the
twigs of run S7 handed the clock on over 0.10 ns apart. The gate outputs, delay
buffers and pre-leaves are then sized so that their registers' mean arrival
meets the gated registers' mean, and each leaf so that all the registers of its
driver come nearest that target, because a larger leaf delays its neighbours
too. Three rounds settle the sizes, each cell moving at most two steps from its
first size. Of two sizes within 5 ps of each other the smaller is kept, since
the free registers' leaves and pre-leaves switch every cycle and take most of
the tree's power. A size whose edges at the pins it drives pass 0.20 ns at slow
is passed over. Sign-off holds the registers' clock pins to 150 ps at the
typical corner, about 0.23 ns at slow.

The fetch predecode registers (``u_fetch/queue_pre``) are the one exception.
They take the returning word from the ``imem_rdata`` port through the
predecoder and the queue's multiplexer, the tile's longest port path, while
their outputs have over a nanosecond to spare. They hang from leaves of their
own behind a second delay buffer and see the clock 0.12 ns after the other
registers, within the 2% of the period by which a port register may differ
from the mean. The port budgets count from a reference register near the
mean whose late arrival at slow stood 0.06 ns above the mean in release 1.4
and up to 0.13 ns above it with release 1.5's gates, so release 1.5 moved the
offset from 0.08 to 0.12 ns.

On the routed tile of run S7 the tree has 405 cells besides the 64 gates,
and the registers see the clock at a mean of 0.873 ns at the slow corner
(0.717 to 0.979 ns) and 0.383 ns at the fast one. The tree cells and the
registers' clock pins take 5.93 mW of the tile's 9.93 mW at the workload.
With one row fewer, the same scripts give the same levels and 396 cells.

Tile scan enable
~~~~~~~~~~~~~~~~

``scan_en`` reaches 1,879 pins: the scan enable of every flip-flop and the test
enable of every clock gate. Global placement's repair used to string these
through chains of up to 18 small buffers and inverters, so that the farthest
pin saw ``scan_en`` 6.3 ns after the port and the shift model carried that as
the port's setup. The tile's scan-enable hook takes those cells out before the
first repair and builds a tree with at most eight loads a net: a buffer root
at the pin, buffer trunks, and two inverter levels of branches and leaves,
grouped by the same halving as the clock tree into as many leaves as the
loads need (235). ``scan_en`` changes only between shift and capture, so the
leaves and branches are the smallest inverters that keep edges under about
0.4 ns at the slow corner (75 fF per unit of drive), and only the root and
trunks are sized for speed. Two inverter levels keep the sense and take about
a third less area than buffers. Its cells and nets are held against later
repair, which otherwise splits the leaves' nets again.

Tile reset tree
~~~~~~~~~~~~~~~

The local reset register drives the reset pin of 1,815 flip-flops. Global
placement's timing repair used to hang them on 283 buffers up to 15 levels
deep. The same hook takes those out and builds the reset tree like the
``scan_en`` tree: buffer trunks from the register, then branch and leaf
inverters, 227 leaves of at most eight pins, so every pin is three cells from
the register. The reset is released a whole cycle after its register's edge,
so the small inverters serve. The tree takes about 700 um2 less than the
repair's buffers, which the spares need (see `Spares`_).

Spares
~~~~~~

Once the base layers are made, a functional fix can only be a change of the
metal, so both levels carry spare cells for it. The cells are standard cells
in the core, placed after global placement by a hook of each level (the tile's
resize entry, the cluster's resize hook), and named by group:
``spare_g07_nand2_1_0`` is the first NAND2 of group 7. Every group holds the
same gates, which cover the small logic changes that an ECO makes: an
inverter for sense, NAND2 and NOR2, AOI21 and OAI21 for two-level logic, an
XOR2 for parity and compare logic, a MUX2 for selection and for a register's
enable, and, in some groups, a scan flip-flop of the design's own kind.

================= ======== =========== =================================================
Cell              Each     Inputs      Why
================= ======== =========== =================================================
sg13g2_inv_1      2        tied low    sense, and a buffer from two
sg13g2_nand2_1    2        tied low    the most common gate of the netlist
sg13g2_nor2_1     1        tied low    NAND2's dual
sg13g2_a21oi_1    1        tied low    and-or-invert, two levels in one cell
sg13g2_o21ai_1    1        tied low    or-and-invert
sg13g2_xor2_1     1        tied low    compare and parity
sg13g2_mux2_1     1        tied low    select, or a register's enable
sg13g2_sdfrbpq_1  0 or 1   see below   a new or moved register
sg13g2_tielo      3        ``-``       low ties, at most eight inputs each
sg13g2_tiehi      0 or 1   ``-``       the flip-flop's reset pin
================= ======== =========== =================================================

A spare flip-flop's ``D``, ``SCD``, ``SCE`` and ``CLK`` are tied low and its
``RESET_B`` high, so it stays out of the scan chains and off the clock tree,
and its output is open. On the tree, the tile's eight spare flip-flops and
the leaves that they needed took 0.03 mW at the workload, which the tile's
power budget does not have. An ECO that uses one joins its clock pin to the
nearest leaf net of the register's clock, its reset pin to the domain's
reset and its scan enable to ``scan_en``, and puts it into a scan chain
between two flip-flops of the same clock, because there is no spare lockup
latch (release 1.4.1 did so in chain 18). The spare cells, tie cells and tie nets carry ``dont_touch``, so that
no repair moves, sizes or removes them.

In the tile, 16 groups stand on a 4 x 4 grid over the core, each moved to the
placed cell nearest its grid point, about 160 um apart, so that no cell is
more than about 120 um from a group. The groups on alternate squares of the
grid have a flip-flop on ``clk``. That is 208 cells and 2,250 um2, 1.06% of
the placed tile, at a placed utilization of 52.23%. At the top, 18 groups are shared out over the south channel (4), the
north arm (7) and the east arm (7) in proportion to their cells, and spread
over each region's cells by k-means. Every group has a flip-flop, which an
ECO can put on ``clk`` or ``cfg_clk``. That is 252 cells and 3,168 um2, 1.05%
of the placed top. The cells in the channels
between the tiles are the farthest from a group, up to about 830 um.

Groups and their places follow from the placed cells alone: a rerun gives the
same spares, and a smaller outline gives the same groups, cells and names at
places that follow the cells. A spare is free while every input sits on a
spare tie net and its output is open, so the ECO
stage finds the nearest free spare of a kind from the database itself, with
no list to keep. ``make check-spares`` reports the groups, their share of the
placed cells, the largest distance from a cell to a group and the free spares.

Clock gating (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 cuts power at the workload by gating the clock of registers that
load in few cycles. ``make register-table`` lists every register group of
both levels at the workload run, with its enable, where the enable comes
from, its load rate and sign-off's power of its flip-flops; the table of
release 1.4.1 is in ``runs/tables``, and it decided every choice below.

A free flip-flop takes about 5.6 uW at the workload, almost all of it in its
clock pin, and about 0.9 uW more in its share of a leaf (a free leaf takes
6.9 uW and drives about seven registers). A gated flip-flop keeps the power
of its data pins (0 to 1.5 uW, more where its D input follows a busy bus) and
takes its clock power only in the cycles that load it. A gate costs about
2.1 uW, since its own clock pin switches in every cycle, while its output
inverter and leaves switch only when it opens (figures of run S10's tile).
A group of n flip-flops with load rate r and data-pin power d therefore saves
about n (6.5 (1 - r) - d) - 2.1 uW. That pays for almost any group with r
below 0.6, so the rule is set by timing, routing and the number of gates
instead: a group is gated when it is 8 bits or wider, loads in under 60% of
the cycles, and its enable is exact and on time.

Exact means that the register loads in the same cycles as before, because
it has no hold logic left. On time means that the enable path keeps the
tile's setup floor although the gate sees the clock ahead of its registers
(three cells for a gate on a twig). An enable that goes through the same
cycle's stall detection or thread selection is taken only where the
specification shows it equal to one that does not, and an enable from a tile
input gets a leaf gate, which sees the clock only a buffer and its own delay
ahead. Every gate is a ``pec_clock_gate`` with its test enable on
``scan_en``, so shift mode clocks every register.

========================== ======== ======== ======================= ============================
Tile group                 Bits     Load     Enable from             Gate
========================== ======== ======== ======================= ============================
Loop counters, a thread    16 x 8   0.037    RD word, no stall term  on a twig, one a thread
Transmit words H, V, R     16+16+38 0.037    EX (``send_on``)        on a twig, one a link
Data memory address, data  8, 16    0.000    EX (load, store)        on a twig, one each
Product and shift          36       0.330    EX (``ex_mul``)         on a twig
Receive words H, V, R      16+16+38 0.110    tile inputs (valid)     at the leaves, eight bits each
Register file              1,024    0.009    W1 write hits           on a twig, one a register
========================== ======== ======== ======================= ============================

Free in the tile: the fetch queue (it shifts on most issues and its enable is
thread selection), the EX registers (they load on ``issue``, 66%), the
write-back and MW registers (59%), the saved PCs and stall causes (their
enable is the stall itself), the thread-control command registers and the
returned load word (they load in every cycle). The loop counters' enable
drops the stall term of ``issue``, which a LOOP or SETLC word never raises
because its predecoded needs are all zero (``make formal`` proves it), so
the stall-detect-to-thread-select loop gains no load. In all, 1,352 of the
tile's 1,816 flip-flops are behind 87 gates (74%), 328 of them in the new
groups.

At the top, 56 gates put 1,611 of the 2,695 flip-flops behind exact enables:

===================================== ========== ========= =========================== =====
Top group                             Bits       Load      Enable from                 Gates
===================================== ========== ========= =========================== =====
Router PE input registers             43 x 4     0.037     tile's ``rtr_tx_valid``     4
Router staging, receive               75 x 4     0.110     arbiter grants, ``rx_send`` 8
Router feeder lanes                   8 x 8      0.04-0.18 lane count and take         8
Router link and output spares, result 41, 36, 13 0-0.15    link handshake registers    3
Output feeder queue and port          34 x 5     0.04      pop and fill                5
Feeders' line, slot, column           9 to 40    0.04-0.22 feeder registers            12
Configuration transfer data           9 to 48    0.01      writes, acknowledge         6
Memory ports' host slot and data      106 x 4    0.002     ``host_req``, return        8
AXI4-Lite request, response           51, 36     0.021     slave state (``cfg_clk``)   2
===================================== ========== ========= =========================== =====

The performance counters count in every cycle by specification, and the
feeders' and memory ports' read registers, the link's data register and the
input feeder's word (63%) load in most cycles, so they stay free. The input
feeder's spare word stays free because its enable comes from
``s_axis_tvalid``, the cluster's tightest port path.

Cluster
~~~~~~~

The outline is a square of side S with its northeast corner, 0.3S by 0.3S,
notched out for the inter-cluster router. Release 1.2 sets S = 2,020 um
(derived below); release 1.1 keeps S = 2,130 um for a chip that needs the
639 um notch. The tile grid sits in the southwest corner, 15 um from the west
edge, above a south channel, with channels of at most 30 um between the
tiles. Between the NE tile and the notch a column of 61 um carries the wires
between the north arm and the router, and holds no cells up to the grid's
top.

* North arm, above the grid and west of the notch: the NW and NE tiles' SRAM
  pairs, pins down across a 50 um read channel toward their tiles, and both
  stream buffers with the feeders between them at the western end by the
  AXI4-Stream pins.
* South channel, below the grid: the AXI4-Lite slave, the configuration
  transfer and the host's read-data gather, below the channel between the
  western and eastern tiles, where the clock, reset, scan and AXI4-Lite pins
  are. The southern tiles' memory, router and control pins face it, and it
  carries their wires east.
* East arm, below the notch: the SW and SE tiles' SRAMs in four rows against
  the east edge, each pair's program SRAM with its pins up facing its data
  SRAM across the pair's read channel, the SE pair lowest. West of them a
  corridor of 235 um holds the router at the notch's inner corner, with the
  link pins on the notch's two inner edges, and the logic that the southern
  tiles' wires climb to.

.. image:: ../runs/images/r12_congestion.png
   :width: 400
   :alt: The placed cluster of release 1.2 with the gcells that global routing
         filled past its adjusted capacity marked in red, most of them in the
         south channel below the centre of the grid

The placed cluster of release 1.2 as global routing judged it (run S6),
with the gcells over the router's adjusted capacity in red.

The top routes Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the chip
and holds no shape of ours. The cluster's supply pins are vertical TopMetal1
straps, which land on the tiles' horizontal Metal5 straps and on horizontal
Metal5 straps over every SRAM, crossing the SRAMs' vertical Metal4 supply
pins. In release 1.2 the strap pairs stand 151.2 um apart (75.6 um in
release 1.1) and keep clear of the vertical channel and the column, because
the tracks between them carry signals over the tiles and the top's drop was
only 0.053% of its share at the closer pitch (run S5). The static IR-drop limit of 3% per rail is shared, 1.5% in the tile and
1.5% at the top, because the drops of the two levels add.

Sizes and margins
~~~~~~~~~~~~~~~~~

The tile was sized from its first synthesis (run P1). Its cells took
176,505 um2; the scan flops add 26,635 um2 over the plain ones, and 6% was
allowed for repair, so the cells needed 215,329 um2, and at 52% a square core
of about 645 um. After the RTL fixes of run P2 the netlist asked for 170 rows
of 3.78 um, and release 1.0 froze the outline there: a core of 170 rows and a
die of 658.08 x 657.72 um.

Tile utilization is the standard-cell area of the placed tile (after
placement repair, before the clock tree) over its core area. Because the core
is a square of N whole rows, one row more or less changes its area by about
2/N, so the nearest outline to any netlist lies within 52/N points of 52%.
The tolerance is 0.31 points at 170 rows and 0.308 at 169.

Placement repair added 4.9% of cell area on that outline, not the 6% that was
allowed, so the placed tile filled only 51.3% of its core (run S4), outside
the tolerance. Release 1.1 sizes the tile again from the measured growth:

=============================================== ==============
Step                                            Area (um2)
=============================================== ==============
Cells at synthesis                              175,382
Scan twins of 1,816 flip-flops                  +26,360
Placement repair, 4.9% as measured in run S4    +9,885
Placed cells                                    211,627
Core at 52%                                     406,975
=============================================== ==============

A square core of 406,975 um2 is 637.9 um on a side, or 168.8 rows, so the
core takes 169 whole rows: 638.88 x 638.82 um, with the forecast utilization
at 51.9%. Two rows of margin on each side give a die of 654.24 x 653.94 um,
which is the frozen outline of release 1.1. The re-outlined tile placed at
51.9% (run S5), and with its clock tree and hold repair it fills 54.0% of the
core at global route.

Release 1.5's clock gates take the hold logic out of 328 registers, so its
netlist is smaller and the tile is sized again, this time from the measured
placement, because the forecast of 4.9% repair growth no longer holds:

=============================================== ==============
Step                                            Area (um2)
=============================================== ==============
Cells at synthesis                              169,097
Scan twins of 1,816 flip-flops                  +26,360
Forecast repair, 4.9%                           +9,577
Forecast placed cells                           205,034
Placed cells as measured (run S10)              about 205,800
Core at 52%, measured cells                     395,800
=============================================== ==============

A square core of 395,800 um2 is 629.1 um on a side, or 166.4 rows. The
forecast asks for 167 rows, but the tile placed there at 51.6%, outside
52% +- 0.31, while 166 rows (627.36 x 627.48 um) placed it at 52.3%, so the
core takes 166 rows and the die is 642.72 x 642.60 um, three rows smaller
than release 1.1's. The register file's read trees keep all their wires on
the smaller core, so the outline was judged at global route before it was
frozen: its tightest area reached 105 to 110% of what detailed routing can
fill, against 113% in run S5, and the router left no violation.

The cluster keeps release 1.2's outline, SRAMs, pins and grid. Each tile
stands in the corner of its release 1.2 frame (654.24 x 653.94 um) that
faces the grid's centre, so the channels between the tiles keep their
places and widths and every other object is placed from the frames, as
before; the tiles move 7.68 um inward in x and 7.56 um in y.

Release 1.1 set the cluster's side S from the tile grid, a router column of
about 100 um beside the notch and a south band of 250 um for the southern
tiles' SRAM pairs, and froze it at 2,130 um. That left the east arm below the
notch, about 640 x 1,490 um, nearly empty. Release 1.2 moves the southern
pairs into the east arm and drops the south band, so S is set by the wires
that must pass between the north arm and the rest of the cluster, and by the
south channel.

The grid is 1,353.1 um across (14.9 um margin, two tiles of 654.2 um and a
29.8 um channel) and 1,334.3 um up (two tiles of 653.9 um and a 26.5 um
channel). No cell stands over a tile, whose abstract blocks Metal1 to Metal4,
so a wire from the north arm to the rest has four ways: the west margin, the
vertical channel between the tiles, TopMetal1 over the tiles between the
cluster's supply straps (with Metal5 over the tiles for its east-west runs)
and the column between the NE tile and the notch. We count the signals on
the synthesized netlist by the region of each unit and port (``make
crossings``; the neighbor links between tiles and the clocks are left out):

=========================================== ======
Signals                                     Nets
=========================================== ======
North arm to the router                     230
North arm to the south channel and east arm 299
South channel to the east arm and router    452
=========================================== ======

The count leaves out 378 pins of top-level glue cells that it can't place
in a region (tie cells and buffers behind ports or other glue), so it may
miss a few nets. The 230 are the NW and NE router ports, the feeders' router ports and the
link inputs on the notch's west edge. The 299 are the host's path to the
northern SRAMs, the northern tiles' control, status and scan, and the
feeders' settings. We size each route at 70% of its free tracks, counting
Metal2 and Metal4 at 0.48 um and TopMetal1 at its width and spacing, 3.28 um:

=================================== ================================ ==============
Route                               Free width                       Tracks
=================================== ================================ ==============
West margin                         14.9 um                          66
Vertical channel                    20.5 um, after the two 4 um      90
                                    straps that the grid lays there
TopMetal1 over the tiles            1,308.5 um less nine strap        346
                                    pairs of 19.3 um
Column beside the notch             w                                4.48 per um
=================================== ================================ ==============

So 0.7 (502 + 4.48 w) must reach 529, and w is at least 56.6 um. The column
lies between the grid and the notch, so 0.7 S >= 1,353.1 + w, and S is at
least 2,013.9 um. We take S = 2,020 um, a 60.9 um column, with the four
routes 68.8% full.

Up, the south channel carries the 452 signals east on Metal3 and Metal5, 4.76
tracks per um, so 70% of its tracks need 135.7 um, or 36 rows. It also holds
the AXI4-Lite slave, the configuration transfer and the host's gather, about
2,000 cells, under the pins. At 36 rows global routing overflowed there by
232 tracks; at 42 rows (158.8 um) the south channel was clear (run S6). The
north arm then has 2,020 - 158.8 - 1,334.3 = 526.9 um for its stack of a 50 um
read channel, the 118.8 um SRAM pair, a 13.8 um gap, two stream buffers of
137.0 um and a 15 um margin, which leaves 55.3 um between the stream buffers
for the feeders. A 45-row south channel left 44 um, and global routing
overflowed at the feeder channel's east end (run S6).

The east arm is 666.9 um wide. Against its east edge it holds four rows of
118.8 um with two read channels of 51.3 um: the SE pair from 11.3 um, the SW
pair from 313.7 um, to a top at 603.9 um. That leaves a corridor of 235.2 um
west of the SRAMs and 810 um below the notch for the router and control.

=============================== =================== ===================
Item                            Release 1.1         Release 1.2
=============================== =================== ===================
Side S                          2,130 um            2,020 um
Notch                           639 x 639 um        606 x 606 um
Bounding box                    4,536,900 um2       4,080,400 um2
South band or channel           249.5 um            158.8 um
Column beside the notch         137.9 um            60.9 um
Feeder channel                  74.7 um             55.3 um
=============================== =================== ===================

The bounding box is 10.1% smaller. The channels between the tiles stay 29.76
um across and 26.46 um up, because the tiles are placed 30 um apart and
rounded down to the site and row grid.

Clock insertion
~~~~~~~~~~~~~~~

The routed tile's tree has a mean insertion delay of 0.795 ns at the slow
corner and 0.333 ns at the fast one on the views' extraction (run S7; 0.873
and 0.383 ns on sign-off's). In release 1.2 the
clock pins stand in the middle of the south edge, below the grid's centre,
so that the cluster's tree reaches the north arm and the east arm alike. On
the flow's placement estimates (run S6) the tile clock pins see the clock at
about 0.50 ns at the slow corner, so that the tile's registers see it at about
1.33 ns, with the cluster's own registers at 1.37 ns and ``cfg_clk``'s at
1.41 ns. ``cfg_clk`` is balanced against ``clk`` at both corners at once.
The estimates are nominal at both corners, while sign-off extracts 12% more
capacitance at slow and 12% less at fast, and that moves the wire-heavy
``clk`` tree further than the short ``cfg_clk`` tree. By sign-off's means,
``cfg_clk`` came out 0.10 to 0.11 ns earlier against ``clk`` than on the
estimates at the slow corner and 0.01 to 0.02 ns later at the fast one. The
balance therefore aims ``cfg_clk`` 0.10 ns past ``clk`` at slow and 0.02 ns
before it at fast, puts buffers at ``cfg_clk``'s root until both corners are
reached, and then changes the buffers' sizes while that brings both corners
nearer their targets. A ``sg13g2_buf_16`` in place of a ``sg13g2_buf_4``, for
example, takes 0.01 to 0.02 ns off at slow but almost nothing at fast. On an
early layout with the tile of release 1.3, sign-off read the ``cfg_clk``
registers 0.012 ns before the ``clk`` registers at the slow corner and 0.005
ns before them at the fast one. On run S7's layouts it reads them 0.046 ns
after at slow and 0.053 ns after at fast (release 1.2, run S6: 0.072 ns
before and 0.007 ns after): the offsets between the estimates and sign-off's
extraction drift by 0.02 to 0.05 ns from one routing to the next, and buffers
at the root move both corners together, so the balance does not hold both
corners within 0.03 ns.
The SRAM clock pins are about 0.6 ns early at the slow corner, which
meets their hold time with few delay cells.
