name,figure,value
ack_coalescer,bench_bank_per_kcycle,499.7
ack_coalescer,bench_latency_slice0,14
ack_coalescer,bench_latency_slice1,12
ack_coalescer,bench_latency_slice2,12
ack_coalescer,bench_latency_slice3,14
ack_coalescer,bench_spread_per_kcycle,1000
ack_coalescer,cell_area_um2,2673.84
ack_coalescer,core_area_um2,72199.6
ack_coalescer,die_area_um2,72980.5
ack_coalescer,excepted_endpoints,0
ack_coalescer,exceptions,2
ack_coalescer,hold_slack_ns,0.007658
ack_coalescer,period_ns,0.8889
ack_coalescer,power_mw,125.953
ack_coalescer,setup_slack_ns,0.047325
ack_coalescer,synth_cells,13490
ack_coalescer,timed_endpoints,16934
ack_coalescer,wire_length_um,234366
ack_coalescer-eco1,bench_bank_per_kcycle,499.7
ack_coalescer-eco1,bench_latency_slice0,14
ack_coalescer-eco1,bench_latency_slice1,12
ack_coalescer-eco1,bench_latency_slice2,12
ack_coalescer-eco1,bench_latency_slice3,14
ack_coalescer-eco1,bench_spread_per_kcycle,1000
ack_coalescer-eco1,cell_area_um2,2673.84
ack_coalescer-eco1,core_area_um2,72199.6
ack_coalescer-eco1,die_area_um2,72980.5
ack_coalescer-eco1,excepted_endpoints,0
ack_coalescer-eco1,exceptions,2
ack_coalescer-eco1,hold_slack_ns,0.007659
ack_coalescer-eco1,period_ns,0.8889
ack_coalescer-eco1,power_mw,125.955
ack_coalescer-eco1,setup_slack_ns,0.047481
ack_coalescer-eco1,synth_cells,11896
ack_coalescer-eco1,timed_endpoints,16984
ack_coalescer-eco1,wire_length_um,234377
ack_slice,bench_bank_per_kcycle,499.7
ack_slice,bench_latency_slice0,14
ack_slice,bench_latency_slice1,12
ack_slice,bench_latency_slice2,12
ack_slice,bench_latency_slice3,14
ack_slice,bench_spread_per_kcycle,1000
ack_slice,cell_area_um2,5371.34
ack_slice,core_area_um2,13132.6
ack_slice,die_area_um2,13400
ack_slice,excepted_endpoints,0
ack_slice,exceptions,2
ack_slice,hold_slack_ns,0.014909
ack_slice,period_ns,0.8889
ack_slice,power_mw,29.4926
ack_slice,setup_slack_ns,0.04376
ack_slice,synth_cells,24551
ack_slice,timed_endpoints,36148
ack_slice,wire_length_um,225289
ack_slice-eco1,bench_bank_per_kcycle,499.7
ack_slice-eco1,bench_latency_slice0,14
ack_slice-eco1,bench_latency_slice1,12
ack_slice-eco1,bench_latency_slice2,12
ack_slice-eco1,bench_latency_slice3,14
ack_slice-eco1,bench_spread_per_kcycle,1000
ack_slice-eco1,cell_area_um2,5371.34
ack_slice-eco1,core_area_um2,13132.6
ack_slice-eco1,die_area_um2,13400
ack_slice-eco1,excepted_endpoints,0
ack_slice-eco1,exceptions,2
ack_slice-eco1,hold_slack_ns,0.014909
ack_slice-eco1,period_ns,0.8889
ack_slice-eco1,power_mw,29.4932
ack_slice-eco1,setup_slack_ns,0.043509
ack_slice-eco1,synth_cells,24849
ack_slice-eco1,timed_endpoints,36286
ack_slice-eco1,wire_length_um,225635
