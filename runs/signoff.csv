name,figure,value
echo_eq,bench_idle_end_ns,203757
echo_eq,bench_idle_start_ns,21477
echo_eq,bench_symbol_cycles,49536
echo_eq,cell_area_um2,765269
echo_eq,core_area_um2,4.05537e+06
echo_eq,die_area_um2,4.14975e+06
echo_eq,excepted_endpoints,0
echo_eq,exceptions,4
echo_eq,hold_slack_ns,0.021591
echo_eq,period_ns,9.1145
echo_eq,power_mw,24.1679
echo_eq,setup_slack_ns,0.451611
echo_eq,synth_cells,42255
echo_eq,timed_endpoints,23200
echo_eq,wire_length_um,2.96429e+06
