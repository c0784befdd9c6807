# Katun-AOE

Katun-AOE is the atomic read-modify-write coalescing engine of one slice of a
DPU's hot-counter path. It takes one atomic event per core cycle on a 128-bit
AXI4-Stream, merges events that hit a pending update of the same context and
counter in a 40-entry in-flight table, applies each pending update to 2,048
64-bit counters in eight single-port SRAM banks with one read-modify-write,
and returns one response per event on a second 128-bit AXI4-Stream in the
host clock domain. The block is hardened flat in ASAP7 at 850 MHz with
OpenROAD-flow-scripts, about 47,000 cells and ten SRAM macros, in a 4.5:1
strip between the match-action pipeline (north) and the host DMA engine
(south).

![Routed layout, run 12, ECO database](runs/katun_aoe_routed.png)

**Status: not signed off.** Run 12 routed the design to the end for the
first time: detailed routing converged to zero violations in seven passes,
and the full sign-off of the final database passes routing, DRC, LVS and IR
drop in every mode and corner. It ended SIGNOFF FAIL on slack, clocks,
electrical and record: setup missed by 9.8 ps at one endpoint and hold by
4.7 ps at eleven, data slew was over its limit on the scan-enable
distribution, clock slew on ten clock pins, six scan ports sat beside logic
without a buffer, and the record held run 10's figures. The ECO stage then
finished on its third attempt, and a partial sign-off of its database
(slack, electrical, clocks and routing) shows hold met, the ports buffered
and data slew down to six pins, but setup worse at the same endpoint
(-21.9 ps). Each remaining miss stands in `signoff/pending`. The table below
gives the full sign-off of the database before the ECO, and the ECO
database's figures where its partial sign-off judged them. DRC, LVS, IR,
power and the views were not judged on the ECO database.

## RTL freeze

