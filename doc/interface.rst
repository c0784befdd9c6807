.. ----------------------------------------------------------------------------
.. interface.rst  Katun-AOE ports, beats, registers and ordering
.. ----------------------------------------------------------------------------

=========================================
Katun-AOE Interface and Programming Model
=========================================

1 Overview
==========

Katun-AOE receives atomic events on a 128-bit AXI4-Stream on core_clk and
returns one 128-bit response per accepted beat on a second AXI4-Stream on
host_clk. Each event names a context, a counter and an opcode, and carries a
64-bit operand. The block holds 2,048 counters of 64 bits. An event's response
carries the value of its counter just before that event's own update.
Configuration packets travel on the same stream as events.

Sustained throughput is one accepted beat and one response per core_clk cycle
while the host accepts every response, as long as no counter bank is asked
for more than one access per cycle. That holds for traffic spread over the
banks, for events that merge in the table, and for repeated updates of one
counter, which are forwarded without a bank read. Updates of different
counters in one bank each need a read and a write of that bank, so traffic
that keeps hitting one bank with different counters runs at about half a beat
per cycle.

2 Ports
=======

The ports are listed in the following table. Every input is sampled on the
rising edge of the clock named in the table.

============== ===== ===== ========= ================================================
Port           Dir   Width Clock     Function
============== ===== ===== ========= ================================================
core_clk       in    1     --        Core clock, 850 MHz
host_clk       in    1     --        Host clock, 1 GHz, asynchronous to core_clk
core_rst_n     in    1     async     Core domain reset, active low
host_rst_n     in    1     async     Host domain reset, active low
s_axis_tdata   in    128   core_clk  Ingress beat (event or configuration packet)
s_axis_tvalid  in    1     core_clk  Ingress beat valid
s_axis_tready  out   1     core_clk  Ingress ready, driven from a register
m_axis_tdata   out   128   host_clk  Egress response, driven from a register
m_axis_tvalid  out   1     host_clk  Egress response valid, driven from a register
m_axis_tready  in    1     host_clk  Egress ready
test_mode      in    1     static    Scan test mode; bypasses the reset synchronizers
scan_en        in    1     static    Scan shift enable
scan_in        in    16    --        Scan chain inputs
scan_out       out   16    --        Scan chain outputs (low until the chains are stitched)
mbist_en       in    1     async     Memory BIST run request, synchronized on core_clk
mbist_done     out   1     core_clk  Memory BIST finished
mbist_fail     out   1     core_clk  Memory BIST found a mismatch
============== ===== ===== ========= ================================================

In functional use test_mode, scan_en and mbist_en are held low, and scan_in
is don't-care.

Both streams follow the AXI4-Stream handshake. A transfer takes place on a
rising clock edge at which tvalid and tready are both high. Once m_axis_tvalid
is asserted, m_axis_tdata is held and m_axis_tvalid stays high until the
transfer. The ingress side never depends on s_axis_tvalid to raise
s_axis_tready. TKEEP, TLAST, TID, TDEST and TUSER are not used.

3 Ingress beat format
=====================

Every ingress beat has the layout below. Bit 126 selects an event or a
configuration packet.

========== ============ ==================================================
Bits       Field        Event / configuration packet
========== ============ ==================================================
63:0       operand      Event operand / new register value
95:64      tag          Return tag, copied into the response
111:96     context      Context number, copied into the response
122:112    counter      Counter index 0 to 2047, copied into the response
125:123    opcode       Event opcode / register select, copied
126        kind         0 event, 1 configuration packet
127        reserved     Ignored
========== ============ ==================================================

The opcodes are given in the following table. Arithmetic is modulo 2^64.

====== ======== =============================================
Code   Name     New counter value
====== ======== =============================================
0      ADD      counter + operand (fetch-add)
1      SMAX     larger of counter and operand, as signed
2      UMAX     larger of counter and operand, as unsigned
3      AND      counter AND operand
4      OR       counter OR operand
5      XOR      counter XOR operand
6, 7   --       reserved, always refused
====== ======== =============================================

An event whose opcode is reserved or disabled is refused. A refused event
does not change any counter.

4 Egress beat format
====================

