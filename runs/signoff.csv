name,figure,value
fec_engine,bench_cycles,30594
fec_engine,bench_engine_ops_per_kcycle,747
fec_engine,bench_mixed_stripes_per_kcycle,170
fec_engine,bench_row_units,4
fec_engine,bench_sustained_end_ns,19305
fec_engine,bench_sustained_start_ns,11245
fec_engine,cell_area_um2,6428.13
fec_engine,core_area_um2,27720.7
fec_engine,die_area_um2,28477.4
fec_engine,excepted_endpoints,0
fec_engine,exceptions,4
fec_engine,hold_slack_ns,0.00959
fec_engine,period_ns,0.709
fec_engine,power_mw,48.8798
fec_engine,setup_slack_ns,0.021071
fec_engine,sustained_ops_per_unit_kcycle,186.75
fec_engine,synth_cells,36675
fec_engine,timed_endpoints,31374
fec_engine,wire_length_um,591455
fec_top,bench_cycles,30594
fec_top,bench_engine_ops_per_kcycle,747
fec_top,bench_mixed_stripes_per_kcycle,170
fec_top,bench_row_units,4
fec_top,bench_sustained_end_ns,19305
fec_top,bench_sustained_start_ns,11245
fec_top,cell_area_um2,9665.3
fec_top,core_area_um2,69489.1
fec_top,die_area_um2,259200
fec_top,excepted_endpoints,432
fec_top,exceptions,18
fec_top,hold_slack_ns,0.007385
fec_top,max_delays_ns,15.709
fec_top,multicycles,27
fec_top,period_ns,0.709
fec_top,power_mw,335.57
fec_top,setup_slack_ns,0.012754
fec_top,sustained_ops_per_unit_kcycle,186.75
fec_top,synth_cells,44369
fec_top,timed_endpoints,82510
fec_top,wire_length_um,1.37941e+06
