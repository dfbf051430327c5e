name,figure,value
cbfc_link_group,bench_gcells_data_per_s,3.5554
cbfc_link_group,bench_gcells_per_s,3.6004
cbfc_link_group,bench_latency_resync_cycles,7
cbfc_link_group,bench_latency_return_cycles,6
cbfc_link_group,bench_loaded_gcells_data_per_s,3.5516
cbfc_link_group,bench_loaded_gcells_per_s,3.6004
cbfc_link_group,bench_rx_reset_credits_short,4
cbfc_link_group,bench_rx_reset_credits_short_after_recovery,0
cbfc_link_group,cell_area_um2,9109.5
cbfc_link_group,core_area_um2,16871.7
cbfc_link_group,die_area_um2,17440
cbfc_link_group,excepted_endpoints,0
cbfc_link_group,exceptions,2
cbfc_link_group,hold_slack_ns,0.010163
cbfc_link_group,period_ns,1.111
cbfc_link_group,power_mw,41.5065
cbfc_link_group,setup_slack_ns,0.082861
cbfc_link_group,synth_cells,41140
cbfc_link_group,timed_endpoints,35660
cbfc_link_group,wire_length_um,389187
cbfc_top,bench_gcells_data_per_s,3.5554
cbfc_top,bench_gcells_per_s,3.6004
cbfc_top,bench_latency_resync_cycles,7
cbfc_top,bench_latency_return_cycles,6
cbfc_top,bench_loaded_gcells_data_per_s,3.5516
cbfc_top,bench_loaded_gcells_per_s,3.6004
cbfc_top,bench_rx_reset_credits_short,4
cbfc_top,bench_rx_reset_credits_short_after_recovery,0
cbfc_top,cell_area_um2,7746.22
cbfc_top,core_area_um2,98944.3
cbfc_top,die_area_um2,100323
cbfc_top,excepted_endpoints,40
cbfc_top,exceptions,4
cbfc_top,hold_slack_ns,0.004449
cbfc_top,period_ns,1.111
cbfc_top,power_mw,202.681
cbfc_top,setup_slack_ns,0.059307
cbfc_top,synth_cells,20970
cbfc_top,timed_endpoints,36294
cbfc_top,wire_length_um,683058
