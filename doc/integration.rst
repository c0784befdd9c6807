.. ----------------------------------------------------------------------------
.. integration.rst  What the chip top provides and receives
.. ----------------------------------------------------------------------------

============================
Katun-AOE Integration Notes
============================

1 Block
=======

Katun-AOE is hardened flat as one macro, and the DPU places four copies of
it, one for each hashed slice of the counter space. Each copy is a strip of
329.022 x 72.900 um, fixed at RTL freeze, with its long axis east-west
between the match-action pipeline to the north and the host DMA engine to
the south. The ingress stream is on the north edge, the egress stream on the
south edge, and test and reset on the west edge. The east edge has no pins.
The behaviour at the ports is given in Katun-AOE Interface and Programming
Model.

Signals route inside the block on M1 to M7, and M8 and M9 carry its power
mesh, so the LEF view obstructs every layer from M1 to M9 and chip routes
must pass around the block. Each obstruction is the bounding box of the
block's shapes, which meets the north, south and west edges at the pins.
On the east side it ends at x = 327.942 um, where the rows, the tap cells
and the power grid end at the core boundary. The strip from there to the
east edge, 1.080 um wide, holds no cell, no signal route and no supply
route in the ECO database of run 25c, so chip routes may use it. The GDS
view was not searched for shapes in that strip.

Release 1.4 is run 25c at commit e6a00fd. Its ``make signoff
NUM_CORES=8`` found the stages up to the global route, which run 25c's
``make eco`` had built from an empty build folder, up to date by their
content key, and built the detailed route, the final stage and the ECO
stage. Its sign-off ended SIGNOFF PASS with 29 checks passed and 5 not
applicable, and every own check passed. ``signoff run
signoff/katun_aoe.toml --release`` on the same database ended SIGNOFF PASS
with the same 29 checks passed, the lock check and the record check among
them. A sign-off run with ``--record`` on the same database wrote the
release's figures to runs/signoff.csv and ended SIGNOFF PASS with 28 checks
passed, its record check not applicable because it writes the figures
instead of comparing them. Every figure in these notes comes from run 25c
and was read from the file or log named beside it, unless the text names
another run. Where the notes compare, they compare with release 1.2, which
is run 23 at commit c1aa178.

Release 1.4 lays out a changed RTL on release 1.2's outline, pins and
floorplan. It changes the following against release 1.2.

=================== =========================================================
Change              Effect at the chip
=================== =========================================================
mbist_en            may rise under traffic. The block drains before the
                    test, and mbist_done follows 10,242 cycles after the
                    start (section 4.2)
host_rst_n          only the core's copy empties the egress FIFO, so a reset
                    of any width, with host_clk slow or stopped, no longer
                    loses the response of an event accepted from the fourth
                    core_clk edge after host_rst_n rises. Whenever the core
                    sees both resets at once, both clocks must run for 16
                    cycles of each before either is released (section 3)
Throughput          the retire queue holds 12 entries instead of 8, so one
                    counter updated from many contexts in turn keeps 0.999
                    events and responses a cycle or more
Scan                the core chains hold 802 or 803 flops instead of 777,
                    and only the four chains of 803 invert. The host chain
                    holds 155 flops instead of 156 and inverts (section 4.1)
Size                49,407 cells from synthesis instead of 47,355, 51.9% of
                    the free area at placement instead of 50.0%, and 56,700
                    cells in the ECO database instead of 54,744
core_clk tree       279 clock gates instead of 275 and 216 balance delays
                    instead of 184, with new insertion delay and port
                    register offsets (section 2)
ECO stage           renames 16 instances and 242 nets instead of 210
                    (section 11)
=================== =========================================================

The memory-test change was first made as a metal-only ECO on release 1.2's
database (ECO 1, run 24, not signed off). Release 1.4 does not need it. Its
scripts and patches stay in eco/eco1/ outside the build, and they run at
commit e32575a.

The flow places spare cells for metal-only fixes (section 8.3) and repairs
hold on the extracted routes (section 11), and four copies of the block are
timed flat (section 11.1). Figures that involve the SRAM macros rest on
their typical-only models and are estimates.

2 Clocks
========

The block needs the two clocks below, with no phase or frequency relation
between them. Every signal between the two domains crosses inside the block,
through synchronizers and the egress FIFO, so the chip constraints must not
time any path between them.

========= ========== ======== ============= ==================================
Clock     Func and   Shift    Uncertainty,  Registers
          mbist               setup / hold
========= ========== ======== ============= ==================================
core_clk  1.176 ns   10 ns    35 / 8 ps     all but the egress read side,
          (850 MHz)                         and the ten macros
host_clk  1.0 ns     10 ns    30 / 8 ps,    egress FIFO read side, with the
          (1 GHz)             35 / 8 ps in  host output register
                              shift
========= ========== ======== ============= ==================================

The uncertainties are the margins that the block keeps for clock jitter, so
the chip's clocks must not need more. One response per core cycle leaves
only while host_clk is at least as fast as core_clk and the host keeps
m_axis_tready high. host_clk runs at 1 GHz at most.

2.1 Insertion delay
-------------------

core_clk enters at the middle of the north edge, and its tree is built from
the floorplan (Katun-AOE Specification, section 5.4). Each of the 279 clock
gates is placed beside the registers or the macro that it clocks, and the
root drives the gates and the 846 registers that have no gate. Ten BUFx12
branch buffers stand on the south edge of the bank row (y = 29.8 um), one
for the north and one for the south band of each of the five sections, and
the tree builder's tree runs from the pin to them, with one subtree below
each. A balance step on the global routes then delays the early gate groups
and branches to the latest, with 216 BUFx4 delays in run 25c. The three
s2_entry registers are clocked early on purpose, through one BUFx4 from the
output of the stage-2 gate, because their decode drives the enable of every
tag gate. host_clk keeps the tree builder's own tree from its pin on the
south edge.

The delay from each clock pin to the registers is measured by ``make
views-clocks`` with OpenSTA on the ECO database and SPEF, with one corner
loaded in each session, the func constraints and propagated clocks. The
arrival at each register is taken midway between its early and late
arrival under the 5% derate, as the sign-off takes it. The table gives the
mean and the range over the registers of run 25c, from
build/views/katun_aoe_clocks.txt. The s2_entry registers have a row of
their own and are left out of the core_clk flops.

=================== ========== ========== ============ ========== ============
Sinks               Count      SS mean    SS range     FF mean    FF range
                               (ps)       (ps)         (ps)       (ps)
=================== ========== ========== ============ ========== ============
core_clk, flops     |cf_n|     |cf_sm|    |cf_sr|      |cf_fm|    |cf_fr|
core_clk, s2_entry  |ce_n|     |ce_sm|    |ce_sr|      |ce_fm|    |ce_fr|
core_clk, macros    |cm_n|     |cm_sm|    |cm_sr|      |cm_fm|    |cm_fr|
host_clk, flops     |hf_n|     |hf_sm|    |hf_sr|      |hf_fm|    |hf_fr|
=================== ========== ========== ============ ========== ============

