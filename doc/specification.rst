.. ----------------------------------------------------------------------------
.. specification.rst  Katun-AOE block specification and physical plan
.. ----------------------------------------------------------------------------

=======================
Katun-AOE Specification
=======================

1 Design
========

Katun-AOE is the atomic read-modify-write coalescing engine of the DPU's
hot-counter path. It takes one atomic event per core cycle from the
match-action pipeline, merges events that hit a pending update of the same
context and counter, applies each pending update to its counter with a single
bank read-modify-write, and returns one response per event to the host DMA
engine. The DPU hashes its counter space into four slices and places one copy
of the block per slice. This specification covers one copy.

The block is one level, ``katun_aoe``, hardened flat in ASAP7 at 850 MHz with
no partitions. Its ports, beat formats, registers, ordering rules, resets,
memory BIST and scan are specified in Katun-AOE Interface and Programming
Model, and are not repeated here. This specification gives the
implementation behind them.

The main figures are listed below. Values marked as planning estimates were
set before synthesis, and each is replaced by the measured value at RTL
freeze.

=============================== ============================== ===================
Figure                          Value                          Source
=============================== ============================== ===================
Core clock                      850 MHz (1.176 ns)             requirement
Host clock                      1 GHz, asynchronous to core    requirement
Throughput                      1 event and 1 response a cycle requirement
Counters                        2,048 of 64 bits               requirement
Counter banks                   8 of 256 x 64, single port     requirement
Response log                    128 records of 128 bits        requirement
In-flight table                 8 sets x 5 ways (40 entries)   section 3.11
Cells, flow synthesis           47,365                         section 3.11
Cell area after placement       7,745 um2                      run 04
Outline                         329.0 x 72.9 um                run 04
=============================== ============================== ===================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two functional clocks are asynchronous to each other, and every signal
between them passes one of the crossings of section 8.3. The clocks and the
time left after setup uncertainty are given in the following table.

=========== ======== ============= ============== ======================================
Clock       Period   Setup / hold  After setup    Registers
                     uncertainty   uncertainty
=========== ======== ============= ============== ======================================
core_clk    1,176 ps 35 / 8 ps     1,141 ps       everything but the egress read side
host_clk    1,000 ps 30 / 8 ps     970 ps         FIFO read pointer, its synchronizers,
                                                  handshake flags, host output register
shift       10 ns    35 / 8 ps     9,965 ps       both clocks, scan shift at 100 MHz
=========== ======== ============= ============== ======================================

core_clk enters at the centre of the north edge and host_clk at the centre of
the south edge. Each macro's clock is gated by its own access enable through
the ``clock_gate`` wrapper (section 4.3).

2.2 Resets
----------

Both reset inputs are asynchronous and active low. Each enters a
``reset_sync`` wrapper on its own clock. Two synchronizing stages give the
early tap, and one more stage gives the domain reset, so the domain reset
asserts and releases on the domain's clock one cycle after the early tap.
Every flop uses the domain reset as a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. A reset therefore takes effect only while its
clock runs.

The early tap of the core reset forces the registered s_axis_tready low. The
register is already low at the edge at which the core logic first sees its
reset, so no beat is accepted into a block that is being cleared.

The core also keeps its own copy of host_rst_n, taken through a ``sync_2ff``
on core_clk. This copy is the only thing that tells the core that the host
domain is in reset, and the write side of the egress FIFO discards responses
only while it shows reset (section 2.3).

With test_mode high, each ``reset_sync`` passes its reset input straight to
its domain, so that scan capture can reset the logic from the pin.

What a reset of one domain alone does at the ports is given in Katun-AOE
Interface and Programming Model, section 8. Inside the block, a core reset
clears the table, the queues, the log state and the configuration, and then
starts the counter sweep. The sweep writes zero to two banks at a time, one
row of each per cycle, so the 2,048 counters take 8 x 256 / 2 = 1,024 cycles.
Section 6.5 gives the reason for two banks rather than eight.

2.3 Egress FIFO reset handshake
-------------------------------

The egress FIFO holds 16 words of 128 bits in flops written on core_clk, with
5-bit Gray-coded write and read pointers. A word that has been loaded into
the host output register stays offered until it is accepted, whatever the
core domain does. The FIFO is emptied only by its write side, when the core
sees a reset: its own, or the host's through its copy of host_rst_n. A
reset that only the host domain sees never restarts the FIFO. The flags
below carry each restart across, each through its own ``sync_2ff``.

=================== ============ ==============================================
Signal              Direction    Meaning
=================== ============ ==============================================
write_open          core to host high in the write states OPEN and LIVE
read_ack            host to core the host's answer to write_open, forced by no
                                 reset
write pointer       core to host 5-bit Gray count of written words
read pointer        host to core 5-bit Gray count of loaded words
host_rst_n          pin to core  the core's own copy, which decides discards
                                 and stops the write side
=================== ============ ==============================================

The write side has three states, listed below. Every condition on the host
is taken from a synchronized copy of read_ack. A reset means the core reset
or the core's copy of host_rst_n.

====== ========== ================================= =================================
State  write_open Write side                        Next state
====== ========== ================================= =================================
STOP   low        pointer and words frozen. Once    OPEN once read_ack is seen low
                  read_ack is seen low, the write   and no reset is seen
                  pointer is zeroed
OPEN   high       responses held                    LIVE when read_ack is seen high,
                                                    or STOP if a reset is seen then.
                                                    STOP when both resets are seen
LIVE   high       responses written while the FIFO  STOP when a reset is seen
                  is not full
====== ========== ================================= =================================

A reset leaves the write pointer and the words as they are. A request that
read_ack has not answered yet stays open through a reset. If it were
withdrawn, an answer already on its way could be taken for the answer to
the next request, and the host, having seen the withdrawal, would wait for
a zero write pointer that never comes. Only the two resets seen together
withdraw it, which gives the state a known value at power-up. This relies
on both clocks running while both resets are held, as at power-up (Katun-AOE
Interface and Programming Model, section 8), so that the host has dropped
read_ack before either reset is released.

The read side follows the flags as given below.

==================== ================================================================
Host condition       Read side
==================== ================================================================
host reset           m_axis_tvalid falls and loading stops. A word that was offered
                     and not accepted stays parked in the output register and is
                     offered again after the reset. No other flop is reset
write_open seen low  loading stops. Once no word is offered, the read pointer is
                     zeroed, read_ack falls and a parked word is dropped
going live           read_ack rises when write_open is seen high with read_ack low
                     and the copy of the write pointer reads zero
live                 the output register loads while write_open is seen high, the
                     host is out of reset, no word is parked and the read pointer
                     differs from the copy of the write pointer
==================== ================================================================

Each side waits for the other in the order below. Each step waits for a flag
that the other side changed in an earlier step, seen through a synchronizer.

==== ====== ====================================== ======================================
Step Side   Waits for                              Action
==== ====== ====================================== ======================================
1    core   a reset seen                           LIVE goes to STOP, write_open falls
2    host   write_open seen low, no word offered   read pointer zeroed, read_ack falls
3    core   read_ack seen low                      write pointer zeroed
4    core   read_ack seen low, no reset seen       STOP goes to OPEN, write_open rises
5    host   write_open seen high, zeroed write     read_ack rises
            pointer seen
6    core   read_ack seen high                     OPEN goes to LIVE, and responses are
                                                   written again
==== ====== ====================================== ======================================

In an RTL simulation outside the testbench (run 25), with both clocks at
their nominal rates, the write side was live again 8 core_clk cycles after
host_rst_n rose and 9 after core_rst_n rose. With host_clk at 50 ns it took
129 cycles.

The write side discards a response only while its copy of host_rst_n shows
the host in reset. In every other state but LIVE, and in LIVE while the FIFO
is full, a response is held, and the credits of section 3.7 stop the
pipeline behind it. That copy lags the pin, so a response that reaches the
FIFO within about 6 core_clk cycles after host_rst_n rises can still be
discarded. This is safe because every beat takes longer than that from
acceptance to the FIFO. Its log record alone is written five cycles after
acceptance, and the retire queue and the response builder follow
(section 3.1). Such a response therefore belongs to a beat accepted before
the release, whose response may be lost (Katun-AOE Interface and
Programming Model, section 8.2). A response written after the copy shows
the host out of reset can be discarded only by a later reset, because the
host domain's own reset stops nothing on the write side.

Every step waits for a flag that has crossed a synchronizer, so a restart
completes only while both clocks run. With host_clk stopped, the write side
waits in STOP or OPEN and the pipeline backpressures.

The order of the steps prevents a stale word. If the write pointer and the
open flag crossed independently, the host could see a zeroed write pointer,
its own read pointer still at 5 and an open FIFO in the same cycle, and
deliver an old word again. Assertions in the FIFO check that the host loads
only while live, that the read pointer is zero until read_ack is raised, and
that neither pointer passes the other.

The handshake is model-checked in Murphi (model/murphi/egress_reset.m) with
a FIFO of two words. Either clock can stop, either reset pin can pulse at any
time, and a synchronizer can take one extra edge to pass any change. The
model checks that no word written after the core's copy shows the host out
of reset is lost before a later reset, that no word is delivered twice or
after it was discarded, that m_axis_tvalid is low while the host reset is
applied, and that the handshake can always come back live with every owed
word delivered. Two resets seen together are held, in the model, until the
host has answered the stop.

