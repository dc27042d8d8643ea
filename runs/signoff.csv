name,figure,value
echo_eq-base,bench_idle_end_ns,203757
echo_eq-base,bench_idle_start_ns,21477
echo_eq-base,bench_symbol_cycles,49536
echo_eq-base,cell_area_um2,765269
echo_eq-base,core_area_um2,4.05537e+06
echo_eq-base,die_area_um2,4.14975e+06
echo_eq-base,excepted_endpoints,0
echo_eq-base,exceptions,4
echo_eq-base,hold_slack_ns,0.021591
echo_eq-base,period_ns,9.1145
echo_eq-base,power_mw,24.1679
echo_eq-base,setup_slack_ns,0.451611
echo_eq-base,synth_cells,42255
echo_eq-base,timed_endpoints,23200
echo_eq-base,wire_length_um,2.96429e+06
