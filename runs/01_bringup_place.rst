.. ----------------------------------------------------------------------------
.. 01_bringup_place.rst  Flow bring-up through placement
.. ----------------------------------------------------------------------------

=======================================
Run 01: Flow Bring-up Through Placement
=======================================

1 Purpose
=========

The flow was brought up to a placed design before the RTL was complete. The
netlist used here was a stand-in with the block's ports, the ten macros
under the instance names of the plan, two clocks with synchronizers and
clock gates, and about 11,600 flops. It was kept out of the repository. The
run decided the placement settings, two constraint fixes and the rule that
ends a scan chain.

2 Command
=========

The run was started from an empty build folder::

    make -f flow/flow.mk place RTL_FILES=<stand-in netlist>

3 Findings
==========

Global placement took 19 minutes of the 30-minute placement. It ran
routability-driven, with a global route in each of its iterations, at a
utilization that leaves half of the free core empty::

    3_3_place_gp.log   Elapsed time: 19:17.32
    3_4_place_resized  Elapsed time: 4:27.62
    3_5_place_dp.log   Elapsed time: 4:37.07

GPL_ROUTABILITY_DRIVEN was set to 0, and SKIP_REPORT_METRICS to 1, since
the metric reports took most of the detailed placement step. Routability is
judged again at global routing.

check_setup found the three asynchronous inputs without a start::

    Warning: There are 3 input ports missing set_input_delay.
    Warning: There are 3 unconstrained endpoints.
      u_core_reset.chain[0]_reg/D

A set_max_delay from a port without an input delay bounds nothing in
OpenSTA. Each asynchronous input now has a zero input delay on its
receiving clock, and the bound replaces the clock relation.

The floorplan check found the host chain ending on the host output
register, which samples the FIFO words of the core domain::

    MISS chain 15 ends on the synchronizer first stage m_axis_tdata\[79\]_reg

A chain now never ends on a flop named sync_stage1, nor on any flop that
has a flop of the other clock within eight gates of its D pin.

4 Results
=========

The table gives the figures of this run on the stand-in. The changes were
not rerun on it. They were checked on the RTL in run 02.

============================ ==========================
Figure                       Value
============================ ==========================
Placement time               1,786 s
Setup WNS, func, SS          +80.2 ps
Hold WNS, func, FF (ideal)   -14.9 ps
check_setup, flow mode       3 unconstrained endpoints
Chains ending on a receiver  1
============================ ==========================

Shift mode showed 2,048 unconstrained endpoints behind clock gates whose SE
is held at 1, which OpenSTA does not clock. The placement checks set those
aside in shift mode only, because sign-off times them.
