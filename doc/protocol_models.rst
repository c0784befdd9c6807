.. ----------------------------------------------------------------------------
.. protocol_models.rst  Murphi models of the ordering and reset rules
.. ----------------------------------------------------------------------------

=========================
Katun-AOE Protocol Models
=========================

1 Models
========

The ordering rules of the counter path are checked by two Murphi models,
which Rumur turns into C checkers. The message model treats the table, the
combiner, the retire queue, the counter store and the response builder as
units that pass messages, and it allows every interleaving of their steps.
The pipeline model steps S2 to R4 and the emit queue one core_clk cycle at a
time. Both follow Katun-AOE Specification, sections 3.4 to 3.8, and check
the outcomes of Katun-AOE Interface and Programming Model, section 6. The
message model also covers the memory BIST request of release 1.3, which
drains the core before the test takes the banks and the log macros
(Katun-AOE Interface and Programming Model, section 9). A third model
checks the reset handshake of the egress FIFO across both clocks
(Katun-AOE Specification, section 2.3).

The three models are listed below.

====================== ===================== ==========================================
Model                  File                  Level
====================== ===================== ==========================================
Message model          ordering_messages.m   messages between units, any interleaving
Pipeline model         ordering_pipeline.m   S2 to R4 and the emit queue, cycle by cycle
Egress reset model     egress_reset.m        both egress FIFO sides, either clock may stop
====================== ===================== ==========================================

Both files are in model/murphi. Every idle field (a free way, an empty queue
slot, a beat not yet arrived) is undefined, so that idle contents do not
multiply the states. In the message model the contexts and the table ways
are scalarsets, so Rumur keeps one of any two states that differ only by a
swap of contexts or of ways.

2 Message model
===============

2.1 Operation
-------------

Beats arrive one at a time at the table input, in arrival order. An event
that hits the open entry of its context and opcode sends a slot write to the
combiner. An event of the same context with another opcode closes that entry,
and an event that finds no entry allocates a free way, or closes a victim
first when both ways are in use. An open entry can also be closed by age at
any time. A closed entry takes no hits, and it moves to the retire queue only
after its pending slot write has landed. The counter store takes the head of
the retire queue, forwards the newest in-flight result as the base or reads
the counter, and writes back in issue order. Each write-back sends its base
to the emit queue. A configuration packet closes every entry, waits until
the table, the combiner, the retire queue and the counter store are empty,
and then writes its acknowledgement record and puts it in the emit queue.

The builder takes the head of the emit queue and issues the read of its
first record in the same step, then reads the other records one at a time.
A record is freed when its read is issued. Its read data stays in the
builder's stage until the response, with value op(base, prefix), is written
to the egress FIFO, and the next read waits for that write. The host can
hold off the write for any number of steps.

A message that its receiver does not expect is an error. A slot write to a
free way, a close of an entry that is not open, a retire of an event that was
not merged and a response for a beat that has not retired or has already
been answered each stop the check.

2.2 Memory test
---------------

A memory test request can be raised in any state. It closes the ingress at
once, and no beat arrives while it stands. The test takes the memories when
the request stands and the core is drained as the RTL sees it:

- no beat is in the front end or waits for its S3 write,
- no record is held in the log,
- the builder's stage holds no read data.

A request can be withdrawn before its test starts. No test follows, and
the ingress opens again. A test ends in one step and leaves the counter at
zero, as a passing March C- run does, and its request is then withdrawn.
Every beat before the test has been answered, so the beat history then
starts again as from reset.

While the test holds the memories, a log write (S3 or acknowledgement), a
log read or a use of its read data by the builder, and a bank read or
write-back by the counter store each stop the check with an error. Each
request also chooses whether it may be withdrawn. A request that is never
withdrawn must reach its test, and the drain property of section 4 checks
this.

2.3 Size
--------

The model is sized so that two contexts collide on one counter with both
opcodes and with a configuration packet, and a memory test request can meet
any state of that traffic. The sizes are given in the following table.

======================== ===========================================
Item                     Size
======================== ===========================================
Contexts                 2
Counters                 1
Opcodes                  fetch-add and XOR
Values                   2 bits, operands 1 and 3
Beats in a run           4, each an event or a configuration packet
Table                    2 ways
Retire queue             2 entries
Updates in flight        2
Emit queue               2 entries
Builder                  1 stage for read data
Memory test requests     any number, one at a time
======================== ===========================================

