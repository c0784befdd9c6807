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

![Routed layout, run 16, ECO database (not released)](runs/katun_aoe_routed.png)

**Status: release 1.0 is signed off (SIGNOFF PASS, commit 5f7f465, run
15). Release 1.1 is not yet signed off.** Its flow adds 508 spare cells for
metal-only fixes, repairs hold on the extracted routes to keep at least
10 ps at FF inside the block, and times four copies flat
(`make flat-timing`); the testbench kills one more mutant. Its first build,
run 16, was made from an empty build folder in a checkout with the locked
folder beside it, by `make final` and `make eco` at eight threads (commits
52711f8 and 4135286). `signoff run signoff/katun_aoe.toml` on its ECO
database passed 28 checks, the lock check among them, and failed only the
record check, because the cell area grew by 2.3% (8,656.2 um2 against
8,459.9 um2 in `runs/signoff.csv`) with the spares and hold buffers. Setup
is +14.3 ps at SS and hold +7.2 ps at FF in every mode, short of the 10 ps
hold wanted inside the block. `make signoff` and the release run of 1.1
were not run (`runs/16_release.rst`). The figures below stay release 1.0's
unless they name run 16.

Release 1.0 rebuilds from its commit: in a clean clone with the locked folder
beside it, `git checkout 5f7f465` and `make signoff NUM_CORES=8` with an empty
build folder (2 h 36 min in run 15). Its flow, run again on this machine to
the final stage at eight threads, gave a final database equal byte for byte
to run 15's.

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
the run used. Run 13 is the ECO stage on run 12's routed database (flow
inputs of d23508e up to the final stage, unchanged since), its first
session from commit 958bc31 and the other four from ade3b1a, judged with
`signoff run signoff/katun_aoe.toml --out build/signoff/run13`. Run 13b
repeats sessions 2 to 5 from the same first session with the data-net
split of 70dd47a, and its full sign-off ended SIGNOFF PASS; see
`runs/13_eco.rst` for the exact commands. Run 12 is `make signoff
NUM_CORES=8` from an empty build folder to the final database. Run 15
is `make signoff NUM_CORES=8` from a clean clone of 4c7ac6b with an empty
build folder, through the ECO stage, views, sign-off and own checks
(`runs/15_release.rst`); it is the release 1.0 database, and its
`--release` run was made at 5f7f465. Run 16 is the first build of release
1.1's flow (`runs/16_release.rst`); it is not released, and its figures are
given in parentheses where they differ (its sign-off and own checks on
its ECO database at 4135286).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 1.0000 and 1.0000 | sign-off of run 15, 4c7ac6b |
| Bench runs | all pass | 16 of 16 items pass, on the RTL and on the netlists (gatesim 24 of 24) | sign-off of run 15, 4c7ac6b |
| Coverage of RTL lines and branches | 90% each | 99.4% and 98.9% | sign-off of run 15, 4c7ac6b |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 (run 15: 28 of 30) | `make mutants`, f4545d8 |
| Cells | near 48,000, at most 96,000 | 47,355 synthesized; 51,158 in run 15's ECO database (run 16: 54,108 with 508 spares and 2,372 hold buffers) | run 15, 4c7ac6b |
| Utilization of the area free of macros and keep-outs | 50% at the start of placement | 50.0% at placement (run 12), 55.5% in run 15's ECO database with taps (run 16: 56.7% with taps) | run 15, 4c7ac6b (`make final-checks`) |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps; die_area goal passes | sign-off of run 15, 4c7ac6b |
| SLVT share of instances | at most 35% | 7.77% (3,976 of 51,158) (run 16: 7.49%, 4,050 of 54,098) | run 15, 4c7ac6b (`make final-checks`) |
| Setup, worst, func and mbist (SS / TT / FF) | not negative | +13.8 / +218.1 / +277.2 ps (run 13: +4.8 ps at SS; run 12 before the ECO: -9.8 ps; run 16, not released: +14.3 / +212.8 / +272.8 ps) | sign-off of run 15, 4c7ac6b |
| Setup, worst, shift (SS / TT / FF) | not negative | +237.0 / +429.7 / +538.6 ps | sign-off of run 15, 4c7ac6b |
| Hold, worst, every mode (SS / TT / FF) | not negative | +24.4 / +15.1 / +5.8 ps (run 12 before the ECO: -4.7 ps at FF; run 16, not released: +31.0 / +18.1 / +7.2 ps, below the 10 ps wanted at FF) | sign-off of run 15, 4c7ac6b (same in runs 13 and 13b) |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | VDD 2.35% (16.4 mV), VSS 2.47% (17.3 mV); 1.88% and 1.97% at virus power (run 10: VDD 3.09%, VSS 2.73%; run 16, not released, at virus power: VDD 1.87%, VSS 1.79%) | sign-off of run 15 and `make ir-maps`, 4c7ac6b (same in runs 13 and 13b) |
| Power, virus workload at 850 MHz | for IR | 52.7 mW, of which 32.4 mW in the macros (run 16: 52.9 mW) | sign-off of run 15, 4c7ac6b; run 16, 4135286 |
| Detailed route | no violation | run 12: 0 after seven passes (1 h 49 min 38 s at eight threads); run 15: 0 after the same seven passes (2,739 s for the stage), and on its ECO database the routing check passes (0 shorts, 0 opens, no rule) | run 12, d23508e; run 15, 4c7ac6b |
| DRC, LVS | clean | DRC: no rule item beyond a stock block's; LVS: 7 of 7 items, 0 shorts, 0 opens (run 16: DRC 3 of 3 items, LVS 7 of 7) | sign-off of run 15, 4c7ac6b (also runs 13 and 13b) |
| Clock slew | 60 ps at TT | 51.0 ps (run 12: 76.8 ps on 10 pins) (run 16: 47.7 ps) | sign-off of run 15, 4c7ac6b (same in runs 13 and 13b) |
| Data slew | 0.32 ns | met at every corner (run 13: over on 12 loads of net11144, worst 0.387 ns at FF) | sign-off of run 15, 4c7ac6b |
| Port buffers | every port behind a buffer | every port buffered (run 12 before the ECO: 6 scan ports beside logic) | sign-off of run 15, 4c7ac6b |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | pass (equiv 6/6, rtl 6/6, crossings 9/9, structure 7/7, gatesim 24/24) | sign-off of run 15, 4c7ac6b |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | pass on run 15's ECO netlist (16 chains, 11,811 of 11,811 flops; MBIST fails on both planted faults) | run 15, 4c7ac6b (`make netlist-checks`; also runs 13 and 13b) |
| Own checks fail on damaged inputs | every case caught | 23 of 23 cases caught (four cases added since, two for flat timing and two for the spares, were each run alone and caught; the whole target has not run since) (scan, reset, MBIST, SLVT, bump map, IR maps, views, activity), controls pass on the good inputs | run 15, 4c7ac6b (`make own-faults` on its database and sign-off; also runs 13 and 13b) |
| Spare cells (own) | about 1% of the cells, in clusters clear of the macros | 508 cells, 1.00% of 50,726 at placement, in 35 clusters; placement checks pass with them; spare view passes on the routed database once the supply pins are joined | run 16, 52711f8 to 4135286 |
| Flat timing of four copies (own) | setup and hold at least 0 inside the copies | run 16's ECO database: setup +5.9 ps at SS (block +14.3 ps on the same path) and hold +7.2 ps at FF (block +7.2 ps), func and shift, all four copies alike; passes. On release 1.0's final database before the ECO stage: equal to the block's own (hold -4.7 ps, so it fails there as it should) | `make flat-timing` at ff08231 on run 16 (4135286) |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode | written from the ECO database and read back (1,612 readback items pass), with the bump map and the virus SAIF of its sign-off | run 15, 4c7ac6b (`make views views-readback views-activity`; also runs 13 and 13b) |

