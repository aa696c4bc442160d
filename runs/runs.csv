run,stage,netlist,worst_setup_ps,setup_tns_ps,worst_hold_ps,route_overflow_tracks,drc_violations,cells,cell_area_um2,core_area_um2,utilization_pct,minutes
r02,floorplan,synthesis 00:18 (73858 cells),-1406.5,-191120.5,9.2,,,73839,12888.4,48020.9,52.4,0.1
r02,place,synthesis 00:18 (73858 cells),56.6,0.0,17.1,,,80289,13374.9,48020.9,53.4,0.8
r02,cts,synthesis 00:18 (73858 cells),19.2,0.0,5.5,,,88569,14167.3,48020.9,55.1,1.4
r02,route,synthesis 00:18 (73858 cells),14.8,0.0,5.8,13,0,90583,14325.5,48020.9,55.4,1.1
r02,final,synthesis 00:18 (73858 cells),25.8,0.0,5.2,13,0,90583,14325.5,48020.9,55.4,0.6
r03,floorplan,synthesis 01:10 (74959 cells),-1420.2,-271355.9,9.2,,,74940,12922.9,48087.8,52.4,0.1
r03,place,synthesis 01:10 (74959 cells),32.8,0.0,18.0,,,81301,13409.7,48087.8,53.4,0.8
r03,cts,synthesis 01:10 (74959 cells),44.1,0.0,4.6,,,89889,14223.5,48087.8,55.1,1.2
r03,route,synthesis 01:10 (74959 cells),24.2,0.0,5.7,16,0,91831,14376.0,48087.8,55.4,0.9
r03,final,synthesis 01:10 (74959 cells),28.6,0.0,0.8,16,0,91831,14376.0,48087.8,55.4,0.9
r04,floorplan,synthesis 01:10 (74959 cells),-1420.2,-271355.9,9.2,,,74940,12922.9,48087.8,52.4,0.1
r04,place,synthesis 01:10 (74959 cells),33.8,0.0,34.9,,,81102,13390.6,48087.8,53.4,1.0
r04,cts,synthesis 01:10 (74959 cells),30.6,0.0,5.4,,,91878,14352.6,48087.8,55.4,2.4
r04,route,synthesis 01:10 (74959 cells),27.4,0.0,4.7,12,0,95361,14605.8,48087.8,55.9,1.3
r04,final,synthesis 01:10 (74959 cells),27.8,0.0,4.6,12,0,95361,14605.8,48087.8,55.9,0.6
r05,floorplan,synthesis 03:43 (74869 cells),-1392.6,-212368.1,9.2,,,74850,12925.8,48087.8,52.4,0.1
r05,place,synthesis 03:43 (74869 cells),32.9,0.0,31.5,,,81022,13408.6,48087.8,53.4,0.7
r05,cts,synthesis 03:43 (74869 cells),31.9,0.0,5.1,,,90486,14295.9,48087.8,55.3,1.3
r05,route,synthesis 03:43 (74869 cells),34.7,0.0,8.7,19,0,94176,14596.4,48087.8,55.9,0.9
r05,final,synthesis 03:43 (74869 cells),34.7,0.0,8.7,19,0,94176,14596.4,48087.8,55.9,0.1
r07,floorplan,synthesis 03:43 (74869 cells),-1392.6,-212368.1,9.2,,,74850,12925.8,48087.8,52.4,0.1
r07,place,synthesis 03:43 (74869 cells),32.9,0.0,31.5,,,81022,13408.6,48087.8,53.4,0.7
r07,cts,synthesis 03:43 (74869 cells),25.3,0.0,5.0,,,88831,14160.1,48087.8,55.0,1.4
r07,route,synthesis 03:43 (74869 cells),24.5,0.0,8.4,13,0,91865,14410.5,48087.8,55.5,0.8
r07,final,synthesis 03:43 (74869 cells),24.5,0.0,8.4,13,0,91865,14410.5,48087.8,55.5,0.1
r08,floorplan,synthesis 03:43 (74869 cells),-1392.6,-212368.1,9.2,,,74850,12925.8,48087.8,52.4,0.1
r08,place,synthesis 03:43 (74869 cells),32.9,0.0,31.5,,,81022,13408.6,48087.8,53.4,0.8
r08,cts,synthesis 03:43 (74869 cells),28.8,0.0,5.8,,,88842,14162.7,48087.8,55.0,1.5
r08,route,synthesis 03:43 (74869 cells),10.4,0.0,7.9,22,0,91831,14390.4,48087.8,55.4,1.1
r08,final,synthesis 03:43 (74869 cells),10.4,0.0,7.9,22,0,91831,14390.4,48087.8,55.4,0.1
r11,floorplan,005b3a2 synthesis (75385 cells),-1409.5,-251374.5,9.2,,,75366,12982.3,48087.8,52.5,0.0
r11,place,005b3a2 synthesis (75385 cells),49.8,0.0,32.5,,,81705,13470.8,48087.8,53.5,0.5
r11,cts,005b3a2 synthesis (75385 cells),40.3,0.0,5.4,,,90229,14318.8,48087.8,55.3,0.9
r11,route,005b3a2 synthesis (75385 cells),31.2,0.0,4.1,0,0,93560,14585.1,48087.8,55.9,1.1
r11,final,005b3a2 synthesis (75385 cells),31.2,0.0,4.1,0,0,93560,14585.1,48087.8,55.9,0.1
r12,floorplan,02e1170 synthesis (75385 cells),-1409.5,-251374.5,9.2,,,75366,12982.3,48087.8,52.5,0.1
r12,place,02e1170 synthesis (75385 cells),49.8,0.0,32.5,,,81705,13470.8,48087.8,53.5,0.7
r12,cts,02e1170 synthesis (75385 cells),45.7,0.0,9.5,,,90702,14342.0,48087.8,55.3,1.2
r12,route,02e1170 synthesis (75385 cells),35.1,0.0,9.4,0,0,93520,14575.5,48087.8,55.8,0.9
r12,final,02e1170 synthesis (75385 cells),35.1,0.0,9.4,0,0,93520,14575.5,48087.8,55.8,0.1
r13,floorplan,02e1170 synthesis (75385 cells),-1409.5,-251374.5,9.2,,,75366,12982.3,48087.8,52.5,0.0
r13,place,02e1170 synthesis (75385 cells),49.8,0.0,32.5,,,81705,13470.8,48087.8,53.5,0.6
r13,cts,02e1170 synthesis (75385 cells),45.7,0.0,9.5,,,90702,14342.0,48087.8,55.3,0.9
r13,route,02e1170 synthesis (75385 cells),35.1,0.0,9.4,0,0,93520,14575.5,48087.8,55.8,0.8
r13,final,02e1170 synthesis (75385 cells),35.1,0.0,9.4,0,0,93520,14575.5,48087.8,55.8,0.1
