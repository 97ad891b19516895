name,figure,value
pkx_tile,bench_cycles,3468
pkx_tile,bench_drain_cycles,256
pkx_tile,bench_pixels_per_cycle,32
pkx_tile,bench_workload_end_ns,3381
pkx_tile,bench_workload_start_ns,24
pkx_tile,cell_area_um2,4996.26
pkx_tile,core_area_um2,7894.95
pkx_tile,die_area_um2,8306.58
pkx_tile,excepted_endpoints,0
pkx_tile,exceptions,1
pkx_tile,hold_slack_ns,0.011189
pkx_tile,period_ns,1
pkx_tile,power_mw,17.6586
pkx_tile,setup_slack_ns,0.063104
pkx_tile,synth_cells,30575
pkx_tile,timed_endpoints,18618
pkx_tile,wire_length_um,167723
pkx_top,bench_cycles,3468
pkx_top,bench_drain_cycles,256
pkx_top,bench_pixels_per_cycle,32
pkx_top,bench_workload_end_ns,3381
pkx_top,bench_workload_start_ns,24
pkx_top,cell_area_um2,8281.08
pkx_top,core_area_um2,144555
pkx_top,die_area_um2,146483
pkx_top,excepted_endpoints,77
pkx_top,exceptions,3
pkx_top,hold_slack_ns,0.005608
pkx_top,period_ns,1
pkx_top,power_mw,318.73
pkx_top,setup_slack_ns,0.018779
pkx_top,synth_cells,24803
pkx_top,timed_endpoints,46479
pkx_top,wire_length_um,1.20108e+06
