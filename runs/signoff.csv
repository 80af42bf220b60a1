name,figure,value
vdcm_edec,bench_cycles_per_block,4
vdcm_edec,bench_dense_cycles_per_block,4
vdcm_edec,cell_area_um2,590052
vdcm_edec,core_area_um2,3.36413e+06
vdcm_edec,die_area_um2,3.44579e+06
vdcm_edec,excepted_endpoints,502
vdcm_edec,exceptions,21
vdcm_edec,hold_slack_ns,0.053894
vdcm_edec,max_delays_ns,8.695
vdcm_edec,period_ns,8.695
vdcm_edec,power_mw,34.8979
vdcm_edec,setup_slack_ns,1.13004
vdcm_edec,synth_cells,31358
vdcm_edec,timed_endpoints,21384
vdcm_edec,wire_length_um,2.45387e+06