.. |cf_n| replace:: 12,049
.. |cf_sm| replace:: 441.4
.. |cf_sr| replace:: 415.2 to 485.9
.. |cf_fm| replace:: 262.4
.. |cf_fr| replace:: 244.6 to 292.6
.. |ce_n| replace:: 3
.. |ce_sm| replace:: 332.5
.. |ce_sr| replace:: 332.0 to 332.8
.. |ce_fm| replace:: 190.1
.. |ce_fr| replace:: 189.6 to 190.4
.. |cm_n| replace:: 10
.. |cm_sm| replace:: 430.0
.. |cm_sr| replace:: 405.7 to 448.1
.. |cm_fm| replace:: 238.4
.. |cm_fr| replace:: 221.4 to 246.4
.. |hf_n| replace:: 155
.. |hf_sm| replace:: 146.2
.. |hf_sr| replace:: 135.5 to 161.7
.. |hf_fm| replace:: 91.5
.. |hf_fr| replace:: 84.3 to 101.8

The other core_clk flops arrive within 70.7 ps of each other at SS and
48.0 ps at FF, against 74.4 ps and 50.6 ps in release 1.2 and against the
goal of 60 ps at SS (Katun-AOE Specification, section 5.4). Their mean at
SS is 22.3 ps earlier than in release 1.2 (463.7 ps). The s2_entry
registers arrive 108.9 ps ahead of that mean at SS.

The chip's clock tree should take each clock pin as a sink with the mean
delay above, so that the chip registers that exchange data with the block
are clocked together with the block's own.

2.2 Port skew
-------------

The registers that capture from an input or launch to an output are clocked
close to the mean of their clock, so each port sees the timing that its
budget assumes. Their offsets from the mean in run 25c, measured in the same
sessions, are given below. A positive offset is a later clock.

=================================== ========== ============== ==============
Ports                               Registers  SS offset (ps) FF offset (ps)
=================================== ========== ============== ==============
s_axis (core_clk)                   |ps_n|     |ps_s|         |ps_f|
scan_in and scan_out 0 to 14        |pc_n|     |pc_s|         |pc_f|
(core_clk)
mbist_done, mbist_fail (core_clk)   |pm_n|     |pm_s|         |pm_f|
m_axis, scan_in and scan_out 15     |ph_n|     |ph_s|         |ph_f|
(host_clk)
=================================== ========== ============== ==============

.. |ps_n| replace:: 262
.. |ps_s| replace:: -22.5 to -16.6
.. |ps_f| replace:: -14.4 to -8.3
.. |pc_n| replace:: 30
.. |pc_s| replace:: -21.4 to +33.3
.. |pc_f| replace:: -13.6 to +17.6
.. |pm_n| replace:: 2
.. |pm_s| replace:: -20.2 to -16.9
.. |pm_f| replace:: -12.7 to -10.3
.. |ph_n| replace:: 141
.. |ph_s| replace:: -10.7 to +15.5
.. |ph_f| replace:: -7.2 to +10.3

A register that serves two rows is counted in each. Traced from the ports
in run 25c's ECO database, no core_clk register is both a stream register
and a scan chain end, so the three core_clk rows hold 294 distinct
registers.

The sign-off holds these registers within 5% of the period from the mean
(58.8 ps on core_clk, 50 ps on host_clk). It counts each register once, 294
on core_clk and 141 on host_clk. In run 25c the largest offset that it found
was 33.4 ps (u_store.p2_tail[3]_reg at SS, the last flop of chain 10), and
its clocks check passed in every mode and corner. The chain ends carry the widest offsets,
because the chains are stitched by location and end wherever their last flop
stands.

3 Resets
========

core_rst_n and host_rst_n are asynchronous and active low. Each is
synchronized inside the block on its own clock, and every flop uses the
synchronized reset as a synchronous reset, so a reset takes effect only
while its clock runs. The egress FIFO completes its reset only while both
clocks run.

At power-up both resets must be asserted together, with both clocks running
for at least 16 cycles of each. They may then be released in either order,
because either domain can also be reset alone while the other runs.
Whenever the core sees both resets at once, as at power-up, both clocks must
run for at least 16 cycles of each before either reset is released. A core
reset that overlaps a host reset while host_clk is stopped can otherwise
leave the egress FIFO's reset handshake waiting (Katun-AOE Specification,
section 2.3). What a
reset of one domain does is given in Katun-AOE Interface and Programming
Model, section 8. The ports follow a reset as listed below. Edges are rising
edges of the domain's clock, counted from the first at which the reset input
is sampled low, or high for a release.

======================= =====================================================
Port                    Behaviour
======================= =====================================================
s_axis_tready           low from the 4th core_clk edge of a core reset, and
                        low for the counter sweep after it, until 1,024 to
                        1,088 cycles after core_rst_n rises
mbist_done, mbist_fail  low from the 5th core_clk edge of a core reset
m_axis_tvalid           low from the 5th host_clk edge of a host reset
s_axis during a host    beats are accepted and executed and their responses
reset                   discarded. Every beat accepted from the 4th core_clk
                        edge after host_rst_n rises gets its response
======================= =====================================================

The reset pins are timed only by a bound on the block's own wire
(section 7.4), so the chip may drive them from any clock or from none. With
test_mode high the synchronizers are bypassed and the pins reset the
flops of their domain directly. s_axis_tready and m_axis_tvalid are then low
from the 2nd edge.

In run 25c the four-state simulation of the final netlist (``make
netlist-checks``, Icarus Verilog) found s_axis_tready, mbist_done,
mbist_fail and m_axis_tvalid known at every edge from the 5th edge of a
reset to 1,200 core_clk edges after its release, and s_axis_tready rose
1,029 core_clk edges after the release. m_axis_tdata and scan_out were not
checked, and they still held unknown bits at the end of the run.

4 Scan and memory BIST
======================

4.1 Scan
--------

test_mode and scan_en are static, and must be driven low in functional use.
test_mode bypasses the reset synchronizers (section 3), and scan_en selects
the scan input of every flop and opens every clock gate through its test
enable. Every mode of the sign-off holds both at a constant, so neither is
timed. ``make static-settle`` times them alone, at SS on the final database
and SPEF, from a BUFx4_ASAP7_75t_L driver with the 5% late derate. In run
25c the last load of test_mode settles 116.1 ps after the pin, and that of
scan_en 639.9 ps after it, well within one shift cycle.

The block holds sixteen chains of SDFH scan flops, almost all SDFHx1 (in
the ECO netlist of run 25c the repairs sized nine of them to SDFHx2). Chain
n runs from scan_in[n] to scan_out[n], and no chain crosses a clock domain.
The chains of run 25c are listed below.

==================== ========= ========== ==========================
Chains               Clock     Flops      scan_out against scan_in
==================== ========= ========== ==========================
0 to 2, 4 to 6,      core_clk  802 each   true
8 to 10, 12 and 13
3, 7, 11 and 14      core_clk  803 each   inverted
15                   host_clk  155        inverted
==================== ========= ========== ==========================

