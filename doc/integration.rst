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
must pass around the block. Note that in the LEF view of run 13b, as in
those of runs 10 and 12, these obstructions end at x = 327.942 um, 1.08 um
short of the east edge, so the chip must keep its own routes out of that
strip.

Release 1.0 is run 15's database: ``make signoff NUM_CORES=8`` from a
clean clone with an empty build folder, which ended SIGNOFF PASS, and the
release run on it, which ended SIGNOFF PASS too. Run 15 repeats run 13b's
flow and ECO stage in one command, and its sign-off figures equal run
13b's (setup, hold, clock slew, power, IR, cell counts, readback items)
except 4 um of wire; slack at the ports moved by up to 2.6 ps (least hold
at a port +8.2 ps at scan_in[2], against +7.7 ps below), and the largest
core_clk arrival at slow is 433.0 ps against 433.1 ps. The figures below
were not all re-read from run 15 and stay those of run 13b.

The flow of the next release adds spare cells (section 8.3), hold repair
on the extracted routes (section 11) and flat timing of four copies
(section 11.1). Its first build, run 16 (commits 52711f8 to 4135286), is
not released: its sign-off failed only the record check, on a cell area
2.3% above release 1.0's, and its hold at FF is +7.2 ps, below the 10 ps
wanted inside the block. Its views were not written, so the figures below
remain those of release 1.0 unless they name run 16.

The block is signed off. The figures in these notes come from run 13b
unless they name another run: the ECO stage's database made from run 12's
routed database (flow inputs of commit d23508e to the final stage, the
first ECO session of commit 958bc31 and the other four of commit 70dd47a).
Its full sign-off ended SIGNOFF PASS: setup +13.8 ps at SS and hold
+5.8 ps at FF in every mode, clock slew 51.0 ps at TT, and every
electrical, routing, DRC, LVS and IR item passes. The hand-off views were
written from that database and read back (section 8). A few figures were
measured by hand on run 10 (commit 9d61932), whose detailed route stopped
after one pass, and were not measured again; the text names run 10
wherever it gives one of them. Each figure is given once, in a table or
sentence that names the run, and a later run will replace it. Figures
that involve the SRAM macros rest on their typical-only models and are
estimates.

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
m_axis_tready high.

2.1 Insertion delay
-------------------

The delay from each clock pin to the registers was measured by ``make
views-clocks`` with OpenSTA on the ECO database and SPEF of run 13b, with
one corner loaded in each session, the func constraints and propagated
clocks. The arrival at each register is taken midway between its early and
late arrival under the 5% derate, as the sign-off takes it. The table gives
the mean and the range over the registers.

=================== ======= ======== ================ ======== ================
Sinks               Count   SS mean  SS range (ps)    FF mean  FF range (ps)
                            (ps)                      (ps)
=================== ======= ======== ================ ======== ================
core_clk, flops     11,655  379.5    320.5 to 433.1   226.6    184.8 to 260.5
core_clk, macros    10      366.2    348.8 to 376.1   203.4    193.3 to 209.9
host_clk, flops     156     167.4    164.5 to 170.9   106.0    103.7 to 109.0
=================== ======= ======== ================ ======== ================

On run 10, each mean moved by less than 0.5 ps without the derate, and this
was not measured again since. The chip's clock tree should take each
clock pin as a sink with the mean delay above, so that the chip registers
that exchange data with the block are clocked together with the block's own.

2.2 Port skew
-------------

The registers that capture from an input or launch to an output are clocked
close to the mean of their clock, so each port sees the timing that its
budget assumes. Their offsets from the mean, measured in the same sessions,
are given below. A positive offset is a later clock.

=================================== ========= ================ ================
Ports                               Registers SS offset (ps)   FF offset (ps)
=================================== ========= ================ ================
s_axis (core_clk)                   262       -13.9 to +16.2   -9.0 to +10.0
scan_in and scan_out 0 to 14        30        -29.5 to +29.4   -15.8 to +15.8
(core_clk)
mbist_done, mbist_fail (core_clk)   2         -1.1 to +6.2     -1.9 to +3.3
m_axis, scan_in and scan_out 15     138       -2.9 to +3.5     -2.3 to +3.0
(host_clk)
=================================== ========= ================ ================

The sign-off holds these registers within 5% of the period from the mean
(58.8 ps on core_clk, 50 ps on host_clk), and run 13b passed in every mode
and corner. The chain ends carry the widest offsets, because the chains are
stitched by location and end wherever their last flop stands.

