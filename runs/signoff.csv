name,figure,value
pdcch_tx,bench_dci_interval_cycles,96
pdcch_tx,bench_slot_cycles,3301
pdcch_tx,cell_area_um2,8158.46
pdcch_tx,core_area_um2,21816.8
pdcch_tx,die_area_um2,23149.5
pdcch_tx,excepted_endpoints,3582
pdcch_tx,exceptions,28
pdcch_tx,hold_slack_ns,0.009789
pdcch_tx,max_delays_ns,12.943
pdcch_tx,period_ns,0.909
pdcch_tx,power_mw,41.5211
pdcch_tx,setup_slack_ns,0.125016
pdcch_tx,synth_cells,49302
pdcch_tx,timed_endpoints,50527
pdcch_tx,wire_length_um,327604
pdcch_tx_eco,bench_dci_interval_cycles,96
pdcch_tx_eco,bench_slot_cycles,3301
pdcch_tx_eco,cell_area_um2,8158.81
pdcch_tx_eco,core_area_um2,21816.8
pdcch_tx_eco,die_area_um2,23149.5
pdcch_tx_eco,excepted_endpoints,7152
pdcch_tx_eco,exceptions,52
pdcch_tx_eco,hold_slack_ns,0.009789
pdcch_tx_eco,max_delays_ns,12.943
pdcch_tx_eco,period_ns,0.909
pdcch_tx_eco,power_mw,41.5212
pdcch_tx_eco,setup_slack_ns,0.125016
pdcch_tx_eco,synth_cells,49302
pdcch_tx_eco,timed_endpoints,101045
pdcch_tx_eco,wire_length_um,327611
