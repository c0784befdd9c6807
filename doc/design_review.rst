.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan, with fixes and tests
.. ----------------------------------------------------------------------------

=======================
Katun-AOE Design Review
=======================

1 Faults and fixes
==================

Before design work started, the block's plan was checked by working concrete
cases through it. Each fault below was shown with a failing case, and the
specification was changed for each. Rows DR-1 to DR-8 come from the first
review, and rows DR-9 to DR-13 from a second review of the corrected plan.
Rows DR-14 to DR-17 were found later, while the RTL and the flow were
written, rows DR-18 to DR-23 by reading the first routed design (run 10),
row DR-24 by reading the first converged route (run 12), rows DR-25
and DR-26 by reading the ECO stage's results on that route (run 13), and
rows DR-27 to DR-31 by reading release 1.0 (run 15) as a hand-off for
tapeout, with their fixes in release 1.1 (run 17), and rows DR-32 and DR-33
by reading every port of release 1.1's views against the block, and rows
DR-34 to DR-40 by reading release 1.1.1 as a hand-off and from the work on
release 1.2, and rows DR-41 and DR-42 from a sign-off run on the ECO
database of release 1.2's first candidate (run 21). Rows DR-43 to DR-49
come from the review of ECO 1 (release 1.3), made before its patch was
final, by working cases through the requirements, the revised Katun-AOE
Interface and Programming Model section 9 and the ECO's plan, with a
directed simulation of the patched RTL and a SAT proof of the planned gates
against it. The
table gives the failing case, its severity, the fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 32 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One context adds to one counter every cycle. When the entry reaches
       its 32-cycle age while S2 hits it or S3 writes it, retiring it loses
       the S2 event, and waiting for an idle cycle never ends, so the log
       fills and ingress drops to about 0.92 events per cycle.
     - serious
     - Closing is decided in S2. A closed entry takes no hit, the next event
       of its tag allocates a new way, and the entry retires after its
       pending S3 write. Victims and the barrier close the same way.
     - hot run. The pipeline model checks closing against a hit in S2 and
       a write in S3, with an age close in any cycle, but not the close
       register or the overdue rule of the RTL.
   * - DR-2
     - Many contexts add to one counter, or one context alternates add and
       XOR on it. Each event retires alone and waits for the previous
       write-back at E + 4, so one update issues every five cycles and
       ingress runs at 0.2 events per cycle.
     - serious
     - The newest in-flight result of the counter is forwarded as the base
       and the bank read is skipped. A hit with another opcode closes the
       entry and allocates a new way in the same cycle.
     - contexts and alternate runs, Murphi pipeline model (forwarding)
   * - DR-3
     - The host holds m_axis_tready low under virus traffic. Aging entries,
       the retire queue and the bank pipeline keep producing bases after
       the emit queue is full, so responses are lost and their log records
       leak until ingress stops for good.
     - serious
     - The retire queue issues only against a free emit-queue slot,
       counting retires in flight. S2 stalls before closing into a full
       retire queue. The free-record and s_axis_tready thresholds count
       every beat past S0.
     - backpressure run. Both models check the emit credit as they
       decided it, which the RTL counts differently, so the credit as built
       is covered by the run alone.
   * - DR-4
     - An event to counter 3 is followed by a packet that swaps banks 3 and
       4. The event is still in the bank pipeline when the packet applies,
       so the acknowledgement leaves first and the update lands in the
       remapped bank. A refused event can also overtake an earlier event of
       its context and counter.
     - serious
     - The barrier waits until the table, the retire queue and the bank
       pipeline are empty, and the acknowledgement follows every earlier
       base. The order of refused responses is specified as free, with
       value 0.
     - config run and both Murphi models for the barrier. refuse run alone
       for refused events, which the message model does not cover.
   * - DR-5
     - A host reset while core_clk is stopped zeroes the read pointer but
       leaves the write pointer at 9, so nine old responses are sent again.
       A core reset while host_clk is stopped lets the core write 25 words
       into 16 slots.
     - serious
     - A reset handshake holds both pointers at zero until each side has
       seen the other side's reset through a synchronizer. A reset is
       specified to complete only while both clocks run.
     - core_reset run with host_clk stopped, host_reset run with core_clk
       stopped
   * - DR-6
     - core_rst_n falls between two edges. The registered s_axis_tready is
       still high at the next edge, which completes a transfer and clears
       the skid register together. On the host side, a reset arriving at
       any time can zero the read pointer before the synchronized write
       pointer, and a stale word is loaded.
     - serious
     - Each domain's reset asserts and releases on its own clock.
       s_axis_tready is forced low from an early tap one cycle ahead. The
       host output register loads only while a synchronized flag shows the
       FIFO live.
     - core_reset run (reset at every phase of an ingress handshake, a
       beat taken at the first ready edge), host_reset run (reset at two
       phases of host_clk), four-state netlist simulation
   * - DR-7
     - At about 330 x 73 um only the bump row at y = 25 um lies inside the
       outline, and the pad at x = 325 um overhangs the east edge, leaving
       six bumps. The ends are fed from one side, and a sheet solve of
       M8 and M9 gives up to 18 mV, against 16.8 mV for the whole grid
       and 10 mV for those two layers.
     - serious
     - The outline stays at the 50% utilization rule. The bump map keeps
       only pads wholly inside it, the IR budget is derived for those bumps
       with their one-sided spans, and the ends hold low-power logic under
       reinforced straps.
     - IR run on the first routed design with its bump map, and the run
       after hot-spot repair
   * - DR-8
     - Zeroing all eight banks at once after a core reset clocks every bank
       for 256 cycles, about 35 mW in the bank row against about 22 mW under
       the virus, above even 1.25 times the virus.
     - minor
     - The sweep clears two banks at a time in 1,024 cycles, and MBIST
       tests two banks at a time.
     - core_reset run (s_axis_tready low for the whole sweep, every counter
       zero after), mbist run
   * - DR-9
     - A core reset alone can resend a delivered response. The write
       pointer and the live flag cross through separate synchronizers, so
       for one cycle the host can see pointer 0, its own pointer at 5 and a
       live FIFO.
     - serious
     - The open flag (write_open) drops first and the write pointer and
       words freeze. The pointers are zeroed only after the host
       acknowledges that it has stopped loading, and the host loads again
       only after it has seen the zeroed pointer.
     - core_reset run, assertions in the FIFO. The bench can't skew the
       two synchronizers, so the race itself was run only in a unit test
       of the FIFO with unequal synchronizer latencies, which is not kept
       in the repository
   * - DR-10
     - An update to counter 8 can wait without limit while counter 0, in
       the same bank, is updated every cycle, because that bank is written
       back in every cycle.
     - serious
     - A write-back superseded by a newer in-flight update of the same
       counter is cancelled. Once the oldest retire-queue entry has been
       passed over four times, nothing else issues to its bank until it
       has read.
     - contexts run, with three to six counters of one bank written back
       on consecutive cycles (512-cycle bound). The pipeline model does not
       exercise the pass limit. With either defence broken the other
       still keeps the bound in this run, so a broken pass limit alone is
       not caught.
   * - DR-11
     - Responses are discarded while the host is not in reset: with
       host_clk stopped and a core reset pulsed, or for a refused event
       right after a host reset ends.
     - serious
     - The core discards only while its synchronized copy of host_rst_n
       shows the host in reset. Otherwise it holds the response and
       backpressures.
     - core_reset run with host_clk stopped. host_reset run, which offers
       twelve refused events from the release of host_rst_n in five of its
       six resets and holds those accepted from the fourth core_clk edge
       after it to a response.
   * - DR-12
     - Both rails are fed from both sides only between x = 75 and 225 um at
       a width of 330 um, while the bank row needs 244 um, so the row cannot
       stay between the outer bumps of each rail.
     - serious
     - The row is centred near x = 150 um, the bumps' centroid, so each rail
       feeds 47 um of it from one side, and M8 and M9 are sized for the
       banks there. No IR run was made on the placed floorplan before the
       outline was frozen. The drop estimates on the tree's database of
       runs 10 and 11 (DR-22) stand in for it.
     - sign-off IR runs 10 and 11
   * - DR-13
     - mbist_en entered running core logic without a synchronizer, and the
       case analysis of the timing modes hid the path.
     - serious
     - mbist_en passes a two-flop synchronizer on core_clk, and only the
       synchronized copy drives the controller, the macro multiplexers and
       the clock-gate enables. It is listed among the crossings with a
       1.0 ns bound.
     - mbist run, crossing check at sign-off
   * - DR-14
     - Traffic takes different counters of one bank in turn, so no update
       merges or forwards. Each needs a read and a write of the single-port
       bank, and 32 counters of one bank taken in turn ran at about 0.5
       beats per cycle.
     - minor
     - None. It follows from a single-port bank. The interface states the
       one-beat-per-cycle rate only for traffic that asks no bank for more
       than one access per cycle.
     - no run measures the half rate. The contexts run checks that eight
       merging counters of one bank keep one beat a cycle.
   * - DR-15
     - Under the power virus every cycle closes one entry, so the retire
       queue never drains. An issue cycle lost to a bank conflict stays
       lost, the queue drifts full, and S2 stalls the ingress below one beat
       a cycle.
     - serious
     - The retire floor. While closes keep arriving, issue waits until four
       entries are queued, so a free bank is almost always among them.
     - workload and backpressure runs
   * - DR-16
     - Yosys maps a 64-bit adder as a ripple-carry chain by default, and
       the 64-bit add paths then miss 850 MHz by about 400 ps.
     - serious
     - The flow's synthesis script maps every adder with a parallel-prefix
       (Kogge-Stone) carry network.
     - placed timing run
   * - DR-17
     - The read address goes from the scheduler at the centre to the
       bank-side address register in one cycle, across the strip to pairs
       1 and 4, while read data and write data each get a cycle for the
       wire. After synthesis the path takes 760 ps before any wire.
     - serious
     - None yet. This is an open risk.
     - placed timing run
   * - DR-18
     - The tag clock gates of the in-flight table sit at the top of their
       own subtrees and were clocked 110 ps before s2_entry, whose set and
       way decode drives their enables. 39 enables missed setup at SS, by
       up to 52 ps.
     - serious
     - s2_entry is clocked from the output of the stage-2 gate through one
       BUFx4, about 80 ps before the other stage-2 registers. Its inputs
       have over 700 ps of setup slack.
     - runs 11 and 12; at sign-off 1 of the 39 enables still misses, by
       9.8 ps (run 12)
   * - DR-19
     - The scan swap made every flop an SDFHx1, and the flow bars scan
       cells from the resizer, so no flop could be sized. A merge-loop flop
       drove 14 fF with a 144 ps edge, and u_table.entry_slot missed setup
       by 24.5 ps.
     - serious
     - The repairs after the tree, on the global routes and in the ECO may
       size the scan flops.
     - run 12, timing at sign-off (the merge loop meets setup)
   * - DR-20
     - Setup read 140 ps worse on the global routes than after the tree,
       and a further 30 ps worse after detailed routing, while each stage
       was repaired to 0 ps.
     - serious
     - Setup is repaired to 30 ps after the tree and to 15 ps on the global
       routes, and the ECO stage repairs the extracted routed database.
     - runs 11 and 12, each stage's timing; 26 ps were still lost in
       detailed routing (run 12)
   * - DR-21
     - Hold was repaired to 5 ps after the tree and to 10 ps on the global
       routes, so 311 hold buffers went into a finished global route, which
       then kept an overflow.
     - minor
     - Hold is repaired to 10 ps at both stages, and the incremental global
       route stops on overflow.
     - runs 11 and 12, 120 hold buffers on the global routes and no
       overflow
   * - DR-22
     - VDD dropped 3.09% at 1.25 times the virus power, at the east end,
       104 um beyond the last VDD bump, where M8 alone carries the current
       east.
     - serious
     - M8 straps at the layer's maximum width of 2.0 um, spaced 1.0 um as
       wide M8 needs, which gives each rail a third of M8 instead of a
       fifth.
     - run 12, sign-off IR: VDD 2.34% and VSS 2.47% at 1.25 times the
       virus power
   * - DR-23
     - Scan groups behind one clock gate spread over tens of microns, and
       the chain entered each at a fixed end, so 165 scan hops were longer
       than 50 um and one SI pin saw a 0.376 ns edge.
     - minor
     - Each group enters the chain from its end nearer the previous flop.
       The ECO stage repairs the slew that remains.
     - runs 11 and 12, 50 hops over 50 um after placement, electrical check at
       sign-off

   * - DR-24
     - The flow buffers the ports at global placement, before the scan
       chains are stitched, so a chain's end can share a port net with
       logic. Six scan ports had no buffer of their own in run 12, and the
       sign-off's port_buffers item failed.
     - minor
     - The ECO stage gives every port whose net meets anything but buffers
       a BUFx2 of its own.
     - run 12, port_buffers passes on the ECO stage's database (partial
       sign-off)
   * - DR-25
     - A leaf of the gated clock u_store.p2_clk drives ten sinks spread
       over 39 by 41 um from one BUFx12 at its west end. The routed leaf
       gives its far register pins 76.8 ps of clock slew at the typical
       corner (limit 60 ps), and a u_log write-gate leaf gives 60.9 ps.
       The tree builder's clustering, not a detour of the route, makes
       the spread.
     - minor
     - The ECO stage splits a leaf whose register pins exceed 59 ps at the
       slow corner: a copy of its driver on the same input net takes the
       far group of sinks, and each driver moves to the middle of its
       group. It looks again after its first route.
     - run 13, clock slew item of the sign-off on the ECO stage's database
   * - DR-26
     - The ECO stage's repair takes the nets it changes from global-route
       estimates. In run 12 it read +10.7 ps of setup, and the routed
       result missed by 21.9 ps; in run 13 the first route missed by
       56.1 ps on the extracted parasitics.
     - serious
     - After each route the stage extracts the routed nets with the kit's
       rules, in a session that writes only the SPEF (on run 12's ECO
       database this gave the sign-off's setup slack within 0.1 ps and its
       hold at the fast corner within 1.1 ps), fixes setup by
       threshold-voltage swaps made in the database, which keep every
       pin's layout and need no route, and gives a data pin still over the
       slew limit a stronger driver before one more route. Extraction in a
       session that then writes the database, and the resizer's swap inside
       an incremental global route, each broke the routed database in run
       13 (see that run's record, section 2).
     - run 13, slack and electrical items of the sign-off on the ECO
       stage's database
   * - DR-27
     - Hold at FF is +5.8 ps in release 1.0 (u_store.p1_tail[3]_reg to
       u_store.p2_tail[3]_reg), and flat timing was expected to read 4 to
       6 ps worse, so the chip could see -0.2 ps. The ECO stage repairs
       hold to 10 ps on the global estimates of the nets it changes, and
       about 4 ps of that is gone once they are routed and extracted.
     - serious
     - The ECO stage's second session, which judges setup on the extracted
       routes, also repairs hold there: every endpoint below 16 ps at the
       fast corner gets a hold buffer in front of its pin, or a larger one,
       unless its setup slack at the slow corner would fall below 10 ps.
       That route also frees clock leaves beside the new buffers, so the
       last session judges hold again on its extraction and raises every
       endpoint still below 12 ps by threshold-voltage steps on its worst
       hold path (SLVT to LVT, LVT to RVT), which keep every wire.
     - run 17 (release 1.1): 2,372 hold buffers gave +16.0 ps before the
       second route and +7.2 ps after it; three launch flops stepped to
       RVT gave +12.7 ps in the stage, and the sign-off read +13.5 ps at
       FF in every mode with setup +14.3 ps at SS (run 16 stopped at the
       +7.2 ps)
   * - DR-28
     - Flat timing of the four copies was inferred from a rule of thumb,
       not measured, so a miss that only the chip's timing shows would be
       found after hand-off.
     - serious
     - ``make flat-timing`` times four copies of the final netlist flat in
       OpenSTA, each with its own SPEF, in the func and shift modes at the
       slow and fast corners, and fails below 0 ps. Each copy has its own
       clock ports, since on the chip each copy's clock pin is driven by
       its own branch of the tree. Its first form fed all four copies from
       one top clock port, so the constraints' one driving cell drove four
       clock roots and setup at SS read 8.3 ps below the block's on run
       16. Section 11 of the Katun-AOE Integration Notes gives its
       figures.
     - ``make flat-timing`` in run 17's ``make signoff`` (figures in its
       run record and section 11 of the integration notes); on release
       1.0's final database rebuilt before the ECO stage (run 16a) it
       fails on the block's own hold miss as it should, and ``make
       own-faults`` fails it with one copy's SPEF missing and with one
       path's hold buffers removed from one copy
   * - DR-29
     - Release 1.0 has no spare cells, so after tapeout no functional fix
       could be made in metal alone.
     - serious
     - 508 spare cells in 35 clusters (NAND2, NOR2, INV, BUF, AOI21, OAI21,
       XOR2, XNOR2, AO22 and 18 scan flops), created after global
       placement clear of the macros, their halos and the bank channels,
       with tied inputs. The gates carry dont_touch and the flops are left
       to the tree builder. The view katun_aoe_spares.csv lists them
       (Katun-AOE Integration Notes, section 8.3).
     - run 16: placement checks, global route without overflow and a
       converged detailed route with the spares. Their 980 supply pins,
       left open by global_connect, were found in run 16's final database
       and are joined by the ECO stage. Run 17 (release 1.1): the spare
       view passes on the ECO database, utilization with taps is 56.7%,
       and IR is 1.87% (VDD) and 1.79% (VSS) at the virus power in its
       sign-off
   * - DR-30
     - Two mutants of the sign-off's draw survived with explanations but
       no test: the retire queue's age bit between slots 7 and 5, and the
       egress FIFO write ready with its core-reset term stuck at 1.
     - minor
     - The contexts run gains pass-limit rounds that fill retire-queue
       slots 5 to 7 from one bank and hold every oldest entry to at most
       four passes, so the age-bit mutant fails it. For the write-ready
       mutant the rule first proposed (no log read and no response load
       during core reset) is not kept by the unchanged RTL, which does a
       log read in the first reset cycle. A side-by-side simulation of the
       RTL and the mutant outside the bench shows that the mutant is not
       equivalent at the ports: it changes m_axis_tdata when mbist_en rises
       with a beat in flight, which Katun-AOE Interface and Programming
       Model, section 9, forbids. No bench run may make that use, so it
       remains a survivor.
     - ``make mutants`` at f4545d8: 29 of 30 caught and 20 of
       20 in control; the write-ready mutant is open
   * - DR-31
     - The release run of 1.0 was made in a clone with no locked folder
       beside it, so the lock check was not applicable and did not run.
     - minor
     - ``make signoff`` and the release run of 1.1 are made in a checkout
       with the locked folder beside it.
     - run 17: ``make signoff`` and the release run of release 1.1, each
       with the lock check run and passed
   * - DR-32
     - The Liberty views of release 1.1 give each output its driver's
       table at the lumped capacitance of its net, so the resistance of
       the wire to the pin is missing. The host output registers and their
       buffers stand at x = 274 to 326 um, far from the egress pins, and at
       5 fF the views are up to 17.5 ps early, with a slew of 31.9 ps where
       the block has 406.8 ps (scan_out[10] at FF). The read-back compared
       ten ports and passed, m_axis_tdata[0] at 5.00 ps against a 5 ps
       tolerance.
     - serious
     - The view writer replaces every output table with the block's own
       arrival and slew at the pin, timed on the extracted wires at seven
       external loads. The read-back compares every signal port at both
       corners, output slews included.
     - run 18 (release 1.1.1, commit 342f340): ``make signoff`` read the
       views back with 6,277 of 6,277 items passed; release 1.1's views,
       read back the same way outside make, fail 755 of them
   * - DR-33
     - With the specification's 5 fF at the pin, 11 outputs at SS and 3 at
       FF have a slew above the kit's 320 ps limit (scan_out[10] 426.8 ps at
       SS), because their port buffers, or the chain ends that drive the
       scan_out pins, stand far from the pins. The constraints set no
       slew limit on a port, so neither the resizer nor the sign-off saw
       it.
     - serious
     - Release 1.2's flow sets 320 ps on every output, moves every
       output's buffer onto its pin after global placement and adds a
       buffer at each chain end. The view read-back fails any output above
       320 ps at the pin at SS or FF with 5 fF.
     - run 19, a probe to global route; run 21 (release 1.2's
       flow): at most 43.6 ps at the pins at placement and 46.7 ps at
       SS on the routed, extracted database before the ECO stage; release
       1.2 (run 23): the read-back of its views gives at most 43.2 ps at
       SS and 20.1 ps at FF, 0 of 148 outputs above 320 ps
   * - DR-34
     - The egress FIFO, the response builder and the host output registers
       stand in the east end (x = 274 to 326 um), not beside the log macros
       under the egress pins as section 5.2 plans, and the east end was to
       hold low-power logic only.
     - major
     - Open. A placement region for global placement holds them under the
       pins, found by module path, clock and connectivity. The cells fill
       most of the free area at the placement density, so with the egress
       out of the east end the counter store's pipeline took it: setup
       fell from +20.3 ps to -119.6 ps at placement and stayed at -29.9 ps
       after the tree's repair, and more against the log macros. The region
       is a flow option, off, and section 5.2 gives the layout as placed.
     - run 20: five regions by global placement alone and four by the
       place stage; open in release 1.2 (run 23, x = 274 to 327 um)
   * - DR-35
     - core_clk's tree was the tree builder's default: register arrivals
       spread over 91.7 ps at SS, clock gates about 110 ps ahead of their
       registers, and 2,372 hold buffers in the ECO stage (run 17).
     - major
     - The tree is designed from the floorplan (section 5.4): gates placed
       beside their registers, ten branch buffers on the bank row's south
       edge, and a balance step on global routes that delays early gate
       groups and branches to the latest.
     - run 20, try 3: 56.7 ps on global routes at the tree, 959 hold
       buffers in the tree's repair against 1,197; release 1.2 (run 23):
       74.4 ps at SS on the extracted routes, above the 60 ps goal, and
       3,897 hold buffers against 3,807
   * - DR-36
     - The ECO stage's second route freed every net of a cell within 1 um
       of a new or moved cell: 20,654 nets, clock leaves among them, for
       2,372 hold buffers, in 5,312 s with one stop (run 17), and hold fell
       from +16.0 ps to +7.2 ps across it. Its legalization also moved 760
       cells that the repair had not touched.
     - major
     - Only the nets of new, moved or resized cells, and signal nets with a
       wire over one of their pins on M1 to M2, are freed; a clock net that
       the ECO did not change keeps its wires; only changed cells move in
       legalization.
     - run 20 on run 18's first-round database: 5,092 nets, no unchanged
       clock net, 3,484 s at four threads, hold +12.0 ps after the route;
       release 1.2 (run 23): 5,141 nets and no clock net freed by the
       second route, 5,089 s with one stop, hold +14.1 ps before it and
       +14.0 ps after it
   * - DR-37
     - The placed database had open supply pins on 3,444 instances (6,888
       pins in run 18): the spares, which global_connect skips as
       dont_touch (ODB-0383), and the buffers added during placement. The
       placement checks and the early sign-off looked at no cell's supply
       pins.
     - major
     - The spares' supply pins are joined where they are placed, and every
       cell's after detailed placement. The placement checks fail on any
       open supply pin, and own-faults shows it on a damaged copy.
     - runs 21 and 23: 0 open supply pins at placement; the own-faults case
       place_supply_open fails the check on a damaged copy of run 18's
       placed database
   * - DR-38
     - The project's own pending row for the output slews had a key with a
       colon, which reads like a sign-off item.
     - minor
     - The row is gone with DR-33; the project's own rows take keys
       without a colon.
     - signoff/pending of release 1.2 (run 23)
   * - DR-39
     - A review of sections 5.2 and 5.4 before the first full run found
       that the tree's figures came from a trial without a run record, the
       trunk was described but the script places only branch buffers, the
       crosstalk exposure of clock nets without double spacing was not
       stated, host_clk's locality was written as a condition, the rise in
       clock latency was not given, and a gate group without a subtree of
       its own was skipped by the balance step without a message.
     - medium
     - Run 20 records the trials. Section 5.4 describes what the script
       builds, states host_clk's miss, gives the latency and the nets
       without the rule, and the balance step reports each group that it
       leaves.
     - run 20 and the release's clock figures
   * - DR-40
     - The balance step delays the stage-2 gate with its branch, so the
       s2_entry registers, clocked from that gate's output, launch later
       than the tag gates that capture their decode: 477.7 ps against
       356.0 ps at global route, and the enable path is the worst setup
       path (+1.7 ps after the global-route repair, against +14.5 ps in
       release 1.1). After the ECO stage's first route and its swaps the
       tag gate enables are the worst setup paths, at -42.4 ps at SS.
     - serious
     - The balance step puts the stage-2 gate's delay below the gate, at
       the first buffer of its subtree, so that the early clock of
       s2_entry is taken ahead of it.
     - run 21 shows the fault (its ECO stage's last session then reached
       +12.4 ps with 24 more swaps); run 22 to global route: s2_entry at
       419.2 ps against 451.4 ps, setup +13.6 ps after the repair against
       +1.7 ps
   * - DR-41
     - A sign-off run on run 21's ECO database could not read its netlist:
       the tree's 10 branch buffers and 184 delay buffers have the names
       of their own output nets, which Verilog does not allow in one
       module, so the bench, equivalence, crossing, power and IR checks
       stopped. The 16 chain-end port buffers and their port nets carry
       brackets that are not escaped, so their extraction was not matched
       to them, and with the 194 nets above 220 nets had partial
       parasitics, in the sign-off and in the ECO stage's own timing.
     - serious
     - The ECO stage renames them before its first repair: a net that
       shares an instance's name takes the suffix _net, and the brackets of
       the other names become underscores, or the port's own name for a
       port net.
     - a trial on run 21's round-1 database (16 instances and 210 nets
       renamed, no shared name in the written Verilog); release 1.2
       (run 23): every net annotated and the netlist read by every check
   * - DR-42
     - In the same run two data pins of one 39-load net (net11477, driven
       by a BUFx12f at SLVT) were at 320.6 ps at FF against the 320 ps
       limit. They were under 300 ps before the ECO stage's second route,
       which rerouted the net, and the last session had no slew repair.
     - medium
     - The second round repairs data pins over 300 ps, and leaves
       clock-carrying nets to the tree's steps. The last session steps the
       driver of a pin still over the limit to a faster threshold voltage,
       unless hold at FF falls below 12 ps. A driver that is already SLVT
       at its largest size is left and fails the sign-off.
     - release 1.2 (run 23): the 38-load net's driver went to BUFx24 and
       the net was split; 0 pins over the limit, worst 314.5 ps at SS
   * - DR-43
     - mbist_en falls one edge before the drain ends. The synchronizer
       still shows it high, so the run starts for one cycle, writes zero to
       row 0 of banks 0 and 1 and to log record 0, and stops. mbist_done
       and mbist_fail stay low, and counters 0 and 1 read 0 afterwards.
     - high
     - No gate fix fits a metal-only change, because March C- writes from
       its first cycle. The rule of release 1.2 stays: mbist_en must stay
       high until mbist_done rises or a core reset. Section 9.3 of the
       interface states the outcome of a fall (responses still delivered,
       counters undefined, core reset needed).
     - bench ``+test=mbist``, case mbist_cancel: mbist_en falls during the
       drain, every response is checked, and traffic resumes after a core
       reset
   * - DR-44
     - The draft of section 9 put the idle start at the ninth edge and
       mbist_done 10,245 cycles after the start. The patched RTL starts at
       the sixth edge, and mbist_done follows 10,242 cycles later.
     - medium
     - Section 9 gives the sixth edge, 10,242 cycles after the start and
       10,248 after a rising mbist_en, and 10,246 after the first edge out
       of a core reset with mbist_en high, where the run starts at the
       fourth edge because s_axis_tready is already low.
     - bench ``+test=mbist``: exact start and done counts in every case
   * - DR-45
     - A refused beat accepted last leaves before merged events that wait
       for their entry to age out, so the last response of the drain is
       not the one to the last accepted beat, as the draft said.
     - low
     - Section 9.1 says that the run starts one cycle after the last
       response of the drain enters the FIFO, and never before the sixth
       edge.
     - bench ``+test=mbist``, case mbist_merges
   * - DR-46
     - The spare view fails on every spare that an ECO uses: its inputs
       are no longer tied, its output drives a net, and it has lost
       dont_touch. ECO 1's views and own-faults could not pass.
     - high
     - The ECO writes the list of the spares it took, and the spare view
       leaves those out and still fails on any other spare in use. The
       own-faults cases that untie a spare damage spare_c00_r0, which ECO 1
       does not use.
     - ECO 1's ``make eco1-views`` and ``make eco1-own-faults``
   * - DR-47
     - The request flop is a new register. Off the chains it fails the
       scan shift check; on a chain it adds one flop and one inversion.
     - medium
     - The ECO puts it in front of the chain flop nearest to it, by metal,
       so that chain has 778 flops and no longer inverts (Specification,
       section 7.1). The new link is reported for hold in shift mode.
     - ECO 1's scan shift through every chain and its sign-off in shift
       mode
   * - DR-48
     - The ingress-closed gate reads the QN of s_axis_tready's register,
       which also drives the port, so the port's output path gains a load.
     - low
     - The ECO's timing report includes the s_axis_tready port path, and
       the sign-off's port budgets judge it.
     - ECO 1's timing report and sign-off
   * - DR-49
     - No log record marks the bank write-back stage or the bank-side write
       register, so a free log does not prove that the last write has
       landed.
     - low
     - The base enters the emit queue two cycles before its write-back, and
       the builder needs at least three more cycles to read the record and
       hand the response to the FIFO, so the last write lands at least
       three edges before the test takes the banks (seen in the review's
       simulation). A write that landed during the test would fail March
       C-.
     - bench ``+test=mbist``: mbist_fail must stay low in every drain case

2 Status of the covering runs
=============================

The testbench runs named above have all been run on the RTL and pass, and
the Murphi models have been run as given in Katun-AOE Protocol Models. On
run 13's ECO database the sign-off ran the gate-level bench, the crossing
check and timing in every mode and corner, and the project's own checks ran
the four-state reset simulation, the scan shift and MBIST with planted
faults. Those pass. Setup, hold and clock slew are met there (DR-18, DR-25,
DR-26); data slew was over on the loads of one net. Run 13b split that net
in the ECO stage (DR-23's repair), and the full sign-off of its database
passed every check. Release 1.1 (run 17, commit 5b785fc) covers rows DR-27
to DR-31: its sign-off and release run passed every check with the lock
check run, and its own checks, flat timing of four copies among them,
passed in the same ``make signoff``. Row DR-30 keeps one surviving mutant.
Run 18 rebuilt release 1.1 from an empty build folder with the same result,
and covers row DR-32 as release 1.1.1. Release 1.2 (run 23, commit
c1aa178) covers rows DR-33 and DR-35 to DR-42 with the same result; rows
DR-34 and the spread goal of DR-35 stay open.
