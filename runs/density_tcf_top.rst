Density of tcf_top
==================

Layout ``build/tcf_top_eco/filled/tcf_top.gds``, top cell tcf_top.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is make signoff, the kit's density deck on build/tcf_top_eco/filled/tcf_top.gds, in which the deck took 3166.1 s.

The measured area is 7804167.78 um², the layout's extent since the layout has no prBoundary or EdgeSeal boundary. Its windows are 800 um squares stepped by half their size, with extra windows along the top and right edges, each ratio taken over the window's part inside that area. The run lowered the minimum-window limits to 100% so that every window is reported with its ratio. Global limits are as printed in the deck's Density Report, window limits are the kit's rule values, and a window maximum counts as met only when the deck left no marker at the kit's limit.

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
     - 34.37
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 32.59 at (4400, 340.48) to (5200, 1140.48)
     - 36.13 at (5200, 0) to (6000, 800)
     - 34
     - AFil.g not met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 19.06
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 39.87
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 39.84 at (0, 340.48) to (800, 1140.48)
     - 42.58 at (4000, 0) to (4800, 800)
     - 34
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 36.20
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 30.15 at (3200, 340.48) to (4000, 1140.48)
     - 41.10 at (6000, 340.48) to (6800, 1140.48)
     - 34
     - M2.j met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 36.18
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 31.13 at (800, 340.48) to (1600, 1140.48)
     - 40.40 at (6000, 340.48) to (6800, 1140.48)
     - 34
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 42.00
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 32.82 at (2800, 340.48) to (3600, 1140.48)
     - 48.88 at (6000, 340.48) to (6800, 1140.48)
     - 34
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 36.72
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 33.09 at (1200, 340.48) to (2000, 1140.48)
     - 38.12 at (1600, 0) to (2400, 800)
     - 34
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 33.24
     - TM1.c min 25.00, TM1.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM1.c met, TM1.d met
   * - TopMetal2
     - 44.81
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
     - 33.35 to 35.60
     - 32.73 to 35.65
     - 35.50 to 36.13
     - 32.59 to 34.33
   * - Metal1
     - 39.84 to 41.09
     - 39.90 to 41.06
     - 40.85 to 42.58
     - 39.84 to 41.26
   * - Metal2
     - 34.35 to 37.05
     - 34.20 to 40.37
     - 31.54 to 35.82
     - 30.15 to 41.10
   * - Metal3
     - 34.24 to 35.78
     - 35.85 to 39.66
     - 33.79 to 38.48
     - 31.13 to 40.40
   * - Metal4
     - 44.17 to 44.70
     - 44.66 to 48.27
     - 39.49 to 45.15
     - 32.82 to 48.88
   * - Metal5
     - 35.34 to 37.09
     - 36.90 to 37.41
     - 35.45 to 38.12
     - 33.09 to 37.70
