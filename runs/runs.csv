run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
lg-001,2026-12-20,cbfc_link_group,2_place,-15.7,-26.5,-10.2,not routed,not routed,9773.3
lg-002,2026-12-20,cbfc_link_group,2_place,10.3,0.0,-10.8,not routed,not routed,9801.3
lg-003,2026-12-20,cbfc_link_group,2_place,40.9,0.0,-10.4,not routed,not routed,9743.0
lg-004,2026-12-20,cbfc_link_group,2_place,55.7,0.0,-10.0,not routed,not routed,9771.3
lg-005,2026-12-20,cbfc_link_group,2_place,32.3,0.0,-8.0,not routed,not routed,9721.6
lg-006,2026-12-20,cbfc_link_group,2_place,79.6,0.0,-7.9,not routed,not routed,9793.7
lg-007,2026-12-20,cbfc_link_group,2_place,91.6,0.0,-7.9,not routed,not routed,9139.2
lg-008,2026-12-20,cbfc_link_group,2_place,71.2,0.0,-8.0,not routed,not routed,9045.4
top-001,2026-12-20,cbfc_top,2_place,-1315.1,-2982224.5,-7.7,not routed,not routed,87863.5
top-002,2026-12-20,cbfc_top,2_place,-637.7,-460717.8,-6.2,not routed,not routed,82738.7
top-003,2026-12-20,cbfc_top,2_place,-707.1,-246781.7,-10.8,not routed,not routed,85978.8
top-004,2026-12-20,cbfc_top,2_place,-903.2,-90200.9,-8.0,not routed,not routed,78820.5
top-005,2026-12-20,cbfc_top,2_place,-1338.9,-197073.3,-8.0,not routed,not routed,80866.1
top-006,2026-12-20,cbfc_top,2_place,-489.6,-2266.5,-8.0,not routed,not routed,78574.6
top-007,2026-12-20,cbfc_top,2_place,-214.2,-1284.0,-8.0,not routed,not routed,78190.0
top-008,2026-12-20,cbfc_top,2_place,-214.2,-1284.0,-8.0,not routed,not routed,78190.0
lg-009,2026-12-20,cbfc_link_group,3_cts,37.3,0.0,12.0,not routed,not routed,9512.5
lg-010,2026-12-20,cbfc_link_group,4_route,45.3,0.0,9.8,0 (6 gcell edges over the adjusted capacity),0,9619.2
lg-011,2026-12-20,cbfc_link_group,5_final,38.7,0.0,10.3,0 (6 gcell edges over the adjusted capacity),0,9601.2
lg-012,2026-12-20,cbfc_link_group,5_final,37.5,0.0,9.4,0 (4 gcell edges over the adjusted capacity),0,9617.0
top-009,2026-12-20,cbfc_top,2_place,-374.9,-4656.3,-10.7,not routed,not routed,77876.6
top-010,2026-12-20,cbfc_top,2_place,-368.8,-4488.4,-9.7,not routed,not routed,77884.6
top-011,2026-12-20,cbfc_top,4_route,-527.6,-236489.6,-455.5,not recorded,0,79715.3
top-012,2026-12-20,cbfc_top,4_route,-384.6,-161113.3,-520.7,120 gcell edges over the adjusted capacity,70510,80925.8
top-013,2026-12-20,cbfc_top,5_final,-69.8,-374.4,-26.8,0 (81 gcell edges over the adjusted capacity),0,80188.6
lg-013,2026-12-20,cbfc_link_group,5_final,71.0,0.0,10.6,0 (1 gcell edge over the adjusted capacity),0,9697.0
top-014,2026-12-20,cbfc_top,5_final,-112.0,-644.7,-24.8,0 (188 gcell edges over the adjusted capacity),0,80210.0
top-015,2026-12-20,cbfc_top,5_final,30.3,0.0,-15.2,0 (388 gcell edges over the adjusted capacity),0,80360.4
top-eco-01,2026-12-20,cbfc_top,6_eco,30.3,0.0,9.2,not recorded (incremental),0,80600.4
lg-014,2026-12-21,cbfc_link_group,5_final,23.7,0.0,10.9,0 (4 gcell edges over the adjusted capacity),0,9657.2
top-016,2026-12-21,cbfc_top,5_final,23.6,0.0,-19.7,0 (388 gcell edges over the adjusted capacity),0,80361.2
top-017,2026-12-21,cbfc_top,5_final,90.9,0.0,-99.2,0 (gcell edges not recorded),0,79864.3
top-eco-02,2026-12-21,cbfc_top,6_eco (failed),not extracted,not extracted,not extracted,not recorded (incremental),266,not recorded
top-eco-03,2026-12-21,cbfc_top,6_eco (failed),not extracted,not extracted,not extracted,not recorded (incremental),703,not recorded
top-018,2026-12-21,cbfc_top,5_final,23.6,0.0,-19.7,0 (388 gcell edges over the adjusted capacity),0,80361.2
top-eco-04,2026-12-21,cbfc_top,6_eco,23.4,0.0,0.1,not recorded (incremental),0,80437.5
top-019,2026-12-21,cbfc_top,5_final,34.4,0.0,-26.1,0 (not recorded),0,80258.3
top-eco-05,2026-12-21,cbfc_top,6_eco,34.2,0.0,1.3,not recorded (incremental),0,80389.8
top-020,2026-12-21,cbfc_top,5_final,32.2,0.0,-27.2,0 (not recorded),0,80321.3
top-eco-06,2026-12-21,cbfc_top,6_eco,31.0,0.0,1.8,not recorded (incremental),0,80470.3
top-021,2026-12-21,cbfc_top,5_final,32.2,0.0,-27.2,159 (global route congestion total),0,80321.3
top-eco-07,2026-12-21,cbfc_top,6_eco,31.0,0.0,1.8,not recorded (incremental),0,80470.3
top-022,2026-12-21,cbfc_top,5_final,56.9,0.0,-143.6,224 (global route congestion total),0,80025.0
top-eco-08,2026-12-21,cbfc_top,6_eco,57.0,0.0,1.9,not recorded (incremental),0,80368.4
top-023,2026-12-21,cbfc_top,4_route (stopped),39.7,0.0,-22.6,not recorded,not recorded,80387.2
top-024,2026-12-21,cbfc_top,5_final,80.9,0.0,-23.5,not recorded,0,80127.4
top-eco-09,2026-12-21,cbfc_top,6_eco,78.6,0.0,1.6,not recorded (incremental),0,80248.2
top-025,2026-12-21,cbfc_top,5_final,58.9,0.0,-13.3,127 (global route congestion total),0,80225.8
top-eco-10,2026-12-21,cbfc_top,6_eco,58.5,0.0,2.0,not recorded (incremental),0,80307.1
top-eco-11,2026-12-21,cbfc_top,6_eco,58.6,0.0,3.4,not recorded (incremental),0,80347.2
lg-015,2026-12-21,cbfc_link_group,5_final,23.7,0.0,10.9,0 (as lg-014),0,9657.2
top-026,2026-12-21,cbfc_top,1_floorplan (stopped: PDN-0006 on a pin segment under the clock band),not reached,not reached,not reached,not reached,not reached,not reached
top-027,2026-12-21,cbfc_top,5_final,61.9,0.0,-5.9,not recorded,0,80331.0
top-eco-12,2026-12-21,cbfc_top,6_eco,61.3,0.0,3.6,not recorded (incremental),0,80404.2
top-028,2026-12-21,cbfc_top,5_final,85.4,0.0,-33.8,936 (global route congestion total),0,80017.8
top-eco-13,2026-12-21,cbfc_top,6_eco,85.4,0.0,2.8,not recorded (incremental),0,80264.9
top-eco-14,2026-12-21,cbfc_top,6_eco,85.4,0.0,3.3,not recorded (incremental),0,80286.2
lg-016,2026-12-21,cbfc_link_group,5_final,46.2,0.0,-24.3,not recorded,0,9748.5
lg-017,2026-12-21,cbfc_link_group,5_final,46.6,0.0,9.3,2 (global route congestion total),0,9833.1
top-029,2026-12-21,cbfc_top,5_final,21.2,0.0,-9.5,not recorded,not recorded,80573.6
top-030,2026-12-21,cbfc_top,2_place (stopped: no free site for a launch buffer beside the srams),not reached,not reached,not reached,not reached,not reached,not reached
top-031,2026-12-21,cbfc_top,5_final,12.1,0.0,-2.5,819 (global route congestion total),not recorded,80656.2
top-032,2026-12-21,cbfc_top,5_final,71.5,0.0,-99.8,not recorded,not recorded,80585.1
top-033,2026-12-21,cbfc_top,5_final,85.8,0.0,-1.4,5 (global route congestion total),0,80670.0
top-eco-15,2026-12-21,cbfc_top,6_eco,85.4,0.0,3.5,not recorded (incremental),not recorded,80804.4
top-034,2026-12-21,cbfc_top,5_final,99.4,0.0,-21.4,1 (global route congestion total),0,80460.2
top-eco-16,2026-12-21,cbfc_top,6_eco,96.9,0.0,3.1,not recorded (incremental),0,80879.2
lg-018,2026-12-21,cbfc_link_group,5_final,47.4,0.0,9.7,3 (global route congestion total),0,9873.5
top-035,2026-12-21,cbfc_top,5_final,51.9,0.0,-22.8,not recorded,0,80313.0
top-eco-17,2026-12-21,cbfc_top,6_eco,46.9,0.0,-1.4,not recorded (incremental),not recorded,80693.3
top-eco-18,2026-12-21,cbfc_top,6_eco,47.7,0.0,2.6,not recorded (incremental),not recorded,80665.4
top-036,2026-12-21,cbfc_top,5_final,70.0,0.0,-6.5,not recorded,not recorded,80349.6
top-eco-19,2026-12-21,cbfc_top,6_eco,42.8,0.0,2.2,not recorded (incremental),not recorded,80765.9
top-eco-20,2026-12-21,cbfc_top,6_eco (stopped: scan flops sized up raised the clock slew to 47.6 ps),42.7,0.0,2.5,not reached,not reached,80543.8
top-eco-21,2026-12-21,cbfc_top,6_eco,42.8,0.0,2.2,not recorded (incremental),not recorded,not recorded
top-eco-22,2026-12-21,cbfc_top,6_eco,42.8,0.0,2.2,not recorded (incremental),not recorded,80705.5
top-037,2026-12-21,cbfc_top,5_final,54.5,0.0,-8.7,7 (global route congestion total),0,80286.7
top-eco-23,2026-12-21,cbfc_top,6_eco,52.9,0.0,3.1,not recorded (incremental),0,80506.3
top-eco-24,2026-12-21,cbfc_top,6_eco (stopped and taken back: 574 repeaters left 313 transition misses),52.7,0.0,3.1,not reached,not reached,80650.7
lg-019,2026-12-22,cbfc_link_group,5_final (extraction of the DEF at the final stage; layout and stream unchanged from lg-018),47.4,0.0,9.7,3 (global route congestion total),0,9873.5
top-038,2026-12-22,cbfc_top,6_eco (rebuilt from the floorplan on lg-019's views; ECO at slew margin 20: 174 limit misses),2.2,0.0,-15.0,not recorded (overwritten),not recorded (overwritten),80590.0
top-039,2026-12-22,cbfc_top,5_final (partition pins balanced by register arrival),18.1,0.0,-17.5,not recorded (overwritten),not recorded (overwritten),80322.1
top-eco-25,2026-12-22,cbfc_top,6_eco_func (registers kept from sizing; 287 limit misses; stopped),10.7,0.0,3.6,not recorded (incremental),not reached,80661.1
top-eco-26,2026-12-22,cbfc_top,6_eco_func (slew margin 20; 294 limit misses; stopped),10.7,0.0,3.6,not recorded (incremental),not reached,80660.2
top-eco-27,2026-12-22,cbfc_top,6_eco_func (slew margin 5; 174 limit misses; the shift pass stopped on an overlap),11.9,0.0,3.7,not recorded (incremental),not reached,80571.6
top-040,2026-12-22,cbfc_top,5_final (partition reset stretch; partitions aimed 25 ps ahead; 262 limit misses),27.9,0.0,-20.0,not recorded (overwritten),not recorded (overwritten),80298.1
top-eco-28,2026-12-22,cbfc_top,6_eco (first slew pass; 60 limit misses),25.7,0.0,3.7,not recorded (incremental),0,80530.1
top-041,2026-12-22,cbfc_top,5_final (m6 tracks beside the lanes closed; 156 limit misses),28.4,0.0,-94.5,not recorded (overwritten),0,80202.8
top-eco-29,2026-12-22,cbfc_top,6_eco (registers sized up; 84 limit misses and 48.2 ps clock slew),11.8,0.0,3.8,not recorded (incremental),0,80467.3
top-042,2026-12-22,cbfc_top,5_final (transition repair at global route with a 20 ps margin; partition model derates; 51 limit misses),43.6,0.0,-5.3,21 (global route congestion total),0,80403.3
top-eco-30,2026-12-22,cbfc_top,6_eco (clock buffers sized up in the last pass: hold -5.9 ps at output ports),42.9,0.0,-5.9,not recorded (incremental),0,80550.4
top-eco-31,2026-12-22,cbfc_top,6_eco (three rounds of the last pass; 7 limit misses in the flow's report),42.9,0.0,3.0,not recorded (incremental),0,80550.1
lg-020,2026-12-22,cbfc_link_group,5_final (two repeaters a lane at a third and two thirds; lanes' hold margin 12 ps),46.8,0.0,7.9,not recorded (overwritten),0,10079.1
top-043,2026-12-22,cbfc_top,5_final (with lg-020; the shift pass of its ECO stopped on two overlapping cells),-6.7,-6.7,-13.1,not recorded (overwritten),0,80301.7
lg-021,2026-12-22,cbfc_link_group,5_final (repeaters at 32.3% and 67.7%; lanes' hold margin 4 ps),56.9,0.0,7.1,not recorded (overwritten),0,10143.1
top-044,2026-12-22,cbfc_top,5_final (with lg-021),93.3,0.0,-96.3,not recorded (overwritten),0,79961.5
top-eco-32,2026-12-22,cbfc_top,6_eco (three rounds of the slew pass; sign-off finds 19 pins over 70 ps),40.0,0.0,3.8,not recorded (incremental),0,80305.7
top-eco-33,2026-12-22,cbfc_top,6_eco (slew pass buffers gates it cannot size and repeats nets that stay slow; five rounds),39.9,0.0,3.5,not recorded (incremental),0,80308.2
lg-022,2026-12-22,cbfc_link_group,5_final (lanes 1.5 um from the edges),42.7,0.0,10.0,6 (global route overflow tracks),0,10081.2
top-045,2026-12-22,cbfc_top,5_final (with lg-022; east spans end on their lanes),63.6,0.0,-102.7,1 (global route overflow tracks),0,79979.1
top-eco-34,2026-12-22,cbfc_top,6_eco (with top-045),46.7,0.0,3.5,not recorded (incremental),0,80553.7
lg-023,2026-12-23,cbfc_link_group,5_final (kept numbers across a core reset; idle count of data and credit-cell launches),51.9,0.0,10.5,15 (global route overflow tracks),0,10199.7
top-046,2026-12-23,cbfc_top,5_final (with lg-023; AXI transfer taken at its handshake edge),18.0,0.0,-8.9,11 (global route overflow tracks),0,80359.5
top-eco-35,2026-12-23,cbfc_top,6_eco stopped in the shift pass (placement check: two cells shifted by the repair overlapped locked neighbours),16.5,0.0,2.9,not recorded (incremental),7,80475.3
top-eco-36,2026-12-23,cbfc_top,6_eco (moved cells legalized; sign-off hold at FF -4.9 ps func and -6.8 ps shift on cell bus inputs),13.7,0.0,4.0,not recorded (incremental),0,80486.4
top-eco-37,2026-12-23,cbfc_top,6_eco (input hold margin 28 ps; sign-off slack passes; clock tree script 117.0 ps of skew),15.5,0.0,4.0,not recorded (incremental),0,80525.0
top-eco-38,2026-12-23,cbfc_top,6_eco (19 clock delay buffers at early gates and registers; skew 94.0 ps top and 99.6 ps flat),12.8,0.0,4.0,not recorded (incremental),0,80549.3
lg-024,2026-12-23,cbfc_link_group,5_final (a resync launch takes its slot off the link's idle count),53.9,0.0,9.9,11 (global route overflow tracks),0,10095.7
top-047,2026-12-23,cbfc_top,5_final (with lg-024),51.6,0.0,-15.8,not recorded,0,80357.9
top-eco-39,2026-12-23,cbfc_top,6_eco (with top-047; five slew rounds legalized sized registers 20 to 50 um away across the srams: 98 limit misses and 58.3 ps at register clock pins),20.8,0.0,3.9,not recorded (incremental),0,80563.9
top-048,2026-12-23,cbfc_top,5_final (srams 1.08 um further west),39.5,0.0,-43.1,not recorded,0,80183.2
top-eco-40,2026-12-23,cbfc_top,6_eco (with top-048; 47 limit misses and 57.4 ps at register clock pins after five slew rounds),39.0,0.0,4.0,not recorded (incremental),0,80577.6
top-eco-41,2026-12-23,cbfc_top,6_eco stopped in the slew pass (placement check: sized cells put back without their orientation),not reached,not reached,not reached,not recorded (incremental),10,not reached
top-eco-42,2026-12-23,cbfc_top,6_eco (with top-048; sized cells that moved over 5 um put back with their orientation: 47 limit misses and 57 ps at register clock pins; repeaters legalized 40 to 58 um away),not recorded,not recorded,not recorded,not recorded (incremental),not recorded,not recorded
top-eco-43,2026-12-23,cbfc_top,6_eco (with top-047 rebuilt; sized cells that moved over 5 um put back: repeaters then legalized 30 to 58 um away),-59.5,-202.7,3.3,not recorded (incremental),0,80583.3
top-eco-44,2026-12-23,cbfc_top,6_eco (with top-048 rebuilt; far repeaters taken out as well: 9 nets left over 66 ps; sign-off electrical 21 pins over at SS),39.2,0.0,4.0,not recorded (incremental),0,80570.8
top-eco-45,2026-12-23,cbfc_top,6_eco (as top-eco-44 with a 12 um limit: the nine registers found room only 24 to 33 um away),39.2,0.0,4.0,not recorded (incremental),0,80570.8
top-051,2026-12-23,cbfc_top,5_final (srams 2.16 um further west),60.6,0.0,-19.8,1 (global route overflow tracks),0,80092.5
top-eco-46,2026-12-23,cbfc_top,6_eco (with top-051; no net over 66 ps after the hold passes; 8 clock pins at 45 to 52 ps),63.9,0.0,3.9,not recorded (incremental),0,80567.3
top-052,2026-12-24,cbfc_top,5_final (three root buffers at 40 and 149 um; west chain buffer at 172 um; gates at twice the smallest drive: root buffer input 45.1 ps),42.0,0.0,-30.1,1 (global route overflow tracks),0,80218.1
top-053,2026-12-24,cbfc_top,5_final (as top-052 with the trunk nets at twice the width and spacing on M6-M7: root buffer input 47.0 ps),74.4,0.0,-14.7,2 (global route overflow tracks),0,80301.3
top-054,2026-12-24,cbfc_top,5_final (four root buffers from 24 um; west chain buffer at 172 um; gates at twice the smallest drive: a gate 29 um from its tree buffer at 47.5 ps),28.1,0.0,-21.6,1 (global route overflow tracks),0,80238.2
top-055,2026-12-24,cbfc_top,5_final (as top-054 with each gate's tree buffer beside it: no clock pin over 45 ps),39.3,0.0,-27.3,3 (global route overflow tracks),0,80108.8
top-eco-47,2026-12-24,cbfc_top,6_eco (with top-055 and the ECO of top-eco-46: 9 data pins over 70 ps at three registers of the strip; the slew pass repeated one round four times),40.3,0.0,3.7,not recorded (incremental),0,80518.1
top-eco-48,2026-12-24,cbfc_top,6_eco (slew pass: a register drives a buffer beside it and a net is tried twice: the same 9 pins),40.3,0.0,3.7,not recorded (incremental),0,80518.1
top-eco-49,2026-12-24,cbfc_top,6_eco (hold pass puts back 9 sized cells moved over 12 um: 7 pins over),40.4,0.0,3.7,not recorded (incremental),0,80517.9
top-eco-50,2026-12-24,cbfc_top,6_eco (slew pass keeps a repeater inside its net's box: all six landed outside; 7 pins over),40.4,0.0,3.7,not recorded (incremental),0,80517.9
top-eco-51,2026-12-24,cbfc_top,6_eco (registers of the strip take their lowest-threshold twin in place: no pin over a limit),40.4,0.0,3.7,not recorded (incremental),0,80518.0
