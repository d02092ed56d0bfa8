name,figure,value
chirk_chest-base,bench_lane_updates_per_symbol,7
chirk_chest-base,bench_update_cycles,176
chirk_chest-base,cell_area_um2,2.5797e+06
chirk_chest-base,core_area_um2,6.35995e+06
chirk_chest-base,die_area_um2,6.51907e+06
chirk_chest-base,excepted_endpoints,870
chirk_chest-base,exceptions,16
chirk_chest-base,hold_slack_ns,0.054021
chirk_chest-base,max_delays_ns,6.25
chirk_chest-base,period_ns,6.25
chirk_chest-base,power_mw,132.008
chirk_chest-base,setup_slack_ns,-0.155621
chirk_chest-base,synth_cells,124163
chirk_chest-base,timed_endpoints,85668
chirk_chest-base,wire_length_um,9.60123e+06
