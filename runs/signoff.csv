name,figure,value
beguinet,bench_cut_through_cycles,36
beguinet,bench_forwarded_pct,100
beguinet,cell_area_um2,2.34769e+06
beguinet,core_area_um2,5.2797e+06
beguinet,die_area_um2,9.23187e+06
beguinet,excepted_endpoints,29981
beguinet,exceptions,15
beguinet,hold_slack_ns,0.106582
beguinet,max_delays_ns,16.667
beguinet,period_ns,6.667
beguinet,power_mw,76.226
beguinet,setup_slack_ns,0.051593
beguinet,synth_cells,87058
beguinet,timed_endpoints,168363
beguinet,wire_length_um,8.45166e+06
