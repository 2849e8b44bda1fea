Communication register model
============================

Each tile has a transmit and a receive full/empty register for each of its
three links (horizontal neighbor, vertical neighbor, router). A link carries
one word at a time: the sender may send again only after the receiver has
taken the word and its credit has come back. Every tile port is a register,
and the threads of one tile share the registers, so the protocol has to be
right cycle by cycle and across thread switches. We checked it in Murphi
(Rumur) before writing ``pec_comm`` and ``pec_sched``. The models are in
``model/`` and run with ``make model``.

Protocol
--------

The registers of one link, with a SEND in EX in cycle c and the RECV that
takes its word in EX in cycle d:

=================  ===========================  ============================  ====================
Register           Set                          Cleared                       Seen by RD from
=================  ===========================  ============================  ====================
``tx_full``        end of c                     edge at which credit is 1     c+1
``tx_valid``       end of c (output register)   end of c+1 (one-cycle pulse)  \-
``rx_full``        edge at which rx_valid is 1  end of d, unless keep         receiver: c+2
``rx_credit``      end of d (output register)   end of d+1 (one-cycle pulse)  \-
=================  ===========================  ============================  ====================

``tx_data`` and ``rx_data`` load with ``tx_valid`` and ``rx_full``. On a
neighbor link the sender's output registers drive the receiver's input
registers directly, so the word sent in EX in cycle 0 is in ``rx_full`` at
the end of cycle 1, and the fastest exchange is:

=====  ===============================================
Cycle  Event
=====  ===============================================
0      SEND in EX
1      ``tx_valid`` is 1, ``rx_full`` sets at the end
2      RECV passes RD
3      RECV in EX, ``rx_full`` clears at the end
4      ``rx_credit`` is 1, ``tx_full`` clears at the end
5      next SEND passes RD
6      next SEND in EX
=====  ===============================================

A link therefore carries at most one word every 6 cycles. When a link
passes through k registers of the router each way, the loop is 6 + 2k
cycles.

RD judges a register by the state it will have after the word in EX. A SEND
passes if ``tx_full`` is 0 and the word in EX is not a SEND on the same link.
A RECV, with or without keep, passes if ``rx_full`` is 1 and the word in EX is
not a consuming RECV on the same link. Otherwise the word stalls. The thread
is marked waiting on that register, the stalled word and the thread's younger
words in F1 to F3 are flushed, and TS selects another ready thread in the same
cycle. A waiting thread is ready in every cycle in which the registered flag
of its register is in the state it needs. When selected, it refetches the
stalled word, which RD judges again.

Models
------

``comm_messages.m`` holds two tiles on one link, each with two threads.
Both threads of the sending tile send, and both threads of the receiving
tile receive, with or without keep. Each tile has RD, EX and the scheduler,
with F1 to F3 reduced to the four-cycle switch. The link has the sender's
output registers, the receiver's input and credit registers and 0, 1 or 2
router registers each way (constant ``STAGES``). A router port that
returns the credit itself, once it has taken the word into its input
register, is a neighbor link with a slower far end, which the neighbor run
covers because the receiving threads take their words at any time. In
every cycle the next word of each running thread is chosen freely among a
communication word and a word that uses no register.

``comm_pipeline.m`` holds one tile cycle by cycle: TS, F1, F2, F3, RD and
EX, two threads, round robin, flush and replay, and the transmit and
receive registers of one link. A word entering RD is chosen freely among
SEND, RECV, RECV with keep and a word that uses no register, and RD may
hold any word for an interlock (multiplier, load-use, ``mem_hold``). The
far end is a tile reduced to its registers on this link, with its own RD
to EX delay, which takes our words and sends its own whenever its rules
allow. The same model also runs with three threads, so that the round robin
chooses between two ready threads.

Both models check:

======================  ==============================================================
Property                Check
======================  ==============================================================
Order, loss, duplicate  Words carry sequence numbers modulo 4. Every RECV, with or
                        without keep, compares the word with the scoreboard.
Ownership               A consuming RECV of an empty register is an error. While
                        ``tx_full`` is 1 the word or its credit is in exactly one
                        register, and in none while it is 0.
Protocol errors         A word while ``rx_full`` is 1 (overrun), a credit while
                        ``tx_full`` is 0, a credit on the edge of a SEND in EX.
Lost wake-up            TS selects no thread in a cycle in which a waiting thread's
                        register is in the state it needs.
Deadlock                No state in which every rule leaves the state unchanged.
Liveness                From every state, each waiting thread can run again.
Link rate               Consuming RECVs are at least 6 + 2k cycles apart, and exactly
                        that is reached (message model).
