.. ----------------------------------------------------------------------------
.. 21_release_candidate.rst  Clean build of release 1.2's flow
.. ----------------------------------------------------------------------------

=====================================================
Run 21: Clean Build of Release 1.2's Flow (candidate)
=====================================================

1 Commands
==========

On 2026-12-23, in a new clone beside the locked folder, with an empty build
folder and eight threads:

- ``make eco NUM_CORES=8``, started at commit 3acfb8f. Commit 9ebad51
  changes only the four ECO scripts, and the clone was moved to it while
  detailed routing ran, before the ECO stage began, so every stage ran on
  the files of 9ebad51.
- The clock figures of the tree's database on its global routes, at SS
  (``scripts/clock_figures.tcl``, run outside make on ``4_cts.odb``).
- A clock net census of the routed database before the ECO stage (nets
  with and without the double-spacing rule, and their wire).
- The slew at every output pin on the routed database before the ECO
  stage, with its extracted parasitics, the func constraints (5 fF at each
  output) and the slow corner: at most 46.7 ps (m_axis_tdata[66]), none
  above 320 ps.
- ``.ci/run`` on 9ebad51 in a separate clean clone with an empty HOME and
  environment: rc 0 in 659 s.

The same flow at eight threads in the main checkout (trial E of run 20)
gave the same figures up to global routing, to the last digit.

2 Results to Global Route
=========================

The stage times and figures below come from the stage logs and the
placement checks.

====================== ========== ==============================================
Stage                  Time (s)   Figures
====================== ========== ==============================================
synth                  65         47,341 cells after the scan swap
floorplan              50         utilization 50.0%
place                  225        setup +20.3 ps, hold -12.5 ps (ideal clocks);
                                  0 open supply pins; 1,016 spare supply pins
                                  joined; 132 port buffers moved onto their
                                  pins and 16 added at chain ends; worst
                                  output pin slew 43.6 ps (trial E)
cts                    442        184 delay buffers; setup +11.1 ps and hold
                                  +5.6 ps after the tree's repair
grt                    350        no overflow; setup -55.8 ps before and
                                  +1.7 ps after the repair, hold +10.0 ps
route                  4,336      0 violations, 523,930 um of wire
final                  231
====================== ========== ==============================================

The placed layout is ``runs/katun_aoe_placed_run21.png`` and the routed
layout before the ECO stage ``runs/katun_aoe_routed_run21.png`` (the flow's
pictures of ``3_place.odb`` and ``6_final.odb``, scaled down).

The clock figures of the tree, on its global routes at SS, are given below.

================================ ======= ========= =====================
Sinks                            Count   Mean (ps) Range (ps)
================================ ======= ========= =====================
core_clk flops                   11,670  476.5     450.7 to 526.0
core_clk macros                  10      464.6     451.2 to 474.3
host_clk flops                   156     184.4     181.5 to 188.5
s2_entry, early on purpose       3       451.4     451.3 to 451.4
================================ ======= ========= =====================

The spread of 75.3 ps misses the 60 ps goal; the same tree gave 56.7 ps on
run 18's placement (run 20, try 3). The worst setup path after the
global-route repair runs from s2_entry to a tag gate's enable: the balance
step delayed the stage-2 gate, so s2_entry launches at 477.7 ps while the
tag gate captures at 356.0 ps (row DR-40).

3 Against Release 1.1.1
=======================

The figures below compare run 18 (release 1.1.1) with this run as far as it
went.

============================== ================== ==================
Figure                         Release 1.1.1      Run 21
============================== ================== ==================
Setup at placement (ideal)     +20.0 ps           +20.3 ps
Open supply pins at placement  6,888              0
Worst output slew at the pins  562.4 ps (place)   43.6 ps (place),
                               426.8 ps (views)   46.7 ps (routed, SS)
Tree spread, SS, global routes 87.7 ps            75.3 ps
Mean core_clk latency, SS      391.4 ps           476.5 ps
Setup after the grt repair     +14.5 ps           +1.7 ps
Hold after the grt repair      +10.0 ps           +10.0 ps
Detailed route                 3,363 s, 0 viol.   4,336 s, 0 viol.
Wire after detailed route      522,819 um         523,930 um
Clock nets without the rule    526                2,606 (66,865 um)
============================== ================== ==================

