name,figure,value
pec_cluster,bench_cycles_per_pixel,5.565
pec_cluster,cell_area_um2,312469
pec_cluster,core_area_um2,4.04251e+06
pec_cluster,die_area_um2,4.0804e+06
pec_cluster,excepted_endpoints,12
pec_cluster,exceptions,6
pec_cluster,hold_slack_ns,0.111023
pec_cluster,max_delays_ns,2
pec_cluster,period_ns,7.518
pec_cluster,power_mw,56.7631
pec_cluster,setup_slack_ns,0.724522
pec_cluster,synth_cells,8804
pec_cluster,timed_endpoints,15106
pec_cluster,wire_length_um,2.69239e+06
pec_cluster_1_4_1,bench_cycles_per_pixel,5.565
pec_cluster_1_4_1,cell_area_um2,333911
pec_cluster_1_4_1,core_area_um2,4.04251e+06
pec_cluster_1_4_1,die_area_um2,4.0804e+06
pec_cluster_1_4_1,excepted_endpoints,8
pec_cluster_1_4_1,exceptions,6
pec_cluster_1_4_1,hold_slack_ns,0.110174
pec_cluster_1_4_1,max_delays_ns,2
pec_cluster_1_4_1,period_ns,7.518
pec_cluster_1_4_1,power_mw,73.6058
pec_cluster_1_4_1,setup_slack_ns,1.05634
pec_cluster_1_4_1,synth_cells,12073
pec_cluster_1_4_1,timed_endpoints,14986
pec_cluster_1_4_1,wire_length_um,2.60614e+06
pec_tile,bench_cycles_per_pixel,5.565
pec_tile,cell_area_um2,215676
pec_tile,core_area_um2,393656
pec_tile,die_area_um2,413012
pec_tile,excepted_endpoints,0
pec_tile,exceptions,2
pec_tile,hold_slack_ns,0.119478
pec_tile,period_ns,7.518
pec_tile,power_mw,8.15824
pec_tile,setup_slack_ns,0.112463
pec_tile,synth_cells,10473
pec_tile,timed_endpoints,11330
pec_tile,wire_length_um,660309
