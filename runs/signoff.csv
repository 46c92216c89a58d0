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
