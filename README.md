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

![Routed layout of release 1.2, run 23](runs/katun_aoe_routed_run23.png)

**Status: the RTL has changed since release 1.2, and its new layout,
release 1.4, is not built or signed off yet. Release 1.2 stays the
signed-off hand-off.** The RTL carries three changes. The host may raise
mbist_en under traffic, and the block drains before the memory test takes
the macros (Katun-AOE Interface and Programming Model, section 9). A host
reset of any width, with host_clk slow or stopped, no longer loses the
response of an event accepted from the fourth core_clk edge after
host_rst_n rises (section 8.2): only the core's copy of host_rst_n empties
the egress FIFO, and the host domain's reset only holds m_axis_tvalid low
(Katun-AOE Specification, section 2.3). One counter updated from many
contexts in turn keeps one event and one response a cycle: the retire
queue holds 12 entries instead of 8 (8 scheduled slots and 4 in order
behind them), an age close leaves the last place to S2, and a free close
cycle takes the entry that expired longest ago (sections 3.4, 3.5 and
3.7). On this RTL (commit 3fc9224) the bench passes 16 of 16 items with
the new host-reset cases and one-counter patterns, and the three Murphi
models pass (`runs/25_repairs.rst`). Release 1.2's flow, unchanged, was
run on it from an empty build folder (run 25c): the cells take 51.9% of
the free area, and setup at SS is +6.6 ps after the global route's repair,
with hold at +10.0 ps. The detailed route, the ECO stage, `make signoff`
and the `--release` run were not finished; `make signoff NUM_CORES=8` on a
clean checkout builds and checks the release.

The memory-test change was first made as ECO 1, a metal-only change on
release 1.2's spares (release 1.3 candidate, run 24, not signed off: 174
nets rerouted against the plan's 42). The new layout does not need it. Its
scripts, patches and sign-off configuration stay in `eco/eco1/` and
`signoff/katun_aoe_eco1.toml`, outside `make signoff` and CI, and they run
at commit e32575a (`runs/24_eco1.rst`).

**Status: release 1.2 is signed off (SIGNOFF PASS, commit c1aa178, run
23).** Every output's buffer stands on its pin and each scan chain end has
a buffer of its own there, so every output meets the kit's 320 ps slew
limit at the pin with 5 fF, at SS and FF, in the read-back of the
release's own views (row DR-33). The supply pins of every cell, the spares
among them, are joined at placement and checked there. core_clk runs on a
tree designed from the floorplan (Katun-AOE Specification, section 5.4),
and the ECO stage frees only the nets that it changed and the signal nets
over its new pins. The RTL, the outline and the bump plan are release
1.1.1's. Two goals of the release are missed and listed below: the egress
stands in the east end, not under its pins (row DR-34), and the core_clk
registers spread over 74.4 ps at SS against a goal of 60 ps.

In run 23, in a new clone beside the locked folder with an empty build
folder, `make eco NUM_CORES=8` built the release's database from
synthesis in 3 h 54 min (detailed route 3,643 s, ECO stage 9,022 s) with
the flow of commit 18de396. `signoff run signoff/katun_aoe.toml --record`
on it ended SIGNOFF PASS with 28 checks, and its figures are commit
c1aa178. At c1aa178 in the same clone, `make signoff NUM_CORES=8` found
every stage up to date by content and exited 0 after 53 min 37 s with
SIGNOFF PASS (29 checks with the lock check) and every own check passed,
and `signoff run signoff/katun_aoe.toml --release` ended SIGNOFF PASS with
29 checks passed, the lock and record checks among them
(`runs/23_release.rst`).

Release 1.1.1 (commit 342f340, run 18) and release 1.0
(commit 5f7f465, run 15) stay signed off. Release 1.1 (commit 5b785fc, run 17) has the same
layout as 1.1.1, but its Liberty views leave out the wire between each
output's buffer and its pin (row DR-32).

Each release rebuilds from its commit: in a clean clone with the locked
folder beside it, `git checkout c1aa178` (release 1.2), `342f340`
(release 1.1.1), `5b785fc` (release 1.1) or `5f7f465` (release 1.0), and
`make signoff NUM_CORES=8` with an empty build folder. Release 1.2's
flow, from synthesis to the ECO stage, took 3 h 54 min in run 23, and
release 1.1.1's whole target 3 h 54 min in run 18. Release 1.0 took 2 h 36
min in run 15, and its flow, run again on this machine to the final stage
at eight threads, gave a final database equal byte for byte to run 15's
(run 16a).