2.4 Modes
---------

There are three timing modes, each with its own SDC. The values that each
mode holds by case analysis are listed below.

====== ============================ ==================================================
Mode   Clocks                       Held by case analysis
====== ============================ ==================================================
func   core_clk 1.176 ns,           test_mode 0, scan_en 0, mbist_en 0
       host_clk 1.0 ns
mbist  core_clk 1.176 ns,           test_mode 0, scan_en 0
       host_clk 1.0 ns
shift  core_clk and host_clk 10 ns  test_mode 1, scan_en 1, mbist_en 0
====== ============================ ==================================================

The core logic sees mbist_en only through a ``sync_2ff`` on core_clk, whose
synchronized copy alone drives the MBIST controller, the macro input
multiplexers and the clock-gate enables. Case analysis does not pass through
the synchronizer, so every path from the synchronized copy is timed in func
as well as in mbist. In mbist the pin is left free, so its path into the
synchronizer carries the crossing bound of section 8.3. The synchronized copy
may rise under traffic (Katun-AOE Interface and Programming Model, section
9), but the macro selects follow the active register of ``mbist_ctrl``, which
rises only once the core is empty (section 7.3), so they change only while
every macro is idle.

3 Pipeline and units
====================

3.1 Stages
----------

The main pipeline runs on core_clk at one stage a cycle. Its stages are
listed in order.

========= ================= ===================================================
Stage     Unit              Work
========= ================= ===================================================
S0        ingress           two-entry skid register, registered s_axis_tready
S1        front end         decode, opcode enable check, set hash, barrier
S2        in-flight table   read the set, compare tag and opcode in every way
                            and against the event in S3, hit or allocate,
                            choose a victim, close entries, update tags and
                            ages, read the hit way's slot
S3        combiner          A = bypass ? last result : slot,
                            slot = op(A, operand), log record with prefix A
R0 to R4  counter store     retire queue, bank read, base op slot total,
                            write back, base to the emit queue
E0 to E2  response builder  walk the records of one retired entry,
                            value = op(base, prefix), write the FIFO
H         egress            FIFO of 16 words, host output register
========= ================= ===================================================

On allocation the prefix A is the identity of the opcode (zero for ADD, UMAX,
OR and XOR, all ones for AND, 0x8000_0000_0000_0000 for SMAX), so
op(base, prefix) gives the counter value just before each event.

The internal latencies of the RTL are given below, counted in core_clk edges
from the edge at which a beat is accepted (A), at which S2 decides a close
(C), or at which the scheduler issues a retire (E).

====================================== ===================
Step                                   Edge
====================================== ===================
Beat in S1, S2 and S3                  A + 1, A + 2, A + 3
Log record written                     A + 5
Closed entry enters the retire queue   C + 1
Bank read                              E
Base enters the emit queue             E + 2
Bank write-back                        E + 4
====================================== ===================

Response latencies are counted in core_clk cycles from the edge that
accepts the beat to the first host_clk edge at which m_axis_tvalid shows
the response, in RTL simulation with host_clk at 1 GHz. With the host
always ready, a lone event is answered after 47 to 48 cycles, since its
entry closes by age after 32 cycles. The first event
of a stream of one tag at one event a cycle is answered about as late. The
stream's hits keep its entry open until it expires, and the next event of
the tag then closes it. Its response is therefore offered no earlier than 32
cycles after acceptance, and the testbench allows up to 64 (47 to 51 were
measured, depending on the way that the entry takes). A refused event
or a configuration packet on an idle block is answered after 14 to 15
cycles. The longest latency measured with the host always ready was 137 to
155 cycles, against the 512-cycle bound of Katun-AOE Interface and Programming
Model, section 6.

3.2 Units
---------

The RTL holds one module per file, with the file named after its module. The
modules are listed below.

=================== =========================================================
Module              Contents
=================== =========================================================
katun_aoe           top level, wiring only
ingress_skid        S0 skid register and s_axis_tready register
front_end           decode, configuration registers, set hash, barrier
inflight_table      tags, ages, slots, victim choice and closing
combiner            S3 bypass, merge and log record
atomic_alu          the one ALU for all six opcodes, used in S3, in the
                    counter store and in the response builder
response_log        two log macros, record links and free list
counter_store       retire queue, scheduler, eight bank wrappers, sweep
response_builder    emit queue and record walk
egress_fifo         asynchronous FIFO, reset handshake, host output register
mbist_ctrl          March C- controller
sram_bank           wrapper of one counter bank macro
sram_log            wrapper of one log macro
clock_gate          integrated clock gate with test enable
sync_2ff            two-flop synchronizer
reset_sync          reset synchronizer with early tap and test bypass
=================== =========================================================

3.3 Merge loop
--------------

The merge loop is the one-cycle path in S3. The flop holding the last result
feeds the bypass multiplexer, the 64-bit ALU and the slot write, and returns
to itself. The compare that decides the bypass is made in S2 against the
event then in S3, one cycle ahead, so S3 holds no compare. The wires from
the table across the strip come on top of the loop's estimate in section 8.1.
For this reason the combiner is placed in the centre section directly under
the ingress pins, with the table spread east and west along the south
band.

3.4 In-flight table and closing
-------------------------------

The table has eight sets of TABLE_WAYS ways. An entry holds a tag (context,
counter and opcode), an age and one pending 64-bit slot, and it links to its
log records. The set index is the hash given in Katun-AOE Interface and
Programming Model, section 5.

An entry is closed, with its slot total and its list of records, in any of
these cases:

- it is chosen as the victim of an allocation,
- an event of the same context and counter but another opcode arrives,
- it has expired by age,
- under allocation pressure, it is the first open entry in a cycle in which
  S2 allocates into a free way and no entry has expired,
- while the response builder runs short, it is the first entry at least 8
  cycles old outside S2's set in a cycle in which the close port is free
  (the feed close, below),
- a configuration barrier starts.

The decision is always taken in S2. A closed entry takes no further hits, so
an event of its tag that reaches S2 misses and allocates a new way without a
bypass. The closed entry enters the retire queue after the S3 write that it
already has in flight, and its way is then free. A hit with another opcode
thus closes the old entry and allocates the new one in the same cycle, with
no bubble.

At most one entry closes in a cycle. It passes through a one-entry close
register, which reads its slot and record links after the S3 write of the
closing cycle, and enters the retire queue at the next edge, so entries
retire in closing order. The age rules are as follows:

- An entry expires 32 cycles after its allocation. It then takes no more
  hits, and it closes in a cycle in which S2 needs no close of its own and
  the retire queue has a place to spare (section 3.7), in the order given
  below.
- An entry still open 128 cycles after its allocation is overdue. It closes
  ahead of everything else, and S2 stalls while any entry is overdue.
- The configuration barrier expires every entry at once, and they close one
  a cycle.

When several expired entries wait for a free close cycle, the one that
expired longest ago closes first, counted in steps of 32 cycles (expired for
64 cycles ahead of 32, 96 ahead of 64). Among entries of one step, and among
overdue entries, the one in the lowest set closes first, and within a set
the one in the lowest way. The age order matters when a new context arrives
in nearly every cycle. S2 then closes a victim in most cycles, and an
expired entry in a set that few events reach must wait for one of the
others, which entries of lower sets would otherwise always take.

Every entry takes one close cycle, however it closes. When nearly every
event allocates, S2's victims and the expired entries therefore need the
close port in every cycle between them. A cycle in which S2 allocates into a
free way while no entry has expired leaves the port idle, and that close is
missing later, when an expired entry in a set that few events reach becomes
overdue and S2 stalls for it. The table therefore counts allocation
pressure, and while the pressure is high such a cycle closes an entry early.
The count and its use are as follows:

- It rises by one for each event that S2 passes with a tag the table does
  not hold, and falls by eight for each hit, for each event that reopens the
  way of its tag and for each cycle without a beat in S2, within 0 to 127.
- At 64 or more, an allocation into a free way, with no entry expired or
  overdue, closes the open entry in the lowest set and way in the same
  cycle, within the credit of the age close (section 3.7).

Contexts that come back within the 32-cycle age hit before 64 allocations
have passed, so their entries stay open, and a stream in which more than one
event in nine finds its tag in the table keeps the count low. A gap of 16
cycles in the stream brings the count back to zero.

The overdue rule bounds the life of an expired entry when every cycle brings
a victim. With the pressure close, the six new-context patterns of the hot run
(section 9.2), in each of which S2 closes a victim of its own in most cycles,
run at one event a cycle at every table size of section 3.11.

The response builder reads one record a cycle, and a cycle in which it
reads nothing is never made up, since a record reaches the log in every
cycle of a sustained stream. A record in an open entry cannot be read until
its entry closes. When contexts come back while their entries are open, S2
needs fewer victims, so the closes come in bursts and the builder would run
dry between them, while the closed entries of the next burst pile up behind
it until S2 stalls on the retire credit. The feed close keeps the builder
supplied. Its conditions are as follows:

- The stream count rises by one for each cycle with a beat in S2 and falls
  by eight for each cycle without, within 0 to 31.
- The backlog is the number of closed entries in the close register, the
  retire queue, bank stages 1 to 3 and the emit queue (section 3.7).
- The builder runs short while the stream count is 16 or more and the
  backlog is below 12.
- In a cycle in which S2 needs no close of its own, no entry has expired or
  is overdue and the age close has credit, the first open entry in set and
  way order that is at least 8 cycles old and not in S2's set closes.

S2's own set is left out because its event may hit the entry in the same
cycle, so a tag that takes an event in every cycle also keeps its entry to
the full age. Entries younger than 8 cycles stay open for the contexts that
come back soon, and an idle block or a short burst keeps the closing order
and latency of the other rules. With the feed close, the seven mixed
patterns of the hot run, in which one beat in 4 to 9 repeats a recent
context and counter or updates a hot counter, also run at one event a cycle
at every table size of section 3.11.

A barrier ignores the age, so the open entries close in order of set. On an
otherwise idle block, entries in different sets whose counters lie in
different banks then issue, are built and leave in that order, because no
write-back holds one of them back.

3.5 Counter store
-----------------

Counter c is stored in bank BANK_MAP[c[2:0]] at row c[10:3]. The retire queue
holds 12 closed entries, 8 in slots that the scheduler sees and 4 in an
in-order spill queue behind them. The spill queue takes a closed entry only
while every slot is full or the spill queue is not empty, and a free slot
takes the oldest spilled entry ahead of a new one, so every spilled entry is
younger than every slotted entry. The scheduler issues at most one entry a
cycle, the oldest slotted entry whose bank is not written back in the issue
cycle, within the credits of section 3.7. The scheduler, its age matrix and
its pick multiplexer thus keep the size they have with eight places. A bank
read at edge E is written back at edge E + 4.
Read data and write data each cross the strip in a registered step of their
own, so each gets a full cycle for the wire. The read address does not. It
goes from the scheduler in the south band to the bank-side address register
in the issue cycle, which is an open timing risk (section 8.1).

Forwarding
  An update of the same bank and row issued one to four cycles earlier holds
  the newest value. The newest such update is forwarded as the base and the
  bank read is skipped. Updates of one counter can therefore issue on
  consecutive cycles, and the combine stage closes a one-cycle loop like the
  merge loop.

Write-back cancellation
  A write-back is cancelled when a newer update of the same counter, issued
  one to three cycles after it, has taken its result as base. An update four
  cycles back is already being written and lands before the newer one. Only
  the last update of a run of one counter writes its bank, so a hot counter
  does not occupy its bank's port every cycle.

Anti-starvation
  Each time another entry issues ahead of the oldest entry, a pass count of
  the oldest entry is incremented. After 4 passes, nothing else issues to
  that entry's bank until the oldest entry has issued. Its bank is then free
  after at most four cycles, when the write-backs already in flight have
  landed.

Without the last two rules an update can wait without limit behind a hot
counter of the same bank (counters 0 and 8 under the reset map). With
cancellation, two counters of one bank cannot keep that bank written on
consecutive cycles, so the pass limit acts only when three or more counters
of one bank write back on consecutive cycles. When two counters of one bank
are updated in turn on consecutive cycles, each update forwards from the
previous update of its own counter, two issues back, and cancels that
update's write-back. Until their run ends the bank is not written, and an
update of a third counter of that bank issues exactly as it would with the
two counters in another bank. The response bound of
Katun-AOE Interface and Programming Model, section 6 holds with both, and
the testbench measures it (section 9.2).

Each update of a counter that misses the forwarding window needs one read
and one write of its single-port bank. Traffic that takes different counters
of one bank in turn therefore runs at about half a beat per cycle, as the
interface states.

3.6 Response log and builder
----------------------------

A log record is allocated in S3 for every event, refused or not, and for
every configuration packet. Records are appended in arrival order and linked
by pointers held in flops beside the log, so an append is one macro write. A
refused event or the acknowledgement of a configuration packet writes one
record and goes to the emit queue without a bank access. The response
builder reads one record a cycle, back to back across entries, and rebuilds
each value as op(base, prefix).

3.7 Queues and credits
----------------------

The queues of the RTL and their sizes are listed below.

=================== ============ ==============================================
Queue               Entries      Holds
=================== ============ ==============================================
Skid register       2            ingress beats in S0
Close register      1            the entry closed in the previous cycle
Retire queue        12           closed entries waiting for issue, 8 in
                                 scheduler slots and 4 in an in-order spill
                                 queue (section 3.5)
Emit queue          8            retired entries with their base, until the
                                 read of their last record has been issued
Response log        128 records  one record per beat, links and free list in
                                 flops
Egress FIFO         16 words     responses crossing to host_clk
=================== ============ ==============================================

Every producer stops on a credit from its consumer, so nothing is dropped
under backpressure. The thresholds and the reason for each are given below.

================ ==================================== =====================================
Producer         Runs while                           Reason
================ ==================================== =====================================
s_axis_tready    free log records are at least the    the ready register follows the
                 beats past S0 plus 3, and no sweep   count two edges later, and the margin
                 or memory test runs                  covers the beats accepted meanwhile
S2               retire-queue entries plus the close  every close finds a retire slot, and
                 register are below 12, and no entry  an expired entry closes in bounded
                 is overdue                           time (section 3.4)
Age, pressure    retire-queue entries plus the close  an expired entry can wait in the
and feed close   register are below 11                table, while S2 stalls on every beat
                                                      once the places are taken
Feed close       the backlog (section 3.4) is below   covers the entries in transit to the
                 12 and the stream count is at 16     builder, and leaves 8 places for S2's
                 or more                              own closes
Retire issue     emit-queue entries plus bank stages  every base finds an emit slot when it
                 1 to 3 are below 8                   arrives at E + 2
Retire floor     while an entry enters the retire     recovers cycles lost to bank
                 queue, issue waits for 4 waiting     conflicts under the power virus
                 entries
Response builder the FIFO write side accepts          a response is held, never dropped,
                 (section 2.3)                        while the FIFO is full or reset
================ ==================================== =====================================

The retire floor is needed because under the power virus one entry closes
every cycle, so the retire queue never drains, and an issue cycle lost to a
bank conflict would stay lost until the queue fills and stalls S2. While
closes keep arriving, the scheduler therefore waits until four entries are
queued. A queue of four rarely has all its entries in the one bank being
written, so the lost cycles are recovered and the virus runs at one beat a
cycle.

The places behind S2 are sized for the response builder. Sustained
throughput is lost only in a cycle in which the builder reads no record,
since a record reaches the log in every cycle. An entry closed at edge C
reaches the emit queue no earlier than C + 4, and while closes keep
arriving the retire floor holds four entries back, so about eight closed
entries are in transit ahead of the builder's first read of a new entry.
The feed close keeps the backlog at 12 while the stream runs and the table
holds entries old enough to close, which covers that transit with room for
a few cycles in which no close is possible. The other 8 of the 20 places
take S2's own victims and reopened entries. S2 stalls on the retire credit
when entries of several records fill them faster than the builder walks
them, and the builder is then busy with their records. Entries that close
one a cycle hold records of events that arrived one a cycle, so such a run
ends within the 32-cycle age. S2 stops at 12 in the close register and the
retire queue, and issue stops at 8 in bank stages 1 to 3 and the emit
queue.

When the run is one of expiries, the age close leaves the last place free
and the rest of the run waits in the table, where an expired entry costs
nothing until it is overdue.

3.8 Configuration barrier
-------------------------

A configuration packet stops in S1 and closes every table entry. It waits
until the table, the retire queue and the bank pipeline are empty, then
writes its register, or rejects a bank map that is not a permutation. Its
acknowledgement record enters the emit queue behind every earlier base, and
the beats behind it see the new configuration. Values stay in their physical
rows when the bank map changes.

3.9 Hazards
-----------

Each hazard below is designed in. The table gives its resolution.

=========================================== ==================================================
Hazard                                      Resolution
=========================================== ==================================================
Same entry in S2 and S3                     bypass of the last result
Closing an entry that S2 hits or S3 writes  closed in S2, no later hit, retired after the
                                            S3 write
Expired entry while S2 closes every cycle   free close cycles in order of age, then overdue
                                            at 128 cycles, closes first, S2 stalls
Feed close of an entry that S2 may hit      S2's set is never taken by the feed close
Hit with another opcode                     close the entry and allocate a new way in the
                                            same cycle
Second update of a counter in flight        newest in-flight result forwarded as base,
                                            bank read skipped
Older write-back of a forwarded counter     cancelled, the newest update writes
Bank read in the cycle of a write-back      the scheduler issues another entry
Hot counter in the bank of a waiting entry  cancellation and the pass limit of section 3.5
Issue cycles lost to bank conflicts         retire floor of section 3.7
Full retire queue, emit queue, FIFO or log  credits back to S2, s_axis_tready low
Configuration packet                        barrier until empty, then apply
Reset of one domain                         synchronous assertion, early tap on
                                            s_axis_tready, FIFO reset handshake