3 Resets
========

core_rst_n and host_rst_n are asynchronous and active low. Each is
synchronized inside the block on its own clock, and every flop uses the
synchronized reset as a synchronous reset, so a reset takes effect only
while its clock runs. The egress FIFO completes its reset only while both
clocks run.

At power-up both resets must be asserted together, with both clocks running
for at least 16 cycles of each. They may then be released in either order,
because either domain can also be reset alone while the other runs. What a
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

4 Scan and memory BIST
======================

4.1 Scan
--------

test_mode and scan_en are static, and must be driven low in functional use.
test_mode bypasses the reset synchronizers (section 3), and scan_en selects
the scan input of every flop and opens every clock gate through its test
enable. Every mode of the sign-off holds both at a constant, so neither
is timed. Measured with OpenSTA on run 10's final database and SPEF at SS,
from a BUFx4_ASAP7_75t_L driver, their last loads settle 0.68 ns after the
pin, well within one shift cycle.

The block holds sixteen chains of SDFHx1 scan flops. Chain n runs from
scan_in[n] to scan_out[n], and no chain crosses a clock domain. The chains
of run 13b are listed below.

========= ========= ======= =================================
Chains    Clock     Flops   scan_out against scan_in
========= ========= ======= =================================
0 to 14   core_clk  777     inverted
15        host_clk  156     true
========= ========= ======= =================================

SDFHx1 has only an inverting output (QN), and each QN drives the next flop's
scan input through buffers only, so every flop inverts the shifted data
once. The QN of the k-th flop from scan_in shows the shifted bit inverted k
times, and a chain of odd length inverts from scan_in to scan_out. The order
of the flops follows from the netlist. The scan simulation (``make
netlist-checks``) traces each chain in the final netlist and writes its
clock, length, buffer and inverter counts and polarity to
build/netlist_checks/scan_shift/chains.txt, and ``make views-chains`` copies
that file to build/views/katun_aoe_scan_chains.txt, from which the table
above is taken. On run 13b's ECO netlist the simulation shifted a pattern
through all 16 chains (11,811 flops) and found no inverter between flops.

Shift runs at 100 MHz on both clocks, with the port budgets of the shift
mode (section 7). No mode times capture with test_mode high
at the functional clock rates, so capture must run at the shift rate, where
the shift mode times it.

4.2 Memory BIST
---------------

mbist_en starts a March C- test of all ten macros, two counter banks at a
time, with both log macros tested alongside the first pair. It is
asynchronous and is synchronized on core_clk. The chip runs a test in the
steps below.

==== ============================================ ============================
Step Chip                                         Block
==== ============================================ ============================
1    stops offering beats and waits until every   delivers the responses
     response has been delivered                  still in flight
2    raises mbist_en and offers no beat from then s_axis_tready low from the
     on                                           6th core_clk edge at which
                                                  mbist_en is high
3    keeps mbist_en high                          mbist_done rises 10,000 to
                                                  10,700 core_clk cycles after
                                                  mbist_en rose, with
                                                  mbist_fail high on a
                                                  mismatch
4    reads mbist_fail and lowers mbist_en         both flags hold until the
                                                  next rise of mbist_en
5    waits for s_axis_tready before the next beat takes traffic without a
                                                  reset, with every counter
                                                  zero and the configuration
                                                  kept
==== ============================================ ============================

After a failing run the counters are undefined, and a core reset must be
applied before traffic. A core reset ends a run in progress and clears both
flags. After it, only the level of mbist_en at the 4th core_clk edge at
which core_rst_n is sampled high counts, and a new run starts if it is high.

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
edge by 6 um.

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
BUFx4_ASAP7_75t_L and load every output with 5 fF, and the chip must keep
its side within the budgets. In the shift mode every port with a budget in
the tables has 3.0 ns outside instead.

7.1 Ingress
-----------

The ingress ports are on M5 along the north edge, from x = 118.8 to
181.2 um, over the centre section. They are listed below.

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

The egress ports are on M5 along the south edge, from x = 161.3 to 223.7 um,
beside the log macros. They are listed below.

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
core_clk        in   north edge, x = 150.0 um, M5 BUFx4_ASAP7_75t_L clock tree
host_clk        in   south edge, x = 192.5 um, M5 BUFx4_ASAP7_75t_L clock tree
=============== ==== ============================ ================= ==========

7.4 Resets
----------

The reset pins are on M4 at the south end of the west edge. They are listed
below, with the bound that replaces a budget for an asynchronous input.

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

