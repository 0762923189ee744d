name,figure,value
pucch_rx,bench_alloc_cycles,23447
pucch_rx,cell_area_um2,15381
pucch_rx,core_area_um2,45542.1
pucch_rx,die_area_um2,46469.4
pucch_rx,excepted_endpoints,266
pucch_rx,exceptions,15
pucch_rx,hold_slack_ns,0.009098
pucch_rx,max_delays_ns,0.888
pucch_rx,period_ns,0.888
pucch_rx,power_mw,68.8695
pucch_rx,setup_slack_ns,0.008697
pucch_rx,synth_cells,110128
pucch_rx,timed_endpoints,43685
pucch_rx,wire_length_um,579118
