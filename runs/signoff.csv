name,figure,value
vrs_slice,bench_credit_cycles,1
vrs_slice,bench_drain_cycles,265
vrs_slice,bench_latency_cycles,10
vrs_slice,bench_overlap_chain_cycles,31
vrs_slice,bench_overlap_chain_quads,16
vrs_slice,bench_peak_end_ns,2605.65
vrs_slice,bench_peak_start_ns,2379.31
vrs_slice,bench_quad_cycles,512
vrs_slice,cell_area_um2,8609.15
vrs_slice,core_area_um2,31965.2
vrs_slice,die_area_um2,32360.6
vrs_slice,excepted_endpoints,522
vrs_slice,exceptions,12
vrs_slice,hold_slack_ns,-0.009462
vrs_slice,max_delays_ns,0.909
vrs_slice,multicycles,3
vrs_slice,period_ns,0.909
vrs_slice,power_mw,71.4281
vrs_slice,setup_slack_ns,0.001293
vrs_slice,synth_cells,47644
vrs_slice,timed_endpoints,80327
vrs_slice,wire_length_um,482813
