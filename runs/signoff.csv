name,figure,value
str_partition,bench_cycles_per_symbol,2.0006
str_partition,cell_area_um2,535841
str_partition,core_area_um2,1.36386e+06
str_partition,die_area_um2,1.42099e+06
str_partition,excepted_endpoints,7682
str_partition,exceptions,6
str_partition,hold_slack_ns,0.119865
str_partition,max_delays_ns,16
str_partition,period_ns,8.68
str_partition,power_mw,22.897
str_partition,setup_slack_ns,0.25581
str_partition,synth_cells,28651
str_partition,timed_endpoints,24176
str_partition,wire_length_um,1.68677e+06
str_partition_eco,bench_cycles_per_symbol,2.0003
str_partition_eco,cell_area_um2,532080
str_partition_eco,core_area_um2,1.36386e+06
str_partition_eco,die_area_um2,1.42099e+06
str_partition_eco,excepted_endpoints,7802
str_partition_eco,exceptions,6
str_partition_eco,hold_slack_ns,0.114622
str_partition_eco,max_delays_ns,16
str_partition_eco,period_ns,8.68
str_partition_eco,power_mw,22.9222
str_partition_eco,setup_slack_ns,0.404341
str_partition_eco,synth_cells,28419
str_partition_eco,timed_endpoints,24281
str_partition_eco,wire_length_um,1.85416e+06
str_partition_g128,bench_cycles_per_symbol,2.0003
str_partition_g128,cell_area_um2,530293
str_partition_g128,core_area_um2,1.36386e+06
str_partition_g128,die_area_um2,1.42099e+06
str_partition_g128,excepted_endpoints,7798
str_partition_g128,exceptions,6
str_partition_g128,hold_slack_ns,0.071558
str_partition_g128,max_delays_ns,16
str_partition_g128,period_ns,7.8125
str_partition_g128,power_mw,25.2409
str_partition_g128,setup_slack_ns,0.208702
str_partition_g128,synth_cells,27787
str_partition_g128,timed_endpoints,24279
str_partition_g128,wire_length_um,1.69927e+06
str_partition_metal,bench_cycles_per_symbol,2.0003
str_partition_metal,cell_area_um2,532080
str_partition_metal,core_area_um2,1.36386e+06
str_partition_metal,die_area_um2,1.42099e+06
str_partition_metal,excepted_endpoints,7802
str_partition_metal,exceptions,6
str_partition_metal,hold_slack_ns,0.07381
str_partition_metal,max_delays_ns,16
str_partition_metal,period_ns,8.68
str_partition_metal,power_mw,22.9507
str_partition_metal,setup_slack_ns,-0.065294
str_partition_metal,synth_cells,28434
str_partition_metal,timed_endpoints,24281
str_partition_metal,wire_length_um,1.86932e+06
str_partition_release,bench_cycles_per_symbol,2.0003
str_partition_release,cell_area_um2,532608
str_partition_release,core_area_um2,1.36386e+06
str_partition_release,die_area_um2,1.42099e+06
str_partition_release,excepted_endpoints,7802
str_partition_release,exceptions,6
str_partition_release,hold_slack_ns,0.114622
str_partition_release,max_delays_ns,16
str_partition_release,period_ns,8.68
str_partition_release,power_mw,22.9294
str_partition_release,setup_slack_ns,0.404341
str_partition_release,synth_cells,28434
str_partition_release,timed_endpoints,24281
str_partition_release,wire_length_um,1.85874e+06
str_top,bench_cycles_per_symbol,2.0006
str_top,cell_area_um2,663423
str_top,core_area_um2,3.34278e+06
str_top,die_area_um2,9.10328e+06
str_top,excepted_endpoints,11624
str_top,exceptions,16
str_top,hold_slack_ns,0.114094
str_top,max_delays_ns,64.68
str_top,period_ns,8.68
str_top,power_mw,135.141
str_top,setup_slack_ns,0.711134
str_top,synth_cells,28190
str_top,timed_endpoints,37403
str_top,wire_length_um,3.54515e+06
str_top_eco,bench_cycles_per_symbol,2.0003
str_top_eco,cell_area_um2,660420
str_top_eco,core_area_um2,3.34278e+06
str_top_eco,die_area_um2,9.10328e+06
str_top_eco,excepted_endpoints,11774
str_top_eco,exceptions,16
str_top_eco,hold_slack_ns,0.103356
str_top_eco,max_delays_ns,64.68
str_top_eco,period_ns,8.68
str_top_eco,power_mw,134.2
str_top_eco,setup_slack_ns,0.956401
str_top_eco,synth_cells,28123
str_top_eco,timed_endpoints,37549
str_top_eco,wire_length_um,3.68106e+06
str_top_g128,bench_cycles_per_symbol,2.0003
str_top_g128,cell_area_um2,663526
str_top_g128,core_area_um2,3.34278e+06
str_top_g128,die_area_um2,9.10328e+06
str_top_g128,excepted_endpoints,11774
str_top_g128,exceptions,16
str_top_g128,hold_slack_ns,0.112007
str_top_g128,max_delays_ns,63.8125
str_top_g128,period_ns,7.8125
str_top_g128,power_mw,148.166
str_top_g128,setup_slack_ns,0.263562
str_top_g128,synth_cells,28468
str_top_g128,timed_endpoints,37549
str_top_g128,wire_length_um,3.59099e+06
str_top_metal,bench_cycles_per_symbol,2.0003
str_top_metal,cell_area_um2,660420
str_top_metal,core_area_um2,3.34278e+06
str_top_metal,die_area_um2,9.10328e+06
str_top_metal,excepted_endpoints,11774
str_top_metal,exceptions,16
str_top_metal,hold_slack_ns,0.103356
str_top_metal,max_delays_ns,64.68
str_top_metal,period_ns,8.68
str_top_metal,power_mw,134.314
str_top_metal,setup_slack_ns,0.502844
str_top_metal,synth_cells,28123
str_top_metal,timed_endpoints,37549
str_top_metal,wire_length_um,3.68106e+06
str_top_release,bench_cycles_per_symbol,2.0003
str_top_release,cell_area_um2,660420
str_top_release,core_area_um2,3.34278e+06
str_top_release,die_area_um2,9.10328e+06
str_top_release,excepted_endpoints,11774
str_top_release,exceptions,16
str_top_release,hold_slack_ns,0.103356
str_top_release,max_delays_ns,64.68
str_top_release,period_ns,8.68
str_top_release,power_mw,134.229
str_top_release,setup_slack_ns,0.956401
str_top_release,synth_cells,28123
str_top_release,timed_endpoints,37549
str_top_release,wire_length_um,3.68106e+06
