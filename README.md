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

![Placed layout, run 07](runs/katun_aoe_placed.png)

**Status: not signed off.** RTL freeze is declared (see below). The full
flow has run once from an empty build folder (run 07). The design is placed,
its clock tree is built and it routes globally without overflow, and the
sign-off's netlist checks pass on the globally routed netlist. Detailed
routing of run 07 is slow to converge, so the routed database, its GDS and
the full sign-off run in every mode are not there yet. Open items are listed
in `signoff/pending` and below.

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
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 1.0000 and 1.0000 (hot, contexts, alternate, workload) | `make mutants`, 278b2f2 |
| Bench runs | all pass, under 40 s together | 12 of 12 pass | `make mutants`, 278b2f2 |
| Coverage of RTL lines and branches | 90% each | 99.4% and 98.9% | `signoff run --only coverage`, c06a230 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | `make mutants`, 278b2f2 |
| Cells (flow synthesis) | near 48,000, at most 96,000 | 47,365 at TABLE_WAYS = 5 | run 07, 9902789 |
| Placed setup WNS, func, SS, ideal clocks | no worse than -59 ps (5% of the period) | +21.0 ps, TNS 0 | run 07, 9902789 |
| Utilization of the area free of macros and keep-outs, start of placement | 50% | 50.0% | run 07, 9902789 |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps | run 07, 9902789 |
| SLVT share of instances | at most 35% | 7.2% after placement | run 07, 9902789 |
| Clock tree, flow constraints: setup at SS, hold at FF | closed | +0.4 ps and +5.1 ps, 803 hold buffers | run 07, 9902789 |
| Global route: overflow, then setup at SS and hold at FF after repair (flow constraints) | 0, closed | 0, -14.7 ps (TNS -114.3 ps) and +10.0 ps | run 07, 9902789 |
| Detailed route | no violation | not finished: 30,644 violations after the first pass (70 min), 6,603 after the second (112 min); run 08 at density 0.52 was slower | runs 07 and 08, 9902789 |
| Setup, hold at SS and FF in func, shift and mbist, routed | closed | not measured (not routed) | |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | not measured (not routed) | |
| Equivalence, RTL match, crossings, netlist structure, gate-level bench | pass | pass on the globally routed netlist (equiv 6/6, rtl 6/6, gatesim 24/24 with the configuration of 4a5405f; crossings 9/9, structure 7/7 with that of 1e215e2) | sign-off on the run 07 netlist (9902789) |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | pass on the globally routed netlist (16 chains, 11,811 of 11,811 flops) | scripts of 1e215e2 on the run 07 netlist (9902789) |
| DRC, LVS, antennas | clean | not run (not routed) | |

The sustained-throughput and placed-timing figures rest on the SRAMs'
abstract, typical-only models and are estimates to that extent.

## Open items

- Mutants: the two survivors of 30 change nothing that a port shows against
  a documented rule (a core-reset term that the same reset covers, and one
  age bit of the retire queue's oldest-entry choice); the reasons stand in
  `signoff/pending`.
- Detailed routing does not converge in reasonable time. In run 07 its
  first pass took 70 minutes and left 30,644 violations, and the second took
  112 minutes and left 6,603. The run was stopped in its third pass, so no
  routed database, GDS or SPEF exists, and the full sign-off in every mode,
  the IR maps, the hand-off views and the final-database checks have not
  been run. A placement at a target density of 0.52 (run 08) spread the cells
  but routed its first pass more slowly and lost 44 ps of setup at global
  routing, so the committed density stays. Both items stand in
  `signoff/pending`.
- After the repair on the global routes, setup with the flow constraints
  reads -14.7 ps at SS on the enable of a tag clock gate in the in-flight
  table (run 07).
- The `make signoff` target, the views and the own final-database checks
  have run only on development databases, not on a final one.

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
placed database. A run on a clean clone with an empty HOME and an empty build folder took
22 min 59 s on a55fd8f.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`,
and the flow stages `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route` and `make final` (to GDS), each redone only when
the content of its inputs changed. `make eco` repairs the routed database.
`make views` writes the hand-off views into `build/views/`.

The full sign-off, outside CI, is

    make signoff

It builds from a clean checkout to GDS, writes the views, runs
`signoff run signoff/katun_aoe.toml`, draws the IR maps (`make ir-maps`), and
runs the project's own checks: `make final-checks` (utilization, SLVT share,
bump map), `make netlist-checks` (scan shift through every chain, four-state
reset, MBIST with planted macro faults) and `make own-faults`, which runs
each own check on damaged inputs that it must fail on. It takes hours on
eight threads.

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
| `runs/` | run table, run records and the layout picture |
