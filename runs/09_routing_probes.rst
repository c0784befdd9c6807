.. ----------------------------------------------------------------------------
.. 09_routing_probes.rst  Cause of the slow detailed routing
.. ----------------------------------------------------------------------------

==============================================
Run 09: Cause of the Slow Detailed Routing
==============================================

1 Purpose
=========

Detailed routing of run 07 took 70 minutes for its first pass and 112 for
its second at eight threads, and an even placement (run 08) made it slower.
This run looks for the cause on small cuts of run 07's globally routed
database, where a first pass takes minutes, and tries one change at a time.

2 Method
========

A cut keeps the instances whose centre lies in an x range and the ports in
it, and drops every other instance, port and net with fewer than two pins.
The supply grid is kept whole. Each cut was routed globally again with the
platform's layer adjustment of 0.25, then given the router's first pass
(and in one case its second) on three threads, beside other work. The main
cut spans x = 115 to 141 um, the full height, between bank 3 and the
response log macros, and holds 6,314 of the 54,717 instances.

The probe scripts were run by hand from a scratch folder and are not part of
the flow. The change that they led to is in flow/post_cts.tcl.

3 Results
=========

The table gives the first pass on the main cut. A probe stopped before the
end is compared with the run 07 cut at the same mark.

=============================================== ============ ===========
Change on the cut                               First pass   Violations
=============================================== ============ ===========
None                                            28 min 56 s  2,328
V2 to V4 stacks under every other M5 strap      same pace,   1,371 at 60%
pair removed (5,164 shapes)                     stopped      (1,324)
One site of padding each side, legalised        29 min 45 s  2,100
M2 adjustment 0.5 in global routing             same pace,   1,646 at 80%
                                                stopped      (1,814)
Clock rules cleared on 75 nets                  7 min 0 s    1,755
=============================================== ============ ===========

The violations are those the router counts at the end of the pass. With
the clock rules cleared, the second pass took 8 min 17 s and left 482
violations, against 2,482 at the end of the first.

The three thirds of the main cut (115 to 124, 124 to 133 and 133 to 141 um),
each on one thread, took 7, 24 and 10 minutes and left 642, 921 and 411
violations. Together they cost well under half the processor time of the
whole cut, so the router's time follows the nets that pass through an area,
not its local pin density.

4 Cause
=======

The tree builder gives the root net of every tree a rule of double spacing,
and the RTL's clock gates make each gated subtree a tree of its own. The
globally routed design has 546 such nets under 266 rules, 75 of them in the
main cut. They run on M4 to M7 through the densest logic, around the
in-flight table's gates. Clearing them made the first pass four times
faster and left fewer violations. The grid's via stacks, cell padding and
the global router's view of M2 made no difference to the pace.

5 Fix
=====

flow/post_cts.tcl now clears the rule from every clock net below a clock
gate once the tree is built, ahead of timing repair, and keeps it on the
trunks of core_clk and host_clk (20 nets). The route stage runs up to ten
passes. Run 10 takes the change through the full flow.

Not measured here: the crosstalk that the double spacing would have
avoided on the gated subtrees. The sign-off's timing has no crosstalk
analysis, so no figure in the repository accounts for it.
