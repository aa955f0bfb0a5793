name,figure,value
jtp,bench_idle_end_ns,199967
jtp,bench_idle_start_ns,3967
jtp,bench_lanes,2
jtp,bench_load_end_ns,2.70409e+06
jtp,bench_load_start_ns,679010
jtp,bench_slot_cycles,31836
jtp,cell_area_um2,988002
jtp,core_area_um2,4.07097e+06
jtp,die_area_um2,4.15325e+06
jtp,excepted_endpoints,182
jtp,exceptions,12
jtp,hold_slack_ns,0.071156
jtp,max_delays_ns,9.76562
jtp,period_ns,9.76562
jtp,power_mw,20.2735
jtp,setup_slack_ns,1.44926
jtp,slot_lane_cycles,63672
jtp,synth_cells,48901
jtp,timed_endpoints,44374
jtp,wire_length_um,3.3164e+06
jtp_bugfix,bench_idle_end_ns,199967
jtp_bugfix,bench_idle_start_ns,3967
jtp_bugfix,bench_lanes,2
jtp_bugfix,bench_load_end_ns,2.70409e+06
jtp_bugfix,bench_load_start_ns,679010
jtp_bugfix,bench_slot_cycles,31835
jtp_bugfix,cell_area_um2,1.01038e+06
jtp_bugfix,core_area_um2,3.32529e+06
jtp_bugfix,die_area_um2,3.39969e+06
jtp_bugfix,excepted_endpoints,182
jtp_bugfix,exceptions,12
jtp_bugfix,hold_slack_ns,0.078545
jtp_bugfix,max_delays_ns,9.76562
jtp_bugfix,period_ns,9.76562
jtp_bugfix,power_mw,15.8387
jtp_bugfix,setup_slack_ns,1.1809
jtp_bugfix,slot_lane_cycles,63670
jtp_bugfix,synth_cells,49745
jtp_bugfix,timed_endpoints,44382
jtp_bugfix,wire_length_um,3.5251e+06
jtp_compact,bench_idle_end_ns,199967
jtp_compact,bench_idle_start_ns,3967
jtp_compact,bench_lanes,2
jtp_compact,bench_load_end_ns,2.70409e+06
jtp_compact,bench_load_start_ns,679010
jtp_compact,bench_slot_cycles,31836
jtp_compact,cell_area_um2,1.00129e+06
jtp_compact,core_area_um2,3.32529e+06
jtp_compact,die_area_um2,3.39969e+06
jtp_compact,excepted_endpoints,186
jtp_compact,exceptions,12
jtp_compact,hold_slack_ns,0.079485
jtp_compact,max_delays_ns,9.76562
jtp_compact,period_ns,9.76562
jtp_compact,power_mw,19.9816
jtp_compact,setup_slack_ns,1.16618
jtp_compact,slot_lane_cycles,63672
jtp_compact,synth_cells,49221
jtp_compact,timed_endpoints,44512
jtp_compact,wire_length_um,3.48023e+06
jtp_eco1,bench_idle_end_ns,199967
jtp_eco1,bench_idle_start_ns,3967
jtp_eco1,bench_lanes,2
jtp_eco1,bench_load_end_ns,2.70409e+06
jtp_eco1,bench_load_start_ns,679010
jtp_eco1,bench_slot_cycles,31836
jtp_eco1,cell_area_um2,989886
jtp_eco1,core_area_um2,4.07097e+06
jtp_eco1,die_area_um2,4.15325e+06
jtp_eco1,excepted_endpoints,182
jtp_eco1,exceptions,12
jtp_eco1,hold_slack_ns,0.070431
jtp_eco1,max_delays_ns,9.76562
jtp_eco1,period_ns,9.76562
jtp_eco1,power_mw,20.2751
jtp_eco1,setup_slack_ns,1.44913
jtp_eco1,slot_lane_cycles,63672
jtp_eco1,synth_cells,49277
jtp_eco1,timed_endpoints,44506
jtp_eco1,wire_length_um,3.34877e+06
jtp_eco2,bench_idle_end_ns,199967
jtp_eco2,bench_idle_start_ns,3967
jtp_eco2,bench_lanes,2
jtp_eco2,bench_load_end_ns,2.70409e+06
jtp_eco2,bench_load_start_ns,679010
jtp_eco2,bench_slot_cycles,31836
jtp_eco2,cell_area_um2,1.00536e+06
jtp_eco2,core_area_um2,4.07097e+06
jtp_eco2,die_area_um2,4.15325e+06
jtp_eco2,excepted_endpoints,182
jtp_eco2,exceptions,12
jtp_eco2,hold_slack_ns,0.070413
jtp_eco2,max_delays_ns,9.76562
jtp_eco2,period_ns,9.76562
jtp_eco2,power_mw,20.2799
jtp_eco2,setup_slack_ns,1.44831
jtp_eco2,slot_lane_cycles,63672
jtp_eco2,synth_cells,49277
jtp_eco2,timed_endpoints,44506
jtp_eco2,wire_length_um,3.35919e+06
jtp_eco3,bench_idle_end_ns,199967
jtp_eco3,bench_idle_start_ns,3967
jtp_eco3,bench_lanes,2
jtp_eco3,bench_load_end_ns,2.70409e+06
jtp_eco3,bench_load_start_ns,679010
jtp_eco3,bench_slot_cycles,31836
jtp_eco3,cell_area_um2,1.00536e+06
jtp_eco3,core_area_um2,4.07097e+06
jtp_eco3,die_area_um2,4.15325e+06
jtp_eco3,excepted_endpoints,182
jtp_eco3,exceptions,12
jtp_eco3,hold_slack_ns,0.070218
jtp_eco3,max_delays_ns,9.76562
jtp_eco3,period_ns,9.76562
jtp_eco3,power_mw,20.2905
jtp_eco3,setup_slack_ns,1.44832
jtp_eco3,slot_lane_cycles,63672
jtp_eco3,synth_cells,49221
jtp_eco3,timed_endpoints,44518
jtp_eco3,wire_length_um,3.36424e+06
jtp_low_power,bench_idle_end_ns,199967
jtp_low_power,bench_idle_start_ns,3967
jtp_low_power,bench_lanes,2
jtp_low_power,bench_load_end_ns,2.70409e+06
jtp_low_power,bench_load_start_ns,679010
jtp_low_power,bench_slot_cycles,31836
jtp_low_power,cell_area_um2,1.01337e+06
jtp_low_power,core_area_um2,3.32529e+06
jtp_low_power,die_area_um2,3.39969e+06
jtp_low_power,excepted_endpoints,182
jtp_low_power,exceptions,12
jtp_low_power,hold_slack_ns,0.083215
jtp_low_power,max_delays_ns,9.76562
jtp_low_power,period_ns,9.76562
jtp_low_power,power_mw,16.0807
jtp_low_power,setup_slack_ns,0.973422
jtp_low_power,slot_lane_cycles,63672
jtp_low_power,synth_cells,49855
jtp_low_power,timed_endpoints,44540
jtp_low_power,wire_length_um,3.4578e+06