Operand 0 is left out because it is the identity of both opcodes, and 2 is
left out because add and XOR give the same result with it in two bits.

3 Pipeline model
================

3.1 Operation
-------------

One rule is one core_clk cycle, and every stage works from the state at the
start of the cycle. The steps of a cycle are these:

1. S2 looks up its event in both ways and in S3, then hits, closes or
   allocates. The event in S3 is compared by counter and opcode, and a match
   sets the bypass.
2. S3 writes the slot from the bypassed last result or from the slot that S2
   read one cycle earlier.
3. The scheduler issues the oldest retire-queue entry that forwards or whose
   bank is not written back in this cycle, if the emit queue has a free slot
   for every update in the bank pipeline and the new one.
4. The update issued four cycles earlier writes back, unless a newer update
   of its counter is in the bank pipeline, and sends its base to the emit
   queue.
5. The builder returns one response of the head of the emit queue, or holds.
6. An entry closed in this cycle enters the retire queue with the slot that
   S3 wrote in the same cycle, and its way takes the new allocation.

Each cycle the environment chooses an event, a configuration packet or no
beat, whether the builder drains, and whether one open way closes by age.
The host can therefore stall for any number of cycles, and every age
threshold is covered.

3.2 Size
--------

The sizes are chosen so that two counters meet in one bank and a third
counter runs in another. They are given in the following table.

======================== ===========================================
Item                     Size
======================== ===========================================
Contexts                 1
Counters                 3 (0 and 1 in bank 0, 2 in bank 1)
Opcodes                  fetch-add and XOR
Values                   2 bits, operand 1
Beats in a run           4, each an event or a configuration packet
Table                    1 set of 2 ways, least recently used victim
Retire queue             2 entries
Bank pipeline            4 stages, read at E and write-back at E + 4
Emit queue               3 entries
Pass limit               2
======================== ===========================================

With three emit slots the credit limits the bank pipeline (the check fails
without the credit), and up to three updates can be in flight. With four
slots and four beats the credit never binds, and with two at most two
updates are in flight.

4 Properties
============

The properties are checked in every reachable state, or at the step where
they apply. They are listed below.

=================== ===================================================== ==========
Property            Check                                                 Models
=================== ===================================================== ==========
Ownership           at most one open entry per context and counter, a     both
                    close only of an open entry, a slot write only to an
                    entry that holds it
Data at retirement  the base equals the reference counter just before     both
                    the entry, and op(base, slot) equals the reference
                    after applying each record in order
Data at egress      every value equals the reference counter just before  both
                    that event's update, in retirement order
Final counter       equals the fold of every update in retirement order,  both
                    rebuilt from the beat history
No lost update      a counter with no update in the bank pipeline holds   pipeline
                    its reference value
Arrival order       records of one context and counter retire and leave   both
                    in arrival order
Retirement order    responses of one counter leave in retirement order    both
Acknowledgement     leaves after every earlier response and before        both
                    every later one
Exactly once        one response per beat                                 both
Credit              emit queue plus bank pipeline never exceed the emit   both
                    queue depth
Bank port           no bank read in the cycle of a write-back to that     pipeline
                    bank
Starvation          an entry passed over in at most 2 cycles that had an  pipeline
                    emit credit
Closed ingress      the test holds the memories only while its request    message
                    stands, so no beat arrives during the test
Memory access       no log write, log read, use of log read data, bank    message
                    read or write-back while the test holds the memories
Drained test        while the test holds the memories, no beat is in the  message
                    front end or waits for S3, the table, the queues and
                    the bank pipeline are empty, and every beat has been
                    answered
Builder idle        no read data in the builder's stage while the test    message
                    holds the memories
Counter at the test equals the fold of every update, rebuilt from the     message
                    beat history, when the test starts
Deadlock            no state whose every step leaves it unchanged         both
                    (Rumur stuttering check)
Liveness            from every state, some continuation answers every     both
                    beat
Drain               from every state, a memory test request that is       message
                    never withdrawn reaches its test
=================== ===================================================== ==========