## RTL freeze

The RTL was frozen at commit e8f9461, and release 1.2 is built from it.
The outline that 50% utilization of the area free of macros and keep-outs
gives for the frozen netlist at 4.5:1 is 329.022 x 72.900 um
(23,985.7 um2), with six bumps (three VDD, three VSS), as section 5.1 of
the Katun-AOE Specification derives it. The outline is a locked limit
(die_area_um2), and `flow/floorplan.py` takes it as a fixed input. The RTL
changed after freeze for the memory-test request and for two defects, each
with its reason in its commit. The changed RTL takes 51.9% of the free area
on the same outline (run 25), inside the floorplan check's 50 +/- 2%.

## Targets and results

The table is release 1.2's. Every figure is from run 23 at commit c1aa178
(`runs/23_release.rst`): its release run `signoff run
signoff/katun_aoe.toml --release` on the ECO database, and the project's own
checks in its `make signoff`. Release 1.1.1's figures are in
`runs/18_clean_build.rst` and `runs/17_release.rst`, and the run record
compares the two.

| Target | Specification | Measured in run 23 | Source |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 1.0000 and 1.0000 | release run, bench |
| Bench runs | all pass | 16 of 16 items pass on the RTL, and the gate-level bench 24 of 24 on the synthesized and final netlists | release run, bench and gatesim |
| Coverage of RTL lines and branches | 90% each | 99.4% and 98.9% | release run, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 in control (one more proved equivalent) | release run, mutants |
| Cells | near 48,000, at most 96,000 | 47,355 synthesized; 54,734 placed in the ECO database, with 508 spares and 3,897 hold buffers | release run, size and placement |
| Utilization of the area free of macros and keep-outs | 50% at the start of placement | 50.0% at placement; 57.3% in the ECO database with taps (56.7% without) | `make final-checks` |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps; die_area goal passes | release run, goals |
| SLVT share of instances | at most 35% | 8.00% (4,379 of 54,734 instances) | `make final-checks` |
| Setup, worst, func and mbist (SS / TT / FF) | not negative | +14.1 / +249.8 / +294.3 ps | release run, slack |
| Setup, worst, shift (SS / TT / FF) | not negative | +261.3 / +454.1 / +563.1 ps | release run, slack |
| Hold, worst, every mode (SS / TT / FF) | not negative; 10 ps at FF inside the block (own) | +34.9 / +24.1 / +14.0 ps | release run, slack |
| Flat timing of four copies, inside the copies (own) | setup and hold at least 0 at SS and FF | func: setup +14.1 ps at SS, hold +14.0 ps at FF; shift: setup +633.6 ps at SS, hold +14.0 ps at FF; equal to the block | `make flat-timing` |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | VDD 2.43% (16.98 mV), VSS 2.68% (18.76 mV); 1.94% and 2.14% at virus power | release run, ir; `make ir-maps` |
| Power, virus workload at 850 MHz | for IR | 53.9 mW, of which 32.4 mW in the macros | release run, power |
| Detailed route | no violation | 0 violations, 0 shorts, 0 opens, 524,357 um of wire | release run, routing |
| DRC, LVS | clean | DRC 3 of 3 items (258 rules of the deck); LVS 7 of 7 items, 0 shorts, 0 opens | release run, drc and lvs |
| Clock slew | 60 ps at TT | 48.8 ps | release run, clocks |
| core_clk spread of the registers (goal of the release) | 60 ps at SS, s2_entry left out | **missed**: 74.4 ps (429.2 to 503.6 ps); release 1.1: 91.7 ps | `make views-clocks` |
| Data slew | 0.32 ns | at most 0.3145 ns at every cell pin at every corner; at the output pins with 5 fF at most 43.2 ps at SS (m_axis_tdata[64]) and 20.1 ps at FF, none above 320 ps (release 1.1.1: 426.8 ps) | release run, electrical; `make views-readback` |
| Port buffers | every port behind a buffer, outputs on their pins | every port buffered; every output's buffer on its pin and a BUFx4 at each chain end | release run, electrical; flow |
| Equivalence, RTL match, crossings, structure | pass | equiv 6 of 6, rtl 6 of 6, crossings 9 of 9, structure 7 of 7 | release run |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | 16 chains, 11,811 of 11,811 flops on chains and 18 tied spare flops off them, 1,033 shift cycles matched; four-state reset passes; MBIST fails on both planted macro faults | `make netlist-checks` |
| Spare cells (own) | about 1% of the cells, in clusters clear of the macros | 508 cells in 35 clusters, 0.93% of 54,744 cells; the spare view passes, every supply pin joined at placement (0 open) | `make views` (spare view), placement checks |
| Own checks fail on damaged inputs | every case caught | 29 of 29 cases caught, 8 controls pass on the good inputs | `make own-faults` |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode | written from the ECO database with the bump map, the virus SAIF and the spare list; every signal port read back at both corners, output slews included: 8,057 of 8,057 items pass | `make views views-readback views-activity` |

