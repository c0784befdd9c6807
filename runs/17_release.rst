.. ----------------------------------------------------------------------------
.. 17_release.rst  Hold after the last route, flat clock ports: release 1.1
.. ----------------------------------------------------------------------------

====================================================================
Run 17: Hold After the Last Route and Release 1.1
====================================================================

1 Purpose
=========

Run 16 built release 1.1's flow (spare cells, hold repair on extracted
routes) and missed the block's own 10 ps hold target at FF with +7.2 ps,
because the ECO stage's second route moved wires after its hold repair. This
run adds a hold step to the ECO stage's last session that needs no route,
redoes the ECO stage on run 16's routed database, and signs the result off
with ``make signoff`` and the release bars, both beside the locked folder
(Katun-AOE Design Review, rows DR-27 to DR-31).

2 Commands
==========

On 2026-12-23, in run 16's clone of the repository beside the locked folder,
at eight threads:

- ``make eco NUM_CORES=8`` at commit 936e99b. Every stage up to the final
  one was up to date by its content key: run 16 built them from an empty
  build folder at 52711f8, and no flow input of those stages has changed
  since. The ECO stage ran again, because its inputs changed (section 3).
- ``signoff run signoff/katun_aoe.toml --record -j 12 --out
  build/signoff/record`` on the ECO database, whose figures were committed
  in ``runs/signoff.csv`` at 6fe3161.
- ``make signoff NUM_CORES=8`` at 6fe3161. Its sign-off passed, but it
  exited 2 after 44 min 45 s, because one case of ``make own-faults`` was
  not run (section 5). 62452dc corrected the case and 5b785fc the bump
  current script of the integration notes.
- ``make signoff NUM_CORES=8`` at 5b785fc (section 5), and beside it
  ``signoff run signoff/katun_aoe.toml --release -j 8 --out
  build/signoff/release`` at 5b785fc (section 6).
- ``make integration-figures`` at 5b785fc, for the figures of Katun-AOE
  Integration Notes that no other target gives.

The whole ``make signoff`` from an empty build folder was not run as one
command at 5b785fc. By the stage times of runs 16 and 17 it takes about
4 h 15 min at eight threads.

3 Changes since Run 16
======================

The changes in the flow and the own checks are:

- The ECO stage's last session (``flow/eco_finish.tcl``) takes every
  endpoint still below 12 ps of hold at the fast corner and steps cells on
  its worst hold path to a slower threshold-voltage flavour (SLVT to LVT,
  LVT to RVT), from the endpoint back to the launching register, one step
  per pass. A flavour change keeps every pin's layout, so no wire moves and
  the extraction stands. A step is undone if setup at the slow corner
  falls below 10 ps or the endpoint gains nothing.
- The ECO stage removes the list of pins without access point when it
  starts. A first start of this run, at 23fedeb, found run 16's list in
  the build folder, freed one more net before its first route than a clean
  build would, and was stopped after 25 minutes.
- ``make flat-timing`` gives each copy its own clock ports (section 5.1).
- The own fault ``flat_hold_cut`` searches 5,000 hold paths and counts the
  ECO stage's hold buffers. After the hold repair to 16 ps, no path among
  the 500 worst kept less than +9.3 ps without its buffer, so the damaged
  copy could not be built.
- The own fault ``slvt_swap`` leaves dont_touch cells alone. At 6fe3161 its
  first swap, on a spare gate, stopped the session (ODB-0368), so the case
  was not run and ``make own-faults`` failed.
- ``scripts/bump_currents.py`` takes every grid node inside a bump source's
  1.6 um pin as a source node. It stopped on run 17's current files, where
  12 of each rail's 36 source points have no grid node of their own.

4 ECO Stage
===========

The ECO stage took 8,037 s in five sessions. Its first four sessions repeat
run 16's, line for line in the timing summary below, except the route
times (2,147 s and 5,312 s against 2,100 s and 5,693 s). The timing lines
(``KATUN timing``, flow constraints, setup at the slow corner and hold at
the fast corner) are:

==================== ========= ========= ========= ===========
Step                 Setup ps  Hold ps   Slew pins Clock slew
==================== ========= ========= ========= ===========
routed               -65.8     +2.6      101       80.6 ps, 13
repaired (estimate)  +11.8     +10.0     0         64.9 ps, 2
round 1 extracted    -58.3     -0.2      19        none over
round 1 swapped      -8.9      -0.2      19        none over
round 2 sized        +8.5      +16.0     0         none over
round 2 extracted    +14.3     +7.2      0         none over
finish, hold steps   +14.3     +12.7     0         none over
==================== ========= ========= ========= ===========

