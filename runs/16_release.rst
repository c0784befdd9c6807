.. ----------------------------------------------------------------------------
.. 16_release.rst  Spares, hold on extracted routes, flat timing: release 1.1
.. ----------------------------------------------------------------------------

====================================================================
Run 16: Spare Cells, Hold on Extracted Routes and Release 1.1
====================================================================

1 Purpose
=========

Release 1.0 (run 15) left five things to the chip team: a hold margin of
+5.8 ps at FF that flat timing was expected to eat, flat timing that was
inferred rather than measured, no spare cells, two surviving mutants, and
a release run without the lock check. This run builds the design with the
spare cells and the ECO stage's hold repair on extracted routes, from an
empty build folder, signs it off with the lock check, times four copies
flat, and runs the release bars (Katun-AOE Design Review, rows DR-27 to
DR-31).

2 Commands
==========

On 2026-12-22, in a clone of the repository beside the locked folder,
with an empty ``build/`` at eight threads:

- ``make final NUM_CORES=8`` at commit 52711f8. The flow inputs of every
  stage up to the final one are the same at every later commit of this
  run, and each later ``make`` found those stages up to date by their
  content keys.
- ``make eco NUM_CORES=8`` at commit 4135286. A first start at 2a346da
  was stopped after one minute, when the final database showed 980 supply
  pins of the spare cells on no net (section 3); 4135286 joins them in the
  ECO stage's first session.
- ``signoff run signoff/katun_aoe.toml -j 12 --out build/signoff/full``
  on the ECO database, at 4135286 (section 5).
- ``make flat-timing`` on the ECO stage's netlist and SPEF with that
  report, from the working tree at ff08231 (section 6).

``make signoff``, its views and own checks, and the release run were not
run: the ECO stage's second route took 95 minutes (section 4), and no
time was left for them.

3 Spare Cells and Their Supply Pins
===================================

flow/spare_cells.tcl placed 508 spare cells (455 gates, 35 tie cells and
18 scan flops) in 35 clusters after global placement::

    [INFO FLW-0151] spare cells: 35 clusters, 455 gates, 18 scan flops, 35 tie cells (1.00% of 50726 cells)

The placement checks passed with them (11,954 passed, 0 failed; 11,811
flops on chains, 18 tied spare flops off them), and the utilization of the
area free of macros at the start of placement stays 50.0%. With the spares
the placed cell area is 7,782.9 um2 against 7,728.9 um2 without them (run 16a
below), 50.4% of the 15,441 um2 free.

The final stage's report then warned 490 times::

    [WARNING ODB-0383] spare_c00_r2_nor2_1 is marked do not touch and will be skipped in global connections.

global_connect skips an instance with dont_touch, so the gates and tie
cells, held from placement on, kept 980 supply pins on no net (the 18
flops, which carry no dont_touch, were connected). Their pins lie on the
rails, so the ECO stage's first session now joins each to VDD or VSS in
the database, and the spare view fails on a supply pin off its net. The
placement checks and ``signoff run --early`` do not look at the supply
pins of each cell, so neither saw this at placement, and the placed
database of the flow still has these pins open.

4 Flow Stages
=============

Stage times at eight threads:

========== ======== ==================================================
Stage      Seconds  Result
========== ======== ==================================================
synth      109      47,355 cells
floorplan  89
place      331      placement checks 11,954 passed, 0 failed
cts        231      core_clk register sinks 839 (run 15: 821, the 18
                    spare flops)
grt        344      no overflow; setup +14.5 ps and hold +10.0 ps after
                    repair (run 16a, 1.0's flow: +16.6 ps and +10.0 ps);
                    628,451 um (run 16a: 625,475 um)
route      3,274    violations by pass: 17,228, 3,636, 2,698, 55, 9, 9,
                    0
final      157
eco        8,329    five sessions, as below
========== ======== ==================================================

Run 16a was ``make final NUM_CORES=8`` of release 1.0's flow (commit
f2af3bd) on this machine in a folder of its own. Its 6_final.odb is equal
byte for byte to that of runs 12 and 15 (MD5
e80035d6eb75326a1aff9a2841eef515), so release 1.0 rebuilds exactly from
its commit.

The ECO stage's timing lines (``KATUN timing``, flow constraints; setup at
the slow corner, hold at the fast corner):

==================== ========= ========= ========= ===========
Step                 Setup ps  Hold ps   Slew pins Clock slew
==================== ========= ========= ========= ===========
routed               -65.8     +2.6      101       80.6 ps, 13
repaired (estimate)  +11.8     +10.0     0         64.9 ps, 2
round 1 extracted    -58.3     -0.2      19        none over
round 1 swapped      -8.9      -0.2      19        none over
round 2 hold pass 0  +8.5      +12.7     0         none over
round 2 sized        +8.5      +16.0     0         none over
round 2 extracted    +14.3     +7.2      0         none over
==================== ========= ========= ========= ===========

