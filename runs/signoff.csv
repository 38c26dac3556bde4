name,figure,value
sarod,bench_bunch_cycles,250
sarod,bench_loop_cycles,154.7
sarod,bench_sustained_end_ns,2.45808e+06
sarod,bench_sustained_start_ns,2.31158e+06
sarod,cell_area_um2,735893
sarod,core_area_um2,4.15145e+06
sarod,die_area_um2,7.6397e+06
sarod,excepted_endpoints,12796
sarod,exceptions,15
sarod,hold_slack_ns,0.100097
sarod,max_delays_ns,10
sarod,multicycles,1
sarod,period_ns,10
sarod,power_mw,19.3251
sarod,setup_slack_ns,1.31116
sarod,synth_cells,34637
sarod,timed_endpoints,46352
sarod,wire_length_um,2.85754e+06
