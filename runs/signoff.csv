name,figure,value
vtsel_line,bench_cycles,423816
vtsel_line,bench_sweep_cycles,672
vtsel_line,cell_area_um2,50872.1
vtsel_line,core_area_um2,570012
vtsel_line,die_area_um2,832828
vtsel_line,excepted_endpoints,144
vtsel_line,exceptions,39
vtsel_line,hold_slack_ns,0.064387
vtsel_line,max_delays_ns,25.922
vtsel_line,period_ns,8.573
vtsel_line,power_mw,10.7719
vtsel_line,setup_slack_ns,0.234412
vtsel_line,synth_cells,1423
vtsel_line,timed_endpoints,5104
vtsel_line,wire_length_um,145223
vtsel_top,bench_cycles,423816
vtsel_top,bench_sweep_cycles,672
vtsel_top,cell_area_um2,255838
vtsel_top,core_area_um2,5.05832e+06
vtsel_top,die_area_um2,5.10047e+06
vtsel_top,excepted_endpoints,282
vtsel_top,exceptions,17
vtsel_top,hold_slack_ns,0.048791
vtsel_top,max_delays_ns,25.922
vtsel_top,period_ns,8.573
vtsel_top,power_mw,54.0023
vtsel_top,sequential_clock_power_mw,4.84242
vtsel_top,setup_slack_ns,0.126513
vtsel_top,synth_cells,6682
vtsel_top,timed_endpoints,31619
vtsel_top,wire_length_um,1.26638e+06