The kit's SDFH flops have only an inverting output (QN), and each QN drives
the next flop's scan input through buffers only, so every flop inverts the
shifted data once. The QN of the k-th flop from scan_in shows the shifted
bit inverted k times, and a chain of odd length inverts from scan_in to
scan_out. The order of the flops follows from the netlist. The scan
simulation (``make netlist-checks``) traces each chain in the final netlist
and writes its clock, length, buffer and inverter counts and polarity to
build/netlist_checks/scan_shift/chains.txt, and ``make views-chains`` copies
that file to build/views/katun_aoe_scan_chains.txt, from which the table
above is taken. On run 25c's ECO netlist the simulation shifted a pattern
through all 12,189 flops on the chains and found no inverters between
flops.

Shift runs at 100 MHz on both clocks, with the port budgets of the shift
mode (section 7). No mode times capture with test_mode high at the
functional clock rates, so capture must run at the shift rate, where the
shift mode times it.

4.2 Memory BIST
---------------

mbist_en starts a March C- test of all ten macros, two counter banks at a
time, with both log macros tested alongside the first pair. It is
asynchronous and is synchronized on core_clk. From release 1.3 on the chip
may raise it under traffic, and the block drains itself before the test
(Katun-AOE Interface and Programming Model, section 9). The chip runs a
test in the steps below.

==== ============================================ ============================
Step Chip                                         Block
==== ============================================ ============================
1    raises mbist_en, and keeps offering a beat   mbist_done and mbist_fail
     that s_axis_tready has not taken             low from the 4th core_clk
                                                  edge at which mbist_en is
                                                  high, s_axis_tready low from
                                                  the 6th
2    keeps mbist_en high and accepts the          answers every beat accepted
     responses still owed                         before, then starts the test
3    keeps mbist_en high                          mbist_done rises 10,242
                                                  core_clk cycles after the
                                                  start (10,248 after mbist_en
                                                  rose on an idle block), with
                                                  mbist_fail high on a
                                                  mismatch
4    reads mbist_fail and lowers mbist_en         both flags hold until the
                                                  next request
5    waits for s_axis_tready before the next beat takes traffic without a
                                                  reset, with every counter
                                                  zero and the configuration
                                                  kept
==== ============================================ ============================

The chip knows that the test has started once it has received the
responses to all of its beats. If it holds m_axis_tready low, the test
waits. Release 1.2 and earlier need step 1 of the older procedure instead:
stop offering beats and wait for every response before raising mbist_en.

mbist_en must stay high until mbist_done rises. A fall before that may
follow a start that the chip cannot see, and leaves the counters undefined,
so a core reset must then be applied before traffic. After a failing run
the counters are also undefined. A core reset ends a run in progress and
clears both flags. After it, only the level of mbist_en at the 4th core_clk
edge at which core_rst_n is sampled high counts, and a new run starts then
if it is high, three edges later, during the counter sweep.

In run 25c the simulation of the final netlist in ``make netlist-checks``
saw mbist_done rise 10,248 core_clk edges after mbist_en, with mbist_fail low
on good macros and high with a stuck bit placed in bank 5 or in the prefix log
macro.

5 Supply and bumps
==================

Supply enters the block only from package bumps. The block has no supply
pins on its edges and no ring, so it must not be joined to a chip grid from
the side. VDD and VSS are LEF pins on M9, whose straps run north-south over
the whole height. The bumps lie on a 50 um checkerboard at (25 + 50i,
25 + 50j) um from the block's south-west corner, with VDD where i + j is
even. A bump feeds the block only where its 20 um pad on M9 lies wholly
inside the outline. The 329.022 x 72.900 um outline fixed at RTL freeze
therefore holds one row of six bumps at y = 25 um. The seventh position of
that row (x = 325 um) is left out, because its pad would overhang the east
edge by 6 um. On run 25c's final database ``make final-checks`` found three
VDD and three VSS bumps on the checkerboard, with only that position left
out.

The delivered bump map lists the bumps below. It is generated by
flow/bumps.py from the frozen outline and copied to
build/views/katun_aoe_bumps.csv by ``make views``, with a picture of the
bumps over the outline, the macros and the M9 straps of the final database
in build/views/katun_aoe_bumps.png.

========== ====== ======== ======== ==========
Bump       Rail   x (um)   y (um)   Pad (um)
========== ====== ======== ======== ==========
bump_0_0   VDD    25.0     25.0     20.0
bump_1_0   VSS    75.0     25.0     20.0
bump_2_0   VDD    125.0    25.0     20.0
bump_3_0   VSS    175.0    25.0     20.0
bump_4_0   VDD    225.0    25.0     20.0
bump_5_0   VSS    275.0    25.0     20.0
========== ====== ======== ======== ==========

Under every pad the LEF view has M9 shapes of the pad's own rail and none of
the other rail, which ``make views-readback`` checks.

6 Placing the copies
====================

The DPU places four copies of the block. Package bump sites lie on a 50 um
grid, with VDD where the sum of the column and row index is even. A copy's
bumps land on sites when bump_0_0 lands on a site. Mirroring changes the
sign of i or j but not the parity of i + j, so VDD lands on VDD in every
orientation when bump_0_0 lands on a VDD site.

The position of bump_0_0 follows from the die size (329.022 x 72.900 um).
Placers give an instance's location as the lower-left corner of its placed
outline, whatever its orientation. The table gives, for each orientation,
where bump_0_0 lies from that corner, and how far west and south of a VDD
site the corner must lie, reduced to one pitch.

====== ============ ================= ==================== ====================
Orient Block (0, 0) bump_0_0 from the Lower-left corner,   Block (0, 0) kept on
       at corner    lower-left corner west and south of a  the R0 grid
                    (um)              VDD site (um)
====== ============ ================= ==================== ====================
R0     south-west   25.000, 25.000    25.000, 25.000       VDD on VDD
MY     south-east   304.022, 25.000   4.022, 25.000        rails swapped, move
                                                           one pitch east or
                                                           west
MX     north-west   25.000, 47.900    25.000, 47.900       rails swapped, move
                                                           one pitch north or
                                                           south
R180   north-east   304.022, 47.900   4.022, 47.900        VDD on VDD
====== ============ ================= ==================== ====================

The last column applies where a copy is positioned by the block's own
origin, the corner that held (0, 0) before mirroring. With that origin 25 um
west and south of a VDD site, as for R0, bump_0_0 of an MY copy lands one
pitch west of a VDD site and that of an MX copy one pitch south, so their
rails are swapped until the copy is moved by 50 um. An R180 copy lands two
pitches away, on VDD. Note that MX and R180 put the ingress pins on the
south edge, away from the match-action pipeline.

7 Ports and budgets
===================

