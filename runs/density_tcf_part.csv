level,layer,rule,scope,bound,limit_percent,measured_percent,window_box_um,windows,verdict
tcf_part,Activ,AFil.g,global,min,35.00,36.200,,,met
tcf_part,Activ,AFil.g1,global,max,55.00,36.200,,,met
tcf_part,Activ,AFil.g2,window,min,25.00,35.812,"(400, 0) to (1200, 800)",8,met
tcf_part,Activ,AFil.g3,window,max,65.00,36.190,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,GatPoly,GFil.g,global,min,15.00,18.570,,,met
tcf_part,Metal1,M1.j,global,min,35.00,40.940,,,met
tcf_part,Metal1,M1.k,global,max,60.00,40.940,,,met
tcf_part,Metal1,M1Fil.h,window,min,25.00,41.608,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,Metal1,M1Fil.k,window,max,75.00,42.665,"(400, 0) to (1200, 800)",8,met
tcf_part,Metal2,M2.j,global,min,35.00,32.660,,,not met
tcf_part,Metal2,M2.k,global,max,60.00,32.660,,,met
tcf_part,Metal2,M2Fil.h,window,min,25.00,30.619,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal2,M2Fil.k,window,max,75.00,33.095,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,Metal3,M3.j,global,min,35.00,36.010,,,met
tcf_part,Metal3,M3.k,global,max,60.00,36.010,,,met
tcf_part,Metal3,M3Fil.h,window,min,25.00,33.130,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal3,M3Fil.k,window,max,75.00,36.758,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,Metal4,M4.j,global,min,35.00,41.660,,,met
tcf_part,Metal4,M4.k,global,max,60.00,41.660,,,met
tcf_part,Metal4,M4Fil.h,window,min,25.00,38.397,"(800, 137.44) to (1600, 937.44)",8,met
tcf_part,Metal4,M4Fil.k,window,max,75.00,44.957,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,Metal5,M5.j,global,min,35.00,38.920,,,met
tcf_part,Metal5,M5.k,global,max,60.00,38.920,,,met
tcf_part,Metal5,M5Fil.h,window,min,25.00,36.433,"(898.72, 137.44) to (1698.72, 937.44)",8,met
tcf_part,Metal5,M5Fil.k,window,max,75.00,39.512,"(0, 137.44) to (800, 937.44)",8,met
tcf_part,TopMetal1,TM1.c,global,min,25.00,33.980,,,met
tcf_part,TopMetal1,TM1.d,global,max,70.00,33.980,,,met
tcf_part,TopMetal2,TM2.c,global,min,25.00,0.000,,,not met
tcf_part,TopMetal2,TM2.d,global,max,70.00,0.000,,,met