mbist_en raised in operation                synchronized on core_clk, used only from
                                            the synchronized copy
=========================================== ==================================================

3.10 Differences from the protocol models
-----------------------------------------

The Murphi models of Katun-AOE Protocol Models fixed the decisions listed in
its section 7, and the RTL follows them with the exceptions below. The
forwarding window (one to four cycles) and the cancellation window (one to
three cycles) are the models' own.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Model decision
     - RTL
     - Check
   * - A closed entry enters the retire queue at the end of its closing
       cycle.
     - It passes the close register and enters one cycle later, still in
       closing order.
     - testbench only
   * - S2 stalls only when its event needs a close into a full retire
       queue, and an age close waits.
     - S2 stalls on every beat while the retire-queue entries plus the
       close register reach 12, and an age close waits while they reach 11.
     - testbench only
   * - The bypass compares the tag and opcode of the events in S2 and S3.
     - It compares the entry index (set and way).
     - The model shows that a match always names the way that S2 hits, so
       the two are equal.
   * - The base enters the emit queue at E + 4, and the emit credit counts
       the four bank stages.
     - The base enters at E + 2, and the emit credit counts stages 1 to 3.
     - testbench only
   * - An emit slot is freed when its last record has been returned.
     - It is freed when the read of the last record is issued.
     - testbench only
   * - No overdue rule.
     - Expired entries close in order of age, and overdue entries close
       first and stall S2 (section 3.4).
     - testbench only
   * - An age close may take any open entry in any cycle.
     - Under allocation pressure, an allocation into a free way closes the
       first open entry when none has expired, and the feed close takes an
       entry outside S2's set in a free close cycle (section 3.4).
     - Each such close is one of the model's age closes, so its effect on
       order and data is checked at the model's size; the pressure count
       and the conditions of the feed close are testbench only.
   * - No retire floor.
     - Retire floor of 4 (section 3.7).
     - testbench only
   * - Pass limit 2, never reached in the model.
     - Pass limit 4 (section 3.5).
     - testbench only, argued to act only with three or more counters of
       one bank
   * - Release 1.3: the memory test starts when no beat is ahead of S3,
       no log record is held and the builder's stage is empty. The request
       closes the ingress at once.
     - The start also waits for accept_enable and s_axis_tready to be low
       and for the builder's response register to be empty (section 7.3).
     - testbench only

The close register, the wider S2 stall, the emit timing and credit, the
early release of an emit slot, the age order, the pressure count, the
conditions of the feed close and the overdue rule, the retire floor and the
pass limit are therefore not model-checked. They are covered only by the
testbench runs of section 9.2. What the models leave out besides (refused
events, opcode enables, the bank map, log capacity, s_axis_tready, the
egress FIFO, resets, more than one set and the 32-cycle age) is listed in
Katun-AOE Protocol Models, section 6.

3.11 Size and table ways
------------------------

TABLE_WAYS is set to the value whose synthesized cell count comes nearest
to 48,000 cells. The flow's own synthesis (Yosys with the Kogge-Stone adder
map, before the scan swap) gives the counts below.

=========== ========= ============ ==============
TABLE_WAYS  Entries   Cells        From 48,000
=========== ========= ============ ==============
4           32        44,161       -3,839
5           40        47,365       -635
6           48        49,720       +1,720
=========== ========= ============ ==============

TABLE_WAYS is therefore 5, which gives 40 entries, inside the accepted range
of 24 to 48. Every value from 3 to 6 passes every testbench run except the
memory-test run at 3 ways (``make ways`` with all runs, on the RTL of run
27). Its case mbist_cancel offers 64 beats with the host stalled and waits
until all are taken, and a three-way table takes 61. The placed design
at five ways has 46,751 cells and 7,745 um2 of cell area after the scan swap
and placement repair, and meets setup in func mode at SS with ideal clocks
with 21.0 ps to spare (run 04).

The repairs of the retire queue and the close order (sections 3.4 and 3.7)
came after RTL freeze. With them the flow's synthesis gives 49,417 cells,
and the cells take 51.9% of the area free of macros and halos on the
outline fixed at freeze, inside the floorplan check's 50 +/- 2% (run 25c). The pressure close
(section 3.4) adds a 7-bit count and three close terms. The flow's synthesis
then gives 49,356 cells and 13,171.1 um2 of cell area against 13,167.4 um2,
and the cells still take 51.9% (run 26). The feed close (section 3.4) adds a
5-bit stream count, eight set flops, the backlog sum and a sixth state of
each entry's age register. The flow's synthesis then gives 49,074 cells and
13,153.3 um2, and the cells take 51.8% (run 27).

A Yosys mapping of the RTL at four ways, per unit and before scan, is given
below for the relative size of the units.

============================================ ===========
Unit                                         Cells
============================================ ===========
front_end                                    402
inflight_table                               10,034
combiner                                     498
combiner, ``atomic_alu``                     887
response_log                                 6,503
counter_store                                5,159
counter_store, ``atomic_alu``                887
response_builder                             1,534
response_builder, ``atomic_alu``             887
Other units and top level                    7,536
Total                                        34,327
============================================ ===========

The other units are ingress_skid, egress_fifo, mbist_ctrl and the
wrappers, and their count is the total less the rows above it. This mapping
used the default ABC script, so its total is lower than the flow's.

4 Memories
==========

4.1 Macros
----------

The ten macros come from the ASAP7 platform of OpenROAD-flow-scripts. Their
use and sizes are given in the following table.

============== ================== ===== ========= ================= ============== ========
Role           Macro              Count Words x   Ports             Size (um)      Area
                                        bits                                       (um2)
============== ================== ===== ========= ================= ============== ========
Counter bank   fakeram_256x64     8     256 x 64  one read-write    16.72 x 42.00  702.24
Response log   fakeregfile_128x64 2     128 x 64  one read, one     8.36 x 33.60   280.90
                                                  write
============== ================== ===== ========= ================= ============== ========

The ten macros cover 8 x 702.24 + 2 x 280.90 = 6,179.7 um2. Every signal pin
lies on the macro's west edge on M4, or on its east edge when the macro is
mirrored. Their obstructions reach M4 only, so M5 to M7 can route over them.

4.2 Log record
--------------

The two log macros hold one 128-bit record at the same address. The prefix
macro holds the prefix A of section 3.1, and the info macro holds the other
fields, laid out as bits 127:64 of the egress beat. The record is given
below.

========== ========= ===========================
Macro      Bits      Field
========== ========= ===========================
prefix     63:0      prefix A
info       31:0      return tag
info       47:32     context
info       58:48     counter index
info       61:59     opcode or register select
info       63:62     status
========== ========= ===========================

A response carries the info macro's word in bits 127:64 and op(base, prefix)
in bits 63:0, or zero there for any status other than DONE. Record links and
the free list are flops in ``response_log``, not macro bits.

4.3 Clock gating and models
---------------------------

The Liberty view of each macro charges 1.345 pJ on every clock edge,
whether the macro is accessed or not. An ungated macro would draw
2 x 1.345 pJ x 850 MHz = 2.29 mW, so each macro clock (both clocks of a log
macro) is gated by its own access enable.

The kit's Verilog model of fakeregfile_128x64 has the ports of a single-port
memory, which do not match the two-port Liberty and LEF views. The project
therefore writes its own behavioural model of each macro, with the ports of
the Liberty view, for simulation of the RTL and the netlists.

The macros have a typical view only (0.7 V, 25 C). Their timing is derated by
10% at the other corners, which makes every figure below that involves a
macro an estimate. The read access is 218 ps in the typical view and 240 ps
derated. Each input needs 50 ps of hold in that view, about 55 ps derated,
so every pin channel keeps room for hold buffers next to the bank-side
registers.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a strip of 4.5:1 with its long axis east-west, pressed between
the match-action pipeline to the north and the host DMA engine to the south.
Its size follows from a starting utilization of 50% of the area that macros
and their keep-outs leave free.

Each macro is counted with 5 um added to its width and 5 um to its height.
The width share is the keep-out on its pin edge, which for a bank is its half
of the 10 um channel shared with its mirrored neighbour. The height share is
the keep-out on the edge that faces the standard cells. The edge flush with
the outline and the back edge that abuts another macro take none. The channel
is counted as macro area although hold buffers are placed in it, so the free
area is not overstated. The arithmetic is laid out below.

================== =============== =============== ===== ============
Macro              Macro (um)      With keep-out   Count Area (um2)
================== =============== =============== ===== ============
fakeram_256x64     16.72 x 42.00   21.72 x 47.00   8     8,166.7
fakeregfile_128x64 8.36 x 33.60    13.36 x 38.60   2     1,031.4
Total                                              10    9,198.1
================== =============== =============== ===== ============

This is about 9,200 um2, against the planning estimate of about 9,100 um2.
The difference changes the outline by under 0.2 um in height.

The cells take about 7,500 um2 after scan, the planning estimate for 48,000
cells. At 50% utilization they need 15,000 um2 of free area, so the outline
holds about 24,200 um2. At 4.5:1 the width is the square root of
4.5 x 24,200, or 330.0 um, and the height 73.3 um, which is rounded to 330 x 73 um (24,090 um2). The
free area is then 24,090 - 9,198 = 14,892 um2, and 7,500 um2 of cells fill
50.4% of it.