Every response has the layout below. Fields 95:64 to 125:123 are copies of
the ingress beat that produced the response.

========== ============ ==================================================
Bits       Field        Contents
========== ============ ==================================================
63:0       value        See the status table
95:64      tag          Copied from the beat
111:96     context      Copied from the beat
122:112    counter      Copied from the beat
125:123    opcode       Copied from the beat (register select for packets)
127:126    status       Outcome code
========== ============ ==================================================

The status codes and the value that goes with each are listed below.

====== ================ ===============================================
Code   Status           Value field
====== ================ ===============================================
0      DONE             Counter value just before this event's update
1      REFUSED          0
2      CONFIG_APPLIED   0
3      CONFIG_REJECTED  0
====== ================ ===============================================

5 Configuration registers
=========================

A configuration packet writes one register, chosen by its register select
field. The registers and their reset values are listed in this table.

====== ============= ======== ============ ===========================================
Select Register      Bits     Reset value  Function
====== ============= ======== ============ ===========================================
0      HASH_SEED     15:0     0x0000       Seed of the table's set hash
1      OPCODE_ENABLE 5:0      0x3F         Bit n enables opcode n
2      BANK_MAP      23:0     0xFAC688     Field i (bits 3i+2:3i) is the bank of
                                           counters whose index ends in i
3 to 7 --            --       --           Rejected
====== ============= ======== ============ ===========================================

Operand bits above a register's width are ignored. A BANK_MAP value in which
two fields are equal is not a permutation. It is rejected and the map keeps
its old value. A rejected packet changes no register. The reset value of
BANK_MAP is the identity map.

Counter c is stored in bank BANK_MAP[c[2:0]] at row c[10:3]. When the map
changes, values stay in their physical rows, so after a remap a counter reads
whatever the new bank holds at its row.

The table set of an event is computed from its context, counter and the
seed. With x = context XOR HASH_SEED and the 27-bit word y = {x, counter},
the set is the XOR of the nine 3-bit slices y[2:0], y[5:3], and so on up to
y[26:24]. The seed XORs the same 3-bit value into the set of every event, so
it renumbers the sets but never changes which events share one, nor any
result.

6 Ordering and contention
=========================

Responses are not returned in arrival order in general. The rules below
give the outcome, or state that the order is free, wherever requests meet on
one counter, table entry, bank or queue.

============================================== ==============================================
Case                                           Outcome
============================================== ==============================================
One context, one counter, any opcodes          Updates take effect in arrival order, and
                                               responses leave in arrival order
Several contexts, one counter                  Updates take effect in some order, and the
                                               responses of that counter leave in exactly
                                               that order
Different counters, same bank or not           Order between them is free
Same context and counter merged in one entry   As if applied one by one in arrival order
Refused event                                  Value 0, leaves in any order relative to the
                                               responses of other events (the configuration
                                               rule below still holds)
Configuration packet                           Waits until every earlier event has updated
                                               its counter, then takes effect. Its response
                                               leaves after the response of every earlier
                                               beat and before the response of every later
                                               beat. Later beats see the new configuration
============================================== ==============================================

A checker can therefore keep one value per counter and walk the responses in
egress order. For each DONE response of counter c, the value field must equal
the checker's value for c, after which the checker applies the event's
opcode and operand.

While the host accepts every response and no reset is asserted, each event's
response is offered within 512 core_clk cycles of its acceptance, whatever
traffic other counters carry, including a counter in the same bank that is
updated every cycle.

7 Flow control
==============

s_axis_tready is low while the core domain is in reset, for the counter
sweep that follows a core reset (section 8.1), from a memory-test request
until mbist_en falls (section 9), and whenever the block cannot take another beat. It falls one
cycle before the core logic enters reset, so no beat is accepted at the edge
where reset takes effect.

An idle block is ready. s_axis_tready is high after 64 consecutive core_clk
cycles in which both clocks run, no beat is offered, every accepted beat has
had its response, m_axis_tready is high, and no reset, counter sweep or
memory test is in progress.

