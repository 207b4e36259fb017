run,level,stage,period_ps,cells,cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
slice_synth_256,sched_slice,synthesis,1250,20272,2616,,,,,,,slice_synthesis.rst
slice_synth_224,sched_slice,synthesis,1250,19970,2570,,,,,,,slice_synthesis.rst
slice_synth_192,sched_slice,synthesis,1250,19526,2520,,,,,,,slice_synthesis.rst
slice_trial,sched_slice,placement (stand-in netlist),1250,2055,395,29.33,-0.17,-0.17,-21.39,,,slice_floorplan_trial.rst
slice_place_1,sched_slice,placement,1250,21303,3034,47.45,-3.10,-6.36,-8.41,,,slice_place.rst
slice_place_2,sched_slice,placement,1250,21184,3014,47.31,2.65,0.00,-8.41,,,slice_place.rst
slice_place_3,sched_slice,placement,1250,21185,3015,47.33,-1.59,-1.59,-4.30,0,,slice_place.rst
slice_place_4,sched_slice,placement,1250,21115,3007,47.27,3.15,0.00,-4.07,0,,slice_place.rst
top_place_1,sched_top,placement (checks failed),1250,19181,2805,,127.44,0.00,-7.87,,,top_place.rst
top_place_2,sched_top,placement,1250,19212,2814,,124.56,0.00,-9.08,0,,top_place.rst
top_place_3,sched_top,placement,1250,19177,2816,,25.82,0.00,-8.95,0,,top_place.rst
top_place_4,sched_top,placement,1250,19144,2813,,26.64,0.00,-9.07,0,,top_place.rst
slice_place_5,sched_slice,placement,1250,21375,3038,47.48,1.77,0.00,-7.36,0,,slice_place.rst
slice_cts_1,sched_slice,clock tree (clustered sinks; trial),1300,23817,3349,49.61,-128.28,-31906.67,-119.49,,,slice_route.rst
slice_cts_2,sched_slice,clock tree (level balanced; BUFx2 hold),1300,28816,3743,52.33,5.38,0.00,0.39,,,slice_route.rst
slice_cts_3,sched_slice,clock tree (level balanced; HB hold),1300,26472,3645,51.65,6.23,0.00,4.62,,,slice_route.rst
slice_grt_3,sched_slice,global route (repaired),1300,27148,3735,52.26,-82.46,-4392.10,-23.69,0,,slice_route.rst
slice_final_3,sched_slice,final (extracted; signoff FAIL),1300,27148,3735,52.26,-51.38,-1923.48,-12.77,0,2,slice_route.rst
top_place_5,sched_top,placement,1300,19157,2817,,76.64,0.00,-9.07,,,top_route.rst
top_cts_5,sched_top,clock tree (slice trunk),1300,21710,3186,,5.01,0.00,-18.38,,,top_route.rst
top_grt_5,sched_top,global route (repaired),1300,21861,3209,,-62.99,-250.19,-7.07,0,,top_route.rst
top_final_5,sched_top,final (extracted),1300,21861,3209,,-8.09,-14.37,-26.71,0,0,top_route.rst
slice_place_6,sched_slice,placement (port buffers),1300,23090,3138,48.17,14.72,0.00,-7.37,,,slice_route.rst
slice_cts_4,sched_slice,clock tree (SRAM clock buffers),1300,26258,3594,51.30,3.55,0.00,8.42,,,slice_route.rst
slice_grt_4,sched_slice,global route (repaired),1300,26674,3661,51.76,2.55,0.00,-10.32,0,,slice_route.rst
slice_final_4,sched_slice,final (extracted; signoff FAIL),1300,26674,3661,51.76,-5.27,-21.06,-3.70,0,2,slice_route.rst
top_place_6,sched_top,placement (logic in its region),1300,20350,2863,,29.34,0.00,-6.45,,,top_route.rst
top_cts_6,sched_top,clock tree (trunk on mean gap),1300,22630,3202,,0.17,0.00,5.96,,,top_route.rst
top_grt_6,sched_top,global route (repaired twice for hold),1300,22868,3232,,0.16,0.00,10.08,0,,top_route.rst
top_final_6,sched_top,final (extracted; signoff FAIL),1300,22868,3232,,-38.19,-195.90,7.99,0,0,top_route.rst
slice_place_7,sched_slice,placement (20 % slew margin; map-bank rows apart),1300,22952,3150,48.25,4.42,0.00,-0.55,,,slice_route.rst
slice_cts_5,sched_slice,clock tree (leaf buffers at their sinks),1300,26063,3599,51.33,3.77,0.00,8.39,,,slice_route.rst
slice_grt_5,sched_slice,global route (repaired),1300,26548,3665,51.79,-16.41,-184.64,-1.32,0,,slice_route.rst
slice_route_5,sched_slice,detailed route (extracted),1300,26548,3665,51.79,-20.68,-235.49,-5.58,0,0,slice_route.rst
slice_eco_5a,sched_slice,ECO repair trial (14 ps hold margin; over 52 %),1300,26958,3706,52.07,5.89,0.00,14.01,,,slice_route.rst
slice_eco_5b,sched_slice,ECO repair trial (area recovery; 948 slew misses),1300,26958,3683,51.91,3.30,0.00,14.69,,,slice_route.rst
slice_eco_5,sched_slice,ECO repaired (12 ps hold margin),1300,26780,3687,51.94,5.04,0.00,12.02,,,slice_route.rst
slice_final_5,sched_slice,final (extracted),1300,26780,3687,51.94,-5.72,-43.63,8.62,0,0,slice_route.rst
top_place_7,sched_top,placement (run 2 slice views; repeaters every 150 um),1300,21447,3020,,29.19,0.00,-6.45,,,top_route.rst
top_cts_7,sched_top,clock tree (replica trunk; balance at slow to +15 ps),1300,23707,3355,,3.60,0.00,6.64,,,top_route.rst
top_grt_7,sched_top,global route (repaired twice for hold),1300,23916,3379,,10.89,0.00,10.01,0,,top_route.rst
top_route_7,sched_top,detailed route (extracted),1300,23916,3379,,5.72,0.00,6.46,0,0,top_route.rst
top_eco_7,sched_top,ECO repaired,1300,23971,3384,,5.72,0.00,10.01,,,top_route.rst
top_final_7,sched_top,final (extracted; run 2 slice views),1300,23971,3384,,5.71,0.00,-0.13,0,0,top_route.rst
slice_grt_6a,sched_slice,global route (repaired; delay chain trimmed alone; stopped),1300,26656,,51.88,-76.96,-5106.58,-23.70,0,,slice_route.rst
slice_place_8,sched_slice,placement (scan-in ports buffered at the port),1300,22954,3150,48.25,4.42,0.00,-0.55,,,slice_route.rst
slice_cts_6,sched_slice,clock tree (chain trimmed by one; upper buffers at their loads),1300,25981,3590,51.27,2.26,0.00,8.35,,,slice_route.rst
slice_grt_6,sched_slice,global route (repaired),1300,26383,3651,51.69,-41.80,-191.53,-7.52,0,,slice_route.rst
slice_route_6,sched_slice,detailed route (extracted),1300,26383,3651,51.69,-39.16,-75.49,-11.09,0,0,slice_route.rst
slice_eco_6,sched_slice,ECO repaired (12 ps setup and hold margin),1300,26611,3672,51.84,15.09,0.00,12.01,,,slice_route.rst
slice_final_6,sched_slice,final (extracted),1300,26611,3672,51.84,4.62,0.00,10.45,0,0,slice_route.rst
top_place_8,sched_top,placement (on run 3 slice views; slice_id without input limit),1300,21356,3020,79.31,29.19,0.00,-6.45,,,top_route.rst
top_cts_8,sched_top,clock tree (balance at slow to +35 ps),1300,23494,3342,79.71,4.16,0.00,6.66,,,top_route.rst
top_grt_8,sched_top,global route (repaired twice for hold),1300,23706,3367,79.75,4.94,0.00,2.07,0,,top_route.rst
top_route_8,sched_top,detailed route (extracted),1300,23706,3367,79.75,-0.17,-0.17,-0.39,0,0,top_route.rst
top_eco_8,sched_top,ECO repaired (15 ps hold margin),1300,24226,3420,79.81,4.23,0.00,11.90,,,top_route.rst
top_final_8,sched_top,final (extracted; run 3 slice views),1300,24226,3420,79.81,3.85,0.00,7.27,0,0,top_route.rst
top_eco_8b,sched_top,ECO repaired again (slice run 4 views; 15 ps hold margin),1300,24363,3434,79.83,7.71,0.00,15.00,,,top_route.rst
top_final_8b,sched_top,final (extracted; slice run 4 views),1300,24363,3434,79.83,9.01,0.00,6.99,0,0,top_route.rst
top_place_9,sched_top,placement (run 5 by make; slice run 4 views),1300,21336,3020,79.31,29.64,0.00,-6.45,,,top_route.rst
top_cts_9,sched_top,clock tree (balance at slow to +18.2 ps),1300,23312,3325,79.69,4.09,0.00,6.64,,,top_route.rst
top_grt_9,sched_top,global route (repaired),1300,23687,3367,79.75,9.59,0.00,10.01,0,,top_route.rst
top_route_9,sched_top,detailed route (extracted),1300,23687,3367,79.75,-16.37,-63.14,6.83,0,0,top_route.rst
top_eco_9,sched_top,ECO repaired (15 ps hold margin),1300,24143,3413,79.80,24.47,0.00,15.01,,,top_route.rst
top_eco_9x,sched_top,ECO extracted (split net's stale parasitics: hold -3.9),1300,24143,3413,79.80,26.79,0.00,-3.93,0,0,top_route.rst
top_hold_9,sched_top,last hold repair (8 ps margin; 1 buffer),1300,24144,3413,79.80,26.79,0.00,13.91,,0,top_route.rst
top_final_9,sched_top,final (extracted),1300,24144,3413,79.80,29.05,0.00,14.01,0,0,top_route.rst
top_groute_10,sched_top,global route repaired (views without output loads; leaves on their own row),1300,23800,3379,79.76,20.84,0.00,9.55,0,,top_route.rst
top_route_10,sched_top,detailed route (extracted),1300,23800,3379,79.76,-12.63,-16.94,-7.27,0,0,top_route.rst
top_eco_10,sched_top,ECO repaired (15 ps hold margin),1300,24236,3423,79.82,9.62,0.00,15.00,,,top_route.rst
top_final_10,sched_top,final (extracted; last hold repair changed nothing; flat spread 111.0 ps),1300,24236,3423,79.82,14.33,0.00,14.51,0,0,top_route.rst
top_groute_11,sched_top,global route repaired (run 6's flow again from the tree stage; not repeated exactly),1300,23794,3378,79.76,0.49,0.00,10.02,0,,top_route.rst
top_route_11,sched_top,detailed route (extracted),1300,23794,3378,79.76,-21.98,-52.81,1.04,0,0,top_route.rst
top_eco_11,sched_top,ECO repaired (15 ps hold margin),1300,24234,3422,79.81,5.46,0.00,15.01,,,top_route.rst
top_final_11,sched_top,final (extracted; trunk trim and hold3333 SLVT; flat setup +4.3 spread 87.9),1300,24234,3422,79.81,13.06,0.00,14.26,0,0,top_route.rst
slice_eco_7,sched_slice,ECO repaired (run 5a: unchanged cells locked; test ports free for repair_design),1300,26611,,,15.09,0.00,12.01,,0,slice_route.rst
slice_final_7,sched_slice,final (extracted; run 5a; 2 slew pins at 331.4 ps),1300,26611,,51.84,7.07,0.00,10.26,0,0,slice_route.rst
slice_final_8,sched_slice,final (extracted; run 5b; loads over the slew limit split at the loads; 10 slew pins),1300,26612,3672,51.84,9.41,0.00,10.07,0,0,slice_route.rst
slice_eco_9,sched_slice,ECO repaired (run 5c; split halfway from the driver),1300,26613,3672,51.84,15.09,0.00,12.01,,0,slice_route.rst
slice_final_9,sched_slice,final (extracted; run 5c; 3 slew pins at 355.4 ps),1300,26613,3672,51.84,5.65,0.00,10.16,0,0,slice_route.rst
slice_final_10,sched_slice,final (extracted; run 5d; 5 detoured nets routed again in the last hold repair with the same wires; not taken),1300,26613,3672,51.84,6.78,0.00,8.90,0,0,slice_route.rst
top_groute_12,sched_top,global route repaired (run 8; slice run 5b views with output pin capacitance),1300,23759,3375,79.75,7.76,0.00,10.01,0,,top_route.rst
top_route_12,sched_top,detailed route (extracted),1300,23759,3375,79.75,-30.87,-173.35,-15.11,,0,top_route.rst
top_eco_12,sched_top,ECO repaired (15 ps hold margin),1300,24233,3422,79.81,29.52,0.00,15.00,,0,top_route.rst
top_final_12,sched_top,final (extracted; trunk trims of run 6; flat setup +13.4 hold +6.7 spread 87.2),1300,24233,3422,79.81,28.65,0.00,11.93,0,0,top_route.rst
slice_eco_11,sched_slice,ECO repaired (run 6; hold buffers kept from repair_design and setup repair),1300,26608,,51.84,15.09,0.00,12.01,,0,slice_route.rst
slice_final_11,sched_slice,final (extracted; run 6; no slew pin; SIGNOFF PASS),1300,26608,3673,51.84,12.59,0.00,10.15,0,0,slice_route.rst
slice800_round_2,sched_slice_800,800 MHz round on slice run 6 (final extracted; SIGNOFF PASS),1250,26615,3673,51.84,4.67,0.00,10.10,0,0,eco800.rst
top_final_13,sched_top,final (extracted; run 9 on slice run 6; flat setup +14.6 hold +7.4 spread 85.8; SIGNOFF PASS),1300,24227,3422,79.81,7.29,0.00,12.31,0,0,top_route.rst
top800_round_2,sched_top_800,800 MHz round on top run 9 (final extracted; flat setup +2.8 hold +5.4; SIGNOFF PASS),1250,24228,3422,79.81,20.95,0.00,11.88,0,0,eco800.rst
release_1.0_slice,sched_slice,release 1.0 make signoff (--release) on commit df33999 (slice run 6; SIGNOFF PASS),1300,26608,3673,51.84,12.59,0.00,10.92,0,0,release.rst
release_1.0_top,sched_top,release 1.0 make signoff (--release) on commit df33999 (top run 9; flat setup +14.6 hold +7.4; SIGNOFF PASS),1300,24227,3422,79.81,5.62,0.00,12.31,0,0,release.rst
release_1.0_slice800,sched_slice_800,release 1.0 make signoff (--release) on commit df33999 (slice round on run 6; SIGNOFF PASS),1250,26615,3673,51.84,4.67,0.00,11.08,0,0,release.rst
release_1.0_top800,sched_top_800,release 1.0 make signoff (--release) on commit df33999 (top round on run 9; flat setup +2.8 hold +5.4; SIGNOFF PASS),1250,24228,3422,79.81,19.26,0.00,11.88,0,0,release.rst
rebuild_avx512_slice,sched_slice,final: rebuild from an empty folder on an AVX-512 host without the glibc mask (not signed off),1300,26617,3672,51.84,-6.14,-15.71,11.28,0,0,rebuild.rst
rebuild_masked_slice,sched_slice,final: rebuild from an empty folder with the glibc mask (slice run 6 repeated; signoff run SIGNOFF PASS),1300,26608,3673,51.84,12.59,0.00,10.92,0,0,rebuild.rst
top_groute_14,sched_top,global route repaired (run 10: rebuilt slice run 6 views with derated tables; glibc mask),1300,24256,3400,79.79,2.31,0.00,2.63,,,top_route.rst
top_route_14,sched_top,detailed route (extracted; run 10),1300,24256,3400,79.79,-26.84,-31.89,-9.23,,0,top_route.rst
top_eco_14,sched_top,ECO repaired (run 10; 424 hold buffers),1300,24710,3446,79.84,5.18,0.00,15.00,,0,top_route.rst
top_final_14,sched_top,final (extracted; run 10; signoff run SIGNOFF PASS setup +1.2; flat setup -1.8 at issue3_ready: own check fails),1300,24710,3446,79.84,4.68,0.00,11.14,0,0,top_route.rst
top800_round_3,sched_top_800,800 MHz round on top run 10 (final extracted; signoff run SIGNOFF PASS setup +18.9; flat setup +9.9 hold +8.7),1250,24712,3446,79.84,20.71,0.00,10.99,0,0,eco800.rst
empty_15043ac_slice,sched_slice,final: make signoff from an empty folder at 15043ac (every stage DEF equal to the working build; signoff run SIGNOFF PASS),1300,26608,3673,51.84,12.59,0.00,10.15,0,0,rebuild.rst
empty_15043ac_top,sched_top,final: make signoff from an empty folder at 15043ac (top run 10 repeated; signoff run SIGNOFF PASS; flat setup -1.8),1300,24710,3446,79.84,4.68,0.00,11.14,0,0,rebuild.rst
top_eco_15,sched_top,ECO repaired (run 11: 15 ps setup margin; 424 hold buffers),1300,24710,3446,79.84,15.83,0.00,15.00,,0,top_route.rst
top_final_15,sched_top,final (extracted; run 11; signoff run SIGNOFF PASS setup +2.5; flat setup +0.2 hold +8.8),1300,24710,3446,79.84,6.09,0.00,11.14,0,0,top_route.rst
top800_round_4,sched_top_800,800 MHz round on top run 11 (final extracted; signoff run SIGNOFF PASS setup +18.7; flat setup +9.9 hold +8.7),1250,24712,3446,79.84,19.98,0.00,10.99,0,0,eco800.rst
top_final_16,sched_top,final (extracted; run 12: trunk trims before the ECO repair; flat setup +11.4 hold +11.0; not signed off),1300,24716,3446,79.84,14.35,0.00,13.01,0,0,top_route.rst
empty_6d2d0ee_slice,sched_slice,final: make signoff from an empty folder at 6d2d0ee (slice run 6 repeated; SIGNOFF PASS),1300,26608,3673,51.84,12.59,0.00,10.15,0,0,rebuild.rst
empty_6d2d0ee_top,sched_top,final: make signoff from an empty folder at 6d2d0ee (not run 11: one register mirrored otherwise at the clock tree; SIGNOFF PASS setup +14.4; flat setup +3.3),1300,24727,3447,79.85,15.77,0.00,14.20,0,0,rebuild.rst
empty_6d2d0ee_slice800,sched_slice_800,round: make signoff from an empty folder at 6d2d0ee (SIGNOFF PASS),1250,26615,3673,51.84,4.67,0.00,10.10,0,0,rebuild.rst
empty_6d2d0ee_top800,sched_top_800,round: make signoff from an empty folder at 6d2d0ee (SIGNOFF PASS setup +18.1; flat setup +5.3; 0.03 % touched),1250,24729,3448,79.85,20.02,0.00,14.16,0,0,rebuild.rst
top_groute_17,sched_top,global route repaired (run 13: repaired RTL; flow of 8423879 from an empty folder),1300,24284,3410,79.80,0.28,0.00,10.08,0,,top_route.rst
top_route_17,sched_top,detailed route (extracted; run 13),1300,24284,3410,79.80,-8.26,-8.26,-0.42,,0,top_route.rst
top_eco_17,sched_top,ECO repaired (run 13; 314 hold buffers),1300,24638,3446,79.84,15.24,0.00,15.02,,0,top_route.rst
top_final_17,sched_top,final (extracted; run 13; signoff run SIGNOFF FAIL on record alone setup +11.0; flat setup +12.5 hold +9.7 spread 85.6),1300,24638,3446,79.84,15.09,0.00,9.69,0,0,top_route.rst
slice800_round_3,sched_slice_800,800 MHz round on slice run 6 again (eco_round.tcl releasing registers for hold; equal figures; SIGNOFF PASS in make signoff of e69bc7c),1250,26615,3673,51.84,4.67,0.00,10.10,0,0,eco800.rst
top800_round_5,sched_top_800,800 MHz round on top run 13 (final extracted; 0.15 % touched; SIGNOFF PASS setup +16.3 hold +14.1 in make signoff of e69bc7c; flat setup +9.9 hold +11.1),1250,24646,3446,79.84,20.79,0.00,14.10,0,0,eco800.rst
empty_1516a47_slice,sched_slice,final: make signoff from an empty folder at 1516a47 (slice run 6 repeated; every stage DEF and GDS equal to the working build; SIGNOFF PASS setup +12.6 hold +10.9),1300,26608,3673,51.84,12.59,0.00,10.15,0,0,rebuild.rst
empty_1516a47_top,sched_top,final: make signoff from an empty folder at 1516a47 (top run 13 repeated; every stage DEF and GDS equal; SIGNOFF PASS setup +11.0 hold +9.7; flat setup +12.5 hold +9.7 spread 85.6),1300,24638,3446,79.84,15.09,0.00,9.69,0,0,rebuild.rst
empty_1516a47_slice800,sched_slice_800,800 MHz round: make signoff from an empty folder at 1516a47 (round on slice run 6 repeated; SIGNOFF PASS setup +4.7 hold +11.1),1250,26615,3673,51.84,4.67,0.00,10.10,0,0,rebuild.rst
empty_1516a47_top800,sched_top_800,800 MHz round: make signoff from an empty folder at 1516a47 (round on top run 13 repeated; 0.15 % touched; SIGNOFF PASS setup +16.3 hold +14.1; flat setup +9.9 hold +11.1),1250,24646,3446,79.84,20.79,0.00,14.10,0,0,rebuild.rst
