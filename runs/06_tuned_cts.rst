.. ----------------------------------------------------------------------------
.. 06_tuned_cts.rst  Clock tree and hold repair within the buffer limit
.. ----------------------------------------------------------------------------

=======================================================
Run 06: Clock Tree and Hold Repair Within Buffer Limit
=======================================================

1 Purpose
=========

Runs 03 and 04 stopped in hold repair at the buffer limit (RSZ-0060) after
about 9,900 buffers. This run finds where that hold load came from and
builds the tree again on the placed five-way database of run 05, with the
clock wire estimate, tree buffer, hold margin and hold cells changed in one
step.

2 Commands
==========

The clock tree step was run directly in a copy of the run 05 work folder,
with the flow's own arguments and six threads::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=<copy of the run 05 work folder> NUM_CORES=6 \
        DONT_USE_CELLS='<as in flow.mk>' RTL_FILES='<as design.json>' do-cts

For comparison the stock tree was built once more on the same database
(PRE_CTS_TCL and CTS_BUF_LIST empty), with the reports of post_cts.tcl at
hold margins of 5 and 20 ps and no repair. Timing of the result was read in
each mode from its own constraints, with the tree built and placement
parasitics. Global routing was then run on the result with do-5_1_grt in
the same folder, on three threads.

3 Cause
=======

The tree builder puts the clock port's 275 clock gates on one tree (it
treats them as macro sinks) and the 821 ungated core registers on another,
then balances the two with delay buffers. Every gated net (264 of them,
7 to 207 registers each) gets a tree of its own below its gate. The ten
macros hang alone behind their own clock gates and get no tree. The stock
tree was timed on the run 05 database, and its hold endpoints at FF were
counted by kind at the old and the new hold margin.

============ ==================== ==================== ==========
Endpoint     Below 20 ps margin   Below 5 ps margin    Failing
============ ==================== ==================== ==========
Scan input   7,034                192                  72
Macro input  732                  643                  567
Other        954                  517                  410
Total        8,720                1,352                1,049
============ ==================== ==================== ==========

Most of the load was the margin. A scan input is fed straight from the
previous flop's QN. 7,034 of them had less than 20 ps of hold slack and
only 72 were below zero, so HOLD_SLACK_MARGIN = 20 bought one buffer for
almost every flop on a chain.