The block's constraints assume the budgets below for the logic outside it.
For an input, the maximum is the latest arrival at the pin after the
launching edge and the minimum the earliest. For an output, the maximum is
the time that the logic outside needs before the capturing edge and the
minimum its hold. Both count from the mean clock arrival at the block's
registers (section 2.1). The constraints drive every input with a
BUFx4_ASAP7_75t_L, load every output with 5 fF and set a maximum
transition of 320 ps on every output, and the chip must keep its side
within the budgets. In the shift mode every port with a budget in the
tables has 3.0 ns outside instead.

7.1 Ingress
-----------

The ingress ports are on M5 along the north edge, over the centre section,
at x = 118.812 to 181.212 um in run 25c's LEF view. They are listed below.

=============== ==== ======== ========== ================= ====================
Port            Dir  Clock    Outside,   Driver or load    Behind the pin
                              max / min
=============== ==== ======== ========== ================= ====================
s_axis_tdata    in   core_clk 470 / 0 ps BUFx4_ASAP7_75t_L skid register, two
[126:0]                                                    entries
s_axis_tdata    in   core_clk 470 / 0 ps BUFx4_ASAP7_75t_L nothing, the bit is
[127]                                                      reserved
s_axis_tvalid   in   core_clk 470 / 0 ps BUFx4_ASAP7_75t_L skid control, then
                                                           registers
s_axis_tready   out  core_clk 470 / 0 ps 5 fF              register, inverter,
                                                           buffer
=============== ==== ======== ========== ================= ====================

7.2 Egress
----------

The egress ports are on M5 along the south edge, beside the log macros, at
x = 161.340 to 223.740 um. They are listed below.

=============== ==== ======== ========== ================= ====================
Port            Dir  Clock    Outside,   Driver or load    Behind the pin
                              max / min
=============== ==== ======== ========== ================= ====================
m_axis_tdata    out  host_clk 450 / 0 ps 5 fF              host output
[127:0]                                                    register, inverter,
                                                           buffers
m_axis_tvalid   out  host_clk 450 / 0 ps 5 fF              register, inverter,
                                                           buffers
m_axis_tready   in   host_clk 450 / 0 ps BUFx4_ASAP7_75t_L load enable of the
                                                           output register
=============== ==== ======== ========== ================= ====================

7.3 Clocks
----------

Each clock pin stands in the middle of its stream's pins. The clock ports
are listed below.

=============== ==== ============================ ================= ==========
Port            Dir  Pin                          Driver            Behind the
                                                                    pin
=============== ==== ============================ ================= ==========
core_clk        in   north edge, x = |ck_c|, M5   BUFx4_ASAP7_75t_L clock tree
host_clk        in   south edge, x = |ck_h|, M5   BUFx4_ASAP7_75t_L clock tree
=============== ==== ============================ ================= ==========

.. |ck_c| replace:: 150.012 um
.. |ck_h| replace:: 192.540 um

7.4 Resets
----------

The reset pins are on M4 at the south end of the west edge, at y = 9.084 to
10.524 um. They are listed below, with the bound that replaces a budget for
an asynchronous input.

=============== ==== ====== ==================== ================= =============
Port            Dir  Clock  Bound                Driver            Behind the
                                                                   pin
=============== ==== ====== ==================== ================= =============
core_rst_n      in   async  1.0 ns from the pin, BUFx4_ASAP7_75t_L reset_sync on
                            no hold check                          core_clk
host_rst_n      in   async  1.0 ns from the pin, BUFx4_ASAP7_75t_L reset_sync on
                            no hold check                          host_clk, and
                                                                   sync_2ff on
                                                                   core_clk
=============== ==== ====== ==================== ================= =============

7.5 Test and scan
-----------------

The test and scan pins are on M4 along the west edge. test_mode and scan_en
lie at y = 11.964 to 13.404 um, just north of the reset pins, and the scan
pins at y = 19.164 to 63.804 um. Outside the shift mode the scan ports take
450 ps, the tighter of the two stream budgets, so that their paths stay
timed. They are listed below.

=============== ==== ======== ========== ================= ====================
Port            Dir  Clock    Outside,   Driver or load    Behind the pin
                              max / min
=============== ==== ======== ========== ================= ====================
test_mode       in   static   untimed    BUFx4_ASAP7_75t_L reset synchronizer
                                                           bypass
scan_en         in   static   untimed    BUFx4_ASAP7_75t_L scan enable of every
                                                           flop, test enable of
                                                           every clock gate
scan_in[14:0]   in   core_clk 450 / 0 ps BUFx4_ASAP7_75t_L first flop of the
                                                           chain
scan_in[15]     in   host_clk 450 / 0 ps BUFx4_ASAP7_75t_L first flop of the
                                                           chain
scan_out[14:0]  out  core_clk 450 / 0 ps 5 fF              last flop of the
                                                           chain, buffers
scan_out[15]    out  host_clk 450 / 0 ps 5 fF              last flop of the
                                                           chain, buffers
=============== ==== ======== ========== ================= ====================

7.6 Memory BIST
---------------

The memory BIST pins are on M4 on the west edge, at y = 14.844 to 17.724 um,
between scan_en and the scan pins. mbist_en is held low in the func and
shift modes, and in the mbist mode its path from the pin is bounded like a
reset's. The pins are listed below.

=============== ==== ======== ========== ================= ====================
Port            Dir  Clock    Outside,   Driver or load    Behind the pin
                              max / min
=============== ==== ======== ========== ================= ====================
mbist_en        in   async    1.0 ns     BUFx4_ASAP7_75t_L sync_2ff on core_clk
                              bound
mbist_done      out  core_clk 450 / 0 ps 5 fF              register, inverter,
                                                           buffers
mbist_fail      out  core_clk 450 / 0 ps 5 fF              register, inverter,
                                                           buffers
=============== ==== ======== ========== ================= ====================

7.7 Registers and slack at the ports
------------------------------------

Every output leaves from a register, and the data inputs pass little logic
before their first register. ``make port-drivers`` traces every port of the
final database to its registers. In run 25c every one of the 148 outputs
is driven by the QN pin of an SDFHx1 flop. Each of the 132 functional
outputs passes one inverter and one to four buffers on the way (one buffer
at 4 outputs, two at 72, three at 49 and four at 7), and each scan output
passes one to seven buffers and no inverter. The logic cells ahead of the
first registers, buffers and inverters aside, are at most one on each
s_axis_tdata bit, five on s_axis_tvalid and six on m_axis_tready. No path
runs from an input to an output without a register. The sign-off found no port that meets logic
without a buffer between.

The worst slack at each group of ports in the sign-off of run 25c is given
below, in the func mode at SS for setup and at FF for hold, with the budgets
above and the 5% derate. It is read from the sign-off's timing tables
(build/signoff/full/timing) with the port groups of ``make port-slack``.
The tables hold only the worst path at each endpoint, so a port that sets
no endpoint's worst path has no figure. In run 25c this is the case for
m_axis_tready at FF, and its hold figure is run 23's. The reset pins and
mbist_en are shown against their 1.0 ns bound.

=============================== ============ ============
Ports                           Setup, SS    Hold, FF
                                (ps)         (ps)