The floorplan script derives the outline from the measured cell area. The
outline fixed at RTL freeze comes from the frozen netlist (RTL of commit
e8f9461) as the release run 07 synthesized it, after the scan swap. The
derivation is given in the following table.

====================================== ====================
Quantity                               Value (run 07)
====================================== ====================
Cells after synthesis                  47,365
Flops swapped to scan flops            11,811
Cell area after the scan swap          7,720.9 um2
Macros with keep-outs, as placed       7,681.5 um2
Area free of macros and keep-outs      15,440.8 um2
Utilization of the free area           50.0%
Outline, width x height                329.022 x 72.900 um
Die area                               23,985.7 um2
Aspect ratio                           4.51:1
Bumps inside the outline               6 (3 VDD, 3 VSS)
====================================== ====================

The width and height are rounded to the placement grid, which moves the
aspect ratio from 4.50 to 4.51. The height of 72.9 um holds one bump row
(y = 25 um). The seventh grid position of that row (x = 325 um) is left out,
because its 20 um pad would overhang the east edge by 6 um. The outline is
held in the sign-off configuration as a goal on die_area_um2, and the bump
plan of section 6 is the one for this outline.

5.2 Placement
-------------

The banks stand in one row along the north edge, flush with it, four west and
four east of a centre section. They are placed in mirrored pairs with their
pin edges facing across a shared 10 um channel, so the row is

  4 x (2 x 16.72 + 10) + 70 = 4 x 43.44 + 70 = 243.8 um,

about 244 um, with a centre section about 70 um wide. Section 6.2 places the
row between x = 28 and 272 um, so its sections are as follows.

=================== ============== ==========================================
Section             x (um)         Contents
=================== ============== ==========================================
West end            0 to 28        reset synchronizers, test logic
Pair 1              28 to 71       two banks, shared pin channel
Pair 2              71 to 115      two banks, shared pin channel
Centre section      115 to 185     ingress skid, front end, combiner, log
                                   macros at the south edge
Pair 3              185 to 228     two banks, shared pin channel
Pair 4              228 to 272     two banks, shared pin channel
East end            272 to 330     low-power logic only
=================== ============== ==========================================

A channel carries the 2 x 139 signal pins of its pair south to the bank-side
registers. Its 10 um width holds 277 M3, 208 M5 and 156 M7 vertical tracks,
641 in all, so the pins use under half of them and the rest is left for
straps and hold buffers.

Below the bank row a south band of 73 - 47 = 26 um (96 rows of 0.27 um) runs
the full width. It holds the table, spread east and west, the counter store's
retire queue and ALU at the centre, and the MBIST controller near the centre,
which uses the same bank-side registers as the counter store. Each bank's
address and write-data registers sit at the south end of its pin channel.
The two log macros stand side by side at the south edge of the centre
section, and the counter store's retire queue and ALU east of them. The
plan puts the response builder and the egress FIFO under the egress pins
(161 to 224 um) as well.

Global placement follows the plan except at the two ends. The combiner
stands in the west end and under pairs 1 and 2 (x = 19 to 121 um for 90% of
its cells in runs 18 and 23, not measured in run 25c). The east end holds
the egress FIFO (x = 269 to 326 um), most of the response builder and the
155 host_clk registers (x = 275 to 321 um, run 25c), which toggle with
every response, so it is
not low-power logic only. Its supply is judged by the IR analysis of the layout
as placed (section 6.3). The output buffers on the egress pins carry the
egress outputs west to the pins.

The planned position of the egress was tried with a placement region for
global placement, flush with the bank row's east end and as wide as the
egress needs at the placement density (flow option KATUN_EGRESS_REGION,
off). Its members are found in the netlist by module path (u_egress,
u_builder), by clock (host_clk) and by connectivity. At the placement
density the cells fill most of the free area, so the region only decides
which logic takes the east end, and with the egress out of it the counter
store's pipeline went there. Setup at placement fell from +20.3 ps to
-119.6 ps, and -29.9 ps remained after the tree's repair. Against the log
macros the loss was larger (run 20). The egress under its pins is therefore
not met in this release.

Every output gets a buffer of its own placed on its pin, just inside the
core. The port buffers that the flow inserts before global placement are
moved there after it, and each scan chain end, which is stitched after the
ports are buffered and would otherwise drive its scan_out pin from its last
flop, gets a new BUFx4. The wire from the register to the port buffer is
then the resizer's to repair against the kit's 320 ps input slew limit, and
the constraints set the same limit on every output for the port's own net.

5.3 Pins
--------

The pins are placed by edge, as given below. North and south pins are on M5,
whose track pitch is 0.048 um, and west pins on M4. Each clock pin stands in
the middle of its interface.

====== ================================================ ===== ========= ========
Edge   Ports                                            Pins  Span      Pitch
====== ================================================ ===== ========= ========
North  s_axis_tdata[127:0], s_axis_tvalid,              131   62.4 um   0.48 um
       s_axis_tready, core_clk
South  m_axis_tdata[127:0], m_axis_tvalid,              131   62.4 um   0.48 um
       m_axis_tready, host_clk
West   core_rst_n, host_rst_n, test_mode, scan_en,      39    54.7 um   1.44 um
       scan_in[15:0], scan_out[15:0], mbist_en,
       mbist_done, mbist_fail
East   none                                             0
====== ================================================ ===== ========= ========

A span is 130 or 38 pitches. The ingress pins are centred over the 70 um
centre section, where the bank row leaves the north edge free. The egress
pins start just east of the log macros and run along the south band, with
an output buffer on each pin (section 5.2). The west pins are centred on
the 73 um height.

5.4 Clock tree and routing
--------------------------

core_clk enters at the middle of the north edge (x = 150 um) and clocks
12,052 registers and 10 macros in run 25c. 11,206 of the registers and every
macro sit behind one of 279 clock gates, so the root itself drives 846
registers and the 279 gates. The flow's clock tree script builds the tree
in three steps: branch buffers placed from the floorplan, the tree
builder's tree from the pin to the branch buffers and one subtree below
each, and a balance step that delays early gates and branches. The bank
macros are found by master, the gates by cell type and the branches by
section, and only the s2_entry registers of the last part of this section
are taken by name. In release 1.4 the core_clk registers arrive within
70.7 ps at SS on the extracted routes (415.2 to 485.9 ps, run 25c), above
the 60 ps goal at SS.

Every clock gate is first placed at the centroid of the registers or the
macro that it clocks, so that each gated subtree is short. The root's sinks
are then split into ten branches, by the sections of section 5.2 (pair 1
with the west end, pair 2, centre, pair 3, pair 4 with the east end) and,
at the south edge of the bank row (y = 29.8 um), into north and south. A
gate counts where its registers are. The bank row's south edge is taken as
the branch line because the channel registers stand in the pin channels
just above it and the south band, 27 um high, lies below it. Each branch
gets a BUFx12 on that line at the centroid of its registers, and the tree
builder, with BUFx12 only and its own sink clustering, builds the tree from
the pin to the branch buffers and one subtree below each. The script places
no trunk repeaters; the tree builder chooses the path from the pin to the
branch buffers. The branches of release 1.4 (run 25c) are given below. The
register count of a branch includes every register and macro clock pin
behind its gates.

============ =========== =========== ==================
Branch       Root sinks  Registers   Centroid x, y (um)
============ =========== =========== ==================
pair1_south  43          3,123       43.1, 20.5
pair1_north  9           135         49.5, 58.5
pair2_south  4           280         92.2, 26.7
pair2_north  7           133         93.1, 59.5
centre_south 81          667         166.5, 20.0
centre_north 725         2,387       138.4, 44.6
pair3_south  91          1,223       217.7, 20.5
pair3_north  15          141         206.4, 59.6
pair4_south  85          2,627       293.6, 26.3
pair4_north  65          1,348       274.9, 40.1
============ =========== =========== ==================

The north branches of pairs 1 to 3 have their centroids 29 to 30 um above
the branch line, and both branches of pair 4 have theirs in the east end.
In run 25c the south branches of pair 2 and the centre section were the
latest once the gates had been balanced, and the balance step described
below delayed every other branch to them.

A gate is still clocked ahead of its registers by the delay of its own
subtree, and the tree builder balances it for that delay by an estimate.
On run 18's placement that estimate left the registers 99 ps apart on the
global routes, against 88 ps for release 1.1's tree (run 20). The flow
therefore routes the design globally after the tree, times the registers in
groups (those of one gate, and those of one branch that have no gate),
delays every group to the latest group of its branch, then every branch to
the latest branch, and trims the last delay of each branch to the size that
brings it nearest. A delay is a BUFx4 ahead of the gate, of the first
buffer of the registers without a gate, or of the branch buffer, and
run 25c has 216 of them. The stage-2 gate's delay is placed below the
gate, at the first buffer of its subtree, so that the early clock of the
s2_entry registers, taken from the gate's output, stays ahead of it
(run 22). Balancing to the latest group adds latency
but no group is left early, which is what gave hold failures into the
macros. The gates stay at the top of their subtrees and are clocked 40 to
200 ps before their registers, so the enable paths of the gates are the
tightest paths that start at a register; the s2_entry registers below are
clocked early for that reason.

