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

![Routed layout, runs 17 and 18, releases 1.1 and 1.1.1](runs/katun_aoe_routed.png)

**Status: release 1.1.1 is signed off (SIGNOFF PASS, commit 342f340, run
18).** It is release 1.1's layout (commit 5b785fc, run 17) with Liberty
views whose output tables are the block's own timing at the pin, on the
extracted wires. Release 1.1's views leave out the wire between each
output's buffer and its pin (Katun-AOE Design Review, row DR-32), so the
chip should take release 1.1.1's. Release 1.0 stays signed off as commit
5f7f465 (run 15). Release 1.1 added 508 spare cells for metal-only fixes,
at least 10 ps of hold at FF inside the block, and flat timing of four
copies (`make flat-timing`).

In run 18, in a new clone beside the locked folder with an empty build
folder, `make signoff NUM_CORES=8` at 238822d (the flow and checks of
5b785fc) exited 0 after 3 h 53 min 51 s with SIGNOFF PASS, 29 checks
passed with the lock check, and every own check passed. Every database
equals run 17's byte for byte. In the same clone `make signoff` at 342f340
exited 0 after 41 min 33 s with the views written again, and
`signoff run signoff/katun_aoe.toml --release` at 342f340 ended SIGNOFF
PASS with 29 checks passed, the lock check among them
(`runs/18_clean_build.rst`).

**Release 1.2 is not signed off yet.** Its flow is on main: every
output's buffer on its pin with a 320 ps limit on the outputs, the spares'
and every cell's supply pins joined in placement with a check on them, a
core_clk tree designed from the floorplan (Katun-AOE Specification,
section 5.4), and an ECO route that frees only what the ECO changed. Its
clean build (run 21, commit 9ebad51, eight threads, an empty build folder
beside the locked folder) passed placement with 0 open supply pins and a
worst output slew of 43.6 ps at the pins, the tree and global routing with
no overflow and +1.7 ps of setup after the repair, and detailed routing
with 0 violations in 4,336 s. Its ECO stage then left the tag gates'
enable paths at -42.4 ps of setup at SS (row DR-40), so this build cannot
be signed off (`runs/21_release_candidate.rst`). The egress is still in
the east end rather than under its pins (row DR-34), and the tree's spread
is 75.3 ps against a goal of 60 ps. Until 1.2 is signed off, the chip
should take release 1.1.1.

Each release rebuilds from its commit: in a clean clone with the locked
folder beside it, `git checkout 342f340` (release 1.1.1), `5b785fc`
(release 1.1) or `5f7f465` (release 1.0), and `make signoff NUM_CORES=8`
with an empty build folder. Release 1.0 took 2 h 36 min in run 15, and its
flow, run again on this machine to the final stage at eight threads, gave
a final database equal byte for byte to run 15's (run 16a).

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

The table is release 1.1.1's, the release that is signed off. Release
1.2's build (run 21 at 9ebad51, run 22 at 813bad0) did not reach sign-off,
so its figures stand in its run records and the open items below, and its
misses in `signoff/pending`. Every figure below is from run 17 at commit 5b785fc
(`runs/17_release.rst`): the release run `signoff run
signoff/katun_aoe.toml --release` on its ECO database, and the project's
own checks in its `make signoff`. Run 18 rebuilt that database byte for
byte from an empty build folder, and its release run and own checks at
342f340 gave the same figures, except the view read-back, whose row names
run 18 (`runs/18_clean_build.rst`). Release 1.0's figures are in
`runs/15_release.rst`.

