# Katun-AOE

Katun-AOE is the atomic read-modify-write coalescing engine of one slice of a
DPU's hot-counter path. It takes one atomic event per core cycle on a 128-bit
AXI4-Stream, merges events that hit a pending update of the same context and
counter in a 40-entry in-flight table, applies each pending update to 2,048
64-bit counters in eight single-port SRAM banks with one read-modify-write,
and returns one response per event on a second 128-bit AXI4-Stream in the
host clock domain. The block is hardened flat in ASAP7 at 850 MHz with
OpenROAD-flow-scripts, about 49,000 cells and ten SRAM macros, in a 4.5:1
strip between the match-action pipeline (north) and the host DMA engine
(south).

![Routed layout of release 1.4, run 25c](runs/katun_aoe_routed_run25c.png)

**Status: the RTL on main, from commit 56db710, is not signed off. Its
layout, run 27, ended the flow's ECO stage with setup not closed (-4.2 ps
at SS), and it has not been signed off (see Open items). Release 1.4 (SIGNOFF PASS, commit e6a00fd, run 25c) stays signed
off for its RTL, commit 3fc9224.**

The RTL on main adds two closing rules to release 1.4's in-flight table
(Katun-AOE Specification, section 3.4). Every table entry takes one cycle
of the close port, and the response builder reads one log record a cycle,
so a close cycle or a builder cycle that goes unused is never made up.

- The pressure close: while nearly every event brings a new context, an
  allocation into a free way closes the first open entry early, so that an
  expired entry in a set that few events reach does not become overdue
  and stall S2 (release 1.4: down to 0.9525 events a cycle).
- The feed close: in a stream without gaps, while fewer than 12 closed
  entries wait for the builder, a free close cycle closes an entry at
  least 8 cycles old outside S2's set. Without it, streams that mix new
  contexts with returning ones kept their records in open entries, the
  builder ran dry between bursts of closes, and S2 then stalled on the
  retire credit (release 1.4 and run 26: down to 0.9473).

The hot run's seventeen patterns measure 0.9999 to 1.0000 events and
responses a cycle at 3, 4, 5 and 6 ways, and every other bench run passes
(`make ways` with all runs at 56db710;
`runs/26_pressure_close.rst`, `runs/27_feed_close.rst`). At 3 ways the
memory-test run fails in one case (see Open items).

Release 1.4 is release 1.2's RTL with three changes, laid out anew by
release 1.2's flow on the outline fixed at RTL freeze. The host may raise mbist_en under traffic,
and the block drains before the memory test takes the macros (Katun-AOE
Interface and Programming Model, section 9). A host reset of any width,
with host_clk slow or stopped, no longer loses the response of an event
accepted from the fourth core_clk edge after host_rst_n rises (section
8.2): only the core's copy of host_rst_n empties the egress FIFO, and the
host domain's reset only holds m_axis_tvalid low (Katun-AOE Specification,
section 2.3). One counter updated from many contexts in turn keeps one
event and one response a cycle: the retire queue holds 12 entries instead
of 8 (8 scheduled slots and 4 in order behind them), an age close leaves
the last place to S2, and a free close cycle takes the entry that expired
longest ago (sections 3.4, 3.5 and 3.7). The chip must keep one new rule
(Interface and Programming Model, section 8): whenever the core sees both
resets at once, both clocks run for 16 cycles before either is released.

