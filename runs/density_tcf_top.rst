Density of tcf_top
==================

Layout ``build/tcf_top/filled/tcf_top.gds``, top cell tcf_top.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is the kit's density deck on release 1.6's filled GDS, build/tcf_top/filled/tcf_top.gds, in which the deck took 2536.41 s.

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
     - 34.38
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 32.49 at (4400, 344.32) to (5200, 1144.32)
     - 36.20 at (5200, 0) to (6000, 800)
     - 34
     - AFil.g not met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.95
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 39.97
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 40.13 at (4400, 344.32) to (5200, 1144.32)
     - 42.61 at (2400, 0) to (3200, 800)
     - 34
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 35.88
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 29.20 at (3200, 344.32) to (4000, 1144.32)
     - 40.34 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M2.j met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 35.96
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 30.88 at (2400, 344.32) to (3200, 1144.32)
     - 39.03 at (6065.92, 344.32) to (6865.92, 1144.32)
     - 34
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.82
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 31.55 at (3200, 344.32) to (4000, 1144.32)
     - 49.06 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 36.90
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 32.84 at (4800, 344.32) to (5600, 1144.32)
     - 37.76 at (1600, 0) to (2400, 800)
     - 34
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 33.35
     - TM1.c min 25.00, TM1.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM1.c met, TM1.d met
   * - TopMetal2
     - 44.94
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
     - 33.47 to 35.92
     - 32.85 to 35.91
     - 35.36 to 36.20
     - 32.49 to 34.23
   * - Metal1
     - 40.16 to 41.30
     - 40.14 to 41.27
     - 40.79 to 42.61
     - 40.13 to 41.64
   * - Metal2
     - 33.83 to 37.08
     - 33.71 to 40.29
     - 31.30 to 34.95
     - 29.20 to 40.34
   * - Metal3
     - 35.29 to 35.90
     - 36.47 to 39.03
     - 33.03 to 37.81
     - 30.88 to 39.03
   * - Metal4
     - 44.56 to 45.31
     - 45.31 to 48.91
     - 38.99 to 45.33
     - 31.55 to 49.06
   * - Metal5
     - 34.98 to 37.27
     - 36.75 to 37.22
     - 35.92 to 37.76
     - 32.84 to 37.23
