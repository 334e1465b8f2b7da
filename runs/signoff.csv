name,figure,value
vtsel_line,bench_cycles,423816
vtsel_line,bench_sweep_cycles,672
vtsel_line,cell_area_um2,50837.7
vtsel_line,core_area_um2,570012
vtsel_line,die_area_um2,832828
vtsel_line,excepted_endpoints,72
vtsel_line,exceptions,21
vtsel_line,hold_slack_ns,0.035502
vtsel_line,max_delays_ns,18.573
vtsel_line,period_ns,8.573
vtsel_line,power_mw,10.7978
vtsel_line,setup_slack_ns,1.42198
vtsel_line,synth_cells,1419
vtsel_line,timed_endpoints,3655
vtsel_line,wire_length_um,146873
vtsel_top,bench_cycles,423816
vtsel_top,bench_sweep_cycles,672
vtsel_top,cell_area_um2,256317
vtsel_top,core_area_um2,5.05832e+06
vtsel_top,die_area_um2,5.10047e+06
vtsel_top,excepted_endpoints,150
vtsel_top,exceptions,11
vtsel_top,hold_slack_ns,0.061446
vtsel_top,max_delays_ns,18.573
vtsel_top,period_ns,8.573
vtsel_top,power_mw,54.195
vtsel_top,sequential_clock_power_mw,4.91899
vtsel_top,setup_slack_ns,1.27718
vtsel_top,synth_cells,6691
vtsel_top,timed_endpoints,22932
vtsel_top,wire_length_um,1.24837e+06
