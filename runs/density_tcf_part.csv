level,layer,rule,scope,bound,limit_percent,measured_percent,window_box_um,windows,verdict
tcf_part,Activ,AFil.g,global,min,35.00,36.110,,,met
tcf_part,Activ,AFil.g1,global,max,55.00,36.110,,,met
tcf_part,Activ,AFil.g2,window,min,25.00,35.735,"(400, 0) to (1200, 800)",8,met
tcf_part,Activ,AFil.g3,window,max,65.00,36.186,"(800, 133.66) to (1600, 933.66)",8,met
tcf_part,GatPoly,GFil.g,global,min,15.00,18.730,,,met
tcf_part,Metal1,M1.j,global,min,35.00,41.040,,,met
tcf_part,Metal1,M1.k,global,max,60.00,41.040,,,met
tcf_part,Metal1,M1Fil.h,window,min,25.00,41.656,"(0, 133.66) to (800, 933.66)",8,met
tcf_part,Metal1,M1Fil.k,window,max,75.00,42.665,"(400, 0) to (1200, 800)",8,met
tcf_part,Metal2,M2.j,global,min,35.00,33.380,,,not met
tcf_part,Metal2,M2.k,global,max,60.00,33.380,,,met
tcf_part,Metal2,M2Fil.h,window,min,25.00,30.924,"(800, 133.66) to (1600, 933.66)",8,met
tcf_part,Metal2,M2Fil.k,window,max,75.00,34.054,"(0, 0) to (800, 800)",8,met
tcf_part,Metal3,M3.j,global,min,35.00,36.420,,,met
tcf_part,Metal3,M3.k,global,max,60.00,36.420,,,met
tcf_part,Metal3,M3Fil.h,window,min,25.00,33.368,"(800, 133.66) to (1600, 933.66)",8,met
tcf_part,Metal3,M3Fil.k,window,max,75.00,37.160,"(0, 0) to (800, 800)",8,met
tcf_part,Metal4,M4.j,global,min,35.00,41.840,,,met
tcf_part,Metal4,M4.k,global,max,60.00,41.840,,,met
tcf_part,Metal4,M4Fil.h,window,min,25.00,38.855,"(800, 133.66) to (1600, 933.66)",8,met
tcf_part,Metal4,M4Fil.k,window,max,75.00,44.580,"(0, 0) to (800, 800)",8,met
tcf_part,Metal5,M5.j,global,min,35.00,39.000,,,met
tcf_part,Metal5,M5.k,global,max,60.00,39.000,,,met
tcf_part,Metal5,M5Fil.h,window,min,25.00,36.773,"(800, 0) to (1600, 800)",8,met
tcf_part,Metal5,M5Fil.k,window,max,75.00,39.166,"(0, 133.66) to (800, 933.66)",8,met
tcf_part,TopMetal1,TM1.c,global,min,25.00,34.010,,,met
tcf_part,TopMetal1,TM1.d,global,max,70.00,34.010,,,met
tcf_part,TopMetal2,TM2.c,global,min,25.00,0.000,,,not met
tcf_part,TopMetal2,TM2.d,global,max,70.00,0.000,,,met
