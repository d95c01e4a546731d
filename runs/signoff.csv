name,figure,value
mineola_dec,bench_cycles,73440
mineola_dec,bench_decap_interval_cycles,14415
mineola_dec,bench_latency_cycles,28229
mineola_dec,bench_steady_end_ns,392279
mineola_dec,bench_steady_start_ns,141458
mineola_dec,cell_area_um2,842032
mineola_dec,core_area_um2,2.62567e+06
mineola_dec,decaps_per_s,7973.81
mineola_dec,die_area_um2,2.73301e+06
mineola_dec,excepted_endpoints,8340
mineola_dec,exceptions,12
mineola_dec,hold_slack_ns,0.060133
mineola_dec,latency_spread_cycles,0
mineola_dec,max_delays_ns,8.7
mineola_dec,period_ns,8.7
mineola_dec,power_mw,27.2151
mineola_dec,setup_slack_ns,2.00763
mineola_dec,synth_cells,28039
mineola_dec,timed_endpoints,46941
mineola_dec,wire_length_um,2.41034e+06
mineola_dec_150,bench_cycles,73471
mineola_dec_150,bench_decap_interval_cycles,14415
mineola_dec_150,bench_latency_cycles,28229
mineola_dec_150,bench_steady_end_ns,300751
mineola_dec_150,bench_steady_start_ns,108512
mineola_dec_150,cell_area_um2,847495
mineola_dec_150,core_area_um2,2.62567e+06
mineola_dec_150,decaps_per_s,10405.3
mineola_dec_150,die_area_um2,2.73301e+06
mineola_dec_150,excepted_endpoints,8340
mineola_dec_150,exceptions,12
mineola_dec_150,hold_slack_ns,0.079701
mineola_dec_150,latency_spread_cycles,0
mineola_dec_150,max_delays_ns,6.667
mineola_dec_150,period_ns,6.667
mineola_dec_150,power_mw,35.3126
mineola_dec_150,setup_slack_ns,0.091332
mineola_dec_150,synth_cells,28012
mineola_dec_150,timed_endpoints,46941
mineola_dec_150,wire_length_um,2.36633e+06
mineola_dec_150_clock_eco,bench_cycles,73471
mineola_dec_150_clock_eco,bench_decap_interval_cycles,14415
mineola_dec_150_clock_eco,bench_latency_cycles,28229
mineola_dec_150_clock_eco,bench_steady_end_ns,300751
mineola_dec_150_clock_eco,bench_steady_start_ns,108512
mineola_dec_150_clock_eco,cell_area_um2,847989
mineola_dec_150_clock_eco,core_area_um2,2.62567e+06
mineola_dec_150_clock_eco,decaps_per_s,10405.3
mineola_dec_150_clock_eco,die_area_um2,2.73301e+06
mineola_dec_150_clock_eco,excepted_endpoints,8340
mineola_dec_150_clock_eco,exceptions,12
mineola_dec_150_clock_eco,hold_slack_ns,0.07961
mineola_dec_150_clock_eco,latency_spread_cycles,0
mineola_dec_150_clock_eco,max_delays_ns,6.667
mineola_dec_150_clock_eco,period_ns,6.667
mineola_dec_150_clock_eco,power_mw,35.6384
mineola_dec_150_clock_eco,setup_slack_ns,0.180265
mineola_dec_150_clock_eco,synth_cells,28012
mineola_dec_150_clock_eco,timed_endpoints,46941
mineola_dec_150_clock_eco,wire_length_um,2.37077e+06
mineola_dec_150_decap,bench_cycles,73471
mineola_dec_150_decap,bench_decap_interval_cycles,14415
mineola_dec_150_decap,bench_latency_cycles,28229
mineola_dec_150_decap,bench_steady_end_ns,300751
mineola_dec_150_decap,bench_steady_start_ns,108512
mineola_dec_150_decap,cell_area_um2,847989
mineola_dec_150_decap,core_area_um2,2.62567e+06
mineola_dec_150_decap,decaps_per_s,10405.3
mineola_dec_150_decap,die_area_um2,2.73301e+06
mineola_dec_150_decap,excepted_endpoints,8340
mineola_dec_150_decap,exceptions,12
mineola_dec_150_decap,hold_slack_ns,0.07961
mineola_dec_150_decap,latency_spread_cycles,0
mineola_dec_150_decap,max_delays_ns,6.667
mineola_dec_150_decap,period_ns,6.667
mineola_dec_150_decap,power_mw,35.6866
mineola_dec_150_decap,setup_slack_ns,0.180265
mineola_dec_150_decap,synth_cells,28012
mineola_dec_150_decap,timed_endpoints,46941
mineola_dec_150_decap,wire_length_um,2.37077e+06
mineola_dec_150_status,bench_cycles,73471
mineola_dec_150_status,bench_decap_interval_cycles,14415
mineola_dec_150_status,bench_latency_cycles,28229
mineola_dec_150_status,bench_steady_end_ns,300751
mineola_dec_150_status,bench_steady_start_ns,108512
mineola_dec_150_status,cell_area_um2,849569
mineola_dec_150_status,core_area_um2,2.62567e+06
mineola_dec_150_status,decaps_per_s,10405.3
mineola_dec_150_status,die_area_um2,2.73301e+06
mineola_dec_150_status,excepted_endpoints,8340
mineola_dec_150_status,exceptions,12
mineola_dec_150_status,hold_slack_ns,0.079625
mineola_dec_150_status,latency_spread_cycles,0
mineola_dec_150_status,max_delays_ns,6.667
mineola_dec_150_status,period_ns,6.667
mineola_dec_150_status,power_mw,35.7432
mineola_dec_150_status,setup_slack_ns,0.180357
mineola_dec_150_status,synth_cells,28081
mineola_dec_150_status,timed_endpoints,47049
mineola_dec_150_status,wire_length_um,2.37569e+06
mineola_dec_clock_eco,bench_cycles,73440
mineola_dec_clock_eco,bench_decap_interval_cycles,14415
mineola_dec_clock_eco,bench_latency_cycles,28229
mineola_dec_clock_eco,bench_steady_end_ns,392279
mineola_dec_clock_eco,bench_steady_start_ns,141458
mineola_dec_clock_eco,cell_area_um2,842488
mineola_dec_clock_eco,core_area_um2,2.62567e+06
mineola_dec_clock_eco,decaps_per_s,7973.81
mineola_dec_clock_eco,die_area_um2,2.73301e+06
mineola_dec_clock_eco,excepted_endpoints,8340
mineola_dec_clock_eco,exceptions,12
mineola_dec_clock_eco,hold_slack_ns,0.038797
mineola_dec_clock_eco,latency_spread_cycles,0
mineola_dec_clock_eco,max_delays_ns,8.7
mineola_dec_clock_eco,period_ns,8.7
mineola_dec_clock_eco,power_mw,27.4282
mineola_dec_clock_eco,setup_slack_ns,2.07582
mineola_dec_clock_eco,synth_cells,28015
mineola_dec_clock_eco,timed_endpoints,46941
mineola_dec_clock_eco,wire_length_um,2.41308e+06
mineola_dec_compact,bench_cycles,73440
mineola_dec_compact,bench_decap_interval_cycles,14415
mineola_dec_compact,bench_latency_cycles,28229
mineola_dec_compact,bench_steady_end_ns,392279
mineola_dec_compact,bench_steady_start_ns,141458
mineola_dec_compact,cell_area_um2,841432
mineola_dec_compact,core_area_um2,2.06748e+06
mineola_dec_compact,decaps_per_s,7973.81
mineola_dec_compact,die_area_um2,2.16054e+06
mineola_dec_compact,excepted_endpoints,8340
mineola_dec_compact,exceptions,12
mineola_dec_compact,hold_slack_ns,0.06326
mineola_dec_compact,latency_spread_cycles,0
mineola_dec_compact,max_delays_ns,8.7
mineola_dec_compact,period_ns,8.7
mineola_dec_compact,power_mw,27.2515
mineola_dec_compact,setup_slack_ns,1.76771
mineola_dec_compact,synth_cells,28015
mineola_dec_compact,timed_endpoints,46941
mineola_dec_compact,wire_length_um,2.3196e+06
mineola_dec_compact_decap,bench_cycles,73440
mineola_dec_compact_decap,bench_decap_interval_cycles,14415
mineola_dec_compact_decap,bench_latency_cycles,28229
mineola_dec_compact_decap,bench_steady_end_ns,392279
mineola_dec_compact_decap,bench_steady_start_ns,141458
mineola_dec_compact_decap,cell_area_um2,841432
mineola_dec_compact_decap,core_area_um2,2.06748e+06
mineola_dec_compact_decap,decaps_per_s,7973.81
mineola_dec_compact_decap,die_area_um2,2.16054e+06
mineola_dec_compact_decap,excepted_endpoints,8340
mineola_dec_compact_decap,exceptions,12
mineola_dec_compact_decap,hold_slack_ns,0.06326
mineola_dec_compact_decap,latency_spread_cycles,0
mineola_dec_compact_decap,max_delays_ns,8.7
mineola_dec_compact_decap,period_ns,8.7
mineola_dec_compact_decap,power_mw,27.2707
mineola_dec_compact_decap,setup_slack_ns,1.76771
mineola_dec_compact_decap,synth_cells,28015
mineola_dec_compact_decap,timed_endpoints,46941
mineola_dec_compact_decap,wire_length_um,2.3196e+06
mineola_dec_compact_status,bench_cycles,73440
mineola_dec_compact_status,bench_decap_interval_cycles,14415
mineola_dec_compact_status,bench_latency_cycles,28229
mineola_dec_compact_status,bench_steady_end_ns,392279
mineola_dec_compact_status,bench_steady_start_ns,141458
mineola_dec_compact_status,cell_area_um2,842968
mineola_dec_compact_status,core_area_um2,2.06748e+06
mineola_dec_compact_status,decaps_per_s,7973.81
mineola_dec_compact_status,die_area_um2,2.16054e+06
mineola_dec_compact_status,excepted_endpoints,8340
mineola_dec_compact_status,exceptions,12
mineola_dec_compact_status,hold_slack_ns,0.06326
mineola_dec_compact_status,latency_spread_cycles,0
mineola_dec_compact_status,max_delays_ns,8.7
mineola_dec_compact_status,period_ns,8.7
mineola_dec_compact_status,power_mw,27.3189
mineola_dec_compact_status,setup_slack_ns,1.76771
mineola_dec_compact_status,synth_cells,28046
mineola_dec_compact_status,timed_endpoints,47049
mineola_dec_compact_status,wire_length_um,2.32436e+06
mineola_dec_decap,bench_cycles,73440
mineola_dec_decap,bench_decap_interval_cycles,14415
mineola_dec_decap,bench_latency_cycles,28229
mineola_dec_decap,bench_steady_end_ns,392279
mineola_dec_decap,bench_steady_start_ns,141458
mineola_dec_decap,cell_area_um2,842488
mineola_dec_decap,core_area_um2,2.62567e+06
mineola_dec_decap,decaps_per_s,7973.81
mineola_dec_decap,die_area_um2,2.73301e+06
mineola_dec_decap,excepted_endpoints,8340
mineola_dec_decap,exceptions,12
mineola_dec_decap,hold_slack_ns,0.038797
mineola_dec_decap,latency_spread_cycles,0
mineola_dec_decap,max_delays_ns,8.7
mineola_dec_decap,period_ns,8.7
mineola_dec_decap,power_mw,27.4772
mineola_dec_decap,setup_slack_ns,2.07582
mineola_dec_decap,synth_cells,28015
mineola_dec_decap,timed_endpoints,46941
mineola_dec_decap,wire_length_um,2.41308e+06
mineola_dec_eco,bench_cycles,73440
mineola_dec_eco,bench_decap_interval_cycles,14415
mineola_dec_eco,bench_latency_cycles,28229
mineola_dec_eco,bench_steady_end_ns,392279
mineola_dec_eco,bench_steady_start_ns,141458
mineola_dec_eco,cell_area_um2,842032
mineola_dec_eco,core_area_um2,2.62567e+06
mineola_dec_eco,decaps_per_s,7973.81
mineola_dec_eco,die_area_um2,2.73301e+06
mineola_dec_eco,excepted_endpoints,8340
mineola_dec_eco,exceptions,12
mineola_dec_eco,hold_slack_ns,0.060133
mineola_dec_eco,latency_spread_cycles,0
mineola_dec_eco,max_delays_ns,8.7
mineola_dec_eco,period_ns,8.7
mineola_dec_eco,power_mw,27.2154
mineola_dec_eco,setup_slack_ns,2.00763
mineola_dec_eco,synth_cells,28015
mineola_dec_eco,timed_endpoints,46941
mineola_dec_eco,wire_length_um,2.41047e+06
mineola_dec_status,bench_cycles,73440
mineola_dec_status,bench_decap_interval_cycles,14415
mineola_dec_status,bench_latency_cycles,28229
mineola_dec_status,bench_steady_end_ns,392279
mineola_dec_status,bench_steady_start_ns,141458
mineola_dec_status,cell_area_um2,844039
mineola_dec_status,core_area_um2,2.62567e+06
mineola_dec_status,decaps_per_s,7973.81
mineola_dec_status,die_area_um2,2.73301e+06
mineola_dec_status,excepted_endpoints,8340
mineola_dec_status,exceptions,12
mineola_dec_status,hold_slack_ns,0.038797
mineola_dec_status,latency_spread_cycles,0
mineola_dec_status,max_delays_ns,8.7
mineola_dec_status,period_ns,8.7
mineola_dec_status,power_mw,27.5297
mineola_dec_status,setup_slack_ns,2.07582
mineola_dec_status,synth_cells,28046
mineola_dec_status,timed_endpoints,47049
mineola_dec_status,wire_length_um,2.41855e+06
