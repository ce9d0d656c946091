name,figure,value
vdcm_decoder,bench_cycles,4096
vdcm_decoder,bench_gpixel_per_s,4
vdcm_decoder,cell_area_um2,18715.2
vdcm_decoder,core_area_um2,40336.2
vdcm_decoder,die_area_um2,42578.6
vdcm_decoder,excepted_endpoints,364
vdcm_decoder,exceptions,9
vdcm_decoder,hold_slack_ns,0.004761
vdcm_decoder,max_delays_ns,1
vdcm_decoder,period_ns,1
vdcm_decoder,power_mw,59.3114
vdcm_decoder,setup_slack_ns,0.046675
vdcm_decoder,synth_cells,81640
vdcm_decoder,timed_endpoints,171527
vdcm_decoder,wire_length_um,809011
