.. ----------------------------------------------------------------------------
.. 12_routed.rst  First converged route and its sign-off
.. ----------------------------------------------------------------------------

================================================
Run 12: First Converged Route and Its Sign-Off
================================================

1 Purpose
=========

Run 11 ended in its second detailed-routing pass when the machine was
restarted, and the machine that followed had an empty build folder. This
run is ``make signoff`` from that empty folder, so it repeats run 11 up to
global route, routes to the end, and was meant to go on through the ECO
stage, the views, the sign-off and the own checks in one target.

2 Commands
==========

The checkout of main at a452000 was laid anew with an empty build folder,
and the run used eight threads::

    make signoff NUM_CORES=8 JOBS=8

The flow inputs from synthesis to the final stage are those of commit
d23508e and of every later commit of this run, so stages up to ``final``
were made once. The target stopped in the ECO stage (section 4). The
sign-off then ran on the final database, and the own checks on its netlist::

    signoff run signoff/katun_aoe.toml -j 6 -D odb=$BASE/6_final.odb \
        -D gds=$BASE/6_final.gds --out build/signoff/base
    make ir-maps SIGNOFF_OUT=build/signoff/base IR_MAPS=build/ir_maps_base
    make final-checks ECO_RESULTS=$BASE
    make netlist-checks NETLIST=$BASE/6_final.v

Here $BASE is build/flow/results/asap7/katun_aoe/base. Placement, the tree
and global route gave run 11's figures exactly (+18.3, +35.8 and +16.6 ps
of setup, 1,158 and 120 hold buffers, no overflow), as a fixed thread
count should.

3 Detailed Route
================

The route ran to the end, with no bound on passes, and converged to zero
violations in seven passes.

====== ================ ============ ===========
Pass   Kind             Time         Violations
====== ================ ============ ===========
0      optimization     32 min 16 s  24,777
1      optimization     34 min 9 s   3,952
2      optimization     23 min 26 s  2,896
3      optimization     12 min 26 s  53
4      guide tiles      1 min 24 s   9
5      guide tiles      35 s         9
6      stubborn tiles   5 min 14 s   0
====== ================ ============ ===========

With pin access and the rest, the router took 1 h 49 min 38 s and the
route stage 1 h 58 min 37 s. The wire length is 521,206 um with 655,769
vias, against 625,475 um on the global routes.

4 ECO Stage
===========

The ECO stage loads the routed database with its SPEF at both corners,
repairs slew, setup to 10 ps and hold to 10 ps, legalizes the new cells and
routes the changed nets again. Its repair read, with the flow's own
timing::

    KATUN timing routed        setup_wns_ps -9.8 setup_tns_ps -9.8 hold_wns_ps -4.7 hold_tns_ps -22.7
    KATUN timing repaired      setup_wns_ps 10.7 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0

The first attempt (commit d23508e) rerouted the 404 nets of 243 moved or
new cells, and the router stopped while it set up pin access::

    [ERROR DRT-1231] Pin u_table.entry_slot\[1369\]_reg/D does not have access point

The flop and its neighbours within 5 um had not moved or changed, and its
nets kept their wires. A second attempt (commit 23f1e18) also rerouted the
nets of the 1,269 cells within 1 um of a changed one (2,424 nets); it
stopped on the same pin, whose nets were still not among them. Each stop
came about 14 minutes into the router's set-up, and the process ended nine
minutes later. The stage now frees the net of each pin named by such a stop
and routes again, and keeps those pins in the build folder for the next
attempt, which frees them up front (commits aab0fe8 and e90de4b). It also
gives every port that shares its net with logic a buffer of its own
(section 5). The third attempt (``make eco``, e90de4b) freed net7191 of
that pin up front, added six port buffers, rerouted 2,494 nets and finished
in 1 h 12 min, with no stop and an empty violation report from the router.
The pin file for it was written from the log of the stop, since the stage
that stopped did not yet keep it. The routed picture
runs/katun_aoe_routed.png is of this database (``make routed-image``).

A partial sign-off of the ECO stage's database then ran::

    signoff run signoff/katun_aoe.toml -j 12 --only slack,electrical,clocks,routing \
        --out build/signoff/eco_partial

============================= ===================== =====================
Item                          Before the ECO        After the ECO
============================= ===================== =====================
Setup, worst at SS            -9.8 ps, 1 endpoint   -21.9 ps, 1 endpoint
Hold, worst at FF             -4.7 ps, 11 endpoints +8.3 ps
Clock slew at TT              76.8 ps, 10 pins      77.9 ps, 10 pins
Data slew over 0.32 ns at SS  122 pins              6 pins (worst 0.380 ns)
Ports beside logic            6                     0
Routing                       pass                  pass
============================= ===================== =====================

Setup at TT and FF and in shift mode is met with more than 217 ps, and hold
is +29.0, +16.3 and +8.3 ps at SS, TT and FF in every mode. The partial run
ended SIGNOFF FAIL on slack and electrical, because the pending rows of hold
and port buffers no longer matched a miss, and OPEN on clocks. With the pending
rows brought to this database, the same checks were run again
(``--only slack,electrical,clocks``) and each ended OPEN. The setup
miss grew at the same tag-gate enable: the repair took the
changed nets from global-route estimates and read +10.7 ps, and their
detailed routes came out slower. The rows of the misses that the ECO
cleared left signoff/pending, whose rows now follow the ECO stage's
database, the one that the sign-off configuration names.

The hold repair warned once that a net had no
estimated parasitics and fell back to a wire-load model (EST-0027), so the
ECO's own figures are not the sign-off's.