The tree builder gives every level above the leaves a rule of double
spacing. The rule is kept on every net that no clock gate drives and
cleared from the nets below the gates, because those subtrees are short and
local, and with the rule on them the detailed router's first pass took four
times as long on a cut of the design (run 09, with 526 nets cleared). The
leaf nets, the nets below the gates and the balance step's delay nets have
no rule. In run 25c the tree stage kept the rule on 127 nets and cleared it
from 830. Signals route on M2 to M7 and clocks on M4 to M7.

In release 1.4's ECO database (run 25c), 127 clock nets with 1,518 um of
wire keep the rule and 2,714 clock nets with 68,984 um of wire have none. Coupling onto the latter is not bounded by spacing, and no
crosstalk analysis was made.

host_clk keeps the tree builder's own tree from its pin on the south edge
(x = 192.5 um). Because the egress stands in the east end (section 5.2),
the host_clk registers are at x = 275 to 321 um (run 25c), not under the
pin, and host_clk is not local to the egress in this release.

The latency of each clock at release 1.4's sinks is given below, from its
clock figures on the ECO database and its extraction at SS (run 25c).

============ ====================== ======= ============= =============
Clock        Sinks                  Count   Mean (ps)     Range (ps)
============ ====================== ======= ============= =============
core_clk     flops                  12,049  441.4         415.2 to 485.9
core_clk     macros                 10      430.0         405.7 to 448.1
host_clk     flops                  155     146.2         135.5 to 161.7
============ ====================== ======= ============= =============

The same tree gave a spread of 56.7 ps on run 18's placement on global
routes (run 20, try 3), and 77.3 ps on release 1.2's placement on global
routes (run 22), where the output buffers stand on their pins. The mean
latency of the core_clk flops is 66 ps above release 1.1's tree (375.0 ps, 331.5
to 423.2 ps, run 17), because every group is delayed to the latest. The
chip's budgets for core_clk take these figures.

The registers that are clocked early on purpose are listed below. Their
clock nets are named early_clknet_*, and the clock figures list them apart
and leave them out of the spread.

============== ===== ===================== ======================================
Registers      Count Clock                 Reason
============== ===== ===================== ======================================
s2_entry       3     one BUFx4 from the    the set and way decode of s2_entry
                     stage-2 gate's output drives the enable of every tag gate,
                                           and their inputs have over 700 ps of
                                           setup slack
============== ===== ===================== ======================================

In release 1.4 s2_entry arrives at 332.5 ps at SS, 109 ps before the mean
of the other registers (run 25c). Hold on its outputs is
repaired with the rest.

After the tree, setup is repaired to a margin of 30 ps and hold to 10 ps,
and on the global routes setup is repaired to 15 ps and hold to 10 ps. The
margins cover what the global routes and the detailed routes take from the
estimates of the stage before (140 ps and 30 ps of setup in run 10). The
repair may size the scan flops, which the swap makes SDFHx1 throughout.

6 Bumps and power
=================

6.1 Bump plan
-------------

Supply enters only from package bumps. They lie at (25 + 50i, 25 + 50j) um
from the southwest corner, with VDD where i + j is even and VSS where it is
odd. Each bump is modelled as a 20 um landing pad on M9, and it feeds the
block only if the pad lies wholly inside the outline, that is, if its centre
is at least 10 um from every edge.

At a height of 73 um the row at y = 25 um qualifies (pads up to 35 um), while
the row at y = 75 um does not (pads up to 85 um). Along the row, a bump at x
is kept if x + 10 <= 330. The bumps of the 330 um outline are listed below.

==== ======== ====== ============= ========
i    x (um)   Rail   Pad x (um)    Kept
==== ======== ====== ============= ========
0    25       VDD    15 to 35      yes
1    75       VSS    65 to 85      yes
2    125      VDD    115 to 135    yes
3    175      VSS    165 to 185    yes
4    225      VDD    215 to 235    yes
5    275      VSS    265 to 285    yes
6    325      VDD    315 to 335    no
==== ======== ====== ============= ========

The row therefore holds six bumps, three of each rail, 100 um apart within a
rail. A seventh would need a width of at least 335 um. The bump map is
generated from the frozen outline, and the IR sources are the M9 strap points
under each kept pad.

6.2 Bank row against the bumps
------------------------------

A rail is fed from both sides only between its outer bumps: VDD from 25 to
225 um, VSS from 75 to 275 um. Both rails are fed from both sides only
between 75 and 225 um, a span of 150 um, and the 244 um bank row cannot fit
in it. The row is therefore centred on the bumps' centroid,

  (25 + 75 + 125 + 175 + 225 + 275) / 6 = 150 um,

and not on the die centre at 165 um. It spans 150 - 122 = 28 um to
150 + 122 = 272 um. The parts of the row fed from one side are given below.

============= ========== ================= ======================
Rail          Two-sided  Row fed one side  One-sided length
============= ========== ================= ======================
VDD           25 to 225  225 to 272        47 um (about pair 4)
VSS           75 to 275  28 to 75          47 um (about pair 1)
============= ========== ================= ======================

Centred on the die centre, the row would span 43 to 287 um and leave 62 um of
it on one side of VDD. Centring it at 150 um gives each rail the same 47 um.
The M8 and M9 straps over pairs 1 and 4 are sized for those banks, and the
rest of each end holds low-power logic. No IR run was made on the placed
floorplan before the outline was frozen. The drop estimates on the tree's
database that chose the repaired grid of section 6.3 stand in for it.

6.3 IR budget
-------------

The limit is a static drop of 3% per rail at 1.25 times the power-virus
power. Static drop is linear in the load current, so the limit at the virus
power itself is 3% / 1.25 = 2.4%. At the typical corner's 0.7 V supply this
is 0.024 x 700 mV = 16.8 mV per rail. It is divided as follows.

=================== ==========
Part of the grid    Budget
=================== ==========
M8 and M9 mesh      10.0 mV
M7 down to cells    6.8 mV
Total per rail      16.8 mV
=================== ==========

The IR analysis adds 2.0 mW to each bank macro and 1.5 mW to each log macro,
19 mW in all, on top of what their Liberty views state, so macro power is
counted high. Hot spots are expected at the centre, where the adders, the log
macros and the bank traffic meet, and over pairs 1 and 4. After the first IR
map the straps are reinforced there and a second map is made, and timing is
closed again after every change of the grid.

The first map (run 10) put the worst VDD drop at the east end, beyond the
last VDD bump, where M8 alone carries the current east. The M8 straps were
then widened from 1.6 um at an 8.0 um pitch per rail to the layer's maximum
of 2.0 um at a 6.0 um pitch (section 6.4), judged before routing by drop
estimates on the tree's database, and the layout was routed again (run 12).
The worst static drop at 1.25 times the virus power, from the sign-off's
analysis, is given below. Both figures rest on the macros' typical-only
views and are estimates.

====== ============================== ============================== =======
Rail   Before, run 10                 After, run 12                  Limit
====== ============================== ============================== =======
VDD    3.09% (21.6 mV), east end at   2.34% (16.4 mV), east end at   3%
       247.8, 71.6 um                 247.8, 71.6 um
VSS    2.73% (19.1 mV)                2.47% (17.3 mV), centre at     3%
                                      148.6, 36.7 um
====== ============================== ============================== =======

6.4 Power grid
--------------

The grid is made of the layers below. Signals route on M1 to M7, and M8 and
M9 carry power only.

====== =========== =========================================================
Layer  Direction   Use
====== =========== =========================================================
M1, M2 horizontal  follow-pins on every row
M5     vertical    straps, also across the macros' M4 supply pins
M6     horizontal  straps
M7     vertical    straps
M8     horizontal  dense power mesh, 2.0 um straps at a 6.0 um pitch for
                   each rail, carries current along the strip between
                   bumps 100 um apart on each rail
M9     vertical    dense power mesh and bump pads
====== =========== =========================================================

6.5 Bank row load by mode
-------------------------

The power virus is the testbench's workload run. Every event misses to a
different bank with all operand bits toggling, so each cycle has one bank
read, one bank write and both log macros active. No other mode may load the
bank row harder. The load of the bank row is estimated below from the
Liberty views (2.29 mW for each clocked macro, section 4.3, and 0.13 mW
leakage each) and the 2.0 mW added to each bank for IR. These figures rest
on the typical-only macro views and are estimates.

======================== ========= ========= ======== ========= ========
Case                     Banks     Clock     Added    Leakage   Total
                         clocked   (mW)      (mW)     (mW)      (mW)
======================== ========= ========= ======== ========= ========
Power virus              2         4.6       16.0     1.0       about 22
Sweep, eight banks       8         18.3      16.0     1.0       about 35
Sweep, two banks         2         4.6       16.0     1.0       about 22
MBIST, two banks         2         4.6       16.0     1.0       about 22
======================== ========= ========= ======== ========= ========

