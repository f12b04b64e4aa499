name,figure,value
vpu_slice,bench_block_cycles,263
vpu_slice,bench_cycles,6105
vpu_slice,cell_area_um2,343863
vpu_slice,core_area_um2,1.12427e+06
vpu_slice,die_area_um2,1.15709e+06
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,2
vpu_slice,hold_slack_ns,0.069735
vpu_slice,period_ns,7.142
vpu_slice,power_mw,43.1126
vpu_slice,setup_slack_ns,0.806229
vpu_slice,synth_cells,17730
vpu_slice,timed_endpoints,9530
vpu_slice,wire_length_um,1.0219e+06
vpu_slice_160,bench_block_cycles,263
vpu_slice_160,bench_cycles,6105
vpu_slice_160,cell_area_um2,348472
vpu_slice_160,core_area_um2,1.12427e+06
vpu_slice_160,die_area_um2,1.15709e+06
vpu_slice_160,excepted_endpoints,0
vpu_slice_160,exceptions,2
vpu_slice_160,hold_slack_ns,0.083736
vpu_slice_160,period_ns,6.25
vpu_slice_160,power_mw,49.3624
vpu_slice_160,setup_slack_ns,0.362028
vpu_slice_160,synth_cells,17730
vpu_slice_160,timed_endpoints,9530
vpu_slice_160,wire_length_um,1.02816e+06
vpu_slice_compact,bench_block_cycles,263
vpu_slice_compact,bench_cycles,6105
vpu_slice_compact,cell_area_um2,341363
vpu_slice_compact,core_area_um2,895860
vpu_slice_compact,die_area_um2,924367
vpu_slice_compact,excepted_endpoints,0
vpu_slice_compact,exceptions,2
vpu_slice_compact,hold_slack_ns,0.096349
vpu_slice_compact,period_ns,7.142
vpu_slice_compact,power_mw,42.4746
vpu_slice_compact,setup_slack_ns,0.857407
vpu_slice_compact,synth_cells,17730
vpu_slice_compact,timed_endpoints,9530
vpu_slice_compact,wire_length_um,943430
vpu_slice_eco,bench_block_cycles,263
vpu_slice_eco,bench_cycles,6105
vpu_slice_eco,cell_area_um2,328782
vpu_slice_eco,core_area_um2,1.12427e+06
vpu_slice_eco,die_area_um2,1.15709e+06
vpu_slice_eco,excepted_endpoints,0
vpu_slice_eco,exceptions,2
vpu_slice_eco,hold_slack_ns,0.037388
vpu_slice_eco,period_ns,7.142
vpu_slice_eco,power_mw,42.9019
vpu_slice_eco,setup_slack_ns,0.531949
vpu_slice_eco,synth_cells,17730
vpu_slice_eco,timed_endpoints,9530
vpu_slice_eco,wire_length_um,1.0334e+06
vpu_slice_spare,bench_block_cycles,263
vpu_slice_spare,bench_cycles,6105
vpu_slice_spare,cell_area_um2,348443
vpu_slice_spare,core_area_um2,895860
vpu_slice_spare,die_area_um2,924367
vpu_slice_spare,excepted_endpoints,0
vpu_slice_spare,exceptions,2
vpu_slice_spare,hold_slack_ns,0.095337
vpu_slice_spare,period_ns,7.142
vpu_slice_spare,power_mw,42.8824
vpu_slice_spare,setup_slack_ns,0.811229
vpu_slice_spare,synth_cells,17730
vpu_slice_spare,timed_endpoints,9604
vpu_slice_spare,wire_length_um,946716
vpu_top,bench_block_cycles,263
vpu_top,bench_cycles,6105
vpu_top,cell_area_um2,382347
vpu_top,core_area_um2,5.14583e+06
vpu_top,die_area_um2,5.66242e+06
vpu_top,excepted_endpoints,8
vpu_top,exceptions,8
vpu_top,hold_slack_ns,0.101974
vpu_top,max_delays_ns,7.142
vpu_top,period_ns,7.142
vpu_top,power_mw,206.079
vpu_top,setup_slack_ns,0.925387
vpu_top,synth_cells,9819
vpu_top,timed_endpoints,18972
vpu_top,wire_length_um,1.28663e+06
vpu_top_160,bench_block_cycles,263
vpu_top_160,bench_cycles,6105
vpu_top_160,cell_area_um2,378674
vpu_top_160,core_area_um2,5.14583e+06
vpu_top_160,die_area_um2,5.66242e+06
vpu_top_160,excepted_endpoints,8
vpu_top_160,exceptions,8
vpu_top_160,hold_slack_ns,0.102384
vpu_top_160,max_delays_ns,6.25
vpu_top_160,period_ns,6.25
vpu_top_160,power_mw,235.863
vpu_top_160,setup_slack_ns,0.25274
vpu_top_160,synth_cells,9819
vpu_top_160,timed_endpoints,18972
vpu_top_160,wire_length_um,1.3302e+06
vpu_top_160_inject,bench_block_cycles,263
vpu_top_160_inject,bench_cycles,6105
vpu_top_160_inject,cell_area_um2,379857
vpu_top_160_inject,core_area_um2,5.14583e+06
vpu_top_160_inject,die_area_um2,5.66242e+06
vpu_top_160_inject,excepted_endpoints,8
vpu_top_160_inject,exceptions,8
vpu_top_160_inject,hold_slack_ns,0.102383
vpu_top_160_inject,max_delays_ns,6.25
vpu_top_160_inject,period_ns,6.25
vpu_top_160_inject,power_mw,235.964
vpu_top_160_inject,setup_slack_ns,0.252241
vpu_top_160_inject,synth_cells,10161
vpu_top_160_inject,timed_endpoints,19008
vpu_top_160_inject,wire_length_um,1.33875e+06
vpu_top_160_mended,bench_block_cycles,263
vpu_top_160_mended,bench_cycles,6105
vpu_top_160_mended,cell_area_um2,381385
vpu_top_160_mended,core_area_um2,5.14583e+06
vpu_top_160_mended,die_area_um2,5.66242e+06
vpu_top_160_mended,excepted_endpoints,8
vpu_top_160_mended,exceptions,8
vpu_top_160_mended,hold_slack_ns,0.090108
vpu_top_160_mended,max_delays_ns,6.25
vpu_top_160_mended,period_ns,6.25
vpu_top_160_mended,power_mw,236.176
vpu_top_160_mended,setup_slack_ns,0.16786
vpu_top_160_mended,synth_cells,9846
vpu_top_160_mended,timed_endpoints,19012
vpu_top_160_mended,wire_length_um,1.33336e+06
vpu_top_compact,bench_block_cycles,263
vpu_top_compact,bench_cycles,6105
vpu_top_compact,cell_area_um2,378776
vpu_top_compact,core_area_um2,4.30517e+06
vpu_top_compact,die_area_um2,4.72687e+06
vpu_top_compact,excepted_endpoints,8
vpu_top_compact,exceptions,8
vpu_top_compact,hold_slack_ns,0.095322
vpu_top_compact,max_delays_ns,7.142
vpu_top_compact,period_ns,7.142
vpu_top_compact,power_mw,203.361
vpu_top_compact,setup_slack_ns,1.13184
vpu_top_compact,synth_cells,10161
vpu_top_compact,timed_endpoints,19008
vpu_top_compact,wire_length_um,1.27569e+06
vpu_top_eco,bench_block_cycles,263
vpu_top_eco,bench_cycles,6105
vpu_top_eco,cell_area_um2,378656
vpu_top_eco,core_area_um2,5.14583e+06
vpu_top_eco,die_area_um2,5.66242e+06
vpu_top_eco,excepted_endpoints,8
vpu_top_eco,exceptions,8
vpu_top_eco,hold_slack_ns,0.06947
vpu_top_eco,max_delays_ns,7.142
vpu_top_eco,period_ns,7.142
vpu_top_eco,power_mw,205.274
vpu_top_eco,setup_slack_ns,0.537822
vpu_top_eco,synth_cells,9819
vpu_top_eco,timed_endpoints,18972
vpu_top_eco,wire_length_um,1.31909e+06
vpu_top_eco2,bench_block_cycles,263
vpu_top_eco2,bench_cycles,6105
vpu_top_eco2,cell_area_um2,372446
vpu_top_eco2,core_area_um2,5.14583e+06
vpu_top_eco2,die_area_um2,5.66242e+06
vpu_top_eco2,excepted_endpoints,8
vpu_top_eco2,exceptions,8
vpu_top_eco2,hold_slack_ns,0.069189
vpu_top_eco2,max_delays_ns,7.142
vpu_top_eco2,period_ns,7.142
vpu_top_eco2,power_mw,205.255
vpu_top_eco2,setup_slack_ns,0.538489
vpu_top_eco2,synth_cells,9819
vpu_top_eco2,timed_endpoints,18972
vpu_top_eco2,wire_length_um,1.31255e+06
vpu_top_inject,bench_block_cycles,263
vpu_top_inject,bench_cycles,6105
vpu_top_inject,cell_area_um2,373605
vpu_top_inject,core_area_um2,5.14583e+06
vpu_top_inject,die_area_um2,5.66242e+06
vpu_top_inject,excepted_endpoints,8
vpu_top_inject,exceptions,8
vpu_top_inject,hold_slack_ns,0.069492
vpu_top_inject,max_delays_ns,7.142
vpu_top_inject,period_ns,7.142
vpu_top_inject,power_mw,205.343
vpu_top_inject,setup_slack_ns,0.538035
vpu_top_inject,synth_cells,10161
vpu_top_inject,timed_endpoints,19008
vpu_top_inject,wire_length_um,1.32098e+06
vpu_top_metal,bench_block_cycles,263
vpu_top_metal,bench_cycles,6105
vpu_top_metal,cell_area_um2,385643
vpu_top_metal,core_area_um2,4.30517e+06
vpu_top_metal,die_area_um2,4.72687e+06
vpu_top_metal,excepted_endpoints,8
vpu_top_metal,exceptions,8
vpu_top_metal,hold_slack_ns,0.080405
vpu_top_metal,max_delays_ns,7.142
vpu_top_metal,period_ns,7.142
vpu_top_metal,power_mw,205.367
vpu_top_metal,setup_slack_ns,1.09621
vpu_top_metal,synth_cells,9773
vpu_top_metal,timed_endpoints,19056
vpu_top_metal,wire_length_um,1.26276e+06
vpu_top_spare,bench_block_cycles,263
vpu_top_spare,bench_cycles,6105
vpu_top_spare,cell_area_um2,385643
vpu_top_spare,core_area_um2,4.30517e+06
vpu_top_spare,die_area_um2,4.72687e+06
vpu_top_spare,excepted_endpoints,8
vpu_top_spare,exceptions,8
vpu_top_spare,hold_slack_ns,0.080405
vpu_top_spare,max_delays_ns,7.142
vpu_top_spare,period_ns,7.142
vpu_top_spare,power_mw,205.367
vpu_top_spare,setup_slack_ns,1.09621
vpu_top_spare,synth_cells,10161
vpu_top_spare,timed_endpoints,19056
vpu_top_spare,wire_length_um,1.2626e+06
vpu_top_spare2,bench_block_cycles,263
vpu_top_spare2,bench_cycles,6105
vpu_top_spare2,cell_area_um2,381392
vpu_top_spare2,core_area_um2,4.30517e+06
vpu_top_spare2,die_area_um2,4.72687e+06
vpu_top_spare2,excepted_endpoints,8
vpu_top_spare2,exceptions,8
vpu_top_spare2,hold_slack_ns,0.090027
vpu_top_spare2,max_delays_ns,7.142
vpu_top_spare2,period_ns,7.142
vpu_top_spare2,power_mw,205.383
vpu_top_spare2,setup_slack_ns,0.567871
vpu_top_spare2,synth_cells,9846
vpu_top_spare2,timed_endpoints,19060
vpu_top_spare2,wire_length_um,1.2771e+06
