name,figure,value
gsr_lane,bench_item_cycles,8
gsr_lane,bench_lane_pixels,8
gsr_lane,cell_area_um2,8139.23
gsr_lane,core_area_um2,14066.8
gsr_lane,die_area_um2,14636.9
gsr_lane,excepted_endpoints,0
gsr_lane,exceptions,4
gsr_lane,hold_slack_ns,0.010204
gsr_lane,period_ns,1.111
gsr_lane,power_mw,12.1624
gsr_lane,setup_slack_ns,0.040242
gsr_lane,synth_cells,45328
gsr_lane,timed_endpoints,40750
gsr_lane,wire_length_um,231499
silene_gsr,bench_item_cycles,8
silene_gsr,bench_lane_pixels,8
silene_gsr,cell_area_um2,9130.81
silene_gsr,core_area_um2,323298
silene_gsr,die_area_um2,326427
silene_gsr,excepted_endpoints,999
silene_gsr,exceptions,21
silene_gsr,hold_slack_ns,0.013368
silene_gsr,item_cycles_per_pixel,1
silene_gsr,max_delays_ns,1.111
silene_gsr,period_ns,1.111
silene_gsr,power_mw,249.436
silene_gsr,setup_slack_ns,0.05008
silene_gsr,synth_cells,24036
silene_gsr,timed_endpoints,60219
silene_gsr,wire_length_um,1.52592e+06
