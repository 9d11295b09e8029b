name,figure,value
ack_coalescer,bench_bank_per_kcycle,499.7
ack_coalescer,bench_latency_slice0,14
ack_coalescer,bench_latency_slice1,12
ack_coalescer,bench_latency_slice2,12
ack_coalescer,bench_latency_slice3,14
ack_coalescer,bench_spread_per_kcycle,1000
ack_coalescer,cell_area_um2,2723.59
ack_coalescer,core_area_um2,72199.6
ack_coalescer,die_area_um2,72980.5
ack_coalescer,excepted_endpoints,0
ack_coalescer,exceptions,2
ack_coalescer,hold_slack_ns,0.008092
ack_coalescer,period_ns,0.8889
ack_coalescer,power_mw,126.084
ack_coalescer,setup_slack_ns,0.08529
ack_coalescer,synth_cells,12311
ack_coalescer,timed_endpoints,16984
ack_coalescer,wire_length_um,244597
ack_coalescer_1250mhz,bench_bank_per_kcycle,499.7
ack_coalescer_1250mhz,bench_latency_slice0,14
ack_coalescer_1250mhz,bench_latency_slice1,12
ack_coalescer_1250mhz,bench_latency_slice2,12
ack_coalescer_1250mhz,bench_latency_slice3,14
ack_coalescer_1250mhz,bench_spread_per_kcycle,1000
ack_coalescer_1250mhz,cell_area_um2,2723.59
ack_coalescer_1250mhz,core_area_um2,72199.6
ack_coalescer_1250mhz,die_area_um2,72980.5
ack_coalescer_1250mhz,excepted_endpoints,0
ack_coalescer_1250mhz,exceptions,2
ack_coalescer_1250mhz,hold_slack_ns,0.008092
ack_coalescer_1250mhz,period_ns,0.8
ack_coalescer_1250mhz,power_mw,129.54
ack_coalescer_1250mhz,setup_slack_ns,0.034997
ack_coalescer_1250mhz,synth_cells,12311
ack_coalescer_1250mhz,timed_endpoints,16984
ack_coalescer_1250mhz,wire_length_um,244597
ack_slice,bench_bank_per_kcycle,499.7
ack_slice,bench_latency_slice0,14
ack_slice,bench_latency_slice1,12
ack_slice,bench_latency_slice2,12
ack_slice,bench_latency_slice3,14
ack_slice,bench_spread_per_kcycle,1000
ack_slice,cell_area_um2,5345.17
ack_slice,core_area_um2,13132.6
ack_slice,die_area_um2,13400
ack_slice,excepted_endpoints,0
ack_slice,exceptions,2
ack_slice,hold_slack_ns,0.014875
ack_slice,period_ns,0.8889
ack_slice,power_mw,29.49
ack_slice,setup_slack_ns,0.14153
ack_slice,synth_cells,25056
ack_slice,timed_endpoints,36286
ack_slice,wire_length_um,227697
ack_slice_1250mhz,bench_bank_per_kcycle,499.7
ack_slice_1250mhz,bench_latency_slice0,14
ack_slice_1250mhz,bench_latency_slice1,12
ack_slice_1250mhz,bench_latency_slice2,12
ack_slice_1250mhz,bench_latency_slice3,14
ack_slice_1250mhz,bench_spread_per_kcycle,1000
ack_slice_1250mhz,cell_area_um2,5345.17
ack_slice_1250mhz,core_area_um2,13132.6
ack_slice_1250mhz,die_area_um2,13400
ack_slice_1250mhz,excepted_endpoints,0
ack_slice_1250mhz,exceptions,2
ack_slice_1250mhz,hold_slack_ns,0.014875
ack_slice_1250mhz,period_ns,0.8
ack_slice_1250mhz,power_mw,30.1314
ack_slice_1250mhz,setup_slack_ns,0.05263
ack_slice_1250mhz,synth_cells,25056
ack_slice_1250mhz,timed_endpoints,36286
ack_slice_1250mhz,wire_length_um,227697
