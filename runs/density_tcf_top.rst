Density of tcf_top
==================

Layout ``build/tcf_top/filled/tcf_top.gds``, top cell tcf_top.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is make signoff, the kit's density deck on build/tcf_top/filled/tcf_top.gds, in which the deck took 2630.41 s.

The measured area is 7856809.57 um², the layout's extent since the layout has no prBoundary or EdgeSeal boundary. Its windows are 800 um squares stepped by half their size, with extra windows along the top and right edges, each ratio taken over the window's part inside that area. The run lowered the minimum-window limits to 100% so that every window is reported with its ratio. Global limits are as printed in the deck's Density Report, window limits are the kit's rule values, and a window maximum counts as met only when the deck left no marker at the kit's limit.

.. list-table::
   :header-rows: 1

   * - layer
     - global %
     - global limits %
     - window limits %
     - least window %
     - greatest window %
     - windows
     - verdict
   * - Activ
     - 34.46
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 32.75 at (4400, 344.32) to (5200, 1144.32)
     - 36.17 at (5200, 0) to (6000, 800)
     - 34
     - AFil.g not met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.93
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 40.00
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 40.21 at (4400, 344.32) to (5200, 1144.32)
     - 42.58 at (4000, 0) to (4800, 800)
     - 34
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 35.73
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 29.22 at (3200, 344.32) to (4000, 1144.32)
     - 40.63 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M2.j met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 36.30
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 31.60 at (800, 344.32) to (1600, 1144.32)
     - 40.30 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.83
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 31.79 at (2800, 344.32) to (3600, 1144.32)
     - 49.62 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 36.77
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 32.35 at (3200, 344.32) to (4000, 1144.32)
     - 38.39 at (1600, 0) to (2400, 800)
     - 34
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 33.37
     - TM1.c min 25.00, TM1.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM1.c met, TM1.d met
   * - TopMetal2
     - 44.91
     - TM2.c min 25.00, TM2.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM2.c met, TM2.d met

Windows along each edge of the measured area, least and greatest %:

.. list-table::
   :header-rows: 1

   * - layer
     - west
     - east
     - south
     - north
   * - Activ
     - 33.39 to 35.81
     - 32.75 to 35.87
     - 35.55 to 36.17
     - 32.75 to 34.26
   * - Metal1
     - 40.32 to 41.41
     - 40.28 to 41.38
     - 40.69 to 42.58
     - 40.21 to 41.60
   * - Metal2
     - 33.56 to 37.06
     - 33.36 to 40.37
     - 31.16 to 34.65
     - 29.22 to 40.63
   * - Metal3
     - 34.82 to 36.27
     - 36.11 to 40.20
     - 33.46 to 37.99
     - 31.60 to 40.30
   * - Metal4
     - 45.12 to 45.35
     - 45.29 to 49.33
     - 38.98 to 45.62
     - 31.79 to 49.62
   * - Metal5
     - 35.93 to 38.07
     - 37.60 to 37.97
     - 35.57 to 38.39
     - 32.35 to 37.83
