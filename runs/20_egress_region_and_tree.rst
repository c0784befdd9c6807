.. ----------------------------------------------------------------------------
.. 20_egress_region_and_tree.rst  Egress region and core_clk tree trials
.. ----------------------------------------------------------------------------

====================================================
Run 20: Egress Region and core_clk Tree (trials)
====================================================

1 Purpose
=========

Release 1.2 asks for the egress FIFO, the response builder and the host
registers under the egress pins, as the Katun-AOE Specification, section
5.2, plans them, and for a core_clk tree designed from the floorplan with a
spread of at most 60 ps at SS. Both were tried on the flow up to the tree
and global routing before the release run. No trial here was routed in
detail.

2 Commands
==========

On 2026-12-23:

- Egress region, full place stage: ``make place`` or ``make grt`` at eight
  threads in the main checkout (trials A to D), on 3b1dd2d with the
  placement changes of 8477383 being written, the region on and its box
  changed between trials as given in section 3.
- Egress region, global placement alone: one session per box on trial C's
  placed-IO database (``3_2_place_iop.odb``), at three or four threads, with
  the place stage's global placement command, then the worst setup slack on
  placement parasitics (func constraints, slow corner, ideal clocks).
- Tree: three designs, each through the CTS stage and the best through
  global routing, at four threads in a separate clone and build folder on
  commit 3b1dd2d's flow, whose placement came out equal to run 18's. The
  spread is the clock figures' ``core_clk flops`` row on the CTS database,
  timed on global routes made in the session.
- Trial E: the flow of commit 3acfb8f (no region, the designed tree) to
  global routing at eight threads in the main checkout. Its figures equal
  run 21's to the last digit and are given there.

3 Egress Region
===============

The region keeps its members in and every other cell out during global
placement, and is removed before detailed placement. Its members are found
by module path (u_egress, u_builder), by clock (host_clk) and by
connectivity, 3,189 cells and 1,097.4 um2 in the place stage.

The setup slack of global placement alone, for one netlist and regions of
the same area, is given below. The member count is 3,198 here, because
these sessions made the region after the port buffers.

===================================== ==================== ==============
Region                                x by y (um)          Setup slack
===================================== ==================== ==============
none                                                       +43.3 ps
against the log macros                160.4-228.9 x 1-28   -229.8 ps
20 um east                            180.4-248.9 x 1-28   -70.4 ps
30 um east                            190.4-258.9 x 1-28   -10.2 ps
40 um east                            200.4-268.9 x 1-28   -2.6 ps
strip along the south edge            160.4-297.4 x 1-14   -316.7 ps
===================================== ==================== ==============

The full place stage gave the figures below (func constraints at SS with
ideal clocks, from the placement checks; the tree's repair from the CTS
stage's timing lines, with release 1.1's tree).

===== ================================= =============== ===================
Trial Region x (um)                     Setup at place  After tree repair
===== ================================= =============== ===================
A     160.4-242.5 (50% utilization)     -159.3 ps       +9.6 ps, hold +6.9
B     160.4-228.8                       -401.4 ps       not run
C     as B, net weight cap 5            -401.4 ps       not run
D     203.5-271.9 (flush with banks)    -119.6 ps       -29.9 ps
E     none                              +20.3 ps        +11.1 ps, hold +5.6
                                                        (designed tree)
===== ================================= =============== ===================

At a placement density of 0.60 the standard cells fill most of the free
area, so the region decides only which logic takes the east end. With the
egress out of it, global placement put the counter store's pipeline there
and, in trial B, the stage-2 entry index (s2_entry at x = 251 um), whose
paths to the combiner at the west end gave 381 of the 383 failing
endpoints. In trial D the worst paths ran from u_store.p4_row at x = 306 um
to every bank's address registers and from the combiner's bypass to the
table. Trial C's larger cap on the timing-driven net weights changed
nothing, to the last digit. Trial D's box lies 3.1 um east of the 40 um
session's and holds 9 cells fewer, and its place stage ended 117 ps worse
than that session's global placement; the cause of that gap was not found.
The region is left out of the release (flow option ``KATUN_EGRESS_REGION``
set to 0), and the egress stays in the east end.

4 core_clk Tree
===============

The tree designs and the reference are compared below. Hold census is
below margin, failing and worst, before the tree's repair.

============================= ============== ============== ============== ==============
Figure                        Reference      Try 1          Try 2          Try 3
============================= ============== ============== ============== ==============
Spread at SS                  87.7 ps        99.3 ps        63.5 ps        56.7 ps
Range at SS                   356.1-443.8    422.1-521.4    449.0-512.5    446.7-503.4
Mean latency at SS            391.4 ps       451.1 ps       473.8 ps       474.0 ps
Setup before repair           -136.2 ps      -208.0 ps      -210.9 ps      -213.1 ps
Setup after the tree's repair +28.9 ps       +30.0 ps       +30.1 ps       +30.1 ps
Hold after the tree's repair  +10.0 ps       +7.2 ps        +10.0 ps       +9.9 ps
Hold census, scan             285/56/-52.4   222/46/-48.7   241/48/-60.9   244/52/-61.0
Hold census, macro            713/576/-31.7  712/625/-23.7  587/384/-19.4  577/373/-18.4
Hold census, other            300/242/-25.3  378/278/-17.3  370/285/-14.3  406/304/-28.9
Hold buffers, tree's repair   1,197          1,205          1,024          959
============================= ============== ============== ============== ==============

Try 1 placed the clock gates beside their registers, built ten branches on
the bank row's south edge and balanced gates and branches on placement
estimates. The estimate showed 44.4 ps, the global routes 99.3 ps: two wide
gated groups (u_table.u_s2_gate, u_log.u_write_gate) arrived up to 521 ps.
Try 2 balanced on global routes and reached 63.5 ps, with the 671 ungated
centre registers left early, since they had no delay point. Try 3 gives
each branch's ungated registers a delay point at the first buffer of their
own subtree, and reached 56.7 ps. Try 3 then went through global routing:
setup -82.8 ps before the repair and +15.5 ps after it (run 18: -38.2 and
+14.5 ps), hold +10.0 ps, no overflow. Fewer macro hold failures before
repair (373 against 576) made the fewer hold buffers. The cost is 83 ps more
mean latency, and setup before repair 77 ps worse.

5 Not Done
==========

No trial was routed in detail, extracted or signed off. The spread was
measured on global routes only. The tree's clock slew at TT was not
measured in these trials. A region holding only part of the egress, or
egress pins further east, was not tried.
