Floorplan study
===============

The study sizes the core from the first synthesis (commit 9cf8c92,
NUM_ACS = 64) and lays the plan's macro rows into it. Standard cells and
macros fill 54% of a 1.4:1 core. The outline in ``flow/settings.tcl`` is this
result.

Command::

   make BUILD=build/flow/r64 floorplan_study

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells
     - 107,275 cells, 1,553,947 um2
   * - Macros
     - ten, 836,405 um2
   * - Core
     - 2489.76 x 1780.38 um (4.43 mm2), utilization 53.9%
   * - Die, with a margin of 10.08 um (x) and 11.34 um (y)
     - 2509.92 x 1803.06 um (4.53 mm2)

The plan's estimate of 0.85 mm2 of cells gave about 2.1 x 1.5 mm. The cells
take 1.55 mm2, so the die is 1.45 times the planned area.

Every row fits with the channels that the plan asks for. Each macro keeps a
12 um halo, neighbours in a row are at least 24 um apart, and the second and
third rows stand 10 um apart, back to back.

.. list-table:: Macros, lower-left corner in um
   :header-rows: 1

   * - Macro
     - Orientation
     - Corner
     - Opposite corner
   * - u_delay_line
     - R0
     - (10.08, 1723.68)
     - (794.56, 1788.04)
   * - u_coef_store
     - R0
     - (818.40, 1670.76)
     - (1055.20, 1789.54)
   * - u_ring0
     - R0
     - (1796.64, 1651.86)
     - (2499.47, 1788.83)
   * - u_ring1
     - MX
     - (10.08, 1311.66)
     - (712.91, 1448.63)
   * - u_ring2
     - MX
     - (1796.64, 1311.66)
     - (2499.47, 1448.63)
   * - u_ring3
     - R0
     - (10.08, 1164.24)
     - (712.91, 1301.21)
   * - u_estimates
     - R0
     - (1715.04, 1179.36)
     - (2499.52, 1298.14)
   * - u_contexts
     - MX
     - (10.08, 11.34)
     - (794.56, 130.12)
   * - u_survivor0
     - MX
     - (1715.04, 11.34)
     - (2499.52, 130.12)
   * - u_survivor1
     - R0
     - (1715.04, 472.50)
     - (2499.52, 591.28)

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Height (um)
   * - North channel, between u_ring0 and u_ring2
     - 203.2
   * - Middle band, between u_survivor1 and the third row
     - 573.0
   * - Decoder area, between u_survivor0 and u_survivor1
     - 342.4

The keep-out, a 150 um square centred at (1003.97, 811.38), lies in the
middle band west of u_survivor1 and clears every macro's halo. ``clk_core``
enters at the middle of the south edge, between u_contexts and u_survivor0.
