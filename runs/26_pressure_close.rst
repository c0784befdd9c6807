.. ----------------------------------------------------------------------------
.. 26_pressure_close.rst  Pressure close of the table, and its layout
.. ----------------------------------------------------------------------------

==================================================
Run 26: Pressure Close of the Table and Its Layout
==================================================

1 Commands
==========

On 2026-12-25, in /work/main with the build folder of run 25c and eight
threads for the flow:

- The bench runs on the RTL of release 1.4 (3fc9224) with the six new
  patterns, built outside the sign-off with the sign-off's Verilator
  command at 3 to 6 ways (``make ways`` at 3ab334b), to show them failing.
- ``python3 model/close_port.py`` with and without ``--pressure`` and
  ``--sweep``, the cycle model of the close port used to find the cause and
  to choose the repair.
- All twelve bench runs at 5 and 3 ways on the repaired RTL (52ec4d3),
  built the same way outside the sign-off.
- ``make function JOBS=6`` at d05de23, and ``make ways`` with all twelve
  runs at 3, 4, 5 and 6 ways on the same RTL and bench.
- ``make signoff NUM_CORES=8`` from synthesis at the flow inputs of
  d05de23 (run 26). A first start at 52ec4d3 was stopped in global
  placement, because that commit's design.json listed a thirteenth bench
  run, which the sign-off's design check refuses, and design.json is an
  input of synthesis.

2 Cause
=======

Every entry takes exactly one cycle of the close port, whether it closes as
a victim, on another opcode, by age, by the barrier or as overdue. When a
new context arrives with nearly every event, the table allocates once a
cycle and therefore needs the port in every cycle. S2 takes it for its own
victims, and an expired entry can close only in a cycle in which S2 needs
none, which is a cycle in which S2 allocates into a free way. If no entry
has expired in such a cycle, the port stays idle and the close is lost for
good. The table then holds one entry more than the port can clear, an
expired entry in a set that few events reach becomes overdue, and S2 stalls
for it. In the cycle model the count of stall cycles equals the count of
idle port cycles in every pattern, as it must.

The age order of release 1.4 chose which expired entry took a free cycle,
but it added no free cycle. A later overdue age only moves the loss (the
model gave 0.988 for the second pattern with the overdue age at 448
cycles), and a second close port does not fit the outline fixed at RTL
freeze.

3 Repair
========

A close cycle is used in every cycle in which S2 allocates into a free way,
while the stream is one of new tags. The table counts allocation pressure:
new tags count up by one, hits, reopened tags and cycles without a beat in
S2 count down by eight, and the count stays within 0 to 127. From 64 on,
an allocation into a free way with no entry expired or overdue closes the
first open entry (lowest set, then lowest way) in the same cycle, within
the age close's credit (Specification, sections 3.4 and 3.7).

The count keeps merging entries open. Contexts that come back within the
32-cycle age hit before 64 allocations have passed, and a stream in which
more than one event in nine finds its tag keeps the count low. The rules of
the count were found in this order:

- Without a count, every allocation into a free way closed an entry, and
  one counter updated from 32 contexts in turn lost all its merges in the
  model, because each early close made the next allocation a free one.
- A count that ignored gaps stayed high after a drain. The config run's
  eight events in eight sets, which a barrier must close in set order,
  then closed one another early, and the contexts run's pass-limit rounds
  closed entries out of the order that the bench derives from the opcode
  changes.
- Counting gaps down by one left the pass-limit rounds failing, since a
  drain did not clear the count. Counting them down by eight passed them,
  but a reopened tag still counted up, and in the bank-rotation case, where
  every event reopens the way of its tag, the probe was closed early and
  answered after 19 cycles instead of 50.
- Counting reopened tags down by eight, as hits, passed every run.

4 Results
=========

The six patterns of the hot run, events a cycle, each measured over 20,000
cycles after 2,000 (responses per cycle within 0.0007 of these):

