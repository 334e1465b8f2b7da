run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
R001,uncommitted,vtsel_line,synthesis,1.37,0.00,,,,25503,1146
R001,uncommitted,vtsel_top,synthesis,0.08,0.00,,,,133622,7317
R002,uncommitted,vtsel_line,placement,-0.930,-2.786,-0.578,0,not run,38251,2120
R002,uncommitted,vtsel_line,placement,1.293,0.000,-0.655,0,not run,38117,2105
R003,uncommitted,vtsel_top,placement,0.142,0.000,-0.037,4929,not run,175982,9572
R003,uncommitted,vtsel_top,placement,-0.001,-0.001,-0.119,3212,not run,173330,9375
R003,uncommitted,vtsel_top,placement,0.182,0.000,-0.069,3190,not run,173867,9432
R003,uncommitted,vtsel_top,placement,0.680,0.000,-0.181,1550,not run,173379,9360
