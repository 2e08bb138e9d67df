level,layer,rule,scope,bound,limit_percent,measured_percent,window_box_um,windows,verdict
tcf_top,Activ,AFil.g,global,min,35.00,34.270,,,not met
tcf_top,Activ,AFil.g1,global,max,55.00,34.270,,,met
tcf_top,Activ,AFil.g2,window,min,25.00,32.574,"(4800, 344.32) to (5600, 1144.32)",34,met
tcf_top,Activ,AFil.g3,window,max,65.00,36.077,"(5200, 0) to (6000, 800)",34,met
tcf_top,GatPoly,GFil.g,global,min,15.00,18.890,,,met
tcf_top,Metal1,M1.j,global,min,35.00,40.580,,,met
tcf_top,Metal1,M1.k,global,max,60.00,40.580,,,met
tcf_top,Metal1,M1Fil.h,window,min,25.00,40.471,"(4400, 344.32) to (5200, 1144.32)",34,met
tcf_top,Metal1,M1Fil.k,window,max,75.00,43.147,"(4000, 0) to (4800, 800)",34,met
tcf_top,Metal2,M2.j,global,min,35.00,36.120,,,met
tcf_top,Metal2,M2.k,global,max,60.00,36.120,,,met
tcf_top,Metal2,M2Fil.h,window,min,25.00,28.923,"(3200, 344.32) to (4000, 1144.32)",34,met
tcf_top,Metal2,M2Fil.k,window,max,75.00,40.807,"(6000, 344.32) to (6800, 1144.32)",34,met
tcf_top,Metal3,M3.j,global,min,35.00,36.390,,,met
tcf_top,Metal3,M3.k,global,max,60.00,36.390,,,met
tcf_top,Metal3,M3Fil.h,window,min,25.00,31.340,"(2800, 344.32) to (3600, 1144.32)",34,met
tcf_top,Metal3,M3Fil.k,window,max,75.00,39.771,"(6000, 344.32) to (6800, 1144.32)",34,met
tcf_top,Metal4,M4.j,global,min,35.00,41.800,,,met
tcf_top,Metal4,M4.k,global,max,60.00,41.800,,,met
tcf_top,Metal4,M4Fil.h,window,min,25.00,30.979,"(2800, 344.32) to (3600, 1144.32)",34,met
tcf_top,Metal4,M4Fil.k,window,max,75.00,48.850,"(6000, 344.32) to (6800, 1144.32)",34,met
tcf_top,Metal5,M5.j,global,min,35.00,37.540,,,met
tcf_top,Metal5,M5.k,global,max,60.00,37.540,,,met
tcf_top,Metal5,M5Fil.h,window,min,25.00,33.318,"(3200, 344.32) to (4000, 1144.32)",34,met
tcf_top,Metal5,M5Fil.k,window,max,75.00,38.160,"(6000, 344.32) to (6800, 1144.32)",34,met
tcf_top,TopMetal1,TM1.c,global,min,25.00,33.780,,,met
tcf_top,TopMetal1,TM1.d,global,max,70.00,33.780,,,met
tcf_top,TopMetal2,TM2.c,global,min,25.00,43.810,,,met
tcf_top,TopMetal2,TM2.d,global,max,70.00,43.810,,,met
