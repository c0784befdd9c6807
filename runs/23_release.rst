.. ----------------------------------------------------------------------------
.. 23_release.rst  Release 1.2 from an empty build folder
.. ----------------------------------------------------------------------------

==============================================
Run 23: Release 1.2 from an Empty Build Folder
==============================================

1 Commands
==========

On 2026-12-23, in a new clone beside the locked folder, with an empty build
folder and eight threads:

- ``make eco NUM_CORES=8``, started at commit 49dce59. Commit 18de396
  changes only the four ECO scripts (rows DR-41 and DR-42), and the clone
  was moved to it while detailed routing ran, before the ECO stage began,
  so every stage ran on the files of 18de396.
- ``signoff run signoff/katun_aoe.toml --record -j 12`` on the ECO
  database: SIGNOFF PASS with 28 checks in 9 min, its figures committed as
  c1aa178, the release commit.
- ``make signoff NUM_CORES=8`` at c1aa178, which found every flow stage
  and the ECO stage up to date by content: exit 0 after 53 min 37 s,
  SIGNOFF PASS with 29 checks and the lock check, and every own check
  passed.
- ``signoff run signoff/katun_aoe.toml --release -j 6`` at c1aa178, beside
  ``make signoff``: SIGNOFF PASS with 29 checks, the lock and record checks
  among them.
- The figure scripts of ``make integration-figures`` run by hand with the
  target's arguments on this build's data, outside the build folder, for
  the integration notes.
- ``.ci/run`` on b9cba5d (the flow of the release) in a clean clone with
  an empty HOME and environment: exit 0 after 562 s.

2 Flow
======

The stage times are given below. Placement equals run 21's byte for byte
and the global-route database equals run 22's, since neither stage's
inputs changed.

========== ======== ================================================
Stage      Time     Result
========== ======== ================================================
synth      76 s     47,355 cells
floorplan  59 s     utilization 50.0%
place      222 s    setup +20.3 ps (ideal clocks); 0 open supply pins;
                    worst output pin slew 43.6 ps (run 21)
cts        449 s    184 delay buffers, 1,243 hold buffers in the
                    tree's repair; setup +11.1 ps, hold +5.6 ps
grt        378 s    no overflow; setup -22.9 ps before and +13.6 ps
                    after the repair, hold +9.6 ps; 60 hold buffers
route      3,643 s  0 violations
final      163 s
eco        9,022 s  see below
========== ======== ================================================

The ECO stage's figures come from its KATUN lines (setup at SS and hold at
FF, on extracted parasitics where named), beside run 21's.

========================== =================== ==================
Step                       Run 23              Run 21
========================== =================== ==================
routed, extracted          -37.5 / +0.4 ps     -60.4 / -7.8 ps
round 1 repaired (est.)    +16.2 / +10.0 ps    +11.3 / +10.0 ps
round 1 route              3,455 s, 1 stop     3,603 s, 1 stop
round 1 routed, extracted  -37.7 / +3.5 ps     -119.7 / +2.4 ps
after the swaps            +1.7 ps (20 swaps)  -52.4 ps (45)
round 2 sized              +14.3 / +14.1 ps    -42.4 / +14.4 ps
round 2 route              5,089 s, 1 stop     3,578 s, 0 stops
round 2 routed, extracted  +14.1 / +14.0 ps    -56.7 / +13.5 ps
last session               +14.1 / +14.0 ps,   +12.4 / +11.9 ps,
                           0 slew pins         2 slew pins
========================== =================== ==================

The stage first renamed 16 instances and 210 nets (row DR-41), so every
extraction of the stage matched every net. Round 1 freed 101 changed
signal nets, 5 clock nets that it had split and 210 signal nets over new
pins, and kept the wires of 30 clock nets over new pins. Round 2 added
2,528 hold buffers, counted data pins over 300 ps as over the limit
(row DR-42), upsized eight drivers and split one 38-load net (net11457,
whose BUFx12f driver went to BUFx24 first), and freed 2,415 changed signal
nets, 2,726 signal nets over new pins and no clock net, keeping the wires
of 516 clock nets over new pins. Each route stopped once on a pin without
access (u_log.gen_link[41].link[5]_reg/SI in round 1, u_egress.g_word[4]
.word[11]_reg/D in round 2), freed the nets at that pin and routed again.
The last session needed no swap and no step.

