run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
lane-01,2026-12-22,lane,place,30.4,0.0,-11.4,,,6003,35386
lane-02,2026-12-22,lane,place,50.8,0.0,-9.4,,,6004,35284
lane-03,2026-12-22,lane,place,-11.3,-25.0,-11.0,,,6030,35874
lane-04,2026-12-22,lane,place,39.9,0.0,-11.0,0,,6062,36131
