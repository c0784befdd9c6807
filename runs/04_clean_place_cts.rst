.. ----------------------------------------------------------------------------
.. 04_clean_place_cts.rst  Clean build, chains by clock gate, second tree
.. ----------------------------------------------------------------------------

==============================================================
Run 04: Clean Build, Chains Grouped by Clock Gate, Second Tree
==============================================================

1 Purpose
=========

The flow was run through placement from an empty build folder, to measure
the time that CI needs, with the chains now keeping the flops of each clock
gate together. The clock tree stage was then run again on a later RTL edit
to see what the new chain order does to hold repair.

2 Commands
==========

::

    rm -rf build/flow
    make -f flow/flow.mk place
    make -f flow/flow.mk cts

3 Clean Build
=============

The clean build passed every placement check, and the floorplan check
reported ``10984 passed, 0 failed``. It took 20 min 8 s on eight threads.
The table gives the stage times.

==================== ========
Stage                Time
==================== ========
Synthesis            338 s
Floorplan            178 s
Placement            555 s
Checks and picture   about 136 s
Total                1,208 s
==================== ========

The stage times vary by about a third with the load of the machine. The
same synthesis took 176 s on a quieter machine later.

4 Placement on the Later RTL
============================

The RTL changed twice during the runs. The last edit gave 44,161 cells at
synthesis and an outline of 320.490 x 71.010 um. The table gives the placed
figures, at SS in func mode with ideal clocks, and hold at FF for
information.

============================== ================
Figure                         Value
============================== ================
Setup WNS, func, SS            +10.1 ps
Setup TNS, func, SS            0 ps
Hold WNS, func, FF (ideal)     -12.5 ps
Logic cells after placement    43,259
Cell area after placement      7,103 um2
Utilization, start of place    50.0 %
SLVT share of logic cells      5.7 %
============================== ================

The worst path now runs from the retire queue (u_store.gen_slot[0].valid_q)
to the address register of bank 6 (u_store.gen_bank[6].address_q[5]), with
20 cells.

5 Second Clock Tree
===================

Setup repair after the tree now closed every endpoint, and hold started
from a far smaller deficit, but hold repair again reached the buffer
limit::

    [INFO RSZ-0046] Found 8910 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9913 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The table compares the two tree runs. The RTL differs slightly between
them, so the figures show the trend only.

================================== =========== ===========
Figure                             Run 03      Run 04
================================== =========== ===========
Setup WNS after the tree           -284.5 ps   -238.7 ps
Setup WNS after repair             -50.2 ps    +0.6 ps
Hold endpoints to repair           11,773      8,910
Hold WNS before repair             -141.6 ps   -88.0 ps
Hold TNS before repair             -77,553 ps  -12,868 ps
Hold WNS at the stop               -114.5 ps   -70.4 ps
================================== =========== ===========

A count on the placed database with ideal clocks and the flow SDC shows
where the hold load comes from. With a margin of 20 ps, 5,386 scan inputs
and 736 macro input pins have less than 20 ps of hold slack at FF, and
only four scan inputs are below zero. The margin (HOLD_SLACK_MARGIN = 20,
on top of the 8 ps of hold uncertainty in the constraints) therefore buys
about one buffer a flop, and the macro inputs need several each.

6 Test Port Budgets
===================

The early sign-off run rejected the zero budget of the test ports in func
and mbist mode twice: first because no [[timing.port]] entry gave them a
budget, and then, with entries of [0, 0] ns in a trial configuration,
because a budget must lie above zero. The test ports now take 450 ps, the
tighter of the two stream budgets, outside scan shift. With these entries
added to a trial copy of the sign-off configuration, the early run passed
lock, placement, constrained, exceptions and sdc::

    [[timing.port]]
    name      = "scan_*"
    modes     = ["func", "mbist"]
    input_ns  = [0.0, 0.45]
    output_ns = [0.0, 0.45]

    [[timing.port]]
    name      = "mbist_done"
    modes     = ["func", "mbist"]
    output_ns = [0.0, 0.45]

The same entry is needed for mbist_fail. The sign-off configuration now
holds all three. A placement with the 450 ps budgets on the five-way RTL of
run 05 gave the same figures as that run (+21.0 ps setup WNS, every
placement check passed), so the tighter test paths cost nothing. It took
14 min 55 s on eight threads on a quiet machine: synthesis 167 s, floorplan
135 s, placement 479 s and the checks about two minutes.

7 Open Items
============

The tree stage is not tuned. The next steps are a smaller hold margin, the
hold delay cells (barred by the platform's don't-use list) for the macro
inputs, the macro clock pins on the register tree, and the clock wire
layer. Routing and the final stages were not run.