5 Sign-Off
==========

The full sign-off ran on the final database in 38 minutes with six jobs,
and ended::

    SIGNOFF FAIL katun_aoe (not signed off): 25 passed; failed: slack, clocks,
    electrical, record

Routing (0 shorts, 0 opens, 0 router violations), DRC (no rule item beyond
a stock block's in the 53 windows the deck ran on), LVS (0 shorts, 0
opens), IR, power, gatesim, equiv, crossings and the rest passed. The worst
slack by mode and corner is given below, in ps.

====== ====== ====== ====== ====== ====== ======
Mode   Setup  Setup  Setup  Hold   Hold   Hold
       SS     TT     FF     SS     TT     FF
====== ====== ====== ====== ====== ====== ======
func   -9.8   +212.7 +271.8 +15.5  +9.6   -4.7
mbist  -9.8   +212.7 +271.8 +15.5  +9.6   -4.7
shift  +236.9 +429.3 +538.2 +15.5  +9.6   -4.7
====== ====== ====== ====== ====== ====== ======

The misses are listed below. Each now stands in signoff/pending.

=========== =============================================================
Check       Miss
=========== =============================================================
slack       setup -9.8 ps at SS at one endpoint (s2_entry[4]_reg to the
            tag gate of set 4, way 4); hold -4.7 ps at FF at 11 endpoints
            (s2_info to log_info)
electrical  data slew over 0.32 ns on 122 pins at SS, the SE pins behind
            the scan-enable buffers (worst 0.398 ns); six scan ports share
            a net with logic (port_buffers)
clocks      slew 76.8 ps against 60 ps at TT on 10 of 11,811 clock pins,
            worst u_store.p2_forward[2]_reg/CLK
record      setup slack and wire length differ from run 10's record
=========== =============================================================

The port_buffers item did not fail in run 10's sign-off. Scan ports
scan_in[9], scan_out[0] to [3] and scan_out[8] were unbuffered in run 10 as
well, since the flow buffers ports at global placement and the chains are
stitched after it. The other scan ports carry a buffer that repair placed
for slew.

6 IR Drop Before and After the Grid Repair
==========================================

The M8 straps went from 1.6 um at an 8.0 um pitch per rail to 2.0 um at a
6.0 um pitch (run 11). The sign-off's static drop, scaled to 1.25 times the
virus power by ``make ir-maps``, is given below.

====== ======================== ======================== =================
Rail   Run 10, before           Run 12, after            Limit
====== ======================== ======================== =================
VDD    3.09% (21.6 mV) at       2.34% (16.4 mV) at       3%
       (247.8, 71.6 um)         (247.8, 71.6 um)
VSS    2.73% (19.1 mV)          2.47% (17.3 mV) at       3%
                                (148.6, 36.7 um)
====== ======================== ======================== =================

The VDD worst point is still at the east end, beyond the last VDD bump, and
VSS now has the larger drop, near the centre. The prediction of run 11 from
the estimate on the tree's database (VDD about 2.5% at 1.25 times) was
within 0.2 points. The maps are runs/katun_aoe_ir_VDD_run12.png and
runs/katun_aoe_ir_VSS_run12.png, on the fixed scale of run 10's.

7 Own Checks
============

The own checks ran on the final database and netlist before the ECO.

=================== ================================================
Target              Result
=================== ================================================
final-checks        utilization 55.4% with taps, SLVT 7.73%, bump map
                    of 3 VDD and 3 VSS bumps, 41 items pass
netlist-checks      scan shift through 16 chains, all 11,811 flops;
                    no control output unknown after reset; MBIST
                    passes, and fails with a stuck bit planted in bank
                    5 and in the log prefix macro
ir-maps             VDD 16.4 mV (2.34%), VSS 17.3 mV (2.47%) at 1.25
                    times the workload power
views               LEF, Liberty and SPEF for slow and fast, netlist,
                    SDC for func, shift and mbist, GDS, bump map
views-readback      LEF of 329.022 x 72.9 um with 301 signal pins
                    (north 131, south 131, west 39) and six bumps;
                    GDS top cell katun_aoe with 42 layers; 30 port
                    figures of the slow Liberty against the block
views-clocks        core_clk flops 379.1 ps mean at SS (320.4 to
                    434.5), 226.4 ps at FF; host_clk flops 167.1 and
                    105.8 ps
views-activity      SAIF of the sign-off's workload, 301 ports and
                    194,952 pins over 7,972.7 ns
views-chains        the 16 chains with their lengths and polarity
own-faults          23 of 23 damaged inputs caught, and the good
                    inputs pass as controls
=================== ================================================

The views were written with VIEWS_RESULTS pointed at the final database
before the ECO and VIEWS_SIGNOFF at this sign-off. The core_clk mean at SS
equals the sign-off's own mean clock arrival (379.1 ps).

The four-state reset check first stopped on this netlist with a module
declared twice: scan flops of several threshold voltages map to one kit
model, and each got a wrapper. The wrappers are now written once per model
(commit e122103), and the check then passed.

8 Not Run or Not Met
====================

- The full sign-off, the views and the own checks of the ECO stage's
  database; only slack, electrical, clocks and routing were judged on it.
- The clock slew on the u_store.p2_clk leaf: no change to the tree yet.
- A --record run of the full sign-off on run 12. Only slack and routing
  were recorded (``signoff run --only slack,routing --record`` on the same
  database), which wrote setup slack -0.009752 ns, hold slack -0.004679 ns
  and wire length 521,206 um to runs/signoff.csv.
