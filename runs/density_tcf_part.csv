level,layer,rule,scope,bound,limit_percent,measured_percent,window_box_um,windows,verdict
tcf_part,Activ,AFil.g,global,min,35.00,35.960,,,met
tcf_part,Activ,AFil.g1,global,max,55.00,35.960,,,met
tcf_part,Activ,AFil.g2,window,min,25.00,35.603,"(897.76, 137.44) to (1697.76, 937.44)",8,met
tcf_part,Activ,AFil.g3,window,max,65.00,36.174,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,GatPoly,GFil.g,global,min,15.00,18.540,,,met
tcf_part,Metal1,M1.j,global,min,35.00,41.690,,,met
tcf_part,Metal1,M1.k,global,max,60.00,41.690,,,met
tcf_part,Metal1,M1Fil.h,window,min,25.00,42.084,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,Metal1,M1Fil.k,window,max,75.00,43.228,"(400, 0) to (1200, 800)",8,met
tcf_part,Metal2,M2.j,global,min,35.00,33.200,,,not met
tcf_part,Metal2,M2.k,global,max,60.00,33.200,,,met
tcf_part,Metal2,M2Fil.h,window,min,25.00,30.860,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal2,M2Fil.k,window,max,75.00,33.306,"(0, 0) to (800, 800)",8,met
tcf_part,Metal3,M3.j,global,min,35.00,36.150,,,met
tcf_part,Metal3,M3.k,global,max,60.00,36.150,,,met
tcf_part,Metal3,M3Fil.h,window,min,25.00,32.992,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal3,M3Fil.k,window,max,75.00,36.346,"(0, 0) to (800, 800)",8,met
tcf_part,Metal4,M4.j,global,min,35.00,41.670,,,met
tcf_part,Metal4,M4.k,global,max,60.00,41.670,,,met
tcf_part,Metal4,M4Fil.h,window,min,25.00,37.694,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal4,M4Fil.k,window,max,75.00,44.915,"(0, 0) to (800, 800)",8,met
tcf_part,Metal5,M5.j,global,min,35.00,39.880,,,met
tcf_part,Metal5,M5.k,global,max,60.00,39.880,,,met
tcf_part,Metal5,M5Fil.h,window,min,25.00,37.072,"(897.76, 137.44) to (1697.76, 937.44)",8,met
tcf_part,Metal5,M5Fil.k,window,max,75.00,39.525,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,TopMetal1,TM1.c,global,min,25.00,34.530,,,met
tcf_part,TopMetal1,TM1.d,global,max,70.00,34.530,,,met
tcf_part,TopMetal2,TM2.c,global,min,25.00,0.000,,,not met
tcf_part,TopMetal2,TM2.d,global,max,70.00,0.000,,,met
