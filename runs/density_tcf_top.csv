level,layer,rule,scope,bound,limit_percent,measured_percent,window_box_um,windows,verdict
tcf_top,Activ,AFil.g,global,min,35.00,34.370,,,not met
tcf_top,Activ,AFil.g1,global,max,55.00,34.370,,,met
tcf_top,Activ,AFil.g2,window,min,25.00,32.591,"(4400, 340.48) to (5200, 1140.48)",34,met
tcf_top,Activ,AFil.g3,window,max,65.00,36.127,"(5200, 0) to (6000, 800)",34,met
tcf_top,GatPoly,GFil.g,global,min,15.00,19.060,,,met
tcf_top,Metal1,M1.j,global,min,35.00,39.870,,,met
tcf_top,Metal1,M1.k,global,max,60.00,39.870,,,met
tcf_top,Metal1,M1Fil.h,window,min,25.00,39.843,"(0, 340.48) to (800, 1140.48)",34,met
tcf_top,Metal1,M1Fil.k,window,max,75.00,42.580,"(4000, 0) to (4800, 800)",34,met
tcf_top,Metal2,M2.j,global,min,35.00,36.200,,,met
tcf_top,Metal2,M2.k,global,max,60.00,36.200,,,met
tcf_top,Metal2,M2Fil.h,window,min,25.00,30.151,"(3200, 340.48) to (4000, 1140.48)",34,met
tcf_top,Metal2,M2Fil.k,window,max,75.00,41.104,"(6000, 340.48) to (6800, 1140.48)",34,met
tcf_top,Metal3,M3.j,global,min,35.00,36.180,,,met
tcf_top,Metal3,M3.k,global,max,60.00,36.180,,,met
tcf_top,Metal3,M3Fil.h,window,min,25.00,31.126,"(800, 340.48) to (1600, 1140.48)",34,met
tcf_top,Metal3,M3Fil.k,window,max,75.00,40.397,"(6000, 340.48) to (6800, 1140.48)",34,met
tcf_top,Metal4,M4.j,global,min,35.00,42.000,,,met
tcf_top,Metal4,M4.k,global,max,60.00,42.000,,,met
tcf_top,Metal4,M4Fil.h,window,min,25.00,32.820,"(2800, 340.48) to (3600, 1140.48)",34,met
tcf_top,Metal4,M4Fil.k,window,max,75.00,48.879,"(6000, 340.48) to (6800, 1140.48)",34,met
tcf_top,Metal5,M5.j,global,min,35.00,36.720,,,met
tcf_top,Metal5,M5.k,global,max,60.00,36.720,,,met
tcf_top,Metal5,M5Fil.h,window,min,25.00,33.094,"(1200, 340.48) to (2000, 1140.48)",34,met
tcf_top,Metal5,M5Fil.k,window,max,75.00,38.125,"(1600, 0) to (2400, 800)",34,met
tcf_top,TopMetal1,TM1.c,global,min,25.00,33.240,,,met
tcf_top,TopMetal1,TM1.d,global,max,70.00,33.240,,,met
tcf_top,TopMetal2,TM2.c,global,min,25.00,44.810,,,met
tcf_top,TopMetal2,TM2.d,global,max,70.00,44.810,,,met