The RTL is frozen at commit e8f9461 (`rtl/` and `design.json` unchanged
since). The outline that 50% utilization of the area free of macros and
keep-outs gives for the frozen netlist at 4.5:1 is 329.022 x 72.900 um
(23,985.7 um2), with six bumps (three VDD, three VSS), as section 5.1 of
the Katun-AOE Specification derives it. The outline is a locked limit
(die_area_um2), and `flow/floorplan.py` takes it as a fixed input. Any later
RTL change needs a reason from a report, a review or a failing test, written
in its commit.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
the run used. Run 12 is `make signoff NUM_CORES=8` on a checkout of main
with an empty build folder, flow inputs of commit d23508e up to the final
stage; its sign-off ran on the final database (`-D odb=... -D gds=...` to
`results/asap7/katun_aoe/base`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 1.0000 and 1.0000 | sign-off of run 12, d23508e |
| Bench runs | all pass | 16 of 16 items pass, on the RTL and on the netlists (gatesim 24 of 24) | sign-off of run 12, d23508e |
| Coverage of RTL lines and branches | 90% each | 99.4% and 98.9% | sign-off of run 12, d23508e |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | sign-off of run 12, d23508e |
| Cells | near 48,000, at most 96,000 | 47,355 synthesized; 51,038 placed in the final database | run 12, d23508e |
| Utilization of the area free of macros and keep-outs | 50% at the start of placement | 50.0% at placement, 55.4% with the tree, repair and taps | run 12, d23508e (`make final-checks`) |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps; die_area goal passes | run 12, d23508e |
| SLVT share of instances | at most 35% | 7.73% (3,944 of 51,038) | run 12, d23508e (`make final-checks`) |
| Setup, worst, func and mbist (SS / TT / FF) | not negative | -9.8 / +212.7 / +271.8 ps; 1 of 24,652 endpoints misses at SS. ECO database: -21.9 / +217.9 / +277.1 ps (open) | sign-off of run 12, d23508e; ECO database, partial sign-off of run 12, e90de4b |
| Setup, worst, shift (SS / TT / FF) | not negative | +236.9 / +429.3 / +538.2 ps. ECO database: +237.7 / +430.0 / +538.9 ps | sign-off of run 12, d23508e; ECO database, e90de4b |
| Hold, worst, every mode (SS / TT / FF) | not negative | +15.5 / +9.6 / -4.7 ps; 11 endpoints miss at FF. ECO database: +29.0 / +16.3 / +8.3 ps (met) | sign-off of run 12, d23508e; ECO database, e90de4b |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | VDD 2.34% (16.4 mV), VSS 2.47% (17.3 mV); 1.88% and 1.98% at virus power (run 10: VDD 3.09%, VSS 2.73%) | sign-off of run 12 and `make ir-maps`, d23508e |
| Power, virus workload at 850 MHz | for IR | 52.7 mW, of which 32.4 mW in the macros | sign-off of run 12, d23508e |
| Detailed route | no violation | 0 after seven passes (1 h 49 min 38 s at eight threads); routing check: 0 shorts, 0 opens. ECO database: 0, routing check passes | run 12, d23508e; ECO database, e90de4b |
| DRC, LVS | clean | DRC: no rule item beyond a stock block's (53 of 264 windows); LVS: 0 shorts, 0 opens | sign-off of run 12, d23508e |
| Clock and data slew | 60 ps clock at TT, 0.32 ns data | clock 76.8 ps on 10 pins at TT; data over on 122 pins at SS (worst 0.398 ns). ECO database: clock 77.9 ps on 10 pins, data over on 6 pins at SS (worst 0.380 ns) (both open) | sign-off of run 12, d23508e; ECO database, e90de4b |
| Port buffers | every port behind a buffer | 6 scan ports beside logic. ECO database: every port buffered (met) | sign-off of run 12, d23508e; ECO database, e90de4b |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | pass (equiv 6/6, rtl 6/6, crossings 9/9, structure 7/7, gatesim 24/24) | sign-off of run 12, d23508e |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | pass on the final netlist (16 chains, 11,811 of 11,811 flops; four outputs known from edge 5 of reset; MBIST fails on both planted faults) | run 12, d23508e (`make netlist-checks`, after e122103) |
| Own checks fail on damaged inputs | every case caught | 23 of 23 cases caught (scan, reset, MBIST, SLVT, bump map, IR maps, views, activity), controls pass on the good inputs | run 12, d23508e (`make own-faults` on the final database before the ECO) |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode | all written from run 12's final database before the ECO and read back (LEF 301 pins on their sides, GDS top cell and 42 layers, Liberty against the block at slow), with the bump map, the virus SAIF, the clock figures and the scan chains | run 12, d23508e (`make views views-readback views-clocks views-activity views-chains`) |

The throughput, timing, power and IR figures rest on the SRAMs' abstract,
typical-only models and are estimates to that extent. The IR maps before
the grid repair are `runs/katun_aoe_ir_VDD_run10.png` and
`runs/katun_aoe_ir_VSS_run10.png`, and after it
`runs/katun_aoe_ir_VDD_run12.png` and `runs/katun_aoe_ir_VSS_run12.png`,
on one colour scale.

## Open items

Each stands in `signoff/pending` with its figure, from run 12.

- The ECO stage finished in run 12 only on its third attempt. The router
  twice stopped on a pin without an access point (DRT-1231 on
  u_table.entry_slot[1369]_reg/D), a pin whose net and cells the repair had
  not touched. The stage now frees such a pin's net, routes again, and keeps
  those pins for the next attempt. Its repair read +10.7 ps setup and
  +10.0 ps hold, taking the changed nets from global-route estimates.
- On the ECO stage's database (partial sign-off of slack, electrical,
  clocks and routing): routing passes, hold is met (+8.3 ps at FF), every
  port has its buffer, data slew is over on 6 pins at SS (worst 0.380 ns),
  clock slew is 77.9 ps on the same ten pins, and setup misses by 21.9 ps
  at the tag-gate enable below.
- Setup misses at SS at one endpoint, the enable of a tag clock gate of
  the in-flight table (s2_entry[4]_reg to set 4, way 4), in func and
  mbist: by 9.8 ps before the ECO and 21.9 ps after it. Run 10 missed by
  52.4 ps at 127 endpoints.
- Before the ECO, hold missed by 4.7 ps at FF at eleven endpoints (s2_info
  to log_info) and data slew was over 0.32 ns on 122 pins at SS, the SE
  pins behind the scan-enable buffers (a BUFx10 drove 80 scan flops).
