name,figure,value
zsc-base,bench_cycles,37967
zsc-base,bench_frame_rate_khz,26.05
zsc-base,cell_area_um2,1.25415e+06
zsc-base,core_area_um2,3.90519e+06
zsc-base,die_area_um2,4.00075e+06
zsc-base,excepted_endpoints,2584
zsc-base,exceptions,6
zsc-base,hold_slack_ns,0.103681
zsc-base,max_delays_ns,8.33
zsc-base,period_ns,8.33
zsc-base,power_mw,107.912
zsc-base,setup_slack_ns,0.65206
zsc-base,synth_cells,45384
zsc-base,timed_endpoints,51838
zsc-base,wire_length_um,4.71507e+06
zsc-base-metal,bench_cycles,37967
zsc-base-metal,bench_frame_rate_khz,26.05
zsc-base-metal,cell_area_um2,1.24536e+06
zsc-base-metal,core_area_um2,3.90519e+06
zsc-base-metal,die_area_um2,4.00075e+06
zsc-base-metal,excepted_endpoints,2576
zsc-base-metal,exceptions,6
zsc-base-metal,hold_slack_ns,0.100735
zsc-base-metal,max_delays_ns,8.33
zsc-base-metal,period_ns,8.33
zsc-base-metal,power_mw,107.772
zsc-base-metal,setup_slack_ns,0.677867
zsc-base-metal,synth_cells,45008
zsc-base-metal,timed_endpoints,52208
zsc-base-metal,wire_length_um,4.64661e+06
zsc_130-base,bench_cycles,37972
zsc_130-base,bench_frame_rate_khz,28.22
zsc_130-base,cell_area_um2,1.25415e+06
zsc_130-base,core_area_um2,3.90519e+06
zsc_130-base,die_area_um2,4.00075e+06
zsc_130-base,excepted_endpoints,2584
zsc_130-base,exceptions,6
zsc_130-base,hold_slack_ns,0.103681
zsc_130-base,max_delays_ns,7.69
zsc_130-base,period_ns,7.69
zsc_130-base,power_mw,116.851
zsc_130-base,setup_slack_ns,0.01206
zsc_130-base,synth_cells,45384
zsc_130-base,timed_endpoints,51838
zsc_130-base,wire_length_um,4.71507e+06
zsc_130_strip,bench_cycles,37972
zsc_130_strip,bench_frame_rate_khz,28.22
zsc_130_strip,cell_area_um2,1.24968e+06
zsc_130_strip,core_area_um2,3.64026e+06
zsc_130_strip,die_area_um2,3.73118e+06
zsc_130_strip,excepted_endpoints,2584
zsc_130_strip,exceptions,6
zsc_130_strip,hold_slack_ns,0.054222
zsc_130_strip,max_delays_ns,7.69
zsc_130_strip,period_ns,7.69
zsc_130_strip,power_mw,117.227
zsc_130_strip,setup_slack_ns,0.057145
zsc_130_strip,synth_cells,45384
zsc_130_strip,timed_endpoints,51838
zsc_130_strip,wire_length_um,4.78798e+06
zsc_eco-base,bench_cycles,37967
zsc_eco-base,bench_frame_rate_khz,26.05
zsc_eco-base,cell_area_um2,1.34304e+06
zsc_eco-base,core_area_um2,3.90519e+06
zsc_eco-base,die_area_um2,4.00075e+06
zsc_eco-base,excepted_endpoints,2584
zsc_eco-base,exceptions,6
zsc_eco-base,hold_slack_ns,0.070004
zsc_eco-base,max_delays_ns,8.33
zsc_eco-base,period_ns,8.33
zsc_eco-base,power_mw,112.566
zsc_eco-base,setup_slack_ns,0.758479
zsc_eco-base,synth_cells,50955
zsc_eco-base,timed_endpoints,53964
zsc_eco-base,wire_length_um,5.09779e+06
zsc_eco_130-base,bench_cycles,37972
zsc_eco_130-base,bench_frame_rate_khz,28.22
zsc_eco_130-base,cell_area_um2,1.34304e+06
zsc_eco_130-base,core_area_um2,3.90519e+06
zsc_eco_130-base,die_area_um2,4.00075e+06
zsc_eco_130-base,excepted_endpoints,2584
zsc_eco_130-base,exceptions,6
zsc_eco_130-base,hold_slack_ns,0.070004
zsc_eco_130-base,max_delays_ns,7.69
zsc_eco_130-base,period_ns,7.69
zsc_eco_130-base,power_mw,121.891
zsc_eco_130-base,setup_slack_ns,0.118479
zsc_eco_130-base,synth_cells,50955
zsc_eco_130-base,timed_endpoints,53964
zsc_eco_130-base,wire_length_um,5.09779e+06
zsc_eco_130_strip,bench_cycles,37972
zsc_eco_130_strip,bench_frame_rate_khz,28.22
zsc_eco_130_strip,cell_area_um2,1.33059e+06
zsc_eco_130_strip,core_area_um2,3.64026e+06
zsc_eco_130_strip,die_area_um2,3.73118e+06
zsc_eco_130_strip,excepted_endpoints,2584
zsc_eco_130_strip,exceptions,6
zsc_eco_130_strip,hold_slack_ns,0.077848
zsc_eco_130_strip,max_delays_ns,7.69
zsc_eco_130_strip,period_ns,7.69
zsc_eco_130_strip,power_mw,121.289
zsc_eco_130_strip,setup_slack_ns,0.083057
zsc_eco_130_strip,synth_cells,50955
zsc_eco_130_strip,timed_endpoints,53964
zsc_eco_130_strip,wire_length_um,5.08863e+06
zsc_eco_strip,bench_cycles,37967
zsc_eco_strip,bench_frame_rate_khz,26.05
zsc_eco_strip,cell_area_um2,1.33059e+06
zsc_eco_strip,core_area_um2,3.64026e+06
zsc_eco_strip,die_area_um2,3.73118e+06
zsc_eco_strip,excepted_endpoints,2584
zsc_eco_strip,exceptions,6
zsc_eco_strip,hold_slack_ns,0.077848
zsc_eco_strip,max_delays_ns,8.33
zsc_eco_strip,period_ns,8.33
zsc_eco_strip,power_mw,112.01
zsc_eco_strip,setup_slack_ns,0.723057
zsc_eco_strip,synth_cells,50955
zsc_eco_strip,timed_endpoints,53964
zsc_eco_strip,wire_length_um,5.08863e+06
zsc_strip,bench_cycles,37967
zsc_strip,bench_frame_rate_khz,26.05
zsc_strip,cell_area_um2,1.24968e+06
zsc_strip,core_area_um2,3.64026e+06
zsc_strip,die_area_um2,3.73118e+06
zsc_strip,excepted_endpoints,2584
zsc_strip,exceptions,6
zsc_strip,hold_slack_ns,0.054222
zsc_strip,max_delays_ns,8.33
zsc_strip,period_ns,8.33
zsc_strip,power_mw,108.259
zsc_strip,setup_slack_ns,0.697145
zsc_strip,synth_cells,45384
zsc_strip,timed_endpoints,51838
zsc_strip,wire_length_um,4.78798e+06
zsc_strip-metal,bench_cycles,37967
zsc_strip-metal,bench_frame_rate_khz,26.05
zsc_strip-metal,cell_area_um2,1.25043e+06
zsc_strip-metal,core_area_um2,3.64026e+06
zsc_strip-metal,die_area_um2,3.73118e+06
zsc_strip-metal,excepted_endpoints,2576
zsc_strip-metal,exceptions,6
zsc_strip-metal,hold_slack_ns,0.09177
zsc_strip-metal,max_delays_ns,8.33
zsc_strip-metal,period_ns,8.33
zsc_strip-metal,power_mw,107.94
zsc_strip-metal,setup_slack_ns,0.63095
zsc_strip-metal,synth_cells,45008
zsc_strip-metal,timed_endpoints,52208
zsc_strip-metal,wire_length_um,4.75786e+06
