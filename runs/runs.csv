run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
R001,uncommitted,vtsel_line,synthesis,1.37,0.00,,,,25503,1146
R001,uncommitted,vtsel_top,synthesis,0.08,0.00,,,,133622,7317
R002,uncommitted,vtsel_line,placement,-0.930,-2.786,-0.578,0,not run,38251,2120
R002,uncommitted,vtsel_line,placement,1.293,0.000,-0.655,0,not run,38117,2105
R003,uncommitted,vtsel_top,placement,0.142,0.000,-0.037,4929,not run,175982,9572
R003,uncommitted,vtsel_top,placement,-0.001,-0.001,-0.119,3212,not run,173330,9375
R003,uncommitted,vtsel_top,placement,0.182,0.000,-0.069,3190,not run,173867,9432
R003,uncommitted,vtsel_top,placement,0.680,0.000,-0.181,1550,not run,173379,9360
R004,uncommitted,vtsel_line,route,1.464,0.000,0.076,22,0,43154,2470
R004,uncommitted,vtsel_line,route,1.459,0.000,0.082,22,0,42891,2452
R004,5f790c6,vtsel_line,route,1.470,0.000,0.065,3,0,43177,2477
R005,uncommitted,vtsel_top,route,1.084,0.000,0.084,1269,37,183410,10024
R005,uncommitted,vtsel_top,route,0.569,0.000,0.079,1511,0,186165,10233
R005,uncommitted,vtsel_top,route,1.328,0.000,0.128,283,0,285142,15580
R005,5f790c6,vtsel_top,route,1.361,0.000,0.064,2,0,285507,15559
R006,a729676,vtsel_top,route,1.340,0.000,0.081,3,0,285946,15456
R007,43d5866,vtsel_line,signoff,1.473,0.000,0.038,3,0,43177,2477
R007,ed2f90a,vtsel_top,signoff,1.334,0.000,0.054,3,0,285946,15456
R008,1b5334b,vtsel_line,signoff,1.443,0.000,0.049,0,0,48071,2731
R008,1b5334b,vtsel_top,signoff,1.381,0.000,0.065,0,0,284362,15247
R009,6a04872,vtsel_line,signoff,1.439,0.000,0.068,0,0,49909,2843
R009,6a04872,vtsel_top,signoff,1.334,0.000,0.064,0,0,257603,11454
R010,e4c0ddc,vtsel_line,signoff,1.439,0.000,0.068,0,0,49909,2843
R010,e4c0ddc,vtsel_top,signoff,1.334,0.000,0.064,0,0,257603,11454
R011,e8969e7,vtsel_line,signoff,1.447,0.000,0.048,0,0,50018,2872
R011,e8969e7,vtsel_top,signoff,1.286,0.000,0.080,0,0,253067,11201
R012,1404206,vtsel_line,signoff,1.422,0.000,0.036,0,0,50838,2898
R012,1404206,vtsel_top,signoff,1.277,0.000,0.061,0,0,256317,11442
R013,67abf2c,vtsel_line,signoff,0.234,0.000,0.064,0,0,50872,2919
R013,67abf2c,vtsel_top,signoff,0.127,0.000,0.049,0,0,255838,11290
R014,2fb83e6,vtsel_line,signoff,0.231,0.000,0.074,0,0,50883,2909
R014,2fb83e6,vtsel_top,signoff,0.158,0.000,0.048,0,0,255404,11328
R015,a55f67d,vtsel_line,signoff,0.241,0.000,0.065,0,0,51582,2961
R015,a55f67d,vtsel_top,signoff,0.143,0.000,0.062,0,0,259178,11383
R016,5bb13ba,vtsel_line,signoff,0.229,0.000,0.064,0,0,46862,2352
R016,5bb13ba,vtsel_top,signoff,0.046,0.000,0.057,0,0,248442,10626
R017,920c762,vtsel_line,signoff,0.229,0.000,0.064,0,0,46862,2352
R017,920c762,vtsel_top,signoff,0.202,0.000,0.053,0,0,250523,10743
R018,c1e0ce2,vtsel_line,signoff,0.258,0.000,0.068,0,0,47263,2388
R018,c1e0ce2,vtsel_top,signoff,0.189,0.000,0.058,0,0,250863,10744
