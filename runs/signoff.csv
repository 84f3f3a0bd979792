name,figure,value
beguinet,bench_cut_through_cycles,36
beguinet,bench_forwarded_pct,100
beguinet,cell_area_um2,2.31208e+06
beguinet,core_area_um2,5.15785e+06
beguinet,die_area_um2,9.07214e+06
beguinet,energy_per_frame_nj,120.581
beguinet,excepted_endpoints,29265
beguinet,exceptions,15
beguinet,hold_slack_ns,0.086281
beguinet,max_delays_ns,16.667
beguinet,period_ns,6.667
beguinet,power_mw,52.6148
beguinet,setup_slack_ns,0.388238
beguinet,synth_cells,81817
beguinet,timed_endpoints,165901
beguinet,wire_length_um,8.44971e+06
