run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place-01,pdn,,,,,,
place-02,place,-53.125,-26817.3,,,,
place-03,place,-13.383,-26660.0,,,,991569
place-04,place,-14.835,-28146.4,,,,1044915
place-05,place,-8.331,-16762.2,,0,,1031958
place-06,place,-10.552,-20462.5,,,,1038719
cts-01,cts,-8.151,-14134.6,0.050,,,1227148
cts-02,cts,-12.234,-22534.5,-4.090,,,1189007
place-07,global,-34.366,-249.9,,,,920420
place-08a,place,-4.328,-434.2,,,,
place-08e,place,-4.328,-76.7,,,,
place-08d,place,-4.030,-70.2,,,,
place-09,place,-3.784,-57.3,,,,939585
route-01,route,-11.043,-13743.1,-0.371,0,22289,1229216
cts-03,cts,-0.309,-0.5,0.050,,,1027471
route-02,route,-1.394,-207.3,-1.007,0,0,1028600
route-03,eco,-2.195,-326.9,-0.453,0,0,
eco-01,eco,-0.694,-21.1,0.010,,0,
route-04,eco,-2.014,-160.9,0.003,0,0,1188401
route-05,eco,0.128,0.0,0.050,0,0,1122651
route-06,eco,-0.350,-5.8,0.043,0,0,1121390
route-07,eco,0.085,0.0,0.036,0,0,1121051
route-08,groute,-1.112,-1.2,-0.048,18,,
route-09,eco,0.056,0.0,0.034,0,0,1156397
route-10,route,0.22,0.0,-0.10,0,0,
route-13,eco,0.373,0.0,0.027,0,0,
route-14,fanout,0.373,0.0,0.028,0,0,1130774
route-15,eco,0.311,0.0,0.034,0,0,
route-16,route,0.180,0.0,-0.522,0,0,
route-16,eco,0.275,0.0,0.027,0,0,
route-17,route,0.180,0.0,-0.522,0,0,
route-16,fanout,0.286,0.0,0.034,0,0,
route-16,place,-3.838,-57.3,-0.545,,,
route-16,cts,0.374,0.0,0.050,,,
route-16,groute,-0.082,-0.5,-0.039,0,,
route-19,cts,-2.401,-41.1,0.051,,,
route-20,place,-0.248,-5.0,-1.300,,,
route-20,cts,-0.566,-7.0,0.054,,,
route-20,groute,-1.014,-59.3,-0.093,0,,
route-20,route,-1.227,-68.4,-0.054,,0,
route-21,cts,-0.047,-0.0,-0.003,,,
route-23,place,-0.248,-4.9,-1.300,,,
route-23,cts,-0.047,-0.0,0.050,,,
route-23,groute,0.138,0.0,-0.124,0,,
route-23,route,0.029,0.0,-0.351,0,0,
route-23,eco,0.027,0.0,0.050,0,0,
route-23,fanout,0.029,0.0,0.050,0,0,
route-24,place,-0.248,-4.9,-1.300,,,
route-24,cts,-0.047,-0.0,0.050,,,
route-24,groute,0.138,0.0,-0.124,0,,
route-24,route,0.029,0.0,-0.351,0,0,
route-24,eco,0.027,0.0,0.050,0,0,
route-24,fanout,0.029,0.0,0.050,0,0,
route-25,groute,0.138,0.0,-0.124,0,,
route-25,route,0.054,0.0,-0.429,0,0,
route-25,eco,0.043,0.0,0.050,0,0,
route-25,fanout,0.036,0.0,0.049,0,0,
route-26,cts,-0.232,-0.2,0.050,,,
route-26,groute,0.030,0.0,-0.039,0,,
route-26,route,-0.062,-0.4,-0.330,0,0,
route-26,eco,-0.099,-0.2,0.050,0,0,
route-26,fanout,-0.099,-0.2,0.050,0,0,
