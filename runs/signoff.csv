name,figure,value
ishigaki_cab,cell_area_um2,19399.4
ishigaki_cab,core_area_um2,41738.8
ishigaki_cab,die_area_um2,42680.8
ishigaki_cab,hold_slack_ns,0.000951
ishigaki_cab,period_ns,0.833
ishigaki_cab,power_mw,282.151
ishigaki_cab,setup_slack_ns,0.002696
ishigaki_cab,synth_cells,107431
