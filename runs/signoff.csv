name,figure,value
rdc_channel,bench_buffer_bits_per_cycle,4
rdc_channel,bench_read_hold_held_ns,26896.9
rdc_channel,bench_read_hold_resume_ns,79.3
rdc_channel,bench_read_words_per_cycle,0.9966
rdc_channel,bench_workload_end_ns,321195
rdc_channel,bench_workload_start_ns,18991.8
rdc_channel,cell_area_um2,362512
rdc_channel,core_area_um2,545953
rdc_channel,die_area_um2,563904
rdc_channel,excepted_endpoints,480
rdc_channel,exceptions,9
rdc_channel,hold_slack_ns,0.093128
rdc_channel,max_delays_ns,8.68
rdc_channel,period_ns,8.68
rdc_channel,power_mw,20.0132
rdc_channel,setup_slack_ns,0.976769
rdc_channel,synth_cells,16401
rdc_channel,timed_endpoints,28166
rdc_channel,wire_length_um,767608
rdc_channel_fast,bench_buffer_bits_per_cycle,4
rdc_channel_fast,bench_read_hold_held_ns,24798.4
rdc_channel_fast,bench_read_hold_resume_ns,79.3
rdc_channel_fast,bench_read_words_per_cycle,0.9966
rdc_channel_fast,bench_workload_end_ns,289997
rdc_channel_fast,bench_workload_start_ns,18014.5
rdc_channel_fast,cell_area_um2,368722
rdc_channel_fast,core_area_um2,545953
rdc_channel_fast,die_area_um2,563904
rdc_channel_fast,excepted_endpoints,480
rdc_channel_fast,exceptions,9
rdc_channel_fast,hold_slack_ns,0.097472
rdc_channel_fast,max_delays_ns,7.8125
rdc_channel_fast,period_ns,7.8125
rdc_channel_fast,power_mw,22.5076
rdc_channel_fast,setup_slack_ns,0.827354
rdc_channel_fast,synth_cells,16399
rdc_channel_fast,timed_endpoints,28166
rdc_channel_fast,wire_length_um,797133
rdc_top,bench_buffer_bits_per_cycle,4
rdc_top,bench_read_hold_held_ns,26896.9
rdc_top,bench_read_hold_resume_ns,79.3
rdc_top,bench_read_words_per_cycle,0.9966
rdc_top,bench_workload_end_ns,321195
rdc_top,bench_workload_start_ns,18991.8
rdc_top,cell_area_um2,280038
rdc_top,core_area_um2,4.29365e+06
rdc_top,die_area_um2,4.33018e+06
rdc_top,excepted_endpoints,794
rdc_top,exceptions,13
rdc_top,hold_slack_ns,0.082892
rdc_top,max_delays_ns,58.68
rdc_top,period_ns,8.68
rdc_top,power_mw,93.5334
rdc_top,setup_slack_ns,1.92414
rdc_top,synth_cells,9026
rdc_top,timed_endpoints,22456
rdc_top,wire_length_um,1.59228e+06
rdc_top_1k,bench_buffer_bits_per_cycle,4
rdc_top_1k,bench_read_hold_held_ns,26896.9
rdc_top_1k,bench_read_hold_resume_ns,79.3
rdc_top_1k,bench_read_words_per_cycle,0.9966
rdc_top_1k,bench_workload_end_ns,321195
rdc_top_1k,bench_workload_start_ns,18991.8
rdc_top_1k,cell_area_um2,264100
rdc_top_1k,core_area_um2,4.03372e+06
rdc_top_1k,die_area_um2,4.06887e+06
rdc_top_1k,excepted_endpoints,792
rdc_top_1k,exceptions,13
rdc_top_1k,hold_slack_ns,0.088419
rdc_top_1k,max_delays_ns,58.68
rdc_top_1k,period_ns,8.68
rdc_top_1k,power_mw,92.232
rdc_top_1k,setup_slack_ns,1.30133
rdc_top_1k,synth_cells,8993
rdc_top_1k,timed_endpoints,21887
rdc_top_1k,wire_length_um,839255
rdc_top_fast,bench_buffer_bits_per_cycle,4
rdc_top_fast,bench_read_hold_held_ns,24798.4
rdc_top_fast,bench_read_hold_resume_ns,79.3
rdc_top_fast,bench_read_words_per_cycle,0.9966
rdc_top_fast,bench_workload_end_ns,289997
rdc_top_fast,bench_workload_start_ns,18014.5
rdc_top_fast,cell_area_um2,284355
rdc_top_fast,core_area_um2,4.29365e+06
rdc_top_fast,die_area_um2,4.33018e+06
rdc_top_fast,excepted_endpoints,794
rdc_top_fast,exceptions,13
rdc_top_fast,hold_slack_ns,0.07745
rdc_top_fast,max_delays_ns,57.8125
rdc_top_fast,period_ns,7.8125
rdc_top_fast,power_mw,106.014
rdc_top_fast,setup_slack_ns,0.116278
rdc_top_fast,synth_cells,9026
rdc_top_fast,timed_endpoints,22456
rdc_top_fast,wire_length_um,1.59912e+06
rdc_top_metal,bench_buffer_bits_per_cycle,4
rdc_top_metal,bench_read_hold_held_ns,26896.9
rdc_top_metal,bench_read_hold_resume_ns,79.3
rdc_top_metal,bench_read_words_per_cycle,0.9966
rdc_top_metal,bench_workload_end_ns,321195
rdc_top_metal,bench_workload_start_ns,18991.8
rdc_top_metal,cell_area_um2,274600
rdc_top_metal,core_area_um2,4.29365e+06
rdc_top_metal,die_area_um2,4.33018e+06
rdc_top_metal,excepted_endpoints,794
rdc_top_metal,exceptions,13
rdc_top_metal,hold_slack_ns,0.079603
rdc_top_metal,max_delays_ns,58.68
rdc_top_metal,period_ns,8.68
rdc_top_metal,power_mw,94.6552
rdc_top_metal,setup_slack_ns,1.48386
rdc_top_metal,synth_cells,8991
rdc_top_metal,timed_endpoints,22346
rdc_top_metal,wire_length_um,1.48766e+06
