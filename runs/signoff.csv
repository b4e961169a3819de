name,figure,value
buxton_iqe,bench_decode_cycles_per_desc,1
buxton_iqe,bench_devtlb_cycles_per_inv,12.883
buxton_iqe,bench_lookup_latency_cycles,4
buxton_iqe,cell_area_um2,17772.8
buxton_iqe,core_area_um2,51964.4
buxton_iqe,die_area_um2,54787.1
buxton_iqe,excepted_endpoints,2778
buxton_iqe,exceptions,9
buxton_iqe,hold_slack_ns,0.007406
buxton_iqe,max_delays_ns,10.909
buxton_iqe,period_ns,0.909
buxton_iqe,power_mw,171.988
buxton_iqe,setup_slack_ns,0.036596
buxton_iqe,synth_cells,75308
buxton_iqe,timed_endpoints,111278
buxton_iqe,wire_length_um,1.17782e+06
