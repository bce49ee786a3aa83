name,figure,value
hummock_atg,bench_first_latency_below_target,56
hummock_atg,bench_read_beats_per_cycle,0.946
hummock_atg,bench_read_beats_per_cycle_latency_128,0.472
hummock_atg,bench_read_beats_per_cycle_latency_40,0.922
hummock_atg,bench_read_beats_per_cycle_latency_48,0.893
hummock_atg,bench_read_beats_per_cycle_latency_56,0.832
hummock_atg,bench_read_beats_per_cycle_latency_64,0.778
hummock_atg,bench_read_beats_per_cycle_latency_96,0.588
hummock_atg,bench_window_end_ns,5903
hummock_atg,bench_window_start_ns,2570
hummock_atg,bench_write_beats_per_cycle,0.885
hummock_atg,bench_write_beats_per_cycle_latency_128,0.422
hummock_atg,bench_write_beats_per_cycle_latency_40,0.83
hummock_atg,bench_write_beats_per_cycle_latency_48,0.807
hummock_atg,bench_write_beats_per_cycle_latency_56,0.737
hummock_atg,bench_write_beats_per_cycle_latency_64,0.687
hummock_atg,bench_write_beats_per_cycle_latency_96,0.52
hummock_atg,cell_area_um2,7408.4
hummock_atg,core_area_um2,25472.4
hummock_atg,die_area_um2,26958.4
hummock_atg,die_aspect,2
hummock_atg,excepted_endpoints,2014
hummock_atg,exceptions,39
hummock_atg,hold_slack_ns,0.005583
hummock_atg,max_delays_ns,1.111
hummock_atg,period_ns,1.111
hummock_atg,power_mw,150.849
hummock_atg,setup_slack_ns,0.006398
hummock_atg,synth_cells,46404
hummock_atg,timed_endpoints,45155
hummock_atg,wire_length_um,536586
hummock_atg_compact,bench_first_latency_below_target,56
hummock_atg_compact,bench_read_beats_per_cycle,0.946
hummock_atg_compact,bench_read_beats_per_cycle_latency_128,0.472
hummock_atg_compact,bench_read_beats_per_cycle_latency_40,0.922
hummock_atg_compact,bench_read_beats_per_cycle_latency_48,0.893
hummock_atg_compact,bench_read_beats_per_cycle_latency_56,0.832
hummock_atg_compact,bench_read_beats_per_cycle_latency_64,0.778
hummock_atg_compact,bench_read_beats_per_cycle_latency_96,0.588
hummock_atg_compact,bench_window_end_ns,5903
hummock_atg_compact,bench_window_start_ns,2570
hummock_atg_compact,bench_write_beats_per_cycle,0.885
hummock_atg_compact,bench_write_beats_per_cycle_latency_128,0.422
hummock_atg_compact,bench_write_beats_per_cycle_latency_40,0.83
hummock_atg_compact,bench_write_beats_per_cycle_latency_48,0.807
hummock_atg_compact,bench_write_beats_per_cycle_latency_56,0.737
hummock_atg_compact,bench_write_beats_per_cycle_latency_64,0.687
hummock_atg_compact,bench_write_beats_per_cycle_latency_96,0.52
hummock_atg_compact,cell_area_um2,7633.87
hummock_atg_compact,core_area_um2,21273.4
hummock_atg_compact,die_area_um2,22633.4
hummock_atg_compact,die_aspect,2
hummock_atg_compact,excepted_endpoints,2014
hummock_atg_compact,exceptions,39
hummock_atg_compact,hold_slack_ns,0.005487
hummock_atg_compact,max_delays_ns,1.111
hummock_atg_compact,period_ns,1.111
hummock_atg_compact,power_mw,151.705
hummock_atg_compact,setup_slack_ns,0.012935
hummock_atg_compact,synth_cells,46251
hummock_atg_compact,timed_endpoints,45272
hummock_atg_compact,wire_length_um,587325
hummock_atg_eco1,bench_first_latency_below_target,56
hummock_atg_eco1,bench_read_beats_per_cycle,0.946
hummock_atg_eco1,bench_read_beats_per_cycle_latency_128,0.472
hummock_atg_eco1,bench_read_beats_per_cycle_latency_40,0.922
hummock_atg_eco1,bench_read_beats_per_cycle_latency_48,0.893
hummock_atg_eco1,bench_read_beats_per_cycle_latency_56,0.832
hummock_atg_eco1,bench_read_beats_per_cycle_latency_64,0.778
hummock_atg_eco1,bench_read_beats_per_cycle_latency_96,0.588
hummock_atg_eco1,bench_window_end_ns,5903
hummock_atg_eco1,bench_window_start_ns,2570
hummock_atg_eco1,bench_write_beats_per_cycle,0.885
hummock_atg_eco1,bench_write_beats_per_cycle_latency_128,0.422
hummock_atg_eco1,bench_write_beats_per_cycle_latency_40,0.83
hummock_atg_eco1,bench_write_beats_per_cycle_latency_48,0.807
hummock_atg_eco1,bench_write_beats_per_cycle_latency_56,0.737
hummock_atg_eco1,bench_write_beats_per_cycle_latency_64,0.687
hummock_atg_eco1,bench_write_beats_per_cycle_latency_96,0.52
hummock_atg_eco1,cell_area_um2,7435.06
hummock_atg_eco1,core_area_um2,25472.4
hummock_atg_eco1,die_area_um2,26958.4
hummock_atg_eco1,die_aspect,2
hummock_atg_eco1,excepted_endpoints,2014
hummock_atg_eco1,exceptions,39
hummock_atg_eco1,hold_slack_ns,0.005652
hummock_atg_eco1,max_delays_ns,1.111
hummock_atg_eco1,period_ns,1.111
hummock_atg_eco1,power_mw,150.904
hummock_atg_eco1,setup_slack_ns,0.020247
hummock_atg_eco1,synth_cells,46251
hummock_atg_eco1,timed_endpoints,45155
hummock_atg_eco1,wire_length_um,537382