The throughput, timing, power and IR figures rest on the SRAMs' abstract,
typical-only models and are estimates to that extent. The IR maps of
run 23 at 1.25 times the virus power, from `make ir-maps`, are
`runs/katun_aoe_ir_VDD_run23.png` and `runs/katun_aoe_ir_VSS_run23.png`, on
one colour scale from 0 to 3% of the supply.

### Changed RTL, not laid out to the end

The figures below are of the RTL at commit 3fc9224, from run 25c (`make
eco NUM_CORES=8` from an empty build folder, stopped in the detailed route
at 3fc9224) and from `make function` and `make model` on the same RTL
(`runs/25_repairs.rst`). Every other target of the table above is open for
this RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 0.9999 and 0.9999 (hot run, random opcodes from contexts 0 to 7) | `make function`, bench |
| Responses owed after a short host reset (cases a, b, c) | every one delivered | 0 lost in 13 cases (before the repair: up to 15) | `make function`, bench |
| Bench, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | 16 of 16; 99.4% and 99.0%; 29 of 30 and 20 of 20 | `make function` |
| Protocol models | pass | three pass; egress reset 9,904,216 states (at c4f16fe, same models) | `make model` |
| Utilization at the start of placement | 50% (outline fixed at RTL freeze) | 51.9%, 49,288 cells placed | run 25c, floorplan check |
| Setup at SS, func, with ideal clocks / after the tree / after the global route | not negative | +18.3 / +8.3 / +6.6 ps | run 25c, KATUN lines |
| Hold at FF after the global route's repair | 10 ps (own) | +10.0 ps | run 25c |
| Route, ECO, sign-off, IR, DRC, LVS, views | as above | **not run** | |

![Placed layout, run 25c](runs/katun_aoe_placed_run25c.png)

## Open items

Every check of release 1.2's sign-off and release runs (run 23) passed.
`signoff/pending` holds five rows of the project's own, with keys
without a colon: release 1.2's egress placement, clock spread, and hold
buffers and setup against release 1.1, and for the changed RTL the retire
queue's places and the unfinished layout. The following are open.

- The egress FIFO, the response builder and the host_clk registers stand
  in the east end, x = 274 to 327 um, not under the egress pins (row
  DR-34), so host_clk is not local to its pin either. A placement region
  under the pins cost 120 ps of setup at placement and left -29.9 ps
  after the tree's repair (run 20); it is a flow option, off.
- core_clk's designed tree spreads the flops over 74.4 ps at SS on the
  extracted routes of run 23 (429.2 to 503.6 ps, s2_entry left out),
  against a goal of 60 ps and 91.7 ps in release 1.1. Three designs were
  tried (run 20): 99.3, 63.5 and 56.7 ps on run 18's placement, and the
  best is the release's. Its mean latency, 463.7 ps, is 88.7 ps above
  release 1.1's tree (375.0 ps).
- The release's hold buffers and setup are not better than release 1.1's,
  as the tree's goal asked: 3,897 hold buffers against 3,807 (scan 2,559
  against 2,596, macro 114 against 16, other 1,224 against 1,195, counted
  by `scripts/hold_buffer_kinds.tcl`), and setup +14.1 ps at SS against
  +14.3 ps. The tree's own repair used 1,243 (1,197) and the global-route
  repair 60 (148); the ECO stage's second round added 2,528 (2,372), most
  of the difference and all of the macro rise. Its cause was not analysed.
