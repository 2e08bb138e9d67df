Density of tcf_top
==================

Layout ``build/tcf_top/filled/tcf_top.gds``, top cell tcf_top.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is make signoff, the kit's density deck on build/tcf_top/filled/tcf_top.gds, in which the deck took 6106.36 s.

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
     - 34.27
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 32.57 at (4800, 344.32) to (5600, 1144.32)
     - 36.08 at (5200, 0) to (6000, 800)
     - 34
     - AFil.g not met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.89
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 40.58
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 40.47 at (4400, 344.32) to (5200, 1144.32)
     - 43.15 at (4000, 0) to (4800, 800)
     - 34
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 36.12
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 28.92 at (3200, 344.32) to (4000, 1144.32)
     - 40.81 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M2.j met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 36.39
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 31.34 at (2800, 344.32) to (3600, 1144.32)
     - 39.77 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.80
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 30.98 at (2800, 344.32) to (3600, 1144.32)
     - 48.85 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 37.54
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 33.32 at (3200, 344.32) to (4000, 1144.32)
     - 38.16 at (6000, 344.32) to (6800, 1144.32)
     - 34
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 33.78
     - TM1.c min 25.00, TM1.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM1.c met, TM1.d met
   * - TopMetal2
     - 43.81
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
     - 33.51 to 35.78
     - 32.87 to 35.77
     - 35.50 to 36.08
     - 32.57 to 34.21
   * - Metal1
     - 40.60 to 41.84
     - 40.54 to 41.81
     - 40.93 to 43.15
     - 40.47 to 42.01
   * - Metal2
     - 33.76 to 37.04
     - 33.73 to 40.25
     - 31.74 to 34.35
     - 28.92 to 40.81
   * - Metal3
     - 35.81 to 36.53
     - 36.44 to 39.35
     - 33.34 to 37.27
     - 31.34 to 39.77
   * - Metal4
     - 44.36 to 45.32
     - 45.27 to 48.61
     - 38.49 to 45.32
     - 30.98 to 48.85
   * - Metal5
     - 36.12 to 37.66
     - 37.63 to 37.87
     - 36.47 to 38.09
     - 33.32 to 38.16
