Eriskay-PEC interface specification
===================================

Eriskay-PEC is one cluster of a machine-vision array processor: four
processing elements (PEs), each a hardened tile ``pec_tile`` with eight
hardware threads, around ten SRAMs, a router to the chip's inter-cluster
router, two AXI4-Stream pixel feeders and an AXI4-Lite slave. This document
gives everything that is seen at the cluster's ports, at the tile's ports and
in the control words, fully enough to verify the design from. Where two
requests can meet on one address or resource it gives the outcome, or says
that the order is free.

Clocks are ``clk`` (core, 133 MHz) and ``cfg_clk`` (configuration, 66.5 MHz).
``cfg_clk`` is ``clk`` divided by two at the chip level, so its rising edges
coincide with every other rising edge of ``clk``. Every register is clocked on
the rising edge. In this document "cycle" means a ``clk`` cycle unless it says
otherwise, and "edge k" is the rising edge that ends cycle k-1 and starts
cycle k.

The sizing parameter ``NUM_REGS`` (6 to 8, default 8) sets the registers per
thread. Nothing below depends on it except the register fields named in
`Registers and threads`_.


Programming model
-----------------

Registers and threads
~~~~~~~~~~~~~~~~~~~~~

Each PE has eight threads, numbered 0 to 7. A thread has:

* a 5-bit program counter (PC) in its own 32-word program partition,
* a 16-bit loop counter (LC),
* ``NUM_REGS`` 16-bit registers r0 to r(NUM_REGS-1).

A register field of ``NUM_REGS`` or above reads as zero and a write to it is
discarded, so at ``NUM_REGS`` = 6 the names r6 and r7 are constant zeros.
After ``rst_n`` every register, PC and LC is zero and every thread is stopped.

A thread is *stopped*, *running* or *waiting*. A started thread is running
until it executes HALT or is stopped by the host. A running thread that stalls
on a communication register or on the data SRAM becomes waiting; it is running
again, and replays the word that stalled, once the scheduler selects it.

Program and data memory
~~~~~~~~~~~~~~~~~~~~~~~

The PE's program SRAM has 256 words of 32 bits. Thread t fetches word
``t*32 + PC``. The data SRAM has 256 words of 16 bits. A load or store of
thread t with effective address ``ea`` (16 bits) reaches word
``t*32 + ea[4:0]``. The upper bits of ``ea`` are ignored, so each thread has
a private 32-word data partition. Both SRAMs start with unknown contents.

Control-word format
~~~~~~~~~~~~~~~~~~~

Every control word is 32 bits:

====== ======= ==============================================================
Bits   Field   Use
====== ======= ==============================================================
31:26  op      operation
25:23  rd      destination register
22:20  ra      first source register
19:17  rb      second source register
16:14  rc      third source register (accumulator)
13:0   imm     immediate; its sub-fields depend on the operation
====== ======= ==============================================================

Immediate sub-fields used below:

* ``simm`` is ``imm`` sign-extended to 16 bits.
* ``imm16`` is bits 15:0 of the word (overlaying ``rc`` and ``imm``), used by
  LI and SETLC.
* ``sh`` is ``imm[3:0]``, a right shift of 0 to 15.
* ``coef`` is ``imm[13:4]`` as a signed 10-bit number (-512 to 511).
* ``target`` is ``imm[4:0]``, a PC in the thread's partition.
* ``link`` is ``imm[7:6]``: 0 horizontal neighbor (H), 1 vertical neighbor
  (V), 2 router (R), 3 none.
* For SEND on R, ``dest`` is ``imm[3:0]`` and ``kind`` is ``imm[5:4]``.
* For RECV, ``sel`` is ``imm[1:0]`` and ``keep`` is ``imm[2]``.

Operations. ``a``, ``b`` and ``c`` are the values of registers ra, rb and rc
as 16-bit two's-complement numbers. Arithmetic wraps unless the table says
saturate.

