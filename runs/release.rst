Release run
===========

``make signoff`` from a clean checkout of commit 126ecb9, with an empty home
folder and eight threads, rebuilt the block from RTL to GDS and ran every
sign-off check and the project's own checks. It took 178 minutes and ended
with ``SIGNOFF FAIL``. Command::

   make signoff THREADS=8

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.114
     - -0.1
     - -0.267 (ideal clocks)
     - as ``build/r5``
   * - clock tree
     - -1.206
     - -8.3
     - -1.180
     - branch means 2.18 to 2.32 ns
   * - repair after the tree
     - -0.099
     - -0.2
     - +0.017
     -
   * - global route, before repair
     - -2.391
     - -130.5
     - -0.149
     - no overflow
   * - global route, after repair
     - -0.350
     - -31.8
     - -0.127
     - antennas 145, 112, 6, 3, 1, 0
   * - detailed route
     -
     -
     -
     - 0 violations, 27.5 minutes

The finish stage still printed +0.471 ns after extraction, since the checkout
predates commit fb2d1cf, which reads the extracted values back.

Sign-off
--------

Sign-off took 72 minutes, most of it DRC. These checks passed: design,
bench, coverage, equiv (synthesized against final netlist), placement,
macros, grid, routing, antenna, DRC, LVS (the SRAMs as the kit's black
boxes), corners, parasitics, SDC, constrained, exceptions and goals. The
rows of ``signoff/pending`` for checks that passed made those checks fail,
and have been taken off. What failed on the design::

   gatesim     every bench run with packets fails on both netlists
   rtl         7238 of 15316 registers' next states differ from the RTL
   slack       setup -0.848 ns (func, slow), hold -0.024 ns (fast)
   clocks      clock-pin slew 244 ps at typical on 3 pins (150 allowed)
   electrical  19 slew, 2 capacitance, 8 clock-buffer fanout misses
   crossings   564 clk_cfg to clk_core crossings without an entry
   structure   mac_status[3] constant, 8 address and strobe inputs unread
   mutants     25 of 30 (85% needed)
   size        105,882 cells (90,000 allowed)

The gate simulation fails the same way on the synthesized netlist, and the
final netlist is equivalent to that one, so the fault lies in synthesis or
in how the RTL is read there, not in the layout. Power and IR drop were
not judged, since they need the workload to pass on the final netlist.

Shift mode also missed recovery by 0.21 ns from ``rst_core_n``. The run
predates the shift bound of 30 ns on the reset pins (commit 92bcf76).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlist
     - pass, 14 and 13 outputs known after reset; fault trial caught
   * - scan shift, final netlist
     - pass, chains of 2,550 (five), 2,545, 150 and 240 flops; fault trial
       caught
   * - gated share and starting utilization
     - pass, 13,200 of 15,295 flops (86.3%), 54.5%
   * - trunk report
     - fail: SRAM clock pins 0.006 to 0.140 ns after their earliest capture
       flop; window, insertion and skew within target
   * - clock report faults
     - every fault caught

Not done
--------

No ECO stage ran. A first ECO script (repair on extracted parasitics, then
a reroute of the touched nets) was tried on the older routed block of
``build/be1``. It read -6.83 ns before repair, inserted 767 hold buffers
and rerouted 2,049 nets, but its detailed route had not ended when this
record was written, and the script is not committed.
