name,figure,value
fec_part,bench_block_cycles,256
fec_part,bench_decoder_busy_pct,99.91
fec_part,bench_decodes_per_block,255.1
fec_part,bench_egress_latency_cycles,120
fec_part,bench_load_end_ns,19042.9
fec_part,bench_load_start_ns,2745.7
fec_part,cell_area_um2,6565.87
fec_part,core_area_um2,16477
fec_part,die_area_um2,16552.6
fec_part,excepted_endpoints,0
fec_part,exceptions,6
fec_part,hold_slack_ns,0.006422
fec_part,period_ns,0.889
fec_part,power_mw,44.7507
fec_part,setup_slack_ns,0.011428
fec_part,synth_cells,46426
fec_part,timed_endpoints,40959
fec_part,wire_length_um,271777
fec_top,bench_block_cycles,256
fec_top,bench_decoder_busy_pct,99.91
fec_top,bench_decodes_per_block,255.1
fec_top,bench_egress_latency_cycles,120
fec_top,bench_load_end_ns,19049.1
fec_top,bench_load_start_ns,2751.9
fec_top,cell_area_um2,5991.84
fec_top,core_area_um2,178799
fec_top,die_area_um2,179923
fec_top,excepted_endpoints,12884
fec_top,exceptions,13
fec_top,hold_slack_ns,0.009139
fec_top,max_delays_ns,0.889
fec_top,period_ns,0.889
fec_top,power_mw,380.801
fec_top,setup_slack_ns,0.010086
fec_top,synth_cells,21298
fec_top,timed_endpoints,34581
fec_top,wire_length_um,635367
