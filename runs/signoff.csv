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
pkx_tile,hold_slack_ns,0.011033
pkx_tile,period_ns,1
pkx_tile,power_mw,17.6582
pkx_tile,setup_slack_ns,0.062077
pkx_tile,synth_cells,30575
pkx_tile,timed_endpoints,18618
pkx_tile,wire_length_um,167701