The throughput, timing, power and IR figures rest on the SRAMs' abstract,
typical-only models and are estimates to that extent. The IR maps before
the grid repair are `runs/katun_aoe_ir_VDD_run10.png` and
`runs/katun_aoe_ir_VSS_run10.png`, and after it
`runs/katun_aoe_ir_VDD_run12.png` and `runs/katun_aoe_ir_VSS_run12.png`
(and on run 13's ECO database `runs/katun_aoe_ir_VDD_run13.png` and
`runs/katun_aoe_ir_VSS_run13.png`, from `make ir-maps SIGNOFF_OUT=build/signoff/run13`),
on one colour scale.

## Open items

`signoff/pending` holds no row for release 1.0: every check of run 15's
sign-off and release run passed. It holds two rows for run 16: the record
item of cell area (+2.3%) and the own target of 10 ps of hold at FF
(+7.2 ps). The following are open.

- Release 1.1 is not signed off. On run 16's ECO database the sign-off
  failed only its record check (cell area +2.3%, to be recorded once the
  database is final), and hold at FF is +7.2 ps in every mode, below the
  10 ps wanted inside the block. The ECO stage's hold repair left no
  endpoint below 16 ps before its route, but that route freed the wires of
  20,654 nets, clock leaves among them, and the extracted result read
  +7.2 ps on s1_operand[33]_reg to s2_operand[33]_reg. `make signoff`
  with its views and own checks, the release run, and the figures of the
  integration notes for 1.1 are not done.
- Hold at FF is +5.8 ps in release 1.0's own timing (u_store.p1_tail[3]_reg
  to u_store.p2_tail[3]_reg). Flat timing of four copies, measured on
  release 1.0's final database before the ECO stage, read the same worst
  hold inside the copies as the block's own, so the 4 to 6 ps flat loss that
  the integration notes once assumed was not seen there. On run 16's ECO
  database flat timing read the same hold at FF, but setup at SS 8.3 ps
  below the block's on the same path (+5.9 ps), for a cause not yet
  analysed (Integration Notes, section 11).
