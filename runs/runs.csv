run,record,stage reached,judged by,setup WNS SS (ps),setup TNS SS (ps),hold WNS SS (ps),hold WNS FF (ps),overflow (tracks),DRC,utilization (%),cell area (um2),hold buffers (% of cell area),SLVT (% of cells),clk skew (ps),clk insertion (ps),IR drop (%)
first placement,first_placement.rst,global placement and repair,flow at placement,-15.8,-113.9,,,,,57.5,,,,,,
route 1,route_pin_access.rst,detailed route (stopped),flow at global route,+29.0,0,+11.9,+11.9,0,323,58.5,,,,14.7,297 to 311,
route 2,route_pin_access.rst,GDS,flow final report,+24.4,0,+25.9,+9.3,0,0,59,,,,,,9.3 (flow default activity)
route 3,shift_hold.rst,GDS and layout sign-off,sign-off,+32.3,0,+25.8,+10.3 (shift -42.0),0,0,58.66,11105,2.5,9.8,33.7,285,7.0 (flow default activity)
route 4,power_grid.rst,GDS and sign-off slack power ir,sign-off,+32.2,0,+25.9,+7.3,0,0,58.64,11101,2.5,9.8,,,3.7 (sign-off)
route 5,signoff_full.rst,GDS and whole sign-off (twice),sign-off,+33.2,0,+23.9,+10.2,0,0,58.79,11159,2.7,9.8,24.1,269,1.01 (sign-off)
route 6,signoff_full.rst,GDS (not signed off),flow final report,+27.5,0,+24.3,+5.2,0,0,58.70,11123,2.2,11.6,,,
route 6,signoff_reset_bypass.rst,GDS and whole sign-off,sign-off,+30.1,0,+22.6,+6.3,0,0,58.70,11123,2.2,11.6,32.8,270,1.01 (sign-off)
route 7,sequencer_rebuild.rst,GDS (not signed off),flow final report,+22.9,0,+25.4,+9.8,0,0,59.20,,,7.6,,,
route 8,signoff_deadline.rst,GDS and whole sign-off (working build),sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
route 8 clean checkout,release_1_0.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
ECO round 2 on route 6,eco_production.rst,production ECO and layout sign-off,sign-off (production constraints),+30.1,0,+20.3,+5.7,0,0,58.70,,2.2,11.6,,,1.01 (sign-off)
production ECO of route 8 clean checkout,release_1_0.rst,ECO to GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+35.4,0,+19.9,+4.5,0,0,59.46,11424,3.0,10.5,15.3,305,1.14 (sign-off)
functional ECO on route 8,function_eco.rst,functional ECO to GDS and layout sign-off,sign-off layout checks (production constraints),+35.4,0,+19.9,+4.6,,,,,,,,,
release 1.1 base clean checkout,release_1_1.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.1 production clean checkout,release_1_1.rst,timing and functional ECOs to GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+35.4,0,+19.9,+4.6,0,0,59.46,11425,3.0,10.5,15.3,305,1.14 (sign-off)
route 8 under the speed grade's constraints,speed_grade_plan.rst,timing of the released layout at 0.8 ns,own report on release 1.1's sign-off parasitics,-53.4,,,,,,59.46,11423,3.0,10.5,,,
grade route 1,grade_route1.rst,GDS and whole sign-off: SIGNOFF PASS on the second run (the first took the workload at the production period),sign-off (speed-grade constraints),+25.3,0,+23.8,+7.7,0,0,61.31,12157,2.4,13.9,21.6 (clock report; route 8 reads 13.9 there),330.8 (clock report; route 8 reads 336.8 there),1.25 (sign-off)
release 1.2 base clean checkout,release_1_2.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.2 production clean checkout,release_1_2.rst,timing and functional ECOs to GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+35.4,0,+19.9,+4.6,0,0,59.46,11425,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.2 speed grade clean checkout,release_1_2.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (speed-grade constraints),+25.3,0,+23.8,+7.7,0,0,61.31,12157,2.4,13.9,21.6 (clock report),330.8 (clock report),1.25 (sign-off)
low-power attempt 1,lp_stepping.rst,GDS and whole sign-off: SIGNOFF FAIL on electrical alone (30 pins over 75 ps),sign-off (production constraints),+29.3,0,+28.6,+9.8,,,,,6.7,,,285 to 315,
low-power attempt 2,lp_stepping.rst,routed and signed off: slack passed and electrical failed (30 pins over 75 ps),sign-off (production constraints),,,,,,,,,,,,293 to 311,
low-power attempt 3,lp_stepping.rst,global route (stopped by the route gate: not routed),flow route gate,,,,,1 (one gcell edge),,,,,,,,
low-power attempt 4,lp_stepping.rst,GDS and whole sign-off: every check but record passed and then the --record run,sign-off (production constraints),+31.3,0,,+7.7,0,,61.65,12291,3.27,12.16,42.4 (clock report),,
release 1.3 base clean checkout,release_1_3.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.3 production clean checkout,release_1_3.rst,timing and functional ECOs to GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+35.4,0,+19.9,+4.6,0,0,59.46,11425,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.3 speed grade clean checkout,release_1_3.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (speed-grade constraints),+25.3,0,+23.8,+7.7,0,0,61.31,12157,2.4,13.9,21.6 (clock report),330.8 (clock report),1.25 (sign-off)
release 1.3 low-power stepping clean checkout,release_1_3.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+31.3,0,+27.0,+9.0 (shift +7.7),0,0,61.65,12291,3.27,12.16,42.4 (clock report),324.6 (clock report),1.07 (sign-off)
metal ECO trial 1,metal_eco1.rst,ECO script stopped at the ID term's search: no database,ECO log,,,,,,,,,,,,,
metal ECO trial 2,metal_eco2.rst,ECO routed in a scratch folder: one frozen wire changed and 3 slew misses,ECO log (router extraction),+25.4,0,+27.1,+8.8,,0,,,,,,,
metal ECO 3,metal_eco3.rst,ECO and whole sign-off: SIGNOFF PASS (record run),sign-off (production constraints),+31.3,0,+27.0,+7.8,0,0,61.65,12291,3.27,12.16,42.4 (clock report),324.6 (clock report),1.07 (sign-off)
release 1.4 base clean checkout,release_1_4.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.4 production clean checkout,release_1_4.rst,timing and functional ECOs to GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+35.4,0,+19.9,+4.6,0,0,59.46,11425,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.4 speed grade clean checkout,release_1_4.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (speed-grade constraints),+25.3,0,+23.8,+7.7,0,0,61.31,12157,2.4,13.9,21.6 (clock report),330.8 (clock report),1.25 (sign-off)
release 1.4 low-power stepping clean checkout,release_1_4.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+31.3,0,+27.0,+9.0 (shift +7.7),0,0,61.65,12291,3.27,12.16,42.4 (clock report),324.6 (clock report),1.07 (sign-off)
release 1.4 metal revision clean checkout,release_1_4.rst,metal ECO on the stepping's database and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+31.3,0,+27.0,+9.0 (shift +7.8),0,0,61.65,12291,3.27,12.16,42.4 (clock report),324.6 (clock report),1.07 (sign-off)
square attempt 1,square_layout.rst,global route: no overflow with the stepping's tree; 10 gcell edges over the first delay line with the gates fed one level up,flow route gate,+22.2,0,+20.3,+10.0,10 gcell edges,,,,,,,,
square attempt 2,square_layout.rst,global route (south row turned; tree under a 60 ps clock-path limit and leaf padding),flow at global route,+19.9,0,+29.7,+10.1,0,,,,,,,,
square attempt 3,square_layout.rst,GDS and whole sign-off: every check but record passed; clock report missed the SRAM window by 19.9 ps,sign-off (production constraints),+30.2,0,,+9.9 (worst of all modes),0,0,61.46,12243,3.12,13.94,24.1 (clock report),323.1 (clock report),
square attempt 4,square_layout.rst,GDS and whole sign-off: SIGNOFF PASS with --record; every own check passed,sign-off (production constraints),+25.8,0,+27.9,+9.6 (shift +7.0),0,0,61.71,12340,2.54,11.12,29.2 (clock report),300.2 (clock report),1.00 (sign-off)
release 1.5 base clean checkout,release_1_5.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off,+35.4,0,+24.8,+5.5,0,0,59.46,11423,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.5 production clean checkout,release_1_5.rst,timing and functional ECOs to GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+35.4,0,+19.9,+4.6,0,0,59.46,11425,3.0,10.5,15.3,305,1.14 (sign-off)
release 1.5 speed grade clean checkout,release_1_5.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (speed-grade constraints),+25.3,0,+23.8,+7.7,0,0,61.31,12157,2.4,13.9,21.6 (clock report),330.8 (clock report),1.25 (sign-off)
release 1.5 low-power stepping clean checkout,release_1_5.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+31.3,0,+27.0,+9.0 (shift +7.7),0,0,61.65,12291,3.27,12.16,42.4 (clock report),324.6 (clock report),1.07 (sign-off)
release 1.5 metal revision clean checkout,release_1_5.rst,metal ECO on the stepping's database and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+31.3,0,+27.0,+9.0 (shift +7.8),0,0,61.65,12291,3.27,12.16,42.4 (clock report),324.6 (clock report),1.07 (sign-off)
release 1.5 square derivative clean checkout,release_1_5.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+25.8,0,+27.9,+9.6 (shift +7.0),0,0,61.71,12340,2.54,11.12,29.2 (clock report),300.2 (clock report),1.00 (sign-off)
square b trial 1,square_b_layout.rst,global route and routed power,flow at global route; sign-off power,+23.6,0,,+10.0,0,,,11787,,,,,
square b trial 13,square_b_layout.rst,global route and routed power,flow at global route; sign-off power,+18.6,0,,+10.2,0,,,11294,,,,,
square b final layout 2,square_b_layout.rst,GDS and whole sign-off: SIGNOFF PASS; clock report missed the SRAM window by 45.5 ps,sign-off (production constraints),+27.5,0,,+9.7,0,0,59.34,11401,,,24.4 (clock report),315.9 (clock report),
square b final layout 3,square_b_layout.rst,GDS and whole sign-off: SIGNOFF FAIL on goals (cell area 11661 against 11600),sign-off (production constraints),+37.4,0,+25.1,+9.6,0,0,,11661,1.50,13.54,27.6 (clock report),322.2 (clock report),1.00 (sign-off)
square b final layout 4,square_b_layout.rst,GDS and partial sign-off; clock report missed the SRAM window by 26.2 ps,clock report on sign-off parasitics,,,,,0,,,,,,26.5 (clock report),316.6 (clock report),
square b final layout 5,square_b_layout.rst,"GDS and whole sign-off: 28 checks pass; goals failed only on its pending row, then removed",sign-off (production constraints),+21.0,0,+23.1,+9.5,0,0,59.30,11384,2.36,15.20,19.0 (clock report),309.8 (clock report),1.00 (sign-off)
release 1.6 first run at fd98609,release_1_6.rst,whole sign-off of seven levels: revision B failed frozen (the square's placed DEF not built on a clean checkout); every other check passed,sign-off (production constraints),,,,,,,,,,,,,
release 1.6 revision B clean checkout,release_1_6.rst,GDS and whole sign-off: SIGNOFF PASS with release bars,sign-off (production constraints),+21.0,0,+23.1,+9.5 (shift +9.5),0,0,59.30,11384,2.36,15.20,19.0 (clock report),309.8 (clock report),1.00 (sign-off)
crossing repair base layout 1 (b63b453),status_crossing.rst,GDS and whole sign-off: failed electrical (spec_valid met an AND2 with no buffer),sign-off,+28.2,0,+25.3,+11.8,0,0,,11325,,,,,
crossing repair base (149ca23),status_crossing.rst,GDS and whole sign-off on a clean checkout: SIGNOFF PASS,sign-off,+29.4,0,+19.3,+1.7,0,0,58.97,11231,2.28,10.33,26.7 (clock report),315.7 (clock report),1.14 (sign-off)
crossing repair production (149ca23),status_crossing.rst,timing and functional ECO on the new base; whole sign-off under the production limits: SIGNOFF PASS,sign-off (production constraints),+29.4,0,+19.4,+3.2,0,0,58.97,11232,2.28,10.33,26.7 (clock report),315.7 (clock report),1.14 (sign-off)
crossing repair speed grade (149ca23),status_crossing.rst,GDS and whole sign-off on a clean checkout: SIGNOFF PASS,sign-off (0.8 ns),+24.4,0,+24.9,+8.8,0,0,61.28,12145,2.50,15.05,18.8 (clock report),326.2 (clock report),1.25 (sign-off)
crossing repair metal ECO rounds 1 to 4 (stepping layout 1),status_crossing.rst,metal ECO stopped on slew misses (15; then 5; 2; 4),metal ECO's own checks,,,,,,0,,,,,,,
crossing repair metal ECO round 5 (stepping layout 1),status_crossing.rst,metal ECO routed with no miss (30 spares; 745 um),metal ECO's own checks,+25.4,,,+7.2,,0,,,,,,,
crossing repair stepping layout 1 (7a09cc8),status_crossing.rst,GDS; slack and electrical: 14 clock pins over 75 ps (96.8 ps),sign-off --only,,,,,,,,,,,,,
crossing repair square layout 1 (7a09cc8),status_crossing.rst,GDS; electrical failed port_buffers (soft_data[23] [27] [29]),sign-off --only,,,,,,,,,,,,,
crossing repair square layout 2 (b675256),status_crossing.rst,GDS; power failed: soft_data[3] read as a loop around its new port buffer,sign-off --only,,,,,,,,,,,,,
crossing repair square layout 3 (e8a3055),status_crossing.rst,GDS; equiv electrical slack power and clocks passed (108.83 mW),sign-off --only,+28.0,,,+2.0,,,,,,,,,
crossing repair stepping (858b145),status_crossing.rst,GDS and whole sign-off on a clean checkout: 28 checks passed; frozen could not run (no base DEF); run again with the base built,sign-off (production constraints),+25.6,0,+23.5,+8.0,0,0,61.24,12130,2.45,13.93,27.0 (clock report),310.1 (clock report),1.07 (sign-off)
crossing repair metal revision (858b145),status_crossing.rst,metal ECO on the new stepping and whole sign-off on a clean checkout: SIGNOFF PASS,sign-off (production constraints),+25.6,0,+23.5,+5.2,0,0,61.24,12130,2.45,13.93,27.0 (clock report),310.1 (clock report),1.07 (sign-off)
crossing repair square (858b145),status_crossing.rst,GDS and whole sign-off on a clean checkout: SIGNOFF PASS,sign-off (production constraints),+28.0,0,+24.3,+8.5,0,0,61.11,12104,2.44,13.87,23.8 (clock report),325.4 (clock report),1.02 (sign-off)
crossing repair square revision B (858b145),status_crossing.rst,GDS and whole sign-off on a clean checkout: SIGNOFF PASS,sign-off (production constraints),+24.5,0,+22.0,+8.8,0,0,59.37,11411,2.09,20.77,21.0 (clock report),333.4 (clock report),1.01 (sign-off)
