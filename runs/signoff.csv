name,figure,value
pna_tile,bench_lines_per_tile,6
pna_tile,bench_loop_latency_cycles,137
pna_tile,bench_output_latency_cycles,160
pna_tile,bench_stream_words_per_epoch,26
pna_tile,cell_area_um2,524621
pna_tile,core_area_um2,833675
pna_tile,die_area_um2,863337
pna_tile,excepted_endpoints,0
pna_tile,exceptions,4
pna_tile,hold_slack_ns,0.060354
pna_tile,period_ns,7.352
pna_tile,power_mw,33.1242
pna_tile,setup_slack_ns,0.09912
pna_tile,synth_cells,24898
pna_tile,timed_endpoints,25338
pna_tile,wire_length_um,1.2212e+06
pna_top,bench_lines_per_tile,6
pna_top,bench_loop_latency_cycles,137
pna_top,bench_output_latency_cycles,160
pna_top,bench_stream_words_per_epoch,26
pna_top,cell_area_um2,1.08966e+06
pna_top,core_area_um2,6.84453e+06
pna_top,die_area_um2,7.00245e+06
pna_top,excepted_endpoints,278
pna_top,exceptions,15
pna_top,hold_slack_ns,0.098144
pna_top,max_delays_ns,7.352
pna_top,period_ns,7.352
pna_top,power_mw,170.294
pna_top,setup_slack_ns,0
pna_top,stream_words_ratio,1
pna_top,synth_cells,35707
pna_top,timed_endpoints,38924
pna_top,wire_length_um,4.10401e+06
