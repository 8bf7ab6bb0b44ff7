name,figure,value
erding_sfp,bench_backprojection_voxels_per_cycle,0.954
erding_sfp,bench_cycles,69727
erding_sfp,bench_forward_voxels_per_cycle,0.946
erding_sfp,cell_area_um2,19875.9
erding_sfp,core_area_um2,35721
erding_sfp,die_area_um2,39061.6
erding_sfp,excepted_endpoints,8
erding_sfp,exceptions,9
erding_sfp,hold_slack_ns,0.003728
erding_sfp,max_delays_ns,2.8125
erding_sfp,period_ns,0.9375
erding_sfp,power_mw,101.142
erding_sfp,setup_slack_ns,0.005949
erding_sfp,synth_cells,140601
erding_sfp,timed_endpoints,92079
erding_sfp,wire_length_um,711215
erding_sfp-saturation,bench_backprojection_voxels_per_cycle,0.954
erding_sfp-saturation,bench_cycles,69727
erding_sfp-saturation,bench_forward_voxels_per_cycle,0.946
erding_sfp-saturation,cell_area_um2,21350.7
erding_sfp-saturation,core_area_um2,35721
erding_sfp-saturation,die_area_um2,39061.6
erding_sfp-saturation,excepted_endpoints,8
erding_sfp-saturation,exceptions,10
erding_sfp-saturation,hold_slack_ns,0.001408
erding_sfp-saturation,max_delays_ns,2.8125
erding_sfp-saturation,period_ns,0.9375
erding_sfp-saturation,power_mw,103.674
erding_sfp-saturation,setup_slack_ns,0.010716
erding_sfp-saturation,synth_cells,140429
erding_sfp-saturation,timed_endpoints,70232
erding_sfp-saturation,wire_length_um,730384
