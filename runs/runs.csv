run,commit,lanes,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,cell_area_um2,record
first-synthesis,b673eca,3,synthesis,0.004,,,,,2247812,first_synthesis.rst
first-synthesis,b673eca,2,synthesis,,,,,,1876283,first_synthesis.rst
place-3-lanes,b673eca,3,placement,-1.807,-37.447,-0.400,,,2247812,place_3_lanes.rst
place-2-lanes,465731f,2,placement,0.000,0.000,,,,2261930,route_2_lanes.rst
route-2-lanes,465731f,2,detailed routing,0.120,0.000,0.054,0,0,2340930,route_2_lanes.rst
signoff-trial,465731f,2,sign-off,-0.092,-0.178,,0,0,2340930,route_2_lanes.rst
signoff-31b31fc,31b31fc,2,sign-off,-0.415,-1.908,0.040,0,0,2341900,signoff_31b31fc.rst
place-frozen,bcbc8b8,2,placement,0.000,0.000,,,,,route_frozen.rst
route-frozen,bcbc8b8,2,detailed routing,0.312,0.000,0.048,5,0,2349880,route_frozen.rst
route-copies,8183ae1,2,detailed routing,0.209,0.000,0.039,2,0,2465840,signoff_8183ae1.rst
signoff-8183ae1,8183ae1,2,sign-off,-0.096,-0.145,0.035,2,0,2465840,signoff_8183ae1.rst
tree-nominal-wires,uncommitted,2,global routing (stopped),,,,,,,crossbar_setup.rst
route-9cd3826,9cd3826,2,detailed routing,0.579,0.000,0.072,7,0,2442240,crossbar_setup.rst
signoff-9cd3826,9cd3826,2,sign-off,0.579,0.000,0.072,7,0,2442240,correlation.rst
eco-trial,5575e58,2,eco on the routed layout,,,,,0,,crossbar_setup.rst
release_1_0,bdd73d3,2,sign-off (make signoff and --release),0.579,0.000,0.072,7,0,2442240,release_1_0.rst
place-r3-free,uncommitted,3,placement,-0.422,,,,,,floorplan_3_lanes.rst
place-r3-fenced,uncommitted,3,placement,-2.398,,,,,,floorplan_3_lanes.rst
place-r3-buffers,ae335c3,3,placement,-0.334,,,,,,floorplan_3_lanes.rst
route-r3-a,uncommitted,3,detailed routing,0.193,0.000,0.016,,0,,floorplan_3_lanes.rst
route-r3-b,ae335c3,3,detailed routing,-0.218,,0.021,,0,,floorplan_3_lanes.rst
route-r3-c,ae335c3,3,detailed routing,0.206,0.000,0.020,67,0,,floorplan_3_lanes.rst
release_1_1,41e05c8,2,sign-off (make signoff and --release),0.579,0.000,0.072,8,0,2442240,release_1_1.rst
release_1_1,41e05c8,3,sign-off (make signoff and --release),0.207,0.000,0.020,67,0,2921860,release_1_1.rst
release_1_2,f90d07e,2,sign-off (make signoff and --release),0.579,0.000,0.072,8,0,2442240,release_1_2.rst
release_1_2,f90d07e,3,sign-off (make signoff and --release),0.207,0.000,0.020,67,0,2921860,release_1_2.rst
power-trial-a,af3a552,3,global route,,,,541,,,power_recovery.rst
power-trial-b,af3a552,3,global route,,,,2731,,,power_recovery.rst
power-trial-c,af3a552,3,global route (stopped),,,,,,,power_recovery.rst
power-trial-d,af3a552,3,global route,,,,2834,,,power_recovery.rst
power-trial-e,af3a552,3,global route,,,,49,,,power_recovery.rst
power-trial-f,af3a552,3,global route,,,,2113,,,power_recovery.rst
power-trial-g,af3a552,3,global route,,,,3743,,,power_recovery.rst
power-trial-h,af3a552,3,global route,,,,55,,,power_recovery.rst
power-new-rtl-regions-1-2,d08be87,3,global route,,,,86,,,power_recovery.rst
release_1_3,fea2860,2,sign-off (make signoff and --release),0.572,0.000,0.043,16,0,2266022,release_1_3.rst
release_1_3,fea2860,3,sign-off (make signoff and --release),0.201,0.000,0.058,47,0,2716280,release_1_3.rst
outline-release-1-3-placed,f592bc0,3,placement,,,,,,,outline_recovery.rst
outline-trial-1,23c1ae0,3,global route,0.190,,,84,,,outline_recovery.rst
outline-trial-1,23c1ae0,2,global route,0.236,,,15,,,outline_recovery.rst
outline-trial-2,23c1ae0,3,global route,0.141,,,78,,,outline_recovery.rst
outline-spares,98df8f3,3,routed (signoff slack electrical equiv rtl),0.238,,0.022,92,0,,outline_recovery.rst
outline-final,8815c8d,3,sign-off (working build),0.270,0.000,0.068,83,0,2753082,outline_recovery.rst
release_1_4,06d599f,2,sign-off (make signoff and --release),0.302,0.000,0.055,19,0,2268232,release_1_4.rst
release_1_4,06d599f,3,sign-off (make signoff and --release),0.270,0.000,0.068,83,0,2753082,release_1_4.rst
eco1,54f4137,3,sign-off (working build; ECO on the routed base),0.277,0.000,0.068,,0,2753082,eco1.rst
release_1_5,ba1efb8,2,sign-off (make signoff and --release),0.302,0.000,0.055,19,0,2268232,release_1_5.rst
release_1_5,ba1efb8,3,sign-off of the base (make signoff; again after ba1efb8),0.270,0.000,0.068,83,0,2753082,release_1_5.rst
release_1_5,ba1efb8,3,sign-off of ECO 1 (make signoff and --release),0.277,0.000,0.068,,0,2753082,release_1_5.rst
checks_1_5,616fa23,2,routing gate and reset check on release 1.5's layout (clean clone),0.301,,0.056,,0,,checks_1_5.rst
checks_1_5,616fa23,3,routing gate and reset check on release 1.5's base layout (clean clone),0.270,,0.068,,0,,checks_1_5.rst
checks_1_5,616fa23,3,routing gate and reset check on ECO 1 (clean clone),0.277,,0.068,,0,,checks_1_5.rst