=============================== ============ ============
s_axis_tdata                    |sl_sd_s|    |sl_sd_h|
s_axis_tvalid                   |sl_sv_s|    |sl_sv_h|
s_axis_tready                   |sl_sr_s|    |sl_sr_h|
m_axis_tdata                    |sl_md_s|    |sl_md_h|
m_axis_tvalid                   |sl_mv_s|    |sl_mv_h|
m_axis_tready                   |sl_mr_s|    |sl_mr_h|
scan_in                         |sl_si_s|    |sl_si_h|
scan_out                        |sl_so_s|    |sl_so_h|
mbist_done, mbist_fail          |sl_mb_s|    |sl_mb_h|
core_rst_n, host_rst_n          |sl_rs_s|    none
mbist_en, mbist mode            |sl_me_s|    none
=============================== ============ ============

.. |sl_sd_s| replace:: +391.7
.. |sl_sd_h| replace:: +31.5
.. |sl_sv_s| replace:: +289.4
.. |sl_sv_h| replace:: +28.5
.. |sl_sr_s| replace:: +519.3
.. |sl_sr_h| replace:: +53.3
.. |sl_md_s| replace:: +21.0
.. |sl_md_h| replace:: +77.1
.. |sl_mv_s| replace:: +303.9
.. |sl_mv_h| replace:: +88.0
.. |sl_mr_s| replace:: +97.4
.. |sl_mr_h| replace:: +36.2 (run 23)
.. |sl_si_s| replace:: +302.3
.. |sl_si_h| replace:: +15.7
.. |sl_so_s| replace:: +184.2
.. |sl_so_h| replace:: +73.7
.. |sl_mb_s| replace:: +381.2
.. |sl_mb_h| replace:: +117.2
.. |sl_rs_s| replace:: +769.0
.. |sl_me_s| replace:: +767.2

The least setup margin at a port is +21.0 ps, at m_axis_tdata[18]
(+129.6 ps in release 1.2). The least hold margin at a port is +15.7 ps,
on the path from scan_in[2] to u_table.entry_head[260]_reg/SI.

8 Hand-off views
================

The repository builds the views below with ``make views`` after ``make
eco``, from the repaired database that the sign-off judges, into
build/views/, and ``make signoff`` builds them from a clean checkout. The
switching activity needs the sign-off's power-virus run and is written after
it by ``make views-activity``. The views of release 1.4 were built by
``make signoff`` in run 25c from its ECO database. Views that carry macro
timing or power rest on the macros' typical-only models and are estimates
at the other corners.

======================= =====================================================
View                    Contents
======================= =====================================================
GDS                     final layout
LEF                     abstract with pins, obstructions and the M9 straps
Liberty                 one file for each timing corner (SS 0.63 V 100 C and
                        FF 0.77 V 0 C), each written in a session that holds
                        only that corner's libraries, from the func
                        constraints without their driving cell and output
                        load, and with no timing derate
Netlist                 final Verilog netlist with the stitched scan chains
SPEF                    extracted parasitics of the final layout, one file
                        for each corner (the kit has one rule set)
SDC                     one self-contained file for each mode (func, shift,
                        mbist), written after the clock tree with propagated
                        clocks
Bump map                katun_aoe_bumps.csv, the name, rail, position and pad
                        of every bump that feeds the block, and
                        katun_aoe_bumps.png (section 5)
Power-virus stimulus    ingress beats of the bench's workload run
                        (``+test=workload``), one s_axis_tdata word a line
                        in tests/cases/virus_ingress.hex, offered back to
                        back and replayed from the first line after the last.
                        The file is committed with its generator,
                        scripts/virus_stimulus.py, and the sign-off
                        simulates the run on the final netlist for power
Switching activity      katun_aoe_virus.saif, the activity of the power-virus
                        run on the final netlist as the sign-off counted it,
                        in SAIF 2.0
Scan chains             katun_aoe_scan_chains.txt, the clock, length and
                        polarity of every chain (section 4.1)
Clock arrival           katun_aoe_clocks.txt, insertion delay and port
                        register offsets at SS and FF (section 2)
Spare cells             katun_aoe_spares.csv, the instance, cell and
                        lower-left corner of every spare (section 8.3)
IR maps                 static drop of each rail at 1.25 times the virus
                        power, drawn by ``make ir-maps`` from the sign-off's
                        voltage files on one colour scale, 0 to 3% of 0.7 V,
                        with the bumps, the macros and any grid regions that
                        the floorplan plan lists
======================= =====================================================

