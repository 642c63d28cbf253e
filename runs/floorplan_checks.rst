Floorplan and flow checks
=========================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets. ``make ci-flow`` runs it on the
database of the detailed placement, and the stages themselves stop on a
constraint that matches nothing, an unconstrained endpoint, an illegal
macro or an unconnected supply. Each check was seen to fail once on a
deliberately bad input.

Floorplan checks
----------------

``make check-floorplan-faults`` writes copies of the placed database with one
fault each (``scripts/floorplan_faults.tcl``), runs the check on every copy
and requires that it fails at the faulty item. Run on the placed design of
commit c2ffe96:

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Message
   * - outline
     - the die 0.48 um wider than the settings
     - die 2510.40 x 1803.06 um, settings 2509.92 x 1803.06 (the east pins then also leave their edge)
   * - utilization
     - every fifth cell taken from the floorplan database
     - 47.2% at the start, target 54%
   * - keep-out
     - one cell moved into the keep-out
     - 1 intruder
   * - macros
     - u_ring1 turned R90
     - u_ring1 is R90 and leaves the core, planned MX
   * - pins
     - mac_valid moved to the west edge
     - mac_valid on west, wanted east
   * - chains
     - the first flops of chains 0 and 7 trade places
     - chain 0 clocked by clk_adc and clk_core; chain 7 likewise
   * - layers
     - a wire of mac_valid on TopMetal1
     - mac_valid on TopMetal1

On the good database every check passes (``make ci-flow``).

Stage checks
------------

Each stage's check was run alone, with the stage's own commands, on a bad
input under ``build/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - A constraint that matches nothing (``strict_queries``)
     - the functional SDC with ``test_mod`` for ``test_mode``
     - STA-0366 port 'test_mod' not found; an error
   * - Unconstrained endpoints (``check_setup`` after stitching)
     - the globally placed database, not yet stitched
     - 15,584 unconstrained endpoints (every scan input); an error
   * - Illegal macro placement (``check_macros`` after global placement)
     - the copy with u_ring1 turned R90
     - u_ring1.u_macro is R90, leaves the core; an error
   * - Unconnected supply (``check_power_grid`` on each net)
     - the grid without its SRAM macro grid
     - 20 SRAM supply pins unconnected, PSM-0069 on VDD; an error
