.. ----------------------------------------------------------------------------
.. 13_eco.rst  ECO stage judged on extracted routes, and its sign-off
.. ----------------------------------------------------------------------------

====================================================================
Run 13: ECO Stage Judged on Extracted Routes, and Its Sign-Off
====================================================================

1 Purpose
=========

Run 12's ECO stage took the nets that it changed from global-route
estimates: it read +10.7 ps of setup, and the routed result missed by
21.9 ps. Clock slew on one leaf of u_store.p2_clk (R-8) and data slew on a
few pins were still over their limits. This run reworks the ECO stage on
run 12's routed database (flow inputs of d23508e up to the final stage,
which are unchanged) and signs off its result.

2 What the ECO Stage Does Now
=============================

The stage runs five OpenROAD sessions (flow/flow.mk, target ``eco``):

1. ``flow/eco.tcl`` loads the routed database with the flow's SPEF at both
   corners, buffers every port that shares its net with logic, splits the
   clock leaves whose register pins exceed 59 ps of slew at the slow
   corner (about 54 ps at typical), repairs slew, setup to 10 ps and hold
   to 10 ps, legalizes, frees the wires of changed nets and of cells
   within 1 um of a changed cell, routes them (with the DRT-1231 retry of
   run 12) and writes 6_eco_round1.odb.
2. ``flow/eco_extract.tcl`` extracts that database with the kit's rules and
   writes a SPEF, and nothing else.
3. ``flow/eco_round2.tcl`` loads the database with that SPEF, fixes setup
   by threshold-voltage swaps (made in the database: every cell of the
   worst path not yet SLVT gets its SLVT twin, pass by pass, to a 5 ps
   margin), gives the driver of each data pin still over the slew limit
   the next larger cell of its function, splits clock leaves still over the
   bound, routes the changed nets and writes 6_eco_round2.odb.
4. ``flow/eco_extract.tcl`` extracts that database.
5. ``flow/eco_finish.tcl`` loads it with that SPEF, swaps once more to a
   3 ps margin if needed, fails if any signal net has no wire, places fill
   and writes 6_eco.odb, which the flow finishes as the variant ``eco``.

Three faults of the tools were found on the way, each on run 12's routed
database:

- The resizer's threshold-voltage swap runs inside an incremental global
  route, and the end of that route took the wires off every net of a
  swapped cell. One swapped OA222 took six nets' wires (a probe on the
  ECO database: 22 unrouted nets before, 28 after ``global_route
  -end_incremental``). A database swap outside that route kept every
  wire.
- Extraction (``extract_parasitics``) changes what its session holds: on
  6_eco_round1.odb the router's checker found 35 markers in a window of
  20 x 32 um (x 160 to 180, y 40 to 72 um), and 42,979 in the same window
  after an extraction in the same session. The flow's own final report
  writes its database before it extracts. The ECO stage now extracts only
  in sessions that write nothing but a SPEF.
- The resizer's slew repair, run in a session that had routed, stopped on
  nets whose global routes did not reach every pin (RSZ-0074), so the
  second round sizes drivers itself.

The first form of the stage (commit 958bc31) ran both rounds in one
session. Its database reached sign-off (section 5, first attempt) with
slack, electrical and clocks passing, and failed routing, DRC, LVS and
parasitics: 22 nets had no wire (the first fault) and the rules failed
across the block (the second fault). Commits bc511e2 and ade3b1a fixed
them.

3 Commands
==========

The ECO of this run was made in two parts on the build folder of run 12
(flow inputs up to the final stage unchanged since d23508e):

- Session 1 is that of ``make eco NUM_CORES=8`` at commit 958bc31, which
  wrote 6_eco_round1.odb right after its first route and before any
  extraction. Its repair and route are the same commands as session 1 of
  ade3b1a. The pin of run 12's router stop was freed up front from the
  build folder's list, so the route did not stop.
- Sessions 2 to 5 ran at commit ade3b1a with the commands of the ``eco``
  target (same scripts, same variables, eight threads), followed by the
  flow's ``do-6_report do-gds`` for the variant ``eco``.

The sign-off and the own checks then ran on the result::

    signoff run signoff/katun_aoe.toml -j 12 --out build/signoff/run13
    make final-checks
    make netlist-checks

A second session's detailed route ran beside another flow's route on the
same machine, and the two took up to 46 of its 47 GB.

4 ECO Stage Figures
===================

The stage's own timing, at the slow corner for setup and the fast corner
for hold, with the count of data pins over 0.32 ns and of register clock
pins over the 59 ps bound at the slow corner:

==================== ======== ======== ======== ========== ===========
Point                Setup    Setup    Hold     Data slew  Clock slew
                     WNS (ps) TNS (ps) WNS (ps) pins       pins
