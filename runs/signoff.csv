name,figure,value
erbach_tbr,bench_combine_cycles,25939
erbach_tbr,bench_cycles,71330
erbach_tbr,bench_deseg_crc_beat,1320
erbach_tbr,bench_deseg_cycles,1319
erbach_tbr,bench_feedback_latency,6
erbach_tbr,bench_positions_per_cycle,5
erbach_tbr,cell_area_um2,1.39529e+06
erbach_tbr,combine_rate_ratio,1.00073
erbach_tbr,core_area_um2,5.33693e+06
erbach_tbr,die_area_um2,5.43801e+06
erbach_tbr,excepted_endpoints,17732
erbach_tbr,exceptions,10
erbach_tbr,hold_slack_ns,0.060345
erbach_tbr,max_delays_ns,8.695
erbach_tbr,period_ns,8.695
erbach_tbr,power_mw,68.7714
erbach_tbr,setup_slack_ns,0.184322
erbach_tbr,synth_cells,102798
erbach_tbr,timed_endpoints,60964
erbach_tbr,wire_length_um,5.23093e+06
erbach_tbr_b0,bench_combine_cycles,25939
erbach_tbr_b0,bench_cycles,71330
erbach_tbr_b0,bench_deseg_crc_beat,1320
erbach_tbr_b0,bench_deseg_cycles,1319
erbach_tbr_b0,bench_feedback_latency,6
erbach_tbr_b0,bench_positions_per_cycle,5
erbach_tbr_b0,cell_area_um2,1.39529e+06
erbach_tbr_b0,combine_rate_ratio,1.00073
erbach_tbr_b0,core_area_um2,5.33693e+06
erbach_tbr_b0,die_area_um2,5.43801e+06
erbach_tbr_b0,excepted_endpoints,17733
erbach_tbr_b0,exceptions,10
erbach_tbr_b0,hold_slack_ns,0.060018
erbach_tbr_b0,max_delays_ns,8.695
erbach_tbr_b0,period_ns,8.695
erbach_tbr_b0,power_mw,68.7654
erbach_tbr_b0,setup_slack_ns,0.184348
erbach_tbr_b0,synth_cells,103441
erbach_tbr_b0,timed_endpoints,60964
erbach_tbr_b0,wire_length_um,5.23139e+06
