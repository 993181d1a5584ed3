name,figure,value
ostuni_dmc,bench_act_prefetch_cycles,4
ostuni_dmc,bench_column_per_kcycle,1000
ostuni_dmc,bench_column_per_kcycle_overall,965
ostuni_dmc,bench_drain_wait_after_writeback_cycles,4
ostuni_dmc,bench_drain_wait_prefetch_cycles,72
ostuni_dmc,bench_fill_per_kcycle,1000
ostuni_dmc,bench_fill_per_kcycle_overall,982
ostuni_dmc,bench_fill_port_stall_cycles,0
ostuni_dmc,bench_fill_port_stall_per_kcycle,0
ostuni_dmc,bench_fill_readable_cycles,2
ostuni_dmc,bench_read_hit_cycles,8
ostuni_dmc,cell_area_um2,10845.3
ostuni_dmc,core_area_um2,53120.4
ostuni_dmc,die_area_um2,55203.1
ostuni_dmc,excepted_endpoints,0
ostuni_dmc,exceptions,2
ostuni_dmc,hold_slack_ns,0.006481
ostuni_dmc,period_ns,0.909
ostuni_dmc,power_mw,110.021
ostuni_dmc,setup_slack_ns,0.008684
ostuni_dmc,synth_cells,62307
ostuni_dmc,timed_endpoints,63360
ostuni_dmc,wire_length_um,769555
