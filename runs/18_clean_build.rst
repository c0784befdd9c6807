.. ----------------------------------------------------------------------------
.. 18_clean_build.rst  Release 1.1 from an empty build folder, views corrected
.. ----------------------------------------------------------------------------

=====================================================================
Run 18: Release 1.1 from an Empty Build Folder, and Release 1.1.1
=====================================================================

1 Purpose
=========

Release 1.1 (run 17) reused run 16's flow stages up to the final one, so
its ``make signoff`` had not been run from an empty build folder as one
command. This run does that. Reading every port of the Liberty views
against the block then showed that the output tables leave out the wire
to the pin (Katun-AOE Design Review, row DR-32). The view writer and the
read-back were corrected, and the same clone signed the corrected views
off as release 1.1.1, with the layout unchanged.

2 Commands
==========

On 2026-12-23, in a new clone of the repository beside the locked folder,
with an empty build folder, at eight threads:

- ``make signoff NUM_CORES=8`` at commit 238822d, whose flow, constraints
  and own checks equal those of 5b785fc (only documents differ). It exited
  0 after 14,031 s (3 h 53 min 51 s).
- ``make signoff NUM_CORES=8`` at commit 342f340 in the same clone, which
  found every flow stage and the ECO stage up to date by content, wrote the
  views again and ran everything after them. It exited 0 after 2,493 s
  (41 min 33 s).
- ``signoff run signoff/katun_aoe.toml --release -j 6 --out
  build/signoff/release`` at 342f340, beside the second ``make signoff``:
  893 s.
- ``.ci/run`` on 342f340 in a clean clone beside the locked folder, with an
  empty HOME and environment: exit 0 after 659 s.

3 Clean Build
=============

The stage times of the first ``make signoff`` are given below.

========== ======== ================================================
Stage      Time     Result
========== ======== ================================================
synth      75 s     1_2_yosys.v equal byte for byte to run 16's
floorplan  58 s     2_floorplan.odb equal to run 16's
place      221 s    3_place.odb equal to run 16's
cts        183 s    4_cts.odb equal to run 16's
grt        377 s
route      3,363 s  5_route.odb equal to run 16's
final      163 s    6_final.odb and 6_final.v equal to run 16's; the
                    GDS differs only in its 1,840 bytes of time stamps
eco        7,295 s  6_final.odb and 6_final.v equal to run 17's
========== ======== ================================================

The flow therefore repeats exactly at eight threads, and the ECO stage's
timing lines equal run 17's::

    KATUN timing routed             setup_wns_ps -65.8 setup_tns_ps -389.0 hold_wns_ps 2.6 ...
    KATUN timing round2_extracted   setup_wns_ps 14.3 setup_tns_ps 0.0 hold_wns_ps 7.2 ...
    KATUN timing finish_hold_vt     setup_wns_ps 14.3 setup_tns_ps 0.0 hold_wns_ps 12.7 ...

The sign-off and the own checks of this ``make signoff`` gave::

    SIGNOFF PASS katun_aoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``views-readback``: 1,612 passed, 0 failed (ten sampled ports).
- ``final-checks``: 41 passed; utilization 56.7% with taps, SLVT 7.49%
  (4,050 of 54,098 instances).
- ``ir-maps``: VDD 2.34% (16.35 mV) and VSS 2.24% (15.65 mV) at 1.25 times
  the virus power.
- ``flat-timing``: func and shift at SS and FF, 0 of 8 checks failed.
- ``netlist-checks``: 11,954 passed, 0 failed.
- ``own-faults``: 27 of 27 cases caught, and the controls pass.

4 Release 1.1.1
===============

Release 1.1's Liberty views took each output's table from
write_timing_model, which times the driver into its net's lumped
capacitance. The view writer now replaces every output table with the
block's own latest arrival and slew at the pin, on the extracted wires at
seven external loads, and the read-back compares every signal port at both
corners, output slews included (Katun-AOE Integration Notes, section 8.2).

The second ``make signoff`` ended the same way as the first, with
SIGNOFF PASS and 29 checks passed, and the same figures in every check.
Its read-back and own checks gave:

- ``views-readback``: 6,277 passed, 0 failed. The largest differences are
  +0.47 ps (clock-to-output, m_axis_tdata[21]) and -1.18 ps (slew,
  m_axis_tdata[93]) at SS, and +0.18 ps and -0.61 ps at FF. Setup and
  hold agree within 0.001 ps.
- ``own-faults``: 27 of 27 cases caught, and the views control passes with
  6,277 items.
- ``final-checks``, ``ir-maps``, ``flat-timing`` and ``netlist-checks``
  as in section 3.

The release run at 342f340 ended::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS katun_aoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 17's:

================================= ============================== ===========
Figure                            SS / TT / FF                   Run 17
================================= ============================== ===========
Setup, func and mbist             +14.3 / +212.8 / +272.8 ps     equal
Setup, shift                      +279.4 / +469.3 / +576.0 ps    equal
Hold, every mode                  +31.9 / +22.3 / +13.5 ps       equal
Power                             52.91 mW (32.45 mW macros)     equal
Wire                              523,835 um                     equal
================================= ============================== ===========

Read back with the current scripts in sessions outside make, release
1.1's views of the same database fail 755 of the 6,277 items, all at outputs: clock-to-output up to 17.5 ps
early and slew up to 374.9 ps low, both at scan_out[10] at FF. The new
views show the chip what the layout gives: at 5 fF, 11 outputs at SS and
3 at FF have a slew above 320 ps at the pin (row DR-33, run 19).

5 Not Done
==========

The output slews of row DR-33 are not repaired in either release. Timing,
power and IR rest on the SRAMs' abstract, typical-only models and are
estimates to that extent.
