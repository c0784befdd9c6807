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

![Routed layout, run 10](runs/katun_aoe_routed.png)

**Status: not signed off.** RTL freeze is declared (see below). Run 10 took
the design from the clock tree to GDS with one detailed-routing pass, and the
full sign-off ran on it in every mode and corner. Routing, DRC, LVS, setup
at SS, clock and data slew, and VDD drop fail; every miss stands in
`signoff/pending` with its figure, and the repeated run ends SIGNOFF OPEN
(22 checks pass). The routed database is complete but not clean: the
router left 24,879 violations after its first pass, and each pass over the
whole design takes 35 min or more.

## RTL freeze

The RTL is frozen at commit e8f9461 (`rtl/` and `design.json` unchanged
since). The outline that 50% utilization of the area free of macros and
keep-outs gives for the frozen netlist at 4.5:1 is 329.022 x 72.900 um
(23,985.7 um2), with six bumps (three VDD, three VSS), as section 5.1 of
the Katun-AOE Specification derives it. Any later RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
the run used.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 1.0000 and 1.0000 | sign-off of run 10, 9d61932 |
| Bench runs | all pass | 8 of 8 runs pass on the RTL, and from three random starts and all ones on the netlists | sign-off of run 10, 9d61932 |
| Coverage of RTL lines and branches | 90% each | 99.4% and 98.9% | sign-off of run 10, 9d61932 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | sign-off of run 10, 9d61932 |
| Cells | near 48,000, at most 96,000 | 47,355 synthesized; 51,039 placed in the final database | run 10, 9d61932 |
| Utilization of the area free of macros and keep-outs | 50% at the start of placement | 50.0% at placement, 55.4% with the tree, repair and taps | run 10, 9d61932 |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps | run 10, 9d61932 |
| SLVT share of instances | at most 35% | 7.61% (3,886 of 51,039) | run 10, 9d61932 (`make final-checks`) |
| Setup, worst, func and mbist (SS / TT / FF) | not negative | -52.4 / +198.0 / +257.0 ps; 127 endpoints miss at SS | sign-off of run 10, 9d61932 |
| Setup, worst, shift (SS / TT / FF) | not negative | +285.0 / +475.1 / +582.0 ps | sign-off of run 10, 9d61932 |
| Hold, worst, every mode (SS / TT / FF) | not negative | +18.6 / +12.9 / +3.6 ps | sign-off of run 10, 9d61932 |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | VDD 3.09% (21.6 mV), VSS 2.73% (19.1 mV); 2.47% and 2.18% at virus power | sign-off of run 10 and `make ir-maps`, 9d61932 |
| Power, virus workload at 850 MHz | for IR | 52.9 mW, of which 32.5 mW in the macros | sign-off of run 10, 9d61932 |
| Detailed route | no violation | 24,879 router violations after one pass (34 min 38 s); 17,330 markers at sign-off, 3,209 of them shorts | run 10, 9d61932 |
| DRC, LVS | clean | DRC: 15 rule items beyond a stock block's; LVS: 1,215 shorts | sign-off of run 10, 9d61932 |
| Clock and data slew | 60 ps clock, 0.32 ns data | clock 83.3 ps on 5 pins at TT; data over on 116 pins at SS | sign-off of run 10, 9d61932 |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | pass (equiv 6/6, rtl 6/6, crossings 9/9, structure 7/7, gatesim passed) | sign-off of run 10, 9d61932 |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | pass on the final netlist (16 chains, 11,811 of 11,811 flops) | run 10, 9d61932 (`make netlist-checks`) |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode | all written from the final database (`make views`), also in the clean rebuild | run 10, 9d61932 |
| Own checks fail on damaged inputs | every case caught | 16 of 16 cases caught (scan, reset, MBIST, SLVT, bump map, IR maps), controls pass on the good inputs | run 10, 9d61932 (`make own-faults`) |

The throughput, timing, power and IR figures rest on the SRAMs' abstract,
typical-only models and are estimates to that extent. The first IR maps,
before any repair of the straps, are `runs/katun_aoe_ir_VDD_run10.png` and
`runs/katun_aoe_ir_VSS_run10.png`.

## Open items

Each stands in `signoff/pending` with its figure, from run 10 (commit 9d61932).

- Detailed routing stops after one pass, so routing (3,209 shorts), DRC
  (15 rule items) and LVS (1,215 shorts) fail. The double-spacing rule that
  the tree builder put on every gated clock subtree was the main cause of
  the slow router (run 09); with it cleared below the clock gates a pass
  takes half the time. A cut of the design came clean in five passes, so
  routing the whole design to the end is estimated at about two hours at
  eight threads (run 10).
- Setup misses by 52.4 ps at SS in func and mbist (127 endpoints), worst on
  the enable of a tag clock gate in the in-flight table, whose clock pin is
  110 ps earlier than the launching register's. No ECO has run yet
  (`make eco` exists and has not been run on a routed database).
- Clock slew (83.3 ps on 5 pins at TT) and data slew (116 pins at SS) are
  over their limits on the unfinished routes.
- VDD drop is 3.09% at 1.25 times the virus power, against 3%, at the east
  end beyond the last VDD bump, where section 6.2 of the Katun-AOE
  Specification expected it. The straps there are not yet reinforced, so
  no second map exists.
- The incremental global route after the repair on the global routes now
  keeps an overflow instead of stopping (311 hold buffers were placed there
  in run 10); the router does not report its size, so it was not read.
- Crosstalk is not analysed: the sign-off's timing has none, and the
  gated clock subtrees no longer carry double spacing (run 09).
- Mutants: the two survivors of 30 change nothing that a port shows against
  a documented rule (a core-reset term that the same reset covers, and one
  age bit of the retire queue's oldest-entry choice); the reasons stand in
  `signoff/pending`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off: only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, KLayout, Verilator 5,
Icarus Verilog 13, Python 3 with pytest and matplotlib (for the IR maps),
and rumur for the protocol models (`make model`, outside CI).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, the bench, coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`), and, side by side, the flow
through placement with its checks (constraints in every mode, placement,
power grid, floorplan and scan targets) and `signoff run --early` on the
placed database. A run on a clean clone with an empty HOME, an empty build folder and the
system Python took 19 min 45 s on f0a33ce.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`,
and the flow stages `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route` and `make final` (to GDS), each redone only when
the content of its inputs changed. `make eco` is the repair stage for the routed database; it has not run yet.
`make views` writes the hand-off views into `build/views/`, and
`make routed-image` draws the routed layout.

The full sign-off, outside CI, is

    make signoff

It builds from a clean checkout to GDS, writes the views, runs
`signoff run signoff/katun_aoe.toml`, draws the IR maps (`make ir-maps`), and
runs the project's own checks: `make final-checks` (utilization, SLVT share,
bump map), `make netlist-checks` (scan shift through every chain, four-state
reset, MBIST with planted macro faults) and `make own-faults`, which runs
each own check on damaged inputs that it must fail on. On a clean clone of
cd3f6aa with an empty build folder it took 2 h 12 min at eight threads and
exited 0. Its sign-off ended SIGNOFF OPEN with run 10's figures (the record
check passed 19 of 19), and every own check and fault case passed.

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
