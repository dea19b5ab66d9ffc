date,commit,run,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
2026-12-19,0858785-dirty,first_synthesis,synthesis,76272,17164,,,,,,,"15,037 flops, 340 clock gates; Liberty areas; sets the outline"
2026-12-19,0858785-dirty,first_synthesis,floorplan,78920,18796,53.0,,,,,,"after later RTL changes; scan swap, ties; LEF areas over the core L"
2026-12-19,0858785-dirty,global_placement_time,global placement (timing-driven),,,,,,,,,"stopped after 20 min in the first repair pass"
2026-12-20,0858785-dirty,global_placement_time,global placement (timing-driven),,,,,,,0.10,,"2990 s"
2026-12-20,0858785-dirty,global_placement_time,global placement,79438,18821,53.1,,,,0.10,,"133 s; CI setting"
2026-12-20,0858785-dirty,placement,detailed placement,80254,18977,53.5,-182.5,-191765,-13.3,,,"wirelength-driven global placement; no setup repair; ideal clocks"
2026-12-20,0858785-dirty,placement,detailed placement (timing-driven),76040,18627,52.5,8.6,0,-11.4,,,"timing-driven global placement; no setup repair; ideal clocks"
2026-12-20,0858785-dirty,placement,detailed placement,80140,18971,53.5,-3.1,-7.1,,,,"wirelength-driven; setup repair after legalization (flow/placement.tcl); ideal clocks"
2026-12-20,3c2ab1e-dirty,first_synthesis,synthesis,67803,16006,,,,,,,"HAZARD_ENTRIES = 8; 13,596 flops, 268 clock gates; outline sized again"
2026-12-20,3c2ab1e-dirty,first_synthesis,global placement,68653,17252,52.2,,,,0.10,,"8 entries on the 189.0 x 213.57 outline; CI run, all flow checks passed"
2026-12-20,3c2ab1e-dirty,placement,detailed placement,69491,17401,52.6,1.0,0,-9.5,,,"8 entries; setup repair after legalization; ideal clocks"
2026-12-20,f1772d1-dirty,clock_tree,clock tree,,,,0.5,0,9.4,,,"SRAM clock from the nearest leaf buffer's input net; 4,673 hold buffers; setup SS, hold FF"
2026-12-20,f1772d1-dirty,clock_tree,clock tree,76501,18235,55.2,0.1,0,8.5,,,"SRAM clock two buffers higher; 4,075 hold buffers; setup SS, hold FF"
2026-12-20,f1772d1-dirty,global_route,global route,76501,18235,55.2,-870.5,-23626,5.1,0,,"no repair at global route; overflow removed in 18 extra iterations; one net detoured to 714 um"
2026-12-20,f1772d1-dirty,global_route,global route,76623,18257,55.2,2.7,0,10.1,0,,"repair at global route: 82 buffers on 39 slew violations, 50 resized, 40 hold buffers; setup SS, hold FF"
2026-12-20,0dfc8d8-dirty,detailed_route,global route (ECO trial),,,,,,,,,"first repaired global route database; scan enable repaired with its case analysis lifted: 172 buffers in 61 nets, 50 resized, slew violations 9,997 to 0; 490,361 fillers of three Vt"
2026-12-20,0dfc8d8-dirty,detailed_route,detailed route (first iteration),,,,,,,0,39552,"before scan stitching; first router iteration 1 h 14 min, peak 27.6 GB, violations mostly on M2 and M3; second iteration at 10% after 16 min; route not finished"
2026-12-20,72a74a9,scan_chains,synthesis,70653,16424,,,,,,,"RTL of e41dc5d: intake FIFO, fill credit, starved mark"
2026-12-20,72a74a9,scan_chains,placement,72538,17910,54.2,-6.0,-6.0,,,,"32 chains stitched after global placement; ideal clocks"
2026-12-20,72a74a9,scan_chains,clock tree,87556,19482,,0.0,0,9.3,,,"11,936 hold buffers, most on chain links; setup SS, hold FF"
2026-12-20,72a74a9,scan_chains,global route,88352,19564,,0.1,0,9.8,0,,"M2 0.55, M3 0.45, M4 0.30 adjustments; 15 extra iterations to clear overflow"
2026-12-20,72a74a9,detailed_route,detailed route (second build),88352,19564,,,,,0,2770,"after the second router pass (46 + 69 min, 14 threads, peak 34 GB); 22,022 after the first; later passes still running"
2026-12-20,72a74a9,detailed_route,detailed route (second build),88352,19564,,,,,0,1873,"after the third router pass (44 min); the fourth was running at the time of the record"
2026-12-20,907ab4e,chain_order,clock tree,81215,19023,,0.7,0,9.0,,,"chains relinked by clock leaf before hold repair; 5,536 hold buffers against 12,007; placed database of the second build"
2026-12-20,907ab4e,chain_order,global route,81816,19103,,-2.5,-5.2,10.0,0,,"chains in leaf order; 882,220 um of wire against 867,929; 265 hold buffers at this stage against 731"
2026-12-20,84e80cd,first_signoff,placement,72555,,54.2,1.4,0,,,,"RTL of e41dc5d, chains stitched by location; ideal clocks"
2026-12-20,84e80cd,first_signoff,clock tree,87657,,,0.8,0,8.4,,,"12,007 hold buffers"
2026-12-20,84e80cd,first_signoff,global route,88622,,,-6.3,-6.3,9.3,0,,"867,929 um; 731 more hold buffers"
2026-12-20,84e80cd,first_signoff,detailed route,88630,19586,,-22.8,-89.1,-6.4,0,6,"four passes and the closing pass, 2 h 57 min on 12 threads, peak 35.2 GB; extracted figures from the ECO stage and the final report"
2026-12-20,9976fcd,first_signoff,sign-off,88630,19586,,-4070.4,,-2.3,,6,"SIGNOFF FAIL; setup on scan_in paths timed at the tester's budget, 85 slew pins at SS, 6 clock pins over 60 ps at TT; DRC and LVS pass; ECO_REPAIR=0"
2026-12-20,121e689,clock_trunk,placement,75500,18381,52.8,-0.13,-0.31,,,,"new outline 193.968 x 219.24 um; RTL of e555d0e; ideal clocks; area is cells and macros over the core L"
2026-12-20,2d75e64,clock_trunk,clock tree,,19340,,0.5,0,10.0,,,"trunk with 132 delay stages; 3,002 hold buffers; core_clk skew 123.2 ps SS, 86.4 ps FF"
2026-12-20,d3be50d,clock_trunk,global route,,19381,,0.0,0,10.0,0,,"856,150 um; clock nets without root rules; 50 hold buffers, 149 repair buffers"
2026-12-20,d3be50d,clock_trunk,detailed route,,,,-18.2,,-24.1,0,0,"five passes: 20,647, 2,623, 1,603, 63, 0 markers; 65 min on 12 threads, peak 32.0 GB; 692,720 um; extracted figures from the ECO stage; no slew violation"
2026-12-20,4b59874,clock_trunk,eco,,,,1.1,0,10.0,,0,"29 setup and 99 hold endpoints: 21 resized, 80 hold buffers; 224 nets routed again with every net free, 505, 6, 0 markers, 29 min; the held-wiring round crashed after routing clean"
2026-12-20,04abab6,clock_trunk,final,82134,19252,,-2.5,-3.5,8.7,,0,"flow's final report; 3,132 hold buffers, 132 delay stages; area is cells and macros; 132 delay nets renamed before extraction"
2026-12-20,04abab6,clock_trunk,sign-off,82134,19252,,-4690.0,,8.7,,0,"SIGNOFF FAIL: gatesim (engine-miss run) and three stale pending rows; open bench, mutants, slack (func -2.5 ps on 2 endpoints, shift -4.69 ns on the reg_clk chain scan enables); goals pass at 42,526 um2"
2026-12-21,62c79d3,clock_guides,clock tree,,19301,,0.1,0,9.9,,,"drivers held at their sites; 127 delay stages; 2,516 hold buffers; the first try stopped on the tree builder's dummy loads"
2026-12-21,9d39e94,clock_guides,global route,,,,0.6,0,10.0,0,,"853,081 um; 448.6 um of clock guides in 16 nets moved from M4 and M5 into M6 and M7; 65 hold buffers, 150 repair buffers"
2026-12-21,9d39e94,clock_guides,detailed route,,,,-32.5,,-8.5,,0,"seven passes: 20,629, 2,804, 1,637, 52, 1, 1, 0 markers; 73 min on 12 threads, peak 32.5 GB; 690,972 um; extracted figures from the ECO stage"
2026-12-21,952e4f6,clock_guides,eco,,,,10.0,0,10.0,,0,"75 setup endpoints to a 10 ps margin (22 resized), 185 hold endpoints (181 hold buffers); 424 nets routed again, 624, 14, 6, 0 markers; 41 min with extraction"
2026-12-21,952e4f6,clock_guides,final,81710,19361,,6.6,0,9.9,,0,"flow's final report; 2,762 hold buffers; cells without fill and taps"
2026-12-21,b2fd156,shift_enable,sign-off timing,,,,6.6,0,9.8,,,"final database of clock_guides re-timed; scan_en from tester_clk: shift setup +3,420.8 ps into core_clk flops and +3,802.8 ps into the reg_clk chain at SS (-4,735.5 before); full signoff run: SIGNOFF OPEN, 25 passed"
2026-12-21,ddc7a30,trunk_crossings,global route,,,,,,,0,,"rail via stacks under the trunk's M6 guides removed after global route (274 stacks, 3,014 shapes); placement and tree as clock_guides"
2026-12-21,ddc7a30,trunk_crossings,detailed route,,,,-35.9,,-5.8,,0,"first attempt killed out of memory at 32 min beside a full sign-off; again alone on 12 threads: seven passes, 20,433 to 0 markers, 61 min, peak 31.6 GB, 690,884 um; trunk wire on M4/M5 2.89 um in 3 of 7 nets (10.17 um in clock_guides)"
2026-12-21,ddc7a30,trunk_crossings,eco,,,,10.0,0,10.0,,0,"96 setup and 189 hold endpoints (180 hold buffers); 434 nets routed again, 647, 15, 7, 0 markers; 44 min with extraction"
2026-12-21,ddc7a30,trunk_crossings,final,,,,,,,,,"failed: seven VDD rail segments between SRAM columns lost their only stack (PSM-0069 in the final report); change taken back in 4ed6bd2"
2026-12-21,9cc5013,clean_signoff,placement,75584,,,,,,,,"clean checkout, empty build cache, 12 threads; 73,026 cells synthesized; synthesis to placement 14 min"
2026-12-21,9cc5013,clean_signoff,clock tree,81490,,,0.2,0,9.9,,,"2,710 hold buffers"
2026-12-21,9cc5013,clean_signoff,global route,,,,0.0,0,9.9,0,,"474.2 um of clock guides in 17 nets moved into M6 and M7; 230 rail stacks removed under the trunk's M6 guides, 20 kept"
2026-12-21,9cc5013,clean_signoff,detailed route,,,,-14.5,,-15.2,,0,"eight passes, 20,629 to 0 markers, 67 min on 12 threads, peak 32.1 GB, 693,226 um; extracted figures from the ECO stage; trunk wire on M4/M5 2.80 um in 3 of 7 nets"
2026-12-21,9cc5013,clean_signoff,eco,,,,10.0,0,10.0,,0,"117 setup endpoints (62 resized), 163 hold endpoints (157 hold buffers); 501 nets routed again, 923, 13, 5, 0 markers; 43 min with extraction"
2026-12-21,9cc5013,clean_signoff,final,81860,,,7.6,0,9.7,,0,"flow's final report; 2,917 hold buffers; grid connected; GDS 2 h 42 min after the checkout"
2026-12-21,9cc5013,clean_signoff,sign-off,,,,7.6,0,9.1,,,"SIGNOFF FAIL: clock slew 70.4 ps at TT on 10 registers (limit 60); open bench, mutants, gatesim; IR drop 2.28% VDD, 2.03% VSS; release bars fail on the same four"
2026-12-21,21c54d7,clock_split,eco,,,,10.0,0,10.0,,0,"routed database of clean_signoff; register clock slew 73.6 ps at SS, 1 leaf driver split; 117 setup and 165 hold endpoints (159 hold buffers); 508 nets routed again, 1,012 to 0 markers; 46 min with extraction"
2026-12-21,21c54d7,clock_split,final,81863,,,7.9,0,9.6,,0,"flow's final report; 2,919 hold buffers; grid connected"
2026-12-21,21c54d7,clock_split,sign-off,,,,7.9,0,9.6,,,"SIGNOFF OPEN, 25 passed; open bench, mutants, gatesim; register clock slew 44.6 ps at TT; own checks 7 passed, rule-targets failed on 2.80 um of trunk wire"
2026-12-21,eb78940,release_build,global route,,,,-0.4,-0.4,10.0,0,,"clean checkout on a new machine; 852,762 um; 231 rail stacks removed under the trunk's M6 guides"
2026-12-21,eb78940,release_build,final,81841,,,9.6,0,9.5,,0,"flow's final report; 2,928 hold buffers; GDS 1 h 02 min after the checkout; bus bits out of order on every edge (pin order followed port handles)"
2026-12-21,eb78940,release_build,sign-off,,,,9.6,0,9.5,,,"SIGNOFF FAIL on ir: 4.23% VDD, 3.06% VSS beside bank 1's tag macro; open bench, mutants, gatesim; release bars fail on the same four; own checks 6 passed, rule-targets failed on 3.52 um of trunk wire"
2026-12-22,0e03d94,release_rebuild,global route,,,,1.3,0,10.0,0,,"clean checkout; pin names sorted, every rail stack kept; 858,915 um"
2026-12-22,0e03d94,release_rebuild,eco,,,,,,,,,"router stopped in its first repair pass: DRT-1231 on an untouched pin"
2026-12-22,e86d8b6,release_rebuild,final,,,,-14.1,-45.6,4.3,,0,"ECO routed every net again from its guides; setup +10.7 ps after repair, -14.1 ps after routing"
2026-12-22,65f9327,release_rebuild,final,81758,,,12.7,0,5.6,,0,"ECO setup margin 30 ps, +30.6 ps after repair; 2,735 hold buffers; grid connected"
2026-12-22,65f9327,release_rebuild,sign-off,,,,12.7,0,5.6,,,"release 1.0: SIGNOFF OPEN, 25 passed; open bench, mutants, gatesim; IR 1.78% VDD, 1.12% VSS; own checks 7 passed, rule-targets failed on 6.98 um of trunk wire"
2026-12-22,0762a80,trunk_keepouts,route (trunk nets only),,,,,,,,,"on release_rebuild's global-route database with every other net removed: trunk wire on M1 to M5 7.00 um without keep-outs, 7.15 um with keep-outs at strap columns only, 0.00 um along every trunk guide"
2026-12-22,0762a80,trunk_keepouts,global route,,,,1.3,0,10.0,0,,"clean checkout; synthesis, placement and tree byte-identical to release_rebuild; 240 keep-outs on M4 and M5"
2026-12-22,0762a80,trunk_keepouts,route,,,,,,,,15,"first pass 46,673 markers; 15 shorts left where keep-outs covered SRAM M4 pins; stopped before the ECO"
2026-12-22,a414837,trunk_keepouts,route,,,,,,,,0,"keep-outs clear of SRAM pins, 248 pieces; eight passes to 0 markers, 31 min; 697,423 um"
2026-12-22,a414837,trunk_keepouts,final,81783,,,12.0,0,7.4,,0,"ECO: routed setup -19.3 ps, +30.2 ps after repair; 162 hold buffers, 2,760 in all; keep-outs removed"
2026-12-22,a414837,trunk_keepouts,sign-off,,,,12.0,0,7.0,,,"release 1.1: SIGNOFF OPEN, 25 passed; open bench, mutants, gatesim; IR 1.78% VDD, 1.12% VSS; own checks 7 passed, rule-targets failed on 0.19 um of trunk wire"
2026-12-22,06cd70a,trunk_keepouts,route (copy),,,,,,,,0,"M5 kept closed over the SRAM pin openings, on the global-route database of trunk_keepouts: eight passes to 0 markers, trunk wire 0.00 um; ECO and sign-off not run"
2026-12-22,86b9c63,pin_openings,route,,,,,,,,0,"M5 closed over the SRAM pin openings; eight passes to 0 markers, 71 min on a slower machine; trunk wire 0.00 um"
2026-12-22,86b9c63,pin_openings,final,,,,5.7,0,7.1,,0,"ECO: routed setup -19.1 ps, +30.3 ps after repair; 163 hold buffers; 697,710 um"
2026-12-22,86b9c63,pin_openings,sign-off,81776,,,5.7,0,7.2,,,"release 1.2: SIGNOFF OPEN, 25 passed; open bench, mutants, gatesim; IR 1.78% VDD, 1.12% VSS; own checks 8 passed, rule targets all zero"
2026-12-22,697d4e6,spill_release,global route,72745,19194,,-2.8,-4.1,10.0,0,,"spill RTL, intake FIFOs of 20; 847,490 um"
2026-12-22,697d4e6,spill_release,route,,,,-7.4,,-0.5,,0,"eight passes to 0 markers, 73 min; 688,474 um; two ECO rounds stopped on RSZ-0074 in setup repair before 8e53d14"
2026-12-22,8e53d14,spill_release,final,,19209,,22.3,0,2.4,,0,"ECO: setup repair stopped on RSZ-0074 and kept its repairs; 141 hold buffers; every net routed again, 0 markers; 688,592 um"
2026-12-22,8e53d14,spill_release,sign-off,81277,,,23.5,0,2.4,,,"SIGNOFF FAIL on the stale gatesim pending row only, 27 passed; IR 1.78% VDD, 1.48% VSS; rule-targets 2.85 um trunk wire after the ECO"
2026-12-23,879f4f7-dirty,eco_hold,eco,,,,,,,,2,"ECO_HOLD=1 with pin access cleared: 80,714 nets held, 18 min, 2 M2 shorts against held nets; a second round with those nets freed stopped on DRT-0218"
2026-12-23,83e0c72,trunk_hold,final,,,,21.1,0,2.4,,0,"spill_release databases to detailed route; ECO holds the 8 trunk nets and routes 80,706 again, 8 passes to 0 markers; trunk wire 0.00 um"
2026-12-23,83e0c72,trunk_hold,sign-off,81277,,,21.1,0,2.4,,,"SIGNOFF PASS, 28 passed; IR 1.78% VDD, 1.48% VSS; own checks 8 of 8 pass, views built and checked"
2026-12-23,4243059,miss_window,bench,,,,,,,,,"test=miss_window at the reset rate settings: subchannel 0 alone 355 activates a window, no spill; both subchannels 243 falling to 32 a window, 29 spills on subchannel 1, fill_rsp_ready low 6536 cycles (DR-20, DR-25)"
2026-12-23,94267dc,trunk_release,detailed route,,,,,,,,0,"clean checkout, empty cache, one make signoff; 8 passes 37,022 to 0 markers, 81 min, peak 32.6 GB; database as trunk_hold"
2026-12-23,94267dc,trunk_release,final,,,,21.1,0,2.4,,0,"ECO: RSZ-0074 stop kept +27.1 ps, 469 changed nets, 8 trunk nets held; final database as trunk_hold byte for byte"
2026-12-23,94267dc,trunk_release,sign-off,81277,,,21.1,0,2.4,,,"SIGNOFF PASS, 28 passed; IR 1.78% VDD, 1.48% VSS; own checks 8 of 8 pass; make signoff 4 h 19 min, status 0; release 1.3"
2026-12-23,94267dc,trunk_hold,release,81277,,,21.1,0,2.4,,,"signoff run --release on the trunk_hold build (same databases as trunk_release): SIGNOFF PASS, 29 passed, record equal"
2026-12-24,1b83c36,clock_round,present detailed route,,,,,,,,0,"routed database of trunk_release rebuilt (2c969f6088a0fc0e976c); rule-targets over the 917 clock nets above the leaf buffers: 654.50 um on M1 to M5 in 532 nets"
2026-12-24,69b2798,clock_round,clock round,,,,,,,,0,"917 nets routed alone, windows cut apart with 0.1 um kept; 162.78 um in 229 nets after round 1, 156.86 um in 216 after round 4"
2026-12-24,69b2798,clock_round,detailed route,,,,,,,,0,"917 clock nets held; eight passes 21,610 to 0 markers; 28 min; 675,931 um"
2026-12-24,69b2798,clock_round,final,,,,19.1,0,3.8,,0,"ECO: RSZ-0074 stop kept +21.9 ps, 486 changed nets, 147 hold buffers, 917 clock nets held"
2026-12-24,69b2798,clock_round,sign-off,81287,,,19.1,0,3.8,,,"SIGNOFF PASS, 28 passed; IR 1.78% VDD, 1.48% VSS; own checks 6 of 7 pass, rule-targets fails on the clock layers (156.86 um in 216 of 917 nets); not signed off"