A finished run starts again from reset, so that the end state is not taken
for a deadlock.

5 Results
=========

Both models were run with Rumur v2025.02.02 on 4 threads, through
model/murphi/run.sh. The results are given in the following table.

================ ======= ============ =========== ============ ======== ==========
Model            Beats   State bits   States      Rules fired  Time     Result
================ ======= ============ =========== ============ ======== ==========
Message model    4       447          7,609,027   28,242,428   198 s    no error
Pipeline model   4       558          2,980,178   8,628,141    127 s    no error
================ ======= ============ =========== ============ ======== ==========

The whole script took 5 min 54 s of wall time, compilation included. Most of
each time is the liveness proof, which Rumur runs on one thread. Without it
the message model takes 34 s and the pipeline model 31 s.

The first message model with the memory test had the ways as a plain range
and took an emit entry and read its first record in two steps. It reached
18,498,971 states and took 377 s, beyond the limit of five minutes. The
symmetry of ways and the single step of section 2.1 brought it to the
figures above.

Neither model gave a counterexample for the design as specified. To show
that each check can fail, one rule at a time was removed from a copy of a
model, and every such copy failed. The results are listed below.

=========================================== =========== ============================================= =========
Rule removed                                Model       First failure                                 States
=========================================== =========== ============================================= =========
Closed entries leave in closing order       message     responses of one context out of arrival       2,430
                                                        order
Closed entry waits for its slot write       message     retire reads a slot never written             40
Closed entry takes no hit                   message     close of an entry that is not open            263
Barrier waits for the counter store         message     acknowledgement overtakes an earlier response 9,786
Emit credit                                 message     emit credit invariant                         140,799
Test waits for the builder's stage          message     builder idle invariant                        103
S3 bypass                                   pipeline    S2 reads the slot of an entry not yet written 97
Forwarding                                  pipeline    base is not the counter before this update    8,592
Aged entry is not hit in the same cycle     pipeline    slot write to a free way                      1,597
Emit credit                                 pipeline    emit credit invariant                         3,301
No read in the cycle of a write-back        pipeline    bank read in the cycle of its write-back      36,020
Cancel only a superseded write-back         pipeline    bank does not hold the reference              7,455
Write-back cancellation                     pipeline    retire-queue entry starved (3 cycles)         40,143
Barrier waits for the bank pipeline         pipeline    acknowledgement overtakes an earlier response 5,133
=========================================== =========== ============================================= =========

The copies of the message model were run without the liveness property,
which does not change the safety checks, except the copy without the
builder's stage in the drain condition, which kept it. The last column
gives the states explored up to the first failure, which varies a little
from run to run on 4 threads. The rows of the pipeline model come from its
earlier runs and were not repeated.

The trace of the builder's failure is short. One XOR event of context 1
arrives, and a request that is never withdrawn is raised. The event's entry
closes by age, retires and writes back, and the builder takes the entry and
reads its only record. The log is then free while the stage still holds the
read data, and the test starts. With the builder idle invariant and the
answered-beat check also removed, the same copy stops at the builder's use
of the log's read data during the test (9,508 states), this time after a
configuration packet whose acknowledgement was read just before the request.

The starvation bound was found by lowering it. With both fixes an entry that
has an emit credit is passed over in at most 2 cycles, and without
write-back cancellation in at most 3. The pass limit made no difference at
this size, because the model with and without it reaches the same 2,980,178
states. With cancellation, two counters in one bank cannot keep that bank
written in consecutive cycles, since each newer update of one counter
cancels the older write-back. An oldest entry is then passed over at most
once before its bank is free. The pass limit only acts when three or more
counters of one bank write back in consecutive cycles, which needs a larger
model than five minutes allow (5 beats took 575 s with two counters per
bank). This was argued and not model-checked.

6 What the models leave out
===========================

The message model leaves out the following:

- more than one counter, sets and the hash,
- refused events, opcode enables and the bank map,
- log capacity, the free list and s_axis_tready,
- the egress FIFO, the host clock and resets,
- the timing of the bank pipeline, which is reduced to two updates written
  back in issue order,
- the synchronizer of mbist_en and the delay until s_axis_tready falls,
  because the request closes the ingress at once, so the terms of the start
  condition on accept_enable and s_axis_tready are not model-checked,
