.. ----------------------------------------------------------------------------
.. 07_release.rst  First full pass from an empty build folder
.. ----------------------------------------------------------------------------

==============================================
Run 07: First Full Pass From an Empty Build
==============================================

1 Purpose
=========

This run takes the frozen RTL (commit e8f9461) from an empty build folder
through every stage of the flow with the settings of commit 9902789. Two
fixes of run 06 went into it. Setup and hold are repaired on the global
routes by flow/post_grt.tcl with the HB delay cells freed, and the
asynchronous inputs take their clock without a reference pin, so that the
1.0 ns bound no longer counts the tree.

2 Commands
==========

The run was started in the build folder with eight threads::

    make final NUM_CORES=8

Placement checks, the floorplan check and the layout picture ran as part of
the place target. The picture of the placed database is committed as
runs/katun_aoe_placed.png, reduced to 900 pixels wide. The globally routed database was also given to the
sign-off for the checks that read only its netlist and placement, through a
copy of the configuration with files.odb pointing at 5_1_grt.odb::

    signoff run <copy> -j 6 --only gatesim,equiv,rtl,structure,crossings,macros,placement,grid

3 Synthesis to Clock Tree
=========================

Synthesis, floorplan, placement and the clock tree gave exactly the figures
of runs 05 and 06, which were made at the same thread count from the same
inputs. The stages took 152, 123, 450 and 315 s.

====================================== ==================== ====================
Figure                                 Runs 05 and 06       Run 07
====================================== ==================== ====================
Cells after synthesis                  47,365               47,365
Outline                                329.022 x 72.900 um  329.022 x 72.900 um
Placed setup WNS, func, ideal clocks   +21.0 ps             +21.0 ps
Placed cells, SLVT share               46,751, 7.2%         46,751, 7.2%
Hold buffers after the tree            803                  803
Flow setup / hold after the tree       +0.4 / +5.1 ps       +0.4 / +5.1 ps
====================================== ==================== ====================

4 Global Route
==============

Global routing converged without overflow. The timing that post_grt.tcl
printed before and after its repair, with the flow constraints, is given
below::

    KATUN timing grt           setup_wns_ps -148.7 setup_tns_ps -53790.6 hold_wns_ps -15.7 hold_tns_ps -289.1
    [INFO RSZ-0038] Inserted 46 buffers in 34 nets.
    [INFO RSZ-0040] Inserted 53 buffers.
    [INFO RSZ-0051] Resized 264 instances: 50 up, 0 up match, 0 down, 214 VT
    [INFO RSZ-0032] Inserted 30 hold buffers.
    KATUN timing grt repaired  setup_wns_ps -14.7 setup_tns_ps -114.3 hold_wns_ps 10.0 hold_tns_ps 0.0

The two worst setup paths left are a clock-gating check and a flow-only
path. The enable of a tag clock gate in the in-flight table (u_table,
set 3, way 4) arrives 14.7 ps late. Its gate is clocked at 254 ps (SS), while
the launching register sits below the stage-2 gate at 395 ps, so the path
has 141 ps less than a period, and its 980 ps of logic runs through the
tag compare and the way select. The other path runs from scan_en, which the
flow constraints leave free on both clocks, through the core-to-host bound
to a host-side scan enable. It reads -9.8 ps because the port's input delay
counts from a register clock pin. The sign-off modes hold scan_en constant,
so that path is timed in none of them.

The reported layer use after repair was as follows::

    Layer         Resource        Demand        Usage (%)
    M2              427449        203227           47.54%
    M3              606223        284817           46.98%
    M4              474217        190146           40.10%
    M5              509924        105066           20.60%
    M6              392118        154689           39.45%
    M7              390020         10681            2.74%

5 Checks on the Globally Routed Netlist
=======================================

Detailed routing changes no connection, so the netlist of 5_1_grt.odb is
the final one apart from fill. The sign-off run on it gave:

=========== ========================================================
Check       Result
=========== ========================================================
gatesim     PASS, 24 of 24 items (every bench run on the synthesized
            and this netlist, three random starts and all ones)
equiv       PASS, 6 of 6 items, compared with scan_en and test_mode
            at 0
rtl         PASS, 6 of 6 items
macros      PASS, 11 of 11 items
placement   PASS, 4 of 4 items
structure   FAIL: s_axis_tdata[127] is unread
crossings   FAIL: no [[crossing]] entry in the configuration
grid        FAIL: 14,780 supply pins of cells added after the grid were
            on no net
=========== ========================================================

The ingress bit 127 is reserved and ignored, so it is listed under
[[allow]]. The crossings were entered as the specification lists them, and
with them crossings passed 9 of 9 items and structure 7 of 7 on the same
netlist. The supply pins are connected by the final stage's global_connect,
so the grid check is left to the final database.

The project's netlist checks passed on the same netlist::

    PASS scan_shift: 16 chains, core 0-14 777 flops, host 15 156 flops, 11811 of 11811 flops on chains, 15 inverting, 1033 shift cycles matched at the traced lengths
    PASS reset_xcheck: 4 one-bit outputs (s_axis_tready, mbist_done, mbist_fail, m_axis_tvalid) known on every edge from edge 5 of a 32-edge reset through 1200 core_clk edges after release
    PASS mbist_fault: good macros: mbist_done after 10245 edges, mbist_fail 0; bank 5 row 156 bit 37 stuck-at-1: mbist_done after 10245 edges, mbist_fail 1; log prefix row 42 bit 11 stuck-at-0: mbist_done after 10245 edges, mbist_fail 1

6 Detailed Route
================

Detailed routing started at 22:00 on eight threads. Its first pass took
70 minutes and ended with 30,644 violations::

    Completing 100% with 23327 violations.
    elapsed time = 01:10:08, memory = 19594.75 (MB).
    [INFO DRT-0199]   Number of violations = 30644.

The second pass took 112 minutes and left 6,603 violations. The third had
reached 40% after 49 minutes, with 5,851 violations, when the run was
stopped to free its memory for the detailed routing of run 08. The table
gives each pass.

======== ============ ===================== ===========================
Pass     Time         Violations at the end Slowest tenth of the pass
======== ============ ===================== ===========================
0        70 min       30,644                19 min (80 to 90%)
1        112 min      6,603                 21 min (80 to 90%)
2        stopped      5,851 at 40%          --
======== ============ ===================== ===========================

Other jobs shared the machine for parts of the first two passes (netlist
simulations on four threads, a sign-off run on six threads for five
minutes, and a CI rehearsal at low priority), so the times are upper
bounds.
At this rate the router would not finish within a working session, so
run 07 has no routed database.

A trial with more of M2 and M3 reserved in global routing (adjustments of
0.6, 0.5, 0.3 and 0.15 on M2, M3, M4 and M5 to M7, set in a global-route
hook that was not kept) was started beside it on the same clock-tree database. The
reservation cut M2 to 206,599 tracks against about 203,000 of demand, and
after 38 extra iterations in 11 minutes global routing had still not
removed the overflow, so it was stopped. Most M2 demand is the short wire
that reaches cell pins, which cannot move up, so a reservation of that size
does not fit this density.

The cell density of the globally routed database was counted in 10 um
tiles of the area free of macros (cell area over free area, and signal pins
a tile). Against the average of 54.8% (8,457 um2 of cells in 15,441 um2),
most tiles of the centre section and of both ends held 55 to 72% and 1,200
to 1,680 signal pins, and the tiles beside the bank channels 27 to 54%. The
placer's target density of 0.60
lets it pack cells to that level in clusters, and detailed routing then
works on 12 to 17 pins per square micrometre there.