===== ======= ==================================================================
op    Name    Effect
===== ======= ==================================================================
0x00  NOP     nothing
0x01  HALT    the thread stops (becomes stopped); words after it are discarded
0x02  ADD     rd = a + b
0x03  SUB     rd = a - b
0x04  MIN     rd = signed minimum of a and b
0x05  MAX     rd = signed maximum of a and b
0x06  ABSD    rd = \|a - b\|, the difference taken in 17 bits, result bits 15:0
0x07  AND     rd = a & b
0x08  OR      rd = a \| b
0x09  XOR     rd = a ^ b
0x0A  SHL     rd = a << b[3:0]
0x0B  SHR     rd = a >> b[3:0], logical
0x0C  SRA     rd = a >>> b[3:0], arithmetic
0x12  ADDI    as ADD with simm in place of b; likewise 0x13 SUBI, 0x14 MINI,
              0x15 MAXI, 0x16 ABSDI, 0x17 ANDI, 0x18 ORI, 0x19 XORI, 0x1A SHLI,
              0x1B SHRI, 0x1C SRAI (op = the register form + 0x10)
0x20  LI      rd = imm16
0x21  MUL     rd = sat(rnd(a * b, sh))
0x22  MULA    rd = sat(c + sat(rnd(a * b, sh)))
0x23  MULI    rd = sat(rnd(a * coef, sh))
0x24  MACI    rd = sat(c + sat(rnd(a * coef, sh)))
0x28  LD      rd = data word at ea = a + simm
0x29  ST      data word at ea = a + simm is set to b
0x30  SEND    send on ``link``: H and V carry a; R carries the router word
              described in `Router words`_
0x31  RECV    rd = part of the word in the receive register of ``link``,
              chosen by ``sel``; the register is emptied unless ``keep`` is 1
0x38  JMP     PC = target
0x39  BEQZ    if a == 0, PC = target
0x3A  BNEZ    if a != 0, PC = target
0x3B  LOOP    if LC != 0: LC = LC - 1 and PC = target; otherwise fall through
0x3C  SETLC   LC = imm16
===== ======= ==================================================================

Every other op code, and SEND or RECV with ``link`` = 3, does nothing, like
NOP. After the last word of a partition (PC 31) the PC wraps to 0.

The product ``a * b`` is the exact signed 32-bit product. The rounding is
half-up: ``rnd(p, 0) = p`` and, for sh from 1 to 15,
``rnd(p, sh) = (p + 2**(sh-1)) >>> sh`` computed without overflow.
``sat(x)`` clamps x to -32768 to 32767. Two examples: with a = 300,
coef = -3 and sh = 2, ``rnd(-900, 2) = (-900 + 2) >>> 2 = -225``; with
a = b = -32768 and sh = 0 the product 2**30 saturates to 32767.

