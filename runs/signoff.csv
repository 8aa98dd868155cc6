name,figure,value
pdcch_tx,bench_dci_interval_cycles,96
pdcch_tx,bench_slot_cycles,3301
pdcch_tx,cell_area_um2,8235.95
pdcch_tx,core_area_um2,21816.8
pdcch_tx,die_area_um2,23149.5
pdcch_tx,excepted_endpoints,7152
pdcch_tx,exceptions,52
pdcch_tx,hold_slack_ns,0.00986
pdcch_tx,max_delays_ns,12.943
pdcch_tx,period_ns,0.909
pdcch_tx,power_mw,41.8083
pdcch_tx,setup_slack_ns,0.091666
pdcch_tx,synth_cells,49302
pdcch_tx,timed_endpoints,101305
pdcch_tx,wire_length_um,331217
pdcch_tx_idle,bench_dci_interval_cycles,96
pdcch_tx_idle,bench_slot_cycles,3301
pdcch_tx_idle,cell_area_um2,8235.95
pdcch_tx_idle,core_area_um2,21816.8
pdcch_tx_idle,die_area_um2,23149.5
pdcch_tx_idle,excepted_endpoints,7152
pdcch_tx_idle,exceptions,52
pdcch_tx_idle,hold_slack_ns,0.00986
pdcch_tx_idle,max_delays_ns,12.943
pdcch_tx_idle,period_ns,0.909
pdcch_tx_idle,power_mw,41.8087
pdcch_tx_idle,setup_slack_ns,0.091667
pdcch_tx_idle,synth_cells,49512
pdcch_tx_idle,timed_endpoints,101305
pdcch_tx_idle,wire_length_um,331495
