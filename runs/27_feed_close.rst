.. ----------------------------------------------------------------------------
.. 27_feed_close.rst  Feed close of the table, and its layout
.. ----------------------------------------------------------------------------

=============================================
Run 27: Feed Close of the Table and Its Layout
=============================================

1 Commands
==========

On 2026-12-25, in /work/main, with the build folder of run 26 and eight
threads for the flow:

- The hot run with seven new mixed patterns (ea8fedb) on the RTL of
  e846fcd, built outside the sign-off with the sign-off's Verilator command
  at 5 ways and, through ``scripts/table_ways.sh``, at 3 ways, to show the
  patterns failing.
- A scratch copy of the bench with the same seven patterns and a run of
  161 traffic cases, each at two seeds, built outside the repository at
  3, 4, 5 and 6 ways for every candidate repair. The cases: every 2nd to
  16th beat returning, 5% to 40% of the beats returning at random, bursts
  of 4 to 36 returning beats in 72, a hot tag on every 2nd to 8th beat,
  all with strides 257 and 1 on counter 333 or on the banks in turn, and
  counter 333 from random contexts of pools of 8 to 600 with strides 257,
  1 and 7.
- Flow synthesis (``make synth NUM_CORES=4`` in scratch worktrees) of the
  candidates, for their area.
- ``make function JOBS=6`` at a07ac35, ``make ways`` with all twelve runs
  at 3, 4, 5 and 6 ways at 56db710.
- ``make signoff NUM_CORES=8 JOBS=6`` from synthesis at f098f7e (stopped by
  the floorplan check), at a07ac35 (stopped after the global route) and at
  56db710 (run 27).

2 Cause
=======

A record reaches the log in every cycle of a sustained stream, and the
response builder reads at most one a cycle, so a cycle in which the
builder reads nothing is never made up. A record in an open entry cannot
be read. When contexts come back while their entries are open, S2 hits
instead of allocating and needs fewer victims, so the closes come in
bursts. Between the bursts the builder runs dry, and in the next burst the
closed entries fill the 20 places behind S2 until it stalls on the retire
credit. The pressure close of run 26 does not act in these streams, since
hits and reopened tags keep its count low.

3 Repair
========

The feed close (Katun-AOE Specification, section 3.4) closes an entry early
while the builder runs short. The counter store reports its backlog (retire
queue, bank stages 1 to 3 and emit queue). While the stream count (one up
for a beat in S2, eight down for a cycle without, 0 to 31) is 16 or more
and the backlog plus the close register is below 12, a cycle in which S2
needs no close, with nothing expired or overdue and the age credit free,
closes the first open entry that is at least 8 cycles old and not in S2's
set. The age is state 5 of each entry's tick register, entered when the
low three stamp bits first match the free-running count. S2's set is held
in eight flops of its own.

The candidates were judged in this order:

- Closing any open entry outside S2's set in every free cycle while the
  backlog was below 12 ran every case at 0.9993 or more, but the config
  run's barrier order and the contexts run's pass-limit and bank-rotation
  cases failed: entries of short bursts closed before the barrier, and the
  probe of a rotation closed early in one bank layout and late in the
  other.
- The stream count kept short bursts and idle blocks as before. The bank
  rotation still differed, since each early close of a rotating counter
  made its next event an allocation and so another free close cycle.
- The 8-cycle age ended that chain and passed every run at 5 ways. A
  16-cycle age also passed, but left bursts on the banks in turn at 0.9972
  at 3 ways.
- Closing only in cycles in which S2 hits left the third mixed pattern at
  0.9751.
- Expiring entries early (at 8, 16 or 24 cycles) instead of closing them
  took a hot tag's entry before its 32-cycle age, against the hot run's
  latency floor; leaving out S2's set or the entry that S3 writes dropped
  the seventh mixed pattern to 0.9972 or 0.9988.
- Without the pressure close the six new-context patterns of run 26 fell
  to 0.977, so it stays.

