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
vdcm_decoder_1100,bench_cycles,4096
vdcm_decoder_1100,bench_gpixel_per_s,4.4004
vdcm_decoder_1100,cell_area_um2,18734.4
vdcm_decoder_1100,core_area_um2,40336.2
vdcm_decoder_1100,die_area_um2,42578.6
vdcm_decoder_1100,excepted_endpoints,364
vdcm_decoder_1100,exceptions,9
vdcm_decoder_1100,hold_slack_ns,0.006139
vdcm_decoder_1100,max_delays_ns,0.909
vdcm_decoder_1100,period_ns,0.909
vdcm_decoder_1100,power_mw,64.8194
vdcm_decoder_1100,setup_slack_ns,0.030389
vdcm_decoder_1100,synth_cells,81789
vdcm_decoder_1100,timed_endpoints,171541
vdcm_decoder_1100,wire_length_um,806010
vdcm_decoder_eco1,bench_cycles,4096
vdcm_decoder_eco1,bench_gpixel_per_s,4
vdcm_decoder_eco1,cell_area_um2,18717.9
vdcm_decoder_eco1,core_area_um2,40336.2
vdcm_decoder_eco1,die_area_um2,42578.6
vdcm_decoder_eco1,excepted_endpoints,364
vdcm_decoder_eco1,exceptions,9
vdcm_decoder_eco1,hold_slack_ns,0.004764
vdcm_decoder_eco1,max_delays_ns,1
vdcm_decoder_eco1,period_ns,1
vdcm_decoder_eco1,power_mw,59.296
vdcm_decoder_eco1,setup_slack_ns,0.046675
vdcm_decoder_eco1,synth_cells,81701
vdcm_decoder_eco1,timed_endpoints,171541
vdcm_decoder_eco1,wire_length_um,809238
vdcm_decoder_lp,bench_cycles,4096
vdcm_decoder_lp,bench_gpixel_per_s,4
vdcm_decoder_lp,cell_area_um2,18430.8
vdcm_decoder_lp,cell_power_mw,22.2632
vdcm_decoder_lp,core_area_um2,40336.2
vdcm_decoder_lp,die_area_um2,42578.6
vdcm_decoder_lp,excepted_endpoints,364
vdcm_decoder_lp,exceptions,9
vdcm_decoder_lp,hold_slack_ns,0.004137
vdcm_decoder_lp,max_delays_ns,1
vdcm_decoder_lp,period_ns,1
vdcm_decoder_lp,power_mw,54.8456
vdcm_decoder_lp,setup_slack_ns,0.047064
vdcm_decoder_lp,synth_cells,78574
vdcm_decoder_lp,timed_endpoints,172242
vdcm_decoder_lp,wire_length_um,801932
vdcm_decoder_r14,bench_cycles,4096
vdcm_decoder_r14,bench_gpixel_per_s,4
vdcm_decoder_r14,cell_area_um2,18787.8
vdcm_decoder_r14,cell_power_mw,22.4795
vdcm_decoder_r14,core_area_um2,40336.2
vdcm_decoder_r14,die_area_um2,42578.6
vdcm_decoder_r14,excepted_endpoints,368
vdcm_decoder_r14,exceptions,9
vdcm_decoder_r14,hold_slack_ns,0.008295
vdcm_decoder_r14,max_delays_ns,1
vdcm_decoder_r14,period_ns,1
vdcm_decoder_r14,power_mw,55.063
vdcm_decoder_r14,setup_slack_ns,0.035845
vdcm_decoder_r14,synth_cells,78868
vdcm_decoder_r14,timed_endpoints,172310
vdcm_decoder_r14,wire_length_um,804177
