name,figure,value
estampie,bench_fill_rate_msps,48032
estampie,bench_opaque_from_ns,210
estampie,bench_resolve_to_ns,2677
estampie,bench_shadow_from_ns,423
estampie,bench_shadow_to_ns,2470
estampie,cell_area_um2,6971.4
estampie,core_area_um2,96153.6
estampie,die_area_um2,101539
estampie,excepted_endpoints,2590
estampie,exceptions,17
estampie,hold_slack_ns,0.010401
estampie,max_delays_ns,1
estampie,multicycles,3
estampie,period_ns,0.666
estampie,power_mw,538.96
estampie,setup_slack_ns,0.00883
estampie,synth_cells,20216
estampie,timed_endpoints,66339
estampie,wire_length_um,726606
lane,bench_fill_rate_msps,48032
lane,bench_opaque_from_ns,210
lane,bench_resolve_to_ns,2677
lane,bench_shadow_from_ns,423
lane,bench_shadow_to_ns,2470
lane,cell_area_um2,5183.25
lane,core_area_um2,7861.77
lane,die_area_um2,8257.41
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.008824
lane,period_ns,0.666
lane,power_mw,34.9775
lane,setup_slack_ns,0.015816
lane,synth_cells,24246
lane,timed_endpoints,42530
lane,wire_length_um,146115
