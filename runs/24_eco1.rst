.. ----------------------------------------------------------------------------
.. 24_eco1.rst  ECO 1 on release 1.2's spares
.. ----------------------------------------------------------------------------

=====================================
Run 24: ECO 1 on Release 1.2's Spares
=====================================

1 Commands
==========

On 2026-12-24, in /work/main with an empty build folder and eight threads:

- ``make eco NUM_CORES=8`` at commit 3731b63, release 1.2's flow, which
  the ECO 1 commits leave unchanged (its stage keys were checked equal with
  and without eco/eco1/eco1.mk included).
- Before release 1.2's ECO stage had finished, the ECO's edit was tried on
  this build's final database (run 24a below).
- ``signoff run signoff/katun_aoe_eco1.toml --only
  lock,design,bench,coverage,mutants -j 4`` on the patched copy (commit
  bd9490f's bench).
- ``make model`` with the extended message model.

2 Run 24a: the edit on the final database
=========================================

eco/eco1/eco1_edit.tcl was run on this build's base 6_final.odb after the
renaming step of the ECO stage (``legal_names``), without a route, and the
edited database was judged with ECO 1's sign-off configuration (``-D
odb=...``) in a separate work tree at commit bd9490f. The edit is the same
as on the ECO database: only the repair buffers of the ECO stage differ.

The query found the four gates to change, at the centre of the strip:

============ ============ =================== ===========================
Role         Instance     Cell                Place (um)
============ ============ =================== ===========================
live         _78717_      NOR2x1_ASAP7_75t_R  174.5, 46.3
running      _78719_      OA21x2_ASAP7_75t_R  174.4, 45.8 (pin A1)
clear        _78735_      OAI21x1_ASAP7_75t_R 175.8, 44.7 (pin A1)
accept       _76622_      AND3x1_ASAP7_75t_R  177.0, 47.4 (pin B)
============ ============ =================== ===========================

It planned 40 changed nets: 18 new nets, the 6 tie nets of the used
clusters, and 16 existing nets that gain or lose a pin. The request flop
went in front of u_store.gen_slot[0].row_q[7]_reg, 0.9 um away.

The checks on the edited netlist gave the following.

============================ ======================================================
Check                        Result
============================ ======================================================
equiv                        PASS, 6 of 6 items, against the patched RTL
                             resynthesised (make eco1-synth, 47,490 cells), 32 s
structure                    PASS, 7 of 7, 19 s
crossings                    PASS, 9 of 9, 58 s
rtl                          PASS, 6 of 6, 628 s
gatesim                      PASS, 24 of 24 (the twelve runs of the patched bench,
                             on the resynthesised and the edited netlist), 763 s
scan shift                   PASS: 16 chains, chain 8 has 778 flops and is true,
                             the other core chains 777 and inverting, 11,812 of
                             11,812 flops on chains, 17 tied spare flops off them
four-state reset             PASS: s_axis_tready, mbist_done, mbist_fail and
                             m_axis_tvalid known from edge 5
MBIST with planted faults    PASS: mbist_done after 10,248 edges, mbist_fail 0 on
                             good macros and 1 with bank 5 or the prefix log stuck
============================ ======================================================

3 Function of the patched RTL
=============================

The patched bench plays eleven memory-test cases in ``+test=mbist`` (the
tool allows twelve runs). In the run at bd9490f:

=================== ===============================================================
Check               Result
=================== ===============================================================
bench               16 of 16 items, rtl_simulation_s 12.1
coverage            lines 99.4% (682 of 686), branches 98.9% (282 of 285); nothing
                    uncovered in the changed logic
mutants             29 of 30 caught, 20 of 20 in control logic; the survivor is
                    release 1.2's (egress_fifo.sv:112), see signoff/pending
=================== ===============================================================

The bench measured the start at the 6th edge of a request with nothing in
flight, mbist_done 10,242 cycles after the start (10,248 after mbist_en),
and 10,246 cycles after the first edge out of a core reset with mbist_en
high. Case mbist_stage (PM-13) is the only one that catches mutant
katun_aoe.sv:391, the builder-idle term stuck at 1.

The extended message model passed ``make model``: 7,609,027 states and
28,242,428 rules in 198 s, and the pipeline model 2,980,178 states in
127 s. Its copy without the builder-idle term in the start guard failed
after 103 states.

4 Release 1.2 again
===================

``make eco`` rebuilt release 1.2 from an empty build folder in 4 h 12 min
(02:21 to 06:33): synth 83 s, floorplan 64 s, place 232 s, cts 452 s, grt
326 s, route 3,367 s, final 216 s and the ECO stage 10,298 s (its routes
3,996 s and 5,620 s, one stop each on a pin without access). Its last session read
setup +14.1 ps at SS and hold +14.0 ps at FF on the extracted routes, as
in run 23. The database was not compared byte for byte with run 23's,
which this machine no longer holds.

5 Run 24b: first ECO database
=============================

``make eco1 NUM_CORES=8`` at commit bd9490f took 2,166 s, of which the
detailed route of the changed nets took 1,829 s with no stop. Its timing
report on the extracted routes gave:

