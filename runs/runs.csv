run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_bringup_place,f7202bf+,place,80.2,0.0,-14.9,,,8678,stand-in netlist with the block ports and ten macros; func at SS with ideal clocks; hold at FF for information
02_first_rtl_place,f7202bf+,place,53.7,0.0,-12.5,,,7051,first synthesis of the RTL (44040 cells); func at SS with ideal clocks; hold at FF for information; utilization 50.0%; SLVT 7.7%
03_first_cts,f7202bf+,cts,-50.2,-527.4,-114.5,,,,stopped at RSZ-0060 after 9873 hold buffers; flow SDC; setup at SS; hold at FF; tree not tuned
04_clean_place,f7202bf+,place,46.5,0.0,-12.6,,,7134,clean build from an empty build folder in 20 min 8 s; RTL of 44590 cells; chains grouped by clock gate
04_later_rtl_place,4ec2f68+,place,10.1,0.0,-12.5,,,7103,later RTL of 44161 cells; func at SS with ideal clocks; SLVT 5.7%
04_second_cts,4ec2f68+,cts,0.6,0.0,-70.4,,,,setup closed after the tree; hold repair stopped at RSZ-0060 after 9913 buffers; flow SDC
05_five_ways_place,e8f9461,place,21.0,0.0,-12.6,,,7745,TABLE_WAYS 5 (47365 cells at synthesis; 46751 placed); outline 329.0 x 72.9 um; func at SS with ideal clocks; hold at FF ideal for information; SLVT 7.2%
06_tuned_cts,a3df247+,cts,-22.3,-22.6,5.1,,,8412,run 05 database; M5 clock wire estimate and BUFx12 tree; HOLD_SLACK_MARGIN 5 and HB cells freed; 803 hold buffers (799 HB4xp67) in 6 min 41 s; func +1.1 ps setup at SS and +5.1 ps hold at FF; flow and shift miss only the core_rst_n bound (-22.3 and -44.3 ps)
06_tuned_grt,a3df247+,grt,15.0,0.0,-61.2,0,,8412,global route of 06_tuned_cts in 21 min 49 s (pin access 17 min); no overflow after 9 extra iterations; func at SS and FF from the routed guides; 193 hold misses (229 in flow mode) with incremental repair skipped
07_release_place,9902789,place,21.0,0.0,-12.6,,,7745,clean build from an empty build folder at 8 threads; same figures as runs 05 and 06; func at SS with ideal clocks
07_release_cts,9902789,cts,0.4,0.0,5.1,,,,flow SDC; 803 hold buffers; same figures as run 06
07_release_grt,9902789,grt,-14.7,-114.3,10.0,0,,8457,post_grt.tcl repair from -148.7 ps setup and -15.7 ps hold (99 buffers and 30 hold buffers); flow SDC at SS and FF from the routed guides; worst a clock-gate enable in the in-flight table
07b_grt_layers,9902789+,grt,,,,not cleared,,,M2 0.6 M3 0.5 M4 0.3 M5-M7 0.15 layer adjustments on the run 07 tree; overflow left after 38 extra iterations in 11 min; stopped
07_release_drt,9902789,drt,,,,,6603,,detailed route stopped in its third pass; first pass 70 min 30644 violations; second 112 min 6603; no routed database
08_density_place,9902789+,place,33.6,0.0,-12.4,,,7767,PLACE_DENSITY 0.52 on the command line (placer raised it to 0.54); func at SS with ideal clocks
08_density_grt,9902789+,grt,-58.5,-287.7,0.6,0,,,global routes 15% longer than run 07; repair from -316.5 ps setup and -120.5 ps hold added 984 hold buffers; flow SDC
08_density_drt,9902789+,drt,,,,,,,first pass 50% at 24 min 49 s with 7590 violations against 18 min 29 s and 7323 in run 07; stopped in the first pass
09_probe_cut,9902789,drt,,,,,2328,,cut x 115-141 um of run 07 global routes (6314 instances); first detailed-routing pass 28 min 56 s on three threads
09_probe_no_clock_rule,9902789+,drt,,,,,1755,,same cut with the double-spacing rule cleared on its 75 gated clock nets; first pass 7 min 0 s; second pass 8 min 17 s left 482
09_probe_padding,9902789+,drt,,,,,2100,,same cut with one site of padding each side; first pass 29 min 45 s
10_routed_cts,9d61932,cts,0.4,0.0,5.1,,,,rule cleared on 526 clock nets below the gates; same figures as run 07; flow SDC
10_routed_grt,9d61932,grt,-22.9,-116.4,7.5,kept,,8449,repair added 311 hold buffers and the incremental route kept an overflow of unread size; flow SDC at SS and FF
10_routed_drt,9d61932,drt,,,,,24879,8449,one detailed-routing pass in 34 min 38 s (run 07: 70 min 8 s and 30644)
10_routed_signoff,9d61932,final,-52.4,-1583,3.6,,17330,8448,sign-off in every mode and corner (SS): FAIL then OPEN with the misses pending; routing drc lvs slack clocks electrical ir open; drc column is the sign-off checker's 17330 markers (3209 shorts); VDD 3.09% and VSS 2.73% at 1.25 x virus power
10_probe_converge,9d61932,drt,,,,,0,,cut x 115-141 um of run 10 global routes (6303 instances) routed to the end on three threads: clean in pass 5 after 21 min 58 s (2526 461 274 15 0)
10_clean_rebuild,cd3f6aa,final,-52.4,-1583,3.6,,17330,8448,make signoff NUM_CORES=8 on a clean clone with an empty build folder in 2 h 12 min 14 s; exit 0; every stage as run 10; SIGNOFF OPEN with record 19 of 19; own checks and 16 fault cases pass
10_full_route,9d61932+,drt,,,,,4319,,run 10 global routes routed without a pass bound: 24879 after the first pass (34 min 29 s) and 4319 after the second (40 min 43 s); stopped to free the threads for run 11
11_grid_estimate,6965914,cts,,,,,,,drop estimate of scripts/ir_placed.tcl on the tree's database with run 10's virus activity: run 10 grid 23.3 mV VDD and 21.6 mV VSS; M8 2.0 um at 6.0 um pitch 19.9 and 19.0 on run 10's tree; estimate reads 1.43 times the sign-off on run 10's final database
11_closure_place,f91337a,place,18.3,0.0,-12.5,,,7729,func at SS with ideal clocks; 46650 cells; 50 scan hops over 50 um (run 10: 165)
11_closure_cts,f91337a,cts,35.8,0.0,10.0,,,8431,early clock for s2_entry; repair from -136.0 ps; 1158 hold buffers at a 10 ps margin; 50902 cells; drop estimate 18.9 mV VDD and 18.2 mV VSS
11_closure_grt,f91337a,grt,16.6,0.0,10.0,0,,8446,repair from -65.9 ps setup and +2.0 ps hold; 120 hold buffers; incremental route without overflow and without -allow_congestion; 625475 um
11_closure_drt,f91337a,drt,,,,,24777,,first pass 24777 in about 33 min; the machine was restarted in the second pass and the run ended
12_routed_grt,d23508e,grt,16.6,0.0,10.0,0,,8446,make signoff from an empty build folder; placement tree and global route equal to run 11 at eight threads
12_routed_drt,d23508e,drt,,,,,0,8446,detailed route to the end: 24777 3952 2896 53 9 9 0 over seven passes in 1 h 49 min 38 s; 521206 um and 655769 vias
12_routed_eco,e90de4b,eco,10.7,0.0,10.0,,0,,flow timing after the ECO repair (from -9.8 and -4.7 ps) with changed nets from global-route estimates; 93 hold buffers and 6 port buffers; two attempts stopped on DRT-1231 at u_table.entry_slot[1369]_reg/D; the third freed that pin's net up front and routed 2494 nets clean in 1 h 12 min
12_routed_signoff,d23508e,final,-9.8,-9.8,-4.7,,0,8446,sign-off of the final database before the ECO (SS): FAIL on slack clocks electrical record; routing drc lvs ir pass; drc column is router and checker violations; VDD 2.34% and VSS 2.47% at 1.25 x virus power
12_eco_signoff,e90de4b,eco,-21.9,-21.9,,,,,partial sign-off of the ECO database (slack electrical clocks routing) at SS: setup -21.9 ps at the tag-gate enable; hold met; data slew over on 6 pins; port buffers pass; routing passes
13_eco_round1,958bc31,eco,-56.1,-721.0,5.8,,0,,ECO session 1 on run 12's routed database: 6 port buffers 14 slew buffers 95 hold buffers 5 swaps and two clock leaves split; 2668 nets routed in 1 h 7 min; timing from the extracted route (the repair had estimated +10.7 ps)
13_eco_round2,ade3b1a,eco,-2.5,-3.9,5.8,,0,,ECO sessions 2 to 4: 25 database swaps (+13.6 ps) four drivers sized one clock leaf split; 234 nets routed in 1 h 0 min; timing from the extracted route
13_eco_final,ade3b1a,eco,4.8,0.0,5.8,,0,,ECO session 5: 7 database swaps; every signal net routed; 12 data pins of net11144 still over the slew limit
13_eco_signoff,ade3b1a,eco,4.8,0.0,5.8,,0,8459,sign-off of the ECO database (SS setup; FF hold): FAIL on slack and clocks through run 12's pending rows only (both met; clock slew 51.0 ps at TT); electrical open (12 pins of one net); routing drc lvs ir record pass; VDD 2.35% and VSS 2.47% at 1.25 x virus power
13b_eco_signoff,70dd47a,eco,13.8,0.0,5.8,,0,8460,sessions 2 to 5 again from run 13's 6_eco_round1.odb with data nets split (net11144: 25 and 12 loads); 328 nets routed in 1 h 6 min; full sign-off SIGNOFF PASS (29 passed); electrical clocks routing drc lvs ir record pass
15_release_drt,4c7ac6b,drt,,,,0,0,,make signoff NUM_CORES=8 from a clean clone with an empty build folder on a new machine; grt 331 s without overflow; route 24777 3952 2896 53 9 9 0 in 2739 s; 6_final.odb byte-equal to run 12's
15_release_eco,4c7ac6b,eco,13.8,0.0,5.8,,0,,ECO stage in one make step (3923 s): 6 port buffers two clock leaves split 2668 nets routed after one DRT-1231 stop; 25 swaps four drivers sized one clock leaf and net11144 split 328 nets routed; timing from the extracted route
15_release_signoff,4c7ac6b,eco,13.8,0.0,5.8,,0,8460,make signoff ended 0 in 9343 s: SIGNOFF PASS (28 passed; lock not applicable in a clone without the locked folder); views readback ir-maps final-checks netlist-checks own-faults pass; VDD 2.35% and VSS 2.47% at 1.25 x virus power
16a_rebuild_1.0_final,f2af3bd,final,,,,0,0,,make final NUM_CORES=8 of release 1.0's flow on this machine; 6_final.odb byte-equal to runs 12 and 15 (MD5 e80035d6); flat timing of four copies on it equal to the block's own inside the copies (setup -9.8 ps at SS and hold -4.7 ps at FF before any ECO)
16_place,52711f8,place,20.0,0.0,-12.5,,,7783,508 spare cells in 35 clusters after global placement (1.00% of 50726 cells); placement checks 11954 passed; 11811 flops on chains and 18 tied spare flops off them; utilization at start 50.0%
16_grt,52711f8,grt,14.5,0.0,10.0,0,,,after repair at global route (before: -38.2 ps and hold -17.9 ps); 628451 um (release 1.0's flow: 625475 um and +16.6 ps)
16_drt,52711f8,drt,,,,0,0,,route 17228 3636 2698 55 9 9 0 in 3274 s; 980 supply pins of the dont_touch spares left open by global_connect (ODB-0383)
16_eco,4135286,eco,14.3,0.0,7.2,,0,,ECO stage in 8329 s: 980 spare supply pins joined; 5 port buffers 3 clock leaves split 3387 nets routed in 2100 s; 49 swaps 5 drivers sized 2372 hold buffers to 16 ps at FF then 20654 nets rerouted in 5693 s after one DRT-1231 stop; hold +7.2 ps on the extracted result
16_signoff,4135286,eco,14.3,0.0,7.2,,0,8656,signoff run -j 12: SIGNOFF FAIL on record only (cell area 8656.2 against 8459.9 recorded); 28 passed with lock; IR VDD 1.87% VSS 1.79% at virus power; power 52.91 mW; make signoff and --release not run
17_eco,936e99b,eco,14.3,0.0,12.7,,0,,ECO stage in 8037 s on run 16's routed database (stages to final up to date by key): sessions 1 to 4 as run 16 (3387 nets routed in 2147 s; 2372 hold buffers to 16 ps then 20654 nets routed in 5312 s after one DRT-1231 stop; +7.2 ps extracted); finish session stepped 3 launch flops LVT to RVT for hold +12.7 ps with setup +14.3 ps
17_record,6fe3161,eco,14.3,0.0,13.5,,0,8656,signoff run --record -j 12: 28 passed with lock; runs/signoff.csv renewed (failed only on run 16's pending row for the record item)
17_signoff_first,6fe3161,eco,14.3,0.0,13.5,,0,8656,make signoff exited 2 after 2685 s: SIGNOFF PASS (29 passed with lock and record) and every own check passed but own-faults did not run slvt_swap (ODB-0368 on a dont_touch spare gate)
17_release,5b785fc,eco,14.3,0.0,13.5,,0,8656,signoff run --release -j 8 in 913 s (first run at 6fe3161 the same in 882 s): SIGNOFF PASS 29 passed with lock and record; hold +13.5 ps at FF every mode; IR VDD 1.87% VSS 1.79% at virus power; power 52.91 mW; clock slew 47.7 ps; release 1.1
18_clean,238822d,eco,14.3,0.0,13.5,,0,8656,make signoff NUM_CORES=8 from an empty build folder in 14031 s: every database equal byte for byte to runs 16 and 17 (GDS time stamps aside); SIGNOFF PASS 29 passed with lock and record; every own check passed; 27 of 27 own faults caught
18_views,342f340,eco,14.3,0.0,13.5,,0,8656,make signoff NUM_CORES=8 in the same clone in 2493 s with the stages up to date: Liberty output tables from the block at the pin; read-back 6277 of 6277 at every port and both corners; SIGNOFF PASS 29 passed; release 1.1.1
18_release,342f340,eco,14.3,0.0,13.5,,0,8656,signoff run --release -j 6 in 893 s: SIGNOFF PASS 29 passed with lock; figures equal to run 17
19_probe,30c7625+,grt,11.3,0.0,10.0,0,,,output port buffers on their pins and chain ends buffered with set_max_transition 320 on outputs at four threads: worst output pin slew 43.5 ps at placement (562.4 ps before); not routed
20_region_A,3b1dd2d+,cts,9.6,0.0,6.9,,,,egress region 160.4-242.5 um for global placement: setup -159.3 ps at placement; tree repair reached +9.6 ps and hold +6.9 ps (release 1.1 tree)
20_region_D,3b1dd2d+,cts,-29.9,-76.0,10.0,,,,egress region flush with the bank row (203.5-271.9 um): setup -119.6 ps at placement and -29.9 ps after the tree repair; region left out
20_tree_try3,3b1dd2d+,grt,15.5,0.0,10.0,0,,,designed core_clk tree on run 18's placement at four threads: spread 56.7 ps at SS on global routes (reference 87.7 ps); 959 hold buffers in the tree repair (1197)
21_grt,9ebad51,grt,1.7,0.0,10.0,0,,,clean build of release 1.2's flow at eight threads: 0 open supply pins and worst output pin slew 43.6 ps at placement; tree spread 75.3 ps at SS on global routes
21_route,9ebad51,route,,,,,0,,detailed route 0 violations in 4336 s; 523930 um of wire
22_grt,813bad0,grt,13.6,0.0,9.6,0,,,stage-2 gate delay below the gate: s2_entry at 419.2 ps (451.4); spread 77.3 ps at SS on global routes; not routed
21_eco,9ebad51,eco,12.4,0.0,11.9,,,,ECO stage in 7903 s: round 1 route 3603 s (1 stop); round 2 route 3578 s (0 stops) with 2381 hold buffers; 24 swaps in the last session; 2 data pins over the slew limit left
21_signoff_preview,49dce59,signoff,12.4,,11.95,,0,,sign-off run on run 21's ECO database: FAIL; netlist unreadable (tree buffers share names with their nets); 220 nets partly annotated; 2 pins at 320.6 ps at FF (rows DR-41 and DR-42)
21_signoff_renamed,18de396,signoff,13.2,,11.95,,0,,same sign-off run on run 21's ECO database with the renaming step of 18de396 applied: FAIL with 28 checks passed; electrical fails on the same 2 pins; power 53.9 mW
23_eco,18de396,eco,14.1,0.0,14.0,,0,,release 1.2 from an empty build folder at eight threads: route 3643 s; ECO 9022 s (routes 3455 s and 5089 s, one stop each); 3897 hold buffers; 16 instances and 210 nets renamed
23_release,c1aa178,signoff,14.1,0.0,14.0,,0,,release 1.2: make signoff exit 0 in 53 min 37 s with SIGNOFF PASS and every own check; release run SIGNOFF PASS with 29 checks; spread 74.4 ps at SS; worst output slew 43.2 ps at SS; IR 2.43%/2.68% at 1.25x
24c_eco1,4763683,signoff,13.9,0.0,14.0,,0,,ECO 1 second database: make eco1 2034 s (route 1641 s); sign-off FAIL on goals only (nets_rerouted 174 vs 42); frozen 12 of 12; 20 spares used
24b_eco1,bd9490f,signoff,13.9,0.0,3.5,,0,,ECO 1 first database: frozen layers inverted in the configuration; nets_rerouted 172; hold 3.5 ps on a new scan link
25a_repairs_place,24515fa,place,9.0,0.0,-12.5,,,8108,retire queue of 13; func at SS with ideal clocks; stopped at the floorplan check: utilization 52.0% against 50 +/- 2%; 48499 cells
25b_repairs_place,2927a31,place,19.0,0.0,-12.5,,,8103,retire queue of 12; func at SS with ideal clocks; utilization 51.9%; 49167 cells; SLVT 7.0%
25b_repairs_grt,2927a31,grt,-45.6,-3655.5,6.7,,,,retire queue of 12; tree repair left -32.3 ps (run 21: +11.1); global route repair -45.6 ps (run 21: +1.7); stopped in detailed route when the RTL changed
25c_repairs_cts,3fc9224,cts,8.3,0.0,10.0,,,8098,8 scheduled slots and 4 in order; placement +18.3 ps with ideal clocks; utilization 51.9%; 49288 cells; SLVT 5.8% at placement
25c_repairs_grt,3fc9224,grt,6.6,0.0,10.0,0,,,global route before its repair -42.6 ps (run 21: -55.8); detailed route started
25c_repairs_route,1a8fd9f,route,,,,0,0,,detailed route of the current RTL from run 25c's global route: 4337 s; 538001 um of wire
25c_repairs_eco,1a8fd9f,eco,6.6,0.0,10.4,,0,,ECO stage 9322 s (routes 5344 s with 2 stops and 3175 s); round 1 routed -5.5 ps; round 2 routed -4.2 ps before swaps; 2479 hold buffers in round 2
25c_release,e6a00fd,signoff,11.5,0.0,10.4,,0,,release 1.4: record run SIGNOFF PASS 28 checks; make signoff exit without error in 5 h 16 min with SIGNOFF PASS 29 checks and every own check; release run SIGNOFF PASS 29 checks; spread 70.7 ps at SS; IR 2.66%/2.80% at 1.25x; 3831 hold buffers
26_place,d05de23,place,12.9,0.0,-12.5,,,8012,pressure close of the table; func at SS with ideal clocks; utilization 51.9%; 49356 cells from synthesis (run 25c: 49417 and +18.3 ps)
26_cts,d05de23,cts,-10.5,-219.9,9.9,,,,tree before its repair -191.7 ps at m_axis_tdata registers (largest setup skew 302.5 ps, s3_table to the combiner's clock gate); repair left -9.8 ps at m_axis_tdata[94]; 1219 hold buffers (run 25c: +8.3 ps)
26_grt,d05de23,grt,11.6,0.0,8.5,0,,,global route before its repair -64.8 ps (run 25c: -42.6); repaired +11.6 ps and hold +8.5 ps (run 25c: +6.6 and +10.0); 651981 um; detailed route started
26_route,d05de23,route,,,,0,0,,detailed route 3464 s from run 26's global route; 0 violations; 543182 um of wire (run 25c: 4337 s and 538001 um)
26_eco,d05de23,eco,10.6,0.0,12.6,,,,ECO stage 6688 s (routes 3618 s with 1 stop and 2540 s with none); round 1 routed -50.2 ps and repaired +10.7 ps; round 1 extracted -79.7 ps and swapped +5.4 ps; round 2 added 2623 cells; finish +10.6 ps setup and +12.6 ps hold (flow's own timing; run 25c: +6.6 and +10.4 in 9322 s)
26_signoff,d05de23,signoff,11.1,0.0,12.6,,0,,make signoff's sign-off run on run 26's ECO database: SIGNOFF FAIL with 27 checks passed; electrical fails on one pin (u_host_reset.sync_stage1_reg/SI 0.398 ns at SS; net from scan_in[15]'s port buffer at x 1.2 um to x 173 um); record fails until run 26 is recorded; IR 2.13% at virus power; 54.6 mW; 544874 um
27a_place,f098f7e,place,34.7,0.0,-12.5,,,8136,feed close with a straight-on record walk; 49556 cells from synthesis (13212.4 um2); stopped by the floorplan check at 52.2% of the free area (8057 of 15441 um2; band 50 +/- 2%)
27b_place,a07ac35,place,2.1,0.0,-12.6,,,8094,without the straight-on walk; 48730 cells (13143.3 um2); utilization 51.7%; worst at u_table.c_ways[2] from the S2 set register
27b_cts,a07ac35,cts,-41.6,-1691.3,8.8,,,,tree before its repair -272.4 ps; worst at the tag clock gates of the table
27b_grt,a07ac35,grt,-71.4,-3192.1,-23.8,0,,,global route before its repair -150.4 ps; repaired -71.4 ps at the tag clock gate of set 4 way 0 (NAND2x1 of 125 ps on the set register's net); stopped before the detailed route
27_place,56db710,place,-28.7,-198.9,-12.5,,,8065,feed close with S2's set in flops of its own; 49074 cells (13153.3 um2); utilization 51.8%; worst at u_combiner.tail[1] from s2_entry[4] with ideal clocks
27_cts,56db710,cts,-22.8,-393.6,10.0,,,,tree before its repair -239.5 ps; worst at the table's tag clock gates (-81.3 ps before the repair)
27_grt,56db710,grt,10.4,0.0,10.0,0,,,global route before its repair -64.0 ps; repaired +10.4 ps and hold +10.0 ps; 625136 um; detailed route started
27_route,56db710,route,,,,0,0,,detailed route 3497 s from run 27's global route; 0 violations; 519610 um of wire (run 26: 3464 s and 543182 um)
27_eco,56db710,eco,-4.2,-16.1,12.3,,,,ECO stage: routed -41.9 ps; round 1 repaired +10.6 / +10.0 ps, routed in 6205 s after 3 stops on pins without access; extracted -43.3 ps, swapped -4.5 ps; round 2 added 2706 hold buffers, routed in 2617 s; extracted -11.2 ps, swapped -4.2 ps; finish -4.2 ps setup (test_mode to m_axis_tdata[57] under the 1 ns max delay; core paths -1.5 ps at u_combiner.slot[5]) and +12.3 ps hold; one clock leaf at 74.3 ps (u_combiner.last_record[3], one load, not split); flow's own timing