The virus total includes about 0.7 mW for 64 write-data pins toggling every
cycle (64 x 0.013 pJ x 850 MHz). A sweep of all eight banks at once would
draw about 35 mW, above even 1.25 x 22 = 27.5 mW. The sweep and MBIST
therefore work on two banks at a time, which clocks the same number of bank
macros per cycle as the virus and toggles fewer data pins.

7 Test
======

7.1 Scan
--------

Full scan uses sixteen chains, fifteen on core_clk and one on host_clk, so no
chain crosses a clock domain. Flops are swapped to SDFH scan flops after
synthesis, and the chains are stitched by location after placement, with
the core chains balanced in length. In the shift mode both clocks run at
100 MHz. The reset synchronizers are bypassed while test_mode is high, and
every clock gate takes scan_en on its test enable, so shift reaches every
flop. No chain ends on the first stage of a synchronizer. Because the SDFH
output is inverting, a chain inverts when it holds an odd number of flops.

The chains of run 25c are listed below. They hold 12,189 flops, and the 18
spare flops are tied off and left off the chains.

====================== ========= ========== ==========
Chains                 Clock     Flops      Polarity
                                 per chain
====================== ========= ========== ==========
0-2, 4-6, 8-10, 12, 13 core_clk  802        true
3, 7, 11, 14           core_clk  803        inverting
15                     host_clk  155        inverting
====================== ========= ========== ==========

The scan simulation writes each chain's length and polarity, traced from
the netlist, to its work folder.

7.2 Memory BIST
---------------

``mbist_ctrl`` runs March C- on all ten macros through the bank-side and
log-side registers. The test applies 10 operations to every word (w0, then
r0 w1, r1 w0, r0 w1, r1 w0 and r0). The banks are tested two at a time for
the reason given in section 6.5, so each pair takes 10 x 256 = 2,560 cycles
and the four pairs 10,240 cycles. The log macros take 10 x 128 = 1,280
cycles and run alongside the first pair. The run starts only when the core has
drained (section 7.3), and mbist_done rises 10,242 cycles after the start,
10,248 cycles after mbist_en rises on an idle block (Katun-AOE Interface
and Programming Model, section 9).

7.3 Memory test request
-----------------------

A memory test may be requested under traffic. The request closes the
ingress at once, and the memories are taken only when every beat accepted
before it has been answered (Katun-AOE Interface and Programming Model,
section 9). The table lists the registers of the request path in
``mbist_ctrl``.

=============== ==================================== ============================
Register        Next state                           Drives
=============== ==================================== ============================
request         synchronized mbist_en                ingress block, flag clear
active          synchronized mbist_en and (active    bank and log port selects,
                or core empty)                       free-list push, compare reset
running         set at start, cleared as before      March C- sequencer
done, fail      cleared when the request rises, set  mbist_done, mbist_fail
                as before
=============== ==================================== ============================

The start is a cycle in which the synchronized mbist_en is high, active is
low and the core is empty. The core is empty when all of the following
hold:

- the request register is high, and accept_enable and s_axis_tready are
  both low, so the ingress stays closed while the request stands;
- the response log's free count has its top bit set (all 128 records free,
  since the count never exceeds 128), and no beat is counted between S0
  and S3;
- the response builder's read stage and response register are empty.

Every in-flight table entry, retire-queue entry and emit-queue entry holds
at least one log record until the builder has read it, so a free log with
no beat ahead of S3 means that all of them are empty. The bank write-back
holds no record, but it lands at least three edges before the test can
start (row DR-49). The counter sweep is left out on purpose: after a core
reset nothing is in flight, and the test starts during the sweep as in
before, with priority over the sweep at the bank ports.

8 Timing
========

8.1 Budget
----------

The estimates below are for the SS corner (0.63 V, 100 C) against the time
left after setup uncertainty. The plan column was estimated before the RTL
was written. The synthesis column comes from Yosys and OpenSTA on the
RTL's own mapping, with ideal clocks and no wires. The margin is taken from
the larger of the two. Rows marked with an asterisk include a macro with the
10% derate of section 4.3 and are estimates on a typical-only view. The port
rows include the share spent outside the block.

================================================ ======== ====== ========= ========= ========
Path                                             Clock    Plan   Synthesis Available Margin
                                                          (ps)   (ps)      (ps)      (ps)
================================================ ======== ====== ========= ========= ========
Merge loop in S3                                 core_clk 670    794       1,141     347
Forwarding loop in the counter store's combine   core_clk 670    791       1,141     350
S2 lookup, allocate and slot read                core_clk 750    813       1,141     328
Scheduler to the bank-side address register      core_clk --     760       1,141     381
Bank read to the return register, 150 um \*      core_clk 450    --        1,141     691
Log read through the ALU to the response \*      core_clk 750    --        1,141     391
s_axis input to the skid register, 470 outside   core_clk 570    --        1,141     571
Host output register to m_axis, 450 outside      host_clk 560    --        970       410
================================================ ======== ====== ========= ========= ========

The bank read crosses up to 150 um because the pin channels of pairs 1 and 4
lie about 100 um from the centre, and a bank pin can lie up to 50 um north
of the south band's middle. Hold is closed at the SS and FF corners with
8 ps of uncertainty.

The read address is the one bank signal that crosses the strip without a
cycle of its own. Its 381 ps of margin before wire must cover the route from
the scheduler at the centre to the address registers of pairs 1 and 4. This
is an open risk, and the placed timing run decides it.

The 64-bit adders of the loops must not be ripple-carry chains. The adder
that Yosys maps by default misses the 850 MHz clock by about 400 ps, so the
flow's synthesis script maps every adder with a parallel-prefix
(Kogge-Stone) carry network instead.

8.2 Port budgets
----------------

Outside the block the ingress takes 470 ps of the core period and the egress
450 ps of the host period, in each direction. Inside, the block therefore has
1,141 - 470 = 671 ps on the ingress ports and 970 - 450 = 520 ps on the
egress ports. Every output leaves from a register. An input passes at most
the skid control (s_axis_tvalid) or the output-register control
(m_axis_tready) before its first register.

8.3 Crossings
-------------

The crossings are listed below. Each is bounded by a maximum delay of 1.0 ns,
the host period, with no hold check. The mbist_en bound is checked in the
mbist mode, where the pin is not held.

============================== ============ ================================
Crossing                       Direction    Receiver
============================== ============ ================================
FIFO write pointer, Gray       core to host ``sync_2ff`` per bit
FIFO read pointer, Gray        host to core ``sync_2ff`` per bit
FIFO words, 16 x 128 bits      core to host read under the synchronized
                                            write pointer
write_open                     core to host ``sync_2ff``
read_ack                       host to core ``sync_2ff``
core_rst_n                     pin to core  ``reset_sync``
host_rst_n                     pin to host  ``reset_sync``
host_rst_n, core's copy        pin to core  ``sync_2ff``
mbist_en                       pin to core  ``sync_2ff``
============================== ============ ================================

For the Gray pointers the bound keeps the skew between bits within one
period of the faster clock, so a capture sees at most one bit in change. The
host output register captures a word no earlier than two host cycles after
the word was written, because the write pointer passes two synchronizer
stages first, so the 1.0 ns bound leaves the word settled with time for the
read multiplexer. Gray coding and word stability are not checked by the
crossing analysis, so the testbench and the FIFO's assertions cover them.

9 Verification
==============

9.1 Models
----------

The specification and a Python reference model come before the RTL. The
reference model keeps one value per counter and walks the responses in
egress order, as in Katun-AOE Interface and Programming Model, section 6.

The ordering of counter updates is model-checked in Murphi before the table
and counter store RTL is written, with two models at the smallest size at
which requests collide:

- a message model of events, entries, retires, bases and acknowledgements,
  in which a message that a state does not expect is an error,
- a pipeline model of S2 to R4, cycle by cycle, with one set of two ways,
  closing, bypass, forwarding, write-back cancellation, a two-entry retire
  queue and the four-cycle bank pipeline.

Both check ownership, data, order and deadlock. Each counterexample they give
becomes a testbench case. What the models found, and what they leave out, is
given in Katun-AOE Protocol Models. Where the RTL departs from the models'
decisions, and what is therefore not model-checked, is given in section
3.10.

9.2 Testbench runs
------------------

The self-checking testbench is written from this specification and the
interface, independently of the RTL. It checks every response against a
per-counter model in egress order, checks arrival order for each context
and counter, checks that every accepted beat gets exactly one response, and
holds every event answered while the host accepts to the 512-cycle bound.
It also holds the design to the timing bounds of Katun-AOE Interface and
Programming Model, sections 7 to 9. Each run starts from power-up, and the
runs as built are listed below.

============= =====================================================================
Run           Traffic and what it shows
============= =====================================================================
smoke         the eight directed cases of the reference model, the twelve cases
              PM-1 to PM-12 of Katun-AOE Protocol Models, section 8, then each
              of the eight opcodes, reserved ones included, with read-back
random        4,000 beats of random opcodes, contexts and counters, half of them
              on sixteen hot counters, with packets of every select (bad maps
              included), reserved opcodes, gaps and random egress ready, then
              five context and counter pairs per table set in short bursts with
              opcode changes, so that every way holds an entry while others
              allocate