The test and scan pins are on M4 along the west edge, from y = 9.1 to
63.8 um. Outside the shift mode the scan ports take 450 ps, the tighter of
the two stream budgets, so that their paths stay timed. They are listed
below.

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

The memory BIST pins are on M4 on the west edge, between the resets and the
scan pins. mbist_en is held low in the func and shift modes, and in the
mbist mode its path from the pin is bounded like a reset's. The pins are
listed below.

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

Every output leaves from a register, and an input passes at most the skid
control (s_axis_tvalid) or the output-register control (m_axis_tready)
before its first register. The outputs were checked in an OpenROAD session
on the final database of run 10, and this check was not repeated since.
Each of the 148 outputs is driven by the QN pin of an SDFHx1 flop, and the
132 functional outputs through one inverter and one or two buffers. No timed
path in the func mode runs from an input to an output. In runs 10 and 12
the ports scan_in[9], scan_out[0] to scan_out[3] and scan_out[8] shared
their net with logic and had no buffer of their own. The ECO stage gives
each such port a buffer, and the sign-off of run 13b found every port
behind a buffer.

The worst slack at each group of ports in the sign-off of run 13b is given
below, in the func mode at SS for setup and at FF for hold, with the budgets
above and the 5% derate, taken from the sign-off's timing tables, which
hold the worst path at each endpoint. The reset pins and mbist_en are shown
against their 1.0 ns bound.

=============================== ============ ============
Ports                           Setup, SS    Hold, FF
                                (ps)         (ps)
=============================== ============ ============
s_axis_tdata                    +390.9       +15.0
s_axis_tvalid                   +256.4       +37.1
s_axis_tready                   +522.8       +52.1
m_axis_tdata                    +199.7       +76.3
m_axis_tvalid                   +264.9       +107.2
m_axis_tready                   +109.6       +32.8
scan_in                         +324.1       +7.7
scan_out                        +243.0       +62.6
mbist_done, mbist_fail          +337.0       +144.8
core_rst_n, host_rst_n          +736.1       none
mbist_en, mbist mode            +871.7       none
=============================== ============ ============

The least hold margin at a port, +7.7 ps, is on the scan input path from
scan_in[2] to u_table.entry_head[278]_reg/SI. Run 10 kept +17.2 ps there.

8 Hand-off views
================

The repository builds the views below with ``make views`` after ``make
eco``, from the repaired database that the sign-off judges, into
build/views/, and ``make signoff`` builds them from a clean checkout. The
switching activity needs the sign-off's power-virus run and is written after
it by ``make views-activity``. The views described here were built from
run 13b's ECO database. Views that
carry macro timing or power rest on the macros' typical-only models and are
estimates at the other corners.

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
IR maps                 static drop of each rail at 1.25 times the virus
                        power, drawn by ``make ir-maps`` from the sign-off's
                        voltage files on one colour scale, 0 to 3% of 0.7 V,
                        with the bumps, the macros and any grid regions that
                        the floorplan plan lists
======================= =====================================================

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

On the final database of run 10 (commit 9d61932) read_saif annotated all
195,258 ports and pins. report_power gave the same total from the SAIF as
from the sign-off's own activity file, 33.73 mW with the typical libraries
and 30.64 mW with the slow ones. Run 10's sign-off gave 52.9 mW, including
the 19 mW that the IR analysis adds to the macros. Without them it was
33.85 mW, 0.12 mW (0.4%) above the replay, 0.09 mW of it in the macros, for
which the sign-off reads its own copy of the Liberty. The SAIF view of run
13b was written (301 ports and 195,192 pins over 7,972.7 ns), but the
replay was not repeated on it. These figures rest on
the macros' typical-only models and are estimates.

8.2 Read-back
-------------

``make views-readback`` reads the views back against the block. It checks
that every view exists, the LEF's size and each pin's edge, layer and span
against the floorplan plan, the bump pads against the LEF's M9 shapes, and
the GDS's top cell, extent and layers (M1 to M9, V1 to V8). It compares the
slow Liberty's setup and hold at five inputs and clock-to-output at five
outputs with OpenSTA on the final database, the slow SPEF view and the func
SDC view, without timing derate. Outputs are read at 5 fF plus the Liberty
pin capacitance, as a chip timer loads them. A difference over 5 ps fails.
The largest differences for views written from run 13b's ECO database
are given below; all 1,612 readback items passed.

