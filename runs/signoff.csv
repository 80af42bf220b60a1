name,figure,value
vdcm_edec,bench_cycles_per_block,4
vdcm_edec,bench_dense_cycles_per_block,4
vdcm_edec,bench_link_words_per_block,3.236
vdcm_edec,bench_picture_cycles_per_block,4.234
vdcm_edec,cell_area_um2,609246
vdcm_edec,core_area_um2,3.36413e+06
vdcm_edec,die_area_um2,3.44579e+06
vdcm_edec,excepted_endpoints,514
vdcm_edec,exceptions,23
vdcm_edec,hold_slack_ns,0.120389
vdcm_edec,max_delays_ns,8.695
vdcm_edec,period_ns,8.695
vdcm_edec,power_mw,35.2909
vdcm_edec,setup_slack_ns,1.19231
vdcm_edec,synth_cells,31414
vdcm_edec,timed_endpoints,21392
vdcm_edec,wire_length_um,2.52796e+06
vdcm_edec_150,bench_cycles_per_block,4
vdcm_edec_150,bench_dense_cycles_per_block,4
vdcm_edec_150,bench_link_words_per_block,3.235
vdcm_edec_150,bench_picture_cycles_per_block,4.234
vdcm_edec_150,cell_area_um2,620915
vdcm_edec_150,core_area_um2,3.36413e+06
vdcm_edec_150,die_area_um2,3.44579e+06
vdcm_edec_150,excepted_endpoints,526
vdcm_edec_150,exceptions,27
vdcm_edec_150,hold_slack_ns,0.132904
vdcm_edec_150,max_delays_ns,54.999
vdcm_edec_150,period_ns,6.666
vdcm_edec_150,power_mw,63.989
vdcm_edec_150,setup_slack_ns,0.423307
vdcm_edec_150,synth_cells,31271
vdcm_edec_150,timed_endpoints,21362
vdcm_edec_150,wire_length_um,2.60321e+06
vdcm_edec_150_eco1,bench_cycles_per_block,4
vdcm_edec_150_eco1,bench_dense_cycles_per_block,4
vdcm_edec_150_eco1,bench_link_words_per_block,3.235
vdcm_edec_150_eco1,bench_picture_cycles_per_block,4.234
vdcm_edec_150_eco1,cell_area_um2,621416
vdcm_edec_150_eco1,core_area_um2,3.36413e+06
vdcm_edec_150_eco1,die_area_um2,3.44579e+06
vdcm_edec_150_eco1,excepted_endpoints,526
vdcm_edec_150_eco1,exceptions,27
vdcm_edec_150_eco1,hold_slack_ns,0.133587
vdcm_edec_150_eco1,max_delays_ns,54.999
vdcm_edec_150_eco1,period_ns,6.666
vdcm_edec_150_eco1,power_mw,45.6524
vdcm_edec_150_eco1,setup_slack_ns,0.418888
vdcm_edec_150_eco1,synth_cells,30985
vdcm_edec_150_eco1,timed_endpoints,21382
vdcm_edec_150_eco1,wire_length_um,2.6042e+06
vdcm_edec_150_eco2,bench_cycles_per_block,4
vdcm_edec_150_eco2,bench_dense_cycles_per_block,4
vdcm_edec_150_eco2,bench_link_words_per_block,3.235
vdcm_edec_150_eco2,bench_picture_cycles_per_block,4.234
vdcm_edec_150_eco2,cell_area_um2,621477
vdcm_edec_150_eco2,core_area_um2,3.36413e+06
vdcm_edec_150_eco2,die_area_um2,3.44579e+06
vdcm_edec_150_eco2,excepted_endpoints,520
vdcm_edec_150_eco2,exceptions,27
vdcm_edec_150_eco2,hold_slack_ns,0.133587
vdcm_edec_150_eco2,max_delays_ns,54.999
vdcm_edec_150_eco2,period_ns,6.666
vdcm_edec_150_eco2,power_mw,45.6497
vdcm_edec_150_eco2,setup_slack_ns,0.418888
vdcm_edec_150_eco2,synth_cells,31079
vdcm_edec_150_eco2,timed_endpoints,21341
vdcm_edec_150_eco2,wire_length_um,2.60423e+06
vdcm_edec_eco1,bench_cycles_per_block,4
vdcm_edec_eco1,bench_dense_cycles_per_block,4
vdcm_edec_eco1,bench_link_words_per_block,3.236
vdcm_edec_eco1,bench_picture_cycles_per_block,4.234
vdcm_edec_eco1,cell_area_um2,610315
vdcm_edec_eco1,core_area_um2,3.36413e+06
vdcm_edec_eco1,die_area_um2,3.44579e+06
vdcm_edec_eco1,excepted_endpoints,532
vdcm_edec_eco1,exceptions,27
vdcm_edec_eco1,hold_slack_ns,0.120362
vdcm_edec_eco1,max_delays_ns,8.695
vdcm_edec_eco1,period_ns,8.695
vdcm_edec_eco1,power_mw,35.3022
vdcm_edec_eco1,setup_slack_ns,1.19231
vdcm_edec_eco1,synth_cells,31658
vdcm_edec_eco1,timed_endpoints,21437
vdcm_edec_eco1,wire_length_um,2.5388e+06
vdcm_edec_150_eco3,bench_cycles_per_block,4
vdcm_edec_150_eco3,bench_dense_cycles_per_block,4
vdcm_edec_150_eco3,bench_link_words_per_block,3.235
vdcm_edec_150_eco3,bench_picture_cycles_per_block,4.234
vdcm_edec_150_eco3,cell_area_um2,621470
vdcm_edec_150_eco3,core_area_um2,3.36413e+06
vdcm_edec_150_eco3,die_area_um2,3.44579e+06
vdcm_edec_150_eco3,excepted_endpoints,516
vdcm_edec_150_eco3,exceptions,27
vdcm_edec_150_eco3,hold_slack_ns,0.133587
vdcm_edec_150_eco3,max_delays_ns,54.999
vdcm_edec_150_eco3,period_ns,6.666
vdcm_edec_150_eco3,power_mw,45.6495
vdcm_edec_150_eco3,setup_slack_ns,0.418888
vdcm_edec_150_eco3,synth_cells,31036
vdcm_edec_150_eco3,timed_endpoints,21340
vdcm_edec_150_eco3,wire_length_um,2.60423e+06
