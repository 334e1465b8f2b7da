name,figure,value
vtsel_line,bench_cycles,425461
vtsel_line,bench_sweep_cycles,672
vtsel_line,cell_area_um2,50883
vtsel_line,core_area_um2,570012
vtsel_line,die_area_um2,832828
vtsel_line,excepted_endpoints,160
vtsel_line,exceptions,40
vtsel_line,hold_slack_ns,0.074033
vtsel_line,max_delays_ns,25.922
vtsel_line,period_ns,8.573
vtsel_line,power_mw,10.748
vtsel_line,setup_slack_ns,0.230734
vtsel_line,synth_cells,1427
vtsel_line,timed_endpoints,5554
vtsel_line,wire_length_um,149587
vtsel_top,bench_cycles,425461
vtsel_top,bench_sweep_cycles,672
vtsel_top,cell_area_um2,255404
vtsel_top,core_area_um2,5.05832e+06
vtsel_top,die_area_um2,5.10047e+06
vtsel_top,excepted_endpoints,268
vtsel_top,exceptions,16
vtsel_top,hold_slack_ns,0.047995
vtsel_top,max_delays_ns,25.922
vtsel_top,period_ns,8.573
vtsel_top,power_mw,53.9759
vtsel_top,sequential_clock_power_mw,4.9061
vtsel_top,setup_slack_ns,0.158148
vtsel_top,synth_cells,6710
vtsel_top,timed_endpoints,34313
vtsel_top,wire_length_um,1.29757e+06
