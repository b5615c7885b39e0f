name,figure,value
astc_lane,cell_area_um2,8710.27
astc_lane,core_area_um2,13886.9
astc_lane,die_area_um2,14411.6
astc_lane,excepted_endpoints,0
astc_lane,exceptions,2
astc_lane,hold_slack_ns,0.006954
astc_lane,period_ns,0.889
astc_lane,power_mw,10.5306
astc_lane,setup_slack_ns,-0.026071
astc_lane,synth_cells,57948
astc_lane,timed_endpoints,30228
astc_lane,wire_length_um,291281
