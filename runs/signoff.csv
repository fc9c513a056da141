name,figure,value
kudu_dde,bench_buffer_read_cycles,6
kudu_dde,bench_chunk_interval_cycles,64
kudu_dde,bench_chunk_interval_disabled_cycles,64
kudu_dde,bench_probe_cycles,6
kudu_dde,cell_area_um2,19870.5
kudu_dde,core_area_um2,114530
kudu_dde,die_area_um2,117650
kudu_dde,excepted_endpoints,912
kudu_dde,exceptions,15
kudu_dde,hold_slack_ns,0.006919
kudu_dde,max_delays_ns,10.6666
kudu_dde,period_ns,0.6666
kudu_dde,power_mw,387.087
kudu_dde,setup_slack_ns,0.0274
kudu_dde,synth_cells,85239
kudu_dde,timed_endpoints,157089
kudu_dde,wire_length_um,1.47044e+06
kudu_dde_eco,bench_buffer_read_cycles,6
kudu_dde_eco,bench_chunk_interval_cycles,64
kudu_dde_eco,bench_chunk_interval_disabled_cycles,64
kudu_dde_eco,bench_probe_cycles,6
kudu_dde_eco,cell_area_um2,19985.1
kudu_dde_eco,core_area_um2,114530
kudu_dde_eco,die_area_um2,117650
kudu_dde_eco,excepted_endpoints,912
kudu_dde_eco,exceptions,19
kudu_dde_eco,hold_slack_ns,0.00593
kudu_dde_eco,max_delays_ns,10.6666
kudu_dde_eco,period_ns,0.6666
kudu_dde_eco,power_mw,388.906
kudu_dde_eco,setup_slack_ns,0.023256
kudu_dde_eco,synth_cells,85501
kudu_dde_eco,timed_endpoints,157221
kudu_dde_eco,wire_length_um,1.49798e+06
