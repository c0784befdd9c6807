.. ----------------------------------------------------------------------------
.. 15_release.rst  Clean make signoff from an empty build folder, and release 1.0
.. ----------------------------------------------------------------------------

====================================================================
Run 15: Clean ``make signoff`` and Release 1.0
====================================================================

1 Purpose
=========

Run 13b signed off a database whose ECO sessions ran in two folders at two
commits. This run builds the same design with one command from a clean
clone and an empty build folder, at the pinned thread count, signs it off,
runs every own check, and then runs the release bars.

2 Commands
==========

On 2026-12-22, from a clean clone of commit 4c7ac6b (flow inputs to the
final stage of d23508e, ECO stage of 70dd47a, sign-off configuration and
record of d4e0e17, unchanged since) in a folder of its own, with an empty
``build/``::

    make signoff NUM_CORES=8

The machine was new and had no matplotlib. It was installed by hand
(``python3 -m pip install matplotlib numpy``) while synthesis ran, before
any step that draws; commit 5f7f465 then added ``make deps``, which
``make signoff`` now runs first. The clone was fast-forwarded to 5f7f465
(only the Makefile changed, which no stage key covers) after ``make
signoff`` ended, and the release run was started there::

    signoff run signoff/katun_aoe.toml --release -j 8 --out build/signoff/release

A run 14 of the same command had been started on the previous machine. It
reached the end of the ECO stage and was writing the views when that
machine was replaced; its logs went with it, and none of its figures is
used here.

3 Flow Stages
=============

``make signoff`` exited 0 after 9,343 s (2 h 35 min 43 s). Stage times at
eight threads:

========== ======== ==================================================
Stage      Seconds  Result
========== ======== ==================================================
synth      88       47,355 cells
floorplan  79
place      252      placement checks 11,954 passed, 0 failed
cts        192
grt        331      no overflow
route      2,739    violations by pass: 24,777, 3,952, 2,896, 53, 9,
                    9, 0 (the sequence of run 12)
final      188      6_final.odb equal to run 12's byte for byte
                    (MD5 e80035d6eb75326a1aff9a2841eef515)
eco        3,923    five sessions, as below
========== ======== ==================================================

The ECO stage's timing lines (``KATUN timing``, flow constraints; setup at
the slow corner, hold at the fast corner):

==================== ========= ========= ========= ===========
Step                 Setup ps  Hold ps   Slew pins Clock slew
==================== ========= ========= ========= ===========
routed (run 12 DB)   -9.8      -4.7      122       82.7 ps, 13
repaired (estimate)  +10.7     +10.0     2         68.5 ps, 2
round 1 extracted    -56.0     +5.8      19        62.3 ps, 7
round 1 swapped      +13.6     +5.8      19        62.3 ps, 7
round 2 sized        +13.6     +4.9      0         none over
round 2 extracted    +13.8     +5.8      0         none over
==================== ========= ========= ========= ===========

Session 1 buffered six scan ports, split two clock leaves, rerouted 2,668
nets in 2,011 s after one DRT-1231 stop at net7191 (the retry of run 12).
Session 3 made 25 threshold-voltage swaps, sized four drivers, split the u_log leaf clknet_4_5_0 (1 sink stays, 7 move) and the data net
net11144 (25 stay, 12 move), and rerouted 328 nets in
1,411 s with no stop. These are the counts of run 13b.

4 Sign-off
==========

``signoff run signoff/katun_aoe.toml -j 8 --out build/signoff/full``
(signoff 1.6d), as a step of ``make signoff``:

**SIGNOFF PASS katun_aoe: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults.** The lock check is not applicable in
this clone because no locked folder lies beside it; the locked limits
file is equal to the locked copy, and run 13b's sign-off, made in the
working tree, passed its lock check.

Worst slack in ps:

====== ====================== ======================
Mode   Setup SS / TT / FF     Hold SS / TT / FF
====== ====================== ======================
func   +13.8 / +218.1 / +277.2 +24.4 / +15.1 / +5.8
mbist  +13.8 / +218.1 / +277.2 +24.4 / +15.1 / +5.8
shift  +237.0 / +429.7 / +538.6 +24.4 / +15.1 / +5.8
====== ====================== ======================

Other figures of report.json: 51,158 placed cells (47,355 synthesized);
cell area 8,459.87 um2; clock slew 51.0 ps at TT; core_clk latency
379.5 ps and skew 112.5 ps at SS; power 52.74 mW at the virus workload,
32.45 mW of it in the macros; routing 0 router violations, 520,962 um of
wire and 656,320 vias; DRC 0 violations; LVS 7 of 7; IR 1.97% at the
virus power (worst rail); mutants 28 of 30 and 20 of 20 in control;
lines 99.4% and branches 98.9%; bench 16 of 16; gatesim 24 of 24; record
19 of 19 items within 2% of runs/signoff.csv. The throughput, timing,
power and IR figures rest on the SRAMs' abstract, typical-only models
and are estimates to that extent.

Against run 13b, every figure above is equal except wire length
(520,962 um against 520,966 um). Slack at the ports moved by up to
2.6 ps, for instance least hold at a port +8.2 ps (scan_in[2] to
u_table.entry_head[278]_reg/SI, shift, FF) against +7.7 ps, and setup at
s_axis_tdata +388.3 ps against +390.9 ps; the largest core_clk arrival
at SS is 433.0 ps against 433.1 ps.

5 Own Checks and Views
======================

All steps of ``make signoff`` after the ECO stage passed:

- ``views``, ``views-readback``: 1,612 passed, 0 failed; largest Liberty
  clock-to-output difference -3.5 ps (m_axis_tdata[127], fall), setup and
  hold 0.0 ps.
- ``views-clocks``: core_clk flops 379.5 ps mean, 320.5 to 433.0 ps at
  slow; 226.6 ps, 184.8 to 260.5 ps at fast; host_clk flops 167.4 ps and
  106.0 ps.
- ``views-activity``: SAIF of 301 ports and 195,192 pins over 7,972.7 ns.
- ``ir-maps`` at 1.25 times the virus power: VDD 16.42 mV (2.35%) at
  (247.75, 71.55) um, VSS 17.26 mV (2.47%) at (148.55, 36.72) um; 1.88%
  and 1.97% at the virus power.
- ``final-checks``: 41 passed, 0 failed; utilization 55.5% with taps
  (54.8% without), SLVT 7.77% (3,976 of 51,158), six bumps on the grid.
- ``netlist-checks``: scan_shift PASS (16 chains, 11,811 of 11,811 flops),
  reset_xcheck PASS, mbist_fault PASS (both planted faults caught).
- ``own-faults``: every fault caught (23 cases and their controls).

6 Release
=========

``signoff run signoff/katun_aoe.toml --release -j 8 --out
build/signoff/release`` on the same database, at commit 5f7f465, took
864 s and ended **SIGNOFF PASS katun_aoe: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults** (report.json: release
true, nothing left out). Its figures equal those of section 4: setup
+13.764 ps, hold +5.799 ps, power 52.742 mW, 47,355 synthesized cells,
cell area 8,459.9 um2. Lock was not applicable for the reason given in
section 4. Release 1.0 is commit 5f7f465 with this database.
