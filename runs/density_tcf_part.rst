Density of tcf_part
===================

Layout ``build/tcf_part/filled/tcf_part.gds``, top cell tcf_part.
Deck is the kit's KLayout density deck, run as installed, whose rules are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
Run is make signoff, the kit's density deck on build/tcf_part/filled/tcf_part.gds, in which the deck took 405.53 s.

The measured area is 1592448.08 um², the layout's extent since the layout has no prBoundary or EdgeSeal boundary. Its windows are 800 um squares stepped by half their size, with extra windows along the top and right edges, each ratio taken over the window's part inside that area. The run lowered the minimum-window limits to 100% so that every window is reported with its ratio. Global limits are as printed in the deck's Density Report, window limits are the kit's rule values, and a window maximum counts as met only when the deck left no marker at the kit's limit.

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
     - 36.20
     - AFil.g min 35.00, AFil.g1 max 55.00
     - AFil.g2 min 25.00, AFil.g3 max 65.00
     - 35.81 at (400, 0) to (1200, 800)
     - 36.19 at (0, 137.44) to (800, 937.44)
     - 8
     - AFil.g met, AFil.g1 met, AFil.g2 met, AFil.g3 met
   * - GatPoly
     - 18.57
     - GFil.g min 15.00
     - no window rule
     - no window rule
     - no window rule
     - none
     - GFil.g met
   * - Metal1
     - 40.94
     - M1.j min 35.00, M1.k max 60.00
     - M1Fil.h min 25.00, M1Fil.k max 75.00
     - 41.61 at (0, 137.44) to (800, 937.44)
     - 42.66 at (400, 0) to (1200, 800)
     - 8
     - M1.j met, M1.k met, M1Fil.h met, M1Fil.k met
   * - Metal2
     - 32.66
     - M2.j min 35.00, M2.k max 60.00
     - M2Fil.h min 25.00, M2Fil.k max 75.00
     - 30.62 at (800, 137.44) to (1600, 937.44)
     - 33.09 at (0, 137.44) to (800, 937.44)
     - 8
     - M2.j not met, M2.k met, M2Fil.h met, M2Fil.k met
   * - Metal3
     - 36.01
     - M3.j min 35.00, M3.k max 60.00
     - M3Fil.h min 25.00, M3Fil.k max 75.00
     - 33.13 at (800, 137.44) to (1600, 937.44)
     - 36.76 at (0, 137.44) to (800, 937.44)
     - 8
     - M3.j met, M3.k met, M3Fil.h met, M3Fil.k met
   * - Metal4
     - 41.66
     - M4.j min 35.00, M4.k max 60.00
     - M4Fil.h min 25.00, M4Fil.k max 75.00
     - 38.40 at (800, 137.44) to (1600, 937.44)
     - 44.96 at (0, 137.44) to (800, 937.44)
     - 8
     - M4.j met, M4.k met, M4Fil.h met, M4Fil.k met
   * - Metal5
     - 38.92
     - M5.j min 35.00, M5.k max 60.00
     - M5Fil.h min 25.00, M5Fil.k max 75.00
     - 36.43 at (898.72, 137.44) to (1698.72, 937.44)
     - 39.51 at (0, 137.44) to (800, 937.44)
     - 8
     - M5.j met, M5.k met, M5Fil.h met, M5Fil.k met
   * - TopMetal1
     - 33.98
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
     - 36.10 to 36.19
     - 35.88 to 35.97
     - 35.81 to 36.17
     - 35.88 to 36.19
   * - Metal1
     - 41.61 to 41.88
     - 42.11 to 42.46
     - 41.88 to 42.66
     - 41.61 to 42.46
   * - Metal2
     - 32.91 to 33.09
     - 31.12 to 31.95
     - 30.85 to 32.91
     - 30.62 to 33.09
   * - Metal3
     - 36.57 to 36.76
     - 33.95 to 34.64
     - 33.32 to 36.57
     - 33.13 to 36.76
   * - Metal4
     - 44.91 to 44.96
     - 38.90 to 39.43
     - 38.51 to 44.91
     - 38.40 to 44.96
   * - Metal5
     - 39.27 to 39.51
     - 36.43 to 37.43
     - 36.72 to 39.27
     - 36.43 to 39.51
