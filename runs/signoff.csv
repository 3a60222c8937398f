name,figure,value
zsc-base,bench_cycles,37967
zsc-base,bench_frame_rate_khz,26.05
zsc-base,cell_area_um2,1.20733e+06
zsc-base,core_area_um2,3.90519e+06
zsc-base,die_area_um2,4.00075e+06
zsc-base,excepted_endpoints,2576
zsc-base,exceptions,6
zsc-base,hold_slack_ns,0.090752
zsc-base,max_delays_ns,8.33
zsc-base,period_ns,8.33
zsc-base,power_mw,108.043
zsc-base,setup_slack_ns,0.518815
zsc-base,synth_cells,44878
zsc-base,timed_endpoints,52208
zsc-base,wire_length_um,4.64277e+06