3 Sign-off and Own Checks
=========================

The release run's and own checks' main figures are given below, against
release 1.1.1 (run 18, whose layout is run 17's).

================================ ==================== ====================
Figure                           Release 1.1.1        Release 1.2 (run 23)
================================ ==================== ====================
Setup, SS (func)                 +14.3 ps             +14.1 ps
Hold, FF (every mode)            +13.5 ps             +14.0 ps
Flat four copies, setup SS /     +14.3 / +13.5 ps     +14.1 / +14.0 ps
hold FF
Hold buffers (scan/macro/other)  3,807 (2,596/16/     3,897 (2,559/114/
                                 1,195)               1,224)
core_clk flops, SS mean          375.0 ps             463.7 ps
core_clk flops, SS range         331.5-423.2 ps       429.2-503.6 ps
Spread, SS                       91.7 ps              74.4 ps
s2_entry arrival, SS             not listed apart     405.9 ps
Clock slew, TT                   47.7 ps              48.8 ps
Worst output slew, 5 fF, SS      426.8 ps             43.2 ps
Outputs over 320 ps (SS / FF)    11 / 3               0 / 0
ECO stage                        8,037 s              9,022 s
ECO routes                       2,147 s and 5,312 s  3,455 s and 5,089 s
Nets freed by the second route   20,654               5,141, no clock net
IR at 1.25 x virus, VDD / VSS    2.34% / 2.24%        2.43% / 2.68%
Power, virus workload            52.9 mW              53.9 mW
Wire                             523,835 um           524,357 um
SLVT share                       7.49%                8.00%
================================ ==================== ====================

The spread, the output slews and the nets freed improved; the hold
buffers rose by 90, all of the rise in the ECO stage's second round
(2,528 against 2,372) and most of it at macro endpoints, and setup fell
by 0.2 ps. Neither was analysed further, and both stand in
``signoff/pending`` with the spread and the egress. The IR drop rose on
VSS, with its peak on a delay buffer of the balance step
(delaybuf_79_core_clk), and stays under the 3% bar. The hold buffers are
counted by ``scripts/hold_buffer_kinds.tcl`` on both ECO databases. The
view read-back passed 8,057 of 8,057 items, own-faults caught 29 of 29
cases with 8 controls passing, and flat timing of four copies equals the
block in func and shift at SS and FF. The timing, power and IR figures
rest on the SRAMs' abstract, typical-only models and are estimates.

The release run's verdict and the own checks' lines, from the logs of
this run, with spacing and locations shortened::

    SIGNOFF PASS katun_aoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slew/func/TT | 48.815 ps (at most 60), u_table.entry_slot[1387]_reg/CLK; 0 of 11829 pins over
    output slew at slow, 5 fF: 0 of 148 outputs above 320 ps, worst m_axis_tdata[64] rise 43.21 ps in the block
    output slew at fast, 5 fF: 0 of 148 outputs above 320 ps, worst m_axis_tdata[44] rise 20.10 ps in the block
    KATUN clocks slow     core_clk flops        11670   463.7   429.2   503.6
    PASS func SS: setup +14.1 ps in u_slice0 (estimate, through a macro), hold +34.9 ps in u_slice0
    PASS func FF: setup +377.3 ps in u_slice0 (estimate, through a macro), hold +14.0 ps in u_slice0
    VSS  worst  18.76 mV  2.68% at 1.25 x power (15.01 mV 2.14% as solved) on delaybuf_79_core_clk
    SLVT 8.00% (4379 of 54734 instances without taps, fill and decap), limit 35%
    own-faults: every fault caught

4 Not Done
==========

``make integration-figures`` was not run as a make target on this build;
its scripts were run by hand on the same data. The cause of the extra
hold buffers was not analysed. No crosstalk analysis was made.