| Target | Specification | Measured in run 17, repeated by run 18 | Source (run 17 at 5b785fc; run 18 at 342f340) |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 1.0000 and 1.0000 | release run, bench |
| Bench runs | all pass | 16 of 16 items pass on the RTL, and the gate-level bench 24 of 24 on the synthesized and final netlists | release run, bench and gatesim |
| Coverage of RTL lines and branches | 90% each | 99.4% and 98.9% | release run, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 in control (one more proved equivalent) | release run, mutants |
| Cells | near 48,000, at most 96,000 | 47,355 synthesized; 54,098 placed in the ECO database, with 508 spares and 2,372 hold buffers | release run, size and placement |
| Utilization of the area free of macros and keep-outs | 50% at the start of placement | 50.0% at placement; 56.7% in the ECO database with taps (56.1% without) | `make final-checks` |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps; die_area goal passes | release run, goals |
| SLVT share of instances | at most 35% | 7.49% (4,050 of 54,098 instances) | `make final-checks` |
| Setup, worst, func and mbist (SS / TT / FF) | not negative | +14.3 / +212.8 / +272.8 ps | release run, slack |
| Setup, worst, shift (SS / TT / FF) | not negative | +279.4 / +469.3 / +576.0 ps | release run, slack |
| Hold, worst, every mode (SS / TT / FF) | not negative; 10 ps at FF inside the block (own) | +31.9 / +22.3 / +13.5 ps | release run, slack |
| Flat timing of four copies, inside the copies (own) | setup and hold at least 0 at SS and FF | setup +14.3 ps at SS (block +14.3 ps on the same path) and hold +13.5 ps at FF (block +13.5 ps), in func and shift, all four copies alike | `make flat-timing` |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | VDD 2.34% (16.35 mV), VSS 2.24% (15.65 mV); 1.87% and 1.79% at virus power | release run, ir; `make ir-maps` |
| Power, virus workload at 850 MHz | for IR | 52.9 mW, of which 32.5 mW in the macros | release run, power |
| Detailed route | no violation | 0 violations, 0 shorts, 0 opens, 523,835 um of wire | release run, routing |
| DRC, LVS | clean | DRC 3 of 3 items (258 rules of the deck); LVS 7 of 7 items, 0 shorts, 0 opens | release run, drc and lvs |
| Clock slew | 60 ps at TT | 47.7 ps | release run, clocks |
| Data slew | 0.32 ns | at most 0.318 ns at every cell pin, met at every corner; **missed at output pins**: with 5 fF, 11 outputs at SS and 3 at FF exceed 320 ps (scan_out[10] 426.8 ps at SS), open in 1.1.1 and fixed in 1.2's flow (row DR-33) | release run, electrical; output pins from run 18's Liberty view read-back |
| Port buffers | every port behind a buffer | every port buffered | release run, electrical |
| Equivalence, RTL match, crossings, structure | pass | equiv 6 of 6, rtl 6 of 6, crossings 9 of 9, structure 7 of 7 | release run |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | 16 chains, 11,811 of 11,811 flops on chains and 18 tied spare flops off them, 1,033 shift cycles matched; four-state reset passes; MBIST fails on both planted macro faults | `make netlist-checks` |
| Spare cells (own) | about 1% of the cells, in clusters clear of the macros | 508 cells in 35 clusters, 0.94% of the 54,108 instances with the macros; the spare view passes, every input tied and every supply pin on its net | `make views` (spare view) |
| Own checks fail on damaged inputs | every case caught | 27 of 27 cases caught (scan, reset, MBIST, SLVT, bump map, IR maps, views, activity, spares, flat timing), 7 controls pass on the good inputs | `make own-faults` |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode | written from the ECO database, with the bump map and the virus SAIF of its sign-off; run 18 at 342f340: every signal port read back at both corners, output slews included, 6,277 of 6,277 items pass (largest difference 1.18 ps); release 1.1's views, read back the same way, fail 755 items at the outputs | `make views views-readback views-activity` |

The throughput, timing, power and IR figures rest on the SRAMs' abstract,
typical-only models and are estimates to that extent. The IR maps of
run 17 at 1.25 times the virus power, from `make ir-maps`, are
`runs/katun_aoe_ir_VDD_run17.png` and `runs/katun_aoe_ir_VSS_run17.png`, on
one colour scale from 0 to 3% of the supply.

## Open items

Every check of the sign-off and release runs of runs 17 and 18 passed.
`signoff/pending` holds four rows of the project's own, with keys
without a colon: the output slews of release 1.1.1, the egress placement,
the clock spread and release 1.2's setup after run 21's ECO stage. The
following are open.