============================ ====== ====== ====== ====== ====== ======
Build                        Pat. 1 Pat. 2 Pat. 3 Pat. 4 Pat. 5 Pat. 6
============================ ====== ====== ====== ====== ====== ======
3fc9224, 3 ways              0.9616 0.9780 0.9616 0.9980 0.9971 0.9884
3fc9224, 4 ways              0.9525 0.9722 0.9616 1.0000 0.9960 0.9861
3fc9224, 5 ways              0.9590 0.9685 0.9616 1.0000 0.9968 0.9911
3fc9224, 6 ways              0.9712 0.9649 0.9712 1.0000 0.9980 0.9941
52ec4d3, 3 and 5 ways        1.0000 1.0000 1.0000 1.0000 1.0000 1.0000
============================ ====== ====== ====== ====== ====== ======

The cycle model gives the same figures for 3fc9224 to the fourth decimal,
except 0.9526 for the first pattern at 4 ways. With the pressure close it
gives 1.0000 for all six patterns at 3 to 6 ways, and over a sweep of 504
streams (contexts n mod 40 to 3,000 with six strides, on one counter, on the
counters in turn or on random counters, at 3 to 6 ways) its lowest figure is
0.9999. Without the pressure close 126 of the 504 fall below 0.999, down to
0.9428. The model leaves out the retire side beyond the credit, so it is a
guide, not a measurement.

On the repaired RTL every other bench run passes at 5 and 3 ways with its
figures unchanged, the hot run's other patterns among them (lowest 0.9999,
random opcodes from contexts 0 to 7) and the contexts run's probes (bank
rotations answered after 18 and 146 cycles, most passes of an oldest entry
4). Synthesis gives 49,356 cells and 13,171.1 um2 (13,167.4 um2 in run
25c), and the cells take 51.9% of the free area on the fixed outline.

With the pressure close counting gaps down by one, the memory-test run at
3 ways once hung in the case that stalls the host before raising mbist_en:
the bench waits for 64 beats to be taken, and the block, its retire queue
and table full, took fewer. The final rule does not show it, and the bench
passes at 3 to 6 ways, but the case leaves little margin at 3 ways.

``make function JOBS=6`` at d05de23: lock, design 14 of 14, bench 16 of 16,
coverage 99.72% of lines and 99.34% of branches, mutants 29 of 30 and 20 of
20 in control, with the same survivor as release 1.4 (the egress FIFO's
write ready with its core-reset term stuck at 1). ``make ways`` with all
twelve runs passes every run at 3, 4, 5 and 6 ways, with the hot run's
lowest figure 0.9999 and the six new patterns at 1.0000 at each size.

5 Layout
========

Run 26 is ``make signoff NUM_CORES=8`` from synthesis on the build folder
of run 25c, whose stages the new RTL invalidates. The flow's settings are
those of release 1.4.

=========================== ============ ============
Stage                       Run 25c      Run 26
=========================== ============ ============
Cells from synthesis        49,417       49,356
Utilization at placement    51.9%        51.9%
Placement, setup at SS      +18.3 ps     +12.9 ps
Tree, repaired setup        +8.3 ps      -10.5 ps
Tree, repaired hold         +10.0 ps     +9.9 ps
Global route, before repair -42.6 ps     -64.8 ps
Global route, repaired      +6.6 ps      +11.6 ps
Global route, hold          +10.0 ps     +8.5 ps
Global route, overflow      0            0
=========================== ============ ============

The tree's worst paths before its repair ended at the m_axis_tdata
registers (-191.7 ps), and its repair left -9.8 ps at m_axis_tdata[94].
The largest setup skew was 302.5 ps, from s3_table to the combiner's
clock gate, as in run 25b. The global route's repair recovered the
setup, so the detailed route was started. It ended with no violation in
3,464 s and 543,182 um of wire (run 25c: 4,337 s and 538,001 um). The ECO
stage then ran in 6,688 s (run 25c: 9,322 s). Its timing, from the flow's
own reports at SS for setup and FF for hold, is given below.

