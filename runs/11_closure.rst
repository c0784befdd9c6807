.. ----------------------------------------------------------------------------
.. 11_closure.rst  Grid repair and timing at the causes, up to global route
.. ----------------------------------------------------------------------------

=====================================================
Run 11: Grid Repair and Timing at the Causes
=====================================================

1 Purpose
=========

Run 10 ended SIGNOFF OPEN with the VDD drop at the east end, setup at SS
and the unfinished detailed route among its misses. This run takes the
fixes that were judged before routing, in the order grid, timing after the
tree, global route, and then starts the detailed route to the end. The
run was ended by a restart of the machine in the second detailed-routing
pass, so it has no routed database; run 12 repeats it from a clean checkout
through sign-off.

2 Commands
==========

The run used the flow of commit f91337a in a separate work tree with eight
threads, from an empty build folder::

    make grt NUM_CORES=8
    make ir-placed
    make -f flow/flow.mk eco NUM_CORES=8

The IR estimates of section 3 were made with scripts/ir_placed.tcl on the
tree's database (``make ir-placed``), with the activity that run 10's
sign-off wrote for the virus workload.

3 Power Grid
============

Section 6.2 of the Katun-AOE Specification places the east end of the
bank row, beyond the last VDD bump at x = 225 um, on VDD fed from one
side. In run 10 the M8 straps were 1.6 um wide at an 8.0 um pitch per rail
(two fifths of the layer). The sign-off's ir check needs a routed database
("extraction found no routed net" on a placed one), so each grid was judged
by the project's estimate on the tree's database, which runs the same
static analysis on the stored supply wires with the workload's activity.

The estimate was calibrated once against the sign-off: on run 10's final
database it read 24.7 mV on VDD where the sign-off read 17.3 mV, so the
estimate reads 1.43 times high there; on the tree's database the factor to
the sign-off figure is 0.742.

======================================== ========== ========== ==========
Grid, database                           VDD        VSS        Note
======================================== ========== ========== ==========
Run 10 grid, run 10 tree                 23.3 mV    21.6 mV    before
M8 2.0 um at 6.0 um pitch, run 10 tree   19.9 mV    19.0 mV    chosen
M8 2.0 um at 6.0 um pitch, run 11 tree   18.9 mV    18.2 mV    this run
======================================== ========== ========== ==========

The chosen grid puts M8 at the layer's maximum width (2.0 um in the kit's
LEF) with the 1.0 um spacing that wide M8 needs, at a 6.0 um pitch per rail,
so M8 carries current along the strip on two thirds of the layer instead
of two fifths. Three other grids were refused before analysis:

- M8 at 0.8 um spacing breaks the LEF's spacing for wide M8.
- M8 2.8 um wide exceeds the layer's maximum width of 2.0 um.
- M9 3.0 um wide left the bump pads unconnected to the straps (PSM-0069).

By the calibration, run 11's tree predicts about 14.0 mV (2.0%) on VDD at
the virus power at sign-off, 2.5% at 1.25 times it, and about 2.3% on VSS
at 1.25 times; those are predictions, and the sign-off figure of run 12
replaces them.

4 Timing at the Tree and Global Route
=====================================

Run 10's worst setup path ran from s2_entry[4]_reg to the enable of a tag
clock gate of the in-flight table, whose clock pin was 110 ps earlier than
the launching register's. flow/post_cts.tcl now clocks the three s2_entry
registers from the stage-2 gate's output through one BUFx4
(early_clkbuf_s2_entry), so the decode starts as early as the gates it
feeds. The tree's repair now aims at 30 ps of setup margin and the global
route's at 15 ps, hold at 10 ps in both, and scan flops may be sized. The
scan groups now enter their chain from the nearer end.

============================================ ================= =================
Figure                                       Run 10            Run 11
============================================ ================= =================
Setup at placement (ideal clocks)            +21.0 ps          +18.3 ps
Scan input hops over 50 um / over 100 um     165 / n.r.        50 / 6
Setup after the tree, before its repair      n.r.              -136.0 ps
Setup / hold after the tree's repair         +0.4 / +5.1 ps    +35.8 / +10.0 ps
Hold buffers at the tree                     803               1,158
Cells, area after the tree                   n.r.              50,902, 8,431 um2
Setup / hold at global route, before repair  -143.7 / -16.4 ps -65.9 / +2.0 ps
Setup / hold at global route, after repair   -22.9 / +7.5 ps   +16.6 / +10.0 ps
Hold buffers on the global routes            311               120
Overflow after the repair's incremental      kept, size        0 (the stop on
route                                        unread            overflow is back)
Global route wire length                     638,499 um        625,475 um
Cells, area after global route               51,039, 8,449 um2 51,038, 8,446 um2
============================================ ================= =================

n.r.: not recorded in that run. The six remaining scan hops over 100 um are
the heads and tails of chains at the west edge's scan ports, which are
buffered. The tree's hold repair placed more buffers than in run 10 because
its margin rose from 5 to 10 ps; in exchange the global route's repair
needed 120 instead of 311, and its incremental route ended without
overflow, so the kept-overflow option was removed.

5 Detailed Route
================

The route stage ran to the end, without a bound on passes. The first pass
left 24,777 violations in about 33 minutes; the second had started when the
machine was restarted, which ended the run.

An earlier route from run 10's global routes, also without a bound, gave
24,879 violations after its first pass (34 min 29 s) and 4,319 after its
second (40 min 43 s); it was stopped then to free the threads for this run.

6 Not Run
=========

Detailed routing past the second pass, the ECO, the sign-off and the own
checks of the routed database: run 12 runs them from a clean checkout.