hot           one context adds to one counter every cycle, closing by age
              against S2 hits and S3 writes, then one tag in every way of
              every set with its first response 32 to 64 cycles after
              acceptance, and a probe in every way of every set behind a
              stream in another set, which the feed close must answer 21 to
              32 cycles after acceptance. Then four patterns to counter 333 with random
              operands: adds from contexts 0 to 31 in turn, from contexts 0,
              9, ..., 279 in turn and from contexts 0, 9, ..., 8,991 in turn,
              and a random opcode from contexts 0 to 7 in turn. Last come six
              patterns in which nearly every event allocates a table entry:
              beat n adds to counter 333 from context (n mod 300) x 257,
              (n mod 1,000) x 513 or (n mod 300) x 129, modulo 65,536, sends a
              random opcode to counter 333 from context (n mod 1,000) x 7, or
              adds to counter n mod 2,048, which takes the banks in turn, from
              context n mod 300 or (n mod 300) x 257. Then seven patterns
              mix new contexts with returning ones. New event j adds from
              context (j mod 300) x 257 or j mod 300, to counter 333 or to
              counter j mod 2,048, and a returning beat repeats one of the last
              eight new events: every 9th beat, one beat in 8 or in 5 at
              random, or the last 9 or 12 beats of every 72. In the seventh
              every 4th beat adds to counter 77 from context 0x4321 instead
contexts      64 contexts add to one counter. Then a probe event to counter 8
              while counter 0 in the same bank is updated every cycle, eight
              merging counters of one bank at one beat a cycle, and three to six
              counters of one bank updated in turn with events to other counters
              of that bank, each response within the 512-cycle bound, four
              counters of bank 0 in turn with a probe to a fifth, and two
              counters in turn in the probe's bank and in another bank, with
              the probe's latency equal within 2 cycles. Last come 16 rounds of
              four to six counters of bank 0 in turn, with one to three probe
              counters of that bank. Every event changes the opcode of its
              counter and so closes the entry before it, which gives the
              closing order. After the answer to the last entry closed before
              a given entry, at most 4 later entries of its bank are answered
              ahead of it, and some entry reaches that limit (section 3.5)
alternate     one context alternates add and XOR on one counter, closing on an
              opcode change without a bubble
workload      the power virus, every event to a different bank with all operand
              bits toggling, and the activity for IR analysis. Its 2,048 beats,
              one for each counter, are read from tests/cases/virus_ingress.hex,
              which scripts/virus_stimulus.py generates. The run offers 5,600
              beats, going through the file in order and starting over after
              its last line
config        packets for the seed, the enables, a swap of banks 3 and 4 and a
              bad map, right behind events to the affected counters, rejected
              selects, then 40 rounds of random packets behind bursts, and
              eight events in eight sets closed by a barrier, leaving in set
              order under seed 0, 0xFFFF and each single seed bit
refuse        reserved and disabled opcodes between enabled events of one
              context and counter, under changing enables
backpressure  long stretches of m_axis_tready low under virus, hot and mixed
              traffic, the bound on beats taken per stall, no lost response,
              traffic resumes
core_reset    core reset in mid-traffic at each phase of an ingress handshake,
              twice with host_clk stopped and once with test_mode high. The
              first beat is taken at the edge where s_axis_tready rises,
              s_axis_tready stays low for the sweep, every counter reads zero
              and the registers are back at their reset values
host_reset    host reset in mid-traffic, once with the egress stalled, once with
              core_clk stopped, at two phases of the host clock and once with
              test_mode high. Ingress keeps running during the reset, and twelve
              refused events are offered from the release of host_rst_n. Then
              short resets on an idle block, with a beat offered every cycle
              from the release (refused beats and adds in turn): sampled low at
              2, 3 or 4 host_clk edges at 1.0 and 1.176 ns with host_clk then
              stopped for 1,000 core cycles, sampled low at two edges with
              host_clk at 14, 20 and 50 ns, a 40 ps pulse that only host_clk
              samples, three of these with a configuration packet taken
              just before the reset, and at 50 ns a second pulse between two
              host_clk edges, which only the core's copy of host_rst_n sees,
              while the write side waits for the host's answer to its open
              request. Every beat taken from the fourth core_clk edge after
              the release must be answered exactly once
mbist         March C- on all ten macros under a changed configuration, with no
              beat offered from the rise of mbist_en until s_axis_tready is high
              again, mbist_done with mbist_fail low, counters zero and the
              configuration kept afterwards, traffic without a reset, then
              mbist_en held high across a core reset (a new run of the same
              length) and a one-edge core reset during a run (no run follows).
              From release 1.3 on the run plays ten
              more cases, each with a full memory test: a request under
              sustained traffic, with merges pending, with a log walk in
              progress, with the host stalling the egress, with a core reset
              and with a host reset during the drain, with mbist_en falling
              during the drain (then a core reset), during the counter sweep,
              with a configuration packet in flight, and case PM-13 of the
              protocol models. Each checks every response against the model,
              the start and done edges, and the counters after the run, and
              ends with an access in the first cycle after s_axis_tready rises
============= =====================================================================

The sustained runs (hot, contexts, alternate and workload) print
``FIGURE events_per_cycle`` and ``FIGURE responses_per_cycle``, counted over
4,096 core cycles of steady traffic with the host always ready. The
seventeen patterns of the hot run are each counted over 20,000 cycles after 2,000
cycles of the same traffic, and the run prints the figures of every pattern
and, as its own, the lowest of them. The limits hold the lowest of each to
0.999. The workload run is the power virus, and
its activity is the stimulus for the IR analysis.

In the bench run of ``make function JOBS=6`` at a07ac35 (run 27's record),
all twelve runs pass. The figures of the sustained runs are given below.

============= ================== =====================
Run           Events per cycle   Responses per cycle
============= ================== =====================
hot           1.0000             0.9999
contexts      1.0000             1.0000
alternate     1.0000             1.0000
workload      1.0000             1.0000
============= ================== =====================

The other figures that the runs print are these. The starvation probe to
counter 8 was answered after 28 cycles, since the feed close takes its
entry, and eight merging counters of one bank ran at 1.0000 beats a cycle.
s_axis_tready rose 1,029 cycles after core_rst_n rose, or 1,026 with
test_mode high, and the memory test took the length given in section 7.2.
Traffic that
takes different counters of one bank in turn is not part of any run. It was
measured once, at about 0.5 beats a cycle with 32 counters of one bank taken
in turn.

The sign-off runs every testbench run on the synthesized and the final
netlist. The project adds three netlist simulations of its own, listed in
section 10. On the globally routed netlist of run 07, whose connections
detailed routing does not change, the scan simulation shifted a pattern
through all 16 chains (777 flops in each core chain, 156 in the host chain,
11,811 of 11,811 flops), the four-state Icarus run showed s_axis_tready,
m_axis_tvalid, mbist_done and mbist_fail known from the fifth reset edge on,
and the memory test passed with good macros and failed on a stuck bit
planted in bank 5 and in the prefix log macro. The testbench passed every
run on that netlist in the sign-off's gate-level check.

10 Limits
=========

The locked sign-off limits hold the values below. The outline fixed at RTL
freeze (section 5.1) is held beside them in the block's sign-off
configuration, as a goal of 23,985 to 23,986 um2 on die_area_um2.

=============================== ===============================================
Limit                           Value
=============================== ===============================================
Kit                             ASAP7
Cells                           at most 96,000, twice the planned 48,000
Clocks, func and mbist          core_clk 1.176 ns, host_clk 1.0 ns
Clocks, shift                   10 ns
Uncertainty (hold / setup)      core 8 / 35 ps, host 8 / 30 ps, shift 8 / 35 ps
Ingress ports (s_axis)          470 ps outside, in and out
Egress ports (m_axis)           450 ps outside, in and out
Ports in shift                  3.0 ns outside
Drivers and loads               BUFx4_ASAP7_75t_L, 5 fF
Crossings                       maximum delay 1.0 ns
Macro power for IR              2.0 mW per bank, 1.5 mW per log macro
Static IR drop                  2.4% per rail at the virus power
Routing                         signals up to M7, supply up to M9
Throughput                      at least 0.999 events and responses a cycle
=============================== ===============================================

Sign-off checks timing, crossings, the grid and the IR drop against these.
The project's own scripts measure the rest, each on the final database or
netlist, and each is also run on a damaged input that it must fail on:

================================ =============================================
Script                           Measures
================================ =============================================
``scripts/check_final.py``       utilization of the area free of macros and
                                 keep-outs, the SLVT share (at most 35% of
                                 instances), the bump map against the outline
                                 and section 6.1
``scripts/ir_maps.py``           a map of each rail's drop at 1.25 times the
                                 virus power, from the sign-off's voltage files
``scripts/scan_shift.py``        scan shift through every chain
``scripts/reset_xcheck.py``      no unknown control output after reset, in a
                                 four-state simulation
``scripts/mbist_fault.py``       memory BIST passing with good macros and
                                 failing on a planted stuck bit
================================ =============================================
