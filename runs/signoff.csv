name,figure,value
avesta_engine,bench_idle_end_ns,1.0135e+06
avesta_engine,bench_idle_start_ns,987864
avesta_engine,bench_load_end_ns,985922
avesta_engine,bench_load_start_ns,831467
avesta_engine,bench_mac_lanes,2
avesta_engine,bench_machine_step_cycles,36
avesta_engine,bench_switch_step_cycles,8
avesta_engine,cell_area_um2,701968
avesta_engine,core_area_um2,4.54473e+06
avesta_engine,die_area_um2,4.63565e+06
avesta_engine,excepted_endpoints,22928
avesta_engine,exceptions,13
avesta_engine,hold_slack_ns,0.086874
avesta_engine,machine_step_lane_cycles,72
avesta_engine,max_delays_ns,12.82
avesta_engine,period_ns,12.82
avesta_engine,power_mw,93.5432
avesta_engine,setup_slack_ns,0.093529
avesta_engine,synth_cells,64388
avesta_engine,timed_endpoints,59147
avesta_engine,wire_length_um,4.54607e+06