When the host holds m_axis_tready low, responses collect in the egress FIFO
and the queues in front of it, and s_axis_tready falls once they are full.
At most 1,024 beats are accepted while m_axis_tready stays low, counted
from the fall of m_axis_tready or from the rise of host_rst_n, whichever is
later. Every
accepted beat still gets exactly one response, and traffic resumes when the
host accepts again. No response is dropped for backpressure.

8 Resets
========

Each reset input is asynchronous and active low. It is synchronized to its
own clock, and its domain enters and leaves reset on that clock, so each
reset takes effect only while its clock runs. Both resets are asserted
together at power-up, with both clocks running for at least 16 cycles of
each clock. core_clk may also stop and start again at any time, and the
block resumes where it stopped. Whenever the core sees both resets at once, as
at power-up, both clocks must run for at least 16 cycles of each before
either reset is released.

An output low or high from edge N is sampled at that level at edge N. One
that rises or falls at edge N, or N cycles after an input, changes at that
edge and is sampled at its new level from edge N + 1.

The registered outputs show a reset within a few edges of its own clock.
Counting the rising edges at which the reset input is sampled low,
s_axis_tready is low from the fourth edge of core_clk, and the other
outputs of the domain (m_axis_tvalid for the host, mbist_done and
mbist_fail for the core) show reset from the fifth. With test_mode high the
reset inputs act directly, and s_axis_tready and m_axis_tvalid are low from
the second edge.

8.1 Core reset alone
--------------------

A core reset clears the in-flight table, the retire and emit queues, the
response log and the configuration registers (to their reset values), and
drops the responses of every event that is still inside the block. It then
writes zero to all 2,048 counters, two banks at a time, in 1,024 core_clk
cycles. s_axis_tready stays low until that sweep has ended, and it rises
between 1,024 and 1,088 core_clk cycles after core_rst_n rises.

A response already offered on m_axis_tdata stays offered until it is
accepted. Responses already in the egress FIFO may still be delivered, but
each is delivered at most once, and the delivered responses are a prefix of
the egress order that the block would have had without the reset. A response
of an event accepted before the reset is never offered after a response of an
event accepted after it.

Every event accepted after a core reset gets exactly one response. If
host_clk is stopped, the response waits, and s_axis_tready falls once the
queues are full. It is delivered when host_clk runs again.

8.2 Host reset alone
--------------------

A host reset holds m_axis_tvalid low. While the core sees the host domain in
reset, it keeps accepting and executing events and discards their
responses, so the ingress never waits on a host reset while host_clk runs,
and it empties the egress FIFO. Counters keep every update, including those
whose responses were discarded.

After host_rst_n rises, responses are delivered again once the FIFO's reset
handshake has completed, which takes a few cycles of each clock. No response
is delivered twice, and every delivered response is correct. Every event
accepted from the fourth rising edge of core_clk after host_rst_n rises gets
its response, whatever the width of the reset and the rate of host_clk. If
host_clk is stopped, the response waits, and s_axis_tready falls once the
queues are full. A response that was offered and not accepted when the reset
took effect is either offered again afterwards or lost with the FIFO. The
response of any event accepted before that edge, also before host_rst_n
fell, may be lost.

9 Memory BIST
=============

A rising mbist_en requests a March C- test of all ten memories, two counter
banks at a time, with both log memories tested alongside the first pair.
From release 1.3 on, mbist_en may rise at any time, also under traffic.
It must stay high until mbist_done rises or a core reset is applied.

9.1 Request and drain
---------------------

mbist_en is synchronized on core_clk. Counting the rising edges of core_clk
at which mbist_en is high, mbist_done and mbist_fail fall at the third, and
s_axis_tready is low from the sixth. No beat is accepted from that edge
on. A beat that is offered in the cycle in which s_axis_tready falls is not
accepted and stays offered, as the stream protocol requires.

Every beat accepted before s_axis_tready fell is processed as usual: merged,
retired, applied to its counter and answered on the egress stream, exactly
once and with the value it would have had without the request. A
configuration packet among them takes effect and is acknowledged before the
run.

The run starts at the first rising edge of core_clk after a cycle in which
all of the following held:

- the synchronized mbist_en is high, and s_axis_tready is low;
- no accepted beat is in the front end, the in-flight table, the combiner,
  the counter store or the retire queue;
