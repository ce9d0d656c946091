name,figure,value
vdcm_decoder,cell_area_um2,18982.7
vdcm_decoder,core_area_um2,40336.2
vdcm_decoder,die_area_um2,42578.6
vdcm_decoder,hold_slack_ns,0.007571
vdcm_decoder,period_ns,1
vdcm_decoder,power_mw,59.868
vdcm_decoder,setup_slack_ns,0.05559
vdcm_decoder,wire_length_um,808586