The second part was the macro inputs. The macros need 50 ps of hold, and
567 inputs failed by up to 40 ps. Only BUFx2 was free for repair (the
platform's *xp* pattern also bars the HB delay cells), so each such input
needed several buffers. The stock tree added to both. At the 5 ps margin it
left 1,352 endpoints to repair against 931 with the tree of this run, and
its worst hold slack was -91.2 ps against -56.1 ps. It was estimated with
the platform's clock wire of 51 ohm/um and built of mixed buffers, and it
clocked the registers about 40 ps later (section 6).

4 Fixes
=======

Four changes went into one run:

* PRE_CTS_TCL (flow/cts_setup.tcl) sets the clock wire estimate to M5
  (19 ohm/um). Clock nets are routed from M4 up.
* CTS_BUF_LIST = BUFx12_ASAP7_75t_L for the whole tree.
* HOLD_SLACK_MARGIN = 5. The constraints already hold 8 ps of hold
  uncertainty and 5% OCV derates, which sign-off uses as well.
* post_cts.tcl frees HB1xp67 to HB4xp67 for the repair. flow.mk and its
  don't-use list are unchanged.

post_cts.tcl now also prints the slack, skew, clock arrival by kind of sink
and the hold endpoints by kind, before and after repair.

The macros were left on their own clock gates. Their gates sit on the
clock-gate tree, and at FF the macros were clocked on average 17 ps ahead
of the gated registers, which helps hold at their inputs.

5 Results
=========

The tree step printed::

    [INFO CTS-0098] Clock net "core_clk_regs"
    [INFO CTS-0099]  Sinks 881
    [INFO CTS-0102]  Path depth 4 - 5
    KATUN hold tree          scan  below_margin    58 failing    39 worst_ps   -56.1
    KATUN hold tree          macro below_margin   603 failing   484 worst_ps   -15.8
    KATUN hold tree          other below_margin   270 failing   257 worst_ps   -28.5
    [INFO RSZ-0046] Found 933 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 803 hold buffers.
    KATUN timing repaired      setup_wns_ps -22.3 setup_tns_ps -22.6 hold_wns_ps 5.1 hold_tns_ps 0.0

Of the 803 hold buffers, 799 are HB4xp67_ASAP7_75t_R and four are BUFx2.
The worst hold path before repair came from the scan_in[0] port, whose
input delay follows the tree. The table compares the run with run 04, which
had the stock tree on a slightly smaller RTL, and with the stock tree on the
same database. Setup is read at SS and hold at FF with the flow
constraints.

=================================== ============= ============= =============
Figure                              Run 04        Stock tree    Run 06
=================================== ============= ============= =============
Setup WNS after the tree            -238.7 ps     -340.4 ps     -294.6 ps
Hold WNS after the tree             -88.0 ps      -91.2 ps      -56.1 ps
Hold TNS after the tree             -12,868 ps    -17,214 ps    -10,127 ps
Hold endpoints to repair            8,910         --            933
Hold buffers                        9,913 (stop)  --            803
Hold WNS after repair               -70.4 ps      --            +5.1 ps
Setup WNS after repair              +0.6 ps       --            -22.3 ps
Clock buffers (CTS-0018)            --            2,035         2,091
Dummy loads (CTS-0207)              --            879           913
=================================== ============= ============= =============

The setup slack after the tree is low because every clock gate is clocked
ahead of its registers, by its gate and the tree below it, which the
gating checks on the enables pay for. Repair recovered these in 817
iterations (68 buffers, 261 resized cells). The stage took 6 min 41 s on
six threads, of which the tree took about 2 min 40 s.

The repaired database was timed in each mode with its own constraints. The
table gives the results.

========== ================= ================= ===================
Mode       Setup WNS (SS)    Hold WNS (FF)     Setup misses
========== ================= ================= ===================
func       +1.1 ps           +5.1 ps           0
mbist      +1.1 ps           +5.1 ps           0
shift      -44.3 ps          +5.6 ps           114
flow       -22.3 ps          +5.1 ps           2
========== ================= ================= ===================

All 114 shift misses and the worst flow miss start at core_rst_n and run
through the reset bypass of test_mode under the 1.0 ns bound of the
asynchronous inputs (for example to u_log.list_count[7]_reg/D). The input
delay of core_rst_n is referenced to a
register clock pin, so its tree latency (401.5 ps at SS on the worst path)
enters the data arrival, although the bound is set with
-ignore_clock_latency::

    401.5 ^ input external delay
    433.7 ^ core_rst_n (in)
    998.4 ^ u_log.list_count[7]_reg/D (SDFHx1_ASAP7_75t_L)
    1000.0 1000.0   max_delay
    -22.3   slack (VIOLATED)

With ideal clocks at placement the same paths passed. The repair cannot
close it in the flow, and the shift mode, where test_mode is held at 1, is
not repaired at all. The fix belongs in the asynchronous input constraints,
since the bound should not count the tree.

6 Tree
======

The table gives the clock arrival at each kind of sink, late at SS and
early at FF, for the stock tree and for this run. Each figure is the
range over the sinks, with the mean in parentheses.

================== ======= ========================== ==========================
Sinks              Count   Stock tree, SS             Run 06, SS
================== ======= ========================== ==========================
Gated registers    10,834  386 to 490 (440) ps        366 to 458 (401) ps
Ungated, core_clk  821     --                         408 to 434 (417) ps
Clock gates        275     237 to 376 (332) ps        202 to 382 (308) ps
Macros             10      403 to 447 (429) ps        378 to 402 (390) ps
host_clk registers 156     --                         186 to 193 (190) ps
================== ======= ========================== ==========================

At FF the core registers of this run lie between 189 and 237 ps (mean about
208 ps), and the macros between 183 and 197 ps. The skew across all core
registers is therefore 92 ps at SS and 48 ps at FF, and 7 ps on host_clk.
Insertion delay is about 400 ps at SS and 208 ps at FF on core_clk, and 190
and 103 ps on host_clk. The stock tree's ungated figures were not split by
clock. The tree holds 2,091 BUFx12, 72 delay buffers and 913 dummy loads,
579 um2 of the 8,412 um2 of cells after the stage (50,696 cells, SLVT 7.8%).

7 Global Route
==============

Hold and func-mode setup were met after the tree, so global routing was
started on the repaired database (do-5_1_grt, three threads, incremental
repair skipped as in the flow's settings). It converged after nine extra
iterations with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              427449        209660           49.05%             0 /  0 /  0
    M3              606223        291191           48.03%             0 /  0 /  0
    M4              474217        194151           40.94%             0 /  0 /  0
    M5              509924        103341           20.27%             0 /  0 /  0
    M6              392118        144478           36.85%             0 /  0 /  0
    M7              390020          8473            2.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 657240 um
    [INFO ANT-0002] Found 0 net violations.

The step took 21 min 49 s, of which pin access took 17 min and routing
3 min.

The routed guides were then read back into a separate session in func and
flow modes (read_guides, estimate_parasitics -global_routing). The table
gives the result next to the placement estimate of the same database.

=================================== ================= =================
Figure, func mode                   After the tree    Global route
=================================== ================= =================
Setup WNS (SS)                      +1.1 ps           +15.0 ps
Hold WNS (FF)                       +5.1 ps           -61.2 ps
Hold TNS (FF)                       0 ps              -1,576 ps
Hold misses (FF)                    0                 193
=================================== ================= =================

Of the 193 hold misses, 37 are scan inputs (worst -61.2 ps), 99 macro
inputs (worst -18.5 ps) and 57 others (worst -12.6 ps). In flow mode setup
was +15.0 ps with no miss, so the core_rst_n bound passes there with routed
parasitics, and hold missed on 229 endpoints (worst -61.2 ps). The worst
path runs from scan_in[8], whose input delay is referenced to a gated
register at 148.6 ps, to u_log.macro_write_reg/SI on the ungated tree at
198.7 ps. The ungated branch of core_clk_regs starts with seven delay
buffers, which the tree builder added to match the clock gate tree under
the M5 estimate::

    13.9  100.3 ^ delaybuf_71_core_clk/Y (BUFx12_ASAP7_75t_L)
    13.9  114.3 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    17.6  198.7 ^ clkbuf_leaf_69_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     0.0  198.7 ^ u_log.macro_write_reg/CLK (SDFHx1_ASAP7_75t_L)

With the routed guides the gated branch is faster than the estimate, so the
balance made at the tree now leaves the ungated registers late.

The table gives the clock arrivals with the routed guides, against the
placement estimate of section 6 (range and mean).

================== ========================== ==========================
Sinks              After the tree, SS         Global route, SS
================== ========================== ==========================
Gated registers    366 to 458 (401) ps        252 to 367 (293) ps
Ungated, core_clk  408 to 434 (417) ps        334 to 349 (339) ps
Clock gates        202 to 382 (308) ps        132 to 295 (223) ps
Macros             378 to 402 (390) ps        290 to 323 (303) ps
host_clk registers 186 to 193 (190) ps        123 to 134 (127) ps
================== ========================== ==========================

At FF the gated registers lie between 130 and 189 ps (mean 150 ps) and the
ungated ones between 175 and 183 ps. Insertion delay fell by about 100 ps
at SS, but the gated registers fell further than the ungated ones, and the
skew across the core registers grew from 92 to 115 ps at SS and from 48 to
59 ps at FF. The M5 estimate is therefore still pessimistic, and more so
on the gated branches, which pass through the clock gate tree with its long
wires (191 um a sink on average).

8 Open Items
============

* Hold is not met at global route (193 misses in func mode, worst
  -61.2 ps), and SKIP_INCREMENTAL_REPAIR = 1 skips the repair there. The
  next run should repair hold after global routing with the HB cells freed
  again (the stage applies DONT_USE_CELLS anew), or build the tree with a
  clock wire estimate that matches the routed guides. Neither was tried.
* The shift-mode and flow misses on the asynchronous input bound stand
  until the constraints stop counting the reference pin's latency. The
  flow miss was gone at global route, and shift mode was not timed there.
* Gated nets get two or three levels of BUFx12 below their gate, so the
  tree is large, and its clock power was not measured. A smaller leaf
  buffer or larger sink clusters on gated nets were not tried.
* Sign-off was not run on this database, and the timing here rests on
  placement and global-route parasitics. The macros have a typical view
  only, so their figures are estimates. Whether sign-off accepts the HB
  cells was not checked.
* flow.mk's content key for the tree stage covers post_cts.tcl only, so a
  change to cts_setup.tcl alone would not start the stage again.