RECV ``sel`` picks: 0 payload bits 15:0, 1 payload bits 31:16, 2 the header
``{10'b0, kind[1:0], dest[3:0]}`` (zero for the H and V links), 3 zero. On H
and V the payload is the 16-bit word sent, with bits 31:16 zero.

Timing of a thread's words
~~~~~~~~~~~~~~~~~~~~~~~~~~

A PE issues at most one control word per cycle. Results obey program order
within a thread. The following costs are part of the specification, because
the throughput figures rest on them; ``issue slots`` are cycles in which the
PE issues nothing.

============================================================ ==========================
Case                                                         Lost slots
============================================================ ==========================
ALU, LI or RECV result used by the next word                 0
MUL, MULA, MULI or MACI result used by the next word         1
the same, used by the word after next                        0
LD result used by the next word                              4
LD result used 5 words later (load-to-use of 5)              0
taken JMP, BEQZ, BNEZ or LOOP                                3
BEQZ or BNEZ on a register that the word just before writes  1 (2 after a multiply)
the same, on one that a multiply two words before writes     1
thread switch after a stall                                  4 (the stalled word and 3)
HALT                                                         3 (the next thread is
                                                             selected in the HALT's
                                                             cycle and its word issues
                                                             four cycles later)
fetch skipped for the host's SRAM slot (see PE memories)     1, also on top of a switch
============================================================ ==========================

A word waits in place while a load is pending to a register with the same
number as its source or destination, whichever thread of the PE issued the
load. Right after a STOP of the running thread, for example, the next
thread's first word can wait one cycle for the stopped thread's load. Load
results are written in issue order.

Thread scheduling
~~~~~~~~~~~~~~~~~

The PE runs one thread until that thread stalls, halts or is stopped. It does
not switch threads for multiplier, load-use or branch interlocks.

A word stalls when:

* it is a SEND on a link whose transmit register is full,
* it is a RECV on a link whose receive register is empty,
* it is an LD or ST in a cycle that the host owns on the PE's SRAMs
  (see `PE memories`_).

For the stall, the state of a communication register is judged as it will be
after the word ahead of the stalling word: a SEND right behind another SEND on
the same link finds the register full, and a RECV right behind a consuming
RECV on the same link finds it empty. A stalled thread becomes waiting on that
register (or on the SRAM) and the scheduler selects, in the same cycle, the
next thread in round-robin order after the stalled one that is ready. A thread
is ready if it is running, or if it is waiting and its register is in the
state it needs in that cycle (transmit empty, receive full, no host slot),
judged by the registered flags alone. Readiness is a level, so a credit or
word that arrives in the stall cycle itself is never lost. The stalled thread
is not a candidate in its own stall cycle; from the next cycle on it is ready
by the same rule, since a replay started in the stall cycle would reach RD
before its register could change. Round-robin order starts after the thread
selected last. A ready waiting thread does not preempt the running thread: it
runs at the next stall, halt or stop, or when the PE is idle. The selected
thread continues from its saved PC; a waiting thread replays the word that
stalled, which is judged again and may stall again. If no thread is ready the
PE issues nothing until one is. It then selects a thread in the first cycle in
which one is ready, and that thread's word issues four cycles later, as after
a switch.

A word held in RD by an interlock is judged against the communication
registers in every cycle of the hold, and a stall takes precedence over the
hold. A RECV with ``keep`` waits like any RECV and returns no credit; it does
not empty the register, so a RECV may follow it directly.

Two threads of one PE that use the same communication register are served in
the order in which their words execute; that order is free. No word is lost,
duplicated or reordered on a link.


Communication links
-------------------

Each PE has three links: H to its horizontal neighbor, V to its vertical
neighbor, and R to the cluster's router. Each link has a transmit register
(a full/empty flag) and a receive register (a word and a full/empty flag).
The credit scheme allows one word in flight per link and direction.

* SEND on an empty transmit register makes it full and sends the word.
* The word arrives in the far end's receive register, which becomes full.
* RECV empties the receive register (unless ``keep``) and returns a credit.
* The credit empties the sender's transmit register.

Tile link ports
~~~~~~~~~~~~~~~

Each direction has a data bus, a valid pulse and a credit pulse:

======================= ==== ======================================
Port                    Dir  Meaning
======================= ==== ======================================
``nbr_h_tx_data[15:0]`` out  word sent on H
``nbr_h_tx_valid``      out  1 for one cycle per word sent
``nbr_h_rx_credit``     out  1 for one cycle per word taken by RECV
``nbr_h_rx_data[15:0]`` in   word arriving on H
``nbr_h_rx_valid``      in   1 for one cycle per arriving word
``nbr_h_tx_credit``     in   1 for one cycle per credit returned
``nbr_v_*``             both the same for V
``rtr_tx_kind[1:0]``    out  router word kind
``rtr_tx_data[35:0]``   out  router word: destination and payload
``rtr_tx_valid``        out  1 for one cycle per word sent
``rtr_rx_credit``       out  1 for one cycle per word taken
``rtr_tx_credit``       in   credit for the tile's transmit
``rtr_rx_kind[1:0]``    in   kind of the arriving word
``rtr_rx_data[35:0]``   in   arriving word
``rtr_rx_valid``        in   1 for one cycle per arriving word
======================= ==== ======================================

Every tile port is registered inside the tile. A SEND that executes in cycle
c drives ``*_tx_valid`` in cycle c+1. An arriving ``*_rx_valid`` in cycle k
makes the receive register full from cycle k+1. A RECV that executes in cycle
c drives ``*_rx_credit`` in cycle c+1, and a ``*_tx_credit`` in cycle k makes
the transmit register empty from cycle k+1. A sender never sends a second word
before the credit for the first has arrived, so a valid pulse never meets a
full receive register and a credit never meets an empty transmit register;
either would be a protocol error. After ``rst_n`` every transmit register is
empty and every receive register is empty. ``nbr_*_tx_data`` holds the last
word sent until the next valid pulse (zero after ``rst_n``), so a receiver may
take its data port in any cycle.

Between tiles the links are wires: SW and SE are horizontal neighbors, as are
NW and NE; SW and NW are vertical neighbors, as are SE and NE.

Router words
~~~~~~~~~~~~

A router word has 38 bits inside the cluster: ``kind[1:0]``, ``dest[3:0]``
and ``payload[31:0]`` (``data[35:32]`` = dest, ``data[31:0]`` = payload).
``dest`` names a PE of the chip's 4x4 grid: bits 3:2 are the cluster index
and bits 1:0 the PE in that cluster (0 SW, 1 SE, 2 NW, 3 NE).

===== ============ ============================================================
kind  Name         Delivery
===== ============ ============================================================
0     PE           to local PE dest[1:0] if dest[3:2] equals the cluster index,
                   else out on the link
1     stream       to the output feeder; the router replaces dest with the
                   number of the PE that sent it
2     link         out on the link, whatever dest says
3     (reserved)   dropped; sets STATUS.route_err
===== ============ ============================================================

A SEND on R forms ``kind = imm[5:4]``, ``dest = imm[3:0]`` and
``payload = {b, a}`` (rb in bits 31:16, ra in bits 15:0).

A link flit has 36 bits, ``{dest, payload}``, and always has kind 0. A flit
that arrives with a cluster index other than the cluster's own is dropped and
sets STATUS.link_err.

Router
~~~~~~

The router has six sources (PE0 to PE3, the input feeder, ``link_in``) and
six sinks (PE0 to PE3, the output feeder, ``link_out``). Each sink takes at
most one word per cycle and serves the sources that want it in round-robin
order, so no source is starved; the order between words of different sources
is free. Words from one source to one sink keep their order. A PE sink holds
one credit, returned by ``rtr_rx_credit``; a PE source gets its credit back
(``rtr_tx_credit``) when the router has taken its word into its input
register and passed it on.

The receive loop to a PE is part of the throughput budget: after
``rtr_rx_credit`` is 1 in cycle k, a word that the router already holds for
that PE appears on ``rtr_rx_valid`` in cycle k+1. With the tile's registers
this lets a RECV in EX in cycle d be followed by the next word's RECV in EX
in cycle d+4, which is the spacing of the RECVs in the filter program. The
router therefore takes the tile's credit output straight into its send
enable, through the tile's output register alone.


Cluster ports
-------------

All cluster ports are registered inside the cluster, and no path runs from an
input port to an output port without a register. While the logic behind a
port is in reset the port accepts nothing: its ready output is 0 and no
valid output is 1.

============================================================================= === ======= ===================================================================
Port                                                                          Dir Clock   Meaning
============================================================================= === ======= ===================================================================
``clk``                                                                       in  .       core clock
``cfg_clk``                                                                   in  .       configuration clock
``rst_n``                                                                     in  async   core reset, active low
``cfg_rst_n``                                                                 in  async   configuration reset, active low
``s_axis_tdata[31:0]``                                                        in  clk     four 8-bit pixels, pixel 0 in bits 7:0
``s_axis_tvalid``                                                             in  clk     AXI4-Stream valid
``s_axis_tready``                                                             out clk     AXI4-Stream ready
``s_axis_tuser``                                                              in  clk     first word of a frame
``s_axis_tlast``                                                              in  clk     last word of a line
``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` out clk     the same for the output
``m_axis_tready``                                                             in  clk     output ready
``link_in_data[35:0]``, ``link_in_valid``                                     in  clk     flit from the inter-cluster router
``link_in_ready``                                                             out clk     ready for a flit
``link_out_data[35:0]``, ``link_out_valid``                                   out clk     flit to the inter-cluster router
``link_out_ready``                                                            in  clk     the inter-cluster router takes the flit
``s_axil_awaddr[15:0]``, ``s_axil_awvalid``                                   in  cfg_clk write address
``s_axil_awready``                                                            out cfg_clk write address ready
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``              in  cfg_clk write data
``s_axil_wready``                                                             out cfg_clk write data ready
``s_axil_bresp[1:0]``, ``s_axil_bvalid``                                      out cfg_clk write response
``s_axil_bready``                                                             in  cfg_clk write response ready
``s_axil_araddr[15:0]``, ``s_axil_arvalid``                                   in  cfg_clk read address
``s_axil_arready``                                                            out cfg_clk read address ready
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``              out cfg_clk read data
``s_axil_rready``                                                             in  cfg_clk read data ready
``scan_en``                                                                   in  .       scan shift enable
``scan_in[21:0]``                                                             in  .       scan chain inputs; chains 4i to 4i+3 are PE i's, 16 to 21 the top's
``scan_out[21:0]``                                                            out .       scan chain outputs
============================================================================= === ======= ===================================================================

The scan ports take no part in the function. Until the chains are stitched
``scan_out`` is 0, and ``scan_en`` must be 0 in functional use.


Configuration: AXI4-Lite
------------------------

The slave takes one access at a time. When a write (both AW and W valid) and a
read are offered in the same cycle, the write goes first, unless it is to a
core address while the core domain is in reset. In that case a read of CFGSTS
or of an unmapped address is taken first. Addresses are byte
addresses of 32-bit words; bits 1:0 are ignored. ``wstrb`` selects bytes in
SRAM writes; register writes ignore it and write the whole register.

Responses: OKAY (0) normally; SLVERR (2) for an access to a core resource that
was already accepted when the core domain entered reset; DECERR (3) for an
address that is not in the map, with no effect and read data 0.

Address map
~~~~~~~~~~~

=============== ======= ======== ==============================================
Address         Name    Access   Contents
=============== ======= ======== ==============================================
0x0000 + 0x400p IMEMp   RW       PE p's program SRAM, 256 words; word i at
                                 +4i (thread i/32, PC i%32)
0x1000 + 0x400p DMEMp   RW       PE p's data SRAM, 256 words in bits 15:0;
                                 bits 31:16 read 0 and are not written
0x2000          CLUSTER RW       bits 1:0: the cluster index
0x2004          WIDTH   RW       bits 8:0: pixels per line, a multiple of 4
                                 from 8 to 340
0x2008          HEIGHT  RW       bits 15:0: lines per frame, 1 or more
0x200C          STREAM  RW       bit 0: feeders enabled
0x2010          STATUS  R, W1C   bit 0 route_err, bit 1 link_err (sticky;
                                 writing 1 clears)
0x2014          CYCLES  R, W     32-bit cycle counter; any write clears it and
                                 every ISSUED counter. When the clearing
                                 write's AW and W handshake completes at edge
                                 w and a read's AR handshake at edge r, the
                                 read returns r - w - 2
0x2020 + 4p     ISSUEDp R        32-bit count of words PE p issued, HALT and
                                 NOP included. A read as for CYCLES returns
                                 the words issued in cycles w+2 to r-1, the
                                 cycles that CYCLES counts
0x2100 + 0x10p  TCTLp   W        thread control of PE p: bits 15:0 data,
                                 bits 18:16 thread, bits 21:20 operation
0x2104 + 0x10p  TSTSp   R        bits 7:0 threads running or waiting, bits
                                 15:8 waiting threads of PE p
0x3000          CFGSTS  R, W1C   bit 0: the core domain is in reset; bit 1
                                 resp_err (sticky; writing 1 clears, see
                                 below)
=============== ======= ======== ==============================================

Reads of TCTLp return 0. All registers but CFGSTS live in the core domain and
are cleared only by ``rst_n``; CFGSTS is in the configuration domain and is
the only mapped address that is served while the core domain is in reset.
An unmapped address is answered DECERR then too.

CFGSTS bit 1, ``resp_err``, tells a host driver that some access has failed
since it last looked. It is set when the slave ends an access with SLVERR or
DECERR, a read or a write at any address, also while the core domain is in
reset, and a read of CFGSTS taken after that access returns it as 1. A
write to CFGSTS with data bit 1 set clears it, so that a later read returns 0
unless an access in between ended with an error; a write with bit 1 clear
leaves it as it is, and bit 0 and bits 31:2 ignore writes. Such a write is
answered OKAY, whatever ``wstrb`` holds. ``cfg_rst_n`` clears the bit and
``rst_n`` leaves it alone. An error response and a CFGSTS write never end in
the same cycle, because the slave takes one access at a time; were they to
meet, the set would win.

TCTL operations: 0 START (the thread's PC is set to data[4:0] and it runs; a
running or waiting thread restarts there), 1 STOP (the thread stops; words of
it that have not executed are discarded), 2 SETLC (LC = data), 3 nothing.
Register values are kept across STOP and START. A TSTS read accepted after a
TCTL write's response shows that command's effect. The cycle in which a
command acts on the PE is given under `Tile ports`_.

PE memories
~~~~~~~~~~~

A host access to PE p's program or data SRAM takes one slot of that PE's
SRAMs. The memory unit announces the slot to the tile on ``mem_hold`` four
edges ahead, and the tile then neither fetches nor loads nor stores in that
slot, so both the host's and the tile's accesses complete. A host write and a
tile access to the same word are ordered by their slots: a tile load in a
later slot sees the host's write, and a tile store in an earlier slot is
overwritten by it. A host write to a program word that a thread will fetch is
seen by fetches in later slots; words already fetched run as they were.

Stream feeders
~~~~~~~~~~~~~~

With STREAM.enable set, the input feeder takes frames of WIDTH x HEIGHT pixels
on ``s_axis``, raster order, four pixels a word, ``tuser`` on a frame's first
word and ``tlast`` on each line's last word. It keeps three lines in its
stream buffer and sends each PE the columns of its stripe, with zero padding
outside the image. The output feeder collects each PE's results and sends the
output frame, the same size, in raster order on ``m_axis`` with the same
``tuser`` and ``tlast`` rules.

The image is cut into four stripes of S = WIDTH/4 columns; PE p owns columns
pS to pS+S-1. For each output line y, PE p receives, for each column x from
pS-1 to pS+S (S+2 columns), three router words of kind 0 whose payload bits
7:0 are the pixels at (y-1, x), (y, x) and (y+1, x), zero where the position
is outside the image, and payload bits 31:8 zero. The output feeder expects
from each PE S+2 results per output line, kind 1, payload bits 7:0 the output
pixel; it drops the first two of each line (the priming columns) and places
the rest at columns pS to pS+S-1. A word that arrives at the output feeder
with tuser framing out of step is not possible by construction; the order of
words between PEs is free.

The input feeder sends no word of a frame, the padding words of line -1
included, until it has taken that frame's first word (the one with
``tuser``) from ``s_axis``. After a frame's last line has been sent, nothing
of the next frame goes out until its first word is taken. With STREAM.enable
set and no frame in progress, the input feeder takes and drops every word
until one with ``tuser``.

Write WIDTH and HEIGHT only while STREAM.enable is 0. Between frames, that is
after every word of one frame has been sent and before the first word of the
next is taken, a host may clear STREAM.enable, change WIDTH and HEIGHT and set
it again. No word of the next frame is then in the router's lanes or in a
PE's receive register, so the next frame is correct. Clearing STREAM.enable
within a frame stops the feeders but does not recall words already sent,
which a PE then receives first.

The two ports of each stream buffer never address one word in the same
cycle: the input feeder writes a line's word only after every reader has
passed it, and the output feeder reads a line only after all four PEs have
completed it.


Resets
------

Each reset is asserted and released through a synchronizer of its own
domain, so every register of a domain enters and leaves reset at a clock edge
of that domain and every path that leaves it is timed. Each domain sees a
timed bit saying that the other is in reset.

========== =========== ========================= ===============================
Reset      Minimum     Clears                    Leaves alone
========== =========== ========================= ===============================
rst_n      8 cycles    tiles, threads, registers the configuration domain
           of clk      files, router, feeders,
                       memory units, every core
                       register (CLUSTER, WIDTH,
                       HEIGHT, STREAM, counters)
cfg_rst_n  4 cycles    the AXI4-Lite slave       everything in the core domain:
           of cfg_clk                            running threads, routing,
                                                 core registers
========== =========== ========================= ===============================

The minimum lengths cover the other domain's view of the reset and the
handshakes that it clears. A synchronizer stage delays a reset but does not
shorten it. The core domain's synchronizer has three stages, so the core
domain is in reset from the third or fourth clk edge after ``rst_n`` falls
until the third or fourth after it rises. The configuration domain's has two,
so it is in reset from the second or third ``cfg_clk`` edge after
``cfg_rst_n`` falls until the second or third after it rises.

While the core domain is in reset the AXI4-Lite slave accepts no access to a
core address (the ready outputs stay 0 for it), still serves CFGSTS, still
answers an unmapped address with DECERR, and ends an access that it had
already accepted with SLVERR; a write so ended may or may not have taken
effect. ``s_axis_tready``, ``link_in_ready``,
``m_axis_tvalid`` and ``link_out_valid`` are 0. While the configuration domain
is in reset the core ignores configuration requests, and the slave's ready and
valid outputs are 0; a configuration access that the core had already taken
completes in the core.

SRAM contents survive both resets. The first access after a reset ends is
served normally.


Tile ports
----------

The tile's ports not listed under `Tile link ports`_:

======================= ===== =================================================
Port                    Dir   Meaning
======================= ===== =================================================
``clk``, ``rst_n``      in    clock, and the core reset already synchronized
                              by the top (asserted and released at clock
                              edges). The tile registers it once more, so it
                              enters and leaves reset one edge after ``rst_n``
                              changes
``imem_req``            out   fetch in this slot
``imem_addr[7:0]``      out   program word address (thread*32 + PC)
``imem_rdata[31:0]``    in    fetched word
``imem_rvalid``         in    ``imem_rdata`` holds a word fetched by the tile
``mem_hold``            in    the host owns the PE's SRAMs four edges later
``dmem_req``            out   load or store in this slot
``dmem_we``             out   1 for a store
``dmem_addr[7:0]``      out   data word address (thread*32 + ea[4:0])
``dmem_wdata[15:0]``    out   store data
``dmem_rdata[15:0]``    in    loaded word
``dmem_rvalid``         in    ``dmem_rdata`` holds a word loaded by the tile
``ctl_valid``           in    1 for one cycle per thread-control command
``ctl_op[1:0]``         in    TCTL operation
``ctl_thread[2:0]``     in    thread
``ctl_data[15:0]``      in    TCTL data
``sts_running[7:0]``    out   threads running or waiting
``sts_waiting[7:0]``    out   threads waiting
``sts_issue``           out   1 in the cycle after the PE issued a word,
                              HALT and NOP included
``scan_en``             in    scan shift enable and clock-gate test enable
``scan_in[3:0]``        in    scan chain inputs
``scan_out[3:0]``       out   scan chain outputs
======================= ===== =================================================

SRAM timing at the tile's ports: a request driven by the tile in cycle k
(``imem_req`` or ``dmem_req`` with its address and data) is sampled by the
SRAM at edge k+1; the read word is registered beside the SRAM at edge k+2
and appears on ``*_rdata`` with ``*_rvalid`` in cycle k+2. When ``mem_hold``
is 1 in cycle h, the SRAMs sample the host's access at edge h+4, and
``imem_req`` and ``dmem_req`` are 0 in cycle h+3. ``imem_rvalid`` and
``dmem_rvalid`` are 0 in cycle h+5.

A thread-control command in cycle k is registered at edge k+1 and acts on the
scheduler in cycle k+1. A START or STOP of the running thread takes the place
of that thread's own stall, halt or taken branch in k+1, and its word there
still issues if it can. A thread named by a START or STOP is not selected in
k+1. ``sts_running`` and ``sts_waiting`` show the command from k+2. A START of
the running thread fetches its new PC from k+2, so its first word issues in
k+5. After a STOP of the running thread, the thread selected in k+1 also
issues its first word in k+5.

A SETLC command in cycle k sets LC at edge k+2. A LOOP or SETLC word of that
thread that issues in k+1 loses its own write of LC.


Streamed 3x3 filter
-------------------

The workload is a 3x3 filter with signed coefficients ``k[dy][dx]`` (dy, dx
from 0 to 2) and one shift ``sh``, clamped to 0 to 255:
``out(y, x) = clamp(sum of sat(rnd(p(y+dy-1, x+dx-1) * k[dy][dx], sh)))``,
where the sum saturates after each term in the order that the program below
adds them, and pixels outside the image are zero. The reference model follows
the same order, so results are bit-exact.

Each PE runs the same program on thread 0, with ``N = (S+2) * HEIGHT - 1``. N
must fit the 16 bits of SETLC, so the program as given needs (S+2) * HEIGHT of
at most 65,536, which is HEIGHT of at most 753 at WIDTH = 340.

Register allocation: r0 holds the pixel just received, r1, r2 and r3 the
partial sums of output columns x-1, x and x+1 while column x arrives. It uses
four registers, so it runs at every ``NUM_REGS`` from 6 to 8.

=== ====================== ====================================================
PC  Word                   Work
=== ====================== ====================================================
0   SETLC N                one pass of the loop per column received
1   RECV r0, R             pixel (y-1, x)
2   MACI r1, r0, k02, r1   r1 += k[0][2] * p
3   MACI r2, r0, k01, r2   r2 += k[0][1] * p
4   MULI r3, r0, k00       r3 = k[0][0] * p
5   RECV r0, R             pixel (y, x)
6   MACI r1, r0, k12, r1
7   MACI r2, r0, k11, r2
8   MACI r3, r0, k10, r3
9   RECV r0, R             pixel (y+1, x)
10  MACI r1, r0, k22, r1
11  MACI r2, r0, k21, r2
12  MACI r3, r0, k20, r3
13  MAXI r1, r1, 0         clamp below
14  MINI r1, r1, 255       clamp above
15  SEND R, r1, kind 1     output pixel (y, x-1) to the output feeder
16  ADDI r1, r2, 0         rotate the sums
17  ADDI r2, r3, 0
18  LOOP 1
19  HALT
=== ====================== ====================================================

One pass is 18 words and the 3 slots of the taken LOOP, 21 cycles, with no
interlock: every operand comes from the ALU bypass or from a word at least two
ahead. The three RECVs stand four words apart, which is exactly the
receive loop of the router port (see `Router`_), so the one-word receive
register never stalls the loop while the feeder keeps up.

A PE makes S+2 passes per line for S output pixels, so with all four PEs
busy the cluster needs ``21 * (S+2) / (4 * S)`` cycles per pixel, 5.37 at
WIDTH = 340, against the limit of 8. The difference covers feeder latency,
line turns in the input buffer and thread switches while a PE waits for
pixels.
