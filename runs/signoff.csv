name,figure,value
ttag,bench_hit_latency_cycles,7
ttag,bench_hit_quads_per_kcycle,1000
ttag,bench_throughput_end_ns,3117.6
ttag,bench_throughput_start_ns,1948.6
ttag,bench_virus_end_ns,6211
ttag,bench_virus_start_ns,3209.9
ttag,cell_area_um2,6514.45
ttag,core_area_um2,23718
ttag,die_area_um2,25086.2
ttag,excepted_endpoints,16946
ttag,exceptions,10
ttag,hold_slack_ns,0.006974
ttag,max_delays_ns,15.776
ttag,period_ns,1.176
ttag,power_mw,42.8769
ttag,setup_slack_ns,0.122686
ttag,synth_cells,42270
ttag,timed_endpoints,43150
ttag,wire_length_um,394375
ttag_1ghz,bench_hit_latency_cycles,7
ttag_1ghz,bench_hit_quads_per_kcycle,1000
ttag_1ghz,bench_throughput_end_ns,2801
ttag_1ghz,bench_throughput_start_ns,1807
ttag_1ghz,bench_virus_end_ns,5879.5
ttag_1ghz,bench_virus_start_ns,2879.5
ttag_1ghz,cell_area_um2,6514.45
ttag_1ghz,core_area_um2,23718
ttag_1ghz,die_area_um2,25086.2
ttag_1ghz,excepted_endpoints,16946
ttag_1ghz,exceptions,10
ttag_1ghz,hold_slack_ns,0.006974
ttag_1ghz,max_delays_ns,15.6
ttag_1ghz,period_ns,1
ttag_1ghz,power_mw,50.4947
ttag_1ghz,setup_slack_ns,0.025642
ttag_1ghz,synth_cells,42270
ttag_1ghz,timed_endpoints,43150
ttag_1ghz,wire_length_um,394375
ttag_eco1,bench_hit_latency_cycles,7
ttag_eco1,bench_hit_quads_per_kcycle,1000
ttag_eco1,bench_throughput_end_ns,3117.6
ttag_eco1,bench_throughput_start_ns,1948.6
ttag_eco1,bench_virus_end_ns,6211
ttag_eco1,bench_virus_start_ns,3209.9
ttag_eco1,cell_area_um2,6450.76
ttag_eco1,core_area_um2,23718
ttag_eco1,die_area_um2,25086.2
ttag_eco1,excepted_endpoints,722
ttag_eco1,exceptions,10
ttag_eco1,hold_slack_ns,0.011956
ttag_eco1,max_delays_ns,15.776
ttag_eco1,period_ns,1.176
ttag_eco1,power_mw,43.0172
ttag_eco1,setup_slack_ns,0.026052
ttag_eco1,synth_cells,42057
ttag_eco1,timed_endpoints,43045
ttag_eco1,wire_length_um,393900
ttag_eco2,bench_hit_latency_cycles,7
ttag_eco2,bench_hit_quads_per_kcycle,1000
ttag_eco2,bench_throughput_end_ns,3117.6
ttag_eco2,bench_throughput_start_ns,1948.6
ttag_eco2,bench_virus_end_ns,6211
ttag_eco2,bench_virus_start_ns,3209.9
ttag_eco2,cell_area_um2,6513.57
ttag_eco2,core_area_um2,23718
ttag_eco2,die_area_um2,25086.2
ttag_eco2,excepted_endpoints,722
ttag_eco2,exceptions,10
ttag_eco2,hold_slack_ns,0.008955
ttag_eco2,max_delays_ns,15.776
ttag_eco2,period_ns,1.176
ttag_eco2,power_mw,43.0407
ttag_eco2,setup_slack_ns,0.027654
ttag_eco2,synth_cells,42270
ttag_eco2,timed_endpoints,43279
ttag_eco2,wire_length_um,391434
