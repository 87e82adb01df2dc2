name,figure,value
dpd_adapter,adapt_cycles_over_model,0
dpd_adapter,bench_adapt_cycles,35817
dpd_adapter,bench_cap_reopen_cycles,16
dpd_adapter,bench_capture_delay_cycles,14
dpd_adapter,bench_model_cycles,35817
dpd_adapter,cell_area_um2,15359.7
dpd_adapter,core_area_um2,49087.2
dpd_adapter,die_area_um2,51459.7
dpd_adapter,excepted_endpoints,308
dpd_adapter,exceptions,17
dpd_adapter,hold_slack_ns,0.0056
dpd_adapter,max_delays_ns,12.9387
dpd_adapter,period_ns,0.904224
dpd_adapter,power_mw,107.177
dpd_adapter,setup_slack_ns,0.01326
dpd_adapter,synth_cells,99591
dpd_adapter,timed_endpoints,41842
dpd_adapter,wire_length_um,628140