In each Liberty view, the clock-to-output and transition tables of every
output hold the block's own latest arrival and slew at the pin, timed on the
extracted wires with propagated clocks, a clock source latency of 0 and no
derate. They are taken at external loads of 0, 2.88, 5.76, 11.52, 23.04,
46.08 and 92.16 fF. Each table is indexed at the output's pin capacitance
plus these loads, because a chip timer adds the pin capacitance to the load
that it sees on its net. An output's pin capacitance is the wire capacitance
of the block's net to the pin. The egress FIFO and the host output registers
stand in the east end, at x = 269 to 326 um (lower-left corners in run
25c's ECO database), not under the egress pins, so the wire from each host output
register to its port buffer is long. Each port buffer stands on its pin,
so the net that it drives to the pin is short. At 5 fF the slew at the pin is
at most 42.2 ps at SS (m_axis_tdata[98]) and 20.0 ps at FF
(m_axis_tdata[109]), against the kit's 320 ps limit and 43.2 ps at SS in
release 1.2.

An input's pin capacitance is the total capacitance of its net in the block,
wire included. Its setup and hold constraints include the wire from the pin
to the first cell, timed with an ideal transition at the pin. They are
single values and do not follow the transition that the chip's driver
gives. The delay of that wire alone was not measured for release 1.4.

No typical-corner Liberty view is written, because the flow times the block
at the slow and fast corners only.

8.1 Switching activity
----------------------

scripts/activity_saif.py converts the sign-off's activity file and the
length of its run into SAIF. Every port and every pin of a leaf instance
carries T0, T1 and TC over the whole run, in units of 1 ps. Each pin is
written as a net in the scope of its own instance, under the top scope
katun_aoe, and the instance names are the flat names of the final netlist
with only the brackets escaped. This layout is needed because OpenROAD's
read_saif rejects a name that holds the divider, escaped or not. The file is
read with ``read_saif -scope katun_aoe``, and the script's ``--scope`` option
writes another instance path for a copy at the chip level.

The SAIF view of run 25c holds 301 ports and 210,060 pins of 56,700
instances over 7,972.7 ns. Its activity rests on the macros' typical-only
models, so power computed from it is an estimate.

8.2 Read-back
-------------

``make views-readback`` reads the views back against the block. It checks
that every view exists, the LEF's size and each pin's edge, layer and span
against the floorplan plan, the bump pads against the LEF's M9 shapes, and
the GDS's top cell, extent and layers (M1 to M9, V1 to V8). It compares
both Liberty views at every signal port with OpenSTA on the final database,
the SPEF view of the same corner and the func SDC view, without timing
derate. The compared figures are the setup and hold of each input to each
capture clock, and the clock-to-output and slew of each output. A clock
port must be a clock pin in the view, and a port without a timed path
(test_mode, scan_en and mbist_en under case analysis, and the unused
s_axis_tdata[127]) must have no arc. Every pin and arc of the view must
have a figure from the block. Outputs are read at 5 fF plus the Liberty pin
capacitance, as a chip timer loads them. A difference over 5 ps fails.

Each compared figure counts as two items, its arc and its value. The
read-back also fails an output whose slew at the pin is above 320 ps at SS
or FF with 5 fF, in the block or in the Liberty view. The read-back of run
25c has 8,057 items and passes every one, and the largest differences are
given below.

===================== =========================== ===========================
Check                 SS                          FF
===================== =========================== ===========================
Setup and hold        0.0 ps                      0.0 ps
Clock-to-output       -0.1 ps, m_axis_tdata[120]  0.0 ps
Output slew           -0.5 ps, m_axis_tdata[67]   -0.2 ps, m_axis_tdata[16]
===================== =========================== ===========================

The output differences come from the linear interpolation of the tables
between their points at 2.88 and 5.76 fF.

The block is signed off with a 5% timing derate, which the Liberty views do
not carry. Against the derated block at SS, the Liberty's setup is up to
34.4 ps and its hold up to 35.0 ps smaller (scan_in[5]), and its
clock-to-output up to 42.7 ps earlier (scan_out[10]). At FF the same figures
are 20.0, 20.2 and 25.0 ps. A chip timer cannot derate the checks inside the
model, so the chip must either keep these margins at the block's ports or
time the block flat from its netlist and SPEF.

8.3 Spare cells
---------------

The block holds spare cells so that a functional fix can be made in metal
alone after tapeout. flow/spare_cells.tcl creates them after global
placement, in clusters on a grid of columns 24 um apart and rows 13 um
apart. A cluster is kept only where it clears every macro and its 2 um halo
by 3 um, and each group of four banks is kept out as a whole, so no spare
stands under a macro or in a bank pin channel. The clusters lie at the west
and east ends of the strip, in the south band under the banks and in the
centre section above the log macros. Each cluster holds the cells below.
The kit has no two-input multiplexer, so an AO22 and one of the spare
inverters make one.

============ =========== ==================================
Cell         Per cluster Inputs
============ =========== ==================================
NAND2x1      3           tied low
NOR2x1       2           tied low
INVx1        2           tied low
BUFx2        1           tied low
AOI21x1      1           tied low
OAI21x1      1           tied low
XOR2x1       1           tied low
XNOR2x1      1           tied low
AO22x1       1           tied low
TIELOx1      1           drives the cluster's inputs
SDFHx1       every other D, SI and SE tied low, CLK on
                         core_clk
============ =========== ==================================

In run 25c the block holds 508 spare cells in 35 clusters, 0.90% of its
56,700 cells. They are 105 NAND2x1, 70 NOR2x1, 70 INVx1, 35 each of BUFx2,
AOI21x1, OAI21x1, XOR2x1, XNOR2x1, AO22x1 and TIELOx1, and 18 SDFHx1. The
gates, the tie cells and the tie nets carry dont_touch, so no repair
resizes, buffers or removes them, and every gate output is left open.
global_connect skips an instance with dont_touch, so the placement stage
joins the supply pins of the spares to VDD and VSS where they are placed
(1,016 pins in run 25c), and those of every cell after detailed placement.
The placement checks of run 25c's ``make signoff`` found no open supply pin.
The pins lie on the rails, so no wire changes. The spare flops carry no
dont_touch, because the clock tree builder must take them as sinks of
core_clk. They are on no scan chain, and the scan checks of section 4.1
excuse a flop from the chains only while its data, scan input and scan
enable are tied low and its output is open.

``make views-spares`` writes katun_aoe_spares.csv with the instance, cell
and lower-left corner (um) of every spare, read from the final database.
It fails when a spare lies under a macro or its halo, has a supply pin
off its supply net, has lost its tie or its dont_touch, drives a net, or
when a spare flop has no clock. A fix takes a spare's inputs off its tie net
and its output onto the changed net in an incremental global route, frees
the wires of every touched net, and routes them again with the detailed
router, as a flow variant of its own that is finished with the ECO stage's
reports and GDS.

9 Power
=======

The chip must supply the block's power under the power virus, the bench's
workload run of section 8. The sign-off of run 25c computes it on the ECO
netlist at TT (0.7 V) in the func mode, with core_clk at 850 MHz and
host_clk at 1 GHz, and with 2.0 mW added to each bank macro and 1.5 mW to
each log macro for IR analysis. Its parts are given below.

==================================== ============
Part                                 Power (mW)
==================================== ============
Clock tree and clock gates           |pw_clk|
Flops                                |pw_seq|
Combinational cells                  |pw_comb|
Macros, from their Liberty views     |pw_lib|
Macros, added for IR analysis        19.00
Total at the virus power             |pw_tot|
Total at 1.25 times the virus power  |pw_125|
==================================== ============

.. |pw_clk| replace:: 6.24
.. |pw_seq| replace:: 6.97
.. |pw_comb| replace:: 8.79
.. |pw_lib| replace:: 13.45
.. |pw_tot| replace:: 54.45
.. |pw_125| replace:: 68.06

The macros take 32.45 mW of the total. Their Liberty share rests on
typical-only views, so it and the total are estimates. Leakage is 1.39 mW of
the total. The clock tree and clock gates take 6.24 mW, against 5.89 mW in
release 1.2. The DPU's four copies draw four times as much when all run
the virus at once.

The block has one supply, so VDD delivers and VSS returns the same current.
``make bump-currents`` sums the current of each bump from the sign-off's
current file of its rail (build/signoff/full/ir/VDD.current.csv and
VSS.current.csv), over the grid segments that leave the source nodes under
its pad. The sign-off feeds each source point over a 1.6 um square pin on
M9, so every grid node inside that square is a source node. The currents
of run 25c are given below. They rest on the power above and are estimates.

========== ====== ======== ============ ==============
Bump       Rail   x (um)   Virus (mA)   1.25 x virus
                                        (mA)
========== ====== ======== ============ ==============
bump_0_0   VDD    25.0     |bc_0|       |bc_0s|
bump_2_0   VDD    125.0    |bc_2|       |bc_2s|
bump_4_0   VDD    225.0    |bc_4|       |bc_4s|
VDD total                  |bc_d|       |bc_ds|
bump_1_0   VSS    75.0     |bc_1|       |bc_1s|
bump_3_0   VSS    175.0    |bc_3|       |bc_3s|
bump_5_0   VSS    275.0    |bc_5|       |bc_5s|
VSS total                  |bc_v|       |bc_vs|
========== ====== ======== ============ ==============

.. |bc_0| replace:: 14.7
.. |bc_0s| replace:: 18.4
.. |bc_2| replace:: 30.2
.. |bc_2s| replace:: 37.7
.. |bc_4| replace:: 32.9
.. |bc_4s| replace:: 41.1
.. |bc_d| replace:: 77.8
.. |bc_ds| replace:: 97.2
.. |bc_1| replace:: 27.9
.. |bc_1s| replace:: 34.8
.. |bc_3| replace:: 30.5
.. |bc_3s| replace:: 38.1
.. |bc_5| replace:: 19.4
.. |bc_5s| replace:: 24.3
.. |bc_v| replace:: 77.8
.. |bc_vs| replace:: 97.2

Each rail's total of 77.8 mA equals the total power over 0.7 V, as it must.

10 IR drop share
================

The block is signed off for a static drop of at most 3% per rail at 1.25
times its power-virus power, that is 2.4% or 16.8 mV at the virus power and
0.7 V. The drop is measured from ideal sources at the M9 strap points under
each bump pad down to the cells, so the bumps, the package and any chip grid
are left out. Their drops add to the block's own, and the 3% is shared out
between the levels. The block's own drop in run 25c is given below, with
what it leaves of 3% (21.0 mV). The drop at the virus power is the
sign-off's, and the drop at 1.25 times that power is scaled from it by
``make ir-maps``, since static drop is linear in the load current.

====== ================ ================ ================================
Rail   At virus power   At 1.25 x virus  Left of 3% at 1.25 x virus
====== ================ ================ ================================
VDD    |ir_dv|          |ir_ds|          |ir_dl|
VSS    |ir_sv|          |ir_ss|          |ir_sl|
====== ================ ================ ================================

.. |ir_dv| replace:: 2.12% (14.9 mV)
.. |ir_ds| replace:: 2.66% (18.6 mV)
.. |ir_dl| replace:: 0.34% (2.4 mV)
.. |ir_sv| replace:: 2.24% (15.7 mV)
.. |ir_ss| replace:: 2.80% (19.6 mV)
.. |ir_sl| replace:: 0.20% (1.4 mV)

The rail with the least left over, VSS in run 25c, sets the share that the
block leaves to the package and the chip grid. The VDD drop peaks at
(274.482, 51.030) um, on the clock buffer
clkbuf_2_0__f_clkbranch_core_pair4_north_regs, and the VSS drop at
(149.418, 36.720) um, on the clock buffer
clkbuf_leaf_2_clkbranch_core_centre_north. The
grid has the M8 straps given in the Katun-AOE Specification, section 6.4,
2.0 um wide at a 6.0 um pitch. The maps are
build/ir_maps/katun_aoe_ir_VDD.png and katun_aoe_ir_VSS.png. The chip team
must state the share that it leaves to the block. If the block's drop does
not fit that share, the block's grid must be reworked.

11 Timing at the chip level
===========================

The ECO stage repairs the routed block in two rounds and a last session.
Each round frees and routes again only the nets that it changed (new, moved
or resized cells and changed pins) and the signal nets with a wire over a
pin of such a cell, so a clock net that the ECO did not change keeps its
wires. The second round repairs data slew to 300 ps, 20 ps inside the kit's
limit, and hold on the extracted routes to a 16 ps margin at the fast
corner with a 10 ps setup guard at the slow corner. The last session swaps
threshold voltages until setup at SS reaches 10 ps, because the kept wires
leave the worst path slower than a full route would, and raises any
endpoint still below 12 ps of hold by threshold-voltage steps, which keep
every wire. The stage also renames the instances and nets whose names
Verilog and SPEF cannot carry (16 chain-end buffers and 242 nets in run
25c). The block is meant to keep at least 10 ps of hold at FF inside it, so
that the chip's own wiring and clock tree have room (Katun-AOE Design
Review, DR-27).

