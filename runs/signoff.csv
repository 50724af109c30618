name,figure,value
rivoli_qrm,bench_coefficients_per_kilocycle,3790
rivoli_qrm,bench_idle_end_ns,33141
rivoli_qrm,bench_idle_start_ns,31355
rivoli_qrm,bench_workload_end_ns,31253
rivoli_qrm,bench_workload_start_ns,24015
rivoli_qrm,cell_area_um2,10443.4
rivoli_qrm,core_area_um2,27956.2
rivoli_qrm,die_area_um2,29450.8
rivoli_qrm,excepted_endpoints,16
rivoli_qrm,exceptions,6
rivoli_qrm,hold_slack_ns,0.001478
rivoli_qrm,max_delays_ns,0.893
rivoli_qrm,period_ns,0.893
rivoli_qrm,power_mw,79.8893
rivoli_qrm,setup_slack_ns,0.017007
rivoli_qrm,synth_cells,75226
rivoli_qrm,timed_endpoints,38478
rivoli_qrm,wire_length_um,406634
