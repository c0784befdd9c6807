.. ----------------------------------------------------------------------------
.. 10_routed.rst  First routed database and full sign-off
.. ----------------------------------------------------------------------------

==============================================
Run 10: First Routed Database and Sign-Off
==============================================

1 Purpose
=========

This run takes the fix of run 09, the double-spacing rule cleared below the
clock gates, from the clock tree to GDS, and gives the routed database the
full sign-off in every mode, with the project's own checks beside it. It is
the first run with a routed database. Detailed routing is bounded to one
pass, so the database is complete but not clean, and the sign-off counts
what is left.

2 Commands
==========

The run used commit 9d61932 in a separate work tree with eight threads. Its
build folder started from a copy of run 07's results up to placement, which
the same inputs and thread count had made, and the stage keys were written
for that folder, so synthesis, floorplan and placement were not redone::

    make route NUM_CORES=8
    make final NUM_CORES=8
    make routed-image NUM_CORES=8
    signoff run signoff/katun_aoe.toml -j 10 --record --out build/signoff/full
    make netlist-checks final-checks views ir-maps own-faults

An earlier attempt of the global-route stage (commit 0d748b6) stopped at the
incremental route after the repair::

    [INFO RSZ-0032] Inserted 311 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.

The repair on the global routes placed 311 hold buffers, against 30 in
run 07. Commit cb86e5b lets that incremental route keep its overflow, which
the detailed router then clears. The router does not report the overflow of
an incremental route, so its size was not read. A second attempt (commit
0d748b6, up to ten passes) was stopped 14 minutes into its first pass,
because ten passes would not have ended within the session.

3 Clock Tree and Global Route
=============================

The clock tree gave run 07's figures exactly, since its timing repair runs
on placement parasitics, which the rule does not change. The rule was
cleared from 526 nets.

============================================ ================== ==================
Figure                                       Run 07             Run 10
============================================ ================== ==================
Setup / hold after the tree (flow SDC)       +0.4 / +5.1 ps     +0.4 / +5.1 ps
Global route wire length                     650,945 um         638,499 um
M2 / M3 / M4 / M6 use                        47.5 / 47.0 /      46.7 / 45.7 /
                                             40.1 / 39.5%       38.1 / 40.2%
Setup / hold at global route, before repair  -148.7 / -15.7 ps  -143.7 / -16.4 ps
Setup / hold at global route, after repair   -14.7 / +10.0 ps   -22.9 / +7.5 ps
Hold buffers added on the global routes      30                 311
Cells, cell area after global route          51,104, 8,457 um2  51,039, 8,449 um2
============================================ ================== ==================

The worst setup path after the repair is still the enable of a tag clock
gate in the in-flight table, clocked 110 ps before the register that
launches it (s2_entry[4]_reg to u_table.gen_set[4].gen_way[4].u_tag_gate).

4 Detailed Route
================

The first pass took 34 min 38 s, against 70 min 8 s in run 07, and left
24,879 violations, against 30,644. Most are on M2 and M3 at the cells' pins.

============ ===================== =====================
First pass   Run 07                Run 10
============ ===================== =====================
30%          7 min 37 s, 7,323     7 min 36 s, 5,430
50%          18 min 29 s, 7,323    14 min 19 s, 5,430
70%          34 min 42 s, 14,187   21 min 3 s, 10,820
90%          61 min 4 s, 18,897    30 min 0 s, 14,522
100%         70 min 8 s, 23,327    34 min 38 s, 24,879
============ ===================== =====================