==================== ======== ======== ======== ========== ===========
routed (run 12)      -9.8     -9.8     -4.7     122        13
session 1, estimated +10.7    0.0      +10.0    2          2
session 1, extracted -56.1    -721.0   +5.8     19         7
after 25 swaps       +13.6    0.0      +5.8     19         7
session 3, estimated +13.6    0.0      +4.9     10         0
session 3, extracted -2.5     -3.9     +5.8     12         0
after 7 swaps        +4.8     0.0      +5.8     12         0
==================== ======== ======== ======== ========== ===========

Session 1 added 6 port buffers, 14 slew buffers and 95 hold buffers, made
5 swaps, split two clock leaves (clknet_3_7_0_u_store.p2_clk: 7 sinks
stay, 3 move to a copy of its BUFx12; clknet_4_4_0 of the u_log write
gate: 1 and 5), and routed 2,668 nets in 1 h 7 min. Session 3 sized four
drivers (two hold buffers used as repeaters became BUFx2, a BUFx3 became a
BUFx4, and wire11156 went to BUFx24, the largest buffer, with its load pin
place8781/A still over), split the clknet_4_5_0 leaf of the u_log write
gate (1 and 7), and routed 234 nets in 1 h 0 min.

The estimates before each route were wrong by 66 ps (session 1) and 16 ps
(session 3) of setup; the swaps after each extraction make up for it with
no route.

5 Sign-Off
==========

The full sign-off of the ECO stage's database ran in 21 minutes with
twelve jobs (commit ade3b1a, signoff/pending of run 12) and ended::

    SIGNOFF FAIL katun_aoe (not signed off): 26 passed; failed: slack,
    clocks; open: electrical

