name,figure,value
rivoli_qrm,bench_coefficients_per_kilocycle,3802
rivoli_qrm,bench_idle_end_ns,33118
rivoli_qrm,bench_idle_start_ns,31332
rivoli_qrm,bench_workload_end_ns,31229
rivoli_qrm,bench_workload_start_ns,24015
rivoli_qrm,cell_area_um2,11261.2
rivoli_qrm,core_area_um2,27956.2
rivoli_qrm,die_area_um2,29450.8
rivoli_qrm,excepted_endpoints,16
rivoli_qrm,exceptions,6
rivoli_qrm,hold_slack_ns,0.003493
rivoli_qrm,max_delays_ns,0.893
rivoli_qrm,period_ns,0.893
rivoli_qrm,power_mw,62.5503
rivoli_qrm,setup_slack_ns,0.005721
rivoli_qrm,synth_cells,77871
rivoli_qrm,timed_endpoints,41696
rivoli_qrm,wire_length_um,436131