The ECO stage's figures so far are given below, from its KATUN lines
(setup at SS and hold at FF, on extracted parasitics where named).

========================== ============== ============== ==================
Step                       Setup          Hold           Run 18
========================== ============== ============== ==================
routed, extracted          -60.4 ps       -7.8 ps        -65.8 / +2.6 ps
round 1 repaired (est.)    +11.3 ps       +10.0 ps       +11.8 / +10.0 ps
round 1 routed, extracted  -119.7 ps      +2.4 ps        -58.3 / -0.2 ps
after 45 swaps             -52.4 ps       +2.4 ps        -8.9 / -0.2 ps
round 2 hold repair        -42.4 ps       +14.4 ps       +8.5 / +16.0 ps
========================== ============== ============== ==================

Round 1's route freed 95 changed signal nets, 6 clock nets that it had
split and 174 signal nets over new pins, kept the wires of 31 clock nets
over new pins, and took 3,603 s with one stop (u_egress.g_word[2].word[15]
_reg/D, net response_data[15]), against 1,743 s and 3,387 freed nets in run
18. Round 2 added 2,381 hold buffers and freed 2,376 changed signal nets,
2,603 signal nets over new pins and no clock net, keeping the wires of 516
clock nets over new pins (20,654 nets freed in run 17).

After round 1's swaps the worst setup paths end at the enables of the
table's tag gates (-42.4 ps at u_table.gen_set[6].gen_way[1].u_tag_gate,
then -36.7 and -34.4 ps), read on round 1's database with its extraction
at SS. They start at s2_entry, which the balance step made late (row
DR-40). The fix belongs in the tree: leave the stage-2 gate out of the
balance delays, so that s2_entry launches ahead of the tag gates as in
release 1.1. Run 22 carries the fix to global route.

4 End of the ECO Stage
======================

The ECO stage was left running when the first version of this record was
written, and it ran to its end. Its second route took 3,578 s with no
stop. The last session then read its extraction and made 24 more swaps.

========================== ============== ============== ==================
Step                       Setup          Hold           Slew pins
========================== ============== ============== ==================
round 2 routed, extracted  -56.7 ps       +13.5 ps       7
after 24 swaps             +12.4 ps       +11.9 ps       2
========================== ============== ============== ==================

The stage took 7,903 s in all, and the GDS view was written.

5 Sign-off Run on the ECO Database
==================================

``signoff run signoff/katun_aoe.toml -D odb=... -D gds=... -j 4`` was run
at 49dce59 on this ECO database, as a preview of release 1.2's sign-off
and not as a release. It ended SIGNOFF FAIL, with 19 checks passed. The
checks that failed show three faults of the flow, none of them in timing:

- The netlist could not be read (``Cannot add cell
  `\clkbranch_core_centre_north' because a signal with the same name was
  already created``). The tree's 10 branch buffers and 184 delay buffers
  share their names with their nets, so the bench on the final netlist,
  equivalence, the RTL and structure checks, crossings, power and IR
  stopped (row DR-41).
- 220 of 53,997 nets had partial parasitics: those 194 nets, and the nets
  of the 16 chain-end port buffers, whose names hold brackets that are not
  escaped (row DR-41).
- Two pins of one data net were over the slew limit at FF
  (``place8776/A 0.3206 ns (at most 0.32)``), after the second route
  rerouted that net (row DR-42).

The checks that passed include slack in every mode and corner (setup
+12.4 ps at SS, hold +11.95 ps at FF, on the partly annotated nets), clock
slew 49.7 ps at TT, routing with 0 violations and 523,568 um of wire, DRC,
LVS, the bench on the RTL, coverage and mutants. Commit 18de396 fixes the
three faults in the ECO stage.

The same run was repeated on a copy of the database whose names were
changed by the ECO stage's new renaming step alone (16 instances and 210
nets). It ended SIGNOFF FAIL with 28 checks passed and electrical the only
failure, on the same two pins. Setup read +13.2 ps at SS with every net
annotated, hold +11.95 ps at FF, and power 53.9 mW. This database is not a
release, and the project's own checks were not run on it.
