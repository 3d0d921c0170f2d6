name,figure,value
bobwhite_cdr,bench_cycles,47465
bobwhite_cdr,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr,bench_loop_latency_sclk_max,15
bobwhite_cdr,bench_loop_latency_sclk_min,14
bobwhite_cdr,bench_loop_latency_sclk_model_max,15
bobwhite_cdr,bench_record_latency_qclk,5
bobwhite_cdr,bench_record_latency_qclk_delay256,261
bobwhite_cdr,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr,bench_ui_per_sclk,3.9996
bobwhite_cdr,cell_area_um2,3760.24
bobwhite_cdr,core_area_um2,12325.6
bobwhite_cdr,die_area_um2,13323.1
bobwhite_cdr,excepted_endpoints,476
bobwhite_cdr,exceptions,12
bobwhite_cdr,hold_slack_ns,0.010633
bobwhite_cdr,max_delays_ns,1
bobwhite_cdr,period_ns,1
bobwhite_cdr,power_mw,66.8975
bobwhite_cdr,setup_slack_ns,0.060486
bobwhite_cdr,synth_cells,20287
bobwhite_cdr,timed_endpoints,25154
bobwhite_cdr,wire_length_um,172287
bobwhite_cdr_1g1,bench_cycles,53879
bobwhite_cdr_1g1,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_1g1,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_1g1,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_1g1,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_1g1,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_1g1,bench_idle_end_ns,48962
bobwhite_cdr_1g1,bench_idle_start_ns,46691
bobwhite_cdr_1g1,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_1g1,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_1g1,bench_loop_latency_sclk_max,15
bobwhite_cdr_1g1,bench_loop_latency_sclk_min,14
bobwhite_cdr_1g1,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_1g1,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_1g1,bench_record_latency_qclk,5
bobwhite_cdr_1g1,bench_record_latency_qclk_delay256,261
bobwhite_cdr_1g1,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_1g1,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_1g1,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_1g1,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_1g1,bench_ui_per_sclk,3.9996
bobwhite_cdr_1g1,cell_area_um2,3860.61
bobwhite_cdr_1g1,core_area_um2,12325.6
bobwhite_cdr_1g1,die_area_um2,13323.1
bobwhite_cdr_1g1,excepted_endpoints,476
bobwhite_cdr_1g1,exceptions,12
bobwhite_cdr_1g1,hold_slack_ns,0.012577
bobwhite_cdr_1g1,max_delays_ns,0.909
bobwhite_cdr_1g1,period_ns,0.909
bobwhite_cdr_1g1,power_mw,73.397
bobwhite_cdr_1g1,setup_slack_ns,0.070441
bobwhite_cdr_1g1,synth_cells,20766
bobwhite_cdr_1g1,timed_endpoints,25154
bobwhite_cdr_1g1,wire_length_um,175218
bobwhite_cdr_1g1_eco2,bench_cycles,53879
bobwhite_cdr_1g1_eco2,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_1g1_eco2,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_1g1_eco2,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_1g1_eco2,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_1g1_eco2,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_1g1_eco2,bench_idle_end_ns,48962
bobwhite_cdr_1g1_eco2,bench_idle_start_ns,46691
bobwhite_cdr_1g1_eco2,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_1g1_eco2,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_1g1_eco2,bench_loop_latency_sclk_max,15
bobwhite_cdr_1g1_eco2,bench_loop_latency_sclk_min,14
bobwhite_cdr_1g1_eco2,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_1g1_eco2,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_1g1_eco2,bench_record_latency_qclk,5
bobwhite_cdr_1g1_eco2,bench_record_latency_qclk_delay256,261
bobwhite_cdr_1g1_eco2,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_1g1_eco2,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_1g1_eco2,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_1g1_eco2,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_1g1_eco2,bench_ui_per_sclk,3.9996
bobwhite_cdr_1g1_eco2,cell_area_um2,3860.61
bobwhite_cdr_1g1_eco2,core_area_um2,12325.6
bobwhite_cdr_1g1_eco2,die_area_um2,13323.1
bobwhite_cdr_1g1_eco2,excepted_endpoints,476
bobwhite_cdr_1g1_eco2,exceptions,12
bobwhite_cdr_1g1_eco2,hold_slack_ns,0.012577
bobwhite_cdr_1g1_eco2,max_delays_ns,0.909
bobwhite_cdr_1g1_eco2,period_ns,0.909
bobwhite_cdr_1g1_eco2,power_mw,73.3531
bobwhite_cdr_1g1_eco2,setup_slack_ns,0.070441
bobwhite_cdr_1g1_eco2,synth_cells,20631
bobwhite_cdr_1g1_eco2,timed_endpoints,25154
bobwhite_cdr_1g1_eco2,wire_length_um,175235
bobwhite_cdr_1g1b,bench_cycles,53879
bobwhite_cdr_1g1b,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_1g1b,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_1g1b,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_1g1b,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_1g1b,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_1g1b,bench_idle_end_ns,48962
bobwhite_cdr_1g1b,bench_idle_start_ns,46691
bobwhite_cdr_1g1b,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_1g1b,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_1g1b,bench_loop_latency_sclk_max,15
bobwhite_cdr_1g1b,bench_loop_latency_sclk_min,14
bobwhite_cdr_1g1b,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_1g1b,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_1g1b,bench_record_latency_qclk,5
bobwhite_cdr_1g1b,bench_record_latency_qclk_delay256,261
bobwhite_cdr_1g1b,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_1g1b,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_1g1b,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_1g1b,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_1g1b,bench_ui_per_sclk,3.9996
bobwhite_cdr_1g1b,cell_area_um2,3763.87
bobwhite_cdr_1g1b,core_area_um2,12325.6
bobwhite_cdr_1g1b,die_area_um2,13323.1
bobwhite_cdr_1g1b,excepted_endpoints,476
bobwhite_cdr_1g1b,exceptions,12
bobwhite_cdr_1g1b,hold_slack_ns,0.010306
bobwhite_cdr_1g1b,max_delays_ns,0.909
bobwhite_cdr_1g1b,period_ns,0.909
bobwhite_cdr_1g1b,power_mw,73.3387
bobwhite_cdr_1g1b,setup_slack_ns,0.059963
bobwhite_cdr_1g1b,synth_cells,19604
bobwhite_cdr_1g1b,timed_endpoints,25154
bobwhite_cdr_1g1b,wire_length_um,173827
bobwhite_cdr_1g1b_eco3,bench_cycles,54091
bobwhite_cdr_1g1b_eco3,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_1g1b_eco3,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_1g1b_eco3,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_1g1b_eco3,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_1g1b_eco3,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_1g1b_eco3,bench_early_pulse_edge_4_refused,6
bobwhite_cdr_1g1b_eco3,bench_early_pulse_edge_4_served,0
bobwhite_cdr_1g1b_eco3,bench_early_pulse_edge_5_refused,6
bobwhite_cdr_1g1b_eco3,bench_early_pulse_edge_5_served,0
bobwhite_cdr_1g1b_eco3,bench_early_pulse_edge_6_refused,6
bobwhite_cdr_1g1b_eco3,bench_early_pulse_edge_6_served,0
bobwhite_cdr_1g1b_eco3,bench_idle_end_ns,49154
bobwhite_cdr_1g1b_eco3,bench_idle_start_ns,46883
bobwhite_cdr_1g1b_eco3,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_1g1b_eco3,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_1g1b_eco3,bench_loop_latency_sclk_max,15
bobwhite_cdr_1g1b_eco3,bench_loop_latency_sclk_min,14
bobwhite_cdr_1g1b_eco3,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_1g1b_eco3,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_1g1b_eco3,bench_record_latency_qclk,5
bobwhite_cdr_1g1b_eco3,bench_record_latency_qclk_delay256,261
bobwhite_cdr_1g1b_eco3,bench_reset_after_run_write_dropped,0
bobwhite_cdr_1g1b_eco3,bench_reset_after_run_write_started,12
bobwhite_cdr_1g1b_eco3,bench_reset_at_restart_dropped,11
bobwhite_cdr_1g1b_eco3,bench_reset_at_restart_started,4
bobwhite_cdr_1g1b_eco3,bench_reset_both_dropped,5
bobwhite_cdr_1g1b_eco3,bench_reset_both_started,7
bobwhite_cdr_1g1b_eco3,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_1g1b_eco3,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_1g1b_eco3,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_1g1b_eco3,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_1g1b_eco3,bench_short_pulse_0_refused,0
bobwhite_cdr_1g1b_eco3,bench_short_pulse_0_served,0
bobwhite_cdr_1g1b_eco3,bench_short_pulse_1_refused,6
bobwhite_cdr_1g1b_eco3,bench_short_pulse_1_served,6
bobwhite_cdr_1g1b_eco3,bench_short_pulse_2_refused,12
bobwhite_cdr_1g1b_eco3,bench_short_pulse_2_served,0
bobwhite_cdr_1g1b_eco3,bench_short_pulse_3_refused,12
bobwhite_cdr_1g1b_eco3,bench_short_pulse_3_served,0
bobwhite_cdr_1g1b_eco3,bench_short_pulse_4_refused,9
bobwhite_cdr_1g1b_eco3,bench_short_pulse_4_served,3
bobwhite_cdr_1g1b_eco3,bench_short_pulses_shown,60
bobwhite_cdr_1g1b_eco3,bench_ui_per_sclk,3.9996
bobwhite_cdr_1g1b_eco3,cell_area_um2,3782.68
bobwhite_cdr_1g1b_eco3,core_area_um2,12325.6
bobwhite_cdr_1g1b_eco3,die_area_um2,13323.1
bobwhite_cdr_1g1b_eco3,excepted_endpoints,478
bobwhite_cdr_1g1b_eco3,exceptions,12
bobwhite_cdr_1g1b_eco3,hold_slack_ns,0.013697
bobwhite_cdr_1g1b_eco3,max_delays_ns,0.909
bobwhite_cdr_1g1b_eco3,period_ns,0.909
bobwhite_cdr_1g1b_eco3,power_mw,73.2646
bobwhite_cdr_1g1b_eco3,setup_slack_ns,0.072417
bobwhite_cdr_1g1b_eco3,synth_cells,19583
bobwhite_cdr_1g1b_eco3,timed_endpoints,25189
bobwhite_cdr_1g1b_eco3,wire_length_um,174986
bobwhite_cdr_1g1b_eco4,bench_cycles,54091
bobwhite_cdr_1g1b_eco4,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_1g1b_eco4,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_1g1b_eco4,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_1g1b_eco4,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_1g1b_eco4,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_1g1b_eco4,bench_early_pulse_edge_4_refused,6
bobwhite_cdr_1g1b_eco4,bench_early_pulse_edge_4_served,0
bobwhite_cdr_1g1b_eco4,bench_early_pulse_edge_5_refused,6
bobwhite_cdr_1g1b_eco4,bench_early_pulse_edge_5_served,0
bobwhite_cdr_1g1b_eco4,bench_early_pulse_edge_6_refused,6
bobwhite_cdr_1g1b_eco4,bench_early_pulse_edge_6_served,0
bobwhite_cdr_1g1b_eco4,bench_idle_end_ns,49154
bobwhite_cdr_1g1b_eco4,bench_idle_start_ns,46883
bobwhite_cdr_1g1b_eco4,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_1g1b_eco4,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_1g1b_eco4,bench_loop_latency_sclk_max,15
bobwhite_cdr_1g1b_eco4,bench_loop_latency_sclk_min,14
bobwhite_cdr_1g1b_eco4,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_1g1b_eco4,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_1g1b_eco4,bench_record_latency_qclk,5
bobwhite_cdr_1g1b_eco4,bench_record_latency_qclk_delay256,261
bobwhite_cdr_1g1b_eco4,bench_reset_after_run_write_dropped,0
bobwhite_cdr_1g1b_eco4,bench_reset_after_run_write_started,12
bobwhite_cdr_1g1b_eco4,bench_reset_at_restart_dropped,11
bobwhite_cdr_1g1b_eco4,bench_reset_at_restart_started,4
bobwhite_cdr_1g1b_eco4,bench_reset_both_dropped,5
bobwhite_cdr_1g1b_eco4,bench_reset_both_started,7
bobwhite_cdr_1g1b_eco4,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_1g1b_eco4,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_1g1b_eco4,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_1g1b_eco4,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_1g1b_eco4,bench_short_pulse_0_refused,0
bobwhite_cdr_1g1b_eco4,bench_short_pulse_0_served,0
bobwhite_cdr_1g1b_eco4,bench_short_pulse_1_refused,6
bobwhite_cdr_1g1b_eco4,bench_short_pulse_1_served,6
bobwhite_cdr_1g1b_eco4,bench_short_pulse_2_refused,12
bobwhite_cdr_1g1b_eco4,bench_short_pulse_2_served,0
bobwhite_cdr_1g1b_eco4,bench_short_pulse_3_refused,12
bobwhite_cdr_1g1b_eco4,bench_short_pulse_3_served,0
bobwhite_cdr_1g1b_eco4,bench_short_pulse_4_refused,9
bobwhite_cdr_1g1b_eco4,bench_short_pulse_4_served,3
bobwhite_cdr_1g1b_eco4,bench_short_pulses_shown,60
bobwhite_cdr_1g1b_eco4,bench_ui_per_sclk,3.9996
bobwhite_cdr_1g1b_eco4,cell_area_um2,3783.63
bobwhite_cdr_1g1b_eco4,core_area_um2,12325.6
bobwhite_cdr_1g1b_eco4,die_area_um2,13323.1
bobwhite_cdr_1g1b_eco4,excepted_endpoints,478
bobwhite_cdr_1g1b_eco4,exceptions,12
bobwhite_cdr_1g1b_eco4,hold_slack_ns,0.007513
bobwhite_cdr_1g1b_eco4,max_delays_ns,0.909
bobwhite_cdr_1g1b_eco4,period_ns,0.909
bobwhite_cdr_1g1b_eco4,power_mw,73.27
bobwhite_cdr_1g1b_eco4,setup_slack_ns,0.070181
bobwhite_cdr_1g1b_eco4,synth_cells,19742
bobwhite_cdr_1g1b_eco4,timed_endpoints,25189
bobwhite_cdr_1g1b_eco4,wire_length_um,170330
bobwhite_cdr_eco1,bench_cycles,49965
bobwhite_cdr_eco1,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_eco1,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_eco1,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_eco1,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_eco1,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_eco1,bench_idle_end_ns,49949
bobwhite_cdr_eco1,bench_idle_start_ns,47450
bobwhite_cdr_eco1,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_eco1,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_eco1,bench_loop_latency_sclk_max,15
bobwhite_cdr_eco1,bench_loop_latency_sclk_min,14
bobwhite_cdr_eco1,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_eco1,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_eco1,bench_record_latency_qclk,5
bobwhite_cdr_eco1,bench_record_latency_qclk_delay256,261
bobwhite_cdr_eco1,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_eco1,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_eco1,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_eco1,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_eco1,bench_ui_per_sclk,3.9996
bobwhite_cdr_eco1,cell_area_um2,3767.5
bobwhite_cdr_eco1,core_area_um2,12325.6
bobwhite_cdr_eco1,die_area_um2,13323.1
bobwhite_cdr_eco1,excepted_endpoints,476
bobwhite_cdr_eco1,exceptions,12
bobwhite_cdr_eco1,hold_slack_ns,0.010977
bobwhite_cdr_eco1,max_delays_ns,1
bobwhite_cdr_eco1,period_ns,1
bobwhite_cdr_eco1,power_mw,66.8494
bobwhite_cdr_eco1,setup_slack_ns,0.060478
bobwhite_cdr_eco1,synth_cells,20288
bobwhite_cdr_eco1,timed_endpoints,25154
bobwhite_cdr_eco1,wire_length_um,173365
bobwhite_cdr_eco2,bench_cycles,49965
bobwhite_cdr_eco2,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_eco2,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_eco2,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_eco2,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_eco2,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_eco2,bench_idle_end_ns,49949
bobwhite_cdr_eco2,bench_idle_start_ns,47451
bobwhite_cdr_eco2,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_eco2,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_eco2,bench_loop_latency_sclk_max,15
bobwhite_cdr_eco2,bench_loop_latency_sclk_min,14
bobwhite_cdr_eco2,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_eco2,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_eco2,bench_record_latency_qclk,5
bobwhite_cdr_eco2,bench_record_latency_qclk_delay256,261
bobwhite_cdr_eco2,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_eco2,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_eco2,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_eco2,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_eco2,bench_ui_per_sclk,3.9996
bobwhite_cdr_eco2,cell_area_um2,3809.23
bobwhite_cdr_eco2,core_area_um2,12325.6
bobwhite_cdr_eco2,die_area_um2,13323.1
bobwhite_cdr_eco2,excepted_endpoints,476
bobwhite_cdr_eco2,exceptions,12
bobwhite_cdr_eco2,hold_slack_ns,0.010986
bobwhite_cdr_eco2,max_delays_ns,1
bobwhite_cdr_eco2,period_ns,1
bobwhite_cdr_eco2,power_mw,66.8667
bobwhite_cdr_eco2,setup_slack_ns,0.060484
bobwhite_cdr_eco2,synth_cells,20289
bobwhite_cdr_eco2,timed_endpoints,25154
bobwhite_cdr_eco2,wire_length_um,173885
bobwhite_cdr_eco3,bench_cycles,50152
bobwhite_cdr_eco3,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_eco3,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_eco3,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_eco3,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_eco3,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_eco3,bench_early_pulse_edge_4_refused,6
bobwhite_cdr_eco3,bench_early_pulse_edge_4_served,0
bobwhite_cdr_eco3,bench_early_pulse_edge_5_refused,6
bobwhite_cdr_eco3,bench_early_pulse_edge_5_served,0
bobwhite_cdr_eco3,bench_early_pulse_edge_6_refused,6
bobwhite_cdr_eco3,bench_early_pulse_edge_6_served,0
bobwhite_cdr_eco3,bench_idle_end_ns,50136
bobwhite_cdr_eco3,bench_idle_start_ns,47637
bobwhite_cdr_eco3,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_eco3,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_eco3,bench_loop_latency_sclk_max,15
bobwhite_cdr_eco3,bench_loop_latency_sclk_min,14
bobwhite_cdr_eco3,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_eco3,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_eco3,bench_record_latency_qclk,5
bobwhite_cdr_eco3,bench_record_latency_qclk_delay256,261
bobwhite_cdr_eco3,bench_reset_after_run_write_dropped,0
bobwhite_cdr_eco3,bench_reset_after_run_write_started,12
bobwhite_cdr_eco3,bench_reset_at_restart_dropped,10
bobwhite_cdr_eco3,bench_reset_at_restart_started,5
bobwhite_cdr_eco3,bench_reset_both_dropped,6
bobwhite_cdr_eco3,bench_reset_both_started,6
bobwhite_cdr_eco3,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_eco3,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_eco3,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_eco3,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_eco3,bench_short_pulse_0_refused,0
bobwhite_cdr_eco3,bench_short_pulse_0_served,0
bobwhite_cdr_eco3,bench_short_pulse_1_refused,6
bobwhite_cdr_eco3,bench_short_pulse_1_served,6
bobwhite_cdr_eco3,bench_short_pulse_2_refused,12
bobwhite_cdr_eco3,bench_short_pulse_2_served,0
bobwhite_cdr_eco3,bench_short_pulse_3_refused,12
bobwhite_cdr_eco3,bench_short_pulse_3_served,0
bobwhite_cdr_eco3,bench_short_pulse_4_refused,8
bobwhite_cdr_eco3,bench_short_pulse_4_served,4
bobwhite_cdr_eco3,bench_short_pulses_shown,60
bobwhite_cdr_eco3,bench_ui_per_sclk,3.9996
bobwhite_cdr_eco3,cell_area_um2,3750.66
bobwhite_cdr_eco3,core_area_um2,12325.6
bobwhite_cdr_eco3,die_area_um2,13323.1
bobwhite_cdr_eco3,excepted_endpoints,478
bobwhite_cdr_eco3,exceptions,12
bobwhite_cdr_eco3,hold_slack_ns,0.011387
bobwhite_cdr_eco3,max_delays_ns,1
bobwhite_cdr_eco3,period_ns,1
bobwhite_cdr_eco3,power_mw,66.9033
bobwhite_cdr_eco3,setup_slack_ns,0.077025
bobwhite_cdr_eco3,synth_cells,19274
bobwhite_cdr_eco3,timed_endpoints,25189
bobwhite_cdr_eco3,wire_length_um,173685
bobwhite_cdr_eco4,bench_cycles,50152
bobwhite_cdr_eco4,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_eco4,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_eco4,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_eco4,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_eco4,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_eco4,bench_early_pulse_edge_4_refused,6
bobwhite_cdr_eco4,bench_early_pulse_edge_4_served,0
bobwhite_cdr_eco4,bench_early_pulse_edge_5_refused,6
bobwhite_cdr_eco4,bench_early_pulse_edge_5_served,0
bobwhite_cdr_eco4,bench_early_pulse_edge_6_refused,6
bobwhite_cdr_eco4,bench_early_pulse_edge_6_served,0
bobwhite_cdr_eco4,bench_idle_end_ns,50136
bobwhite_cdr_eco4,bench_idle_start_ns,47637
bobwhite_cdr_eco4,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_eco4,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_eco4,bench_loop_latency_sclk_max,15
bobwhite_cdr_eco4,bench_loop_latency_sclk_min,14
bobwhite_cdr_eco4,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_eco4,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_eco4,bench_record_latency_qclk,5
bobwhite_cdr_eco4,bench_record_latency_qclk_delay256,261
bobwhite_cdr_eco4,bench_reset_after_run_write_dropped,0
bobwhite_cdr_eco4,bench_reset_after_run_write_started,12
bobwhite_cdr_eco4,bench_reset_at_restart_dropped,10
bobwhite_cdr_eco4,bench_reset_at_restart_started,5
bobwhite_cdr_eco4,bench_reset_both_dropped,6
bobwhite_cdr_eco4,bench_reset_both_started,6
bobwhite_cdr_eco4,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_eco4,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_eco4,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_eco4,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_eco4,bench_short_pulse_0_refused,0
bobwhite_cdr_eco4,bench_short_pulse_0_served,0
bobwhite_cdr_eco4,bench_short_pulse_1_refused,6
bobwhite_cdr_eco4,bench_short_pulse_1_served,6
bobwhite_cdr_eco4,bench_short_pulse_2_refused,12
bobwhite_cdr_eco4,bench_short_pulse_2_served,0
bobwhite_cdr_eco4,bench_short_pulse_3_refused,12
bobwhite_cdr_eco4,bench_short_pulse_3_served,0
bobwhite_cdr_eco4,bench_short_pulse_4_refused,8
bobwhite_cdr_eco4,bench_short_pulse_4_served,4
bobwhite_cdr_eco4,bench_short_pulses_shown,60
bobwhite_cdr_eco4,bench_ui_per_sclk,3.9996
bobwhite_cdr_eco4,cell_area_um2,3766.35
bobwhite_cdr_eco4,core_area_um2,12325.6
bobwhite_cdr_eco4,die_area_um2,13323.1
bobwhite_cdr_eco4,excepted_endpoints,478
bobwhite_cdr_eco4,exceptions,12
bobwhite_cdr_eco4,hold_slack_ns,0.013802
bobwhite_cdr_eco4,max_delays_ns,1
bobwhite_cdr_eco4,period_ns,1
bobwhite_cdr_eco4,power_mw,66.8456
bobwhite_cdr_eco4,setup_slack_ns,0.076114
bobwhite_cdr_eco4,synth_cells,19360
bobwhite_cdr_eco4,timed_endpoints,25189
bobwhite_cdr_eco4,wire_length_um,169740
bobwhite_cdr_spares,bench_cycles,49965
bobwhite_cdr_spares,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_spares,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_spares,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_spares,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_spares,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_spares,bench_idle_end_ns,49949
bobwhite_cdr_spares,bench_idle_start_ns,47450
bobwhite_cdr_spares,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_spares,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_spares,bench_loop_latency_sclk_max,15
bobwhite_cdr_spares,bench_loop_latency_sclk_min,14
bobwhite_cdr_spares,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_spares,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_spares,bench_record_latency_qclk,5
bobwhite_cdr_spares,bench_record_latency_qclk_delay256,261
bobwhite_cdr_spares,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_spares,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_spares,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_spares,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_spares,bench_ui_per_sclk,3.9996
bobwhite_cdr_spares,cell_area_um2,3809.23
bobwhite_cdr_spares,core_area_um2,12325.6
bobwhite_cdr_spares,die_area_um2,13323.1
bobwhite_cdr_spares,excepted_endpoints,476
bobwhite_cdr_spares,exceptions,12
bobwhite_cdr_spares,hold_slack_ns,0.010992
bobwhite_cdr_spares,max_delays_ns,1
bobwhite_cdr_spares,period_ns,1
bobwhite_cdr_spares,power_mw,66.8641
bobwhite_cdr_spares,setup_slack_ns,0.060484
bobwhite_cdr_spares,synth_cells,20288
bobwhite_cdr_spares,timed_endpoints,25154
bobwhite_cdr_spares,wire_length_um,173886
bobwhite_cdr_taps3,bench_cycles,49965
bobwhite_cdr_taps3,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_taps3,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_taps3,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_taps3,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_taps3,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_taps3,bench_held_base_2p5_invalid_through_current,80
bobwhite_cdr_taps3,bench_held_base_2p5_invalid_through_next,0
bobwhite_cdr_taps3,bench_held_base_2p5_invalid_through_previous,20
bobwhite_cdr_taps3,bench_held_base_2p5_slot3_beside_invalid_next,20
bobwhite_cdr_taps3,bench_held_base_2p5_slot3_kept_valid,20
bobwhite_cdr_taps3,bench_held_base_3p5_invalid_through_current,80
bobwhite_cdr_taps3,bench_held_base_3p5_invalid_through_next,20
bobwhite_cdr_taps3,bench_held_base_3p5_invalid_through_previous,0
bobwhite_cdr_taps3,bench_held_base_3p5_slot3_beside_invalid_next,20
bobwhite_cdr_taps3,bench_held_base_3p5_slot3_kept_valid,0
bobwhite_cdr_taps3,bench_held_base_minus0p5_invalid_through_current,80
bobwhite_cdr_taps3,bench_held_base_minus0p5_invalid_through_next,0
bobwhite_cdr_taps3,bench_held_base_minus0p5_invalid_through_previous,20
bobwhite_cdr_taps3,bench_held_base_minus0p5_slot0_beside_invalid_current,20
bobwhite_cdr_taps3,bench_held_base_minus0p5_slot0_kept_valid,0
bobwhite_cdr_taps3,bench_held_base_minus1p5_invalid_through_current,60
bobwhite_cdr_taps3,bench_held_base_minus1p5_invalid_through_next,0
bobwhite_cdr_taps3,bench_held_base_minus1p5_invalid_through_previous,40
bobwhite_cdr_taps3,bench_held_base_minus1p5_slot0_beside_invalid_current,20
bobwhite_cdr_taps3,bench_held_base_minus1p5_slot0_kept_valid,20
bobwhite_cdr_taps3,bench_idle_end_ns,49949
bobwhite_cdr_taps3,bench_idle_start_ns,47451
bobwhite_cdr_taps3,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_taps3,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_taps3,bench_loop_latency_sclk_max,15
bobwhite_cdr_taps3,bench_loop_latency_sclk_min,14
bobwhite_cdr_taps3,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_taps3,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_taps3,bench_record_latency_qclk,5
bobwhite_cdr_taps3,bench_record_latency_qclk_delay256,261
bobwhite_cdr_taps3,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_taps3,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_taps3,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_taps3,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_taps3,bench_sweep_interpolator0_highest_i,3
bobwhite_cdr_taps3,bench_sweep_interpolator0_lowest_i,-8
bobwhite_cdr_taps3,bench_sweep_interpolator0_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator1_highest_i,7
bobwhite_cdr_taps3,bench_sweep_interpolator1_lowest_i,-4
bobwhite_cdr_taps3,bench_sweep_interpolator1_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator2_highest_i,11
bobwhite_cdr_taps3,bench_sweep_interpolator2_lowest_i,0
bobwhite_cdr_taps3,bench_sweep_interpolator2_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator3_highest_i,15
bobwhite_cdr_taps3,bench_sweep_interpolator3_lowest_i,4
bobwhite_cdr_taps3,bench_sweep_interpolator3_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator4_highest_i,1
bobwhite_cdr_taps3,bench_sweep_interpolator4_lowest_i,-10
bobwhite_cdr_taps3,bench_sweep_interpolator4_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator5_highest_i,5
bobwhite_cdr_taps3,bench_sweep_interpolator5_lowest_i,-6
bobwhite_cdr_taps3,bench_sweep_interpolator5_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator6_highest_i,9
bobwhite_cdr_taps3,bench_sweep_interpolator6_lowest_i,-2
bobwhite_cdr_taps3,bench_sweep_interpolator6_positions,12
bobwhite_cdr_taps3,bench_sweep_interpolator7_highest_i,13
bobwhite_cdr_taps3,bench_sweep_interpolator7_lowest_i,2
bobwhite_cdr_taps3,bench_sweep_interpolator7_positions,12
bobwhite_cdr_taps3,bench_ui_per_sclk,3.9996
bobwhite_cdr_taps3,cell_area_um2,3358.59
bobwhite_cdr_taps3,core_area_um2,11183.4
bobwhite_cdr_taps3,die_area_um2,12134.5
bobwhite_cdr_taps3,excepted_endpoints,476
bobwhite_cdr_taps3,exceptions,12
bobwhite_cdr_taps3,hold_slack_ns,0.013366
bobwhite_cdr_taps3,max_delays_ns,1
bobwhite_cdr_taps3,period_ns,1
bobwhite_cdr_taps3,power_mw,66.2297
bobwhite_cdr_taps3,setup_slack_ns,0.072583
bobwhite_cdr_taps3,synth_cells,17438
bobwhite_cdr_taps3,timed_endpoints,23487
bobwhite_cdr_taps3,wire_length_um,148474
bobwhite_cdr_taps3_eco3,bench_cycles,50152
bobwhite_cdr_taps3_eco3,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_taps3_eco3,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_taps3_eco3,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_taps3_eco3,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_taps3_eco3,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_taps3_eco3,bench_early_pulse_edge_4_refused,6
bobwhite_cdr_taps3_eco3,bench_early_pulse_edge_4_served,0
bobwhite_cdr_taps3_eco3,bench_early_pulse_edge_5_refused,6
bobwhite_cdr_taps3_eco3,bench_early_pulse_edge_5_served,0
bobwhite_cdr_taps3_eco3,bench_early_pulse_edge_6_refused,6
bobwhite_cdr_taps3_eco3,bench_early_pulse_edge_6_served,0
bobwhite_cdr_taps3_eco3,bench_held_base_2p5_invalid_through_current,80
bobwhite_cdr_taps3_eco3,bench_held_base_2p5_invalid_through_next,0
bobwhite_cdr_taps3_eco3,bench_held_base_2p5_invalid_through_previous,20
bobwhite_cdr_taps3_eco3,bench_held_base_2p5_slot3_beside_invalid_next,20
bobwhite_cdr_taps3_eco3,bench_held_base_2p5_slot3_kept_valid,20
bobwhite_cdr_taps3_eco3,bench_held_base_3p5_invalid_through_current,80
bobwhite_cdr_taps3_eco3,bench_held_base_3p5_invalid_through_next,20
bobwhite_cdr_taps3_eco3,bench_held_base_3p5_invalid_through_previous,0
bobwhite_cdr_taps3_eco3,bench_held_base_3p5_slot3_beside_invalid_next,20
bobwhite_cdr_taps3_eco3,bench_held_base_3p5_slot3_kept_valid,0
bobwhite_cdr_taps3_eco3,bench_held_base_minus0p5_invalid_through_current,80
bobwhite_cdr_taps3_eco3,bench_held_base_minus0p5_invalid_through_next,0
bobwhite_cdr_taps3_eco3,bench_held_base_minus0p5_invalid_through_previous,20
bobwhite_cdr_taps3_eco3,bench_held_base_minus0p5_slot0_beside_invalid_current,20
bobwhite_cdr_taps3_eco3,bench_held_base_minus0p5_slot0_kept_valid,0
bobwhite_cdr_taps3_eco3,bench_held_base_minus1p5_invalid_through_current,60
bobwhite_cdr_taps3_eco3,bench_held_base_minus1p5_invalid_through_next,0
bobwhite_cdr_taps3_eco3,bench_held_base_minus1p5_invalid_through_previous,40
bobwhite_cdr_taps3_eco3,bench_held_base_minus1p5_slot0_beside_invalid_current,20
bobwhite_cdr_taps3_eco3,bench_held_base_minus1p5_slot0_kept_valid,20
bobwhite_cdr_taps3_eco3,bench_idle_end_ns,50136
bobwhite_cdr_taps3_eco3,bench_idle_start_ns,47637
bobwhite_cdr_taps3_eco3,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_taps3_eco3,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_taps3_eco3,bench_loop_latency_sclk_max,15
bobwhite_cdr_taps3_eco3,bench_loop_latency_sclk_min,14
bobwhite_cdr_taps3_eco3,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_taps3_eco3,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_taps3_eco3,bench_record_latency_qclk,5
bobwhite_cdr_taps3_eco3,bench_record_latency_qclk_delay256,261
bobwhite_cdr_taps3_eco3,bench_reset_after_run_write_dropped,0
bobwhite_cdr_taps3_eco3,bench_reset_after_run_write_started,12
bobwhite_cdr_taps3_eco3,bench_reset_at_restart_dropped,10
bobwhite_cdr_taps3_eco3,bench_reset_at_restart_started,5
bobwhite_cdr_taps3_eco3,bench_reset_both_dropped,6
bobwhite_cdr_taps3_eco3,bench_reset_both_started,6
bobwhite_cdr_taps3_eco3,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_taps3_eco3,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_taps3_eco3,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_taps3_eco3,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_taps3_eco3,bench_short_pulse_0_refused,0
bobwhite_cdr_taps3_eco3,bench_short_pulse_0_served,0
bobwhite_cdr_taps3_eco3,bench_short_pulse_1_refused,6
bobwhite_cdr_taps3_eco3,bench_short_pulse_1_served,6
bobwhite_cdr_taps3_eco3,bench_short_pulse_2_refused,12
bobwhite_cdr_taps3_eco3,bench_short_pulse_2_served,0
bobwhite_cdr_taps3_eco3,bench_short_pulse_3_refused,12
bobwhite_cdr_taps3_eco3,bench_short_pulse_3_served,0
bobwhite_cdr_taps3_eco3,bench_short_pulse_4_refused,8
bobwhite_cdr_taps3_eco3,bench_short_pulse_4_served,4
bobwhite_cdr_taps3_eco3,bench_short_pulses_shown,60
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator0_highest_i,3
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator0_lowest_i,-8
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator0_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator1_highest_i,7
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator1_lowest_i,-4
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator1_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator2_highest_i,11
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator2_lowest_i,0
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator2_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator3_highest_i,15
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator3_lowest_i,4
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator3_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator4_highest_i,1
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator4_lowest_i,-10
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator4_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator5_highest_i,5
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator5_lowest_i,-6
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator5_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator6_highest_i,9
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator6_lowest_i,-2
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator6_positions,12
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator7_highest_i,13
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator7_lowest_i,2
bobwhite_cdr_taps3_eco3,bench_sweep_interpolator7_positions,12
bobwhite_cdr_taps3_eco3,bench_ui_per_sclk,3.9996
bobwhite_cdr_taps3_eco3,cell_area_um2,3360.28
bobwhite_cdr_taps3_eco3,core_area_um2,11183.4
bobwhite_cdr_taps3_eco3,die_area_um2,12134.5
bobwhite_cdr_taps3_eco3,excepted_endpoints,478
bobwhite_cdr_taps3_eco3,exceptions,12
bobwhite_cdr_taps3_eco3,hold_slack_ns,0.013534
bobwhite_cdr_taps3_eco3,max_delays_ns,1
bobwhite_cdr_taps3_eco3,period_ns,1
bobwhite_cdr_taps3_eco3,power_mw,66.2287
bobwhite_cdr_taps3_eco3,setup_slack_ns,0.064166
bobwhite_cdr_taps3_eco3,synth_cells,17425
bobwhite_cdr_taps3_eco3,timed_endpoints,23522
bobwhite_cdr_taps3_eco3,wire_length_um,147573
bobwhite_cdr_taps3_eco4,bench_cycles,50152
bobwhite_cdr_taps3_eco4,bench_div_sync_after_reset_latency_sclk,20
bobwhite_cdr_taps3_eco4,bench_div_sync_phase0_latency_sclk,20
bobwhite_cdr_taps3_eco4,bench_div_sync_phase1_latency_sclk,20
bobwhite_cdr_taps3_eco4,bench_div_sync_phase2_latency_sclk,20
bobwhite_cdr_taps3_eco4,bench_div_sync_phase3_latency_sclk,20
bobwhite_cdr_taps3_eco4,bench_early_pulse_edge_4_refused,6
bobwhite_cdr_taps3_eco4,bench_early_pulse_edge_4_served,0
bobwhite_cdr_taps3_eco4,bench_early_pulse_edge_5_refused,6
bobwhite_cdr_taps3_eco4,bench_early_pulse_edge_5_served,0
bobwhite_cdr_taps3_eco4,bench_early_pulse_edge_6_refused,6
bobwhite_cdr_taps3_eco4,bench_early_pulse_edge_6_served,0
bobwhite_cdr_taps3_eco4,bench_held_base_2p5_invalid_through_current,80
bobwhite_cdr_taps3_eco4,bench_held_base_2p5_invalid_through_next,0
bobwhite_cdr_taps3_eco4,bench_held_base_2p5_invalid_through_previous,20
bobwhite_cdr_taps3_eco4,bench_held_base_2p5_slot3_beside_invalid_next,20
bobwhite_cdr_taps3_eco4,bench_held_base_2p5_slot3_kept_valid,20
bobwhite_cdr_taps3_eco4,bench_held_base_3p5_invalid_through_current,80
bobwhite_cdr_taps3_eco4,bench_held_base_3p5_invalid_through_next,20
bobwhite_cdr_taps3_eco4,bench_held_base_3p5_invalid_through_previous,0
bobwhite_cdr_taps3_eco4,bench_held_base_3p5_slot3_beside_invalid_next,20
bobwhite_cdr_taps3_eco4,bench_held_base_3p5_slot3_kept_valid,0
bobwhite_cdr_taps3_eco4,bench_held_base_minus0p5_invalid_through_current,80
bobwhite_cdr_taps3_eco4,bench_held_base_minus0p5_invalid_through_next,0
bobwhite_cdr_taps3_eco4,bench_held_base_minus0p5_invalid_through_previous,20
bobwhite_cdr_taps3_eco4,bench_held_base_minus0p5_slot0_beside_invalid_current,20
bobwhite_cdr_taps3_eco4,bench_held_base_minus0p5_slot0_kept_valid,0
bobwhite_cdr_taps3_eco4,bench_held_base_minus1p5_invalid_through_current,60
bobwhite_cdr_taps3_eco4,bench_held_base_minus1p5_invalid_through_next,0
bobwhite_cdr_taps3_eco4,bench_held_base_minus1p5_invalid_through_previous,40
bobwhite_cdr_taps3_eco4,bench_held_base_minus1p5_slot0_beside_invalid_current,20
bobwhite_cdr_taps3_eco4,bench_held_base_minus1p5_slot0_kept_valid,20
bobwhite_cdr_taps3_eco4,bench_idle_end_ns,50136
bobwhite_cdr_taps3_eco4,bench_idle_start_ns,47637
bobwhite_cdr_taps3_eco4,bench_loop_latency_sclk_delay16_max,47
bobwhite_cdr_taps3_eco4,bench_loop_latency_sclk_delay16_min,46
bobwhite_cdr_taps3_eco4,bench_loop_latency_sclk_max,15
bobwhite_cdr_taps3_eco4,bench_loop_latency_sclk_min,14
bobwhite_cdr_taps3_eco4,bench_loop_latency_sclk_model_max,15
bobwhite_cdr_taps3_eco4,bench_record_latency_after_reset_qclk,5
bobwhite_cdr_taps3_eco4,bench_record_latency_qclk,5
bobwhite_cdr_taps3_eco4,bench_record_latency_qclk_delay256,261
bobwhite_cdr_taps3_eco4,bench_reset_after_run_write_dropped,0
bobwhite_cdr_taps3_eco4,bench_reset_after_run_write_started,12
bobwhite_cdr_taps3_eco4,bench_reset_at_restart_dropped,10
bobwhite_cdr_taps3_eco4,bench_reset_at_restart_started,5
bobwhite_cdr_taps3_eco4,bench_reset_both_dropped,6
bobwhite_cdr_taps3_eco4,bench_reset_both_started,6
bobwhite_cdr_taps3_eco4,bench_reset_release_phase0_record_latency_qclk,7
bobwhite_cdr_taps3_eco4,bench_reset_release_phase1_record_latency_qclk,7
bobwhite_cdr_taps3_eco4,bench_reset_release_phase2_record_latency_qclk,7
bobwhite_cdr_taps3_eco4,bench_reset_release_phase3_record_latency_qclk,7
bobwhite_cdr_taps3_eco4,bench_short_pulse_0_refused,0
bobwhite_cdr_taps3_eco4,bench_short_pulse_0_served,0
bobwhite_cdr_taps3_eco4,bench_short_pulse_1_refused,6
bobwhite_cdr_taps3_eco4,bench_short_pulse_1_served,6
bobwhite_cdr_taps3_eco4,bench_short_pulse_2_refused,12
bobwhite_cdr_taps3_eco4,bench_short_pulse_2_served,0
bobwhite_cdr_taps3_eco4,bench_short_pulse_3_refused,12
bobwhite_cdr_taps3_eco4,bench_short_pulse_3_served,0
bobwhite_cdr_taps3_eco4,bench_short_pulse_4_refused,8
bobwhite_cdr_taps3_eco4,bench_short_pulse_4_served,4
bobwhite_cdr_taps3_eco4,bench_short_pulses_shown,60
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator0_highest_i,3
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator0_lowest_i,-8
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator0_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator1_highest_i,7
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator1_lowest_i,-4
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator1_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator2_highest_i,11
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator2_lowest_i,0
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator2_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator3_highest_i,15
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator3_lowest_i,4
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator3_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator4_highest_i,1
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator4_lowest_i,-10
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator4_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator5_highest_i,5
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator5_lowest_i,-6
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator5_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator6_highest_i,9
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator6_lowest_i,-2
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator6_positions,12
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator7_highest_i,13
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator7_lowest_i,2
bobwhite_cdr_taps3_eco4,bench_sweep_interpolator7_positions,12
bobwhite_cdr_taps3_eco4,bench_ui_per_sclk,3.9996
bobwhite_cdr_taps3_eco4,cell_area_um2,3391.89
bobwhite_cdr_taps3_eco4,core_area_um2,11183.4
bobwhite_cdr_taps3_eco4,die_area_um2,12134.5
bobwhite_cdr_taps3_eco4,excepted_endpoints,478
bobwhite_cdr_taps3_eco4,exceptions,12
bobwhite_cdr_taps3_eco4,hold_slack_ns,0.010257
bobwhite_cdr_taps3_eco4,max_delays_ns,1
bobwhite_cdr_taps3_eco4,period_ns,1
bobwhite_cdr_taps3_eco4,power_mw,66.3477
bobwhite_cdr_taps3_eco4,setup_slack_ns,0.062003
bobwhite_cdr_taps3_eco4,synth_cells,17447
bobwhite_cdr_taps3_eco4,timed_endpoints,23522
bobwhite_cdr_taps3_eco4,wire_length_um,151987
