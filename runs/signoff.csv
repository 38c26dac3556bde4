name,figure,value
sarod,cell_area_um2,729989
sarod,core_area_um2,4.15145e+06
sarod,die_area_um2,7.6397e+06
sarod,excepted_endpoints,12814
sarod,exceptions,14
sarod,hold_slack_ns,0.042234
sarod,max_delays_ns,10
sarod,multicycles,1
sarod,period_ns,10
sarod,setup_slack_ns,1.13635
sarod,synth_cells,34637
sarod,timed_endpoints,52426
sarod,wire_length_um,2.78186e+06