Each cell gives the time and the violations counted so far (the last row
of run 07 is its count before the pass's own recheck).

Violations after the first pass by layer and kind::

    Viol/Layer      M1    M2   V2    M3   V3   M4  V4  M5  V5  M6  V6  M7
    CutSpcTbl        0     0    0     0  322    0  95   0  46   0   8   0
    EOL              0  1176    0   387    0  173   0   8   0   4   0   0
    Metal Spacing  320   589    0  1381    0  188   0  12   0  10   0   0
    Recheck         22  3755    0  2539    0  648   0 119   0  30   0   2
    Short            0  2567  155   969   40  333   8  73  11 130   4   0
    eolKeepOut       0  6555    0  1327    0  816   0  39   0  18   0   0

The same cut as in run 09 (x = 115 to 141 um, 6,303 instances), taken from
this run's global routes and routed to the end on three threads, came clean
in its fifth pass, 21 min 58 s in all.

====== ============ ===========
Pass   Time         Violations
====== ============ ===========
1      6 min 45 s   2,526
2      7 min 24 s   461
3      5 min 3 s    274
4      2 min 26 s   15
5      17 s         0
====== ============ ===========

The first pass of the whole design took 5.1 times as long as that of the
cut, so routing the whole design to the end should take about two hours at
eight threads. That is an estimate from the cut, not a run.

The final stage (fill cells, extraction, GDS) took 6 min 11 s. Its own drop
analysis, with the flow's default activity and not the sign-off's workload,
read 6.76 mV on VDD and 5.87 mV on VSS.

5 Sign-Off
==========

The full sign-off ran on the final database in 25 minutes with ten jobs,
with --record, which wrote runs/signoff.csv. It ended::

    SIGNOFF FAIL katun_aoe (not signed off): 21 passed; failed: routing, ir,
    drc, lvs, slack, clocks, electrical

The misses were then entered in signoff/pending, and the run was repeated
without --record, so that its record check compares the figures. It gave
the same figures and ended::

    SIGNOFF OPEN katun_aoe (not signed off): 22 passed; open: routing, ir,
    drc, lvs, slack, clocks, electrical

The worst slack by mode and corner is given below, in ps.

====== ====== ====== ====== ====== ====== ======
Mode   Setup  Setup  Setup  Hold   Hold   Hold
       SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   -52.4  +198.0 +257.0 +18.6  +12.9  +3.6
mbist  -52.4  +198.0 +257.0 +18.6  +12.9  +3.6
shift  +285.0 +475.1 +582.0 +18.6  +12.9  +3.6
====== ====== ====== ====== ====== ====== ======

At SS, 127 of 24,652 endpoints miss setup in func and mbist, by 1.583 ns in
all. The worst is the path of section 3 (s2_entry[4]_reg to the tag clock
gate of set 4, way 4), 30 ps worse than the flow read on the global routes.
A separate OpenSTA session on the final database and SPEF, with the func
constraints at SS, gave the same worst slack and count, by endpoint group:

============================================ ========= ========
Endpoints                                    Missing   Worst
============================================ ========= ========
Tag clock gate enables, in-flight table      39        -52.4 ps
u_table.entry_slot[*]_reg/D                  84        -24.5 ps
u_combiner.tail[*]_reg/D                     3         -24.9 ps
u_combiner.slot[*]_reg/D                     1         -20.0 ps
============================================ ========= ========

The other misses are listed below.

=========== =============================================================
Check       Miss
=========== =============================================================
routing     17,330 markers, 3,209 shorts; keep-out 6,483 on M2, 1,275 on M3,
            792 on M4; shorts 2,515 on M2, 912 on M3; 34 of 38 items fail
drc         15 rule items that stock blocks do not break, in 53 of 264
            windows; 45,145 markers in 17 rules that stock blocks break too
lvs         1,215 shorts traced in the GDS
ir          VDD 2.47% (17.3 mV) at the virus power against 2.4%, at
            delaybuf_8_core_clk (247.8, 71.6 um); VSS 2.18% passes
clocks      slew 83.3 ps against 60 ps at TT on 5 of 11,811 clock pins
electrical  data slew over 0.32 ns on 116 pins at SS and 23 at TT
=========== =============================================================

The power on the virus workload (test=workload, func, TT) was 52.9 mW, of
which 32.5 mW is in the macros, 5.0 mW in the clock and 1.4 mW leakage.
Port skew passed on both clocks (29.9 ps against 58.8 at SS on core_clk).
Bench, coverage (99.4% of lines, 98.9% of branches), mutants (28 of 30,
20 of 20), gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, parasitics, corners, sdc, constrained, exceptions, power and goals
passed.

6 Own Checks
============

Each own check ran on the final database and netlist of this run.

=================== ================================================ ======
Target              Result                                           Time
=================== ================================================ ======
netlist-checks      scan shift through 16 chains, all 11,811 flops;  5 min
                    no control output unknown after reset; MBIST
                    passes, and fails with a stuck bit planted in
                    bank 5 and in the log prefix macro
final-checks        utilization 55.4% with taps, SLVT 7.61%, bump    1 min
                    map of 3 VDD and 3 VSS bumps, 41 items pass
views               LEF, Liberty and SPEF for slow and fast,         12 min
                    netlist, SDC for func, shift and mbist, GDS,
                    bumps
ir-maps             VDD 21.6 mV (3.09%) and VSS 19.1 mV (2.73%) at   1 min
                    1.25 times the workload power
own-faults          16 of 16 damaged inputs caught, and the good     6 min
                    inputs pass as controls
=================== ================================================ ======

The IR maps are committed as runs/katun_aoe_ir_VDD_run10.png and
runs/katun_aoe_ir_VSS_run10.png, the maps before hot-spot repair. The VDD
map shows the drop rising east of the last VDD bump at 225 um, over pair 4
and the east end, as section 6.2 of the Katun-AOE Specification predicted.

7 Clean Rebuild
===============

make signoff NUM_CORES=8 then ran as one target on a clean clone of commit
cd3f6aa, whose flow inputs are those of 9d61932, with an empty build folder.
It took 2 h 12 min 14 s and exited 0. Every stage gave this run's figures
(24,879 violations after the routing pass, -22.9 and +7.5 ps at global
route), its sign-off ended SIGNOFF OPEN with 22 checks passing and the
record check at 19 of 19, and the own checks and the 16 fault cases passed.

8 Not Run or Not Met
====================

- More detailed-routing passes, and so a clean routed database. The route
  stage is bounded to one pass; the cut above suggests about two hours to
  the end.
- The ECO stage (make eco), for setup, slew and the clock slew.
- Reinforced straps east of 225 um and a second IR map.
- The overflow that the incremental global route kept after the repair,
  which the router does not report.

9 Figures Measured by Hand
==========================

The integration notes took a few figures from OpenROAD and OpenSTA sessions
run by hand on this run's final database and SPEF at commit 9d61932. The
session scripts were not kept. The figures are listed below.

============================== ===============================================
Figure                         Result
============================== ===============================================
Settling of test_mode and      last loads 0.68 ns after the pin, at SS, from a
scan_en                        BUFx4_ASAP7_75t_L driver
Clock insertion without the    each mean of section 2.1 of the integration
derate                         notes moved by less than 0.5 ps
Output drivers                 148 outputs driven by the QN pin of an SDFHx1,
                               the 132 functional ones through one inverter
                               and one or two buffers; no func path from an
                               input to an output
Least hold at scan_in[2]       +17.2 ps at FF, to
                               u_table.entry_head[278]_reg/SI
SAIF replay                    read_saif annotated all 195,258 ports and pins;
                               report_power gave 33.73 mW with the typical
                               libraries and 30.64 mW with the slow ones, the
                               same total as from the sign-off's activity file
============================== ===============================================

The sign-off gave 52.9 mW with the 19 mW that the IR analysis adds to the
macros, so 33.85 mW without them, 0.12 mW (0.4%) above the replay, 0.09 mW
of it in the macros, for which the sign-off reads its own copy of the
Liberty. ``make static-settle`` and ``make port-drivers`` now measure the
first and third rows on any final database.
