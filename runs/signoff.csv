name,figure,value
bfd_cluster,bench_lanes,64
bfd_cluster,bench_mean_iterations_x100,416
bfd_cluster,bench_throughput_mbyte_s,13288
bfd_cluster,cell_area_um2,6627.83
bfd_cluster,core_area_um2,227402
bfd_cluster,die_area_um2,234257
bfd_cluster,excepted_endpoints,3227
bfd_cluster,exceptions,22
bfd_cluster,hold_slack_ns,0.004895
bfd_cluster,max_delays_ns,4.25
bfd_cluster,period_ns,1
bfd_cluster,power_mw,453.19
bfd_cluster,setup_slack_ns,0.005
bfd_cluster,synth_cells,23411
bfd_cluster,throughput_per_64_lanes_mbyte_s,13288
bfd_cluster,timed_endpoints,34770
bfd_cluster,wire_length_um,813328
bfd_cluster_eco,bench_lanes,64
bfd_cluster_eco,bench_mean_iterations_x100,416
bfd_cluster_eco,bench_throughput_mbyte_s,14610
bfd_cluster_eco,cell_area_um2,6635.37
bfd_cluster_eco,core_area_um2,227402
bfd_cluster_eco,die_area_um2,234257
bfd_cluster_eco,eco_cells_changed_pct,0.0977597
bfd_cluster_eco,excepted_endpoints,3227
bfd_cluster_eco,exceptions,22
bfd_cluster_eco,hold_slack_ns,0.004895
bfd_cluster_eco,max_delays_ns,4.25
bfd_cluster_eco,period_ns,1
bfd_cluster_eco,power_mw,452.661
bfd_cluster_eco,setup_slack_ns,0.004658
bfd_cluster_eco,synth_cells,23455
bfd_cluster_eco,throughput_per_64_lanes_mbyte_s,14610
bfd_cluster_eco,timed_endpoints,34792
bfd_cluster_eco,wire_length_um,818685
bfd_engine,cell_area_um2,6547.94
bfd_engine,core_area_um2,24186.5
bfd_engine,die_area_um2,25548.8
bfd_engine,excepted_endpoints,0
bfd_engine,exceptions,4
bfd_engine,hold_slack_ns,0.005219
bfd_engine,period_ns,1
bfd_engine,power_mw,54.4331
bfd_engine,setup_slack_ns,0.050378
bfd_engine,synth_cells,41199
bfd_engine,timed_endpoints,26474
bfd_engine,wire_length_um,336242
bfd_engine_eco,cell_area_um2,6548.37
bfd_engine_eco,core_area_um2,24186.5
bfd_engine_eco,die_area_um2,25548.8
bfd_engine_eco,eco_cells_changed_pct,0.00439059
bfd_engine_eco,excepted_endpoints,0
bfd_engine_eco,exceptions,4
bfd_engine_eco,hold_slack_ns,0.005109
bfd_engine_eco,period_ns,1
bfd_engine_eco,power_mw,54.2025
bfd_engine_eco,setup_slack_ns,0.01178
bfd_engine_eco,synth_cells,41137
bfd_engine_eco,timed_endpoints,26478
bfd_engine_eco,wire_length_um,336443
