name,figure,value
astc_encoder,bench_cycles_per_block_4x4,80
astc_encoder,bench_cycles_per_block_6x6,140
astc_encoder,cell_area_um2,4842.98
astc_encoder,core_area_um2,258712
astc_encoder,die_area_um2,263690
astc_encoder,excepted_endpoints,8
astc_encoder,exceptions,6
astc_encoder,hold_slack_ns,0.003045
astc_encoder,max_delays_ns,10.889
astc_encoder,period_ns,0.889
astc_encoder,power_mw,147.541
astc_encoder,setup_slack_ns,0.004403
astc_encoder,synth_cells,24845
astc_encoder,timed_endpoints,30140
astc_encoder,wire_length_um,459023
astc_lane,cell_area_um2,8362.21
astc_lane,core_area_um2,13806.5
astc_lane,die_area_um2,14329.7
astc_lane,excepted_endpoints,0
astc_lane,exceptions,2
astc_lane,hold_slack_ns,0.009372
astc_lane,period_ns,0.889
astc_lane,power_mw,8.42748
astc_lane,setup_slack_ns,0.009288
astc_lane,synth_cells,57800
astc_lane,timed_endpoints,30234
astc_lane,wire_length_um,306072
