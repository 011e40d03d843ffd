run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,commit
slice-synth-1,2026-12-23,omb_slice,synth,,,,,,71187,10991.2,643bd74+wt
slice-place-1,2026-12-23,omb_slice,place,-0.250,-261.150,-0.010,,,,,643bd74+wt
slice-synth-2,2026-12-23,omb_slice,synth,,,,,,68144,10753.1,fd61c13+wt
slice-place-2,2026-12-23,omb_slice,place,-0.362,-349.659,,,,,12391,fd61c13+wt
slice-place-3,2026-12-23,omb_slice,place,-0.197,-248.588,-0.010,0.0996,,82429,12410.8,fd61c13+wt
slice-synth-4,2026-12-23,omb_slice,synth,,,,,,83906,13137.4,91681ca+wt
slice-place-4,2026-12-23,omb_slice,place,-0.095,-42.326,-0.008,0.0987,,95917,14970.1,91681ca+wt
top-place-1,2026-12-23,omb_top,place,-1.128,-93.134,-0.002,0,,30868,5310,fd61c13+wt
top-place-2,2026-12-23,omb_top,place,-0.482,-36.262,-0.003,,,34905,5947,85deedf+wt
top-place-2a,2026-12-23,omb_top,place,-0.503,,,,,,,91681ca+wt
top-place-3,2026-12-23,omb_top,place,-0.266,-6.779,0.000,,,33851,5874,7729f71+wt
top-place-3d,2026-12-23,omb_top,place,-0.223,-4.961,,,,,,7729f71+wt
top-place-4,2026-12-23,omb_top,place,-0.354,-9.590,0.000,0,,39594,5671,7729f71+wt
top-place-4f,2026-12-23,omb_top,place,-0.008,-0.023,0.000,,,38740,5606,7729f71+wt
top-place-5,2026-12-23,omb_top,place,-0.036,-0.292,,,,,,32c644b
slice-synth-5,2026-12-23,omb_slice,synth,,,,,,83802,13127.9,7729f71
slice-place-5,2026-12-23,omb_slice,place,-0.091,-47.311,-0.009,,,95960,14966.4,7729f71
slice-place-5b,2026-12-23,omb_slice,place,-0.091,-47.311,-0.009,,,95960,14966.4,88986b7
slice-synth-7,2026-12-23,omb_slice,synth,,,,,,72928,11155.7,2e43697
slice-place-7,2026-12-23,omb_slice,place,-0.006,-0.026,-0.009,,,80922,12254.7,2e43697
slice-cts-7,2026-12-23,omb_slice,cts,-0.050,-3.062,-0.013,,,87562,12915.5,2e43697
slice-grt-7e,2026-12-24,omb_slice,grt,-0.244,-218.154,-0.030,1,,87562,12915.5,2e43697
top-place-6,2026-12-23,omb_top,place,-0.067,-0.739,0.000,,,40167,6299.6,da83756+wt
top-place-7,2026-12-23,omb_top,place,-0.116,-2.272,0.000,,,40816,6387.7,86c141c
top-place-8,2026-12-24,omb_top,place,-0.103,-0.124,0.000,,,39827,6383.2,b6338ab+wt
top-grt-8,2026-12-24,omb_top,grt,,,,2964,,,,e4a4851
slice-grt-7f,2026-12-24,omb_slice,grt,-0.084,-15.378,,1,,,,2e43697
slice-synth-6,2026-12-23,omb_slice,synth,,,,,,72928,11155.7,2e43697
slice-place-6,2026-12-23,omb_slice,place,-0.003,-0.022,-0.009,,,81032,12265.1,2e43697
slice-synth-8,2026-12-23,omb_slice,synth,,,,,,66004,10436.7,6860062
slice-place-8,2026-12-23,omb_slice,place,-0.068,-13.839,-0.009,,,75941,11708.0,6860062
slice-synth-9,2026-12-23,omb_slice,synth,,,,,,69265,10767.4,89e9c16
slice-place-9,2026-12-24,omb_slice,place,-0.019,-0.925,-0.009,,,77772,11917.2,89e9c16
slice-cts-10,2026-12-24,omb_slice,cts,-0.053,,,,,,,89e9c16
top-place-9,2026-12-24,omb_top,place,-0.155,-0.156,0.000,,,37526,6163.6,931533d
top-place-10,2026-12-24,omb_top,place,-0.059,-0.073,0.000,,,38784,6257.0,ace4614
top-place-12,2026-12-24,omb_top,place,-0.003,-0.020,-0.000,,,39453,6336.4,c5f5995
slice-cts-11,2026-12-24,omb_slice,cts,-0.055,-6.958,0.010,,,79463,9960.1,9eba12b
slice-grt-11,2026-12-24,omb_slice,grt,-0.064,-23.830,0.010,0,,84841,10358.5,9eba12b
top-grt-14,2026-12-24,omb_top,grt,,,,1923,,,,51c2b80
top-grt-15,2026-12-24,omb_top,grt,,,,1216,,,,51c2b80+wt
top-place-16,2026-12-24,omb_top,place,-0.003,-0.020,-0.000,,,42073,,9759506
top-cts-16,2026-12-24,omb_top,cts,-0.108,-6.044,-0.049,,,46970,7085.2,9759506
top-grt-16,2026-12-24,omb_top,grt,,,,0,,,,9759506
slice-route-11,2026-12-24,omb_slice,route,,,,,5,,,9eba12b
slice-final-11,2026-12-24,omb_slice,signoff,-0.054,-7.693,-0.001,,6,81534,10262.0,9eba12b
top-place-17,2026-12-24,omb_top,place,-0.004,-0.021,-0.000,,,39536,6346.0,9b1f5f4
top-cts-17,2026-12-24,omb_top,cts,-0.084,-0.216,-0.046,,,43714,6854.0,9b1f5f4
top-grt-17a,2026-12-24,omb_top,grt,,,,204,,,,9b1f5f4
top-grt-17b,2026-12-24,omb_top,grt,,,,8,,,,123b2de
top-grt-17,2026-12-24,omb_top,grt,-0.044,-0.395,-0.016,8,,,,82402e7
top-route-17,2026-12-24,omb_top,route,,,,,6295,,,82402e7
top-final-17,2026-12-24,omb_top,signoff,-0.120,-1.461,-0.032,,6295,43714,6854.0,82402e7
top-place-18,2026-12-24,omb_top,place,-0.004,-0.029,-0.000,,,38952,6299.1,9db7793
top-cts-18,2026-12-24,omb_top,cts,-0.086,-1.031,-0.034,,,43226,6811.1,9db7793
top-grt-18,2026-12-24,omb_top,grt,-0.089,-2.219,-0.041,6,,,,9db7793
top-place-19,2026-12-24,omb_top,place,-0.002,-0.009,-0.000,,,38933,6302.2,5101c1c
top-cts-19,2026-12-24,omb_top,cts,-0.172,-0.586,-0.048,,,42671,6772.6,5101c1c
top-grt-19,2026-12-24,omb_top,grt,-0.072,-1.568,-0.014,4,,,,5101c1c
slice-synth-12,2026-12-25,omb_slice,synth,,,,,,71897,11092.1,b7f0b54
slice-place-12,2026-12-25,omb_slice,place,-0.111,-43.848,-0.010,,,82959,12500,b7f0b54
top-cts-20,2026-12-25,omb_top,cts,-0.130,-21.256,-0.043,,,45806,7174.7,069914f
top-cts-22,2026-12-25,omb_top,cts,-0.065,-2.022,-0.031,,,46802,7323.4,ae5ed80
top-grt-22,2026-12-25,omb_top,grt,-0.134,-4.329,-0.011,6,,,,ae5ed80
slice-place-13,2026-12-25,omb_slice,place,-0.082,-28.403,,,,,,be118d5
top-cts-23,2026-12-25,omb_top,cts,-0.067,-1.915,-0.031,,,46830,7334.8,25eb756
top-grt-23,2026-12-25,omb_top,grt,-0.142,-4.023,-0.010,6,,,,25eb756
top-place-21,2026-12-25,omb_top,place,-0.067,-6.100,0.000,,,43077,6791.2,2b90985
top-grt-21,2026-12-25,omb_top,grt,-0.628,-117.265,-0.000,4,,,,2b90985
top-place-24,2026-12-25,omb_top,place,-0.005,-0.025,0.000,,,40947,6603.3,bbe3a9d
top-cts-24,2026-12-25,omb_top,cts,-0.037,-0.207,-0.044,,,48091,7383.9,bbe3a9d
slice-place-14,2026-12-25,omb_slice,place,-0.014,-0.409,,,,,,1eae524
slice-cts-14,2026-12-25,omb_slice,cts,-0.043,-7.687,0.010,,,,,1eae524
slice-grt-14,2026-12-25,omb_slice,grt,-0.101,-18.006,0.010,0,,,,1eae524
top-place-24,2026-12-25,omb_top,place,-0.005,-0.025,0.000,,,40947,6603.3,7d3b55f
top-cts-24,2026-12-25,omb_top,cts,-0.037,-0.381,-0.044,,,45705,7199.4,b07f247
top-grt-24,2026-12-25,omb_top,grt,-0.066,-1.414,-0.009,4,,,,b07f247
top-cts-25,2026-12-25,omb_top,cts,-0.026,-0.230,-0.044,,,45729,7202.2,6beb88d
top-grt-25,2026-12-25,omb_top,grt,-0.063,-1.353,-0.007,4,,,,6beb88d
slice-route-14,2026-12-25,omb_slice,route,,,,,2,,,1eae524
slice-final-14,2026-12-25,omb_slice,final,-0.071,-7.768,,,2,,,1eae524
slice-eco-14,2026-12-25,omb_slice,eco,-0.043,-0.426,0.005,,2,,,ef37f8c
top-grt-26a,2026-12-25,omb_top,grt,-0.083,-1.156,-0.007,6,,46025,7220.3,47bad7f
top-grt-26b,2026-12-25,omb_top,grt,-0.038,-0.138,-0.009,6,,46110,7232.1,b4db7f6
slice-cts-15,2026-12-25,omb_slice,cts,-0.008,-0.022,0.010,,,,,fe2ff7d
slice-grt-15,2026-12-25,omb_slice,grt,-0.028,-0.835,0.010,3,,,,fe2ff7d
top-route-26b,2026-12-25,omb_top,route,,,,,0,,,b4db7f6
top-final-26b,2026-12-25,omb_top,final,-0.008,-0.021,,,0,,,b4db7f6
slice-cts-15c,2026-12-25,omb_slice,cts,-0.039,-1.848,0.010,,,,,ccef32d
slice-grt-15c,2026-12-25,omb_slice,grt,-0.080,-6.538,,5,,,,ccef32d
slice-cts-15d,2026-12-25,omb_slice,cts,-0.008,-0.042,0.010,,,,,16be45a
slice-grt-15d,2026-12-25,omb_slice,grt,-0.028,-0.835,,3,,,,16be45a
top-grt-27,2026-12-25,omb_top,grt,-0.030,-0.100,-0.008,6,,46094,7230.6,16be45a
top-grt-28,2026-12-25,omb_top,grt,-0.016,-0.122,-0.007,7,,46745,7288.1,6e30a63
slice-route-15d,2026-12-25,omb_slice,route,,,,,7,,,16be45a
slice-final-15d,2026-12-25,omb_slice,final,-0.012,-0.061,,,7,,,16be45a
slice-cts-16,2026-12-25,omb_slice,cts,-0.008,-0.042,0.010,,,,,84c0ae6
slice-grt-16,2026-12-25,omb_slice,grt,-0.039,-0.580,,0,,,,84c0ae6
slice-route-16,2026-12-26,omb_slice,route,,,,,0,,,84c0ae6
slice-final-16,2026-12-26,omb_slice,final,-0.011,-0.097,,,0,,,84c0ae6
slice-eco-16,2026-12-26,omb_slice,eco,0.004,0.000,0.005,,0,,,9e92da7
top-grt-29,2026-12-26,omb_top,grt,-0.059,-0.395,-0.007,4,,46819,7296.5,ffa5d97
slice-eco-16b,2026-12-26,omb_slice,eco,0.004,0.000,0.001,,1,,,31322b6
top-grt-30,2026-12-26,omb_top,grt,-0.048,-0.385,-0.012,4,,46870,7302.0,fd8b997
slice-eco-16c,2026-12-26,omb_slice,eco,,,,1,2,,,c76f628
slice-eco-16d,2026-12-26,omb_slice,eco,0.012,0.000,0.001,0,0,,,320922b
slice-eco-16e,2026-12-26,omb_slice,eco,0.012,0.000,-0.000025,0,0,,,480dd02
top-grt-31,2026-12-26,omb_top,grt,-0.049,-0.432,-0.007,4,,46865,7306.1,480dd02
slice-trim-16,2026-12-26,omb_slice,trim,0.012,0.000,0.004,,0,,10251.3,66355a3
top-route-31,2026-12-26,omb_top,route,,,,,0,,,480dd02
top-final-31,2026-12-26,omb_top,final,-0.006,-0.006,-0.013,,0,,7306.1,480dd02
top-eco-31,2026-12-26,omb_top,eco,0.001,0.000,0.003,,0,,7356.6,7824246
top-route-32,2026-12-27,omb_top,route,,,,,0,,,401fe3d
top-final-32,2026-12-27,omb_top,final,-0.006,-0.006,-0.013,,0,,7306.1,401fe3d
top-eco-32,2026-12-27,omb_top,eco,0.001,0.000,0.003,,0,47294,7356.6,401fe3d
