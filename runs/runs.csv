run,rtl,columns,stage,cells,logic_cells,design_area_um2,utilization_pct,wns_12p5_ns,tns_12p5_ns,wns_12p0_ns,tns_12p0_ns,wns_11p0_ns,tns_11p0_ns,hold_wns_ns,overflow_edges,drc,record
p01,units partly written,7,placed,11102,-,-,-,-,-,-,-,-,-,-,-,-,
p02,full,7,placed,77182,76082,3890311,-,-3.245,-,-,-,-,-,-,-,-,p02_first_synthesis.rst
p03,full,7,placed,77004,-,-,45.9,-0.892,-47.971,-1.267,-127.861,-,-,-0.400,-,-,p03_reset_recovery.rst
p04,full,7,placed,78146,-,-,45.6,0.152,0.000,-0.348,-18.895,-,-,-0.345,146579,-,p04_bank_ports.rst
p05,full,7,placed,78146,-,-,-,-,-,-,-,-,-,-,112080,-,p08_scan_order.rst
p06,full,7,placed,78146,-,-,-,-,-,-,-,-,-,-,142696,-,p08_scan_order.rst
p07,full,7,placed,77071,75994,-,-,-,-,-,-,-,-,-,190055,-,p08_scan_order.rst
p08,full,7,placed,77071,75994,3865578,45.4,-0.257,-7.279,-0.757,-52.177,-,-,-0.318,36,-,p08_scan_order.rst
p09,full,7,placed,77071,75994,-,-,-4.419,-43.250,-4.919,-95.319,-,-,-0.377,734,-,p08_scan_order.rst
p10,full,7,cts,-,-,-,-,0.657,0.000,0.157,0.000,-,-,0.388,-,-,p10_clock_trees.rst
p11,full,7,grt,-,-,-,-,0.857,-,-,-,-,-,-,5652,-,p11_global_route.rst
p12,full,7,grt,-,-,-,-,0.263,-,-,-,-,-,-,1402,-,p11_global_route.rst
p13,full,4,grt,-,-,-,-,0.579,-,-,-,-,-,-,333,-,p11_global_route.rst
p14,full,4,grt,-,-,-,-,0.279,-,-,-,-,-,-,-,-,p11_global_route.rst
p15,full,4,routed,98518,-,3798727,45.7,1.426,0.000,0.926,0.000,-,-,0.180,336,0,p11_global_route.rst
p16,full,4,routed,96563,-,3774895,45.4,1.500,0.000,1.000,0.000,-,-,0.081,26,0,p16_first_route.rst
p17,full,4,signoff,-,-,3921592,47.2,1.710,0.000,1.210,0.000,-,-,0.021,-,0,p17_first_signoff.rst
p18,full,4,signoff,-,-,3908523,47.0,1.830,0.000,1.330,0.000,-,-,0.097,-,0,p18_second_signoff.rst
p19,full,4,routed,-,-,3920227,47.1,-,-,1.184,0.000,-,-,0.071,0,0,p19_region_buffers.rst
p20,full,4,routed,-,-,3900923,44.8,2.015,0.000,0.943,0.000,-,-,-0.021,0,0,p20_outline.rst
p21,full,4,signoff,-,-,3900978,44.8,-,-,0.227,0.000,-,-,0.128,0,0,p21_eco_signoff.rst
p22,full,4,routed,73962,73181,3922429,44.5,1.148,0.000,0.648,0.000,-,-,0.132,0,0,p22_floorplan_scan.rst
p23,full,4,signoff,73962,73181,3922429,44.5,1.238,0.000,-,-,-,-,0.131,0,0,p23_base_signoff.rst
p24,full,4,signoff,73962,73181,3922499,44.5,-,-,0.738,0.000,-,-,0.131,0,0,p24_stepping_b.rst
p26,full,4,eco round stock,73962,73181,-,-,-,-,-,-,-0.241,-7.850,0.133,0,0,p26_stepping_c.rst
p26,full,4,eco round sizing in place,73962,73181,-,-,-,-,-,-,-0.335,-20.066,0.133,0,0,p26_stepping_c.rst
p26,full,4,eco rounds 1 and 2 (stepping C),73962,73181,-,-,-,-,-,-,-0.259,-7.658,0.133,0,0,p26_stepping_c.rst
p28,patched,4,routed stepping C (own pin placement),77190,-,3925248,44.6,-,-,-,-,0.902,0.000,0.401,0,0,p28_stepping_c_all_layers.rst
p28,patched,4,routed stepping C (base pins),77190,-,-,-,-,-,-,-,0.413,0.000,0.364,0,0,p28_stepping_c_all_layers.rst
p28,patched,4,routed stepping C (base pins and scan ends),77190,-,3918524,44.5,-,-,-,-,0.591,0.000,0.446,0,0,p28_stepping_c_all_layers.rst
p28,patched,4,signoff stepping C,77180,75977,-,44.5,-,-,-,-,0.773,0.000,0.140,0,0,p28_stepping_c_all_layers.rst
p30,stepping C1 patch,4,ECO trial 1 (any old net reused),79427,-,-,-,-,-,-,-,-4.242,-,0.041,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 2 (reuse in the old cones),79427,-,-,-,-,-,-,-,-1.095,-,0.041,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 3 (repair at 11.0 ns),79427,-,-,-,-,-,-,-,-0.182,-,0.041,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 4 (placement along the path),79427,-,-,-,-,-,-,-,0.052,0.000,0.040,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 5 (three repair rounds),79427,-,-,-,-,-,-,-,0.570,0.000,0.040,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 6 (spare clocks from register leaves),79427,-,-,-,-,-,-,-,0.506,0.000,0.097,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 7 (aimed spare clocks),79427,-,-,-,-,-,-,-,-0.666,-,-0.884,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 8 (first clock buffer at its tap),79427,-,-,-,-,-,-,-,0.513,0.000,0.001,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,ECO trial 9 (taps spread),79427,-,-,-,-,-,-,-,0.483,0.000,0.066,-,0,p30_stepping_c1.rst
p30,stepping C1 patch,4,signoff stepping C1,79427,78433,991681,44.7,-,-,-,-,0.759,0.000,0.077,-,0,p30_stepping_c1.rst
p31,full,4,release 1.3 signoff base,73962,-,-,-,1.238,0.000,-,-,-,-,0.131,-,0,p31_release.rst
p31,full,4,release 1.3 signoff stepping B,73962,-,-,-,-,-,0.738,0.000,-,-,0.131,-,0,p31_release.rst
p31,patched,4,release 1.3 signoff stepping C,77180,-,-,-,-,-,-,-,0.773,0.000,0.140,-,0,p31_release.rst
p31,stepping C1 patch,4,release 1.3 signoff stepping C1,79427,-,-,-,-,-,-,-,0.759,0.000,0.077,-,0,p31_release.rst
p32,patched,4,global route anew of stepping C's final layout,77180,-,-,-,-,-,-,-,0.650,0.000,0.511,180,-,p32_c1_global_route.rst
p32,stepping C1 patch,4,global route anew of stepping C1 after its last repair round,79427,-,-,-,-,-,-,-,0.365,0.000,0.252,130,-,p32_c1_global_route.rst
p33,stepping C1 patch,4,stepping C1 re-laid: sign-off of trial 9 (record aside),79427,-,-,-,-,-,-,-,0.759,0.000,0.140,-,0,p33_c1_relay.rst
p34,stepping C2 patch,4,stepping C2 metal-only ECO: sign-off (electrical and mutants missed),76948,-,-,-,-,-,-,-,0.682,0.000,0.140,0,0,p34_stepping_c2.rst
p35,stepping C2 patch,4,stepping C2 re-connected trial 1: taps on repair copies and spare buffers on long legs (3 pins over slew),76948,-,-,-,-,-,-,-,0.758,0.000,0.140,0,-,p35_c2_reconnect.rst
p35,stepping C2 patch,4,stepping C2 re-connected trial 2: MIN_ITER compare's far load behind two spare inverters (electrical passes),76948,-,-,-,-,-,-,-,0.758,0.000,0.140,0,-,p35_c2_reconnect.rst
p36,stepping C2 patch,4,release 1.4 sign-off of stepping C2 (mutant draw missed; everything else passes),76948,-,-,-,-,-,-,-,0.758,0.000,0.140,0,0,p36_release.rst
p36,stepping C1 patch,4,release 1.4 sign-off of stepping C1 re-laid,79427,-,-,-,-,-,-,-,0.759,0.000,0.140,-,0,p36_release.rst
p37,mended,4,base first layout on the mended RTL: pins moved and chain ends 164 and 155 um (floorplan check failed); sign-off stopped in drc,75819,-,-,-,0.880,0.000,-,-,-,-,0.096,-,-,p37_mended_rtl.rst
p37,mended,4,base with address and read data registers above the scan pins: repair after the tree taken back (flow's extraction),75819,-,-,-,-0.350,-,-,-,-,-,-,-,-,p37_mended_rtl.rst
p37,mended,4,base with address and write data registers above the scan pins and the in-place round at 12.5 ns: sign-off PASS,75819,-,-,44.46,0.938,0.000,-,-,-,-,0.106,-,0,p37_mended_rtl.rst
p37,mended,4,stepping B round on the final base: slack electrical frozen equiv rtl only,75819,-,-,-,-,-,0.438,0.000,-,-,0.112,-,-,p37_mended_rtl.rst
p37,stepping C patch (mended),4,stepping C laid anew with its in-place round: sign-off PASS,77069,-,-,44.49,-,-,-,-,0.882,0.000,0.112,-,0,p37_mended_rtl.rst
p37,stepping C1 patch (mended),4,stepping C1 functional ECO with neighbours repaired: slack electrical frozen equiv only,76538,-,-,-,-,-,-,-,0.796,0.000,0.111,-,-,p37_mended_rtl.rst
p37,stepping C2 patch (mended),4,stepping C2 metal-only ECO with its terms found by function (16 spares): slack electrical frozen equiv only,76591,-,-,-,-,-,-,-,0.796,0.000,0.111,-,-,p37_mended_rtl.rst
p38,mended,4,stepping B of p37 signed off whole: sign-off PASS,75819,-,-,44.46,-,-,0.438,0.000,-,-,0.112,-,0,p38_signoff_b_c1_c2.rst
p38,stepping C1 patch (mended),4,stepping C1 of p37 signed off whole: sign-off FAIL on the mutant draw alone (tool row),76538,-,-,44.63,-,-,-,-,0.796,0.000,0.111,-,0,p38_signoff_b_c1_c2.rst
p38,stepping C2 patch (mended),4,stepping C2 of p37 signed off whole: sign-off PASS,76591,-,-,44.63,-,-,-,-,0.796,0.000,0.111,-,0,p38_signoff_b_c1_c2.rst
p39,stepping C1 patch (mended),4,stepping C1 of p37: mutant draw run again alone: open (tool row),-,-,-,-,-,-,-,-,-,-,-,-,-,p39_c1_mutants_retry.rst
p40,mended,4,base from a clean checkout (DEF equal to p37): sign-off PASS,75819,-,-,44.46,0.938,0.000,-,-,-,-,0.106,-,0,p40_clean_rebuild.rst
p40,mended,4,stepping B from a clean checkout (DEF equal to p37): sign-off PASS,75819,-,-,44.46,-,-,0.438,0.000,-,-,0.112,-,0,p40_clean_rebuild.rst
p40,stepping C patch (mended),4,stepping C from a clean checkout (DEF equal to p37): sign-off PASS,77069,-,-,44.48,-,-,-,-,0.882,0.000,0.112,-,0,p40_clean_rebuild.rst
p40,stepping C1 patch (mended),4,stepping C1 from a clean checkout (DEF equal to p37): sign-off stopped after 23 minutes for lack of memory,76538,-,-,-,-,-,-,-,-,-,-,-,-,p40_clean_rebuild.rst
p40,stepping C2 patch (mended),4,stepping C2 from a clean checkout (DEF equal to p37): sign-off PASS,76591,-,-,44.63,-,-,-,-,0.796,0.000,0.111,-,0,p40_clean_rebuild.rst