- every record of the response log is free, and the response builder has
  written its last response into the egress FIFO.

With no beat in flight at the request, the run starts at the sixth edge,
together with the fall of s_axis_tready. If s_axis_tready is low at the
fourth and the fifth edge with nothing in flight, as during the counter
sweep after a core reset, the run starts at the fourth edge. Otherwise it starts one cycle after the last
response of the drain has entered the egress FIFO, and never before the
sixth edge. Edges are counted from the first edge at which mbist_en is high,
as edge one, and the cycle counts below are counted the same way. The last response of the drain need not be the one
to the last accepted beat, since a refused beat can overtake merged events
(section 6). That response reaches m_axis_tdata only after the run has
started, so a host that has received the responses to all of its beats
knows that the run is under way. If the host holds m_axis_tready low, the
drain waits until the FIFO has room for the remaining responses. While the
host keeps m_axis_tready high, the drain ends within the response latency
bound of section 6.

9.2 Run and result
------------------

mbist_done rises when the run ends, 10,242 core_clk cycles after the run
starts, so 10,248 cycles after mbist_en rises on an idle block. mbist_fail
is high with it if any read returned an unexpected value. Both stay
unchanged until the next request, and both are low after a core reset.
March C- ends by reading zeros, so a passing run leaves every counter at
zero. After mbist_en falls, s_axis_tready rises again and the block takes
traffic without a reset, with its configuration registers as they were.
After a failing run the counter values are undefined, and a core reset must
be applied before traffic.

9.3 Events during a request
---------------------------

The table gives the outcome of events that meet a request.

===================================== ==================================================
Event                                 Outcome
===================================== ==================================================
mbist_en falls before mbist_done      Not allowed. A run may have started in the
rises                                 cycles before the fall, since the synchronizer
                                      still shows mbist_en high, and March C- writes
                                      from its first cycle. The counter values are then
                                      undefined, and a core reset must be applied
                                      before traffic. The responses to beats accepted
                                      before the request are still delivered.
Core reset during the drain           Beats still inside the block are dropped as for
                                      any core reset (section 8.1). If mbist_en is
                                      still high, the request is seen again as
                                      described below.
Host reset during the drain           The responses that reach the FIFO while the host
                                      domain is in reset are discarded (section 8.2).
                                      The drain completes, once the FIFO reset
                                      handshake has ended if host_rst_n rose before,
                                      and the run starts.
Configuration packet in flight        Applied and acknowledged before the run.
===================================== ==================================================

A core reset ends a run in progress, even when core_rst_n is sampled low at
a single rising edge of core_clk. The core sees mbist_en through a
synchronizer that the core reset clears, so after the reset only the level
of mbist_en from the first edge with the core domain out of reset counts.
With test_mode low this is the fourth rising edge at which core_rst_n is
sampled high. If mbist_en is high at that edge, a new run is requested as if
mbist_en had risen there. Counting that edge as the first, the run starts
at the fourth, without a drain, because nothing is in flight after a core
reset and s_axis_tready is already low, and mbist_done rises 10,246 cycles
after the first. That is two
cycles sooner than after a rising mbist_en on an idle block, where the run
waits for s_axis_tready to fall. The run takes place during the counter
sweep of section 8.1, as in release 1.2: the test takes the banks, and the
sweep's writes give way to it. s_axis_tready stays low from the reset until
mbist_en has fallen after the run. If mbist_en is low at that edge, no run starts, whatever its level
during the reset.

Releases 1.2 and earlier take the memories as soon as the request is seen,
and mbist_done rises 10,245 cycles after mbist_en. There mbist_en must only
be raised with no beat in flight and the egress stream idle.

10 Scan
=======

The block contains sixteen scan chains, fifteen on core_clk and one on
host_clk. With test_mode and scan_en high, scan_in[n] shifts into chain n and
scan_out[n] shows its last flip-flop. Scan flip-flops in ASAP7 have an
inverting output, so a chain may invert the shifted data, and the
chain's polarity is given with the netlist. The reset synchronizers are
bypassed while test_mode is high, so the reset inputs act directly.