===================== ============================================ ===========
Check                 Ports                                        Largest
                                                                   difference
===================== ============================================ ===========
Setup and hold        s_axis_tvalid, s_axis_tdata[0], [63], [126], 0.0 ps
                      m_axis_tready
Clock-to-output       s_axis_tready, m_axis_tvalid,                -3.5 ps
                      m_axis_tdata[0], [127], mbist_done
===================== ============================================ ===========

The block is signed off with a 5% timing derate, which the Liberty views do
not carry. Against the derated block, the same ports' setup is up to 33 ps
and their hold up to 27 ps smaller in the Liberty, and clock-to-output up to
35 ps earlier. A chip timer cannot derate the checks inside the model, so
the chip must either keep these margins at the block's ports or time the
block flat from its netlist and SPEF.

8.3 Spare cells
---------------

The block holds spare cells so that a functional fix can be made in metal
alone after tapeout. flow/spare_cells.tcl creates them after global
placement, in clusters on a grid of columns 24 um apart and rows 13 um
apart. A cluster is kept only where it clears every macro and its 2 um halo
by 3 um, and each group of four banks is kept out as a whole, so no spare
stands under a macro or in a bank pin channel. This leaves 35 clusters:
five at the west end of the strip and ten at the east end, 16 in the south
band under the banks, and four in the centre section above the log
macros. Each cluster holds the cells below. The kit
has no two-input multiplexer, so an AO22 and one of the spare inverters
make one.

============ =========== ======== ==================================
Cell         Per cluster In block Inputs
============ =========== ======== ==================================
NAND2x1      3           105      tied low
NOR2x1       2           70       tied low
INVx1        2           70       tied low
BUFx2        1           35       tied low
AOI21x1      1           35       tied low
OAI21x1      1           35       tied low
XOR2x1       1           35       tied low
XNOR2x1      1           35       tied low
AO22x1       1           35       tied low
TIELOx1      1           35       drives the cluster's inputs
SDFHx1       every other 18       D, SI and SE tied low, CLK on
                                  core_clk
============ =========== ======== ==================================

The 508 spare cells are 1.0% of the cells at placement and 0.94% of the
cells in run 16's ECO database. With them, and with that run's hold
buffers, utilization of the area free of macros and halos is 56.7% with
taps (release 1.0: 55.5%), and the static drop at the virus power is 1.87%
on VDD and 1.79% on VSS (release 1.0: 1.88% and 1.97%), which is 2.34%
and 2.24% at 1.25 times that power, within the 3% limit. The gates, the tie
cells and the tie nets carry dont_touch, so no repair resizes, buffers or
removes them, and every gate output is left open. global_connect skips an
instance with dont_touch, so the supply pins of the gates and tie cells stay
open from placement to the ECO stage, whose first session joins them to VDD
and VSS. Their pins lie on the rails, so no wire changes. The spare flops carry no
dont_touch, because the clock tree builder must take them as sinks of
core_clk. They are on no scan chain, and the scan checks of section 4.1
excuse a flop from the chains only while its data, scan input and scan
enable are tied low and its output is open.

``make views-spares`` writes katun_aoe_spares.csv with the instance, cell
and lower-left corner (um) of every spare, read from the final database.
It fails when a spare lies under a macro or its halo, has a supply pin
off its supply net, has lost its tie or its dont_touch, drives a net, or
when a spare flop has no clock. A fix
takes a spare's inputs off its tie net and its output onto the changed
net in an incremental global route, frees the wires of every touched net,
and routes them again with the detailed router, as a flow variant of its
own that is finished with the ECO stage's reports and GDS.

9 Power
=======

The chip must supply the block's power under the power virus, the bench's
workload run of section 8. The sign-off of run 13b computed it on the ECO
netlist at TT (0.7 V) in the func mode, with core_clk at 850 MHz and
host_clk at 1 GHz, and with 2.0 mW added to each bank macro and 1.5 mW to
each log macro for IR analysis. Its parts are given below.

==================================== ============
Part                                 Power (mW)
==================================== ============
Clock tree and clock gates           5.0
Flops                                6.9
Combinational cells                  8.4
Macros, from their Liberty views     13.4
Macros, added for IR analysis        19.0
Total at the virus power             52.7
Total at 1.25 times the virus power  65.9
==================================== ============

The macros take 32.4 mW of the total. Their Liberty share rests on
typical-only views, so it and the total are estimates. Leakage is 1.4 mW of
the total. The DPU's four copies draw four times as much when all run the
virus at once.

