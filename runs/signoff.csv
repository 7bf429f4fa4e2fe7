name,figure,value
dog_filter,bench_frame_cycles,5244
dog_filter,cell_area_um2,4384.44
dog_filter,core_area_um2,332810
dog_filter,die_area_um2,337866
dog_filter,excepted_endpoints,52
dog_filter,exceptions,3
dog_filter,hold_slack_ns,0.011062
dog_filter,period_ns,0.909
dog_filter,power_mw,448.568
dog_filter,setup_slack_ns,0.032323
dog_filter,synth_cells,25337
dog_filter,timed_endpoints,25916
dog_filter,wire_length_um,409742
dog_tile,bench_frame_cycles,5244
dog_tile,cell_area_um2,14446.3
dog_tile,core_area_um2,41397.9
dog_tile,die_area_um2,43174.5
dog_tile,excepted_endpoints,0
dog_tile,exceptions,1
dog_tile,hold_slack_ns,0.003316
dog_tile,period_ns,0.909
dog_tile,power_mw,72.2462
dog_tile,setup_slack_ns,0.010313
dog_tile,synth_cells,96311
dog_tile,timed_endpoints,57228
dog_tile,wire_length_um,628421
