.. ----------------------------------------------------------------------------
.. 25_repairs.rst  Host-reset and throughput repairs, and their layout
.. ----------------------------------------------------------------------------

==========================================================
Run 25: Host-Reset and Throughput Repairs, and Their Layout
==========================================================

1 Commands
==========

On 2026-12-24, in /work/main with an empty build folder (a new machine)
and eight threads for the flow:

- ``signoff run signoff/katun_aoe.toml --only lock,design,bench -j 4`` on
  the RTL of 52b2fd2 (release 1.2 with ECO 1's request logic folded in)
  with the new bench cases, to show them failing.
- ``make function`` at 24515fa (retire queue of 13), 2927a31 (12) and
  3fc9224 (8 slots and 4 in order), each passing.
- ``make model`` at c4f16fe with the new egress reset model.
- ``make eco NUM_CORES=8`` at 24515fa (run 25a), which stopped at the
  floorplan check after placement, at 2927a31 (run 25b), stopped during
  the detailed route when the RTL changed again, and at 3fc9224 (run 25c).
- ``make early NUM_CORES=4`` at 2927a31 beside run 25b. Its thread count
  gave other stage keys, so it synthesized and placed again in the same
  build folder after run 25b's tree stage had finished. Run 25b's global
  route read its own tree database, and the early check passed.

2 Defects
=========

Two defects were found in the RTL of release 1.2 with ECO 1's request
logic.

Responses were lost after a short host reset. host_rst_n enters through
the host domain's reset chain and through the core's own ``sync_2ff`` copy,
and the two were not kept in step. The write side of the egress FIFO
resumed on the core's copy alone, while the host domain raised
restart_request only when its own chain asserted, one host_clk edge after
its reset. With host_clk slow or stopped, or a pulse that no core_clk edge
sampled, the restart came after the core had written the responses of beats
accepted from the fourth core_clk edge after the release, and zeroing both
pointers discarded them.

One counter updated from many contexts in turn ran below 0.999 events a
cycle. Entries that close one a cycle with two records each leave the
builder behind, the emit credit holds retire issue back, and the retire
queue of 8 filled and stalled S2. With a new context on every event, an
expired entry in a set that few events reach got no free close cycle,
because free cycles went to the lowest set first, so it became overdue and
cost a stall cycle.

3 Repairs
=========

Only the core's copy of host_rst_n, or a core reset, empties the FIFO now.
Either takes the write side to STOP, and it leaves STOP only when the copy
shows the host out of reset and read_ack is seen low, so a response made
after the release waits for the new round and is never written into one
that a later flush discards. The host domain's reset holds m_axis_tvalid
low and stops loading. A word that was offered and not taken is offered
again after the reset. restart_request and read_live are gone. A request
that the host has not answered stays open through a single reset, and only
both resets together withdraw it, which also sets the state at power-up.

The retire queue holds 12 entries instead of 8, an age close leaves the
last place to S2, and a free close cycle takes the entry that expired
longest ago (to the 32-cycle step). From run 25c on, the scheduler sees 8
slots, as before, and the other 4 places form an in-order queue behind
them, and the close terms take the lookup result at their last gate. The Specification, section 3.7,
derives 21 places for the worst run of expiries. A queue of 13 gives them,
but at 13 the floorplan put the cells at 52.0% of the free area, over the
floorplan check's 50 +/- 2% on the outline fixed at RTL freeze, so the
queue has 12. An emit queue of 16 instead reached 1.0000 on every pattern
but 52.8%.

4 Bench
=======

The host_reset run gained the short-reset cases and the hot run the four
one-counter patterns (Specification, section 9.2). On the RTL before the
repairs both runs fail, as the table shows. The other ten runs pass.

============================================ ================ ===========
Case or pattern                              Before (52b2fd2) After
============================================ ================ ===========
stopped host_clk, 2 or 3 low edges            15 lost          0 lost
stopped host_clk, 4 low edges                 0 lost           0 lost
host_clk 14 / 20 / 50 ns                      4 / 8 / 15 lost  0 lost
40 ps pulse                                   15 lost          0 lost
packet, stopped / slow / pulse                14 / 8 / 14 lost 0 lost
adds from contexts 0 to 31                    0.8329           1.0000
adds from contexts 0, 9, ..., 279             0.9142           1.0000
adds from contexts 0, 9, ..., 8,991           0.9930           1.0000
random opcode from contexts 0 to 7            0.9907           0.9999
============================================ ================ ===========

At 3fc9224 coverage is 99.4% of lines and 99.0% of branches, and 29 of
30 mutants are caught, 20 of 20 in control logic. The survivor is the
egress FIFO's write ready with its core-reset term stuck at 1, as in
release 1.2 (signoff/pending). The two lines of rtl/egress_fifo.sv that
keep a request that the host has not answered open through a single reset
were not covered at 3fc9224. The host_reset run's case second_pulse_50ns
(785ec3e) reaches them with a second pulse that only the core's copy of
host_rst_n sees; ``make function JOBS=6`` at 785ec3e gave 16 of 16 bench
items, 99.72% of lines (713 of 715) and 99.32% of branches (294 of 296),
and the same 29 of 30 and 20 of 20 mutants. No case has the host's answer
in flight at that moment; only the egress reset model checks that race.

The lost responses are those of beats accepted from the fourth core_clk
edge after host_rst_n rose, all of them refused beats, because they reach
the FIFO first. The rates are events a cycle, and responses a cycle are
within 0.0007 of them. The "after" column is the bench at 3fc9224, equal to the one at 2927a31.

A simulation of cases a to c outside the bench, in a scratch harness on
the same RTL, found the write side live again 8 core_clk cycles after
host_rst_n rose and 9 after core_rst_n rose at the nominal clocks, and 129
with host_clk at 50 ns (Specification, section 2.3).

5 Models
========

``make model`` at c4f16fe: the message model passed with 7,609,027 states
in 182 s, the pipeline model with 2,980,178 states in 117 s, and the new
egress reset model with 9,904,216 states in 124 s. With the host reset
restarting the FIFO as before, the egress reset model fails on an owed
response that is discarded (703 k states). With the write side withdrawing
an unanswered request on the core's copy alone, it fails on a read side
that acts on a write pointer captured while it jumps to zero.

6 Layout
========

Run 25a, with the retire queue of 13, placed the design with +9.0 ps of
setup at SS with ideal clocks and stopped at the floorplan check::

    utilization 52.0% (8033 of 15441 um2 free), 12329 flops on chains, 18 tied spare flops off them
    MISS utilization at the start of placement is 52.0%, target 50 +/- 2%

Run 25b, with the queue of 12, passed every placement check::

    setup_wns_ps 19.0 setup_tns_ps 0.0 (slow)
    cell_area_um2 8102.5 cells 49167 slvt_share_pct 7.0
    utilization 51.9% (8018 of 15441 um2 free), 12223 flops on chains, 18 tied spare flops off them

=========================== ========= ========= ========= =========
Placement, func at SS        52b2fd2   Run 25a   Run 25b   Run 25c
=========================== ========= ========= ========= =========
Retire queue                 8         13        12        8 + 4
Cells                        47,349    48,499    49,167    49,288
Utilization                  50.2%     52.0%     51.9%     51.9%
Setup, ideal clocks          +60.9 ps  +9.0 ps   +19.0 ps  +18.3 ps
=========================== ========= ========= ========= =========

The first column is the same flow through placement on the RTL of 52b2fd2,
made in a separate work tree. In the first three the worst paths start at
s2_entry and end in the combiner. In run 25b they have depth 16 to 19,
against 16 at 52b2fd2. With a scheduler of 13 slots, a placement beside
run 25a's gave -39.7 ps: the larger queue was placed between the table's
tags and the combiner, and the slot paths lost about 130 ps to the wire. In
run 25c the worst path is m_axis_tready into the egress read pointer, and
s2_entry into the combiner has +20.5 ps.

Run 25b went on through the tree and the global route. Its figures lie far
below release 1.2's (run 21, the same flow)::

    KATUN timing tree          setup_wns_ps -259.7 setup_tns_ps -48826.5 hold_wns_ps -63.1 hold_tns_ps -10916.1
    KATUN timing repaired      setup_wns_ps -32.3 setup_tns_ps -2277.6 hold_wns_ps 9.5 hold_tns_ps 0.0
    KATUN timing grt           setup_wns_ps -167.9 setup_tns_ps -27153.5 hold_wns_ps -75.1 hold_tns_ps -350.1
    KATUN timing grt repaired  setup_wns_ps -45.6 setup_tns_ps -3655.5 hold_wns_ps 6.7 hold_tns_ps 0.0

=========================== ================ ================
Setup at SS                 Run 21           Run 25b
=========================== ================ ================
Placement, ideal clocks     +20.3 ps         +19.0 ps
After the tree's repair     +11.1 ps         -32.3 ps
After the global route's    +1.7 ps          -45.6 ps
repair
=========================== ================ ================

The placement is as good as release 1.2's, so the loss comes in the tree
stage. Before its repair the worst path ran from s3_table into the
combiner's clock gate u_last_gate, whose clock arrived at 201.4 ps against
558.8 ps at the launching register (381.4 ps of skew), and the ungated
registers spread from 149.5 to 594.1 ps at SS. The tree's branches, taken
by section from the placement, hold other register counts than in release
1.2 (centre_north 737 root sinks and 1,039 registers behind gates, against
718 and 2,380). The cause was not analysed further in this run.

Run 25c, with the scheduler of 8 slots, the 4 in-order places and the
rewritten close terms, came through the tree stage like release 1.2::

    KATUN timing tree          setup_wns_ps -163.5 setup_tns_ps -26902.5 hold_wns_ps -40.2 hold_tns_ps -3435.8
    KATUN timing repaired      setup_wns_ps 8.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    KATUN timing grt           setup_wns_ps -42.6 setup_tns_ps -239.2 hold_wns_ps -3.3 hold_tns_ps -14.9
    KATUN timing grt repaired  setup_wns_ps 6.6 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0

=========================== ============ ============ ============
Setup at SS                 Run 21       Run 25b      Run 25c
=========================== ============ ============ ============
Placement, ideal clocks     +20.3 ps     +19.0 ps     +18.3 ps
After the tree's repair     +11.1 ps     -32.3 ps     +8.3 ps
Global route, before and    -55.8 /      -167.9 /     -42.6 /
after its repair            +1.7 ps      -45.6 ps     +6.6 ps
=========================== ============ ============ ============

The placed layout of run 25c is ``runs/katun_aoe_placed_run25c.png``
(the flow's picture of ``3_place.odb``, scaled down).

Run 25c's early check (``signoff run --early`` on a copy of its placed
database) passed.

7 Route and ECO stage
=====================

Run 25c's detailed route was killed in its first pass by the end of a
session. ``make signoff NUM_CORES=8`` on the same build folder at
1a8fd9f found synthesis to the global route up to date by content and
routed again from the global route's database: 4,337 s, 0 violations after
the ninth pass, 538,001 um of wire (release 1.2: 3,643 s and 524,357 um).
The final stage took 225 s.

The ECO stage's figures come from its KATUN lines (setup at SS and hold at
FF, on extracted parasitics where named), beside run 23's.