- The sign-off's clock skew figure is 97.8 ps at SS. It equals the span
  from the three s2_entry registers (405.9 ps), which the specification
  clocks early on purpose, to the latest register (503.6 ps), so it
  appears to count them; the sign-off sets no bar on it.
- The ECO stage's two routes took 3,455 s and 5,089 s in run 23, each with
  one stop on a pin without access, and freed no clock net that the stage
  did not change (5 split leaves in round 1, none in round 2).
- Flat timing drives each copy's clock ports from the constraints' own
  driving cell. The chip's tree sets the real slew at each copy's clock
  pin, and the block's tree splits right at that pin, so a slower slew
  there costs setup: one BUFx4 driving all four copies' clock pins (41 fF)
  read 8.3 ps less at SS on run 16's database (Integration Notes,
  section 11.1).
- Mutants: the one survivor of 30 is the egress FIFO's write ready with
  its core-reset term stuck at 1. It makes one extra log read in the first
  cycle of a core reset, which the sign-off's proof counts at the log
  macro's read enable. Side-by-side simulations outside the bench showed no
  port difference (the reason stands in `signoff/pending`); this is not a
  proof.
- Release 1.4 is not laid out or signed off. Run 25 started `make eco` on
  the changed RTL; `make signoff` from an empty build folder and the
  `--release` run are still to be made, and every figure of the table
  above is release 1.2's.
- The retire queue has 12 entries, one place short of the bound that the
  specification derives for the worst run of expiries (section 3.7),
  because the fixed outline has no area for a 13th at the utilization
  target. The bench's one-counter patterns measure 0.9999 to 1.0000.
- Timing of the changed RTL is not closed. In run 25c the stages up to
  the global route end as release 1.2's did: +18.3 ps at SS with ideal
  clocks at placement, +8.3 ps after the tree's repair and +6.6 ps after
  the global route's (run 21: +20.3, +11.1 and +1.7 ps), with hold at
  +10.0 ps. The detailed route, the ECO stage and the sign-off remain.
  A scheduler of 12 slots instead of 8 slots and 4 in-order places left
  -45.6 ps after the global route (run 25b, `runs/25_repairs.rst`).
- The new egress handshake relies on one rule of the Interface and
  Programming Model, section 8: whenever the core sees both resets at once,
  both clocks run for 16 cycles before either is released. A core reset
  that overlaps a host reset with host_clk stopped can otherwise leave the
  handshake waiting. The egress reset model assumes the rule. The bench
  reaches the branch that keeps an unanswered request open through a single
  reset (case second_pulse_50ns of the host_reset run), but no case has the
  host's answer in flight at that moment; only the model checks that race.
- mbist_en must still stay high until mbist_done or a core reset (row
  DR-43).

## Not checked

- Crosstalk. No check of the sign-off measures it and the specification
  sets no target for it, so it is no miss with a figure. The clock nets
  below the clock gates, the leaf nets and the balance step's delay nets
  carry no double-spacing rule, because the rule slowed the detailed
  router more than twofold (runs 09 and 10): in release 1.1.1 526 nets, and
  in release 1.2's ECO database (run 23) 2,608 clock nets with 66,923 um
  of wire, against 127 nets and 1,391 um that keep the rule.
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
10 min 59 s, beside a `make signoff`, and on b9cba5d the same way
9 min 22 s, beside the ECO stage of run 23. At 828d993, in a clean clone with an
empty HOME and environment and no locked folder beside it, at the CPU
priority nice 10 beside a detailed route, it took 20 min 6 s and passed.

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

ECO 1's targets (`make eco1-src`, `eco1-synth`, `eco1`, `signoff-eco1` and
its own checks) are defined in `eco/eco1/eco1.mk`, which the Makefile no
longer includes. They run at commit e32575a.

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
3,363 s, ECO 7,295 s). In run 23 `make eco` took 3 h 54 min from an empty
build folder (route 3,643 s, ECO 9,022 s) and `make signoff` after it
53 min 37 s.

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
