.. ----------------------------------------------------------------------------
.. 22_stage2_gate_fix.rst  Stage-2 gate delay below the gate, to global route
.. ----------------------------------------------------------------------------

=========================================================
Run 22: Stage-2 Gate Delayed Below the Gate (global route)
=========================================================

1 Cause and Fix
===============

In run 21 the balance step of the core_clk tree put the stage-2 gate's
delay ahead of the gate. The s2_entry registers take their early clock from
the gate's output, so they launched at 477.7 ps while the tag gates that
their decode enables captured at 356.0 ps, and those enable paths were the
worst setup paths from global route to the ECO stage (row DR-40). The
balance step now puts the stage-2 gate's delay at the first buffer below
the gate, found by query from the s2_entry registers' clock pins, so the
early clock is taken ahead of that delay.

2 Commands
==========

On 2026-12-23, ``make grt NUM_CORES=8`` in the main checkout at commit
813bad0 (run 21's flow with this change), reusing run 21's placement (equal to the last
digit, trial E of run 20), then the clock figures of the tree's database on
its global routes at SS.

3 Results
=========

The figures below compare run 21 with this run.

================================== ============== ==============
Figure                             Run 21         Run 22
================================== ============== ==============
Setup at global route, before      -55.8 ps       -22.9 ps
Setup after the global-route repair +1.7 ps       +13.6 ps
Hold after the global-route repair +10.0 ps       +9.6 ps
Overflow                           0              0
s2_entry clock arrival, SS         451.4 ps       419.2 ps
core_clk flops, SS                 450.7-526.0    454.2-531.5
Spread, SS                         75.3 ps        77.3 ps
================================== ============== ==============

The worst paths after the repair are port paths (scan_in[7] to a table
register, +9.6 ps of hold) and host-clock paths (+11.2 ps). No detailed
route, ECO stage or sign-off was run on this change.
