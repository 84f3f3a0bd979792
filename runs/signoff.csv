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
beguinet_eco1,bench_cut_through_cycles,36
beguinet_eco1,bench_forwarded_pct,100
beguinet_eco1,cell_area_um2,2.31241e+06
beguinet_eco1,core_area_um2,5.15785e+06
beguinet_eco1,die_area_um2,9.07214e+06
beguinet_eco1,eco_nets_rerouted,105
beguinet_eco1,energy_per_frame_nj,120.605
beguinet_eco1,excepted_endpoints,29277
beguinet_eco1,exceptions,15
beguinet_eco1,hold_slack_ns,0.086326
beguinet_eco1,max_delays_ns,16.667
beguinet_eco1,period_ns,6.667
beguinet_eco1,power_mw,52.6253
beguinet_eco1,setup_slack_ns,0.179755
beguinet_eco1,synth_cells,81315
beguinet_eco1,timed_endpoints,165919
beguinet_eco1,wire_length_um,8.46396e+06
beguinet_eco2,bench_cut_through_cycles,36
beguinet_eco2,bench_forwarded_pct,100
beguinet_eco2,cell_area_um2,2.3137e+06
beguinet_eco2,core_area_um2,5.15785e+06
beguinet_eco2,die_area_um2,9.07214e+06
beguinet_eco2,eco_nets_rerouted,193
beguinet_eco2,energy_per_frame_nj,120.718
beguinet_eco2,excepted_endpoints,29309
beguinet_eco2,exceptions,15
beguinet_eco2,hold_slack_ns,0.085651
beguinet_eco2,max_delays_ns,16.667
beguinet_eco2,period_ns,6.667
beguinet_eco2,power_mw,52.6743
beguinet_eco2,setup_slack_ns,0.180517
beguinet_eco2,synth_cells,81464
beguinet_eco2,timed_endpoints,165955
beguinet_eco2,wire_length_um,8.48403e+06
beguinet_eco3,bench_cut_through_cycles,36
beguinet_eco3,bench_forwarded_pct,100
beguinet_eco3,cell_area_um2,2.31402e+06
beguinet_eco3,core_area_um2,5.15785e+06
beguinet_eco3,die_area_um2,9.07214e+06
beguinet_eco3,eco_nets_rerouted,115
beguinet_eco3,energy_per_frame_nj,120.732
beguinet_eco3,excepted_endpoints,29309
beguinet_eco3,exceptions,15
beguinet_eco3,hold_slack_ns,0.087009
beguinet_eco3,max_delays_ns,16.667
beguinet_eco3,period_ns,6.667
beguinet_eco3,power_mw,52.6806
beguinet_eco3,setup_slack_ns,0.180564
beguinet_eco3,synth_cells,81633
beguinet_eco3,timed_endpoints,165955
beguinet_eco3,wire_length_um,8.49811e+06