=============================== ============ ============
Step of the ECO stage           Setup        Hold
=============================== ============ ============
Routed database                 -50.2 ps     +1.1 ps
Round 1, repaired               +10.7 ps     +10.0 ps
Round 1, routed and extracted   -79.7 ps     +8.4 ps
Round 1, swapped                +5.4 ps      +7.0 ps
Round 2, hold repaired          +5.4 ps      +16.0 ps
Round 2, routed and extracted   +5.5 ps      +14.4 ps
Round 2, swapped                +10.6 ps     +11.0 ps
Finish                          +10.6 ps     +12.6 ps
=============================== ============ ============

Round 1's route took 3,618 s with one stop on a pin without access, and
round 2's 2,540 s with none. The ECO database is drawn in
runs/katun_aoe_routed_run26.png (``make routed-image``). Round 2 added 2,623 cells, most of them hold
buffers. ``make signoff`` then wrote the views and started its sign-off
run, and ``signoff run signoff/katun_aoe.toml --record -j 6 --out
build/signoff/record`` was started beside it, because the full run's record
check compares with run 25c's figures until run 26's are recorded.

6 Sign-off
==========

The sign-off run of ``make signoff`` (``signoff run signoff/katun_aoe.toml
-j 8 --out build/signoff/full``) on run 26's ECO database ended::

    FAIL  electrical   10 of 19 items passed, 605 s
            fail slew/func/SS: 1 pins over; worst u_host_reset.sync_stage1_reg/SI 0.3978 ns (at most 0.32)
    FAIL  record       37 of 40 items passed, 0 s
    SIGNOFF FAIL katun_aoe (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The electrical item fails at every mode and corner on the same pin (0.3978,
0.3816 and 0.3736 ns at SS, TT and FF). Its net runs from the port buffer
of scan_in[15], the start of the host chain, on the west edge (x = 1.2 um)
to the first stage of the host reset synchronizer, which global placement
put at x = 173.0 um, about 172 um away (a query of the ECO database outside
the flow). The flow's last step reported this pin (slew_pins 1) and does not
buffer it. It needs a buffer on that net as a scripted step of the ECO
stage, which was not written in this session. The record item fails as
expected: twelve figures of the new patterns are not yet in
runs/signoff.csv, and two others moved, bench_mbist_stall_start_to_last_response_ns
(16.35 against 12.822 ns) and excepted_endpoints (2,252 against 2,238).
Every other check passed, among them slack, clocks, ir, power, drc, lvs,
equiv, bench, gatesim and mutants. The figures are compared below.

================================== ========================== ==========================
Figure (sign-off)                  Run 25c                    Run 26
================================== ========================== ==========================
Setup, func (SS / TT / FF)         +11.5 / +178.6 / +255.1 ps +11.1 / +205.2 / +246.6 ps
Setup, shift at SS                 +234.0 ps                  +235.4 ps
Hold (SS / TT / FF)                +29.4 / +17.1 / +10.4 ps   +28.5 / +19.2 / +12.6 ps
IR drop at virus power             2.12%                      2.13%
Power                              54.4 mW                    54.6 mW
Clock slew at TT                   45.5 ps                    53.1 ps
Clock skew                         153.8 ps                   86.2 ps
Wire                               539,676 um                 544,874 um
Placed cells                       56,690                     56,872
Synthesized cells (sign-off count) 49,407                     49,346
================================== ========================== ==========================

The record run beside it ended ``SIGNOFF FAIL katun_aoe (not signed off):
27 passed; failed: electrical`` with the same pin. The runs/signoff.csv
that it wrote was not committed, so the file keeps release 1.4's record
until a layout of this RTL passes. Not done in this session: the own
checks that ``make signoff`` runs after its sign-off run (flat timing,
final checks, netlist checks, own faults) had not ended, and no release
run was made. The timing, power and IR figures rest on the SRAMs'
abstract, typical-only models and are estimates.
