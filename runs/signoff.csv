name,figure,value
vtsel_line,bench_cycles,423816
vtsel_line,bench_sweep_cycles,672
vtsel_line,cell_area_um2,49908.7
vtsel_line,core_area_um2,570012
vtsel_line,die_area_um2,832828
vtsel_line,excepted_endpoints,72
vtsel_line,exceptions,20
vtsel_line,hold_slack_ns,0.06812
vtsel_line,max_delays_ns,18.573
vtsel_line,period_ns,8.573
vtsel_line,power_mw,10.7332
vtsel_line,setup_slack_ns,1.43882
vtsel_line,synth_cells,1419
vtsel_line,timed_endpoints,2335
vtsel_line,wire_length_um,145859
vtsel_top,bench_cycles,423816
vtsel_top,bench_sweep_cycles,672
vtsel_top,cell_area_um2,257603
vtsel_top,core_area_um2,5.05832e+06
vtsel_top,die_area_um2,5.10047e+06
vtsel_top,excepted_endpoints,150
vtsel_top,exceptions,10
vtsel_top,hold_slack_ns,0.063716
vtsel_top,max_delays_ns,18.573
vtsel_top,period_ns,8.573
vtsel_top,power_mw,54.136
vtsel_top,sequential_clock_power_mw,5.08685
vtsel_top,setup_slack_ns,1.33394
vtsel_top,synth_cells,6681
vtsel_top,timed_endpoints,14421
vtsel_top,wire_length_um,1.23292e+06
