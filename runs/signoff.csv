name,figure,value
rop_blend,bench_cycles,3631
rop_blend,bench_quad_latency_cycles,13
rop_blend,bench_quad_rate_pct,100
rop_blend,bench_rate_n2_pct,99.81
rop_blend,bench_rate_n3_pct,99.71
rop_blend,cell_area_um2,4191.82
rop_blend,core_area_um2,9389.05
rop_blend,die_area_um2,9816.42
rop_blend,excepted_endpoints,0
rop_blend,exceptions,2
rop_blend,hold_slack_ns,0.00745
rop_blend,period_ns,1.111
rop_blend,power_mw,13.997
rop_blend,setup_slack_ns,0.006602
rop_blend,synth_cells,25141
rop_blend,timed_endpoints,18222
rop_blend,wire_length_um,184900
rop_blend_compact,bench_cycles,3631
rop_blend_compact,bench_quad_latency_cycles,13
rop_blend_compact,bench_quad_rate_pct,100
rop_blend_compact,bench_rate_n2_pct,99.81
rop_blend_compact,bench_rate_n3_pct,99.71
rop_blend_compact,cell_area_um2,4211.94
rop_blend_compact,core_area_um2,7961.38
rop_blend_compact,die_area_um2,8355.16
rop_blend_compact,excepted_endpoints,0
rop_blend_compact,exceptions,2
rop_blend_compact,hold_slack_ns,0.008075
rop_blend_compact,period_ns,1.111
rop_blend_compact,power_mw,13.9603
rop_blend_compact,setup_slack_ns,0.029934
rop_blend_compact,synth_cells,25141
rop_blend_compact,timed_endpoints,18214
rop_blend_compact,wire_length_um,176884
rop_slice,bench_cycles,3631
rop_slice,bench_quad_latency_cycles,13
rop_slice,bench_quad_rate_pct,100
rop_slice,bench_rate_n2_pct,99.81
rop_slice,bench_rate_n3_pct,99.71
rop_slice,cell_area_um2,3435.92
rop_slice,core_area_um2,51359.5
rop_slice,die_area_um2,52363.8
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.012502
rop_slice,period_ns,1.111
rop_slice,power_mw,120.012
rop_slice,setup_slack_ns,0.0005
rop_slice,synth_cells,14338
rop_slice,timed_endpoints,21196
rop_slice,wire_length_um,375151
rop_slice-eco,bench_cycles,3631
rop_slice-eco,bench_quad_latency_cycles,13
rop_slice-eco,bench_quad_rate_pct,100
rop_slice-eco,bench_rate_n2_pct,99.88
rop_slice-eco,bench_rate_n3_pct,99.53
rop_slice-eco,cell_area_um2,3040.62
rop_slice-eco,core_area_um2,51359.5
rop_slice-eco,die_area_um2,52363.8
rop_slice-eco,excepted_endpoints,0
rop_slice-eco,exceptions,2
rop_slice-eco,hold_slack_ns,0.006717
rop_slice-eco,period_ns,1.25
rop_slice-eco,power_mw,104.66
rop_slice-eco,setup_slack_ns,0.117432
rop_slice-eco,synth_cells,14107
rop_slice-eco,timed_endpoints,21068
rop_slice-eco,wire_length_um,372097
rop_slice-metal,bench_cycles,3631
rop_slice-metal,bench_quad_latency_cycles,13
rop_slice-metal,bench_quad_rate_pct,100
rop_slice-metal,bench_rate_n2_pct,99.88
rop_slice-metal,bench_rate_n3_pct,99.53
rop_slice-metal,cell_area_um2,3212.43
rop_slice-metal,core_area_um2,51359.5
rop_slice-metal,die_area_um2,52363.8
rop_slice-metal,excepted_endpoints,0
rop_slice-metal,exceptions,2
rop_slice-metal,hold_slack_ns,0.006821
rop_slice-metal,period_ns,1.25
rop_slice-metal,power_mw,105.67
rop_slice-metal,setup_slack_ns,0.090155
rop_slice-metal,synth_cells,14485
rop_slice-metal,timed_endpoints,21194
rop_slice-metal,wire_length_um,374798
rop_slice_compact,bench_cycles,3631
rop_slice_compact,bench_quad_latency_cycles,13
rop_slice_compact,bench_quad_rate_pct,100
rop_slice_compact,bench_rate_n2_pct,99.81
rop_slice_compact,bench_rate_n3_pct,99.71
rop_slice_compact,cell_area_um2,3403.29
rop_slice_compact,core_area_um2,44976.4
rop_slice_compact,die_area_um2,45916.5
rop_slice_compact,excepted_endpoints,0
rop_slice_compact,exceptions,2
rop_slice_compact,hold_slack_ns,0.009686
rop_slice_compact,period_ns,1.111
rop_slice_compact,power_mw,120.035
rop_slice_compact,setup_slack_ns,0.011514
rop_slice_compact,synth_cells,14338
rop_slice_compact,timed_endpoints,21182
rop_slice_compact,wire_length_um,377768
