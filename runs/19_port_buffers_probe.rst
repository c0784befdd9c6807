.. ----------------------------------------------------------------------------
.. 19_port_buffers_probe.rst  Output buffers at their pins, judged at global route
.. ----------------------------------------------------------------------------

=======================================================
Run 19: Output Buffers at Their Pins (probe to global route)
=======================================================

1 Purpose
=========

The Liberty views written with each output's own timing at the pin (run 18)
show what release 1.1's layout gives the chip: with the specification's
5 fF at the pin, 11 outputs at SS and 3 at FF have a slew above the kit's
320 ps input limit, and scan_out[10] has 426.8 ps at SS. The host output
registers, their port buffers and the egress FIFO are placed at x = 274 to
326 um, east of the egress pins (161 to 224 um) and away from the place
that the Katun-AOE Specification, section 5.2, gives them, and each scan
chain's last flop drives its scan_out pin directly from wherever it
stands. Neither the resizer nor the sign-off sees the slew at a port,
because the constraints set no limit there and a port is no Liberty pin.

This probe tries a fix on the placement and judges it at global route. It
does not change release 1.1 or its flow, and its patch is not in the
flow.

2 Commands
==========

On 2026-12-23, in a clone of commit 30c7625 with the patch of section 3,
at four threads:

- ``make place NUM_CORES=4``, three times while the patch grew (sections
  3 and 4), then ``make grt NUM_CORES=4``.
- A timing session of its own on each placed database (the func
  constraints, placement parasitics, the slow corner, propagated clocks)
  that lists the slew at every output pin. The same session on the placed
  database of runs 17 and 18 (eight threads, commit 5b785fc) gives the
  reference.

The reference placement was made at eight threads and the probe at four, so
the two placements differ by the thread count as well as by the patch.

3 Patch
=======

The patch has three parts:

- ``constraints/environment.tcl`` gains ``set_max_transition 320
  [all_outputs]``. The constraints are in picoseconds, as the kit's
  Liberty is. A first try with 0.320 asked for 0.32 ps and was discarded.
- A new step after global placement, ``flow/port_buffers.tcl``, sourced
  last by ``flow/post_global_place.tcl`` and listed among the place
  stage's inputs, moves every output's port buffer onto its pin, just
  inside the core. An output driven straight from a flop (the 16 scan
  chain ends) first gets a BUFx4 of its own. The supplies are joined with
  global_connect.
- The resizer that follows in the place stage then buffers the long wires
  from the registers to the moved buffers.

The core of the step is::

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $driver setLocation $x $y

4 Results
=========

The slew at the output pins, at SS with 5 fF at each pin and placement
parasitics, is given below for the reference and for each step of the
patch. An item is one edge of one output, 296 in all.

=================================== ============== ===================== =================
Placed database                     Items over     Worst slew at a pin   Resizer at place
                                    320 ps
=================================== ============== ===================== =================
runs 17 and 18 (reference)          17             562.4 ps, scan_out[8] 21 slew nets,
                                                                         45 buffers
max_transition only                 17             562.4 ps, scan_out[8] 22 slew nets,
                                                                         45 buffers
port buffers moved (132 of 148)     16             561.2 ps, scan_out[8] 113 slew nets,
                                                                         181 buffers
and chain ends buffered (all 148)   0              43.5 ps,              113 slew nets,
                                                   m_axis_tdata[119]     212 buffers
=================================== ============== ===================== =================

The limit on the outputs alone changes nothing. The resizer finds the
violation but does not repair a wire that ends at a port. Over the
reference, the outputs over 320 ps are scan_out[8] to [15] and
m_axis_tdata[23].

At global route the full patch gives the figures below, from the flow's
own ``KATUN timing`` lines (flow constraints, setup at the slow corner,
hold at the fast corner) and the congestion report.

======================== ====================== ======================
Global route             Reference (run 17/18)  Probe
======================== ====================== ======================
Overflow                 0                      0
Wire                     628,451 um             626,714 um
Routed nets              50,847                 51,117
Setup before repair      -38.2 ps               -63.5 ps
Setup after repair       +14.5 ps               +11.3 ps
Hold after repair        +10.0 ps               +10.0 ps
======================== ====================== ======================

Global route has no overflow, and setup after the global-route repair is
3.2 ps below the reference. The probe was not routed in detail, and no
ECO stage, extraction or sign-off ran on it, so its timing and the port
slews on routed wires are not known.

5 Not Done
==========

The egress FIFO and the host output registers were not moved under their
pins, which the specification's floorplan asks for and which would also
shorten the wires that the resizer now buffers. Input ports were not
looked at beyond their Liberty figures (run 18). A release with this fix
needs a full run from synthesis, since the constraints change, with the
detailed route, the ECO stage and the whole sign-off.
