name,figure,value
vfpu,bench_cycles,1296
vfpu,bench_fma_end_ns,1326.5
vfpu,bench_fma_latency_cycles,10
vfpu,bench_fma_per_cycle,1
vfpu,bench_fma_start_ns,130.5
vfpu,bench_full_stall_cycles,660
vfpu,cell_area_um2,3514.9
vfpu,core_area_um2,83766.2
vfpu,die_area_um2,86444.2
vfpu,excepted_endpoints,1092
vfpu,exceptions,16
vfpu,hold_slack_ns,0.012732
vfpu,max_delays_ns,11.176
vfpu,period_ns,1.176
vfpu,power_mw,195.657
vfpu,setup_slack_ns,0.150906
vfpu,synth_cells,13430
vfpu,timed_endpoints,24784
vfpu,wire_length_um,525519
vfpu_1ghz,bench_cycles,1311
vfpu_1ghz,bench_fma_end_ns,1143
vfpu_1ghz,bench_fma_latency_cycles,10
vfpu_1ghz,bench_fma_per_cycle,1
vfpu_1ghz,bench_fma_start_ns,126
vfpu_1ghz,bench_full_stall_cycles,660
vfpu_1ghz,cell_area_um2,3473.76
vfpu_1ghz,core_area_um2,83766.2
vfpu_1ghz,die_area_um2,86444.2
vfpu_1ghz,excepted_endpoints,1092
vfpu_1ghz,exceptions,16
vfpu_1ghz,hold_slack_ns,0.008576
vfpu_1ghz,max_delays_ns,11
vfpu_1ghz,period_ns,1
vfpu_1ghz,power_mw,223.539
vfpu_1ghz,setup_slack_ns,0.045643
vfpu_1ghz,synth_cells,13407
vfpu_1ghz,timed_endpoints,24784
vfpu_1ghz,wire_length_um,531887
vfpu_final,bench_cycles,1296
vfpu_final,bench_fma_end_ns,1326.5
vfpu_final,bench_fma_latency_cycles,10
vfpu_final,bench_fma_per_cycle,1
vfpu_final,bench_fma_start_ns,130.5
vfpu_final,bench_full_stall_cycles,660
vfpu_final,cell_area_um2,3459.72
vfpu_final,core_area_um2,83766.2
vfpu_final,die_area_um2,86444.2
vfpu_final,excepted_endpoints,1092
vfpu_final,exceptions,16
vfpu_final,hold_slack_ns,0.005216
vfpu_final,max_delays_ns,11.176
vfpu_final,period_ns,1.176
vfpu_final,power_mw,196.433
vfpu_final,setup_slack_ns,0.1623
vfpu_final,synth_cells,13427
vfpu_final,timed_endpoints,24784
vfpu_final,wire_length_um,532705
vfpu_final_r12,bench_cycles,1296
vfpu_final_r12,bench_fma_end_ns,1326.5
vfpu_final_r12,bench_fma_latency_cycles,10
vfpu_final_r12,bench_fma_per_cycle,1
vfpu_final_r12,bench_fma_start_ns,130.5
vfpu_final_r12,bench_full_stall_cycles,660
vfpu_final_r12,cell_area_um2,3459.72
vfpu_final_r12,core_area_um2,83766.2
vfpu_final_r12,die_area_um2,86444.2
vfpu_final_r12,excepted_endpoints,1092
vfpu_final_r12,exceptions,16
vfpu_final_r12,hold_slack_ns,0.005216
vfpu_final_r12,max_delays_ns,11.176
vfpu_final_r12,period_ns,1.176
vfpu_final_r12,power_mw,196.433
vfpu_final_r12,setup_slack_ns,0.1623
vfpu_final_r12,synth_cells,13453
vfpu_final_r12,timed_endpoints,24784
vfpu_final_r12,wire_length_um,532707
vfpu_r12,bench_cycles,1296
vfpu_r12,bench_fma_end_ns,1326.5
vfpu_r12,bench_fma_latency_cycles,10
vfpu_r12,bench_fma_per_cycle,1
vfpu_r12,bench_fma_start_ns,130.5
vfpu_r12,bench_full_stall_cycles,660
vfpu_r12,cell_area_um2,3514.9
vfpu_r12,core_area_um2,83766.2
vfpu_r12,die_area_um2,86444.2
vfpu_r12,excepted_endpoints,1092
vfpu_r12,exceptions,16
vfpu_r12,hold_slack_ns,0.012732
vfpu_r12,max_delays_ns,11.176
vfpu_r12,period_ns,1.176
vfpu_r12,power_mw,195.657
vfpu_r12,setup_slack_ns,0.150906
vfpu_r12,synth_cells,13414
vfpu_r12,timed_endpoints,24784
vfpu_r12,wire_length_um,525520
vfpu_slice,bench_cycles,1296
vfpu_slice,bench_fma_end_ns,1326.5
vfpu_slice,bench_fma_latency_cycles,10
vfpu_slice,bench_fma_per_cycle,1
vfpu_slice,bench_fma_start_ns,130.5
vfpu_slice,bench_full_stall_cycles,660
vfpu_slice,cell_area_um2,3624.15
vfpu_slice,core_area_um2,8035.33
vfpu_slice,die_area_um2,8230.12
vfpu_slice,excepted_endpoints,0
vfpu_slice,exceptions,2
vfpu_slice,hold_slack_ns,0.007005
vfpu_slice,period_ns,1.176
vfpu_slice,power_mw,23.5902
vfpu_slice,setup_slack_ns,0.102318
vfpu_slice,synth_cells,18225
vfpu_slice,timed_endpoints,19362
vfpu_slice,wire_length_um,154789
vfpu_slice_1ghz,bench_cycles,1311
vfpu_slice_1ghz,bench_fma_end_ns,1143
vfpu_slice_1ghz,bench_fma_latency_cycles,10
vfpu_slice_1ghz,bench_fma_per_cycle,1
vfpu_slice_1ghz,bench_fma_start_ns,126
vfpu_slice_1ghz,bench_full_stall_cycles,660
vfpu_slice_1ghz,cell_area_um2,3673.94
vfpu_slice_1ghz,core_area_um2,8035.33
vfpu_slice_1ghz,die_area_um2,8230.12
vfpu_slice_1ghz,excepted_endpoints,0
vfpu_slice_1ghz,exceptions,2
vfpu_slice_1ghz,hold_slack_ns,0.006303
vfpu_slice_1ghz,period_ns,1
vfpu_slice_1ghz,power_mw,26.8302
vfpu_slice_1ghz,setup_slack_ns,0.049981
vfpu_slice_1ghz,synth_cells,18507
vfpu_slice_1ghz,timed_endpoints,19362
vfpu_slice_1ghz,wire_length_um,153905
vfpu_slice_final,bench_cycles,1296
vfpu_slice_final,bench_fma_end_ns,1326.5
vfpu_slice_final,bench_fma_latency_cycles,10
vfpu_slice_final,bench_fma_per_cycle,1
vfpu_slice_final,bench_fma_start_ns,130.5
vfpu_slice_final,bench_full_stall_cycles,660
vfpu_slice_final,cell_area_um2,3804.4
vfpu_slice_final,core_area_um2,8035.33
vfpu_slice_final,die_area_um2,8230.12
vfpu_slice_final,excepted_endpoints,0
vfpu_slice_final,exceptions,2
vfpu_slice_final,hold_slack_ns,0.006722
vfpu_slice_final,period_ns,1.176
vfpu_slice_final,power_mw,23.7121
vfpu_slice_final,setup_slack_ns,0.101955
vfpu_slice_final,synth_cells,19230
vfpu_slice_final,timed_endpoints,19608
vfpu_slice_final,wire_length_um,156793
