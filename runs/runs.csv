run,record,netlist,stage reached,WNS (ps),TNS (ps),hold (ps),overflow (tracks),DRC,area (um2),notes
1,01-first-synthesis,4 lanes,synthesis,-,-,-,-,-,11639,"89,249 cells; SLVT 26.8%; estimate met by 4 ps"
2,02-slvt-price,SLVT at 4%,detailed placement,-240.3,-14944,-11.7,-,-,14484,"ideal clocks; SLVT 22.8% placed"
3,02-slvt-price,SLVT at 20%,detailed placement,-550.7,-31595,-12.2,-,-,14650,"ideal clocks; SLVT 18.7% placed"
4,02-slvt-price,SLVT at 10%,detailed placement,-328.2,-41618,-11.7,-,-,14411,"ideal clocks; SLVT 22.3% placed"
5,04-first-placement,SLVT at 10%,detailed placement,-527.9,-32851,-8.6,-,-,14508,"worst paths by unit; outline set by the macro rows, 44% of rows"
6,03-scan-port-constraints,SLVT at 10%,global route,-4050.2,-139206,-36.1,1351,-,-,"flow's repair after the tree; scan_in timed at 709 ps; early sign-off failed constrained and exceptions"
7,05-clock-tree-and-global-route,SLVT at 10%,global route,-375.3,-87165,0.3,1736,-,15759,"flow's repair after the tree; hold buffers on port paths; SLVT 24.8%"
8,05-clock-tree-and-global-route,SLVT buffers barred,global route,-33.7,-165,3.4,2240,-,16113,"own repair after the tree; placement repaired to +16.1 ps; SLVT 20.7%"
9,06-scan-chain-order,last snapshot,global route,-22.1,-87,1.9,666,-,16498,"pins fixed; chains ordered by position only; placement -225.6 ps, repaired -42.6 ps; early sign-off partial, all five checks pass"
10,05-clock-tree-and-global-route,last snapshot,global route,-32.8,-82,-0.6,947,-,15658,"chains ordered in bands; placement -418.6 ps, repaired -23.9 ps; flow's own view +7.4 ps, hold +5.5 ps; SLVT 18.4%; wire 1.43 m"
11,07-clock-tree-and-routing,last snapshot,detailed route,11.5,0,6.6,654,110,15424,"flow's route on run 10's global route; 110 violations at the notch-edge pins; scan_shift hold -6.5 ps on the reset synchronizers"
12,07-clock-tree-and-routing,last snapshot,clock tree,-203.7,-39909,-,-,-,-,"every SRAM clock on the register tree; tree skew 12.5 ps; sample read 200 ps short after repair; stopped"
13,07-clock-tree-and-routing,last snapshot,GDS,14.0,0,8.0,735,0,15814,"candidate banks, syndrome map and shift table on the register tree; notch obstruction off M4 and M5; reset buffers; scan_shift hold 8.0 ps; SLVT 16.3%; wire 1.19 m"
14,07-clock-tree-and-routing,last snapshot,GDS,11.0,0,8.6,732,0,15809,"grid straps at half pitch (M5 and M6 5.4 um, M7 to M9 16.2 um); flow's drop estimate 12.2% from 45.8%; SLVT 17.5%; scan_shift hold 8.6 ps"
15,07-clock-tree-and-routing,last snapshot,GDS,9.7,0,5.5,525,0,15829,"clk root fixed at the spine's centre (203.5, 124.2 um); overflow on 515 edges; SLVT 18.0%; flow's drop estimate 12.0%"
16,07-clock-tree-and-routing,last snapshot,GDS,9.7,0,5.5,525,110,15829,"notch obstruction kept for detailed routing after sign-off failed 13 wires at the notch edge; the 110 markers are the notch-edge pins; timing as run 15"
17,08-first-signoff,run 15 layout,sign-off,15.3,0,6.6,-,15 (sign-off routing),15809,"whole sign-off at SS/TT/FF, both modes; IR 1.91%; clock slew 60.2 ps at TT on one pin; DRC, gatesim and mutants unfinished"
18,09-sram-register-tree,"92,314 cells",GDS,20.7,0,8.2,680,110,16149,"all 46 SRAM clock pins on the register tree, each on its own leaf buffer; two-stage sample read select; scan_shift hold 3.9 ps; SLVT 17.4%; five-cycle read worst stage +106.0 ps"
19,09-sram-register-tree,"92,314 cells",GDS,10.8,0,8.2,596,110,16132,"run 18 with a third delay buffer on ring_rst_n into its synchronizer after sign-off found removal -0.6 ps at FF in scan_shift; identical to run 18 up to the clock tree; sign-off slack alone: setup +15.8 ps, hold +7.8 ps; SLVT 18.5%"
20,10-second-signoff,run 18 layout,sign-off,29.5,0,-0.6,-,0,16033,"whole sign-off at SS/TT/FF, both modes: 26 pass; slack failed on ring_rst_n removal at FF in scan_shift; clock slew 30.3 ps; IR 1.91%; power 268.7 mW; mutants 27/30 and 20/20; coverage 99.4/99.1%"
21,11-aspect-probe,"92,314 cells, ratio 1.8",global route,5.3,0,10.0,920,-,-,"probe with FLOORPLAN_ASPECT=1.8: outline 419.04 x 231.12 um, 60.0% at the floorplan; not the committed outline"
22,10-second-signoff,run 19 layout,sign-off,15.8,0,7.8,-,0,16016,"whole sign-off at SS/TT/FF, both modes: SIGNOFF PASS, 28 pass; clock slew 29.1 ps; skew 34 ps; IR 1.91%; power 268.8 mW; mutants 27/30 and 20/20; coverage 99.4/99.1%"
23,14-fixed-outline,"92,314 cells",global route,9.2,0,10.0,124,-,-,"first plan for the fixed outline, 393.12 x 244.08 um, 63.4% at the floorplan; overflow at the left edge of the fifth sample pair, below 30 um"
24,14-fixed-outline,"92,314 cells",global route,11.8,0,10.0,322,-,-,"run 23 with a target density of 0.78"
25,14-fixed-outline,"92,314 cells",global route,8.1,0,10.0,516,-,-,"run 23 with a target density of 0.86"
26,14-fixed-outline,"92,314 cells",global route,-,-,-,"180,000",-,-,"regions holding each candidate bank's request and read registers over its pair; global routing failed"
27,14-fixed-outline,"92,314 cells",global route,-,-,-,"180,000",-,-,"run 26 with the corner gap next to the candidate banks; global routing failed"
28,14-fixed-outline,"92,314 cells",global route,10.6,0,10.0,365,-,-,"corner gap next to the candidate banks, no regions"
29,14-fixed-outline,"92,314 cells",global route,9.2,0,10.0,36,-,-,"run 23 with no rows below 30 um in the corner gap, 65.1%; first stopped at the reset delay, which now takes each net on its own"
30,14-fixed-outline,"92,314 cells",global route,9.2,0,10.0,52,-,-,"run 29 with channel mouths of 10 x 4 um, 66.7%"
31,14-fixed-outline,"92,314 cells",GDS,12.1,0,6.2,18,0,-,"run 29 with channel mouths of 6 x 3 um, 65.8%; routed to GDS as a probe"
32,14-fixed-outline,"92,314 cells",global route,9.5,0,10.0,34,-,-,"run 31 with a target density of 0.65"
33,14-fixed-outline,"92,314 cells",global route,9.5,0,10.0,31,-,-,"run 31 with global-route derating of 0.40 on M2, 0.30 on M3, 0.25 on M4 and 0.15 on M5 to M7"
34,14-fixed-outline,"92,314 cells",GDS,12.1,0,6.2,18,0,16187,"committed flow of run 31; sign-off slack alone: setup +20.4 ps, hold +8.1 ps, removal +5.0 ps; IR 2.36%; SLVT 18.1%; five-cycle read worst stage +238.7 ps"
35,12-rtl-compare-points,run 19 layout,equivalence,-,-,-,-,-,-,"392 points of sign-off rtl named: 8 groups of arithmetic next states, none a reachability case; routed and synthesized netlists proved equal to the RTL in 59 s and 52 s; register-by-register proof refused (unmatched registers); bad input fails with no answer after 1,031 s; no configuration change"
36,15-release-signoff,"92,268 cells",sign-off,20.4,0,5.0,18,0,16187,"make signoff from a clean checkout of 28f7bbf with the release bars: SIGNOFF PASS, 29 pass; mutants 27/30 and 20/20; coverage 99.4/99.1%; IR 2.36%/2.20%; DRC on 200 of 1,000 windows; every own check passes"
37,15-release-signoff,"92,268 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of 7b9f068: every view read back, 29 minutes on four threads; models within 9.4 ps of the flat layout"
38,15-release-signoff,"92,268 cells",sign-off,20.4,0,5.0,18,0,16187,"make signoff from a clean checkout of c36d9ea with the release bars: SIGNOFF PASS, 29 pass, the same figures as run 36; every own check passes"
39,15-release-signoff,"92,268 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of c36d9ea: every view read back, 23 minutes; the same model comparison as run 37"
40,16-grid-strengthening,"92,314 cells",GDS,17.3,0,7.3,24,0,-,"rows keep the 1 um halo beside macros; one more M7 and M9 pair at the upper arm's right edge; sign-off IR 1.43% VDD, 1.60% VSS; five-cycle read worst stage +273.5 ps; SLVT 21.3%"
41,16-grid-strengthening,"92,314 cells",GDS,12.1,0,6.7,15,0,-,"run 40's edge pair alone, with the rows of release 1.0; judged on global routing and the flow's timing"
42,16-grid-strengthening,"92,314 cells",GDS,17.0,0,7.9,29,0,-,"run 41 with an extra M5 pair under the corner gap's row end; judged on global routing and the flow's timing"
43,17-release-1-1,"92,268 cells",sign-off,21.0,0,5.6,24,0,16116,"make signoff from a clean checkout of 3967f8a with the release bars: SIGNOFF PASS, 29 pass; flow stage hashes equal to run 40's; IR 1.43%/1.60%; mutants 27/30 and 20/20; every own check passes"
44,17-release-1-1,"92,268 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of 3967f8a: every view read back, 26 minutes; every register of clk and ring_clk clocked in both modes at both corners; models within 12.5 ps of the flat layout"
45,17-release-1-1,"92,268 cells",sign-off,21.0,0,5.6,24,0,16116,"make signoff from a clean checkout of 06b8d2b with the release bars: SIGNOFF PASS, 29 pass, the same figures as run 43; every own check passes"
46,18-eco,"92,373 cells",ECO to GDS,17.3,0,7.3,-,0,16124,"make eco on flow run 40: 108 cells added, 3 removed, none moved, 198 nets rerouted in the count of its record run (184 in release run 47); 2 minutes; sign-off figures recorded with --only and --record"
47,19-release-1-2,"92,373 cells",sign-off,21.0,0,5.6,24,0,16124,"make signoff from a clean checkout of c0b9e36 with the release bars: SIGNOFF PASS on cooma_eepp (29 pass, the figures of run 43) and on cooma_eepp_eco (30 pass, frozen and goals included); every own check passes on both; 1 h 26 min"
48,19-release-1-2,"92,373 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of c0b9e36: views from the ECO's database, LEF abstract equal to release 1.1's, every view read back, 19 minutes"
49,20-routing-overflow,"92,487 cells",global route,9.0,0,10.0,10,-,15938,"committed flow on the folded RTL of release 1.3; 8 edges in the crossbar band, 2 in the spine; flow's timing at global route"
50,20-routing-overflow,"92,487 cells",global route,9.5,0,10.0,25,-,15941,"density limit of 70% over the 16 um band above the candidate banks; crossbar band 2 edges, spine 13, corner gap 8"
51,20-routing-overflow,"92,487 cells",global route,14.5,0,10.0,2,-,15943,"limit and M5 to M7 derated by 15%; 2 edges on M4 in the correlator's part of the spine"
52,20-routing-overflow,"92,487 cells",global route,9.0,0,10.0,6,-,15941,"M5 to M7 derated by 15% alone; 6 edges in the crossbar band"
53,20-routing-overflow,"92,487 cells",detailed route,14.5,0,10.0,2,0,15943,"run 51's settings as committed, same figures; detailed routing 0 violations"
54,21-spare-cells,"92,487 cells",GDS,15.6,0,7.3,17,0,16015,"make final without spares, reference for release 1.3's spares; utilization 76.2%; SLVT 21.69%"
55,21-spare-cells,"92,487 cells",GDS,23.0,0,8.0,37,0,16268,"first spares: 39 clusters, 1,014 cells, each laid in a stack 1 um wide; reach worst 27.9 of 35.6 um; chains, scan shift, equivalence pass"
56,21-spare-cells,"92,487 cells",GDS,9.5,0,5.5,29,0,16166,"flow/spares.tcl as delivered: clusters in four rows of 3.5 um; utilization 76.9% (76.4% without spares); reach worst 28.0 of 35.6 um; chains, scan shift 16 of 16, equivalence, check_flow pass; SLVT 19.40%"
57,21-spare-cells,"92,441 cells",GDS,17.5,0,3.3,2,0,-,"base of release 1.3: spares (39 clusters) with the overflow fix of runs 49 to 53; removal of rst_n in scan_shift at FF missed by 30.9 ps with two delay buffers"
58,21-spare-cells,"92,441 cells",GDS,14.8,0,3.2,1,0,-,"seven delay buffers in front of rst_n; SLVT 22.72%; reach worst 27.5 um"
59,22-metal-eco,"92,441 cells",ECO to GDS,-19.5,-47.3,3.2,-,0,-,"metal-only ECO trial on flow run 58 with the estimate stop lifted: 16 spares 16 to 26 um from the changed registers; estimate -38.5 ps, extracted -19.5 ps on four registers"
60,21-spare-cells,"92,441 cells",GDS,11.2,0,7.0,0,0,-,"40th spare cluster at the centre of the 34 decoder stream registers; SLVT 21.09%"
61,22-metal-eco,"92,441 cells",ECO,-,-,-,-,-,-,"ECO on flow run 60, picks in the change file's order; stopped at the placement estimate, -11.2 ps on beats_left[1]"
62,22-metal-eco,"92,441 cells",ECO to GDS,-3.5,-3.5,7.0,-,0,-,"ECO on flow run 60, masks picked by their register's slack; estimate -5.1 ps, extracted -3.5 ps on beats_left[1]"
63,21-spare-cells,"92,441 cells",GDS,15.4,0,7.6,3,0,-,"base of release 1.3: the 40th cluster at the centre of the 351 flip output registers; SLVT 20.33%; utilization 76.9% (76.3% without spares); reach worst 26.4 um"
64,22-metal-eco,"92,441 cells",ECO to GDS,15.4,0,7.6,-,0,-,"metal-only ECO of release 1.3 on flow run 63: 16 spares rewired, 37 nets rerouted, no cell changed; changed registers +17.0 ps setup at SS, +25.2 ps hold at FF"
65,23-release-1-3,"92,441 cells",sign-off,18.8,0,4.9,3,0,16093,"make signoff from a clean checkout of e7d59e4 with the release bars: SIGNOFF PASS on cooma_eepp (29 pass) and on cooma_eepp_eco (30 pass, frozen with base_layers and the zero-cell goals, 38 nets rerouted); every own check passes on both; 2 h 40 min"
66,23-release-1-3,"92,441 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of e7d59e4: views from the ECO's database, LEF abstract equal to the base's and to release 1.2's, every view read back, 27 minutes"
67,24-speed-grade,"96,517 cells",GDS,6.1,0,9.0,2,0,16738,"release 1.4: folded RTL synthesized and laid out at 666 ps with release 1.3's flow and spares; every class meets; SLVT 21.97%, rows 80.0%"
68,24-speed-grade,"96,517 cells",GDS,20.9,0,8.4,11,0,16707,"spares by the rule alone (42 clusters, reach 32.6 um); SLVT 25.51% after the repair at global route swapped 15,779 cells; sign-off at 666 ps: setup +27.5 ps, hold +8.1 ps, electrical fails on ring_in[4]"
69,24-speed-grade,"96,517 cells",GDS,7.3,0,8.6,11,0,16759,"SLVT barred from the repair after global routing: SLVT 17.64%; rows 80.1%, over the guard"
70,24-speed-grade,"96,517 cells",GDS,10.9,0,6.3,9,0,16441,"HB cells for hold repair after the tree: 5,195 hold buffers there in place of 9,378; rows 78.6%, SLVT 17.99%"
71,24-speed-grade,"96,517 cells",GDS,8.6,0,6.3,7,0,16394,"port buffers dont_touch; the layout of release 1.4; rows 78.4%, SLVT 17.62%, spares within 28.4 um"
72,24-speed-grade,"96,517 cells",GDS,9.7,0,3.2,5,0,16150,"every port buffered (8 added) and kept; the layout of release 1.4; rows 77.2%, SLVT 18.66%; sign-off at 666 ps: setup +15.6 ps, hold +0.9 ps at a candidate bank address, electrical passes"
73,25-release-1-4,"96,517 cells",sign-off,15.6,0,0.9,5,0,16150,"make signoff from a clean checkout of 1cd5500 with the release bars: SIGNOFF PASS on cooma_eepp (1.41 GHz, setup +58.6 ps, 29 pass) and on cooma_eepp_1g5 (1.5 GHz, setup +15.6 ps, 29 pass) on one layout; every own check passes; 2 h 48 min"
74,25-release-1-4,"96,517 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of 1cd5500: constraints of both grades, every view read back, LEF abstract equal to release 1.3's, 43 minutes"
75,26-power-recovery,"96,517 cells",sign-off,-,-,-,-,-,-,"sign-off power on flow run 72 (release 1.4) from a checkout of 38d882f: 269.0 mW at 1.41 GHz and 285.9 mW at 1.5 GHz; the 36 sample banks, the shift table and the syndrome map 144.2 mW of internal power, 3.79 mW each"
76,26-power-recovery,"94,253 cells",GDS,8.2,0,5.8,-,0,-,"x2 clock gate in each of 38 SRAM wrappers, hung halfway to the nearest launching register; sample bank 7 clocked 56 ps after its write enable register"
77,26-power-recovery,"94,253 cells",GDS,-72.8,-,9.2,12,0,-,"SRAM clock cells lifted up the tree without bound; configuration registers 150 ps late"
78,26-power-recovery,"94,253 cells",GDS,-34.8,-,8.0,15,0,-,"lifted only where the upper driver stood within 40 um; configuration registers 61 ps late, 24 macros still late"
79,26-power-recovery,"95,009 cells",GDS,0.9,0,6.7,86,0,-,"x5 gate at the macro pin, nearest launching register within 20 um else nearest register; SRAM clocks +0.9 to +70.1 ps; sign-off power 125.6 mW at 1.41 GHz and 133.3 mW at 1.5 GHz"
80,26-power-recovery,"95,009 cells",GDS,-10.8,-1007,9.5,89,0,-,"27 far gates left on the tree at their pins; hold repaired to 15 ps after global routing stopped at 9.7 ps"
81,26-power-recovery,"95,009 cells",GDS,-9.2,-652,12.1,89,0,-,"hold repaired again on the extracted routed layout: 2,757 buffers, 5,456 nets rerouted; configuration-to-correlator class misses"
82,26-power-recovery,"91,372 cells",GDS,-3.4,-10,12.2,8,0,-,"synthesis at high effort; six correlator-to-ranking ends miss"
83,26-power-recovery,"91,372 cells",GDS,1.7,0,12.2,8,0,-,"setup repair on the routed layout (no change made); sign-off at 666 ps: setup +7.2 ps, hold +12.0 ps, ring_rst_n removal +6.9 ps, electrical fails on 11 repair buffers"
84,26-power-recovery,"91,372 cells",GDS,1.7,0,12.2,8,0,-,"make final from a clean clone of bf35330: final DEF equal to run 83's"
85,26-power-recovery,"91,372 cells",GDS,6.3,0,12.2,5,0,-,"slew repair of the routed repair's buffers, a fourth ring_rst_n buffer; removal +17.4 ps; the layout of release 1.5"
86,26-power-recovery,"91,326 cells",sign-off,10.6,0,11.8,5,0,16179,"figures recorded on flow run 85 under both configurations (--only bench,size,placement,constrained,exceptions,slack,power,routing,goals,electrical,clocks,sdc --record): 125.4 mW at 1.41 GHz, 133.0 mW at 1.5 GHz, setup +53.6 and +10.6 ps, hold +11.8 ps; every check run passed"
87,27-release-1-5,"91,326 cells",sign-off,10.6,0,11.8,5,0,16179,"make signoff from a clean checkout of a4ab04c with the release bars: SIGNOFF PASS on cooma_eepp (125.4 mW, setup +53.6 ps) and cooma_eepp_1g5 (133.0 mW, setup +10.6 ps), 29 pass each; every own check passes; layout equal to flow run 85; 2 h 15 min"
88,27-release-1-5,"91,326 cells",hand-off,-,-,-,-,-,-,"make handoff from a clean checkout of a4ab04c: stopped in the read-back, which found no scan flop behind the 38 SRAM clock gates"
89,27-release-1-5,"91,326 cells",hand-off,-,-,-,-,-,-,"make handoff of 8c5dc3e in run 88's checkout: stopped again, a tree buffer stands between each SRAM gate and its macro"
90,27-release-1-5,"91,326 cells",hand-off,-,-,-,-,-,-,"make handoff of ff9407d in run 88's checkout, layout of a4ab04c: every view read back with both grades' constraints, models within 10.0 and 5.5 ps, LEF abstract equal to release 1.4's, 38 minutes"
91,28-four-faults,"94,732 cells",GDS,2.7,0,11.6,7,0,-,"make final on the RTL of 8a3a55e: record write cleared on a stop, jobs of at most 256, decoder-input rates; sign-off --only slack,electrical: setup +51.8 ps at 709 ps and +8.8 ps at 666 ps, hold +10.6 ps; the layout of release 1.6"
92,28-four-faults,"-",synthesis,-,-,-,-,-,-,"make signoff --release from a clean checkout of dae94dd, stopped by hand in synthesis: runs/signoff.csv still held release 1.5's figures, 3.7% fewer synthesized cells than the record check allows"
93,28-four-faults,"94,686 cells",sign-off,8.8,0,10.6,7,0,16363,"figures recorded on flow run 91 under both configurations (--only bench,size,placement,constrained,exceptions,slack,power,routing,goals,electrical,clocks,sdc --record): 125.4 and 133.0 mW, setup +51.8 and +8.8 ps; every check run passed"
94,28-four-faults,"94,686 cells",sign-off,8.8,0,10.6,7,0,16363,"make signoff from a clean checkout of 7cff8e0 with the release bars: SIGNOFF PASS on cooma_eepp (125.4 mW, setup +51.8 ps) and cooma_eepp_1g5 (133.0 mW, setup +8.8 ps), 29 pass each; every own check passes; layout equal to flow run 91; 1 h 41 min"
95,28-four-faults,"94,686 cells",hand-off,-,-,-,-,-,-,"make handoff at 7cff8e0 on flow run 91's layout: every view read back with both grades' constraints, models within 8.3 and 4.3 ps, LEF abstract equal to release 1.5's, 26 minutes"
96,mutants,"-",sign-off,-,-,-,-,-,-,"signoff --only lock,design,bench,coverage,mutants on b4188d9: 30 of 30 and 19 of 20 with the watch bench; zero_stop's new report catches mutant 11"
97,29-latency-limit,"90,907 cells",GDS,8.8,0,12.4,10,0,-,"make final on the RTL with the search time limit and the decoder-input mend: flow setup +8.8 ps at 666 ps, hold +12.4 ps; sign-off --only slack,electrical: setup +57.4 ps at 709 ps and +14.4 ps at 666 ps, hold +11.9 ps"
98,29-latency-limit,"90,861 cells",sign-off,14.4,0,11.9,10,0,16080,"figures recorded on flow run 97 under both configurations (--only bench,size,placement,constrained,exceptions,slack,power,routing,goals,electrical,clocks,sdc --record): 125.8 and 133.4 mW, setup +57.4 and +14.4 ps; every check run passed"
99,29-latency-limit,"90,861 cells",sign-off,14.4,0,11.9,10,0,16080,"make signoff from a clean checkout of d6b142e with the release bars: SIGNOFF PASS on cooma_eepp (125.8 mW, setup +57.4 ps) and cooma_eepp_1g5 (133.4 mW, setup +14.4 ps), 29 pass each; every own check passes; layout equal to flow run 97; 1 h 46 min"
100,29-latency-limit,"90,861 cells",hand-off,-,-,-,-,-,-,"make handoff at d6b142e on flow run 97's layout: every view read back with both grades' constraints, models within 9.7 and 6.8 ps, LEF abstract equal to release 1.6's, 28 minutes"
101,mutants,"-",sign-off,-,-,-,-,-,-,"signoff --only lock,design,bench,coverage,mutants on the cases of 06ca9f6: 28 of 30 and 18 of 20 by the design's own bench, lines 99.5%, branches 98.1%; zero_stop's row-end singles catch the fault at record_builder.sv line 407"
102,mutants,"-",sign-off,-,-,-,-,-,-,"signoff --only lock,design,bench,coverage,mutants on the cases of 44d9534: 28 of 30 and 18 of 20 by the design's own bench, lines 99.5%, branches 98.1%; zero_stop's ++ and +0+ row-end singles catch record_builder.sv line 400 as >= 142 and line 409 without plan_start[0]"
