name,figure,value
kedge_pte,bench_iteration_cycles,3990
kedge_pte,bench_sample_cycles,7
kedge_pte,bench_transform_cycles,32781
kedge_pte,cell_area_um2,972592
kedge_pte,core_area_um2,8.80548e+06
kedge_pte,die_area_um2,8.93308e+06
kedge_pte,excepted_endpoints,364
kedge_pte,exceptions,26
kedge_pte,hold_slack_ns,0.105521
kedge_pte,max_delays_ns,10
kedge_pte,period_ns,12.5
kedge_pte,power_mw,111.664
kedge_pte,setup_slack_ns,0.937543
kedge_pte,synth_cells,75819
kedge_pte,timed_endpoints,67065
kedge_pte,wire_length_um,6.07337e+06
kedge_pte_b,bench_iteration_cycles,3990
kedge_pte_b,bench_sample_cycles,7
kedge_pte_b,bench_transform_cycles,32781
kedge_pte_b,cell_area_um2,972682
kedge_pte_b,core_area_um2,8.80548e+06
kedge_pte_b,die_area_um2,8.93308e+06
kedge_pte_b,eco_changed_pct,0.0249394
kedge_pte_b,excepted_endpoints,364
kedge_pte_b,exceptions,26
kedge_pte_b,hold_slack_ns,0.11227
kedge_pte_b,max_delays_ns,10
kedge_pte_b,period_ns,12
kedge_pte_b,power_mw,114.317
kedge_pte_b,setup_slack_ns,0.437543
kedge_pte_b,synth_cells,75819
kedge_pte_b,timed_endpoints,67065
kedge_pte_b,wire_length_um,6.07345e+06
kedge_pte_c,bench_iteration_cycles,3990
kedge_pte_c,bench_sample_cycles,7
kedge_pte_c,bench_transform_cycles,32781
kedge_pte_c,cell_area_um2,974746
kedge_pte_c,core_area_um2,8.80548e+06
kedge_pte_c,die_area_um2,8.93308e+06
kedge_pte_c,excepted_endpoints,364
kedge_pte_c,exceptions,26
kedge_pte_c,hold_slack_ns,0.111819
kedge_pte_c,max_delays_ns,10
kedge_pte_c,period_ns,11
kedge_pte_c,power_mw,120.282
kedge_pte_c,setup_slack_ns,0.881689
kedge_pte_c,synth_cells,77069
kedge_pte_c,timed_endpoints,67065
kedge_pte_c,wire_length_um,6.26017e+06
kedge_pte_c1,bench_iteration_cycles,3990
kedge_pte_c1,bench_sample_cycles,7
kedge_pte_c1,bench_transform_cycles,32781
kedge_pte_c1,cell_area_um2,987481
kedge_pte_c1,core_area_um2,8.80548e+06
kedge_pte_c1,die_area_um2,8.93308e+06
kedge_pte_c1,excepted_endpoints,364
kedge_pte_c1,exceptions,26
kedge_pte_c1,hold_slack_ns,0.111405
kedge_pte_c1,max_delays_ns,10
kedge_pte_c1,period_ns,11
kedge_pte_c1,power_mw,120.796
kedge_pte_c1,setup_slack_ns,0.796434
kedge_pte_c1,synth_cells,76538
kedge_pte_c1,timed_endpoints,67705
kedge_pte_c1,wire_length_um,6.33659e+06
kedge_pte_c2,bench_iteration_cycles,3990
kedge_pte_c2,bench_sample_cycles,7
kedge_pte_c2,bench_transform_cycles,32781
kedge_pte_c2,cell_area_um2,987481
kedge_pte_c2,core_area_um2,8.80548e+06
kedge_pte_c2,die_area_um2,8.93308e+06
kedge_pte_c2,excepted_endpoints,364
kedge_pte_c2,exceptions,26
kedge_pte_c2,hold_slack_ns,0.111405
kedge_pte_c2,max_delays_ns,10
kedge_pte_c2,period_ns,11
kedge_pte_c2,power_mw,120.797
kedge_pte_c2,setup_slack_ns,0.796383
kedge_pte_c2,synth_cells,76591
kedge_pte_c2,timed_endpoints,67709
kedge_pte_c2,wire_length_um,6.3384e+06
