.. ----------------------------------------------------------------------------
.. 05_five_ways_place.rst  Five-way table through placement
.. ----------------------------------------------------------------------------

=============================================
Run 05: Five-Way Table Through Placement
=============================================

1 Purpose
=========

The table size was chosen from the flow's own synthesis, and the chosen
netlist was taken through floorplan and placement to see that it still meets
the placed timing bar of 5% of the period (WNS no worse than -59 ps).

2 Commands
==========

Synthesis alone was run at four, five and six ways on copies of the RTL
with the top's TABLE_WAYS default changed. The five-way RTL was then
committed and placed from an empty build folder::

    make -f flow/flow.mk place FLOW_WORK=<empty folder> NUM_CORES=4

3 Table Size
============

The synthesis reports gave these counts.

=========== ============= ============= ==========
TABLE_WAYS  Cells         Chip area     Flops
=========== ============= ============= ==========
4           44,161        12,380 um2    10,841
5           47,365        12,914 um2    11,811
6           49,720        13,392 um2    12,788
=========== ============= ============= ==========

Five ways come nearest to 48,000 cells, so TABLE_WAYS was set to 5 (commit
e8f9461 sets it, and the run used that RTL).

4 Results
=========

The floorplan script sized the outline from the cell area after the scan
swap::

    utilization 50.0% (7727 of 15441 um2 free), 11811 flops on chains
    11954 passed, 0 failed

The placed design was timed at SS in func mode with ideal clocks, scan flops,
clock gates, 5% derates and the uncertainties. Hold was read at FF with ideal
clocks for information only::

    setup_wns_ps 21.0 setup_tns_ps 0.0 (slow)
    hold_wns_ps -12.6 hold_tns_ps -7300.0 (fast)

The table compares the figures with run 04 at four ways.

============================= ============ ============
Figure                        Four ways    Five ways
============================= ============ ============
Cells after placement         about 44,600 46,751
Cell area after placement     7,103 um2    7,745 um2
Outline                       --           329.0 x 72.9 um
Setup WNS, func, SS           +10.1 ps     +21.0 ps
Setup TNS, func, SS           0 ps         0 ps
SLVT share of cells           5.7%         7.2%
Utilization, start of place   50.0%        50.0%
============================= ============ ============

The worst setup path runs from the S2 entry register through the set's way
compare to the combiner's tail register (u_combiner.tail[6]_reg), with three
buffers of the S2 entry fanout. The placement checks passed in all four
modes (flow, func, shift, mbist).

Stage times on four threads were 167 s for synthesis, 125 s for the
floorplan and 458 s for placement.

5 Floorplan Check on a Bad Input
================================

The floorplan and scan check was shown to fail on a damaged copy of the
placed database of run 04. core_clk was moved to the south edge::

    place_pin -pin_name core_clk -layer M5 -location {200 0} -pin_size {0.024 0.5} -force_to_die_boundary

and the check then reported the miss and exited with status 1::

    MISS 1 ports on the wrong side: ["core_clk on ['south']"]

A second copy with bank 2 turned to R0 gave three misses: cells inside a
keep-out, a channel of -6.72 um and pins that do not face the channel.

6 Not Checked
=============

The clock tree and routing were not run on this netlist. Hold is open until
the clock tree stage is tuned (run 04).
