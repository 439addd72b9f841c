name,figure,value
plaice_ie,bench_sweep_cycles,19144
plaice_ie,cell_area_um2,9553.24
plaice_ie,core_area_um2,27500.7
plaice_ie,die_area_um2,28952.1
plaice_ie,excepted_endpoints,272
plaice_ie,exceptions,9
plaice_ie,hold_slack_ns,0.006034
plaice_ie,max_delays_ns,4.94118
plaice_ie,period_ns,0.941176
plaice_ie,power_mw,77.07
plaice_ie,setup_slack_ns,0.026758
plaice_ie,synth_cells,65019
plaice_ie,timed_endpoints,42578
plaice_ie,wire_length_um,378379
plaice_ie_eco,bench_sweep_cycles,19144
plaice_ie_eco,cell_area_um2,9553.24
plaice_ie_eco,core_area_um2,27500.7
plaice_ie_eco,die_area_um2,28952.1
plaice_ie_eco,excepted_endpoints,31166
plaice_ie_eco,exceptions,10
plaice_ie_eco,hold_slack_ns,0.00539
plaice_ie_eco,max_delays_ns,9.94118
plaice_ie_eco,period_ns,0.941176
plaice_ie_eco,power_mw,77.0739
plaice_ie_eco,setup_slack_ns,0.026275
plaice_ie_eco,synth_cells,64161
plaice_ie_eco,timed_endpoints,52880
plaice_ie_eco,wire_length_um,382172
