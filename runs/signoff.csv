name,figure,value
lane,bench_fill_rate_msps,48032
lane,bench_opaque_from_ns,210
lane,bench_resolve_to_ns,2677
lane,bench_shadow_from_ns,423
lane,bench_shadow_to_ns,2470
lane,cell_area_um2,5572.16
lane,core_area_um2,7861.77
lane,die_area_um2,8257.41
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.008319
lane,period_ns,0.666
lane,power_mw,35.7604
lane,setup_slack_ns,0.020054
lane,synth_cells,24246
lane,timed_endpoints,42530
lane,wire_length_um,138848
