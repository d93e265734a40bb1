run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
lane-01,2026-12-22,lane,place,30.4,0.0,-11.4,,,6003,35386
lane-02,2026-12-22,lane,place,50.8,0.0,-9.4,,,6004,35284
lane-03,2026-12-22,lane,place,-11.3,-25.0,-11.0,,,6030,35874
lane-04,2026-12-22,lane,place,39.9,0.0,-11.0,0,,6062,36131
top-01,2026-12-22,top,place,-348.1,-189649.3,,,,,
top-02,2026-12-22,top,place,-820.1,-14524.0,27.1,,,,
top-03,2026-12-22,top,place,-136.9,-402.8,23.0,,,12557,95091
top-04,2026-12-22,top,place,-248.9,-16119.5,4.8,,,14880,119206
top-05,2026-12-22,top,place,-53.0,-2654.8,25.0,,,14777,119616
top-06,2026-12-22,top,place,-66.4,-10459.2,22.7,0,,14696,118249
lane-05,2026-12-22,lane,place,65.0,0.0,-9.5,0,,6094,36156
top-07,2026-12-22,top,place,-14.5,-293.3,23.9,0,,14624,116925
top-08,2026-12-22,top,place,-89.9,-6398.8,23.4,,,14600,117165
top-09,2026-12-22,top,place,-50.7,-4953.7,25.7,0,,14582,116921
lane-06,2026-12-22,lane,signoff,45.9,0.0,4.2,0,0,5517,32849
lane-07,2026-12-22,lane,signoff,45.9,0.0,7.0,0,0,5579,33740
top-10,2026-12-22,top,place,46.3,0.0,22.7,,,14608,113479
top-11,2026-12-22,top,place,47.6,0.0,24.3,,,14586,113231
top-12,2026-12-22,top,cts,-86.8,-1994.3,9.9,,,,
top-12,2026-12-22,top,global route,-14.4,-50.8,10.0,1300,,,
top-12,2026-12-22,top,final,0.0,0.0,-3.4,0,0,16997,116184
top-13,2026-12-22,top,cts,-31.0,-349.8,10.0,,,,
top-13,2026-12-22,top,global route,-56.8,-480.5,10.3,499,,,
top-13,2026-12-22,top,final,8.6,0.0,6.8,0,0,16691,121544
top-14a,2026-12-22,top,cts,-42.9,-42.9,10.0,,,,
top-14a,2026-12-22,top,global route,-212.6,-1985.4,-64.9,1282,,,
top-14a,2026-12-22,top,final,-291.6,-291.6,4.8,,0,,
top-14b,2026-12-22,top,final,0.0,0.0,9.9,,0,,
top-14,2026-12-23,top,place,0.0,0.0,28.9,,,15432,115547
top-14,2026-12-23,top,cts,0.0,0.0,10.0,,,,
top-14,2026-12-23,top,global route,0.0,0.0,10.0,395,,,
top-14,2026-12-23,top,final,0.0,0.0,9.0,0,0,16942,132841
lane-11,2026-12-23,lane,final,40.3,0.0,7.9,0,0,5591,
top-15,2026-12-23,top,place,0.0,0.0,28.9,,,15432,115547
top-15,2026-12-23,top,cts,0.0,0.0,10.0,,,,
top-15,2026-12-23,top,global route,0.0,0.0,10.3,457,,,
top-15,2026-12-23,top,final,0.0,0.0,9.1,0,0,17244,136491
top-15,2026-12-23,top,sign-off,0.0,0.0,9.7,0,0,16435,
top-16,2026-12-23,top,place,-146.0,-146.0,23.9,,,13931,88120
top-16,2026-12-23,top,cts,-2.1,-2.1,10.0,,,,
top-16,2026-12-23,top,global route,0.0,0.0,10.4,910,,,
top-16,2026-12-23,top,final,10.1,0.0,9.0,0,0,16520,114716
top-16,2026-12-24,top,sign-off,13.6,0.0,8.6,,0,16086,
top-17,2026-12-24,top,place,-140.6,-190.9,22.8,,,14054,88451
top-17,2026-12-24,top,cts,-24.7,-47.8,9.0,,,,
top-17,2026-12-24,top,global route,26.5,0.0,10.0,9174,,,
top-17,2026-12-24,top,final,10.3,0.0,7.7,0,0,16031,
top-17,2026-12-24,top,sign-off,13.2,0.0,9.4,,0,16031,
top-18,2026-12-24,top,cts,-23.2,-45.8,10.0,,,,
top-18,2026-12-24,top,global route,-9.1,-9.1,10.1,2078,,,
top-18,2026-12-24,top,final,10.2,0.0,9.5,0,0,16124,
top-18,2026-12-24,top,sign-off,4.5,0.0,9.2,,0,16124,
lane-12,2026-12-24,lane,eco final,31.6,0.0,8.9,1,0,5623,
lane-12,2026-12-24,lane,sign-off,40.3,0.0,7.9,,0,5623,34584
top-19,2026-12-24,top,eco final,6.0,0.0,9.5,0,0,16127,
top-19,2026-12-24,top,sign-off,4.5,0.0,9.2,,0,16127,
lane-13,2026-12-25,lane,eco global route,-22.0,,10.1,,,,
lane-13,2026-12-25,lane,eco final,25.9,0.0,8.5,,0,,
lane-14,2026-12-25,lane,eco global route,-5.6,,10.5,,,,
lane-14,2026-12-25,lane,eco final,18.2,0.0,7.8,,0,,
top-20,2026-12-25,top,eco final,0.4,0.0,9.6,44,0,,
top-21,2026-12-25,top,eco final,-140.7,-3349.2,9.5,45,0,,
lane-15,2026-12-25,lane,eco final,6.9,0.0,9.1,,0,,
top-22,2026-12-25,top,eco final,-7.4,-26.9,9.5,,0,,
lane-16,2026-12-25,lane,eco final,7.0,0.0,10.1,,0,,
lane-16,2026-12-25,lane,sign-off (part),39.2,0.0,9.9,,,,
top-23,2026-12-25,top,eco final,-162.6,,9.5,,0,,
lane-16,2026-12-25,lane,sign-off,39.2,0.0,9.9,,0,6074,38466
top-24,2026-12-25,top,eco final,-6.9,-46.6,9.5,,0,,
top-24,2026-12-25,top,eco last repair,0.0,0.0,9.5,,0,,
lane-17,2026-12-25,lane,eco final,8.4,0.0,10.5,,0,,
lane-17,2026-12-25,lane,sign-off,36.0,0.0,9.8,,0,6081,38570
top-25,2026-12-25,top,eco final,2.7,0.0,9.4,,0,,
top-26,2026-12-25,top,eco final,5.0,0.0,9.5,,0,,
top-26,2026-12-25,top,eco last repair (8 threads),5.4,0.0,9.5,,0,,
lane-18,2026-12-25,lane,eco final,6.8,0.0,10.5,,0,,
lane-18,2026-12-25,lane,sign-off,35.5,0.0,9.7,,0,6103,38769
top-27,2026-12-25,top,eco final,7.9,0.0,9.5,,0,,
release-1.2,2026-12-25,lane,sign-off (clean build; release bars),35.5,0.0,9.7,,0,6103,38769
release-1.2,2026-12-26,lane,sign-off (release build; release bars),35.5,0.0,9.7,,0,6103,38769
release-1.2,2026-12-26,top,sign-off (release build; release bars),6.8,0.0,9.4,,0,16174,100594