Reach                   Covers for every case the faults need: a SEND or RECV held by
                        the word in EX, a stall on the edge of its credit or word,
                        both threads waiting on one register, TS idle. A cover that is
                        never hit fails the run.
======================  ==============================================================

Idle fields (data without a valid word, thread and op of an empty stage)
are undefined, which keeps the state count down. Keeping stale data and
thread fields in the pipeline model instead gives 64,490 states against
41,952.

The models leave out MW and WB, the register file, branches (a taken branch
flushes F1 to F3 of the running thread but touches no communication
register), the other two links of a tile (each link's registers are
separate, and a waiting thread waits on one register), the router's
arbitration (it appears only as registers on the path), data width, and
resets in mid-traffic.

Results
-------

Measured with Rumur 2025.02.02 on four threads. Every run ends with no
error, every cover hit and every liveness property proved.

=====================  ======================  ========  ===========  ========
Run                    Size                    States    Rules fired  Time (s)
=====================  ======================  ========  ===========  ========
``messages_neighbor``  2 + 2 threads, k = 0      24,624      147,744       1.1
``messages_router1``   2 + 2 threads, k = 1      33,028      198,168       1.7
``messages_router2``   2 + 2 threads, k = 2      43,468      260,808       2.5
``pipeline_2threads``  2 threads, 1 link         41,952    1,342,464       5.3
``pipeline_3threads``  3 threads, 1 link        185,248    5,927,936      34.7
=====================  ======================  ========  ===========  ========

``make model-faults`` builds each model with one rule of the design turned
off and expects a counterexample:

==============================  ==================================================  =====
Variant                         First error                                         Cycle
==============================  ==================================================  =====
``pipeline_no_send_lookahead``  second word on the link while the first is held       7
``pipeline_no_recv_lookahead``  RECV of an empty receive register                     6
``pipeline_wake_on_change``     TS idle while a waiting thread's register is ready    9
``messages_no_send_lookahead``  second word on the link while the first is held       7
``messages_no_recv_lookahead``  RECV of an empty receive register                     9
``messages_wake_on_change``     TS idle while a waiting thread's register is ready   11
==============================  ==================================================  =====

The planned protocol passes. Without the look-ahead on the word in EX, a
back-to-back SEND overwrites the word in flight and a back-to-back RECV
takes the same word twice (design review, R7). With readiness as a wake on
a change instead of a level, a thread that stalls on the edge at which its
credit or word arrives is never woken by that event (R8). In the message
model the other thread of the tile, which uses the same register, wakes it
later with the next credit or word, so the fault only delays it. In the pipeline
model, where one thread waits on each register, it deadlocks the tile: with
the lost wake-up check removed, Rumur reports a deadlock at cycle 10 of
test 3 below. A long random test can therefore pass over this fault, and
test 3 must be run as written.