In run 25c, `make signoff NUM_CORES=8`, started at commit 1a8fd9f on the
build folder of run 25, found synthesis to the global route up to date by
content (placement 51.9%, +18.3 ps at SS with ideal clocks), routed in
4,337 s with no violation and ran the ECO stage in 9,322 s, which left
+6.6 ps of setup at SS and +10.4 ps of hold at FF with no endpoint under
10 ps. The flow's inputs are the same at the release commit. `signoff run
signoff/katun_aoe.toml --record` on the ECO database ended SIGNOFF PASS
with 28 checks in 36 min 44 s, and its figures are commit e6a00fd, the
release commit. `make signoff` went on from the ECO stage to the views,
the sign-off run (SIGNOFF PASS with 29 checks, the lock and record checks
among them, on the bench of 785ec3e and the record of e6a00fd) and every
own check, and exited without an error after 5 h 16 min in all. `signoff
run signoff/katun_aoe.toml --release -j 6` at e6a00fd, beside it, ended
SIGNOFF PASS with 29 checks in 41 min 40 s. The three Murphi models pass
in `make model` (at c4f16fe, the same models), outside CI and sign-off.

The memory-test change was first made as ECO 1, a metal-only change on
release 1.2's spares (release 1.3 candidate, run 24, not signed off: 174
nets rerouted against the plan's 42). The new layout does not need it. Its
scripts, patches and sign-off configuration stay in `eco/eco1/` and
`signoff/katun_aoe_eco1.toml`, outside `make signoff` and CI, and they run
at commit e32575a (`runs/24_eco1.rst`).

Release 1.2 (commit c1aa178, run 23, `runs/23_release.rst`), release
1.1.1 (commit 342f340, run 18) and release 1.0 (commit 5f7f465, run 15)
stay signed off for their RTL. Release 1.1 (commit 5b785fc, run 17) has
the same layout as 1.1.1, but its Liberty views leave out the wire between
each output's buffer and its pin (row DR-32). Each release rebuilds from
its commit: in a clean clone with the locked folder beside it, `git
checkout` the commit and `make signoff NUM_CORES=8` with an empty build
folder. Release 1.2's flow took 3 h 54 min to the ECO stage in run 23, and
release 1.0's flow, run again on this machine to the final stage at eight
threads, gave a final database equal byte for byte to run 15's (run 16a).

## RTL freeze

The RTL was frozen at commit e8f9461, and release 1.2 is built from it.
The outline that 50% utilization of the area free of macros and keep-outs
gives for the frozen netlist at 4.5:1 is 329.022 x 72.900 um
(23,985.7 um2), with six bumps (three VDD, three VSS), as section 5.1 of
the Katun-AOE Specification derives it. The outline is a locked limit
(die_area_um2), and `flow/floorplan.py` takes it as a fixed input. The RTL
changed after freeze for the memory-test request and for two defects, each
with its reason in its commit, and release 1.4 is built from commit
3fc9224's RTL. It takes 51.9% of the free area on the same outline (run
25c), inside the floorplan check's 50 +/- 2%.

## Targets and results

The table below is release 1.4's, and it stays the block's signed-off
record until a layout of the RTL on main is signed off. On the RTL of main
the bench's throughput figure is 0.9999 (the hot run's lowest pattern),
and every run passes at 5 ways (`make function JOBS=6` at a07ac35, the
same behaviour as 56db710). Flow synthesis gives 49,074 cells, and the
cells take 51.8% of the free area at the start of placement (run 27).
Run 27, the latest layout (56db710), has no sign-off figures: its ECO
stage ended at -4.2 ps of setup at SS and +12.3 ps of hold at FF in the
flow's own timing, with 519,610 um of routed wire before the ECO and no
route violation, so every row below that comes from the layout is open
for the RTL on main (`runs/27_feed_close.rst`, runs.csv rows 27_place to
27_eco, `runs/katun_aoe_routed_run27.png`).

Every figure is from run 25c
(`runs/25_repairs.rst`): the sign-off run `signoff run
signoff/katun_aoe.toml --record` on its ECO database, whose figures are
commit e6a00fd, and the project's own checks in its `make signoff`.
Release 1.2's figures are in `runs/23_release.rst`, and the run record
compares the two.

| Target | Specification | Measured in run 25c | Source |
|---|---|---|---|
| Throughput, lowest of the sustained bench runs | 0.999 events and responses per cycle | 0.9999 and 0.9999 (hot run, random opcodes from contexts 0 to 7; the other three one-counter patterns and the workload 1.0000) | sign-off, bench and goals |
| Bench runs | all pass | 16 of 16 items pass on the RTL, the host-reset cases of Interface section 8.2 among them, and the gate-level bench 24 of 24 on the synthesized and final netlists | sign-off, bench and gatesim |
| Coverage of RTL lines and branches | 90% each | 99.7% (713 of 715) and 99.3% (294 of 296) | sign-off, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 in control | sign-off, mutants |
| Cells | near 48,000, at most 96,000 | 49,407 synthesized; 56,690 placed in the ECO database, with 508 spares and 3,831 hold buffers | sign-off, size and placement; `scripts/hold_buffer_kinds.tcl` |
| Utilization of the area free of macros and keep-outs | 50% at the start of placement | 51.9% at placement (floorplan check's band 50 +/- 2%); 59.2% in the ECO database with taps (58.5% without) | `make final-checks` |
| Outline | 4.5:1, long axis east-west | 329.022 x 72.900 um (23,985.7 um2), six bumps; die_area goal passes | sign-off, goals |
| SLVT share of instances | at most 35% | 6.73% (3,817 of 56,690 instances) | `make final-checks` |
| Setup, worst, func and mbist (SS / TT / FF) | not negative | +11.5 / +178.6 / +255.1 ps | sign-off, slack |
| Setup, worst, shift (SS / TT / FF) | not negative | +234.0 / +448.1 / +546.4 ps | sign-off, slack |
| Hold, worst, every mode (SS / TT / FF) | not negative; 10 ps at FF inside the block (own) | +29.4 / +17.1 / +10.4 ps | sign-off, slack |
| Flat timing of four copies, inside the copies (own) | setup and hold at least 0 at SS and FF | func: setup +11.5 ps at SS, hold +10.4 ps at FF; shift: setup +587.9 ps at SS, hold +10.4 ps at FF; equal to the block or above it | `make flat-timing` |
| Static IR drop per rail at 1.25 x virus power | at most 3% (2.4% at virus power) | VDD 2.66% (18.59 mV), VSS 2.80% (19.62 mV); 2.12% (14.9 mV) and 2.24% (15.7 mV) at virus power | sign-off, ir; `make ir-maps` |
| Power, virus workload at 850 MHz | for IR | 54.4 mW, of which 32.4 mW in the macros | sign-off, power |
| Detailed route | no violation | 0 violations, 0 shorts, 0 opens, 539,676 um of wire | sign-off, routing |
| DRC, LVS | clean | DRC 3 of 3 items (258 rules of the deck); LVS 7 of 7 items | sign-off, drc and lvs |
| Clock slew | 60 ps at TT | 45.5 ps | sign-off, clocks |
| core_clk spread of the registers (goal of the release) | 60 ps at SS, s2_entry left out | **missed**: 70.7 ps (415.2 to 485.9 ps); release 1.2: 74.4 ps | `make views-clocks` |
| Data slew | 0.32 ns | at most 0.3147 ns at every cell pin at every corner; at the output pins with 5 fF at most 42.2 ps at SS (m_axis_tdata[98]) and 20.1 ps at FF, none above 320 ps | sign-off, electrical; `make views-readback` |
| Port buffers | every port behind a buffer, outputs on their pins | every port buffered; every output's buffer on its pin and a BUFx4 at each chain end | sign-off, electrical; flow |
| Equivalence, RTL match, crossings, structure | pass | equiv 6 of 6, rtl 6 of 6, crossings 9 of 9, structure 7 of 7 | sign-off |
| Scan shift, four-state reset, MBIST with planted faults (own) | pass | 16 chains, 12,189 of 12,189 flops on chains and 18 tied spare flops off them, 1,059 shift cycles matched; four-state reset passes; MBIST fails on both planted macro faults | `make netlist-checks` |
| Spare cells (own) | about 1% of the cells, in clusters clear of the macros | 508 cells in 35 clusters, 0.90% of 56,700 cells; the spare view passes | `make views` (spare view) |
| Own checks fail on damaged inputs | every case caught | 29 of 29 cases caught, 8 controls pass on the good inputs | `make own-faults` |
| Hand-off views | GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode | written from the ECO database with the bump map, the virus SAIF and the spare list; every signal port read back at both corners, output slews included: 8,057 of 8,057 items pass | `make views views-readback views-activity` |

The throughput, timing, power and IR figures rest on the SRAMs' abstract,
typical-only models and are estimates to that extent. The IR maps of
run 25c at 1.25 times the virus power, from `make ir-maps`, are
`runs/katun_aoe_ir_VDD_run25c.png` and `runs/katun_aoe_ir_VSS_run25c.png`, on
one colour scale from 0 to 3% of the supply.

## Open items

Every check of release 1.4's sign-off and release runs (run 25c) passed.
`signoff/pending` holds eight rows of the project's own, with keys without
a colon: the layout of the RTL on main, the record walk's lost cycle, the
memory-test run at 3 ways, the egress placement, the clock spread, the hold
buffers and setup against release 1.1, the port-slack script and the egress
race that no bench case reaches. The following are open.

- The RTL on main (pressure close and feed close, from 56db710) has no
  signed-off layout. Run 27, `make signoff NUM_CORES=8 JOBS=6` from
  synthesis at 56db710, placed at 51.8% of the free area with -28.7 ps of
  setup at SS and ideal clocks (worst at the combiner's tail register,
  from S2's set register), left -22.8 ps after the tree's repair and
  +10.4 ps of setup and +10.0 ps of hold after the global route's repair,
  with no overflow. The detailed route ended with no violation in 3,497 s
  (519,610 um). The ECO stage ended with -4.2 ps of setup at SS and
  +12.3 ps of hold at FF in the flow's own timing: three crossings from
  test_mode to m_axis_tdata registers under their 1 ns maximum delay
  (-4.2 to -3.2 ps), a core path from s2_entry[3] to the combiner's slot
  (-1.5 ps), and one clock leaf of one load at 74.3 ps
  (`runs/27_feed_close.rst`). Its first route stopped three times on pins
  without access (6,205 s), its second took 2,617 s. The layout needs
  another scripted repair of these paths before its sign-off; the views,
  sign-off run and own checks have not run on it. Two earlier starts were stopped: at
  f098f7e by the floorplan check (52.2%), and at a07ac35 after the global
  route (-71.4 ps after its repair). The flow's ECO stage now puts
  repeaters on long nets with few loads (75e1244), for the scan-input slew
  that failed run 26's sign-off (0.398 ns against 0.32 ns on a 172 um net
  from scan_in[15]'s port buffer).
- The pressure close closes an entry that has not expired, the open entry
  in the lowest set and way, whenever S2 allocates into a free way under
  pressure with nothing expired. In a stream of new tags, entries in low
  sets therefore live shorter, and a tag that comes back in a stream where
  fewer than one event in nine finds its tag can lose merges. The
  thresholds (64 of 127, eight down per hit, reopened tag or gap) were
  chosen with the cycle model `model/close_port.py` and the bench, not
  proven.
- The feed close's levels (a backlog below 12, a stream count of 16 of 31,
  an age of 8 cycles) were chosen from bench runs and a scratch sweep of
  161 traffic cases at two seeds and 3 to 6 ways (lowest 0.9995), not
  proven. It closes entries at least 8 cycles old that a context could
  still have come back to, so merges of contexts that return after 8 to 32
  cycles are lost while the builder runs short. The cycle model leaves it
  out, and the Murphi pipeline model's age close, which may take any open
  entry in any cycle, covers it only as one of its closes.
- The response builder still loses one cycle when the last record of the
  only queued entry is read in the cycle in which the next entry arrives.
  A walk that goes straight on made flow synthesis 64 um2 larger and the
  cells 52.2% of the free area, over the floorplan check's band, and with
  the feed close the mixed patterns measure the same with and without it.
- At 3 ways the memory-test run fails in its case mbist_cancel, which
  offers 64 virus beats with the host stalled and waits until all are
  taken. A three-way table with the feed close takes 61 before
  s_axis_tready falls, so the case runs into the watchdog. Every other run
  passes at 3 to 6 ways, and the memory-test run at 4 to 6. No limit of
  the specification sets how many beats are taken while the host stalls.

- The egress FIFO, the response builder and the host_clk registers stand
  in the east end, not under the egress pins (row DR-34), so host_clk is
  not local to its pin either. In run 25c's ECO database the egress
  FIFO's cells lie at x = 269 to 326 um and the host_clk registers at
  x = 275 to 321 um (a query of the database outside the flow). A
  placement region under the pins cost 120 ps of setup at placement and
  left -29.9 ps after the tree's repair (run 20); it is a flow option,
  off.
- core_clk's designed tree spreads the flops over 70.7 ps at SS on the
  extracted routes of run 25c (415.2 to 485.9 ps, s2_entry left out),
  against a goal of 60 ps, 74.4 ps in release 1.2 and 91.7 ps in release
  1.1. Three designs were tried (run 20): 99.3, 63.5 and 56.7 ps on run
  18's placement, and the best is the release's. Its mean latency,
  441.4 ps, is 66.4 ps above release 1.1's tree (375.0 ps).
- The release's hold buffers and setup are not better than release 1.1's,
  as the tree's goal asked: 3,831 hold buffers against 3,807 (scan 2,533
  against 2,596, macro 48 against 16, other 1,250 against 1,195, counted
  by `scripts/hold_buffer_kinds.tcl`), and setup +11.5 ps at SS against
  +14.3 ps. The tree's and the global route's repairs used 1,352 and the
  ECO stage's second round added 2,479. The cause was not analysed.
- The sign-off's clock skew figure is 153.8 ps at SS. It equals the span
  from the s2_entry registers (332.0 ps), which the specification clocks
  early on purpose, to the latest register (485.9 ps), so it appears to
  count them; the sign-off sets no bar on it. The s2_entry registers
  arrive 108.9 ps before the mean of the other registers, against 58 ps in
  release 1.2.
- The ECO stage's two routes took 5,344 s (two stops on pins without
  access) and 3,175 s in run 25c, and freed no clock net that the stage
  did not change (5 split leaves in round 1, none in round 2).
- Flat timing drives each copy's clock ports from the constraints' own
  driving cell. The chip's tree sets the real slew at each copy's clock
  pin, and the block's tree splits right at that pin, so a slower slew
  there costs setup: one BUFx4 driving all four copies' clock pins (41 fF)
  read 8.3 ps less at SS on run 16's database (Integration Notes,
  section 11.1).
- Mutants: release 1.4's one survivor of 30, which the RTL on main keeps,
  is the egress FIFO's write ready with its core-reset term stuck at 1. It makes one extra log read in the first
  cycle of a core reset, which the sign-off's proof counts at the log
  macro's read enable. Side-by-side simulations outside the bench showed no
  port difference (the reason stands in `signoff/pending`); this is not a
  proof.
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
- `make port-slack` stops on run 25c's timing tables ("m_axis_tready: no
  hold path of func FF starts or ends at it"), because the tables keep
  only the worst path of each endpoint. The Integration Notes take the
  other ports' slack from the same tables and keep run 23's hold figure
  at m_axis_tready, and say so.

## Not checked

- Crosstalk. No check of the sign-off measures it and the specification
  sets no target for it, so it is no miss with a figure. The clock nets
  below the clock gates, the leaf nets and the balance step's delay nets
  carry no double-spacing rule, because the rule slowed the detailed
  router more than twofold (runs 09 and 10): in release 1.4's ECO
  database (run 25c, a query outside the flow) 2,714 clock nets with
  68,984 um of wire, against 127 nets and 1,518 um that keep the rule.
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
side, the hot run at 3, 4, 5 and 6 table ways (`make ways`, which builds
the bench with a copy of the top level whose TABLE_WAYS default is
changed; `RUNS="..." make ways` runs other runs too) and the flow through
placement with its checks (constraints in every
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
At cea4478 (the release's RTL, bench and flow), the same way at normal
priority beside a detailed route, it took 19 min 22 s, and every step
passed (its exit code was not kept). At c77f0b3, the release's
documents, the same way with nothing beside it, it took 16 min 47 s and
exited 0. At 9c4b7db, the first commit whose `make test` includes `make
ways`, the same way at nice 10 beside run 26's detailed route, it took
15 min 31 s and exited 0, and at 067842a, the same way at normal priority
beside run 26's sign-off runs, 18 min 53 s with exit 0. At c05510d, the
feed close's RTL, the same way at nice 10 beside run 27's detailed route,
it took 18 min 0 s and exited 0, and at 6b35945, with the feed-close
probes in the bench, beside run 27's ECO stage, 16 min 20 s with exit 0,
and at 835af8e, beside run 27's views, 16 min 43 s with exit 0.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`,
`python3 model/close_port.py` (the cycle model of the table's close port),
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
53 min 37 s. In run 25c `make signoff` resumed from the global route and
took 5 h 16 min (route 4,337 s, ECO 9,322 s).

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
