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
about 330 x 73 um, long axis east-west, between the match-action pipeline to
the north and the host DMA engine to the south. This size is the planning
estimate and is replaced by the outline fixed at RTL freeze. The ingress
stream is on the north edge, the egress stream on the south edge, and test
and reset on the west edge (Katun-AOE Specification, section 5.3). The
behaviour at the ports is given in Katun-AOE Interface and Programming Model.

2 Clocks
========

The block needs two clocks, with no phase or frequency relation between
them. Every signal between the two domains crosses inside the block, so the
chip constraints must not time any path between them.

========= ========= ======== ================================================
Clock     Pin edge  Period   Note
========= ========= ======== ================================================
core_clk  north     1.176 ns must be running for a core reset to take effect
host_clk  south     1.0 ns   must be running for a host reset to take effect
========= ========= ======== ================================================

One response per core cycle leaves only while host_clk is at least as fast
as core_clk and the host keeps m_axis_tready high. In scan shift, the tester
drives both clocks at 100 MHz.

3 Resets
========

core_rst_n and host_rst_n are asynchronous and active low, and each is
synchronized inside the block on its own clock. A reset takes effect only
while its clock runs, and the egress FIFO completes its reset only while both
clocks run. At power-up both resets are asserted together, with both clocks
running for at least 16 cycles of each. Either domain can then be reset
alone, with the outcome given in Katun-AOE Interface and Programming Model,
section 8. After a core reset, s_axis_tready stays low for the 1,024-cycle
counter sweep.

4 Test inputs
=============

test_mode and scan_en are static and must be tied or driven low in
functional use. With test_mode high the reset synchronizers are bypassed and
the reset pins act directly. scan_en enables shift and the test enable of
every clock gate. The sixteen chains (fifteen on core_clk and one on
host_clk) are reached through scan_in and scan_out, and the polarity of each
chain is delivered with the netlist.

mbist_en is asynchronous and is synchronized on core_clk. It may be raised
only while no beat is in flight and the egress stream is idle, and it must
stay high until mbist_done rises. mbist_done and mbist_fail are driven from
core_clk registers.

5 Supply and bumps
==================

Supply enters the block only from package bumps. The block has no supply
pins on its edges and no ring, so it must not be joined to a chip grid from
the side. The bumps lie on a 50 um checkerboard at (25 + 50i, 25 + 50j) um
from the block's southwest corner, with VDD where i + j is even. The block
must therefore be placed with its southwest corner 25 um west and south of a
VDD bump. A bump feeds the block only where its 20 um pad on M9 lies wholly
inside the outline. At 330 x 73 um that leaves the bumps listed below. The
delivered bump map, generated from the frozen outline, replaces this list.

====== ===================== =========
Rail   x at y = 25 um        Bumps
====== ===================== =========
VDD    25, 125, 225 um       3
VSS    75, 175, 275 um       3
====== ===================== =========

6 Port timing
=============

The block's constraints assume the budgets below for the logic outside it,
in each direction of every interface, with every input driven by a
BUFx4_ASAP7_75t_L and every output loaded with 5 fF. The chip must keep its
side within them.

=========== ========== =========================== ====================
Interface   Clock      Ports                       Outside the block
=========== ========== =========================== ====================
Ingress     core_clk   s_axis_tdata, _tvalid,      470 ps
                       _tready
Egress      host_clk   m_axis_tdata, _tvalid,      450 ps
                       _tready
Tester      shift      all, in scan shift          3.0 ns
=========== ========== =========================== ====================

Every output of the block leaves from a register.

7 Hand-off views
================

The repository builds the views below with ``make views`` after ``make
final``, into build/views/, and ``make signoff`` builds them from a clean
checkout. Views that carry macro timing or power rest on the macros'
typical-only models and are estimates at the other corners.

======================= =====================================================
View                    Contents
======================= =====================================================
GDS                     final layout
LEF                     abstract with pins, obstructions and the M9 straps
Liberty                 one file for each timing corner (SS 0.63 V 100 C and
                        FF 0.77 V 0 C), each written in a session that holds
                        only that corner's libraries, from the func
                        constraints without the driving cell
Netlist                 final Verilog netlist with the stitched scan chains
SPEF                    extracted parasitics of the final layout, one file
                        for each corner (the kit has one rule set)
SDC                     one self-contained file for each mode (func, shift,
                        mbist), written after the clock tree with propagated
                        clocks
Bump map                position and rail of every bump that feeds the block
Power-virus stimulus    the bench's workload run (``+test=workload``), which
                        the sign-off simulates on the final netlist for power
IR maps                 static drop of each rail at 1.25 times the virus
                        power, drawn by ``make ir-maps`` from the sign-off's
                        voltage files
======================= =====================================================

No typical-corner Liberty view is written, because the flow times the block
at the slow and fast corners only.

8 IR drop share
===============

The block is signed off for a static drop of at most 3% per rail at 1.25
times its power-virus power, that is 2.4% or 16.8 mV at the virus power and
0.7 V. That drop is measured from ideal sources at the bump pads down to the
cells. In a hierarchy the drops of the levels add, so the limit is shared out
between the package, the chip grid and the block. The chip team must state
the share left to the block. If it is less than 2.4% at the virus power, the
block's grid must be reworked.
