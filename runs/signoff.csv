name,figure,value
dpd_adapter,adapt_cycles_over_model,0
dpd_adapter,bench_adapt_cycles,35817
dpd_adapter,bench_model_cycles,35817
dpd_adapter,cell_area_um2,15326.1
dpd_adapter,core_area_um2,49087.2
dpd_adapter,die_area_um2,51459.7
dpd_adapter,excepted_endpoints,308
dpd_adapter,exceptions,17
dpd_adapter,hold_slack_ns,0.006003
dpd_adapter,max_delays_ns,12.9387
dpd_adapter,period_ns,0.904224
dpd_adapter,power_mw,107.095
dpd_adapter,setup_slack_ns,0.01302
dpd_adapter,synth_cells,99652
dpd_adapter,timed_endpoints,41838
dpd_adapter,wire_length_um,624896
