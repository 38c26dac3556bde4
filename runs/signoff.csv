name,figure,value
sarod,bench_bunch_cycles,250
sarod,bench_loop_cycles,154.7
sarod,bench_sustained_end_ns,2.45808e+06
sarod,bench_sustained_start_ns,2.31158e+06
sarod,cell_area_um2,738259
sarod,core_area_um2,4.15145e+06
sarod,die_area_um2,7.6397e+06
sarod,excepted_endpoints,12466
sarod,exceptions,15
sarod,hold_slack_ns,0.057486
sarod,max_delays_ns,10
sarod,multicycles,1
sarod,period_ns,10
sarod,power_mw,19.5393
sarod,setup_slack_ns,1.5711
sarod,synth_cells,34765
sarod,timed_endpoints,46037
sarod,wire_length_um,2.88393e+06
sarod16,bench_bunch_cycles,186
sarod16,bench_loop_cycles,90.7
sarod16,bench_sustained_end_ns,2.40206e+06
sarod16,bench_sustained_start_ns,2.29202e+06
sarod16,cell_area_um2,1.00099e+06
sarod16,core_area_um2,4.87314e+06
sarod16,die_area_um2,8.60836e+06
sarod16,excepted_endpoints,15350
sarod16,exceptions,15
sarod16,hold_slack_ns,0.073822
sarod16,max_delays_ns,10
sarod16,multicycles,1
sarod16,period_ns,10
sarod16,power_mw,22.1307
sarod16,setup_slack_ns,0.462828
sarod16,synth_cells,47434
sarod16,timed_endpoints,57042
sarod16,wire_length_um,4.01003e+06
sarod_eco1,bench_bunch_cycles,250
sarod_eco1,bench_loop_cycles,154.7
sarod_eco1,bench_sustained_end_ns,2.45808e+06
sarod_eco1,bench_sustained_start_ns,2.31158e+06
sarod_eco1,cell_area_um2,746457
sarod_eco1,core_area_um2,4.15145e+06
sarod_eco1,die_area_um2,7.6397e+06
sarod_eco1,excepted_endpoints,12504
sarod_eco1,exceptions,15
sarod_eco1,hold_slack_ns,0.086705
sarod_eco1,max_delays_ns,10
sarod_eco1,multicycles,1
sarod_eco1,period_ns,10
sarod_eco1,power_mw,19.7246
sarod_eco1,setup_slack_ns,1.22762
sarod_eco1,synth_cells,35155
sarod_eco1,timed_endpoints,46152
sarod_eco1,wire_length_um,2.92679e+06