- With the specification's 5 fF at the pin, 11 outputs at SS and 3 at FF
  have a slew above the kit's 320 ps limit (scan_out[10] 426.8 ps at SS)
  in releases 1.1 and 1.1.1 (row DR-33). Release 1.2's flow places every
  output's buffer on its pin, buffers each chain end and limits the
  outputs to 320 ps, and the view read-back now fails any output above
  320 ps at SS or FF (on release 1.1.1's views it fails those 14 outputs).
  Run 21 gave at most 43.6 ps at the pins at placement and 46.7 ps at SS
  on its routed, extracted database before the ECO stage; the read-back of
  1.2's views needs the end of its ECO stage.
- The egress FIFO, the response builder and the host_clk registers stand
  in the east end, x = 274 to 324 um, not under the egress pins (row
  DR-34), so host_clk is not local to its pin either. A placement region
  under the pins cost 120 ps of setup at placement and left -29.9 ps
  after the tree's repair (run 20); it is a flow option, off.
- core_clk's designed tree spreads the flops over 75.3 ps at SS on the
  tree's global routes in run 21 (450.7 to 526.0 ps), against a goal of
  60 ps. Three designs were tried (run 20): 99.3, 63.5 and 56.7 ps on run
  18's placement, and the best is the release's. Its mean latency is about
  85 ps higher than release 1.1's tree. The extracted figure needs run 21's
  views.
- The balance step delays the stage-2 gate, so the s2_entry registers no
  longer launch ahead of the tag gates that they feed. That enable path is
  the worst setup path at global route (+1.7 ps after the repair) and,
  after the ECO stage's first route and swaps, -42.4 ps at SS (row DR-40),
  so run 21's database cannot be signed off. The balance step now puts
  the stage-2 gate's delay below the gate: at global route this gave +13.6
  ps of setup after the repair, against +1.7 ps, with s2_entry at 419.2 ps
  (run 22). Release 1.2 needs a new build from the tree stage with it,
  then its ECO stage and sign-off.
- The ECO route's new freeing rule routed run 18's second round in 3,484 s
  at four threads, freeing 5,092 nets and no unchanged clock net (20,654
  before); its time in a full ECO stage at eight threads comes with run 21.
- Flat timing drives each copy's clock ports from the constraints' own
  driving cell. The chip's tree sets the real slew at each copy's clock
  pin, and the block's tree splits right at that pin, so a slower slew
  there costs setup: one BUFx4 driving all four copies' clock pins (41 fF)
  read 8.3 ps less at SS on run 16's database (Integration Notes,
  section 11.1).
- Mutants: the one survivor of 30 (the egress FIFO's write ready with its
  core-reset term stuck at 1) shows at a port only when mbist_en is raised
  while a beat is in flight, which section 9 of the Interface and
  Programming Model forbids. The extra log read that it makes in the first
  cycle of a core reset then reaches m_axis_tdata through the data held in
  the log macros. No bench run can check that use, and the mutant is not
  equivalent at the ports, so no equivalence proof can exist. Under the
  interface's rules, 150 random runs of a side-by-side simulation outside
  the bench showed no port difference, which is not a proof. The reason
  stands in `signoff/pending`.
- The response builder keeps walking while a memory test runs, and the
  test port then owns the log macros' read port. A beat in flight when
  mbist_en rises therefore leaves with stale log data, its record is not
  freed until the next core reset, and its own log write is dropped. Only
  the interface's rule (Interface and Programming Model, section 9) keeps
  this from happening; the RTL does not stop it.

## Not checked

- Crosstalk. No check of the sign-off measures it and the specification
  sets no target for it, so it is no miss with a figure. The clock nets
  below the clock gates, the leaf nets and the balance step's delay nets
  carry no double-spacing rule, because the rule slowed the detailed
  router more than twofold (runs 09 and 10): in release 1.1.1 526 nets, and
  in run 21's routed database before the ECO 2,606 clock nets with
  66,865 um of wire, against 127 nets and 1,383 um that keep the rule.
  Coupling onto them is not bounded by spacing, and no analysis of it was
  made.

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
mode, placement, power grid, the supply pins of every instance, floorplan
and scan targets) and
`signoff run --early` on the placed database. A run on a clean clone with
an empty HOME, an empty build folder and the system PATH took 20 min 44 s
on 86b85e7, beside an ECO run, and exited 0; on 7ea465d, at the lowest
CPU priority beside a detailed route, it took 17 min 20 s and exited 0. On
0022749, in a clean clone beside the locked folder with an empty HOME and
environment, it took 9 min 6 s and exited 0, and on 342f340 the same way
10 min 59 s, beside a `make signoff`.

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
In run 17 the ECO stage took 8,037 s, and the steps of the target after it
39 min 12 s, with every flow stage up to date. In run 18 the whole target
took 3 h 53 min 51 s from an empty build folder at eight threads (route
3,363 s, ECO 7,295 s).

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
