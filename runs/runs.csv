run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
keys6,lpm_slice,synth,,,,,,810.4,5512,c9fca1b,KEYS=6 trial; 10 SRAMs
keys7,lpm_slice,synth,,,,,,833.8,5714,c9fca1b,KEYS=7 trial; 11 SRAMs
keys8,lpm_slice,synth,,,,,,857.5,5892,c9fca1b,KEYS=8 trial; 11 SRAMs; chosen
keys9,lpm_slice,synth,,,,,,883.8,6094,c9fca1b,KEYS=9 trial; 12 SRAMs
keys10,lpm_slice,synth,,,,,,906.2,6276,c9fca1b,KEYS=10 trial; 12 SRAMs
place1,lpm_slice,place,0.0052,0.0,-0.0093,,,1035.2,6638,be97972+wt,HB3xp67 port buffers; stages without the platform dont-use list
place2,lpm_slice,place,0.0725,0.0,-0.0118,0,,1028.3,6633,23dba78+wt,dont-use list in every stage; ideal clocks; hold before the tree; overflow from a trial global route
early1,lpm_slice,early,,,,,,,,23dba78+wt,FAIL exceptions: case analysis without reasons
early2,lpm_slice,early,,,,,,,,23dba78+wt,PARTIAL: lock placement exceptions constrained sdc pass
top_standin_place,lpm_top,place,0.033,0,,,,1860.9,11563,23dba78+wt,stand-in slice 160x155 um; estimate; U-ordered scan chains
top_place1,lpm_top,place,,,,,,,,23dba78+wt,stopped in timing-driven global placement (RSZ-2008)
top_place2,lpm_top,place,-0.253,-192.3,,,,,,23dba78+wt,scan_en timed at 1 ns in the flow
top_place3,lpm_top,place,0.026,0,,,,1974.2,12065,23dba78+wt,placed slice abstract; SS; ideal clocks; slice outputs optimistic
function1,both,function,,,,,,,,b609455,bench 10 runs pass; coverage 100% lines and branches; mutants 30/30 and 20/20 each level; lookups_per_cycle 4.0
top_cts1,lpm_top,cts,,,,,,,,008eab1+wt,placed slice abstract (325 fF clock pin); hold repair stopped (RSZ-0060)
top_cts2,lpm_top,cts,,,-0.0717,,,,,008eab1+wt,slice CTS view; balancing delay at the far gates; FF skew to the port reference; RSZ-0060 at 3116 buffers
top_cts3,lpm_top,cts,,,,,,,,008eab1+wt,spine gates at the root; GCLK slew 406 ps; input gate enable slack 1.4 ps
top_cts4,lpm_top,cts,-0.0106,-0.0204,0.0102,,,2368.1,15387,008eab1+wt,feed buffers at the root; insertion 429-518 ps; skew 89 ps; 2428 HB4xp67 hold cells (10.5%)
top_grt1,lpm_top,grt,-0.0394,-0.0487,0.0101,0,,2368.9,15391,008eab1+wt,scan_out[1] on the estimate; no overflow
top_route1,lpm_top,route,0.0481,0,-0.0154,0,0,2368.9,15391,008eab1+wt,extracted; 7 router iterations in 35 min; slices 61 ps early against the newer slice view; skew 152 ps
top_eco1,lpm_top,eco,0.0478,0,-0.0049,0,0,2370.0,15405,008eab1+wt,3 BUFx2 ahead of each branch; skew 98 ps on the view; two SI hold misses at FF
place3,lpm_slice,place,0.0363,0.0,-0.0107,,,1061.1,6761,008eab1+wt,flow SDC frees scan_en and test_mode; scan_en tree of 1474 loads; ideal clocks
cts1,lpm_slice,cts,0.0038,0.0,-0.0042,,,,9952,008eab1+wt,LVT tree and ICGx1; SRAMs hung on gated leaf nets (wrong); flops 325-378 ps; 923 hold buffers
cts2,lpm_slice,cts,,,,,,,,008eab1+wt,pin buffer before the tree left the gates' net unbuilt; flops 181-412 ps; DPL-0036
cts3,lpm_slice,cts,0.0183,0.0,0.0100,,,1291.2,9223,008eab1+wt,pin buffer after the tree; ICGx4; flops 276-323 ps; 2122 BUFx2 hold buffers (12% of area)
grt3,lpm_slice,grt,,,,1801,,,,008eab1+wt,GRT-0116; all overflow within 25 um of the request pins beside the bucket table
place4,lpm_slice,place,0.0604,0.0,-0.0109,,,1060.9,6763,008eab1+wt,routability-driven placement; scan chains grouped by clock gate
cts4,lpm_slice,cts,0.0201,0.0,0.0061,,,1204.9,8278,008eab1+wt,SLVT clock cells; HB1xp67 for hold (1179); flops 208-256 ps; global route still congested and stopped
place5,lpm_slice,place,0.0398,0.0,-0.0116,,,1063.5,6817,008eab1+wt,bucket table on the north core edge
grt5,lpm_slice,grt,-0.0254,-0.0685,-0.0075,0,,1214.5,8523,008eab1+wt,SRAM clock buffer at the driving net; key bank 0 clock at 332 ps; rejected
grt6,lpm_slice,grt,0.0096,0.0,0.0062,0,,1234.5,8704,008eab1+wt,SRAMs left on the tree; flops 244-293 ps; 1515 hold buffers; rejected
cts7,lpm_slice,cts,0.0032,0.0,0.0059,,,,,008eab1+wt,final tree; SRAM buffer at its pin from the nearest early gate net; 1117 hold buffers
grt7,lpm_slice,grt,0.0236,0.0,0.0061,0,,1203.5,8315,008eab1+wt,flops 195-243 ps; SRAMs 202-251 ps; 123048 um global wire
route7,lpm_slice,route,,,,,1,1203.5,8315,008eab1+wt,64 passes; one M5 short at the bucket table pins; 106505 um wire
eco7,lpm_slice,eco,,,,,,,,008eab1+wt,reroute of the two shorted nets: 85 then 78 markers; first try stopped at 18 min; second ended in DRT-1231 at 28 min
final7,lpm_slice,final,0.0456,0.0,-0.0035,,1,1203.5,8315,008eab1+wt,extracted; hold miss scan_in[3] to s5_dst[53] SI at FF; insertion 234 ps; flops 184-228 ps
signoff1,lpm_slice,signoff,0.0467,0.0,-0.0036,,0,1203.5,8315,008eab1+wt,FAIL: structure (unread request bits; allowed since) slack (hold FF -3.6 ps) clocks (TT slew 63.3 ps) routing and lvs (one short); IR 0.15%
top_eco2,lpm_top,eco,0.0231,0,-0.0170,0,0,2370.4,15406,008eab1+wt,routed slice view; clock leaves split; before the flavour swaps
top_final1,lpm_top,final,0.0231,0,-0.0031,0,0,2370.4,15406,008eab1+wt,after LVT swaps of 6 clock gates and 4 buffers; flat insertion 385-471 ps and skew 86 ps at SS
top_signoff1,lpm_top,signoff,0.0416,0,-0.0039,0,0,2370.4,15406,008eab1+wt,FAIL: macros lvs slack levels; drc routing clocks electrical power ir pass
own1,both,checks,0.0192,0,-0.0086,,,,,28424d4,flat SS; insertion 424.3 ps skew 75.9 ps; hold buffers 5.67% and 10.46%; SLVT 12.78% and 0%; idle 4.56%; scan shift pass
signoff2,lpm_slice,signoff,0.0467,0.0,-0.0036,,0,1203.5,8315,6b66fd5,OPEN routing lvs slack clocks; record failed on power 8.08 to 31.08 mW with macro powers; IR 0.15%
signoff2,lpm_top,signoff,0.0416,0,-0.0039,0,0,2370.4,15406,6b66fd5,OPEN macros lvs slack levels; IR 1.29% at 127.8 mW with slices at 31.08 mW
place8,lpm_slice,place,0.0398,0.0,-0.0116,,,1063.5,6817,c3df5be,second pass from synthesis at 5 threads; identical to place5; a clean checkout gave the same database
cts8,lpm_slice,cts,-0.0053,-0.0136,0.0046,,,1223.5,8653,c3df5be,three slow leaves split (55 to 72 ps at SS); flops 191-255 ps; key bank SRAMs 272-276 ps
grt8,lpm_slice,grt,0.0238,0.0,0.0060,0,,1227.0,8704,c3df5be,123594 um; same MD5 in a clean checkout
route8,lpm_slice,route,,,,,1,1227.0,8704,c3df5be,67 min; one M4 marker net2660 against the bucket table at its east pins
eco8a,lpm_slice,eco,,,,,,,,2d4e5c1,extraction in the ECO session: 320830 markers after the first pass; stopped
eco8b,lpm_slice,eco,0.0364,0.0,-0.0009,,,,,d191193,57 nets rerouted; 109 and 85 markers; stopped on DRT-1231 at res_data[51] D
eco8c,lpm_slice,eco,,,,,1,1228.6,8732,c8e8d7a,2413 nets rerouted (neighbours of new cells); 2107 then 313 markers; ended on the same M4 marker
final8,lpm_slice,final,0.0395,0.0,0.0052,,1,1228.6,8732,c8e8d7a,SS and FF; 107408 um; five drivers over 300 ps swapped to SLVT after it
signoff8a,lpm_slice,signoff,0.0395,0.0,0.0051,,1,1228.6,8732,c8e8d7a,FAIL: routing (M4 marker) electrical (3 hold buffers over 320 ps slew) record (area) and stale pending rows; drc ir mutants pass
signoff8b,lpm_slice,signoff,0.0323,0.0,0.0051,,1,1228.6,8732,c8e8d7a,OPEN routing only; 26 passed; recorded; clock slew 56.5 ps at TT; IR 0.15%
top_cts_pass2,lpm_top,cts,-0.0009,,0.0024,,,2303.7,14581,c3df5be,on slice views from before the slice ECO; 1291 hold buffers (5.7%)
top_grt_pass2,lpm_top,grt,0.0051,,0.0051,0,,2312.6,,c3df5be,300359 um
top_route_pass2,lpm_top,route,0.0003,,0.0002,,0,,,c3df5be,39 min; hold +12.4 ps at TT
top_eco_pass2a,lpm_top,eco,,,,,,,,c8e8d7a,stopped on DRT-1231 at u_port3.a_data[110] SE in its third pass
top_eco_pass2b,lpm_top,eco,,,,,0,,,14529aa,2276 nets routed again; 0 markers
top_final_pass2,lpm_top,final,0.0151,,0.0042,,0,2314.6,14685,14529aa,hold +13.2 ps at TT; 271340 um
own3,both,checks,0.0015,0,0.0042,,,,,14529aa,flat met; insertion 389.1 ps; skew 109.6 ps at SS (fails); hold buffers 7.52% and 5.81%; SLVT 12.31% and 0%; scan shift and four-state pass
mend_trial_v4,lpm_slice,eco,,,,,105,,,9061587,V4 blockage along the bucket table's pin edge and 36 nets routed again (8 threads): DRT-1231 once then 105 markers after 64 passes; dropped
slice_mend3,lpm_slice,eco,,,,,0,,,9061587,wire edit of net2660 at wd_in[8]; 6 detour elements replaced by one M4 wire; LEF and Liberty unchanged
signoff9,lpm_slice,signoff,0.0323,0.0,0.0051,,0,1228.6,8732,9061587,PASS 28 checks; record passed
clean3,lpm_slice,signoff,0.0323,0.0,0.0051,,0,1228.6,8732,8f494b6,clean checkout under make signoff at 7 threads; PASS 27 (lock n/a); databases same MD5 as working build; stopped in top route
top_cts_pass3,lpm_top,cts,0.0039,,0.0050,,,2299.1,,da5f2f4,one balance target for every spine group; 1239 hold buffers (5.5%)
top_grt_pass3,lpm_top,grt,0.0115,,0.0051,0,,,,da5f2f4,299900 um
top_route_pass3,lpm_top,route,0.0117,,-0.0010,,0,,,da5f2f4,46 min; 270864 um; hold at FF before the ECO
top_eco_pass3a,lpm_top,eco,,,,,414,,,da5f2f4,DRT-1231 twice at u_port2 scan inputs; third try ended with 414 markers
top_eco_pass3b,lpm_top,eco,,,,,0,,,8cfcdbe,every net routed again on its guide; 37.5 min
top_final_pass3,lpm_top,final,0.0011,,0.0025,,0,2309.1,,8cfcdbe,1259 hold buffers (5.6%)
top_eco_pass4,lpm_top,eco,0.0449,,-0.0010,,0,,,b4734e7,leaves split at 50 ps TT (3); 22 output-path buffers to LVT; every net routed again; 44 min 56 s; 271057 um
top_final_pass4,lpm_top,final,0.0489,,0.0014,,0,2310.1,14641,b4734e7,hold stage: clkbuf_leaf_1__3797_ to RVT (FF hold -1.0 to +1.4 ps); 1261 hold buffers (5.57%)
own4,both,checks,0.0338,0,0.0014,,,,,d2e0a50,flat met in both modes (shift FF -0.5 ps before the reference fix); insertion 384.6 ps; skew 88.5 ps at SS; slice budgets miss
clean5_slice,lpm_slice,signoff,0.0323,0.0,0.0051,,0,1228.6,8732,c3e680b,clean checkout at 7 threads; PASS 27 (lock n/a); databases and views same MD5 as working build
clean5,both,signoff,0.0468,0,0.0014,,0,2310.1,14641,ca49e6c,make signoff after fast-forward; slice and top PASS (lock n/a); top same MD5 from the clock tree on; own checks pass but slice budgets
slice_pass5,lpm_slice,signoff,0.0232,0,0.0061,,0,1206.4,8385,c77d98f,rebuilt from synthesis on the new port budgets; placement differs from pass 4; mend separates hold_data[7]/[8] on the shared M5 track; PASS 28
top_pass5,lpm_top,signoff,0.0190,0,-0.00006,,0,2307.1,14600,c17f642,rebuilt from synthesis on the new slice views; hold stage at 3 ps margin; OPEN on hold at FF (req1_data[57]); 6 ps margin read -1.6 ps
own5,both,checks,0.0195,0,0.0036,,,,,c17f642,flat met; insertion 369.7 ps; skew 68.0 ps at SS; idle 5.28% TT 7.86% SS with SPEF; clock gating pass and faults caught; slice budgets miss on the spine side
top_eco6a,lpm_top,eco,,,,,,,,ad607e9,ECO with request and core scan inputs timed 4 ps early for hold: 131 hold buffers (11 in pass 5); 857 cells new or moved; incremental global route still running after 90 min on one thread; stopped
top_eco6b,lpm_top,eco,,,,,,,,ad607e9,without the 4 ps input margin: 46 hold buffers; slices balanced (0 branch buffers); incremental global route in maze routing for over 30 min on one thread; stopped; ECO switched to a full global route
top_eco6c,lpm_top,eco,,,,0,0,,,9ea654a,full global route in the ECO: 0 overflow; 46 hold buffers; slices 2.1 ps before the spine at SS so no branch buffer; 62 scan-output buffers to LVT; 0 markers; eight u_port0 scan hops miss hold at FF by up to 5.7 ps after the old hold stage
top_hold6d,lpm_top,final,0.0422,0,0.0005,,,2310.4,14631,b189648,hold stage walks the launching clock path: seven clock buffers to RVT and two gates to LVT; hold at FF from -8.0 to +0.5 ps in the flow session
slice_pass6,lpm_slice,signoff,0.0232,0,0.0061,,0,1206.4,8385,3a033d7,layout of pass 5 (c77d98f) signed off again with the new configuration; PASS 29
top_pass6,lpm_top,signoff,0.0387,0,0.00045,,0,2310.4,14631,b189648,rerun from the ECO: slices balanced on flop means; scan-output wires LVT; full global route; hold stage walks the launching clock path; PASS 30; clock slew 58.0 ps at TT
own6,both,checks,0.0372,0,0.0005,,,,,b189648,"flat met; insertion 347.2 ps; skew 48.9 ps at SS; slice budgets pass (spine +18.8/+5.1, slice +9.8); idle 5.34% TT 7.91% SS; hand-off SDC check and faults pass"
release_slice,lpm_slice,signoff,0.0232,0,0.0061,,0,1206.4,8385,516d89f,release 1.0 clean checkout at 12 threads; databases as pass 6; sign-off PASS 28 and release PASS 29 (lock n/a outside the project folder)
release_top,lpm_top,signoff,0.0387,0,0.00045,,0,2310.4,14631,516d89f,release 1.0 clean checkout at 12 threads; databases as pass 6 from the tree on; sign-off PASS 30; release PASS 30 with 11 of 11 faults caught
release_own,both,checks,0.0372,0,0.0005,,,,,516d89f,release 1.0: every own check passes; figures as pass 6; CI 13 passed on a fresh clone
relwork_top,lpm_top,signoff,0.0387,0,0.00045,,0,2310.4,14631,e368521,release run on the working build: FAIL on one fault (floorplan_bad_top text printed by the clean copy too); fixed in 516d89f
release10_top_fix,lpm_top,signoff,0.0625,0,0.0025,,0,2305.6,14586,8f96e52,release 1.0 top rebuilt without optimize_mirroring; sign-off 30 passed and record failed on setup (renewed in 13a299c)
release10_slice_here,lpm_slice,signoff,0.0232,0,0.0061,,0,1206.4,8385,8f96e52,release 1.0 slice rebuilt on this machine; sign-off PASS 29 (lock passes in the working tree)
hs_slice_run1,lpm_slice_hash_select,eco,-0.1553,,-0.0224,,1,,,faa3839,hash select ECO trial: no tap buffers; bucket address late; release timing ECO stopped on RSZ-3009 (dont_touch)
hs_slice_run2,lpm_slice_hash_select,eco,-0.4355,,-0.0214,,1,,,a72a86e,tap buffers; router detoured request nets through the full strip; release timing ECO stopped on RSZ-0074
hs_slice_run4,lpm_slice_hash_select,eco,-0.0153,,-0.0241,,1,,,fafb4ec,new cells spread to bins under 70%; release timing ECO ended in GRT-0116 congestion
hs_slice_run6,lpm_slice_hash_select,signoff,0.0078,,0.0035,,1,1380.0,9597,702c56a,own repair after renaming buffer nets; SIGNOFF FAIL 24 passed: electrical routing lvs equiv gatesim record; frozen PASS
hs_top,lpm_top_hash_select,signoff,0.0640,,0.0032,,,2305.6,14586,702c56a,no timing ECO needed; SIGNOFF FAIL 26 passed: levels macros lvs drc gatesim record; frozen PASS
hs_slice_run7,lpm_slice_hash_select,eco,,,,,,,,6c6aae1,routing obstructions outside release 1.0's box during the route; taps by their drivers; 12 parity registers on new gates; stopped after 30 min in global route
hs_slice_run8a,lpm_slice_hash_select,eco,,,,,,,,6c6aae1,as 7 with taps spread; stopped after 20 min in global route
hs_slice_run8b,lpm_slice_hash_select,eco,,,,,,,,6c6aae1,as 8a with global route allowed to end congested; detailed route stalled near 1265 markers (534 M6 shorts); stopped
hs_slice_run9a,lpm_slice_hash_select,eco,,,,,,,,6c6aae1,run 4 placement with 12 parity registers on new gates and obstructions only after the route; stopped after 15 min in global route
hs_slice_run10a,lpm_slice_hash_select,eco,,,,,,,,6c6aae1,as 9a with global route allowed to end congested; 457 markers after 12 iterations; stopped
hs_slice_run11,lpm_slice_hash_select,signoff,0.0024,,0.0037,,1,1397.7,,ca3af80 working tree,die area cut to release 1.0's box while routing; new gates globally placed north of the macro band; taps by their drivers; SIGNOFF FAIL 26 passed: electrical (59 pins at SS) routing (1 corner spacing) record; lvs frozen PASS; box equal to release 1.0's
hs_slice_run11b,lpm_slice_hash_select,signoff,,,,,1,,,ca3af80 working tree,run 11 plus design repair on the repaired route's extraction (41 buffers): electrical 13 pins at SS; routing and lvs: hold_data[8]/[9] short
hs_slice_run11c,lpm_slice_hash_select,signoff,-0.0006,,-0.0130,,1,,,ca3af80 working tree,stronger drivers (flops included) before design repair: electrical 11 pins; clock slew 109 ps (flops upsized); hold -13.0 ps FF; routing: hold_data[7] short after mending
hs_slice_run11d,lpm_slice_hash_select,signoff,0.0025,,0.0037,,0,1401.9,,c009309,flow of c009309 built stage by stage: output buffers on new flops and stronger drivers before design repair; release mending mended the one marker; SIGNOFF FAIL 28 passed: record; equiv open (tool row); electrical routing lvs slack clocks frozen PASS
hs_top_run11d,lpm_top_hash_select,signoff,0.0634,,0.0032,,0,2305.6,14586,c009309,top ECO on run 11d's slice: no cell changed; SIGNOFF OPEN 30 passed: levels open (slice open); routing lvs drc frozen PASS; record written
hs_own_run11d,both,checks,0.0444,,0.0032,,,,,c009309,own checks on run 11d and its top: 14 of 14 pass; slice budgets pass (scan_out[3] +0.7 ps); idle 4.53% TT 7.01% SS (estimate)
hs_slice_run12,lpm_slice_hash_select,signoff,0.0024,,0.0032,,1,1413.4,,c009309,probe: parity registers on the new synthesis's gates (HS_PATCH_ARGS empty); global route ends with the north placement; scratch sign-off: equiv PASS; FAIL frozen (2 release cells moved by the timing repair's legalization) electrical (2 pins) routing (hold_data[9] after mending) record
hs_slice_run13a,lpm_slice_hash_select,repair,-0.0761,,-0.0249,,1,,,07f1b79,full cones with kept wires FIXED; design repair before the route resized 17 release cells and gave them back; the incremental global route took up 164 unchanged release nets (scan_out[3] net among them); timing repair stopped: resized output2114 had moved (resizer keeps the centre)
hs_slice_run13,lpm_slice_hash_select,signoff,0.0043,,-0.0016,,96,1412.5,,b6c672b,full cones; kept wires FIXED; design repair on ECO nets only; wires taken up by global route put back (116); repair setup +7.4 at route; slew passes 24 flop buffers 30+3 repeaters; SIGNOFF FAIL 24 passed: equiv frozen electrical PASS; routing lvs drc (shorts under held wires) slack (hold -1.6 ps FF) clocks (60.3 ps TT) record FAIL
hs_slice_run13b,lpm_slice_hash_select,route,,,,,,,,working tree after b6c672b,taps of the bucket table's write data nets on their inverters' inputs; stopped in the ECO route when the landing came near
hs_slice_run14a,lpm_slice_hash_select,route,,,,,1,,,9b55b50,flow of 9b55b50 at 7 threads: ECO route ended with the hold_data[7]/[8] M5 short at the bucket table; the stage then failed on its script edited under the running session (not a flow result)
hs_slice_run14b,lpm_slice_hash_select,signoff,0.0075,,0.0062,,0,1411.7,9858,c47bd64,inverter taps (11) keep the bucket table's write data nets; clock leaf copy (60.3 ps TT at the route); slew-stage design repair off unchanged release nets; every route 0 markers; SIGNOFF PASS 30 passed: equiv frozen routing lvs drc clocks (45.5 ps TT) electrical PASS
hs_top_run14b,lpm_top_hash_select,signoff,0.0625,,0.0032,,0,2305.6,14586,c47bd64,top ECO on run 14b's slice: no timing ECO needed; SIGNOFF PASS 32 passed; levels reads run 14b; clock slew 55.5 ps TT
hs_own_run14b,both,checks,0.0402,,0.0032,,,,,c47bd64,own checks on run 14b: 13 of 14; slice budgets FAIL slice side scan_out[3] -6.6 ps at SS (net2177 routed again by the ECO route: 17.6 fF against 11.9)
hs_slice_run14c,lpm_slice_hash_select,signoff,0.0075,,0.0062,,0,1411.7,9858,1c76af9,run 14b from the mending on with SLVT twins on the worst path of output ports under 20 ps at SS (scan_out[3] +6.7 to +22.3 ps); SIGNOFF PASS 30; record written; release PASS 30
hs_top_run14c,lpm_top_hash_select,signoff,0.0625,,0.0032,,0,2305.6,14586,1c76af9,top ECO on run 14c's slice: no timing ECO; SIGNOFF PASS 31 with --record; levels reads run 14c
hs_own_run14c,both,checks,0.0402,,0.0032,,,,,1c76af9,own checks on run 14c: 14 of 14 pass; slice budgets slice side +7.7 ps scan_out[3]; idle 4.49% TT 6.98% SS (estimate)
hs_release_run14c,both,release,,,,,,,,1c76af9,signoff run --release on run 14c: slice PASS 30 (faults N/A: none listed); top PASS 32 with faults 10 of 10
hs_clean_slice,lpm_slice_hash_select,signoff,0.0075,,0.0062,,0,1411.7,9858,d150d36,clean-checkout make signoff (18:37 to 21:58 UTC; 0 steps failed): slice ECO at 7 threads equal to run 14c byte for byte; SIGNOFF PASS 30; release PASS 30 (faults N/A); record PASS; floorplan check FAIL on chain balance (391 404 364 364)
hs_clean_top,lpm_top_hash_select,signoff,0.0625,,0.0032,,0,2305.6,14586,d150d36,clean-checkout make signoff: top start at 8 threads equal to the working build's; no timing ECO; SIGNOFF PASS 32 (lock levels record PASS); release PASS 32 with faults 10 of 10
hs_clean_own,both,checks,0.0402,,0.0032,,,,,d150d36,clean-checkout make signoff: own checks 14 of 14; slice budgets slice side +7.7 ps scan_out[3]; idle 4.49% TT 6.98% SS (estimate)
hs_clean_slice_fault,lpm_slice_hash_select,release,0.0075,,0.0062,,0,1411.7,9858,dbcde89,signoff run --release on the clean-checkout build with the slice ECO's planted fault cone_equiv_bad: SIGNOFF PASS 31; faults 1 of 1 caught
trial1,lpm_slice_1200,grt,0.0687,,-0.0092,0,,1332.6,9228,362e9d0,release 1.1 RTL at 0.833 ns in the replayed footprint (build folder lpm_slice_1200_trial); no overflow; 53.45% at the floorplan; reset input -47.0 ps against its budget
trial1,lpm_top_1200,place,-0.0573,,,,,,,362e9d0,release 1.1 RTL at 0.833 ns on the trial slice's placed abstract; scan_out[16] -57.3 ps and scan inputs +6.3 ps in func; every other class positive
build1,lpm_slice_1200,signoff,0.0580,,0.0061,,0,1336.6,9118,ca4c9e8,fresh 1.2 slice (85 min at 12 threads); mending extended for the hold_data[8] short (dfca490); SIGNOFF PASS 29 with --record; release PASS 30 with faults 2 of 2
build1,lpm_top_1200,signoff,0.0102,,0.0032,,0,2287.2,14348,ca4c9e8,ECO then trim of 25 delay cells and 18 clock buffer swaps by endpoint; SIGNOFF FAIL only on clocks (ring leaf slew 98.0 ps at TT on 5 pins; pending); IR 1.48%; 146.5 mW
build1,both,checks,0.0121,,0.0032,,,,,ca4c9e8,make speed-1200-checks: 14 of 15; slice budgets fail on the spine's result hold at FF (-9.5 ps, release split of 7 ps); insertion 355.8 ps, skew 64.4 ps; idle 5.25% TT 7.51% SS (estimate)
wk_trial,lpm_top_write_keep,signoff,0.0577,,0.0038,,,,,03faa70,release 1.3 top on release 1.0's slice abstract (5 threads); sign-off timing groups only (slack clocks constrained exceptions sdc crossings equiv electrical) pass
wk1,lpm_slice_hash_select,signoff,0.0075,,0.0062,,0,1411.7,6650,03faa70,release 1.1's slice rebuilt on this machine (12 then 7 threads); SIGNOFF PASS 31 with record 20 of 20; release PASS
wk1,lpm_top_write_keep,signoff,0.0353,,0.0038,,0,2309.0,14612,03faa70,fresh 1.3 top (8 threads); every check passes but faults (write_keep_bad unjudged by coverage and mutants); own checks 12 of 13 with the slice side of rst_n at -10.9 ps (INVx1 driver at 226 ps slew)
wk2,lpm_top_write_keep,signoff,0.0415,,0.0031,,0,2309.1,14612,0462ea3,INVx3 LVT driver on each slice rst_n in the ECO; SIGNOFF PASS 30 with --record; IR 1.30%; 128.6 mW; clock slew 57.7 ps at TT
wk2,both,checks,0.0442,,0.0031,,,,,0462ea3,make write-keep-checks: 14 of 14; slice side of rst_n +11.6 ps; insertion 360.1 ps skew 52.6 ps; idle 4.49% TT 6.98% SS (estimate)
build2,lpm_slice_1200,signoff,0.0580,,0.0061,,0,1336.6,9118,36206f6,1.2 slice rebuilt unchanged (12 threads); SIGNOFF PASS 30 with record 20 of 20 against build1; release PASS with faults 3 of 3 (write_keep_bad added)
build2a,lpm_top_1200,signoff,0.0097,,-0.0195,,,,,8615ddc,first final of the 1.2 top with the ring node and leaf buffer move; probe --only slack clocks: clock slew passes; hold FF -19.5 ps at ring_in_first (split leaf copy 160 um from its parent)
build2b,lpm_top_1200,final,0.0112,,-0.0121,,,,,bcd7236,trim stage repairs hold of both domains (290 buffers): pipeline 1 clock gate feed 29.6 fF after the route; hold FF -23.7 ps before and -12.1 ps after the hold stage; not signed off
build2,lpm_top_1200,signoff,0.0137,,0.0033,,0,2292.5,14371,36206f6,release 1.3 ring node; leaf buffer moved to its registers (clock slew 34.4 ps at TT); ring hold repaired in the trim stage (21 buffers); SIGNOFF PASS 30 with --record; release FAIL only on faults 14 of 15 (slice_budgets_bad unjudged while the slice budget check fails), record 21 of 21; IR 1.48%; 146.5 mW
build2,both,checks,0.0134,,0.0033,,,,,36206f6,make speed-1200-checks: 15 of 16; slice budgets fail on the spine side (wr_valid setup -2.0 ps SS; wr_addr hold -1.4 ps FF); insertion 364.6 ps skew 73.0 ps; idle 5.23% TT 7.50% SS (estimate)
