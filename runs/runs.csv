run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
01a_place_terms8,2026-12-24,before 75e6d15,5_place,-278.8,-10501.1,-13.9,,,7582.1
01b_place_terms11,2026-12-24,75e6d15,5_place,-72.5,-1046.2,-13.5,,,8602.3
02_route,2026-12-24,605ed99 (RTL of 75e6d15),cts,-59.0,-6283.7,14.4,,,9869.7
02_route,2026-12-24,605ed99 (RTL of 75e6d15),global_route,-142.1,-5477.2,-24.4,0,,10167.5
02_route,2026-12-24,605ed99 (RTL of 75e6d15),final,-168.9,-9429.0,-26.1,0,0,10167.5
04_rtl_timing,2026-12-24,bd2ad24,5_place,2.2,0.0,-13.5,,,8949.2
05_closure,2026-12-24,8867cf4 (RTL of bd2ad24),5_place,-0.8,-3.8,-14.1,,,8954.0
05_closure,2026-12-24,8867cf4 (RTL of bd2ad24),cts,0.5,0.0,14.7,,,9624.6
05_closure,2026-12-24,8197f13 (RTL of bd2ad24),global_route,-0.4,-0.8,12.6,0,,9736.3
05_closure,2026-12-25,59f8819 (RTL of bd2ad24),route (extracted),-120.0,-22900.9,1.6,0,0,9736.3
05_closure,2026-12-25,59f8819 (RTL of bd2ad24),final,-393.3,-116122.7,-13.9,0,0,9774.2
06_closure,2026-12-25,23fda5e (RTL of bd2ad24),5_place,-16.0,-845.3,-13.7,,,8973.1
06_closure,2026-12-25,23fda5e (RTL of bd2ad24),cts,1.3,0.0,14.7,,,9802.5
06_closure,2026-12-25,f6c0759 (RTL of bd2ad24),global_route,-8.7,-35.1,12.1,0,,9915.6
06_closure,2026-12-25,f6c0759 (RTL of bd2ad24),route (extracted),-34.3,-397.0,-4.2,0,0,9915.6
06_closure,2026-12-25,46f89c8 (RTL of bd2ad24),final (after full reroute),-7.1,-11.8,8.5,0,0,9954.9
06_closure,2026-12-25,46f89c8 (RTL of bd2ad24),final (after swaps; sign-off),3.5,0.0,8.5,0,0,9954.9
06_eco1,2026-12-25,acca3f8 (ECO 1 patch on bd2ad24),final (after swaps; sign-off),11.7,0.0,10.0,0,0,9952.8
07_rebuild,2026-12-25,2547964 (clean checkout; RTL of bd2ad24),final (after swaps; sign-off),3.5,0.0,8.5,0,0,9954.9
07_eco1,2026-12-25,c74ad3e (ECO 1 patch on bd2ad24),final (after swaps; sign-off),5.5,0.0,9.4,0,0,9954.7
07_eco2,2026-12-25,65212a4 (ECO 2 patch of b9e1046 on bd2ad24),final (after swaps; sign-off),7.1,0.0,9.4,0,0,10001.3
08_release,2026-12-25,8fb6e72 (clean checkout; RTL of bd2ad24),final (after swaps; sign-off),3.5,0.0,8.5,0,0,9954.9
08_release_eco1,2026-12-25,8fb6e72 (clean checkout; ECO 1 patch on bd2ad24),final (after swaps; sign-off),5.5,0.0,9.4,0,0,9954.7
08_release_eco2,2026-12-25,8fb6e72 (clean checkout; ECO 2 patch on bd2ad24),final (after swaps; sign-off),7.1,0.0,9.4,0,0,10001.3
09_review,2026-12-25,27f443f (bench change; run 08's databases),review (DRC and mutant draws; function checks again),3.5,0.0,8.5,0,0,9954.9
10_margin_base,2026-12-26,eb0ddc3 (run 08's 7_repair database),final (after slew and setup swaps; sign-off),13.8,0.0,8.5,0,0,9954.9
10_margin_eco1,2026-12-26,21d58c8 (ECO 1 patch on the run 10 base),final (after slew swaps; sign-off open on the reroute goal),17.2,0.0,8.9,0,0,9953.4
11_base_clean,2026-12-26,ecdac2c (clean checkout; RTL of bd2ad24),final (after slew and setup swaps; same netlist and DEF as run 10),13.8,0.0,8.5,0,0,9954.9
11_eco1_route,2026-12-26,4504040 (ECO 1 patch on the run 10 base),ECO routing round 4 of 8 (stopped: 4 router markers),,,,,4,
12_base_first,2026-12-27,05e24b5 (RTL of 05e24b5),final (after slew swaps; scan enable leaf at 372.9 ps),10.4,0.0,12.8,0,0,9910.4
12_base,2026-12-27,0bb8fda (RTL of 05e24b5),final (after swaps; sign-off: port register skew over),13.0,0.0,13.2,0,0,9911.9
12_eco1,2026-12-27,199d63d (ECO 1 patch on the run 12 base),final (after swaps; sign-off: port register skew over; reroute goal open),14.4,0.0,12.1,0,0,9910.2
12_eco2,2026-12-27,199d63d (ECO 2 patch on the run 12 first ECO),final (stopped: 450 cells changed against 400),12.7,0.0,-12.6,0,,
13_base,2026-12-27,d2a769c (RTL of 05e24b5; stages 1 to 5 as run 12),final (sign-off: pass),12.1,0.0,9.0,0,0,9941.8
13_eco1,2026-12-27,998f25d (ECO 1 patch on the run 13 base),final (sign-off: clock-pin slew at TT 60.3 ps on 3 pins; reroute goal open),13.9,0.0,9.3,0,0,9940.2
13_eco2_first,2026-12-27,998f25d (ECO 2 patch on the run 13 first ECO),final (flow extraction; flag paths to the flip flops -70.8 ps),-70.8,-1436.1,8.5,,0,9994.5
13_eco2_second,2026-12-27,adcfbce (ECO 2 patch on the run 13 first ECO),final (sign-off stopped: 180 nets without parasitics; one SI pin at 329.8 ps),11.6,0.0,8.1,,0,9997.3
13_eco2,2026-12-27,633a9bf (ECO 2 patch on the run 13 first ECO),final (flow extraction; no sign-off; sign flops misplaced),-23.0,-205.1,9.3,,0,9997.4
14_eco2_trial,2026-12-27,08b4c46 (ECO 2 patch on the run 13 first ECO; 7 threads),final (flow extraction; flag paths -117.9 ps after routing; swap budget reached),-31.6,-393.2,8.9,,0,9997.6
14_base,2026-12-27,c6fc723 (stages 1 to 7 as run 13; last stages at 8 threads),final (sign-off: pass),12.1,0.0,9.0,0,0,9941.8
14_eco1,2026-12-27,c6fc723 (ECO 1 patch of da4ccb2 on the run 14 base),final (sign-off: open; rerouted nets goal),13.9,0.0,9.3,,0,9940.2
14_eco2_first,2026-12-27,5f1a090 (ECO 2 patch on the run 14 first ECO),final (flow extraction; 322.7 ps slew at a flag buffer input; sign-off equivalence pass),14.3,0.0,9.2,,0,9997.7
14_eco2,2026-12-27,114fce6 (ECO 2 patch on the run 14 first ECO),final (sign-off: open; rerouted nets goal),15.1,0.0,9.6,,0,9997.7
15_eco1,2026-12-27,8d547f6 (ECO 1 patch on the run 14 base; changed nets routed beside held wiring; 7 threads),final (sign-off: pass),12.1,0.0,9.0,,0,9940.1
16_base,2026-12-27,3799dba (base scripts of c6fc723; stages to the repair at 12 threads and the last at 8),final (sign-off: pass),12.1,0.0,9.0,0,0,9941.8
16_eco1,2026-12-28,3799dba (ECO 1 patch on the run 16 base; held wiring as drawn; 7 threads),final (sign-off: pass),12.1,0.0,9.0,,0,9940.2
16_eco2_first,2026-12-28,3799dba (ECO 2 patch on the run 16 first ECO),eco route (stopped after round 3: 12 checker markers on nets free to move),,,,,,
16_eco2,2026-12-28,576e1f2 (ECO 2 patch on the run 16 first ECO; its routing stage and the steps after it on the edits of 3799dba),final (sign-off: fail; slew over the limit on 9 pins at SS on two changed nets),12.3,0.0,9.0,,0,9997.3
17_eco2,2026-12-28,fe13943 (slew repair after routing; on the routed second ECO of run 16),final (sign-off: pass),12.3,0.0,9.0,,0,9997.6
17_eco_rebuild,2026-12-28,f66bdf2 (make eco2 from the edits on the run 16 base; both ECO revisions),final (DEF of both revisions byte for byte those of 16_eco1 and 17_eco2; sign-off not run again),12.3,0.0,9.0,,0,9997.6
