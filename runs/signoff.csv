name,figure,value
moraine_rast,bench_depth_tile_cycles,128
moraine_rast,bench_flat_triangle_cycles,177
moraine_rast,bench_plane_triangle_cycles,177
moraine_rast,cell_area_um2,7370.09
moraine_rast,core_area_um2,16405.3
moraine_rast,die_area_um2,16975.1
moraine_rast,excepted_endpoints,6
moraine_rast,exceptions,8
moraine_rast,hold_slack_ns,0.006716
moraine_rast,max_delays_ns,5.943
moraine_rast,period_ns,0.943
moraine_rast,power_mw,81.4165
moraine_rast,setup_slack_ns,0.012231
moraine_rast,synth_cells,51148
moraine_rast,timed_endpoints,44676
moraine_rast,wire_length_um,293990
moraine_rast-1.2.1,bench_depth_tile_cycles,128
moraine_rast-1.2.1,cell_area_um2,7441.76
moraine_rast-1.2.1,core_area_um2,16405.3
moraine_rast-1.2.1,die_area_um2,16975.1
moraine_rast-1.2.1,excepted_endpoints,6
moraine_rast-1.2.1,exceptions,8
moraine_rast-1.2.1,hold_slack_ns,0.001005
moraine_rast-1.2.1,max_delays_ns,5.943
moraine_rast-1.2.1,period_ns,0.943
moraine_rast-1.2.1,power_mw,81.5599
moraine_rast-1.2.1,setup_slack_ns,0.01485
moraine_rast-1.2.1,synth_cells,51484
moraine_rast-1.2.1,timed_endpoints,44631
moraine_rast-1.2.1,wire_length_um,302757
