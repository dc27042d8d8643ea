name,figure,value
echo_eq-base,bench_idle_end_ns,203757
echo_eq-base,bench_idle_start_ns,21477
echo_eq-base,bench_symbol_cycles,49536
echo_eq-base,cell_area_um2,767533
echo_eq-base,core_area_um2,4.05537e+06
echo_eq-base,die_area_um2,4.14975e+06
echo_eq-base,excepted_endpoints,0
echo_eq-base,exceptions,4
echo_eq-base,hold_slack_ns,0.092026
echo_eq-base,period_ns,9.1145
echo_eq-base,power_mw,24.1757
echo_eq-base,setup_slack_ns,0.452309
echo_eq-base,synth_cells,42255
echo_eq-base,timed_endpoints,23200
echo_eq-base,wire_length_um,2.96606e+06
echo_eq-base-2.0,bench_idle_end_ns,203757
echo_eq-base-2.0,bench_idle_start_ns,21477
echo_eq-base-2.0,bench_symbol_cycles,49536
echo_eq-base-2.0,cell_area_um2,765838
echo_eq-base-2.0,core_area_um2,4.05537e+06
echo_eq-base-2.0,die_area_um2,4.14975e+06
echo_eq-base-2.0,excepted_endpoints,0
echo_eq-base-2.0,exceptions,4
echo_eq-base-2.0,hold_slack_ns,0.037746
echo_eq-base-2.0,period_ns,9.1145
echo_eq-base-2.0,power_mw,21.6132
echo_eq-base-2.0,setup_slack_ns,0.676052
echo_eq-base-2.0,synth_cells,38975
echo_eq-base-2.0,timed_endpoints,24470
echo_eq-base-2.0,wire_length_um,2.75812e+06
echo_eq-base-metal,bench_idle_end_ns,203757
echo_eq-base-metal,bench_idle_start_ns,21477
echo_eq-base-metal,bench_symbol_cycles,49536
echo_eq-base-metal,cell_area_um2,785158
echo_eq-base-metal,core_area_um2,4.05537e+06
echo_eq-base-metal,die_area_um2,4.14975e+06
echo_eq-base-metal,excepted_endpoints,0
echo_eq-base-metal,exceptions,4
echo_eq-base-metal,hold_slack_ns,0.035573
echo_eq-base-metal,period_ns,9.1145
echo_eq-base-metal,power_mw,24.3051
echo_eq-base-metal,setup_slack_ns,0.360224
echo_eq-base-metal,synth_cells,42556
echo_eq-base-metal,timed_endpoints,23434
echo_eq-base-metal,wire_length_um,3.04793e+06
echo_eq-base-schedule,bench_idle_end_ns,203757
echo_eq-base-schedule,bench_idle_start_ns,21477
echo_eq-base-schedule,bench_symbol_cycles,49536
echo_eq-base-schedule,cell_area_um2,772327
echo_eq-base-schedule,core_area_um2,4.05537e+06
echo_eq-base-schedule,die_area_um2,4.14975e+06
echo_eq-base-schedule,excepted_endpoints,0
echo_eq-base-schedule,exceptions,4
echo_eq-base-schedule,hold_slack_ns,0.096407
echo_eq-base-schedule,period_ns,9.1145
echo_eq-base-schedule,power_mw,24.2842
echo_eq-base-schedule,setup_slack_ns,0.400789
echo_eq-base-schedule,synth_cells,42504
echo_eq-base-schedule,timed_endpoints,23422
echo_eq-base-schedule,wire_length_um,3.02728e+06
echo_eq-base-spares,bench_idle_end_ns,203757
echo_eq-base-spares,bench_idle_start_ns,21477
echo_eq-base-spares,bench_symbol_cycles,49536
echo_eq-base-spares,cell_area_um2,785158
echo_eq-base-spares,core_area_um2,4.05537e+06
echo_eq-base-spares,die_area_um2,4.14975e+06
echo_eq-base-spares,excepted_endpoints,0
echo_eq-base-spares,exceptions,4
echo_eq-base-spares,hold_slack_ns,0.096284
echo_eq-base-spares,period_ns,9.1145
echo_eq-base-spares,power_mw,24.2877
echo_eq-base-spares,setup_slack_ns,0.399442
echo_eq-base-spares,synth_cells,42504
echo_eq-base-spares,timed_endpoints,23422
echo_eq-base-spares,wire_length_um,3.0384e+06
echo_eq-compact-3.0,bench_idle_end_ns,203757
echo_eq-compact-3.0,bench_idle_start_ns,21477
echo_eq-compact-3.0,bench_symbol_cycles,49536
echo_eq-compact-3.0,cell_area_um2,769131
echo_eq-compact-3.0,core_area_um2,3.39413e+06
echo_eq-compact-3.0,die_area_um2,3.48053e+06
echo_eq-compact-3.0,excepted_endpoints,0
echo_eq-compact-3.0,exceptions,4
echo_eq-compact-3.0,hold_slack_ns,0.077308
echo_eq-compact-3.0,period_ns,9.1145
echo_eq-compact-3.0,power_mw,21.5184
echo_eq-compact-3.0,setup_slack_ns,0.608016
echo_eq-compact-3.0,synth_cells,38975
echo_eq-compact-3.0,timed_endpoints,24456
echo_eq-compact-3.0,wire_length_um,2.68485e+06
echo_eq-compact-4.0,bench_idle_end_ns,203757
echo_eq-compact-4.0,bench_idle_start_ns,21477
echo_eq-compact-4.0,bench_memory_test_cycles,28681
echo_eq-compact-4.0,bench_memory_test_end_ns,2.36522e+06
echo_eq-compact-4.0,bench_memory_test_start_ns,2.10381e+06
echo_eq-compact-4.0,bench_symbol_cycles,49536
echo_eq-compact-4.0,cell_area_um2,808774
echo_eq-compact-4.0,core_area_um2,3.39413e+06
echo_eq-compact-4.0,die_area_um2,3.48053e+06
echo_eq-compact-4.0,excepted_endpoints,0
echo_eq-compact-4.0,exceptions,4
echo_eq-compact-4.0,hold_slack_ns,0.039727
echo_eq-compact-4.0,period_ns,9.1145
echo_eq-compact-4.0,power_mw,21.85
echo_eq-compact-4.0,setup_slack_ns,0.760299
echo_eq-compact-4.0,synth_cells,40498
echo_eq-compact-4.0,timed_endpoints,26786
echo_eq-compact-4.0,wire_length_um,2.9324e+06
echo_eq-compact-4.1,bench_idle_end_ns,203757
echo_eq-compact-4.1,bench_idle_start_ns,21477
echo_eq-compact-4.1,bench_memory_test_cycles,28681
echo_eq-compact-4.1,bench_memory_test_end_ns,2.36522e+06
echo_eq-compact-4.1,bench_memory_test_start_ns,2.10381e+06
echo_eq-compact-4.1,bench_symbol_cycles,49536
echo_eq-compact-4.1,cell_area_um2,808932
echo_eq-compact-4.1,core_area_um2,3.39413e+06
echo_eq-compact-4.1,die_area_um2,3.48053e+06
echo_eq-compact-4.1,excepted_endpoints,0
echo_eq-compact-4.1,exceptions,4
echo_eq-compact-4.1,hold_slack_ns,0.039915
echo_eq-compact-4.1,period_ns,9.1145
echo_eq-compact-4.1,power_mw,21.8515
echo_eq-compact-4.1,setup_slack_ns,0.760298
echo_eq-compact-4.1,synth_cells,40519
echo_eq-compact-4.1,timed_endpoints,26786
echo_eq-compact-4.1,wire_length_um,2.935e+06
echo_eq-reduced,bench_idle_end_ns,203757
echo_eq-reduced,bench_idle_start_ns,21477
echo_eq-reduced,bench_symbol_cycles,49536
echo_eq-reduced,cell_area_um2,765548
echo_eq-reduced,core_area_um2,3.84979e+06
echo_eq-reduced,die_area_um2,3.94226e+06
echo_eq-reduced,excepted_endpoints,0
echo_eq-reduced,exceptions,4
echo_eq-reduced,hold_slack_ns,0.08116
echo_eq-reduced,period_ns,9.1145
echo_eq-reduced,power_mw,23.9245
echo_eq-reduced,setup_slack_ns,0.62593
echo_eq-reduced,synth_cells,42255
echo_eq-reduced,timed_endpoints,23200
echo_eq-reduced,wire_length_um,2.85345e+06
echo_eq-reduced-2.0,bench_idle_end_ns,203757
echo_eq-reduced-2.0,bench_idle_start_ns,21477
echo_eq-reduced-2.0,bench_symbol_cycles,49536
echo_eq-reduced-2.0,cell_area_um2,763959
echo_eq-reduced-2.0,core_area_um2,3.84979e+06
echo_eq-reduced-2.0,die_area_um2,3.94226e+06
echo_eq-reduced-2.0,excepted_endpoints,0
echo_eq-reduced-2.0,exceptions,4
echo_eq-reduced-2.0,hold_slack_ns,0.063035
echo_eq-reduced-2.0,period_ns,9.1145
echo_eq-reduced-2.0,power_mw,21.2392
echo_eq-reduced-2.0,setup_slack_ns,0.662033
echo_eq-reduced-2.0,synth_cells,38975
echo_eq-reduced-2.0,timed_endpoints,24466
echo_eq-reduced-2.0,wire_length_um,2.69278e+06
echo_eq-reduced-metal,bench_idle_end_ns,203757
echo_eq-reduced-metal,bench_idle_start_ns,21477
echo_eq-reduced-metal,bench_symbol_cycles,49536
echo_eq-reduced-metal,cell_area_um2,783195
echo_eq-reduced-metal,core_area_um2,3.84979e+06
echo_eq-reduced-metal,die_area_um2,3.94226e+06
echo_eq-reduced-metal,excepted_endpoints,0
echo_eq-reduced-metal,exceptions,4
echo_eq-reduced-metal,hold_slack_ns,0.081128
echo_eq-reduced-metal,period_ns,9.1145
echo_eq-reduced-metal,power_mw,24.0815
echo_eq-reduced-metal,setup_slack_ns,0.62047
echo_eq-reduced-metal,synth_cells,42556
echo_eq-reduced-metal,timed_endpoints,23434
echo_eq-reduced-metal,wire_length_um,2.92419e+06
echo_eq-reduced-schedule,bench_idle_end_ns,203757
echo_eq-reduced-schedule,bench_idle_start_ns,21477
echo_eq-reduced-schedule,bench_symbol_cycles,49536
echo_eq-reduced-schedule,cell_area_um2,770363
echo_eq-reduced-schedule,core_area_um2,3.84979e+06
echo_eq-reduced-schedule,die_area_um2,3.94226e+06
echo_eq-reduced-schedule,excepted_endpoints,0
echo_eq-reduced-schedule,exceptions,4
echo_eq-reduced-schedule,hold_slack_ns,0.081132
echo_eq-reduced-schedule,period_ns,9.1145
echo_eq-reduced-schedule,power_mw,24.0608
echo_eq-reduced-schedule,setup_slack_ns,0.625575
echo_eq-reduced-schedule,synth_cells,42504
echo_eq-reduced-schedule,timed_endpoints,23422
echo_eq-reduced-schedule,wire_length_um,2.90613e+06
echo_eq-reduced-spares,bench_idle_end_ns,203757
echo_eq-reduced-spares,bench_idle_start_ns,21477
echo_eq-reduced-spares,bench_symbol_cycles,49536
echo_eq-reduced-spares,cell_area_um2,783195
echo_eq-reduced-spares,core_area_um2,3.84979e+06
echo_eq-reduced-spares,die_area_um2,3.94226e+06
echo_eq-reduced-spares,excepted_endpoints,0
echo_eq-reduced-spares,exceptions,4
echo_eq-reduced-spares,hold_slack_ns,0.081131
echo_eq-reduced-spares,period_ns,9.1145
echo_eq-reduced-spares,power_mw,24.0635
echo_eq-reduced-spares,setup_slack_ns,0.620782
echo_eq-reduced-spares,synth_cells,42504
echo_eq-reduced-spares,timed_endpoints,23422
echo_eq-reduced-spares,wire_length_um,2.91566e+06
