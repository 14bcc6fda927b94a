name,figure,value
crop,bench_quad_cycles,2
crop,bench_rmw_cycles,10
crop,cell_area_um2,7432.24
crop,core_area_um2,25350.7
crop,die_area_um2,26833.2
crop,die_aspect,2
crop,excepted_endpoints,0
crop,exceptions,2
crop,hold_slack_ns,0.002539
crop,period_ns,1.111
crop,power_mw,58.6699
crop,setup_slack_ns,0.004931
crop,synth_cells,48366
crop,timed_endpoints,30914
crop,wire_length_um,438987
crop-eco1,bench_quad_cycles,2
crop-eco1,bench_rmw_cycles,10
crop-eco1,cell_area_um2,7434.93
crop-eco1,core_area_um2,25350.7
crop-eco1,die_area_um2,26833.2
crop-eco1,die_aspect,2
crop-eco1,excepted_endpoints,0
crop-eco1,exceptions,2
crop-eco1,hold_slack_ns,0.00238
crop-eco1,period_ns,1.111
crop-eco1,power_mw,58.6758
crop-eco1,setup_slack_ns,0.004625
crop-eco1,synth_cells,48402
crop-eco1,timed_endpoints,30914
crop-eco1,wire_length_um,439509