========================== =================== ==================
Step                       Run 25c             Run 23
========================== =================== ==================
routed, extracted          -48.7 / +3.0 ps     -37.5 / +0.4 ps
round 1 repaired (est.)    +13.1 / +10.0 ps    +16.2 / +10.0 ps
round 1 route              5,344 s, 2 stops    3,455 s, 1 stop
round 1 routed, extracted  -5.5 / +1.3 ps      -37.7 / +3.5 ps
after the swaps            +7.3 ps (16 swaps)  +1.7 ps (20 swaps)
round 2 sized              +7.3 / +8.8 ps      +14.3 / +14.1 ps
round 2 route              3,175 s, 0 stops    5,089 s, 1 stop
round 2 routed, extracted  -4.2 / +9.2 ps      +14.1 / +14.0 ps
after the swaps            +6.6 ps (19 swaps)  no swap needed
last session               +6.6 / +10.4 ps,    +14.1 / +14.0 ps,
                           0 slew pins         0 slew pins
========================== =================== ==================

The stage renamed 16 instances and 242 nets before its first extraction.
Round 1 split five clock leaves whose slew was over the limit (the
counter store's p2 and p3 leaves and one host_clk leaf, worst 89.2 ps),
placed 129 cells, and freed 165 changed signal nets, 10 clock nets and 281
signal nets over new pins. Its route stopped twice on pins without access
in the table and the spill queue, freed the nets at them and routed again.
Round 2 added 2,479 hold buffers against a margin of 16 ps. Eleven
endpoints kept less, because a buffer there would cost setup below the
stage's guard, most of them u_store.p1_total bits with 13 to 14 ps of
setup left, so hold at FF stood at +8.8 ps before the route against the
project's own 10 ps. The route freed 2,473 changed signal nets and 2,593
signal nets over new pins, and no clock net. The last session swapped
threshold voltages in two hold steps (two head_q flops of the counter
store, for u_store.p1_head[3]_reg/D, 9.2 to 12.9 ps; four endpoints at
scan inputs of m_axis_tdata registers were left to the other steps) and
one slew step, and left no endpoint below 10 ps of hold. The stage took 9,322 s (run 23:
9,022 s).


8 Sign-off
==========

``signoff run signoff/katun_aoe.toml --record -j 8`` on the ECO database
of run 25c ended SIGNOFF PASS with 28 checks in 36 min 44 s, beside
``make signoff``'s views, and wrote runs/signoff.csv (commit e6a00fd, the
release commit of release 1.4). ``make signoff NUM_CORES=8``, started at 1a8fd9f, went on from the ECO
stage to the views, its sign-off run (SIGNOFF PASS with 29 checks, the
lock and record checks among them, on the bench of 785ec3e and the record
of e6a00fd) and every own check, and exited without an error after 5 h
16 min in all. ``signoff run signoff/katun_aoe.toml --release -j 6`` at
e6a00fd, beside it, ended SIGNOFF PASS with 29 checks in 41 min 40 s.
The flow's inputs are the same at e6a00fd as at 1a8fd9f.

