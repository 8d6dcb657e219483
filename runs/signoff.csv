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
ishigaki_cab_e112,bench_bist_cycles,3597
ishigaki_cab_e112,bench_lines_per_kcycle,1000
ishigaki_cab_e112,bench_power_from_ns,4504
ishigaki_cab_e112,bench_power_to_ns,6170
ishigaki_cab_e112,bench_spread_lines_per_kcycle,997
ishigaki_cab_e112,cell_area_um2,19896.2
ishigaki_cab_e112,core_area_um2,41738.8
ishigaki_cab_e112,die_area_um2,42680.8
ishigaki_cab_e112,excepted_endpoints,282
ishigaki_cab_e112,exceptions,23
ishigaki_cab_e112,hold_slack_ns,0.004205
ishigaki_cab_e112,max_delays_ns,0.833
ishigaki_cab_e112,period_ns,0.833
ishigaki_cab_e112,power_mw,161.765
ishigaki_cab_e112,setup_slack_ns,0.014014
ishigaki_cab_e112,synth_cells,106722
ishigaki_cab_e112,timed_endpoints,180708
ishigaki_cab_e112,wire_length_um,1.2211e+06
