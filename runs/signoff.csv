name,figure,value
vfpu,bench_cycles,1296
vfpu,bench_fma_end_ns,1326.5
vfpu,bench_fma_latency_cycles,10
vfpu,bench_fma_per_cycle,1
vfpu,bench_fma_start_ns,130.5
vfpu,bench_full_stall_cycles,660
vfpu,cell_area_um2,3427.92
vfpu,core_area_um2,83766.2
vfpu,die_area_um2,86444.2
vfpu,excepted_endpoints,1092
vfpu,exceptions,16
vfpu,hold_slack_ns,0.008902
vfpu,max_delays_ns,11.176
vfpu,period_ns,1.176
vfpu,power_mw,195.412
vfpu,setup_slack_ns,0.140016
vfpu,synth_cells,13415
vfpu,timed_endpoints,24784
vfpu,wire_length_um,529558
vfpu_slice,bench_cycles,1296
vfpu_slice,bench_fma_end_ns,1326.5
vfpu_slice,bench_fma_latency_cycles,10
vfpu_slice,bench_fma_per_cycle,1
vfpu_slice,bench_fma_start_ns,130.5
vfpu_slice,bench_full_stall_cycles,660
vfpu_slice,cell_area_um2,3615.9
vfpu_slice,core_area_um2,8035.33
vfpu_slice,die_area_um2,8230.12
vfpu_slice,excepted_endpoints,0
vfpu_slice,exceptions,2
vfpu_slice,hold_slack_ns,0.007808
vfpu_slice,period_ns,1.176
vfpu_slice,power_mw,23.5171
vfpu_slice,setup_slack_ns,0.09481
vfpu_slice,synth_cells,18225
vfpu_slice,timed_endpoints,19362
vfpu_slice,wire_length_um,155868