The block has one supply, so VDD delivers and VSS returns the same current.
The current of each bump was summed from the sign-off's current file of its
rail, over the grid segments that leave the source points under its pad,
and is given below for run 13b.

========== ====== ======== ============ ==============
Bump       Rail   x (um)   Virus (mA)   1.25 x virus
                                        (mA)
========== ====== ======== ============ ==============
bump_0_0   VDD    25.0     14.0         17.5
bump_2_0   VDD    125.0    29.9         37.4
bump_4_0   VDD    225.0    31.4         39.3
VDD total                  75.3         94.2
bump_1_0   VSS    75.0     27.0         33.8
bump_3_0   VSS    175.0    30.5         38.1
bump_5_0   VSS    275.0    17.8         22.3
VSS total                  75.3         94.2
========== ====== ======== ============ ==============

10 IR drop share
================

The block is signed off for a static drop of at most 3% per rail at 1.25
times its power-virus power, that is 2.4% or 16.8 mV at the virus power and
0.7 V. The drop is measured from ideal sources at the M9 strap points under
each bump pad down to the cells, so the bumps, the package and any chip grid
are left out. Their drops add to the block's own, and the 3% is shared out
between the levels. The block's own drop in run 13b, with the M8 straps
repaired in run 12, is given below, with what it leaves of 3% (21.0 mV).

====== ================ ================ ================================
Rail   At virus power   At 1.25 x virus  Left of 3% at 1.25 x virus
====== ================ ================ ================================
VDD    1.88% (13.1 mV)  2.35% (16.4 mV)  0.65% (4.6 mV)
VSS    1.97% (13.8 mV)  2.47% (17.3 mV)  0.53% (3.7 mV)
====== ================ ================ ================================

Run 13b therefore leaves 4.6 mV of the 3% to the package and the chip grid
on VDD, and 3.7 mV on VSS, so VSS sets the share. The VDD drop peaks east of
the last VDD bump (x = 225 um), at (247.8, 71.6) um on the north edge, and
the VSS drop near the centre, at (148.6, 36.7) um. Runs 12 to 13b were
built with the M8 straps given
in the Katun-AOE Specification, section 6.4, 2.0 um wide at a 6.0 um pitch.
Run 10, with straps of 1.6 um at an 8.0 um pitch, had 3.09% on VDD and
2.73% on VSS at 1.25 times the virus power. The chip team must state the
share that it leaves to the block. If the block's drop does not fit that
share, the block's grid must be reworked.

11 Timing at the chip level
===========================

In run 13b the block meets hold in every mode and corner: +24.4 ps at SS,
+15.1 ps at TT and +5.8 ps at FF, on the same path in every mode. At FF,
9 of the 24,780 endpoints of the func mode keep less than 10 ps; the three
with the least are given below.

================================================ ========
Path, func mode at FF                            Hold
================================================ ========
u_store.p1_tail[3]_reg to u_store.p2_tail[3]_reg +5.8 ps
scan_in[2] to u_table.entry_head[278]_reg/SI     +7.7 ps
s2_operand[44]_reg to u_combiner.operand[44]_reg +9.4 ps
================================================ ========

