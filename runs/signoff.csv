name,figure,value
chirk_chest-base,bench_lane_updates_per_symbol,7
chirk_chest-base,bench_update_cycles,176
chirk_chest-base,cell_area_um2,2.66324e+06
chirk_chest-base,core_area_um2,6.33548e+06
chirk_chest-base,die_area_um2,6.49468e+06
chirk_chest-base,excepted_endpoints,888
chirk_chest-base,exceptions,18
chirk_chest-base,hold_slack_ns,0.071263
chirk_chest-base,max_delays_ns,6.25
chirk_chest-base,period_ns,6.25
chirk_chest-base,power_mw,103.535
chirk_chest-base,setup_slack_ns,0.135916
chirk_chest-base,synth_cells,131177
chirk_chest-base,timed_endpoints,88209
chirk_chest-base,wire_length_um,1.04668e+07
chirk_chest-hold-base,bench_lane_updates_per_symbol,7
chirk_chest-hold-base,bench_update_cycles,176
chirk_chest-hold-base,cell_area_um2,2.59136e+06
chirk_chest-hold-base,core_area_um2,6.33548e+06
chirk_chest-hold-base,die_area_um2,6.49468e+06
chirk_chest-hold-base,excepted_endpoints,888
chirk_chest-hold-base,exceptions,16
chirk_chest-hold-base,hold_slack_ns,0.028016
chirk_chest-hold-base,max_delays_ns,6.25
chirk_chest-hold-base,period_ns,6.25
chirk_chest-hold-base,power_mw,133.539
chirk_chest-hold-base,setup_slack_ns,0.101159
chirk_chest-hold-base,synth_cells,124204
chirk_chest-hold-base,timed_endpoints,85751
chirk_chest-hold-base,wire_length_um,9.81899e+06
chirk_chest-hold-strip,bench_lane_updates_per_symbol,7
chirk_chest-hold-strip,bench_update_cycles,176
chirk_chest-hold-strip,cell_area_um2,2.5926e+06
chirk_chest-hold-strip,core_area_um2,5.88777e+06
chirk_chest-hold-strip,die_area_um2,6.04005e+06
chirk_chest-hold-strip,excepted_endpoints,888
chirk_chest-hold-strip,exceptions,16
chirk_chest-hold-strip,hold_slack_ns,0.062117
chirk_chest-hold-strip,max_delays_ns,6.25
chirk_chest-hold-strip,period_ns,6.25
chirk_chest-hold-strip,power_mw,136.713
chirk_chest-hold-strip,setup_slack_ns,0.113307
chirk_chest-hold-strip,synth_cells,124204
chirk_chest-hold-strip,timed_endpoints,85751
chirk_chest-hold-strip,wire_length_um,1.09373e+07
chirk_chest-strip,bench_lane_updates_per_symbol,7
chirk_chest-strip,bench_update_cycles,176
chirk_chest-strip,cell_area_um2,2.6698e+06
chirk_chest-strip,core_area_um2,5.88777e+06
chirk_chest-strip,die_area_um2,6.04005e+06
chirk_chest-strip,excepted_endpoints,888
chirk_chest-strip,exceptions,18
chirk_chest-strip,hold_slack_ns,0.077456
chirk_chest-strip,max_delays_ns,6.25
chirk_chest-strip,period_ns,6.25
chirk_chest-strip,power_mw,103.833
chirk_chest-strip,setup_slack_ns,0.099273
chirk_chest-strip,synth_cells,131177
chirk_chest-strip,timed_endpoints,88191
chirk_chest-strip,wire_length_um,1.04802e+07
