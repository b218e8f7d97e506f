name,figure,value
mtr_peer,bench_debits_per_cycle,2
mtr_peer,bench_epoch_cycles,2398
mtr_peer,bench_flits_per_fwd_cycle,1
mtr_peer,bench_merge_cycles,2048
mtr_peer,cell_area_um2,4011.28
mtr_peer,core_area_um2,11681.6
mtr_peer,die_area_um2,12173.4
mtr_peer,excepted_endpoints,298
mtr_peer,exceptions,12
mtr_peer,hold_slack_ns,0.002064
mtr_peer,max_delays_ns,0.941
mtr_peer,multicycles,-1
mtr_peer,period_ns,0.941
mtr_peer,power_mw,17.9804
mtr_peer,setup_slack_ns,0
mtr_peer,synth_cells,20809
mtr_peer,timed_endpoints,22679
mtr_peer,wire_length_um,138464
mtr_top,bench_debits_per_cycle,2
mtr_top,bench_epoch_cycles,2398
mtr_top,bench_flits_per_fwd_cycle,1
mtr_top,bench_merge_cycles,2048
mtr_top,cell_area_um2,10859.3
mtr_top,core_area_um2,85574.6
mtr_top,die_area_um2,86897.7
mtr_top,excepted_endpoints,448
mtr_top,exceptions,17
mtr_top,hold_slack_ns,-0.003405
mtr_top,max_delays_ns,12.941
mtr_top,multicycles,-1
mtr_top,period_ns,0.941
mtr_top,power_mw,158.393
mtr_top,setup_slack_ns,-0.059732
mtr_top,synth_cells,57078
mtr_top,timed_endpoints,47364
mtr_top,wire_length_um,876142
