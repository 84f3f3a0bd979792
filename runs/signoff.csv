name,figure,value
beguinet,cell_area_um2,2.41097e+06
beguinet,core_area_um2,5.2797e+06
beguinet,die_area_um2,9.23187e+06
beguinet,hold_slack_ns,0.084949
beguinet,period_ns,6.667
beguinet,setup_slack_ns,0.119358
beguinet,synth_cells,87058
