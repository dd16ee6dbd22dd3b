name,figure,value
ssw_core,bench_circuit_latency_cycles,8
ssw_core,bench_egress_beats_per_cycle,16
ssw_core,cell_area_um2,8868.97
ssw_core,core_area_um2,13157.4
ssw_core,die_area_um2,13839
ssw_core,excepted_endpoints,68
ssw_core,exceptions,9
ssw_core,hold_slack_ns,0.000445
ssw_core,max_delays_ns,5.8333
ssw_core,period_ns,0.8333
ssw_core,power_mw,16.5448
ssw_core,setup_slack_ns,0.012055
ssw_core,synth_cells,43603
ssw_core,timed_endpoints,48272
ssw_core,wire_length_um,645520
ssw_slice,bench_circuit_latency_cycles,8
ssw_slice,bench_egress_beats_per_cycle,16
ssw_slice,cell_area_um2,3236.32
ssw_slice,core_area_um2,6334.34
ssw_slice,die_area_um2,6683.21
ssw_slice,excepted_endpoints,112
ssw_slice,exceptions,9
ssw_slice,hold_slack_ns,0.011609
ssw_slice,max_delays_ns,5.8333
ssw_slice,period_ns,0.8333
ssw_slice,power_mw,36.1655
ssw_slice,setup_slack_ns,0.016408
ssw_slice,synth_cells,15650
ssw_slice,timed_endpoints,20556
ssw_slice,wire_length_um,129775
ssw_top,bench_circuit_latency_cycles,8
ssw_top,bench_egress_beats_per_cycle,16
ssw_top,cell_area_um2,2873.44
ssw_top,core_area_um2,53014.2
ssw_top,die_area_um2,54430.2
ssw_top,excepted_endpoints,272
ssw_top,exceptions,14
ssw_top,hold_slack_ns,0.006167
ssw_top,max_delays_ns,5.8333
ssw_top,period_ns,0.8333
ssw_top,power_mw,165.963
ssw_top,setup_slack_ns,0.02772
ssw_top,synth_cells,10988
ssw_top,timed_endpoints,21124
ssw_top,wire_length_um,108766
