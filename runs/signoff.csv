name,figure,value
ostuni_dmc,bench_act_accept_after_check,-1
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
ostuni_dmc,bench_holds_random_rise_window_112,68
ostuni_dmc,bench_holds_random_rise_window_160,74
ostuni_dmc,bench_holds_rise_parked,2
ostuni_dmc,bench_holds_rise_skid_head,2
ostuni_dmc,bench_pace_dirty_fill_per_kcycle,529
ostuni_dmc,bench_pace_dirty_fill_per_kcycle_q1,690
ostuni_dmc,bench_pace_dirty_fill_per_kcycle_q2,471
ostuni_dmc,bench_pace_dirty_fill_per_kcycle_q3,475
ostuni_dmc,bench_pace_dirty_fill_per_kcycle_q4,481
ostuni_dmc,bench_pace_dirty_fill_port_stall_cycles,9013
ostuni_dmc,bench_pace_dirty_fill_port_stall_per_kcycle,469
ostuni_dmc,bench_pace_dirty_req_ready_low_cycles,8967
ostuni_dmc,bench_pace_fill_per_kcycle,1000
ostuni_dmc,bench_pace_fill_per_kcycle_q1,999
ostuni_dmc,bench_pace_fill_per_kcycle_q2,999
ostuni_dmc,bench_pace_fill_per_kcycle_q3,1000
ostuni_dmc,bench_pace_fill_per_kcycle_q4,1000
ostuni_dmc,bench_pace_fill_port_stall_cycles,0
ostuni_dmc,bench_pace_fill_port_stall_per_kcycle,0
ostuni_dmc,bench_pace_req_ready_low_cycles,0
ostuni_dmc,bench_read_hit_cycles,8
ostuni_dmc,bench_read_hit_cycles_bad_row,8
ostuni_dmc,bench_read_hit_cycles_bank_open,8
ostuni_dmc,cell_area_um2,11011.1
ostuni_dmc,core_area_um2,53120.4
ostuni_dmc,die_area_um2,55203.1
ostuni_dmc,excepted_endpoints,0
ostuni_dmc,exceptions,1
ostuni_dmc,hold_slack_ns,0.0057
ostuni_dmc,period_ns,0.909
ostuni_dmc,power_mw,109.576
ostuni_dmc,setup_slack_ns,0.007042
ostuni_dmc,synth_cells,64476
ostuni_dmc,timed_endpoints,78507
ostuni_dmc,wire_length_um,765635
