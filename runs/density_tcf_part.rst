Density of tcf_part
===================

Layout ``build/tcf_part/filled/tcf_part.gds``, top cell tcf_part.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is make signoff, the kit's density deck on build/tcf_part/filled/tcf_part.gds, in which the deck took 627.95 s.

The measured area is 1577063.78 um², the layout's extent since the layout has no prBoundary or EdgeSeal boundary. Its windows are 800 um squares stepped by half their size, with extra windows along the top and right edges, each ratio taken over the window's part inside that area. The run lowered the minimum-window limits to 100% so that every window is reported with its ratio. Global limits are as printed in the deck's Density Report, window limits are the kit's rule values, and a window maximum counts as met only when the deck left no marker at the kit's limit.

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
     - 36.11
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 35.73 at (400, 0) to (1200, 800)
     - 36.19 at (800, 133.66) to (1600, 933.66)
     - 8
     - AFil.g met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.73
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 41.04
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 41.66 at (0, 133.66) to (800, 933.66)
     - 42.66 at (400, 0) to (1200, 800)
     - 8
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 33.38
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 30.92 at (800, 133.66) to (1600, 933.66)
     - 34.05 at (0, 0) to (800, 800)
     - 8
     - M2.j not met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 36.42
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 33.37 at (800, 133.66) to (1600, 933.66)
     - 37.16 at (0, 0) to (800, 800)
     - 8
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.84
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 38.85 at (800, 133.66) to (1600, 933.66)
     - 44.58 at (0, 0) to (800, 800)
     - 8
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 39.00
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 36.77 at (800, 0) to (1600, 800)
     - 39.17 at (0, 133.66) to (800, 933.66)
     - 8
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 34.01
     - TM1.c min 25.00, TM1.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM1.c met, TM1.d met
   * - TopMetal2
     - 0.00
     - TM2.c min 25.00, TM2.d max 70.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - TM2.c not met, TM2.d met

Windows along each edge of the measured area, least and greatest %:

.. list-table::
   :header-rows: 1

   * - layer
     - west
     - east
     - south
     - north
   * - Activ
     - 35.94 to 36.12
     - 35.80 to 35.85
     - 35.73 to 36.12
     - 35.80 to 36.19
   * - Metal1
     - 41.66 to 41.98
     - 42.19 to 42.51
     - 41.98 to 42.66
     - 41.66 to 42.51
   * - Metal2
     - 33.98 to 34.05
     - 31.70 to 32.40
     - 31.16 to 34.05
     - 30.92 to 33.98
   * - Metal3
     - 37.08 to 37.16
     - 34.28 to 34.88
     - 33.56 to 37.16
     - 33.37 to 37.08
   * - Metal4
     - 44.31 to 44.58
     - 39.75 to 40.33
     - 39.11 to 44.58
     - 38.85 to 44.31
   * - Metal5
     - 38.99 to 39.17
     - 36.95 to 37.47
     - 36.77 to 38.99
     - 36.80 to 39.17
