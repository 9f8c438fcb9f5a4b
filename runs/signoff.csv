name,figure,value
dulcimer_sic,bench_cancel_cycles,4084
dulcimer_sic,bench_cancel_redetect_cycles,36971
dulcimer_sic,bench_detect_cycles,32791
dulcimer_sic,cell_area_um2,15188.8
dulcimer_sic,core_area_um2,47794.4
dulcimer_sic,die_area_um2,48769.8
dulcimer_sic,excepted_endpoints,3484
dulcimer_sic,exceptions,8
dulcimer_sic,hold_slack_ns,0.00988
dulcimer_sic,max_delays_ns,1
dulcimer_sic,period_ns,1
dulcimer_sic,power_mw,95.0671
dulcimer_sic,setup_slack_ns,0.024771
dulcimer_sic,standard_cell_power_mw,40.4968
dulcimer_sic,synth_cells,104024
dulcimer_sic,timed_endpoints,59250
dulcimer_sic,wire_length_um,586759
dulcimer_sic_eco-r16e2,bench_cancel_cycles,4084
dulcimer_sic_eco-r16e2,bench_cancel_redetect_cycles,36875
dulcimer_sic_eco-r16e2,bench_detect_cycles,32791
dulcimer_sic_eco-r16e2,cell_area_um2,15094
dulcimer_sic_eco-r16e2,core_area_um2,47794.4
dulcimer_sic_eco-r16e2,die_area_um2,48769.8
dulcimer_sic_eco-r16e2,excepted_endpoints,3484
dulcimer_sic_eco-r16e2,exceptions,8
dulcimer_sic_eco-r16e2,hold_slack_ns,0.008763
dulcimer_sic_eco-r16e2,max_delays_ns,1
dulcimer_sic_eco-r16e2,nets_rerouted_less_listed,0
dulcimer_sic_eco-r16e2,period_ns,1
dulcimer_sic_eco-r16e2,power_mw,94.8723
dulcimer_sic_eco-r16e2,setup_slack_ns,0.016725
dulcimer_sic_eco-r16e2,slack_gain_ns,0.004266
dulcimer_sic_eco-r16e2,standard_cell_power_mw,40.3018
dulcimer_sic_eco-r16e2,synth_cells,104362
dulcimer_sic_eco-r16e2,timed_endpoints,59250
dulcimer_sic_eco-r16e2,wire_length_um,588595
dulcimer_sic_eco-r21e1,bench_cancel_cycles,4084
dulcimer_sic_eco-r21e1,bench_cancel_redetect_cycles,36971
dulcimer_sic_eco-r21e1,bench_detect_cycles,32791
dulcimer_sic_eco-r21e1,cell_area_um2,15003.3
dulcimer_sic_eco-r21e1,core_area_um2,47794.4
dulcimer_sic_eco-r21e1,die_area_um2,48769.8
dulcimer_sic_eco-r21e1,excepted_endpoints,3484
dulcimer_sic_eco-r21e1,exceptions,8
dulcimer_sic_eco-r21e1,hold_slack_ns,0.007588
dulcimer_sic_eco-r21e1,max_delays_ns,1
dulcimer_sic_eco-r21e1,nets_rerouted_less_listed,0
dulcimer_sic_eco-r21e1,period_ns,1
dulcimer_sic_eco-r21e1,power_mw,94.8313
dulcimer_sic_eco-r21e1,setup_slack_ns,0.002626
dulcimer_sic_eco-r21e1,standard_cell_power_mw,40.261
dulcimer_sic_eco-r21e1,synth_cells,104024
dulcimer_sic_eco-r21e1,timed_endpoints,59250
dulcimer_sic_eco-r21e1,wire_length_um,580443