In run 25c the first round's route left setup at -5.5 ps at SS on the
extracted routes, and 16 threshold-voltage swaps raised it to +7.3 ps. The
second round added 2,479 hold buffers, and its extracted timing read
setup at -4.2 ps and hold at +9.2 ps. The last session then made 19 swaps,
which raised setup to +6.6 ps, two threshold-voltage steps, which raised
hold to +10.4 ps, and one step at a port buffer for data slew. The
sign-off then reads the block's worst hold as +29.4 ps at SS, +17.1 ps at
TT and +10.4 ps at FF in the func mode, the last on the path from
m_axis_tdata[3]_reg/QN to m_axis_tdata[12]_reg/SI, and +10.4 ps at FF in
the shift and mbist modes. Its worst setup is +11.5 ps at SS, from the
prefix log macro's read data (u_log.u_log_prefix.u_macro/rdata_out[37] to
response_data[49]_reg/D), so it rests on the macro's typical-only model and
is an estimate. At FF, none of the 25,541 hold endpoints of the func mode
keeps less than 10 ps. The three with the least hold in run 25c are given
below.

================================================ ============
Path, func mode at FF                            Hold (ps)
================================================ ============
|hp_1p|                                          |hp_1s|
|hp_2p|                                          |hp_2s|
|hp_3p|                                          |hp_3s|
================================================ ============

.. |hp_1p| replace:: m_axis_tdata[3]_reg/QN to m_axis_tdata[12]_reg/SI
.. |hp_1s| replace:: +10.4
.. |hp_2p| replace:: m_axis_tdata[45]_reg/QN to m_axis_tdata[84]_reg/SI
.. |hp_2s| replace:: +11.4
.. |hp_3p| replace:: m_axis_tdata[93]_reg/QN to m_axis_tdata[87]_reg/SI
.. |hp_3s| replace:: +11.8

``make flat-timing`` (section 11.1) timed four copies of run 25c's ECO
netlist flat, each copy with the ECO stage's SPEF. The table gives run 25c's
worst slack inside the four copies against the block's own sign-off, whose
figures include paths to and from the ports.

=============== ================== ==================
Mode and corner Setup, flat/block  Hold, flat/block
                (ps)               (ps)
=============== ================== ==================
func, SS        |ft_fss|           |ft_fsh|
func, FF        |ft_ffs|           |ft_ffh|
shift, SS       |ft_sss|           |ft_ssh|
shift, FF       |ft_sfs|           |ft_sfh|
=============== ================== ==================

.. |ft_fss| replace:: +11.5 / +11.5 (estimate)
.. |ft_fsh| replace:: +29.4 / +29.4
.. |ft_ffs| replace:: +433.4 / +255.1 (estimate)
.. |ft_ffh| replace:: +10.4 / +10.4
.. |ft_sss| replace:: +587.9 / +234.0
.. |ft_ssh| replace:: +29.4 / +29.4
.. |ft_sfs| replace:: +803.4 / +546.4
.. |ft_sfh| replace:: +10.4 / +10.4