- Clock slew is 76.8 ps at TT on ten pins, worst
  u_store.p2_forward[2]_reg/CLK on a leaf of the u_store.p2_clk subtree
  (run 10: 83.3 ps on five). The tree has not been changed for it.
- Before the ECO, six scan ports (scan_in[9], scan_out[0] to [3] and [8])
  sat on nets that reach logic without a buffer, because the flow buffers
  the ports before the chains are stitched. The ECO stage buffers them.
- The record check of run 12's sign-off failed on setup slack and wire
  length, which moved from run 10's record. A second run,
  `signoff run --only slack,routing --record` on the same database, wrote
  run 12's setup and hold slack and wire length to `runs/signoff.csv`; the
  other recorded figures are run 10's and lay within the record's bounds.
- Mutants: the two survivors of 30 change nothing that a port shows against
  a documented rule (a core-reset term that the same reset covers, and one
  age bit of the retire queue's oldest-entry choice); the reasons stand in
  `signoff/pending`.

## Not checked

- Crosstalk. No check of the sign-off measures it and the specification
  sets no target for it, so it is no miss with a figure. Note that
  `flow/post_cts.tcl` clears the tree builder's double-spacing rule on the
  526 clock nets below the clock gates (runs 09 and 10), because the rule
  slowed the detailed router more than twofold; coupling onto those nets is
  therefore not bounded by spacing, and no analysis of it was made.
- The full sign-off, the views and the own checks of the ECO stage's
  database. Run 12's views come from its final database before the ECO,
  written with `VIEWS_RESULTS` pointed there.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, KLayout, Verilator 5,
Icarus Verilog 13, Python 3 with pytest and matplotlib (for the IR maps and
the bump map),
and rumur for the protocol models (`make model`, outside CI).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, the bench, coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`), and, side by
side, the flow through placement with its checks (constraints in every
mode, placement, power grid, floorplan and scan targets) and
`signoff run --early` on the placed database. A run on a clean clone with
an empty HOME, an empty build folder and the system PATH took 20 min 10 s
on 64d4631, beside sign-off runs, and exited 0.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`,
and the flow stages `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route` and `make final` (to GDS), each redone
only when the content of its inputs changed. `make eco` repairs the routed
database with its extracted parasitics and routes the changed nets again.
`make views` writes the hand-off views into `build/views/`, with
`views-readback`, `views-clocks`, `views-activity` and `views-chains` after
it, and `make routed-image` draws the routed layout. `make ir-placed`
estimates the static drop on the tree's database, for judging a grid before
routing.

The full sign-off, outside CI, is

    make signoff

It builds from a clean checkout to GDS, runs the ECO stage, writes and
reads back the views, runs `signoff run signoff/katun_aoe.toml`, draws the
IR maps (`make ir-maps`), and runs the project's own checks:
`make final-checks` (utilization, SLVT share, bump map),
`make netlist-checks` (scan shift through every chain, four-state reset,
MBIST with planted macro faults) and `make own-faults`, which runs each own
check on damaged inputs that it must fail on. In run 12 it ran from an
empty build folder to the final stage in 2 h 40 min at eight threads
(detailed routing 1 h 59 min) and then stopped in the ECO stage; the ECO
stage's third attempt took 1 h 12 min. See `runs/12_routed.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `katun_aoe` |
| `tb/` | self-checking testbench and the macro simulation models |
| `model/` | Python reference model, its tests, directed-case generator, Murphi models |
| `tests/cases/` | generated directed cases read by the bench |
| `tests/netlist/` | harnesses of the netlist simulations |
| `tests/faults/` | generators of damaged inputs for the own checks, and `make own-faults` |
| `constraints/` | SDC by mode (func, shift, mbist) |
| `flow/` | ORFS configuration, synthesis, floorplan, power grid, bump map and scan scripts |
| `scripts/` | the project's own checks: floorplan and scan targets, final database, netlist simulations, IR maps |
| `signoff/` | sign-off configuration, locked limits, bump sources, open items |
| `doc/` | specification, interface, protocol models, design review, integration notes |
| `runs/` | run table, run records, sign-off figures, layout pictures and IR maps |