Slack and clocks failed only on their pending rows of run 12, under which
nothing failed any more: setup and hold are met in every mode and corner,
and clock slew is 51.0 ps at TT against 60 ps. Those rows left
signoff/pending, so with its present rows the same database ends OPEN on
electrical alone. Routing (0 shorts, 0 opens, no rule), DRC (no rule item
beyond a stock block's), LVS (7 of 7), parasitics, IR, power, gatesim
(24 of 24), equiv, crossings, bench, coverage, mutants, goals and record
(19 of 19, within 2% of runs/signoff.csv) passed. Worst slack in ps:

====== ====== ====== ====== ====== ====== ======
Mode   Setup  Setup  Setup  Hold   Hold   Hold
       SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   +4.8   +218.2 +277.2 +24.4  +15.1  +5.8
mbist  +4.8   +218.2 +277.2 +24.4  +15.1  +5.8
shift  +236.9 +429.6 +538.6 +24.4  +15.1  +5.8
====== ====== ====== ====== ====== ====== ======

================================ ==================== ====================
Item                             Run 12, before ECO   Run 13, ECO database
================================ ==================== ====================
Setup, worst at SS               -9.8 ps, 1 endpoint  +4.8 ps
Hold, worst at FF                -4.7 ps, 11 endpts   +5.8 ps
Clock slew at TT                 76.8 ps, 10 pins     51.0 ps
Data slew over 0.32 ns           122 pins at SS       12 pins at SS, TT, FF
Ports beside logic               6                    0
Routing, DRC, LVS                pass                 pass
Wire length                      521,206 um           520,946 um
Cells in the database            51,038               51,157
Power, virus workload            52.7 mW              52.8 mW
IR at 1.25 x virus power         VDD 2.34%, VSS 2.47% VDD 2.35%, VSS 2.47%
================================ ==================== ====================

The 12 data pins over the limit are all loads of one net, net11144: 37
loads over 74 by 36 um, driven from (139.9, 40.8) um by wire11156, which
the stage sized from BUFx12f to BUFx24, the largest buffer. The worst is
place8776/A with 0.369 ns at SS, 0.374 ns at TT and 0.387 ns at FF. The
net needs its loads parted between two drivers, as the stage does for
clock leaves.

The IR figures at 1.25 times the virus power come from ``make ir-maps
SIGNOFF_OUT=build/signoff/run13``: VDD 16.4 mV (2.35%) at (247.8, 71.6) um
and VSS 17.3 mV (2.47%) at (148.6, 36.7) um.

6 Own Checks
============

On the ECO stage's database and netlist:

=================== ================================================
Target              Result
=================== ================================================
final-checks        41 items pass; utilization 55.5% with taps
                    (54.8% without), SLVT 7.78% (3,982 of 51,157)
netlist-checks      scan shift through 16 chains, all 11,811 flops;
                    four-state reset; MBIST passes, and fails with a
                    stuck bit planted in bank 5 and in the log prefix
views               LEF, Liberty and SPEF for slow and fast (one
                    session each), netlist, SDC for func, shift and
                    mbist, GDS, bump map; views-readback 1,612 items
                    pass
views-activity      SAIF of this sign-off's workload: 301 ports and
                    195,190 pins over 7,972.7 ns
=================== ================================================

``make own-faults SIGNOFF_OUT=build/signoff/run13`` caught 23 of 23
damaged inputs (scan, reset, MBIST, SLVT, bump map, IR maps, views,
activity), and the good inputs passed as controls.

With signoff/pending brought to this database (the slack and clocks rows
removed, the electrical row rewritten), ``signoff run --only
slack,clocks,electrical --out build/signoff/run13_pending`` ran; slack
(54 of 54) and clocks (24 of 24) passed, and electrical ended OPEN.

7 Not Run or Not Met
====================

- ``make signoff`` from a clean clone with the five-session ECO stage. A
  clone of main with an empty build folder ran ``make final`` to the
  routed database (synthesis to final in 2 h 31 min at eight threads,
  whose netlist and via count equal run 12's) and then ``make signoff``
  at 958bc31, bc511e2 and ade3b1a in turn, each stopped when the fault of
  section 2 was found in the development run; the last was stopped in its
  first route, since its detailed route and this run's second session's
  route together left under 1 GB of the machine's memory.
- A --record run: the record check passed, so runs/signoff.csv keeps its
  figures.
- R-11 (a trunk clock tree) was not tried.

8 Run 13b: Data Nets Split, SIGNOFF PASS
========================================

The second session now also splits a data net whose loads stay over the
slew limit after its driver reached the largest cell, as it splits clock
leaves: a copy of the driver on the same input net takes the far group of
loads (flow/eco_procs.tcl and flow/eco_round2.tcl of commit 70dd47a). Sessions 2 to 5 ran again from the same 6_eco_round1.odb, in a
work folder of their own, with these scripts at eight threads:

==================== ======== ======== ======== ========== ===========
Point                Setup    Setup    Hold     Data slew  Clock slew
                     WNS (ps) TNS (ps) WNS (ps) pins       pins
==================== ======== ======== ======== ========== ===========
session 3, estimated +13.6    0.0      +4.9     0          0
session 5, extracted +13.8    0.0      +5.8     0          0
==================== ======== ======== ======== ========== ===========

Session 3 sized the same four drivers, split the same u_log leaf, and split
net11144: 25 loads stay on wire11156 and 12 move to eco_slewbuf_0. It
routed 328 nets in 1 h 6 min; session 5 needed no swap. With the pending
row of data slew taken out of signoff/pending, the full sign-off ran on
that database::

    signoff run signoff/katun_aoe.toml -j 14 -D odb=$TRIAL/6_final.odb \
        -D gds=$TRIAL/6_final.gds --out build/signoff/run13b

where $TRIAL is the eco results folder of that work folder. It ended, in
19 minutes::

    SIGNOFF PASS katun_aoe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

====== ====== ====== ====== ====== ====== ======
Mode   Setup  Setup  Setup  Hold   Hold   Hold
       SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   +13.8  +218.1 +277.2 +24.4  +15.1  +5.8
mbist  +13.8  +218.1 +277.2 +24.4  +15.1  +5.8
shift  +237.0 +429.7 +538.6 +24.4  +15.1  +5.8
====== ====== ====== ====== ====== ====== ======

Electrical passes in every mode and corner, clock slew is 51.0 ps at TT,
and routing, DRC, LVS, IR (1.97% at virus power, 13.8 mV), power
(52.7 mW), gatesim, equiv, crossings, mutants, coverage, goals and record
pass; 51,158 cells, 520,966 um of wire.

On this database ``make final-checks ECO_RESULTS=$TRIAL`` passed 41 items
(utilization 55.5% with taps, SLVT 7.77%, 3,976 of 51,158), and ``make
netlist-checks NETLIST=$TRIAL/6_final.v`` passed scan shift through all 16
chains, the four-state reset check and MBIST with both planted faults
caught.

The views, the IR maps and own-faults then ran on it too, at commit
93addfd (the scripts of 70dd47a), with the views in a folder of their own::

    make views views-readback views-clocks views-activity views-chains \
        VIEWS_RESULTS=$TRIAL VIEWS_DIR=build/views_13b \
        VIEWS_WORK=build/views_work_13b VIEWS_SIGNOFF=build/signoff/run13b
    make ir-maps SIGNOFF_OUT=build/signoff/run13b IR_MAPS=build/ir_maps_13b
    make own-faults FINAL_ODB=$TRIAL/6_final.odb SIGNOFF_OUT=build/signoff/run13b

All passed, in 19 minutes: 1,612 readback items; the virus SAIF of this
sign-off's workload (301 ports, 195,192 pins over 7,972.7 ns); clock
arrival at the slow corner 379.5 ps mean at the core_clk flops (320.5 to
433.1), 366.2 ps at the macros and 167.4 ps at the host_clk flops; IR at
1.25 times the virus power VDD 16.42 mV (2.35%) at (247.75, 71.55) um and
VSS 17.26 mV (2.47%) at (148.55, 36.72) um, the figures and places of run
13; own-faults caught 23 of 23 damaged inputs with the controls passing.
Session 1
ran at 958bc31, whose clock-leaf nets are named eco_clknet_N; the committed
procedures name them eco_clkbuf_net_N, a difference of names only. The
routed picture runs/katun_aoe_routed.png is of this database (the flow's
layout_image.tcl on its eco results).