- The ECO stage's hold repair on run 16 placed 2,372 hold buffers, and
  every cell within 1 um of a new cell loses its wires, so the second route
  freed 20,654 nets. It stopped once after about 47 min on a pin without
  access (DRT-1231), and the second attempt completed, 5,693 s in all.
  A narrower freeing rule would shorten it.
- The spare gates and tie cells carry dont_touch from placement, and
  global_connect skips them (ODB-0383), so their 980 supply pins stay open
  in the placed and routed databases until the ECO stage's first session
  joins them. Joining them in flow/spare_cells.tcl itself needs a new run
  from placement. The placement checks and the early sign-off do not check
  each cell's supply pins, so they did not see it.
- The clock tree is the tree builder's: the core_clk flops' arrival spreads
  over 112.5 ps at SS (320.5 to 433.0 ps, run 15, 4c7ac6b). A trunk along the long
  axis with balanced branches was not tried, since routing converged and
  global route ended with no overflow without it.
- Mutants: the one survivor of 30 (the egress FIFO's write ready with its
  core-reset term stuck at 1) changes nothing that a port shows. The rule
  first proposed for it, no log read and no response load during core
  reset, is not kept by the unchanged RTL, which does a log read in the
  first reset cycle, and no proof of its equivalence was made. The reason
  stands in `signoff/pending`.

## Not checked

- Crosstalk. No check of the sign-off measures it and the specification
  sets no target for it, so it is no miss with a figure. Note that
  `flow/post_cts.tcl` clears the tree builder's double-spacing rule on the
  526 clock nets below the clock gates (runs 09 and 10), because the rule
  slowed the detailed router more than twofold; coupling onto those nets is
  therefore not bounded by spacing, and no analysis of it was made.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, KLayout, Verilator 5,
Icarus Verilog 13, Python 3 with pytest, matplotlib and numpy (for the IR maps and
the bump map; `make deps` installs the last two, and `make signoff` runs it),
and rumur for the protocol models (`make model`, outside CI).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, the bench, coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`), and, side by
side, the flow through placement with its checks (constraints in every
mode, placement, power grid, floorplan and scan targets) and
`signoff run --early` on the placed database. A run on a clean clone with
an empty HOME, an empty build folder and the system PATH took 20 min 44 s
on 86b85e7, beside an ECO run, and exited 0; on 7ea465d, at the lowest
CPU priority beside a detailed route, it took 17 min 20 s and exited 0.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`,
and the flow stages `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route` and `make final` (to GDS), each redone
only when the content of its inputs changed. `make eco` repairs the routed
database in five sessions: repair and route, extract, swap, size and split
and route the changed nets, extract, swap and fill. It extracts only in
sessions that write nothing but a SPEF.
`make views` writes the hand-off views into `build/views/`, the spare cell
list `katun_aoe_spares.csv` among them, with `views-readback`,
`views-clocks`, `views-activity` and `views-chains` after it, and
`make routed-image` draws the routed layout. `make flat-timing` times four
copies of the final netlist flat in OpenSTA, each with its own SPEF, in the
func and shift modes at the slow and fast corners, as the chip will. `make ir-placed`
estimates the static drop on the tree's database, for judging a grid before
routing.
`make integration-figures` measures, into `build/integration/`, the figures
of the integration notes that no other target gives: slack at each group of
ports from the sign-off's timing tables, pin spans and obstructions of the
LEF view, the cells between the ports and their registers, the settling
time of test_mode and scan_en, and the current of each bump. It reads a
finished build and runs outside `make signoff`.

The full sign-off, outside CI, is

    make signoff

It builds from a clean checkout to GDS, runs the ECO stage, writes and
reads back the views, runs `signoff run signoff/katun_aoe.toml`, draws the
IR maps (`make ir-maps`), and runs the project's own checks:
`make flat-timing` (four copies timed flat),
`make final-checks` (utilization, SLVT share, bump map),
`make netlist-checks` (scan shift through every chain, four-state reset,
MBIST with planted macro faults) and `make own-faults`, which runs each own
check on damaged inputs that it must fail on. In run 12 it ran from an
empty build folder to the final stage in 2 h 40 min at eight threads
(detailed routing 1 h 59 min) and then stopped in the ECO stage; the ECO
stage's third attempt took 1 h 12 min. See `runs/12_routed.rst`. In run 13
a clean clone reached the final stage in 2 h 31 min; the five-session ECO
stage took about 1 h 12 min for its first session and 1 h 8 min for the
other four, with another flow's route beside it (`runs/13_eco.rst`).
In run 15 the whole target took 2 h 35 min 43 s from an empty build folder
at eight threads on this session's machine (route 2,739 s, ECO 3,923 s).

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
| `scripts/` | the project's own checks: floorplan and scan targets, final database, netlist simulations, IR maps, flat timing of four copies, spare cells, figures of the integration notes |
| `signoff/` | sign-off configuration, locked limits, bump sources, open items |
| `doc/` | specification, interface, protocol models, design review, integration notes |
| `runs/` | run table, run records, sign-off figures, layout pictures and IR maps |