Session 1 buffered five scan ports, split three clock leaves and rerouted
3,387 nets in 2,100 s with no stop. Session 3 made 49 threshold-voltage
swaps, sized five drivers, found 2,343 endpoints below the 16 ps hold
margin at the fast corner and gave them 2,372 hold buffers (one grown, none
undone by the 10 ps setup guard), and rerouted 20,654 nets, because every
cell within 1 um of a new cell loses its wires too (3,135 new or moved
cells, 16,451 near them). The second route ran
5,693 s and stopped once on a pin without access (DRT-1231 at
u_log.gen_link[105].link[6]_reg/D), whose net was freed before the
attempt that completed.

The repair left no endpoint below 16 ps before that route, but on its
extraction the worst hold at the fast corner read +7.2 ps
(s1_operand[33]_reg to s2_operand[33]_reg, an inverter between two
flops), and one endpoint stayed below 10 ps. By its code, the freeing
rule also takes the wires of every clock leaf that has a sink within 1 um
of a new buffer, so the reroute can move clock arrival as well as data
wires. Which of the two moved this path was not measured. The hold repair
must either leave the clock nets' wires alone or judge again after its
route.

5 Sign-off
==========

``signoff run signoff/katun_aoe.toml -j 12 --out build/signoff/full``
(signoff 1.6d) took 9 min 29 s and ended **SIGNOFF FAIL katun_aoe: 28
passed; failed: record; not applicable: frozen, antenna, rebuilt, levels,
faults**. The lock check ran, since the locked folder lies beside the
checkout, and passed (2 of 2). The record check failed on one item::

    fail cell_area_um2: 8656.2, recorded as 8459.9 (within 169)

The 508 spares and 2,372 hold buffers raise the cell area by 2.3%. The
record is kept at release 1.0's figures until a database of 1.1 is final.

Worst slack in ps:

====== ====================== ======================
Mode   Setup SS / TT / FF     Hold SS / TT / FF
====== ====================== ======================
func   +14.3 / +212.8 / +272.8 +31.0 / +18.1 / +7.2
mbist  +14.3 / +212.8 / +272.8 +31.0 / +18.1 / +7.2
shift  +279.4 / +469.4 / +576.0 +31.0 / +18.1 / +7.2
====== ====================== ======================

Hold at FF is on s1_operand[33]_reg to s2_operand[33]_reg in every mode,
so the 10 ps wanted inside the block is missed by 2.8 ps (release 1.0:
+5.8 ps). Setup at SS is on u_table.c_set[1]_reg to
u_store.gen_slot[0].head_q[3]_reg.

Other figures of report.json: cell area 8,656.2 um2; 43,586 cells with
buffers and ties aside; power 52.91 mW at the virus workload; IR at the
virus power VDD 1.87% (13.1 mV, at the log macro u_log.u_log_info) and
VSS 1.79% (12.5 mV), which is 2.34% and 2.24% at 1.25 times that power
by the linear scaling of static drop (``make ir-maps`` was not run);
clock slew 47.7 ps at TT; port skew at most 29.1 ps on core_clk at SS;
routing 0 opens, 0 shorts, 0 rule violations, 523,830 um of wire; DRC
3 of 3 items (the deck ran 258 rules); LVS 7 of 7; mutants 29 of 30 and 20 of
20 in control; lines 99.4% and branches 98.9%; bench 16 of 16; gatesim
24 of 24. The throughput, timing, power and IR figures rest on the SRAMs'
abstract, typical-only models and are estimates to that extent.

Own checks run on the ECO database: ``scripts/spare_view.py`` passed
(508 spares in 35 clusters, 0.94% of the 54,108 cells of the ECO
database, every supply pin on its net), and ``scripts/check_final.py``
passed 41 of 41 (utilization 56.7% with taps, 56.1% without, SLVT
7.49%). ``make netlist-checks`` passed on the final stage's netlist
before the ECO stage (scan shift with 11,811 of 11,811 flops on 16
chains and 18 tied spare flops off them, four-state reset, MBIST with
both planted faults caught) and was not run on the ECO netlist.

6 Flat Timing
=============

``make flat-timing`` with FLAT_NETLIST, FLAT_SPEF and FLAT_REPORT pointed
at the ECO stage's netlist, SPEF and the report of section 5 took
10 min 33 s for four sessions and passed::

    func SS setup     +5.9 ps inside u_slice0, block +14.3 ps, inside minus block -8.3 ps
    func SS hold     +26.2 ps inside u_slice0, block +31.0 ps, inside minus block -4.7 ps
    func FF hold      +7.2 ps inside u_slice0, block +7.2 ps, inside minus block +0.0 ps
    shift FF hold      +7.2 ps inside u_slice0, block +7.2 ps, inside minus block +0.0 ps

All four copies read the same. At SS the block's own worst setup path
reads 8.3 ps worse flat; its cause was not analysed. On run 16a's final
database (release 1.0's flow before the ECO stage) the same target read
the block's own figures and failed on its hold of -4.7 ps, as it should.

7 Not Run
=========

``make signoff`` (views and their read-back, IR maps, the whole
``make own-faults``), the release run, and the refresh of the integration
notes' figures to this database were not run. The next run must also
bring hold at FF to 10 ps inside the block: the hold repair should keep
the clock leaves' wires, or judge hold once more on the extraction after
its route.
