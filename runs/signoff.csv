name,figure,value
gsr_lane,bench_item_cycles,8
gsr_lane,bench_lane_pixels,8
gsr_lane,cell_area_um2,8213.45
gsr_lane,core_area_um2,14066.8
gsr_lane,die_area_um2,14636.9
gsr_lane,excepted_endpoints,0
gsr_lane,exceptions,4
gsr_lane,hold_slack_ns,0.006785
gsr_lane,period_ns,1.111
gsr_lane,power_mw,18.6594
gsr_lane,setup_slack_ns,0.035935
gsr_lane,synth_cells,45108
gsr_lane,timed_endpoints,40430
gsr_lane,wire_length_um,224413