The main figures are given below, against release 1.2 (run 23).

================================ ==================== ====================
Figure                           Release 1.2 (run 23) Release 1.4 (run 25c)
================================ ==================== ====================
Synthesized cells (sign-off)     47,355               49,407
Placed cells, ECO database       54,734               56,690
Setup, SS (func)                 +14.1 ps             +11.5 ps
Hold, FF (every mode)            +14.0 ps             +10.4 ps
Hold buffers (scan/macro/other)  3,897 (2,559/114/    3,831 (2,533/48/
                                 1,224)               1,250)
core_clk flops, SS mean          463.7 ps             441.4 ps
core_clk flops, SS range         429.2-503.6 ps       415.2-485.9 ps
Spread, SS                       74.4 ps              70.7 ps
s2_entry arrival, SS             405.9 ps             332.5 ps
Clock slew, TT                   48.8 ps              45.5 ps
Worst output slew, 5 fF, SS      43.2 ps              42.2 ps
ECO stage                        9,022 s              9,322 s
ECO routes                       3,455 s and 5,089 s  5,344 s and 3,175 s
IR at virus power, VDD / VSS     1.94% / 2.14%        2.12% / 2.24%
Power, virus workload            53.9 mW              54.4 mW
Wire                             524,357 um           539,676 um
================================ ==================== ====================