- the March C- sequence, failing runs, a withdrawal during a run and the
  counter sweep after a core reset,
- the builder's response register, which is merged with its stage, and the
  cycle between taking an emit entry and reading its first record.

The pipeline model leaves out the following:

- more than one context, and operands other than 1,
- S0, S1, the hash and more than one set,
- refused events, opcode enables and the bank map (a configuration packet
  is only a barrier with an acknowledgement),
- log capacity, the free list and s_axis_tready,
- the record walk timing of E0 to E2, the egress FIFO and resets,
- the split of R1 to R3, since base and result are formed at issue,
- the specified depths of the retire queue (12) and the emit queue, and the
  32-cycle age, which is replaced by a close at any cycle,
- three counters of one bank, which the pass limit needs (section 5).

7 Decisions
===========

Writing the models needed these rules, which the specification did not
state:

1. Closed entries enter the retire queue in the order in which they were
   closed. At most one entry closes in a cycle, and it enters at the end of
   that cycle. Without this, a newer entry of a context and counter can
   retire before an older one.
2. A close needs a free retire-queue slot counted at the start of the cycle.
   An issue in the same cycle does not free one. S2 stalls when the event
   needs the close (another opcode or a victim). An age close that finds no
   slot is deferred, and the entry keeps taking hits.
3. When an event needs a close, an age close waits for a later cycle. The
   barrier closes one entry a cycle.
4. The new entry takes the way of the entry closed in the same cycle. This
   holds for another opcode, for a victim, and for an entry that ages in the
   cycle in which S2 would hit it. That event then allocates without a
   bypass.
5. The bypass compares the tag and opcode of the event in S3 with those of
   the event in S2. The model confirms that a match always names the way
   that S2 hits.
6. The forwarding source is the newest update of the counter in the bank
   pipeline, including the one in its write-back cycle. A forwarded issue
   needs no bank read, so a write-back to its bank in that cycle does not
   block it.
7. A write-back is cancelled when a newer update of its counter is in the
   bank pipeline (issued one to three cycles later). An issue in the
   write-back cycle itself does not cancel it. A cancelled write-back does
   not occupy the bank port, and its base still goes to the emit queue.
8. The emit credit is counted at the start of the cycle as emit-queue
   entries plus updates in the four bank stages plus the new issue. A slot
   that the builder frees in the same cycle is not counted. An emit-queue
   entry is freed when its last record has been returned.
9. A pass is counted only in a cycle in which another entry issues and the
   oldest does not. Once the limit is reached, no other entry issues to that
   bank, forwarded issues included.
10. The barrier also waits for the S3 write and for a free emit-queue slot
    before it applies. The acknowledgement is then the only entry pushed in
    that cycle.
11. The base goes to the emit queue in the write-back cycle (E + 4).
12. A record is freed when its read is issued, so a free log does not mean
    that the builder is done. The memory test also waits until the builder
    holds no read data and its last response is in the egress FIFO.
    Otherwise the test takes the log's read port while the builder still
    needs its last read data (section 5).
13. Every entry of the table, the retire queue, the bank pipeline and the
    emit queue holds at least one record, and an acknowledgement holds its
    own. A free log with no beat ahead of S3 therefore means that those
    units are empty, and the model confirms it.
14. A withdrawal before the test reopens the ingress and starts no test. The
    drain then goes on as normal traffic.

8 Testbench cases
=================

Each failure of section 5 gives one testbench case. Counters 0 and 8 share
a bank under the reset map, and counter 1 is in another, as model counters
0, 1 and 2. Every counter starts at zero, a probe is a fetch-add of 0 sent
after 20 idle cycles, and values are in 64 bits. Where contexts meet on one
counter, the expected values are those of retirement in arrival order, and
any other order must match the egress-order replay of Katun-AOE Interface
and Programming Model, section 6. The cases are listed below.

======= ============================================= ================================================
Case    Beats                                         Expected responses
======= ============================================= ================================================
PM-1    context 0, counter 0: XOR 1, XOR 1; 40 idle   context 0 in arrival order; 0, 1, 0, 1 in arrival
        cycles; context 1 ADD 1; context 0 ADD 1;     order; probe 2
        m_axis_tready low from the first beat to 100
        cycles after the last