A second loss, the walk's lost cycle when the last record of the
only queued entry is read in the cycle in which the next entry arrives, was
repaired in f098f7e and taken out again in a07ac35. Flow synthesis of the
variants gave these areas, against 13,171.1 um2 for e846fcd: the feed close
with the new walk 13,212.4 um2 (52.2% at the start of placement, over the
floorplan check's 52%), the same with the age in the tick register 13,215.3,
with the walk coded another way 13,207.7, and without the new walk
13,143.3. The walk's change moved about 950 cells in ABC's mapping. With the
feed close the seven patterns measure the same with and without it (0.9997
to 1.0000 with, 0.9998 to 1.0000 without, at 3 and 5 ways), so the lost
cycle remains and is listed as open.

4 Results
=========

The seven mixed patterns of the hot run, the lower of events and responses
a cycle, each over 20,000 cycles after 2,000:

======================== ====== ====== ====== ====== ====== ====== ======
Build                    Pat. 1 Pat. 2 Pat. 3 Pat. 4 Pat. 5 Pat. 6 Pat. 7
======================== ====== ====== ====== ====== ====== ====== ======
e846fcd, 5 ways          0.9941 0.9883 0.9610 1.0000 0.9965 0.9961 0.9933
e846fcd, 3 ways          0.9852 0.9808 0.9473 0.9868 0.9832 0.9908 0.9907
======================== ====== ====== ====== ====== ====== ====== ======

On the repaired RTL the scratch sweep gives at least 0.9995 at 5 ways and
0.9996 at 3 ways over its 322 runs, and every run of the scratch bench
passes at 3 and 5 ways, except the memory-test run at 3 ways. Its
mbist_cancel case offers 64 virus beats with the host stalled and waits
until all are taken. With the feed close a three-way table takes 61 before
s_axis_tready falls (its retire queue and emit queue full and S2 stalled on
a victim), so the case runs into the watchdog. No limit of the
specification sets how many beats the block takes while the host stalls.
The test stays in and fails at 3 ways.

``make function JOBS=6`` at a07ac35: lock, design 14 of 14, bench 16 of
16, coverage 99.73% of lines (734 of 736) and 99.36% of branches (312 of
314), mutants 28 of 30 and 18 of 20 in control. Besides the egress FIFO's
write ready (as in release 1.4), the survivors are in the new tick state:
'valid_q && ticks == 3'd0' stuck at 0 in set 7, way 3, and the low stamp
compare stuck at 0 in set 7, way 3 and stuck at 1 in set 2, way 2. The
bench then gained a probe in every way of every set that the feed close
must answer 21 to 32 cycles after acceptance (9deaa25). It answers the
three mutants after 49, 49 and 16 cycles, and ``signoff run --only
lock,design,bench,mutants`` on that bench catches 29 of 30 and 20 of 20 in
control, with release 1.4's survivor alone. On the real RTL the probes are
answered after 23 to 27 cycles at 3 to 6 ways.

5 Layout
========

Run 27 is ``make signoff NUM_CORES=8 JOBS=6`` from synthesis at 56db710, on
the build folder of run 26, whose stages the new RTL invalidates. The
flow's settings are those of run 26, with the ECO stage's repeaters on long
nets with few loads (75e1244). The first start, at f098f7e, stopped at the
floorplan check (52.2%). The second, at a07ac35, placed at 51.7% with
+2.1 ps, left -41.6 ps after the tree's repair and -71.4 ps after the
global route's repair, at the table's tag clock gates from the S2 set
register, and was stopped before the detailed route. The set register's
load then lost the feed close's decode (56db710).

=========================== ============ ============
Stage                       Run 26       Run 27
=========================== ============ ============
Cells from synthesis        49,356       49,074
Utilization at placement    51.9%        51.8%
Placement, setup at SS      +12.9 ps     -28.7 ps
Tree, repaired setup        -10.5 ps     -22.8 ps
Tree, repaired hold         +9.9 ps      +10.0 ps
Global route, before repair -64.8 ps     -64.0 ps
Global route, repaired      +11.6 ps     +10.4 ps
Global route, hold          +8.5 ps      +10.0 ps
Global route, overflow      0            0
Detailed route              3,464 s      3,497 s
Wire                        543,182 um   519,610 um
Routed database, setup      -50.2 ps     -41.9 ps
ECO round 1, repaired       +10.7 ps     +10.6 ps
=========================== ============ ============

The placed database is drawn in runs/katun_aoe_placed_run27.png (the
flow's placed picture, ``make place``, scaled to 1,200 pixels wide).
Placement's worst path with ideal clocks ran from s2_entry[4] to the
combiner's tail register, and the tree, whose s2_entry registers are
clocked early, recovered it. The detailed route ended with no violation.
The ECO stage's first round created no port buffer this time, so the new
repeaters had no net to take.

The ECO stage's first route (``route_with_retry round1``) stopped three
times on pins without access (u_table.entry_tail[81]/SE,
u_log.gen_link[115].link[2]/SE, u_table.entry_tail[180]/SE and
u_table.entry_counter[308]/D), freeing them each time, and ended after
6,205 s. Its timing, from the flow's own reports at SS for setup and FF
for hold, is given below.

=============================== ============ ============
Step of the ECO stage           Setup        Hold
=============================== ============ ============
Routed database                 -41.9 ps     -20.6 ps
Round 1, repaired               +10.6 ps     +10.0 ps
Round 1, routed and extracted   -43.3 ps     -15.1 ps
Round 1, swapped                -4.5 ps      -15.1 ps
Round 2, hold repaired          -4.5 ps      +16.0 ps
Round 2, routed and extracted   -11.2 ps     +15.3 ps
Round 2, swapped                -4.2 ps      +12.3 ps
Finish                          -4.2 ps      +12.3 ps
=============================== ============ ============

Round 2 added 2,706 hold buffers and routed in 2,617 s without a stop. The
ECO stage therefore ends with setup not closed: -4.2 ps from test_mode to
m_axis_tdata[57] under the 1 ns maximum delay of that crossing, -3.6 and
-3.2 ps on two more such paths, and -1.5 ps on the core path from
s2_entry[3] to u_combiner.slot[5]. The swaps of round 1 and of the finish
stopped short of their 5 and 10 ps targets. One clock leaf, the net of
u_combiner.last_record[3]'s clock with one load, ended at 74.3 ps at SS
against the stage's 59 ps bound, since a leaf of one load is not split.

The ECO database is drawn in runs/katun_aoe_routed_run27.png (``make
routed-image``, scaled to 1,200 pixels wide). The finish's worst path, from
7_eco_finish.log, ends::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: m_axis_tdata[57]_reg
    Path Group: path delay
      0.1  990.6 v m_axis_tdata[57]_reg/D (SDFHx1_ASAP7_75t_SL)
    1000.0 1000.0   max_delay
     -13.7  986.3   library setup time
              -4.2   slack (VIOLATED)

6 Open
======

``make signoff`` had started on the views when this record was written.
Its sign-off run and the own checks had not run, and no ``--record`` or
``--release`` run was made, so run 27 has no sign-off figures. With setup
at -4.2 ps in the flow's own timing, the sign-off's slack check is expected
to fail. The layout needs another repair of the setup paths above and of
the one-load clock leaf, as a scripted step of the ECO stage, before it
can be signed off.
