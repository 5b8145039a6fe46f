run,stage reached,setup WNS ps (slow),setup TNS ps (slow),hold WNS ps (fast),overflow tracks,DRC count,design area um2 (cells and SRAMs),utilization of the L % (cells taps and SRAMs),record
first synthesis with two lanes,synthesis,-173,,,,,22284,49.8,synthesis.rst
L floorplan and scan stitching,global placement,-26.5,-247.2,,,,,53.4,placement.rst
stock clock tree trial,detailed route,-54.8,-137.3,+0.2,53,0,25636,56.0,clock_tree.rst
own clock tree,clock tree,+15.6,0,+15.0,,,,55.9,clock_tree.rst
global route at 0.25,global route,+19.2,0,+15.0,29,,,,first_route.rst
global route at 0.15 on M4 and M6,final,+28.2,0,+13.0,32,0,25376,56.0,first_route.rst
first sign-off,sign-off,+34.6,0,+8.4,32,238,25231,55.9,first_signoff.rst
new netlist with capped grid stacks and port buffers,final,+35.3,0,+9.6,13,0,25459,56.0,second_signoff.rst
second sign-off,sign-off,+42.6,0,+10.0,13,0,25313,56.1,second_signoff.rst
third sign-off with fixed bench and configuration,sign-off,+42.6,0,+10.0,13,0,25313,56.1,second_signoff.rst
make signoff from a clean checkout of 74da833,sign-off,+42.6,0,+10.0,13,0,25313,56.1,second_signoff.rst
"scan chains by clock leaf, shift margin 5 ps, VO write register below VO, trial",final,+43.9,0,+2.5,0,0,,,closure.rst
"closing layout with shift margin 10 ps, first sign-off",sign-off,+50.3,0,+2.5,0,0,24542,54.4,closure.rst
"steps between leaves at 15 ps, closing sign-off",sign-off,+39.3,0,+7.2,0,0,24562,54.4,closure.rst
release 1.0 from a clean clone of 35f5e86 with --release,sign-off,+39.3,0,+7.2,0,0,24562,54.4,release_signoff.txt
"release 1.0's layout timed at 833 ps, flow extraction",final,-22.5,-283.6,+8.0,0,0,,54.4,speed_1200.rst
"grade run 1, synthesis and repair at 833 ps",sign-off timing,+33.2,0,+9.7,5,0,,,speed_1200.rst
"grade run 2, east arm at 35%, pins moved",final,,,,5,0,,,speed_1200.rst
"grade run 3, pins from release 1.0's abstract",sign-off timing,+25.5,0,+6.1,1,0,,,speed_1200.rst
"grade run 4, steps between leaves at 22 ps, trial",sign-off timing,+22.6,0,+5.6,1,0,,,speed_1200.rst
"grade run 5, clk kept in place",sign-off timing,+25.6,0,+3.7,2,0,,,speed_1200.rst
"grade run 6, steps between leaves repaired after global route, recorded",sign-off,+18.3,0,+11.4,4,0,24575,54.4,speed_1200.rst
"grade run 7, scan_en tree through inverter pairs, recorded",sign-off,+29.9,0,+11.1,4,0,24529,54.4,speed_1200.rst
release 1.1 from a clean clone of 0fd884b with --release: mcp,sign-off,+39.3,0,+7.2,0,0,24562,54.4,release_1100.txt
release 1.1 from a clean clone of 0fd884b with --release: mcp_1200,sign-off,+29.9,0,+11.1,4,0,24529,54.4,release_1100.txt
"one-lane derivative, first synthesis with LANES = 1",synthesis,-152.6,-9857.8,,,,16699,49.2,one_lane.rst
"one-lane derivative run 1, first layout on the designed floorplan (routed netlist failed the gate-level workload)",detailed route,+38.9,0,+12.8,1,0,,53.3,one_lane.rst
"one-lane derivative run 3, restitching fixed, recorded (layout of 5b4118b)",sign-off,+40.8,0,+11.8,1,0,18601,54.1,one_lane.rst
"one-lane derivative trial, upper arm held to 50% in global placement",global placement,-27.9,-27.9,,,,,,one_lane.rst
"one-lane derivative trial, target density 50%",global route,+23.6,0,+12.2,1,,,,one_lane.rst
release 1.2 from a clean clone of ce3b427 with --release: mcp,sign-off,+39.3,0,+7.2,0,0,24562,54.4,release_1_2.txt
release 1.2 from a clean clone of ce3b427 with --release: mcp_1200,sign-off,+29.9,0,+11.1,4,0,24529,54.4,release_1_2.txt
release 1.2 from a clean clone of ce3b427 with --release: mcp_1lane,sign-off,+40.8,0,+11.8,1,0,18601,54.1,release_1_2.txt
"spares run 1, first plan, mcp placed alone (clusters kept out of VO's write-register region)",placement,,,,,,,,spares.rst
"spares run 2, clusters join placement regions: mcp",detailed route,+29.4,0,,0,0,,,spares.rst
"spares run 2, clusters join placement regions: mcp_1lane",detailed route,+32.4,0,,0,0,,,spares.rst
"spares run 3, APB clusters sized, recorded: mcp",sign-off,+43.5,0,+10.4,0,0,24817,54.7,spares.rst
"spares run 3, APB clusters sized, recorded: mcp_1200",sign-off,+31.4,0,+11.0,2,0,24830,54.7,spares.rst
"spares run 3, APB clusters sized, recorded: mcp_1lane",sign-off,+33.0,0,+11.4,2,0,18708,54.4,spares.rst
release 1.3 from a clean clone of b342490 with --release: mcp,sign-off,+43.5,0,+10.4,0,0,24817,54.7,release_1_3.txt
release 1.3 from a clean clone of b342490 with --release: mcp_1200,sign-off,+31.4,0,+11.0,2,0,24830,54.7,release_1_3.txt
release 1.3 from a clean clone of b342490 with --release: mcp_1lane,sign-off,+33.0,0,+11.4,2,0,18708,54.4,release_1_3.txt
metal revision mcp_m1: ID register on the spares of release 1.3's mcp (--record; faults 12 of 14),sign-off,+43.5,0,+10.4,,0,24817,54.7,eco_id.rst
metal revision mcp_1200_m1: ID register on the spares of release 1.3's mcp_1200 (--record; faults 13 of 14),sign-off,+31.4,0,+11.0,,0,24830,54.7,eco_id.rst
metal revision mcp_1lane_m1: ID register on the spares of release 1.3's mcp_1lane (--record; SIGNOFF PASS),sign-off,+33.0,0,+11.4,,0,18708,54.4,eco_id.rst
metal revision mcp_m1, second whole sign-off on f89c8cf (SIGNOFF PASS; record 18 of 18),sign-off,+43.5,0,+10.4,,0,24817,54.7,eco_id.rst
metal revision mcp_1200_m1, second whole sign-off on f89c8cf (SIGNOFF PASS; record 18 of 18),sign-off,+31.4,0,+11.0,,0,24830,54.7,eco_id.rst
"mended RTL of release 1.5, synthesis of mcp",synthesis,-120,,,,,22401,50.1,rate_and_bound.rst
"release 1.5 run 1, mcp with release 1.3's spare plan (spare check failed on the APB clusters)",route,+38.0,0,,,0,,,rate_and_bound.rst
"release 1.5 run 3, mcp, first whole sign-off (structure, equiv and electrical failed)",sign-off,,,,,0,,,rate_and_bound.rst
"release 1.5 run 5, mcp, whole sign-off (SIGNOFF PASS, 30 passed)",sign-off,+45.8,0,+10.5,2,0,24868,41.3,rate_and_bound.rst
"release 1.5 run 5, mcp_1200, whole sign-off (electrical failed)",sign-off,,,,,0,,,rate_and_bound.rst
"release 1.5 run 6, mcp, whole sign-off (hold on scan_in failed)",sign-off,,,-60.1,,0,,,rate_and_bound.rst
"release 1.5 run 7, mcp, whole sign-off on 8ecdf2f (SIGNOFF PASS, 30 passed)",sign-off,+51.4,0,+10.9,2,0,,41.4,rate_and_bound.rst
"release 1.5 run 7, mcp_1200, whole sign-off on 8ecdf2f (SIGNOFF PASS, 30 passed)",sign-off,+7.6,0,+11.4,,0,,,rate_and_bound.rst
"release 1.5 run 7, mcp_1lane, whole sign-off on 8ecdf2f (SIGNOFF PASS, 30 passed)",sign-off,+43.3,0,+10.2,,0,,,rate_and_bound.rst