Setup at SS falls by 2.6 ps and stays positive. Its worst path runs from
the prefix log macro's read data into the response register, an estimate
through the macro's typical-only model. Hold at FF is +10.4 ps on a scan
path between two m_axis_tdata registers, above the project's own 10 ps.
The s2_entry registers now arrive 108.9 ps before the mean of the other
registers, against 58 ps in release 1.2, so the sign-off's clock skew
figure rose to 153.8 ps; the sign-off sets no bar on it, and the cause
was not analysed. The timing, power and IR figures rest on the SRAMs'
abstract, typical-only models and are estimates.

The record run's verdict and lines of the own checks, from the logs of
this run, with spacing and locations shortened::

    SIGNOFF PASS katun_aoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass  setup/func/SS: 0.011502 ns (at least 0), u_log.u_log_prefix.u_macro/rdata_out[37] to response_data[49]_reg/D
    pass  hold/func/FF: 0.010355 ns (at least 0), m_axis_tdata[3]_reg/QN to m_axis_tdata[12]_reg/SI
    pass  drop/VSS: 2.2421 % (at most 2.4), 15.7 mV at clkbuf_leaf_2_clkbranch_core_centre_north
    output slew at slow, 5 fF: 0 of 148 outputs above 320 ps, worst m_axis_tdata[98] rise 42.17 ps in the block
    KATUN clocks slow     core_clk flops        12049   441.4   415.2   485.9
    KATUN spares 508 cells in 35 clusters, 0.90% of 56700 cells
    VSS  worst  19.62 mV  2.80% at 1.25 x power (15.70 mV 2.24% as solved) on clkbuf_leaf_2_clkbranch_core_centre_north
    utilization 59.2% of the 15441 um2 free of macros and halos (9141 um2 of cells and taps; 58.5% without taps)
    SLVT 6.73% (3817 of 56690 instances without taps, fill and decap), limit 35%
    PASS scan_shift: 16 chains, core 0-14 802-803 flops, host 15 155 flops, 12189 of 12189 flops on chains, 5 inverting, 1059 shift cycles matched
    PASS func SS: setup +11.5 ps in u_slice0 (estimate, through a macro), hold +29.4 ps in u_slice0
    PASS func FF: setup +433.4 ps in u_slice0 (estimate, through a macro), hold +10.4 ps in u_slice0
    own-faults: every fault caught

The view read-back passed 8,057 of 8,057 items, own-faults caught 29 of 29
cases with 8 controls passing, and flat timing of four copies equals the
block in func and shift at SS and FF for hold and for setup at SS. The IR
maps are ``runs/katun_aoe_ir_VDD_run25c.png`` and
``runs/katun_aoe_ir_VSS_run25c.png``, and the routed picture
``runs/katun_aoe_routed_run25c.png``.

9 Not Done
==========

``make integration-figures`` was not run as one target: its port-slack
script stops on run 25c's timing tables (no hold path of func FF starts or
ends at m_axis_tready), and the other four scripts were run one at a time.
The cause of the hold buffers against release 1.1 and of the earlier
s2_entry clock was not analysed. No crosstalk analysis was made. The
egress and host_clk x ranges and the clock nets with and without the
spacing rule come from queries of the ECO database outside the flow.
