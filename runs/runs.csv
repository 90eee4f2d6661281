run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,830fb3a,lane_part,synthesis,-81.9,-11412,,,,6445,23669,LANES=2; slack by the synthesis tool's ideal-clock report
r01,830fb3a,lane_part,synthesis,-64.8,-7502,,,,5112,14626,LANES=1 in a scratch copy
r01,830fb3a,sarangi_top,synthesis,-32.7,-478,,,,5519,21316,partition black-boxed
r02,830fb3a,lane_part,detailed placement,59.1,0,,,,7104,24652,ideal clocks; utilization 51.6%
r02,830fb3a,sarangi_top,detailed placement,103.4,0,,,,64211,28732,ideal clocks; four partition abstracts
r05,3e590ae,flat,routed (sign-off extraction),46.0,0,6.0,,,,,func SS setup / FF hold; shift hold +6.0 after the reset pins were held
r06,e00a572,lane_part,routed (flow),-7.0,-119.6,-8.6,0,0,13836,,budgets of 6525a54; flow's own extraction; hold misses at su_req ports
r06,47bd7b8,lane_part,routed (flow),1.0,0,6.1,0,0,13845,28774,budgets of 95e24cd; frozen outline; 54.1% utilization
r06,766b82c,lane_part,sign-off (whole),32.1,0,5.5,0,0,13845,28774,SIGNOFF PASS; area is the core's; 28.9 mW
r07,a6aaf49,sarangi_top,sign-off (slack and IR only),58.4,0,2.5,0,0,91383,,IR VDD 2.42% VSS 2.70%; 40 scan-enable pins over slew
r07,6c47ec3,sarangi_top,sign-off (slack and IR only),66.0,0,8.5,0,0,91383,,mesh moved over the east column: IR VDD 1.63% VSS 1.79%
r07,6c47ec3,sarangi_top,sign-off (whole),66.0,0,8.5,0,0,91383,41354,SIGNOFF FAIL on crossings (AHB slave reset)
r07,8d4b25f,sarangi_top,sign-off (whole),60.9,0,6.7,0,0,91383,41200,SIGNOFF PASS; IR VDD 1.74% VSS 1.90%; 139.4 mW
r08,8d4b25f,flat,routed (sign-off extraction),31.6,0,5.5,,,,,func SS setup / FF hold; shift +717.8 / +5.5; partition registers 18-24 ps before the top's at SS
r09,7ee702a,both,make signoff (clean clone),31.6,0,5.5,0,0,,,SIGNOFF PASS at both levels and every own check; flat figures; layouts identical to r06 and r07
r10,6b2051e,lane_part,sign-off (slack only),35.4,0,7.5,,,,28077,scan chains reordered after the tree; 1836 hold buffers against 2543; rebuilt at three threads
r10,6b2051e,sarangi_top,sign-off (slack only),58.7,0,6.9,,,,36976,scan chains reordered; built on the reordered partition's views; 1133 hold buffers against 3891 from one placement
r10,6b2051e,flat,routed (sign-off extraction),37.3,0,5.8,,,,,func SS setup / FF hold; shift +712.2 / +5.8; reordered layouts at both levels
r11,ea05e95,lane_part,sign-off (whole),35.4,0,7.5,0,0,13845,28077,SIGNOFF PASS with 6 faults caught; 1836 hold buffers; IR 0.36% / 0.33%; 28.9 mW
r11,ea05e95,sarangi_top,sign-off (whole),74.9,0,4.9,0,0,91383,36867,first top (8 padding buffers): every check but the faults passed; partitions 20.8-22.1 ps early at SS
r11,9373e31,sarangi_top,sign-off (whole),90.5,0,5.8,0,0,91383,36197,SIGNOFF PASS with 5 faults caught; 7 padding buffers; partitions -5.6..-4.0 ps at SS and +6.6..+7.9 at FF; 894 hold buffers
r11,9373e31,flat,routed (sign-off extraction),37.3,0,6.1,,,,,func SS setup / FF hold; shift +718.4 / +6.1; rebuilt layouts
r12,9373e31,lane_part_eco,sign-off (whole),34.7,0,7.5,0,0,13845,28169,SIGNOFF PASS; 222 cells added and 130 removed; 458 nets rerouted; writeback 2 SS slack 628.6 to 23.4 ps (flow extraction)
r12,9373e31,sarangi_top_eco,sign-off (whole),90.5,0,5.8,0,0,91383,36197,every check passed but frozen (refused on an untouched top; pending tool row); IR 1.74% / 1.90%
r12,9373e31,flat,routed (sign-off extraction),36.9,0,6.1,,,,,ECO'd partition in all four instances; shift +718.4 / +6.1; budgets covered
r13,5148006,both,sign-off (function only),,,,,,,,mutants: partition 29/30 and 20/20 (was 28/30 and 19/20); top 30/30 and 19/20; two survivors equivalent at the top's ports
r14,5e912e4,all,make release (clean clone),37.3,0,6.1,0,0,,,SIGNOFF PASS lane_part sarangi_top lane_part_eco; sarangi_top_eco fails only its frozen check (pending tool row); every own check passes; 14 faults caught; make handoff 33 views
r15,47d485c,lane_part,sign-off (whole),17.8,0,7.6,0,0,13845,27396,SIGNOFF PASS with 6 faults caught; noise cures off; delay cells for hold; budgets from flat arrivals; 1281 hold buffers; 28.7 mW
r15,47d485c,sarangi_top,sign-off (whole),48.7,0,5.4,0,0,91383,25907,SIGNOFF PASS with 5 faults caught; electrical repair at the cells' limits and the scan enable alone at 30%; 780 electrical and 2710 timing repair cells; block 138.5 mW
r15,47d485c,flat,routed (sign-off extraction),34.3,0,4.3,,,,,func SS setup / FF hold; shift +712.9 / +4.3; partitions -4.9..-2.5 ps at SS and +4.4..+6.2 at FF; block 135491 placed cells
r15,47d485c,lane_part_eco,sign-off (whole),16.7,0,7.6,0,0,13845,27487,SIGNOFF PASS; ECO replayed: 221 added and 130 removed; 448 nets rerouted; writeback 2 SS slack 691.2 to 49.1 ps (flow extraction)
r15,47d485c,sarangi_top_eco,sign-off (whole),48.7,0,5.4,0,0,91383,25907,every check passed but frozen (tool row; tried again with signoff 1.6d); block 139.9 mW
r15,47d485c,flat,routed (sign-off extraction),34.2,0,4.3,,,,,ECO'd partition in all four instances; shift +712.9 / +4.3; budgets covered (south outputs -max by 0.5 ps); block 135855 placed cells
r16,82cbd7c,all,make release (clean clone),34.3,0,4.3,0,0,,,SIGNOFF PASS lane_part sarangi_top lane_part_eco; sarangi_top_eco fails only its frozen check (pending tool row); every own check passes; 14 faults caught; make handoff 34 views; 59 min
r17,1891a2d,lane_part,sign-off (slack and electrical),23.8,0,9.0,0,,13845,27832,delay bound +4.6 / +2.6 ps; clock nets double-spaced; hold repaired on routed wires only; 1735 hold buffers; 28.9 mW (partial run)
r17,1891a2d,sarangi_top,sign-off (slack and electrical),84.2,0,10.5,0,,91383,27462,delay bound +50.2 / +5.5 ps; budget views for setup; 1127 electrical and 3575 timing repair cells
r17,1891a2d,flat,routed (sign-off extraction),52.3,0,9.0,,,,,func SS setup / FF hold; shift +719.0 / +9.0; delay bound +31.2 / +5.3; every budget keeps its margin; 6760 nets over the peak-noise threshold; block 138790 placed cells
r17,1891a2d,lane_part_eco,sign-off (partial),24.2,0,9.0,,,13845,27922,ECO replayed: 221 added and 131 removed; 663 nets rerouted; writeback 2 SS slack 637.3 to 124.8 ps (flow extraction); 29.2 mW
r18,692b193,lane_part,release sign-off (clean clone),23.8,0,9.0,,,,,SIGNOFF PASS; DEF SHA-256 95234257 as r17
r18,692b193,sarangi_top,release sign-off (clean clone),84.2,0,10.5,,,,,SIGNOFF FAIL on faults only (flat_slow_path and glitch_coupling_scaled); block power 139.01 mW; DEF SHA-256 89a8dd86 as r17
r18,692b193,lane_part_eco,release sign-off (clean clone),,,,,,,,SIGNOFF PASS
r18,692b193,sarangi_top_eco,release sign-off (clean clone),,,,,,,,SIGNOFF FAIL on frozen only (tool row); final_checks_eco failed eco_coupled_timing eco_glitch eco_top_frozen
r19,6163e8b,lane_part,release sign-off (clean clone),23.8,0,9.0,,,13845,27832,SIGNOFF PASS; DEF SHA-256 95234257 as r17; delay bound +4.6 / +2.6 ps; 28.86 mW
r19,6163e8b,sarangi_top,release sign-off (clean clone),84.2,0,10.5,,,91383,27462,SIGNOFF PASS with all ten planted faults caught; DEF 89a8dd86 as r17; delay bound +50.2 / +5.5 ps; block 139.01 mW
r19,6163e8b,flat,routed (sign-off extraction),52.3,0,9.0,,,,,shift +719.0 / +9.0; delay bound +31.2 / +5.3; every budget keeps its margin; 6760 nets over the peak-noise threshold; block 138790 placed cells
r19,6163e8b,lane_part_eco,release sign-off (clean clone),24.4,0,9.0,,,13845,27922,SIGNOFF PASS; repair under the delay bound: 7 patch cells resized; 221 added 131 removed 663 nets rerouted; bound +4.6 / +2.6 ps; 29.22 mW
r19,6163e8b,sarangi_top_eco,release sign-off (clean clone),84.2,0,10.5,,,,,SIGNOFF FAIL on frozen only (tool row); eco_top_frozen passes; flat +52.3 / +9.0 and bound +31.1 / +5.3 with the ECO'd partition; 6832 nets over the peak-noise threshold; block 140.42 mW; hand-off 36 views
r20,6163e8b,lane_part,trials (flow views; not signed off),,,,,,,,peak-noise trials on the partition: 1389 nets over on the flow extraction; drivers sized up 1209; double spacing from global routing 570 (bound +5.3 / +5.1 ps); both 443; double spacing on the routed partition left 29984 router markers
r21,d4ae240,lane_part,trials (flow views; not signed off),1.7,,7.9,0,0,,27951,slack under the delay bound; noise rule from a screen of a trial route: 1840 nets at the threshold; 560 partition nets over on the flow extraction (1389 before); at 0.6 of the threshold 4264 nets grew global routes by 29% and missed setup by 170 ps; at 0.9 2280 nets left 474 over
r21,d4ae240,sarangi_top,trials (flow views; not signed off),38.4,,5.2,0,0,,26385,slack under the delay bound; noise rule on 391 nets (data at twice the threshold, stricter nets at it); 3214 top nets over (4042 before) and 702 across the pins (564); at 1.0 and 1.6 the strip overflowed; at 1.8 the bound after repair was -21.5 ps
r21,d4ae240,flat,trials (flow views; not signed off),38.3,,3.6,,,,138189,slack under the delay bound of trial A; block cells; 4476 nets over the peak-noise bound on the flow extraction (5995 before); trial C (partition at 0.9) missed the flat bound by 2.3 ps on a scan path
r22,1f55f9e,lane_part,release attempt (clean clone),22.1,0,8.5,,,13845,27951,SIGNOFF FAIL on faults (slvt_share copy lacked the SPEF) and record (wire length +8.3%); noise rule on 1840 nets; 790 partition nets over the peak-noise bound (1618 in r19)
r22,1f55f9e,sarangi_top,release attempt (clean clone),68.2,0,10.0,,,91383,26385,SIGNOFF FAIL on levels faults (three uncaught in copies that lacked large files) and record; 3608 top nets over the peak-noise bound (4485 in r19)
r22,1f55f9e,lane_part_eco,release attempt (clean clone),21.9,0,8.5,,,13845,,SIGNOFF FAIL on goals (2438 nets rerouted; at most 700) frozen (except list) and record; on a partition with the rule on 431 nets the ECO rerouted 1063
r22,1f55f9e,flat,routed (sign-off extraction),64.2,0,8.5,,,,138189,delay bound flat hold -2.5 ps (ingress data input nets); budgets pass; 5233 nets over the peak-noise bound
r22,5e440e8,sarangi_top,main rebuilt with the partition rule off (--only sign-off runs; not released),65.9,0,14.7,,,91383,27073,partition as release 1.2; top rule on 444 nets and 12 ps hold margin under the bound; bound +27.9 / +11.0 (flat +28.9 / +7.1); 2 port budgets short (south inputs -min 17.3 of 20; scan outputs -max 41.4 of 50); 5939 nets over the peak-noise bound; block 138401 cells
r23,562f567,sarangi_top,main rebuilt with the port budget repair (--only sign-off runs; not released),77.6,0,9.1,,,91383,26661,top rule on; 12 ps hold margin on the data inputs' paths only; 107 budget hold cells; every port budget keeps its margin (south inputs -min 22.6; scan outputs -max 53.6); bound top +28.2 / +6.2 (flat +30.1 / +6.2); 5945 nets over the peak-noise bound; block 137989 cells (138349 after the ECO)
r23,95cd015,lane_part,release 1.3 (clean clone),23.8,0,9.0,,,13845,27832,SIGNOFF PASS; layout as release 1.2 (DEF 95234257); 1617 partition nets over the peak-noise bound
r23,95cd015,sarangi_top,release 1.3 (clean clone),77.6,0,9.1,,,91383,26661,SIGNOFF PASS with all ten faults caught; noise rule on 444 nets; port budget repair (107 hold cells); 12 ps hold margin on the data inputs' paths; 3591 top nets over the peak-noise bound
r23,95cd015,lane_part_eco,release 1.3 (clean clone),24.4,0,9.0,,,13845,27922,SIGNOFF PASS; ECO as release 1.2 (DEF f1feea41)
r23,95cd015,sarangi_top_eco,release 1.3 (clean clone),77.6,0,9.1,,,91383,26661,SIGNOFF FAIL under --release on frozen only (tool row); eco_top_frozen passes
r23,95cd015,flat,routed (sign-off extraction),52.3,0,9.0,,,,137989,delay bound +30.1 / +6.2 (the same after the ECO); every budget keeps its margin; 5945 nets over the peak-noise bound (6017 after the ECO); block 138349 cells after the ECO
r24,058629d,sarangi_top,routed (sign-off extraction; own checks),77.5,0,9.1,,,91383,26661,release 1.3's layout; delay bound top +30.1 / +4.3 with the timer's joint-inputs term off (was +28.2 / +6.2 with it); trials S (double spacing on strict nets: 6521 over the screen) and M (+253 cells) and D (488 strict drivers sized: bound hold -6.4 top; 5866 over) not kept
r25,058629d,flat,routed (sign-off extraction),54.5,0,9.0,,,,137989,release 1.3's layouts byte for byte; delay bound +22.8 / +6.2 (+19.2 / +6.2 after the ECO); every budget keeps its margin; 5945 / 6017 nets over the screen; noise check stops: no immunity table (1051 of 1068 pin simulations completed)
r25,trial E,sarangi_top,routed (slack and electrical only),77.3,0,9.7,,,,,525 strict drivers sized; delay bound top +40.6 / -7.3 and flat -7.4 ps hold; 5834 nets over the screen; not kept
r26,1ea18e6,sarangi_top,routed first layout (slack and electrical),31.3,0,9.5,,,91383,27793,DEF 8448b5a6 before the trunk balance; partition pin skew 10.0 ps; link split -1.5 / -3.8 ps; delay bound top -0.8 ps; not kept
r26,c58fb06,lane_part,routed (sign-off),23.8,0,9.0,,,13845,27832,release 1.3's partition byte for byte
r26,c58fb06,sarangi_top,routed (sign-off),68.4,0,8.2,,,91383,27828,top rebuilt for the SEQ range and the fabric reset; trunk balanced after routing (pin skew 3.8 ps at SS); delay bound top +31.9 / +7.4
r26,c58fb06,lane_part_eco,routed ECO (sign-off),24.4,0,9.0,,,13845,27922,release 1.3's ECO byte for byte
r26,c58fb06,sarangi_top_eco,routed (sign-off),68.4,0,8.2,,,91383,27828,SIGNOFF OPEN on frozen only (tool row); eco_top_frozen passes
r26,c58fb06,flat,routed (sign-off extraction),54.5,0,8.2,,,,139156,delay bound +6.8 / +4.8 (+19.7 / +4.6 after the ECO); every budget keeps its margin; 6257 / 6329 nets over the peak-noise bound; block 139516 cells after the ECO; noise check 8226 / 8321 nets failing with the first immunity table, its three planted faults caught
r27,d4d1494,sarangi_top,routed (stage logs only),,,,,,,26661,release 1.3's top built again in a scratch build (DEF 0622b416) to read its repair steps; not signed off
r27,1f715ae,sarangi_top,routed layout 1 (slack and electrical),27.7,0,11.2,,,91383,26460,setup on global routes by extraction rules with couplings doubled; advance after routing; delay bound top -23.2 flat -52.5; not kept (uncommitted variant of the top flow on 1f715ae)
r27,1f715ae,sarangi_top,routed layout 2 (slack and electrical),68.4,0,11.2,,,91383,,budget repair setup on the bound; delay bound top -4.5 flat -37.8; link split hold -0.5; not kept (uncommitted variant of the top flow on 1f715ae)
r27,1f715ae,sarangi_top,routed layout 3 (slack and electrical),74.2,0,11.4,,,91383,26884,both bound repairs to 38 ps and scan inputs 34 ps late; bound +4.9 / +5.2; over the cell ceiling; not kept (uncommitted variant of the top flow on 1f715ae)
r27,1f715ae,sarangi_top,routed layout 4 (slack and electrical),69.6,0,11.3,,,91383,26414,repair on global routes back to 10 ps; bound top +17.6 flat +17.6; link split 5.0 / 0.5; 5729 nets over the peak-noise bound; not kept (uncommitted variant of the top flow on 1f715ae)
r27,829d476,lane_part,routed (sign-off),23.8,0,9.0,,,13845,27832,release 1.3's partition byte for byte
r27,829d476,sarangi_top,routed (sign-off),69.6,0,11.3,,,91383,26401,layout 5 (DEF c374cfb5): trunk leaves balanced at SS and FF; advance chosen again after routing; delay bound top +21.1 / +10.4
r27,829d476,lane_part_eco,routed ECO (sign-off),24.4,0,9.0,,,13845,27922,release 1.3's ECO byte for byte
r27,829d476,sarangi_top_eco,routed (sign-off),69.6,0,11.3,,,91383,26401,SIGNOFF OPEN on frozen only (tool row); eco_top_frozen passes
r27,829d476,flat,routed (sign-off extraction),54.5,0,9.0,,,,137729,delay bound +21.1 / +6.2 (+21.1 / +7.2 after the ECO); every budget keeps its margin; link split 7.5 / 1.5; 5729 / 5801 nets over the peak-noise bound; noise check 7735 / 7,827 nets failing with the regenerated immunity table; block 138089 cells after the ECO