The second route again freed 20,654 nets and stopped once on a pin without
access (DRT-1231 at u_log.gen_link[105].link[6]_reg/D). The last session
made three steps, all on launching flops::

    KATUN eco hold_vt s1_operand\[33\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for s2_operand[33]_reg/D hold 7.2 to 16.3 ps
    KATUN eco hold_vt s2_operand\[27\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_combiner.operand[27]_reg/D hold 10.5 to 19.9 ps
    KATUN eco hold_vt u_log.macro_write_address\[1\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_log.u_log_prefix.u_macro/waddr_in[1] hold 11.9 to 19.0 ps
    KATUN eco finish hold_endpoints_below_10ps 0

5 Sign-off and Own Checks
=========================

``make signoff NUM_CORES=8`` at 5b785fc exited 0 after 39 min 12 s. It
found every flow stage and the ECO stage up to date, wrote and read back
the views, ran the sign-off, and ran every own check. Its sign-off ended::

    SIGNOFF PASS katun_aoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave:

- ``views-readback``: 1,612 passed, 0 failed.
- ``views-spares``: 508 spare cells in 35 clusters, 0.94% of 54,108
  instances, every input tied and every supply pin on its net::

      KATUN spares 508 cells in 35 clusters, 0.94% of 54108 cells: AO22x1 35, AOI21x1 35, BUFx2 35, INVx1 70, NAND2x1 105, NOR2x1 70, OAI21x1 35, SDFHx1 18, TIELOx1 35, XNOR2x1 35, XOR2x1 35

- ``final-checks``: 41 passed, 0 failed::

      utilization 56.7% of the 15441 um2 free of macros and halos (8761 um2 of cells and taps; fill and decap 6619 um2 left out; 56.1% without taps), reported only
      SLVT 7.49% (4050 of 54098 instances without taps, fill and decap), limit 35%

- ``ir-maps``: VDD 2.34% (16.35 mV) and VSS 2.24% (15.65 mV) at 1.25 times
  the virus power, from 1.87% and 1.79% as solved.
- ``netlist-checks`` on the ECO netlist: scan shift through 16 chains with
  11,811 of 11,811 flops and 18 tied spare flops off them, the four-state
  reset simulation, and MBIST failing on both planted macro faults.
- ``own-faults``: every fault caught, 27 of 27 cases, and the 7 controls
  pass on the good inputs. slvt_swap, not run at 6fe3161, now gives::

      FAULT slvt_swap: caught (MISS SLVT share is 53.17% (28765 of 54098 instances), limit 35%)

5.1 Flat Timing
---------------

``make flat-timing`` in the same target timed four copies of the ECO
netlist, each with its own SPEF and clock ports, in four sessions, and
passed. All four copies read the same::

    func SS setup    +14.3 ps inside u_slice0, block +14.3 ps, inside minus block +0.0 ps
    func SS hold     +31.9 ps inside u_slice0, block +31.9 ps, inside minus block +0.0 ps
    func FF setup   +426.5 ps inside u_slice0, block +272.8 ps, inside minus block +153.7 ps (estimate, through a macro)
    func FF hold     +13.5 ps inside u_slice0, block +13.5 ps, inside minus block +0.0 ps
    shift SS setup   +603.9 ps inside u_slice0, block +279.4 ps, inside minus block +324.4 ps
    shift SS hold     +31.9 ps inside u_slice0, block +31.9 ps, inside minus block +0.0 ps
    shift FF setup   +811.6 ps inside u_slice0, block +576.0 ps, inside minus block +235.6 ps
    shift FF hold     +13.5 ps inside u_slice0, block +13.5 ps, inside minus block +0.0 ps

The block's figures include port paths, which flat timing leaves out, so the
setup figures at FF and in shift differ from the block's worst.

Where the block's worst path lies inside the copy (setup at SS, hold at SS
and FF), flat timing equals it. Before the change of section 3, one top clock port fed all four copies,
and on run 16's database setup at SS read 8.3 ps below the block's on the
same path (+5.9 ps): the constraints' BUFx4 driving cell then drove four
clock roots (41 fF against 10 fF), and the slew at each copy's clock pin
rose from 42 to 134 ps. The block's tree splits right at its core_clk pin,
so no common path gave that loss back.

6 Release
=========

``signoff run signoff/katun_aoe.toml --release -j 8 --out
build/signoff/release`` at commit 5b785fc took 15 min 13 s and ended::

    SIGNOFF PASS katun_aoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release true and nothing left out. The lock check ran and
passed (2 of 2 items), and the record check passed 19 of 19 items against
the figures of section 2. Every figure of the release run equals that of
the record run on the same database, apart from the simulator's own run
time. Release 1.1 is commit 5b785fc with this database. A first release
run at 6fe3161, on the same database, ended the same way in 14 min 42 s.

The worst slack of the release run in ps, in every mode (func and mbist
alike) is:

============ ===================== ===================== =====================
Mode         SS setup / hold       TT setup / hold       FF setup / hold
============ ===================== ===================== =====================
func, mbist  +14.3 / +31.9         +212.8 / +22.3        +272.8 / +13.5
shift        +279.4 / +31.9        +469.3 / +22.3        +576.0 / +13.5
============ ===================== ===================== =====================

The worst hold path at FF is s2_operand[9]_reg to u_combiner.operand[9]_reg
in every mode, and the worst setup path at SS is u_table.c_set[1]_reg to
u_store.gen_slot[0].head_q[3]_reg. The other figures are power 52.91 mW at
the virus workload (32.45 mW in the macros, an estimate on their
typical-only models), static drop 1.87% (VDD) and 1.79% (VSS) at the virus
power, clock slew 47.7 ps at TT, 54,098 placed cells with 8,656.2 um2 of
cell area, 523,835 um of wire and 672,507 vias, and no router, DRC, LVS or
electrical item over its limit.

7 Not Run
=========

- A ``make signoff`` from an empty build folder as one command at 5b785fc
  (section 2).
- No formal proof was made for the surviving mutant (the egress FIFO's
  write ready with its core-reset term stuck at 1).
- The ECO stage's second route still frees clock leaves beside the new hold
  buffers. The last session's steps give the hold back, but a narrower
  freeing rule was not tried.