Every figure must meet the bar of 0 ps, and the target passed in all four
sessions, with the same figure in each of the four copies. The log of each
session names the path inside the copy and the block's path. At func SS
both setup figures come from the prefix log macro's read data
(u_log.u_log_prefix.u_macro/rdata_out[37] to response_data[49]_reg/D), so
they are estimates, and every hold figure equals the block's on the same
path. Where a setup figure differs, the block's worst path is a port path
(m_axis_tready to m_axis_tdata[6]_reg/D at func FF, core_rst_n to
u_store.gen_bank[0].u_bank.write_reg/D in the shift mode). The flat setup
figure at func FF also runs from the log macro's read data
(u_log.u_log_prefix.u_macro/rdata_out[6] to response_data[49]_reg/D), so
it is an estimate.

The Liberty views carry no timing derate, while the sign-off times the block
with 5% on every cell and net and 10% on the macros. A chip that times the
block from its Liberty views must therefore keep the margins of section 8.2
at the block's ports, or time the block flat. The views were also written
without the constraints' driving cell and output load, so a chip timer
applies its own.

11.1 Flat timing of four copies
-------------------------------

``make flat-timing`` times four copies of the block flat in OpenSTA. It
generates a top, katun_aoe_flat, that places the copies u_slice0 to
u_slice3. Every port of a copy, core_clk and host_clk included, has a top
port of its own, named with the prefix slice0\_ to slice3\_, as on the
chip, where each copy's clock pin is driven by its own branch of the clock
tree. Each clock of the constraints has the four copies' clock ports as its
sources, and each of those ports has the constraints' BUFx4_ASAP7_75t_L as
its driving cell. Each copy reads the ECO stage's final netlist and SPEF,
the SPEF with ``read_spef -path``, and the top's own nets are ideal wires.
The func and shift constraints are read unchanged, with every port name
mapped onto the four copies, in one session for each mode and corner.
Libraries, derates and uncertainties are those of the sign-off at SS and
FF, and the SPEF is the hand-off view's. The mbist mode is not timed flat.

For each mode and corner the script gives the worst setup and hold slack of
the paths that start and end inside a copy, with the copy, the path and the
difference from the block's sign-off figure. The target fails if any of
these slacks is negative, and also if an input is missing, a SPEF is not
read cleanly, a loaded net has no parasitics, the constraints raise a
warning, a clock does not come from the four copies' own clock ports or a
session ends without a verdict. A path through a macro is marked as an
estimate. The bar is applied to the following figures.

================== ============ ==========================================
Figure             Bar          Modes and corners
================== ============ ==========================================
Setup inside copy  at least 0   func and shift, at SS and FF
Hold inside copy   at least 0   func and shift, at SS and FF
================== ============ ==========================================

Paths to and from the ports are left out. Each copy's ports keep the
block's own budgets, driving cell and load, so these paths are those of the
block's sign-off (section 7.7), and their timing on the chip depends on the
chip's wiring, which the flat top does not model.

The block's core_clk tree splits right at its core_clk pin, so the slew at
that pin enters every clock path of the copy. The chip must deliver to each
copy's clock pin a slew no slower than that of the constraints'
BUFx4_ASAP7_75t_L driving one copy, because a slower slew costs setup. As a
measured example, an earlier form of the flat top fed all four copies from
one top port per clock. Its one BUFx4_ASAP7_75t_L then drove four clock
roots (41 fF instead of 10 fF), the slew at each copy's clock pin rose from
42 ps to 134 ps, and setup at SS read 8.3 ps below the block's own on run
16's database. With a port for each copy, run 25c's flat setup at SS
equals the block's (section 11).

12 Open items and what was not checked
======================================

Run 25c's sign-off failed no check. signoff/pending holds six rows of the
project's own, outside the sign-off's keys, which are listed below with
their state in run 25c.

========================== ==================================================
Row                        State in run 25c
========================== ==================================================
egress_placement           still open. The egress stands in the east end,
                           not under its pins (section 8)
clock_spread               still open. The core_clk flops spread 70.7 ps at
                           SS on the extracted routes, against the goal of
                           60 ps and 74.4 ps in release 1.2 (section 2.1)
hold_buffers_and_setup     still open. Run 25c holds 3,831 hold buffers
                           against release 1.1's 3,807, 2,479 of them from
                           the ECO stage's second round, counted by
                           scripts/hold_buffer_kinds.tcl, and signs off with
                           +11.5 ps of setup at SS against +14.3 ps
                           (section 11)
retire_queue_places        still open. The retire queue holds 12 places
                           against the 13 that the Katun-AOE Specification
                           derives in section 3.7
port_slack_script          open. The port-slack script stops on run 25c's
                           timing tables at m_axis_tready, so section 7.7
                           keeps run 23's hold figure at that port
egress_answer_in_flight    open. No bench case has the host's answer in
                           flight when a single reset meets an open request;
                           only the egress reset model checks it (section 3)
========================== ==================================================

The comments of signoff/pending give the reason for the one mutant of 30 that
survives (the core-reset term of the egress FIFO's write ready). It makes
one extra log read in the first cycle of a core reset. Simulations of the
RTL with and without it side by side, outside the bench, showed no
difference at a port, but they are not a proof. The route, DRC and LVS
pass, with no rule item in DRC beyond a stock block's in the 53 of the
die's 264 windows that the deck ran on.

Every own check of ``make signoff`` passed, and ``make own-faults`` caught
all 29 damaged inputs, each of which its check must fail on.

The following were not checked, each for the reason given.

====================== ======================================================
Item                   Reason
====================== ======================================================
Crosstalk              No check of the sign-off analyses coupling, and
                       flow/post_cts.tcl cleared the double-spacing rule from
                       |xt_nets| clock nets below the clock gates to
                       shorten detailed routing, and kept it on 127.
Antenna rules          The kit has none, so the sign-off's antenna check had
                       nothing to judge.
Electromigration and   The IR analysis gives the current of every grid
current density        segment (largest |em_vdd| mA on VDD and |em_vss| mA
                       on VSS at the virus power, from ``make
                       bump-currents``), but no limit was applied to it or
                       to any signal wire.
Macro models           The macros have typical-only views, so every timing
                       and power figure that involves them is an estimate,
                       with their timing derated by 10% at every corner.
Power at other corners The sign-off computes power at TT only.
SAIF replay            The SAIF view was not read back into a power
                       analysis for run 25c, so its agreement with the
                       sign-off's own activity was not measured.
Glitch power           The activity comes from a simulation without cell
                       delays, so glitches are not counted.
Dynamic drop           Only static IR drop was analysed.
At-speed capture       No mode times scan capture at the functional clock
                       rates (section 4.1).
test_mode and scan_en  Every mode holds them at a constant, so only their
                       settling time was measured (section 4.1).
DRC windows            The sign-off's deck ran only on the windows that it
                       draws itself, and the other windows were not checked
                       by the deck.
Four copies together   Power and IR were analysed for one copy with ideal
                       sources at its pads, so the package current of four
                       copies and any coupling between them are the chip's
                       to check. Flat timing of four copies (section 11.1)
                       leaves out the chip's own wiring and clock tree.
====================== ======================================================

.. |xt_nets| replace:: 830
.. |em_vdd| replace:: 3.92
.. |em_vss| replace:: 4.12
