level,layer,rule,scope,bound,limit_percent,measured_percent,window_box_um,windows,verdict
tcf_part,Activ,AFil.g,global,min,35.00,36.110,,,met
tcf_part,Activ,AFil.g1,global,max,55.00,36.110,,,met
tcf_part,Activ,AFil.g2,window,min,25.00,35.601,"(897.76, 137.44) to (1697.76, 937.44)",8,met
tcf_part,Activ,AFil.g3,window,max,65.00,36.263,"(800, 0) to (1600, 800)",8,met
tcf_part,GatPoly,GFil.g,global,min,15.00,18.600,,,met
tcf_part,Metal1,M1.j,global,min,35.00,40.970,,,met
tcf_part,Metal1,M1.k,global,max,60.00,40.970,,,met
tcf_part,Metal1,M1Fil.h,window,min,25.00,41.551,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,Metal1,M1Fil.k,window,max,75.00,42.609,"(400, 0) to (1200, 800)",8,met
tcf_part,Metal2,M2.j,global,min,35.00,32.880,,,not met
tcf_part,Metal2,M2.k,global,max,60.00,32.880,,,met
tcf_part,Metal2,M2Fil.h,window,min,25.00,30.706,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal2,M2Fil.k,window,max,75.00,33.321,"(0, 0) to (800, 800)",8,met
tcf_part,Metal3,M3.j,global,min,35.00,35.740,,,met
tcf_part,Metal3,M3.k,global,max,60.00,35.740,,,met
tcf_part,Metal3,M3Fil.h,window,min,25.00,32.681,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal3,M3Fil.k,window,max,75.00,36.415,"(0, 0) to (800, 800)",8,met
tcf_part,Metal4,M4.j,global,min,35.00,41.630,,,met
tcf_part,Metal4,M4.k,global,max,60.00,41.630,,,met
tcf_part,Metal4,M4Fil.h,window,min,25.00,38.325,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal4,M4Fil.k,window,max,75.00,44.961,"(0, 0) to (800, 800)",8,met
tcf_part,Metal5,M5.j,global,min,35.00,39.050,,,met
tcf_part,Metal5,M5.k,global,max,60.00,39.050,,,met
tcf_part,Metal5,M5Fil.h,window,min,25.00,37.250,"(897.76, 137.44) to (1697.76, 937.44)",8,met
tcf_part,Metal5,M5Fil.k,window,max,75.00,38.897,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,TopMetal1,TM1.c,global,min,25.00,34.000,,,met
tcf_part,TopMetal1,TM1.d,global,max,70.00,34.000,,,met
tcf_part,TopMetal2,TM2.c,global,min,25.00,0.000,,,not met
tcf_part,TopMetal2,TM2.d,global,max,70.00,0.000,,,met
