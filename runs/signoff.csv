name,figure,value
kimbolton_qm,bench_linerate_incast_pct,106.68
kimbolton_qm,bench_linerate_pct,104.32
kimbolton_qm,bench_linerate_uniform_pct,104.32
kimbolton_qm,bench_throughput_pct,100
kimbolton_qm,bench_verdict_latency_cycles,8
kimbolton_qm,cell_area_um2,8289.82
kimbolton_qm,core_area_um2,30211.4
kimbolton_qm,die_area_um2,30970.1
kimbolton_qm,excepted_endpoints,25442
kimbolton_qm,exceptions,27
kimbolton_qm,hold_slack_ns,0.01388
kimbolton_qm,max_delays_ns,12.361
kimbolton_qm,period_ns,1.111
kimbolton_qm,power_mw,47.9794
kimbolton_qm,setup_slack_ns,0.044283
kimbolton_qm,synth_cells,48153
kimbolton_qm,timed_endpoints,73463
kimbolton_qm,wire_length_um,415038
kimbolton_qm_1ghz,bench_linerate_incast_pct,106.68
kimbolton_qm_1ghz,bench_linerate_pct,104.24
kimbolton_qm_1ghz,bench_linerate_uniform_pct,104.24
kimbolton_qm_1ghz,bench_throughput_pct,100
kimbolton_qm_1ghz,bench_verdict_latency_cycles,8
kimbolton_qm_1ghz,cell_area_um2,8509.09
kimbolton_qm_1ghz,core_area_um2,30211.4
kimbolton_qm_1ghz,die_area_um2,30970.1
kimbolton_qm_1ghz,excepted_endpoints,25822
kimbolton_qm_1ghz,exceptions,27
kimbolton_qm_1ghz,hold_slack_ns,0.018045
kimbolton_qm_1ghz,max_delays_ns,12.25
kimbolton_qm_1ghz,period_ns,1
kimbolton_qm_1ghz,power_mw,48.3591
kimbolton_qm_1ghz,setup_slack_ns,0.036773
kimbolton_qm_1ghz,synth_cells,48699
kimbolton_qm_1ghz,timed_endpoints,74268
kimbolton_qm_1ghz,wire_length_um,416369
kimbolton_qm_1ghz_occ,bench_linerate_incast_pct,106.68
kimbolton_qm_1ghz_occ,bench_linerate_pct,104.24
kimbolton_qm_1ghz_occ,bench_linerate_uniform_pct,104.24
kimbolton_qm_1ghz_occ,bench_throughput_pct,100
kimbolton_qm_1ghz_occ,bench_verdict_latency_cycles,8
kimbolton_qm_1ghz_occ,cell_area_um2,8513.03
kimbolton_qm_1ghz_occ,core_area_um2,30211.4
kimbolton_qm_1ghz_occ,die_area_um2,30970.1
kimbolton_qm_1ghz_occ,excepted_endpoints,25842
kimbolton_qm_1ghz_occ,exceptions,33
kimbolton_qm_1ghz_occ,hold_slack_ns,0.018045
kimbolton_qm_1ghz_occ,max_delays_ns,12.25
kimbolton_qm_1ghz_occ,period_ns,1
kimbolton_qm_1ghz_occ,power_mw,48.3735
kimbolton_qm_1ghz_occ,setup_slack_ns,0.036773
kimbolton_qm_1ghz_occ,synth_cells,50067
kimbolton_qm_1ghz_occ,timed_endpoints,74302
kimbolton_qm_1ghz_occ,wire_length_um,416955
kimbolton_qm_1v4,bench_linerate_incast_pct,106.68
kimbolton_qm_1v4,bench_linerate_pct,104.32
kimbolton_qm_1v4,bench_linerate_uniform_pct,104.32
kimbolton_qm_1v4,bench_throughput_pct,100
kimbolton_qm_1v4,bench_verdict_latency_cycles,8
kimbolton_qm_1v4,cell_area_um2,8520.01
kimbolton_qm_1v4,core_area_um2,30211.4
kimbolton_qm_1v4,die_area_um2,30970.1
kimbolton_qm_1v4,excepted_endpoints,25842
kimbolton_qm_1v4,exceptions,33
kimbolton_qm_1v4,hold_slack_ns,0.016153
kimbolton_qm_1v4,max_delays_ns,12.361
kimbolton_qm_1v4,period_ns,1.111
kimbolton_qm_1v4,power_mw,45.2159
kimbolton_qm_1v4,setup_slack_ns,0.035676
kimbolton_qm_1v4,synth_cells,46686
kimbolton_qm_1v4,timed_endpoints,74920
kimbolton_qm_1v4,wire_length_um,409749
kimbolton_qm_1v5,bench_linerate_incast_pct,106.68
kimbolton_qm_1v5,bench_linerate_pct,104.32
kimbolton_qm_1v5,bench_linerate_uniform_pct,104.32
kimbolton_qm_1v5,bench_throughput_pct,100
kimbolton_qm_1v5,bench_verdict_latency_cycles,8
kimbolton_qm_1v5,cell_area_um2,8520.01
kimbolton_qm_1v5,core_area_um2,30211.4
kimbolton_qm_1v5,die_area_um2,30970.1
kimbolton_qm_1v5,excepted_endpoints,25854
kimbolton_qm_1v5,exceptions,39
kimbolton_qm_1v5,hold_slack_ns,0.016354
kimbolton_qm_1v5,max_delays_ns,12.361
kimbolton_qm_1v5,period_ns,1.111
kimbolton_qm_1v5,power_mw,45.2169
kimbolton_qm_1v5,setup_slack_ns,0.035676
kimbolton_qm_1v5,synth_cells,46354
kimbolton_qm_1v5,timed_endpoints,74935
kimbolton_qm_1v5,wire_length_um,409917
kimbolton_qm_1v6,bench_linerate_incast_pct,106.68
kimbolton_qm_1v6,bench_linerate_pct,104.16
kimbolton_qm_1v6,bench_linerate_uniform_pct,104.16
kimbolton_qm_1v6,bench_throughput_pct,100
kimbolton_qm_1v6,bench_verdict_latency_cycles,8
kimbolton_qm_1v6,cell_area_um2,9029.63
kimbolton_qm_1v6,core_area_um2,30211.4
kimbolton_qm_1v6,die_area_um2,30970.1
kimbolton_qm_1v6,excepted_endpoints,28265
kimbolton_qm_1v6,exceptions,39
kimbolton_qm_1v6,hold_slack_ns,0.016095
kimbolton_qm_1v6,max_delays_ns,12.361
kimbolton_qm_1v6,period_ns,1.111
kimbolton_qm_1v6,power_mw,46.15
kimbolton_qm_1v6,setup_slack_ns,0.041475
kimbolton_qm_1v6,synth_cells,48654
kimbolton_qm_1v6,timed_endpoints,78723
kimbolton_qm_1v6,wire_length_um,443776
kimbolton_qm_eco,bench_linerate_incast_pct,106.68
kimbolton_qm_eco,bench_linerate_pct,104.32
kimbolton_qm_eco,bench_linerate_uniform_pct,104.32
kimbolton_qm_eco,bench_throughput_pct,100
kimbolton_qm_eco,bench_verdict_latency_cycles,8
kimbolton_qm_eco,cell_area_um2,8426.93
kimbolton_qm_eco,core_area_um2,30211.4
kimbolton_qm_eco,die_area_um2,30970.1
kimbolton_qm_eco,excepted_endpoints,25822
kimbolton_qm_eco,exceptions,27
kimbolton_qm_eco,hold_slack_ns,0.01875
kimbolton_qm_eco,max_delays_ns,12.361
kimbolton_qm_eco,period_ns,1.111
kimbolton_qm_eco,power_mw,48.0701
kimbolton_qm_eco,setup_slack_ns,0.044342
kimbolton_qm_eco,synth_cells,48507
kimbolton_qm_eco,timed_endpoints,74268
kimbolton_qm_eco,wire_length_um,449120
kimbolton_qm_occ,bench_linerate_incast_pct,106.68
kimbolton_qm_occ,bench_linerate_pct,104.32
kimbolton_qm_occ,bench_linerate_uniform_pct,104.32
kimbolton_qm_occ,bench_throughput_pct,100
kimbolton_qm_occ,bench_verdict_latency_cycles,8
kimbolton_qm_occ,cell_area_um2,8430.4
kimbolton_qm_occ,core_area_um2,30211.4
kimbolton_qm_occ,die_area_um2,30970.1
kimbolton_qm_occ,excepted_endpoints,25842
kimbolton_qm_occ,exceptions,33
kimbolton_qm_occ,hold_slack_ns,0.01875
kimbolton_qm_occ,max_delays_ns,12.361
kimbolton_qm_occ,period_ns,1.111
kimbolton_qm_occ,power_mw,48.083
kimbolton_qm_occ,setup_slack_ns,0.044388
kimbolton_qm_occ,synth_cells,50067
kimbolton_qm_occ,timed_endpoints,74302
kimbolton_qm_occ,wire_length_um,449650