A thread can be selected in the cycle in which the word in EX fills its
transmit register or empties its receive register, because readiness looks
at the registered flags only. Its replayed word then stalls again in RD.
The pipeline model reaches this case (cover "replayed SEND fetched while
tx_full is 1"). It costs a switch and never a wrong access.

We also ran the pipeline model with the stalled thread as a candidate in
its own stall cycle. That is safe (41,440 states, no error) only if the
selection overrides the waiting mark set on the same edge and the replay
takes the stalled word. If the waiting mark wins, the thread is left both
running and waiting, and the model reports a lost wake-up at cycle 14. Rule
1 below avoids the case.

A PE receives three router words per output pixel and has 32 cycles per
pixel, so its router link must carry a word at least every 10 cycles. With
one credit per link and the router passing words and credits through k
registers each way, that holds up to k = 2 (10 cycles) and fails at k = 3
(12 cycles).

Rules for the specification
---------------------------

The models rely on these rules, which the interface specification
states.

1. The thread that stalls in cycle N is marked waiting at the end of N and
   is not a candidate for TS in N. From N+1 it is ready like any other
   waiting thread. In N, TS judges the other waiting threads by the flags
   registered at the start of N. The stalled thread can only look ready in
   N when the word in EX held it, and then its register cannot reach the
   needed state before the replay reaches RD in N+4, so selecting it in N
   would only cost four more issue slots.
2. Readiness uses the registered ``tx_full`` and ``rx_full`` only, without
   the look-ahead on the word in EX. A replay may stall again.
3. Round robin starts after the last selected thread. In a stall cycle
   that is the stalling thread, so it is tried last and excluded.
4. A ready waiting thread does not preempt the running thread. It is
   selected at the running thread's next stall, or as soon as TS is idle.
5. A register stall in RD takes precedence over an interlock hold: the
   word is flushed and replayed, and the interlock is judged again on
   replay. A word held by an interlock is judged against the registers in
   every cycle of the hold.
6. A RECV with keep waits for ``rx_full`` like a RECV and returns no
   credit. It is not a consuming RECV for the look-ahead, so a RECV may
   follow it directly, while a RECV with keep behind a consuming RECV
   stalls.
7. A credit never arrives on the edge at which a SEND in EX sets the same
   ``tx_full``, and a word never arrives while ``rx_full`` is 1, even on
   the edge at which a RECV clears it. The RTL can give either priority.
   The testbench asserts that neither happens, nor a credit while
   ``tx_full`` is 0.
8. Words on a link arrive in the order in which their SENDs passed EX and
   are taken in the order in which consuming RECVs pass EX. Between threads
   of one tile the order is free.
9. Every flag and pulse register resets to 0. Both ends of every link are
   in the ``rst_n`` domain and reset together.
10. ``rtr_rx_credit`` is a tile output, and the router returns a word to a
    tile only after the credit for the previous one (design review, R13).

Directed tests
--------------

Each counterexample is a test. Cycle 0 is the cycle in which TS first
selects thread T0 after reset, so T0's first word is in RD in cycle 4. L is
any one link; the peer is the tile or router at its far end.

Test 1, SEND behind a SEND (R7). T0 runs SEND L (a), SEND L (b), and the
peer takes each word as soon as it can.

=====  ===========  ===========  ===========================================
Cycle  RD           EX           Expected
=====  ===========  ===========  ===========================================
4      T0 SEND a                 a passes
5      T0 SEND b    T0 SEND a    b stalls (EX holds a SEND), T0 waits on L
6                                ``tx_full`` 1, ``tx_valid`` 1 with word 0
7                                ``tx_valid`` 0, peer holds word 0
=====  ===========  ===========  ===========================================

The fault passes b in cycle 5, drives ``tx_valid`` in cycles 6 and 7, and
the peer sees an overrun at the end of 7 and loses word 0. The test passes
if every ``tx_valid`` pulse lasts one cycle, pulses are at least 6 cycles
apart, and the peer receives words 0 and 1 in order.

Test 2, RECV behind a RECV (R7). The peer's SEND is in EX in cycle 2, so
``rx_full`` is 1 from cycle 4. T0 runs RECV L (a), RECV L (b).

=====  ===========  ===========  ===========================================
Cycle  RD           EX           Expected
=====  ===========  ===========  ===========================================
4      T0 RECV a                 a passes
5      T0 RECV b    T0 RECV a    b stalls (EX holds a consuming RECV)
6                                ``rx_full`` 0, ``rx_credit`` 1
=====  ===========  ===========  ===========================================

The fault takes word 0 a second time in cycle 6 and pulses ``rx_credit``
again in cycle 7, which the peer sees while its ``tx_full`` is 0. The same
test with a RECV with keep as a must pass b directly, and with a RECV with
keep as b must stall it.

Test 3, credit and word on the stall edge (R8). T0 runs SEND L, RECV L; T1
runs SEND L. The peer's SEND is in EX in cycle 4, and the peer takes our
word with a RECV in EX in cycle 8.

=====  ===========  ===========  ======================  ===========================================
Cycle  RD           EX           Ports                   Expected
=====  ===========  ===========  ======================  ===========================================
4      T0 SEND                                           passes
5      T0 RECV      T0 SEND      ``rx_valid`` 1          RECV stalls with ``rx_full`` 0, the word
                                                         arrives at the end of 5, TS selects T1
6                                ``tx_valid`` 1          ``rx_full`` 1, ``tx_full`` 1
9      T1 SEND                   ``tx_credit`` 1         SEND stalls with ``tx_full`` 1, which
                                                         clears at the end of 9, TS selects T0
13     T0 RECV                                           replay passes and takes the peer's word 0
=====  ===========  ===========  ======================  ===========================================

T1 is ready from cycle 10 and runs at T0's next stall. With a wake on a
change, TS selects nothing from cycle 10 on: T0 waits with ``rx_full`` 1
and T1 with ``tx_full`` 0, and the peer waits for our credit. The test
passes if both threads complete and TS is never idle while a waiting
thread's register is in the state it needs.

The message model gives the same three cases between two tiles on a
neighbor link, at cycles 7, 9 and 11.

Running
-------

``make model`` generates each variant in ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. It fails on any error,
uncovered case, deadlock or run past the limit. ``make model-faults`` runs
the fault variants single-threaded, so their traces repeat, and fails if one
of them finds no counterexample. The traces are in ``build/model/*.log``.
Rumur comes from the Debian package ``rumur``.
