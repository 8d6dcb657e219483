name,figure,value
ishigaki_cab,bench_bist_cycles,3597
ishigaki_cab,bench_lines_per_kcycle,437
ishigaki_cab,bench_power_from_ns,4582
ishigaki_cab,bench_power_to_ns,6248
ishigaki_cab,bench_spread_lines_per_kcycle,681
ishigaki_cab,cell_area_um2,13883.7
ishigaki_cab,core_area_um2,33312.4
ishigaki_cab,die_area_um2,34154.5
ishigaki_cab,excepted_endpoints,282
ishigaki_cab,exceptions,23
ishigaki_cab,hold_slack_ns,0.00522
ishigaki_cab,max_delays_ns,0.833
ishigaki_cab,period_ns,0.833
ishigaki_cab,power_mw,126.518
ishigaki_cab,setup_slack_ns,0.010154
ishigaki_cab,synth_cells,74305
ishigaki_cab,timed_endpoints,137493
ishigaki_cab,wire_length_um,767694