========================================== ========== =========
Endpoint                                   Setup (ps) Hold (ps)
========================================== ========== =========
mbist_active_reg/D                         250.2      105.5
u_mbist.running_reg/D                      305.8      50.4
mbist_done_reg/D                           275.1      27.5
mbist_fail_reg/D                           115.6      38.2
accept_enable_reg/D                        301.8      41.5
spare_c06_r4_flop/D (request)              330.7      74.7
spare_c06_r4_flop/SI                       925.4      6.4
u_store.gen_slot[0].row_q[7]_reg/SI        941.2      3.5
s_axis_tready (port)                       478.1      72.9
========================================== ========== =========

``signoff run signoff/katun_aoe_eco1.toml --record -j 10`` on it ended
SIGNOFF FAIL with 27 checks passed and two failed:

- frozen: the configuration listed M1 to M7 and V1 to V6 as frozen
  layers, but the check's layers are the ones that must stay unchanged, so
  every route of the ECO failed it (13 layer items). They are now the
  layers above M7. The six kept items (base layers, pins, pin order,
  outline, ports, clock tree) passed, and cells added, removed, moved and
  resized were 0.
- goals: nets_rerouted 172 against the plan's 40. A comparison of the
  start and final DEF showed 173 nets with other wires, 131 of them not
  touched by the ECO, most of them clock nets whose nondefault-rule tapers
  at the pins the router had drawn again, across the block.

Slack, routing, DRC, LVS, IR, equivalence, the gate-level bench, coverage
and mutants passed. Hold at FF was +3.5 ps on the new link into the next
scan flop's SI, so the own 10 ps margin was missed there. The netlist
checks (scan shift, four-state reset, MBIST with planted faults) passed on
its netlist.

The fixes in the next run: each new scan link runs through a spare
BUFx2, and every other routed net is held as fixed during the detailed
route.

6 Run 24c: second ECO database
==============================

``make eco1 NUM_CORES=8`` with the two spare buffers and the held nets
took 2,034 s (detailed route 1,641 s, no stop). The timing report gave
hold at FF of +21.9 ps into the request flop's SI and a worst hold of
+14.0 ps over the block, setup +13.9 ps at SS. ``signoff run
signoff/katun_aoe_eco1.toml --record -j 10`` ended SIGNOFF FAIL with 28
checks passed and one failed, goals: nets_rerouted 174 against 42.
Holding the other nets as FIXED did not keep the router off their pin
tapers. The row stands in signoff/pending. Frozen passed 12 of 12 items,
and slack, routing, DRC, LVS, IR, equivalence, the gate-level bench,
coverage and mutants passed. The netlist checks passed on its netlist:
chain 8 with 778 flops and true polarity, MBIST done after 10,248 edges
with both planted faults caught.

The table compares release 1.2 (this build's ECO database, figures of
run 23's record, equal where this run measured them) with ECO 1.

========================= ================= =================
Figure                    Release 1.2       ECO 1 (run 24c)
========================= ================= =================
Setup at SS, func         +14.1 ps          +13.9 ps
Hold at FF                +14.0 ps          +14.0 ps
IR at virus power         2.14%             2.14% (15.0 mV)
Power                     53.90 mW          53.90 mW
Wire                      524,357 um        525,092 um
Placed cells              54,734            54,734
Cells added, removed,     -                 0, 0, 0, 0
moved, resized
Spares left               508               488
Nets rerouted             -                 174 (plan 42)
========================= ================= =================

The spares used, their cluster and their distance to the mean place of
the cells they join are printed by eco1.tcl (KATUN eco1 spare lines):
clusters c06_r3, c06_r4, c07_r0, c07_r1, c08_r1 and c11_r2, from 0.3 um
(no_beats, empty_n) to 37.1 um (quiet); the request flop is spare_c06_r4_flop,
29.2 um from its target, 0.9 um from its chain neighbour.

7 Not run
=========

``make signoff`` with both configurations, ``signoff run --release`` for
either, and ECO 1's views, read-back, flat timing, IR maps, final checks
and own-faults were not run. Release 1.3 is therefore not signed off.

8 Report excerpts
=================

Run 24c, ``signoff run signoff/katun_aoe_eco1.toml --record -j 10``
(shortened):

::

    PASS  frozen       12 of 12 items passed, 145 s
    PASS  slack        54 of 54 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 694 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  routing      6 of 6 items passed, 958 s
    PASS  gatesim      24 of 24 items passed, 1081 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 174 (at most 42)
    SIGNOFF FAIL katun_aoe_eco1 (not signed off): 28 passed; failed: goals

Run 24c, eco1_timing.tcl on the extracted routes:

::

    KATUN eco1 endpoint spare_c06_r4_flop/SI   setup_ps 892.5 hold_ps 21.9
    KATUN eco1 endpoint s_axis_tready          setup_ps 480.1 hold_ps 72.3
    KATUN eco1 worst setup_ps 13.9 hold_ps 14.0

The layout picture of ECO 1's database is runs/katun_aoe_routed_run24.png
(``make eco1-routed-image``).
