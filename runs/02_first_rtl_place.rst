.. ----------------------------------------------------------------------------
.. 02_first_rtl_place.rst  First synthesis and placement of the RTL
.. ----------------------------------------------------------------------------

=================================================
Run 02: First Synthesis and Placement of the RTL
=================================================

1 Purpose
=========

This run took the complete RTL from design.json through synthesis,
floorplan and placement, fixed the outline from the measured cell area, and
judged the placed design against the floorplan, scan and timing targets. It
was repeated once after an RTL edit and gave the same netlist and the same
figures.

2 Commands
==========

The run was started from an empty build folder, and the early sign-off run
on its placed database::

    make -f flow/flow.mk place
    signoff run signoff/katun_aoe.toml --early <copy of 3_place.odb> --out build/flow/signoff_early

3 Synthesis and Outline
=======================

Yosys mapped the RTL to 44,040 cells, ten of them macros, with a chip area
of 12,346 um2 and 10,773 flops. After the swap to SDFH the standard cells
take 7,077 um2. The floorplan generator sized the outline from that figure::

    cells 7077.5 um2 after scan swap (10773 flops)
    outline 319.410 x 71.010 um, die 22681.3 um2, aspect 4.50
    free core 14156.5 um2, macros and halos 7686.2 um2, utilization 50.0%
    bank row 28.13 to 271.89 um, bump centroid 150.0 um
    VDD bumps at x = 25, 125, 225 um
    VSS bumps at x = 75, 175, 275 um

The outline holds six bumps. The bank row is centred on the bumps at
x = 150 um, so its west end lies 3 um east of the first VDD bump and 47 um
west of the first VSS bump, and its east end lies 47 um east of the last
VDD bump and 3 um west of the last VSS bump.

4 Results
=========

The placed design was timed at SS in func mode with ideal clocks, scan
flops, clock gates, 5% derates and the uncertainties. Hold was read at FF
for information only, since the hold buffers come with the clock tree.

============================== ================
Figure                         Value
============================== ================
Setup WNS, func, SS            +53.7 ps
Setup TNS, func, SS            0 ps
Hold WNS, func, FF (ideal)     -12.5 ps
Hold TNS, func, FF (ideal)     -6,533 ps
Logic cells after placement    43,089
Cell area after placement      7,051 um2
Utilization, start of place    50.0 %
SLVT share of logic cells      7.7 %
Floorplan check                10,916 passed, 0 failed
============================== ================

The worst setup paths are the merge loop in S3, from u_combiner.bypass_reg
through the ALU to the table slots (u_table.entry_slot[*]_reg/D), with 19
cells including three buffers. The host group's worst path starts at
m_axis_tready and has 53 ps more.

The stage times on eight threads were as follows.

=================== ========
Stage               Time
=================== ========
Synthesis           314 s
Floorplan           151 s
Placement           586 s
Placement checks    about 120 s, four modes side by side
=================== ========

Global placement took 362 s of the placement.

5 Open Items
============

The early sign-off run passed lock, placement (taps), exceptions and
constrained in all three modes. Its sdc check failed on the test ports in
func and mbist mode::

    fail output_delay/func: mbist_done, mbist_fail, scan_out[0] and 15 more:
         no [[timing.port]] gives output_ns (the SDC has [0, 0] ns as written at SS)

The limits give these ports a budget in shift mode only. The constraints
gave them a zero budget on their chain's clock in func and mbist mode, so
that no endpoint stays unconstrained. Run 04 settles the budget.

The clock tree, routing and the final stages were not part of this run.