PM-2    context 0, counter 0: ADD 1 in 40             0 to 39 in order; probe 40
        consecutive cycles
PM-3    context 0, counter 0: XOR 3, then ADD 1 in    0, 3; probe 4
        the next cycle
PM-4    context 1, counter 0: ADD 1, then a hash-seed event 0 before the acknowledgement; probe 1
        packet in the next cycle
PM-5    m_axis_tready low; counter 8 XOR 1; counter 0 counter 8: 0; counter 0: 0, 1, 0; each once
        ADD 1, XOR 1, ADD 1 back to back; tready      after tready rises; probes 1 and 1
        high after 200 cycles
PM-6    counter 0: ADD 1, ADD 2, ADD 4 back to back   0, 1, 3; probe 7
PM-7    counter 0: ADD 5, XOR 3, ADD 5 back to back   0, 5, 6; probe 11
PM-8    counter 8: XOR 1 in 40 consecutive cycles     0, 1, 0, 1 and so on; probe 0
PM-9    counter 8 XOR 1, then 0 to 6 idle cycles,     counter 8: 0; counter 0: 0; probes 1 and 1, at
        then counter 0 ADD 1 (one run per gap)        every gap
PM-10   counter 0: ADD 1, XOR 2, then 10 idle         0, 1; probe 3; counter 8 probe 0
        cycles
PM-11   counter 8 ADD 1; counter 0 ADD 1, XOR 1,      counter 8: 0 within the response bound;
        ADD 1 back to back                            counter 0: 0, 1, 0; probes 1 and 1
PM-12   counter 0 ADD 1, then a hash-seed packet      event 0 before the acknowledgement; probe 1
        in the next cycle, with m_axis_tready low for
        50 cycles
PM-13   m_axis_tready low; counter 0: ADD 1 in N      0 to N - 1 in order, each once; the run starts
        consecutive cycles (one run for each N from   one cycle after the last response enters the
        16 to 20); mbist_en high 100 cycles after     egress FIFO; probe 0 after mbist_en falls
        the last; tready high 300 cycles later
======= ============================================= ================================================

The cases come from these failures: PM-1 from closing order, PM-2 from the
slot write, PM-3 from the closed entry, PM-4 and PM-12 from the two barrier
failures, PM-5 from both emit credit failures, PM-6 from the bypass, PM-7
from forwarding, PM-8 from the aged entry, PM-9 from the bank port, PM-10
from cancellation of a write-back that is not superseded, PM-11 from the
missing cancellation, and PM-13 from the builder's stage. In PM-13 the host
stall holds the walk of the one entry with its last read data in the stage,
and the sweep of N makes the log empty at that moment in one of the runs.
The timing that made each failure in the model (an age close in a given
cycle, say) cannot be forced at the ports, so PM-1, PM-2, PM-8 and PM-9 use
long runs or sweeps to reach it.

9 Egress reset model
====================

The egress reset model holds a FIFO of two words with 2-bit pointers, the
core's two-flop copy of host_rst_n, the host's three-stage reset chain and
the handshake flags, each behind a synchronizer that may take one extra
edge. Either clock may stop for any time, either reset pin may pulse at any
moment, and m_axis_tready changes freely. Every written word carries a
serial number, and a word is owed when it is written while both reset pins
are high and the core's copy shows the host out of reset. The model checks
that an owed word is delivered before any later reset, that no word is
delivered twice or after it was discarded, that no side acts on a pointer
captured while it jumps to zero, that m_axis_tvalid is low while the host
reset is applied, and that the handshake always returns to live once no
reset pin falls. It assumes the rule of Katun-AOE Interface and Programming
Model, section 8, that both clocks run while the core sees both resets at
once. With the rule of release 1.2, in which a host reset restarts the FIFO,
the model fails on an owed word that is discarded.

10 Running
==========

``make model`` runs model/murphi/run.sh. It generates and compiles the
checkers in build/murphi with ``cc -O2 -mcx16``, runs each for at most
300 s, and prints one line per model with its result and state count. It
exits with 0 only if every model reports no error. A failed generation or
compilation, an error, a deadlock, a failed liveness proof, a time-out or a
missing result line is a failure. The model checks run outside CI.
