name,figure,value
tuatara_npe,bench_cycles,23005
tuatara_npe,bench_idle_end_ns,25581.6
tuatara_npe,bench_idle_start_ns,24580.8
tuatara_npe,bench_latency_cycles,15
tuatara_npe,bench_throughput_mpps,450.1
tuatara_npe,bench_workload_end_ns,24558.5
tuatara_npe,bench_workload_start_ns,19206.5
tuatara_npe,cell_area_um2,9610.14
tuatara_npe,core_area_um2,27278.6
tuatara_npe,die_area_um2,28191.3
tuatara_npe,excepted_endpoints,0
tuatara_npe,exceptions,2
tuatara_npe,hold_slack_ns,0.002959
tuatara_npe,period_ns,1.111
tuatara_npe,power_mw,89.5451
tuatara_npe,setup_slack_ns,0.003963
tuatara_npe,synth_cells,42408
tuatara_npe,timed_endpoints,50218
tuatara_npe,wire_length_um,787373
tuatara_npe_eco,bench_cycles,23005
tuatara_npe_eco,bench_idle_end_ns,25581.6
tuatara_npe_eco,bench_idle_start_ns,24580.8
tuatara_npe_eco,bench_latency_cycles,15
tuatara_npe_eco,bench_throughput_mpps,450.1
tuatara_npe_eco,bench_workload_end_ns,24558.5
tuatara_npe_eco,bench_workload_start_ns,19206.5
tuatara_npe_eco,cell_area_um2,9628.43
tuatara_npe_eco,core_area_um2,27278.6
tuatara_npe_eco,die_area_um2,28191.3
tuatara_npe_eco,eco_cells,175
tuatara_npe_eco,excepted_endpoints,0
tuatara_npe_eco,exceptions,2
tuatara_npe_eco,hold_slack_ns,0.002959
tuatara_npe_eco,period_ns,1.111
tuatara_npe_eco,power_mw,89.6072
tuatara_npe_eco,setup_slack_ns,0.003822
tuatara_npe_eco,synth_cells,42550
tuatara_npe_eco,timed_endpoints,50262
tuatara_npe_eco,wire_length_um,790132