These notes assumed at first that hold inside a block reads 4 to 6 ps worse
when the chip is timed flat, which would have left the worst path of run 13b
at -0.2 to +1.8 ps. ``make flat-timing`` (section 11.1) measured it on the
final database of release 1.0's flow, rebuilt on the machine of run 16 up
to the final stage, before the ECO stage. In the func and shift modes at SS
and FF, the worst setup and hold inside each of the four copies equalled the
block's own figures wherever the block's worst path lay inside it (hold
-4.7 ps at FF there, before the ECO stage's repair), so no such loss was
seen. The ECO stage now also repairs hold on the extracted routes, to a
16 ps margin at the fast corner (Katun-AOE Design Review, DR-27).

Run 16's ECO database, which is not released, was timed flat too. The
table gives the worst slack inside the four copies (all four read the
same) against the block's own sign-off of that database, whose figures
include paths to and from the ports.

=============== ================== ==================
Mode and corner Setup, flat/block  Hold, flat/block
                (ps)               (ps)
=============== ================== ==================
func, SS        +5.9 / +14.3       +26.2 / +31.0
func, FF        +426.4 / +272.8    +7.2 / +7.2
shift, SS       +603.9 / +279.4    +26.2 / +31.0
shift, FF       +811.6 / +576.0    +7.2 / +7.2
=============== ================== ==================

Every figure meets the bar of 0 ps. At SS, flat timing reads the block's
worst setup path (u_table.c_set[1]_reg to
u_store.gen_slot[0].head_q[3]_reg) 8.3 ps worse, and a hold path inside
the block (u_table.entry_overdue[36]_reg to s2_operand[59]_reg/SI) at
+26.2 ps, below the block's worst hold at SS. The cause was not analysed.
At FF both read the block's figures. The setup figure at FF runs through
a macro and is an estimate. The ECO database of release 1.0 has not been
timed flat.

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
u_slice3. core_clk and host_clk reach all four copies from shared top ports,
and every other port of a copy has a top port of its own, named with the
prefix slice0\_ to slice3\_. Each copy reads the ECO stage's final netlist
and SPEF, the SPEF with ``read_spef -path``, and the top's own nets are
ideal wires. The func and shift constraints are read unchanged, with every
port name mapped onto the four copies, in one session for each mode and
corner. Libraries, derates, uncertainties and parasitics are those of the
sign-off at SS and FF. The mbist mode is not timed flat.

For each mode and corner the script gives the worst setup and hold slack of
the paths that start and end inside a copy, with the copy, the path and the
difference from the block's sign-off figure. The target fails if any of
these slacks is negative, and also if an input is missing, a SPEF is not
read cleanly, a loaded net has no parasitics, the constraints raise a
warning or a session ends without a verdict. A path through a macro is
marked as an estimate. The bar is applied to the following figures.

================== ============ ==========================================
Figure             Bar          Modes and corners
================== ============ ==========================================
Setup inside copy  at least 0   func and shift, at SS and FF
Hold inside copy   at least 0   func and shift, at SS and FF
================== ============ ==========================================

Paths to and from the ports are left out, because the block's driving cell
on each clock port drives all four copies from the shared port. On a
database of the base flow (without the ECO stage), the delay at the core_clk
port then grew from 19 to 22 ps (early and late) to 56 to 65 ps at SS, so
its early and late values lay 9 ps apart instead of 3 ps. Reconvergence
pessimism removal takes this out of every path inside a copy, but a hold
check from an input port read 9 ps smaller than in the block's own timing.
Where the block's worst path lay inside it (setup at SS and hold at FF, in
both modes), the flat figure equalled the block's on that database. On run
16's ECO database (section 11) it did at FF, but not at SS.

12 Open items and what was not checked
======================================

Run 13b has no open sign-off item. Its route, DRC and LVS pass, with no
rule item in DRC beyond a stock block's in the 53 of the die's 264 windows
that the deck ran on. Run 10 had 17,330 routing markers, 1,215 LVS shorts
and VDD over its IR limit, and run 12, before the ECO, missed setup by
9.8 ps and hold by 4.7 ps, with clock and data slew over their limits.

The following were not checked, each for the reason given.

====================== ======================================================
Item                   Reason
====================== ======================================================
Crosstalk              No check of the sign-off analyses coupling, and
                       flow/post_cts.tcl cleared the double-spacing rule from
                       the 526 clock nets below the clock gates (runs 12 to
                       13b) to shorten detailed routing.
Antenna rules          The kit has none, so the sign-off's antenna check had
                       nothing to judge.
Electromigration and   The IR analysis reports the largest grid-segment
current density        current (3.65 mA on VDD, 4.13 mA on VSS at the virus
                       power in run 13b), but no limit was applied to it or
                       to any signal wire.
Macro models           The macros have typical-only views, so every timing
                       and power figure that involves them is an estimate,
                       with their timing derated by 10% at every corner.
Power at other corners The sign-off computes power at TT only. The replay of
                       section 8.1 gives one figure at SS, for run 10, and
                       none exists at FF.
Glitch power           The activity comes from a simulation without cell
                       delays, so glitches are not counted.
Dynamic drop           Only static IR drop was analysed.
At-speed capture       No mode times scan capture at the functional clock
                       rates (section 4.1).
test_mode and scan_en  Every mode holds them at a constant, so only their
                       settling time was measured (section 4.1).
DRC windows            The sign-off's deck ran on 53 of the die's 264
                       windows, which it draws itself; the other windows
                       were not checked by the deck.
Four copies together   Power and IR were analysed for one copy with ideal
                       sources at its pads, so the package current of four
                       copies and any coupling between them are the chip's
                       to check. Flat timing of four copies (section 11.1)
                       leaves out the chip's own wiring and clock tree.
====================== ======================================================
