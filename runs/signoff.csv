name,figure,value
fxe,bench_cycles,111789
fxe,bench_peak_pixels_per_cycle,1.6667
fxe,bench_sustained_pixels_per_cycle,1.2567
fxe,cell_area_um2,6262.8
fxe,core_area_um2,24202.5
fxe,die_area_um2,25580
fxe,excepted_endpoints,204
fxe,exceptions,14
fxe,hold_slack_ns,0.007163
fxe,max_delays_ns,1
fxe,period_ns,1
fxe,power_mw,74.6134
fxe,setup_slack_ns,0.029496
fxe,synth_cells,32186
fxe,timed_endpoints,37220
fxe,wire_length_um,315019
fxe_eco1,bench_cycles,111789
fxe_eco1,bench_peak_pixels_per_cycle,1.6667
fxe_eco1,bench_sustained_pixels_per_cycle,1.2567
fxe_eco1,cell_area_um2,6285.93
fxe_eco1,core_area_um2,24202.5
fxe_eco1,die_area_um2,25580
fxe_eco1,excepted_endpoints,204
fxe_eco1,exceptions,14
fxe_eco1,hold_slack_ns,0.007163
fxe_eco1,max_delays_ns,1
fxe_eco1,period_ns,1
fxe_eco1,power_mw,74.6589
fxe_eco1,setup_slack_ns,0.029673
fxe_eco1,synth_cells,32092
fxe_eco1,timed_endpoints,37282
fxe_eco1,wire_length_um,316063
fxe_eco2,bench_cycles,111789
fxe_eco2,bench_peak_pixels_per_cycle,1.6667
fxe_eco2,bench_sustained_pixels_per_cycle,1.2567
fxe_eco2,cell_area_um2,6285.93
fxe_eco2,core_area_um2,24202.5
fxe_eco2,die_area_um2,25580
fxe_eco2,excepted_endpoints,204
fxe_eco2,exceptions,14
fxe_eco2,hold_slack_ns,0.007163
fxe_eco2,max_delays_ns,1
fxe_eco2,period_ns,1
fxe_eco2,power_mw,74.659
fxe_eco2,setup_slack_ns,0.029673
fxe_eco2,synth_cells,32079
fxe_eco2,timed_endpoints,37282
fxe_eco2,wire_length_um,316268
fxe_hs,bench_cycles,112101
fxe_hs,bench_peak_pixels_per_cycle,1.6667
fxe_hs,bench_sustained_pixels_per_cycle,1.2567
fxe_hs,cell_area_um2,6234.15
fxe_hs,core_area_um2,24202.5
fxe_hs,die_area_um2,25580
fxe_hs,excepted_endpoints,846
fxe_hs,exceptions,14
fxe_hs,hold_slack_ns,0.0069
fxe_hs,logic_power_mw,15.7463
fxe_hs,max_delays_ns,21
fxe_hs,period_ns,0.833
fxe_hs,power_mw,79.325
fxe_hs,setup_slack_ns,0.007141
fxe_hs,synth_cells,29440
fxe_hs,timed_endpoints,57684
fxe_hs,wire_length_um,330263
fxe_l4,bench_cycles,126909
fxe_l4,bench_peak_pixels_per_cycle,1.3333
fxe_l4,bench_sustained_pixels_per_cycle,1.1049
fxe_l4,cell_area_um2,4731.25
fxe_l4,core_area_um2,18405.5
fxe_l4,die_area_um2,19596.4
fxe_l4,excepted_endpoints,846
fxe_l4,exceptions,14
fxe_l4,hold_slack_ns,0.005435
fxe_l4,logic_power_mw,9.52071
fxe_l4,max_delays_ns,21
fxe_l4,period_ns,1
fxe_l4,power_mw,56.0919
fxe_l4,setup_slack_ns,0.026992
fxe_l4,synth_cells,21895
fxe_l4,timed_endpoints,45502
fxe_l4,wire_length_um,235195
fxe_lp,bench_cycles,111789
fxe_lp,bench_peak_pixels_per_cycle,1.6667
fxe_lp,bench_sustained_pixels_per_cycle,1.2567
fxe_lp,cell_area_um2,5956.75
fxe_lp,core_area_um2,24202.5
fxe_lp,die_area_um2,25580
fxe_lp,excepted_endpoints,846
fxe_lp,exceptions,14
fxe_lp,hold_slack_ns,0.003088
fxe_lp,logic_power_mw,12.5112
fxe_lp,max_delays_ns,21
fxe_lp,period_ns,1
fxe_lp,power_mw,70.7301
fxe_lp,setup_slack_ns,0.030265
fxe_lp,synth_cells,29025
fxe_lp,timed_endpoints,55098
fxe_lp,wire_length_um,316028
fxe_m32,bench_cycles,126909
fxe_m32,bench_peak_pixels_per_cycle,1.3333
fxe_m32,bench_sustained_pixels_per_cycle,1.1049
fxe_m32,cell_area_um2,4809.05
fxe_m32,core_area_um2,18405.5
fxe_m32,die_area_um2,19596.4
fxe_m32,excepted_endpoints,846
fxe_m32,exceptions,14
fxe_m32,hold_slack_ns,0.005974
fxe_m32,logic_power_mw,10.0421
fxe_m32,max_delays_ns,21
fxe_m32,period_ns,1
fxe_m32,power_mw,103.167
fxe_m32,setup_slack_ns,0.045269
fxe_m32,synth_cells,21952
fxe_m32,timed_endpoints,45678
fxe_m32,wire_length_um,254739
