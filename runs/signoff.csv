name,figure,value
vtsel_line,bench_cycles,430139
vtsel_line,bench_sweep_cycles,672
vtsel_line,cell_area_um2,47263.3
vtsel_line,core_area_um2,570012
vtsel_line,die_area_um2,832828
vtsel_line,excepted_endpoints,164
vtsel_line,exceptions,40
vtsel_line,hold_slack_ns,0.068485
vtsel_line,max_delays_ns,29.922
vtsel_line,period_ns,8.573
vtsel_line,power_mw,10.0816
vtsel_line,setup_slack_ns,0.258474
vtsel_line,synth_cells,1486
vtsel_line,timed_endpoints,5566
vtsel_line,wire_length_um,145975
vtsel_top,bench_cycles,430139
vtsel_top,bench_sweep_cycles,672
vtsel_top,cell_area_um2,250863
vtsel_top,core_area_um2,5.05832e+06
vtsel_top,die_area_um2,5.10047e+06
vtsel_top,excepted_endpoints,272
vtsel_top,exceptions,17
vtsel_top,hold_slack_ns,0.058455
vtsel_top,max_delays_ns,25.922
vtsel_top,period_ns,8.573
vtsel_top,power_mw,51.6954
vtsel_top,sequential_clock_power_mw,5.26053
vtsel_top,setup_slack_ns,0.189346
vtsel_top,synth_cells,6830
vtsel_top,timed_endpoints,34369
vtsel_top,wire_length_um,1.27762e+06
