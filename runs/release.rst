Release runs
============

Release run of eeed583
----------------------

``make signoff`` from a clean checkout of commit eeed583, with an empty home
folder and eight threads, rebuilt the block from RTL to GDS and ran every
sign-off check and the project's own checks. Command::

   make signoff THREADS=8

The flow reached GDS after 112 minutes. The flow's
figures equal those of the trial ``build/f1`` of the same scripts at six
threads, stage by stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.107
     - -0.3
     - -0.271 (ideal clocks)
     -
   * - clock tree
     - -1.653
     - -17.5
     - -1.357
     - branch means 2.61 to 2.78 ns, latest 3.21 ns (placement estimate)
   * - repair after the tree
     - -0.137
     - -3.0
     - +0.020
     -
   * - global route, before repair
     - -1.296
     - -201.6
     - -0.172
     - no overflow
   * - global route, after repair
     - -0.502
     - -23.5
     - +0.013
     - 1,479 slew misses repaired with the new margins
   * - detailed route
     -
     -
     -
     - 0 violations, one antenna net left after the diode round
   * - finish, nominal extraction
     - -0.599
     - -9.5
     - -0.013
     - design area 3,067,863 um2 (69% of the core, SRAMs included)

Sign-off of eeed583
~~~~~~~~~~~~~~~~~~~

Sign-off took 80 minutes, most of it DRC, and ended::

   SIGNOFF FAIL caloocan_rx (not signed off): 19 passed; failed: gatesim, antenna, power, ir, clocks;
   open: mutants, rtl, slack, electrical, record

gatesim, power, ir and clocks passed on the design and failed only on their
stale rows in ``signoff/pending``, which are now taken off. DRC (862 rules,
0 markers), LVS, routing, equiv, crossings, structure, size (106,582 cells),
macros, grid, placement, corners, parasitics, SDC, constrained, exceptions,
bench and coverage passed.

The fix of runs/netlist_mismatch.rst holds: every bench run passes on the
synthesized and on the final netlist, and the power and IR drop checks ran
from the workload's activity. The clock tree has no buffer above eight loads
and no clock pin above 150 ps at the typical corner. Hold and the whole
shift mode pass at every corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - pass, 24 items (every run, both netlists)
   * - power
     - pass, 160.4 mW on the workload at the typical corner, 100% of 464,499 pins annotated
   * - IR drop (static, typical supply, fed over every TopMetal1 pin shape)
     - pass, VDD 1.91 mV worst (0.16%), VSS 1.26 mV (0.10%)
   * - crossings, structure, size, clocks
     - pass
   * - slack
     - setup -0.730 ns in ``func`` at the slow corner, 47 endpoints, worst
       ``u_channelizer.u_transform.u_fft.operand_twiddle_real[7]_reg`` to
       ``u_multiplier.imag_real_high[21]_reg``; everything else passes
   * - electrical
     - slew over the limit on 4 SRAM data pins at the slow corner
       (``u_ring1.u_macro/A_DIN[23]`` 0.768 ns against 0.595)
   * - antenna
     - one net at a ratio of 206.99 against 200 (``net34428`` on Metal3)
   * - rtl
     - 7,199 of 15,316 registers not proved (6,924 of them unmatched by
       name), ``cfg_bresp[1]``, ``cfg_rresp[1]`` and 142 SRAM inputs
   * - mutants
     - 25 of 30 (26 needed), 17 of 20 control, one more proved equivalent

Power by group (typical corner, workload activity from a run without cell
delays, so glitch power is left out): clock 76.1 mW, sequential 69.4 mW,
combinational 11.3 mW, SRAMs 3.6 mW (from the kit's typical-only views, so an
estimate), leakage 0.03 mW; internal 125.5 mW and switching 34.9 mW. No
slow-corner power was run.

The worst path (``timing/func/slow_1p08V_125C/setup.rpt``, shortened) is 30
logic stages through the channelizer's multiplier, with no load above
0.13 pF, so it is logic depth rather than a routing detour::

   2.6105 ^ u_channelizer.u_transform.u_fft.operand_twiddle_real[7]_reg/CLK (sg13g2_sdfrbpq_1)
   3.0571 ^ u_channelizer.u_transform.u_fft.operand_twiddle_real[7]_reg/Q (sg13g2_sdfrbpq_1)
   3.5039 ^ fanout31559/X (sg13g2_buf_1)        62 fF
   4.0343 ^ place30089/X (sg13g2_buf_2)        130 fF
   ...    (27 stages of nand, xor and aoi cells)
   9.6546 v u_channelizer.u_transform.u_fft.u_multiplier.imag_real_high[21]_reg/D
          -0.7302   slack (VIOLATED)

Note that the IR drop check runs at the typical supply of 1.2 V, not the slow
corner, and it feeds each rail over all of its TopMetal1 pins, which is the best case; the chip's TopMetal2 connection points are not
modelled.

Own checks of eeed583
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - unit co-simulation (13 units) and its fault trial
     - pass, 0 mismatches in 20,000 cycles each; with peepopt, acs_array
       3,115 mismatches in 2,000 cycles (caught)
   * - four-state, RTL and final netlist
     - pass, 14 and 13 outputs known after reset; fault trial caught
   * - scan shift, final netlist
     - pass, chains of 2,550 (five), 2,545, 150 and 240 flops; fault trial
       caught
   * - gated share and starting utilization
     - pass, 54.5% at the start
   * - trunk report (the script of eeed583)
     - fail: SRAM clock order
   * - trunk report of 607453e, run afterwards on this block
     - fail: insertion 3.252 ns (3.0), clk_core skew 0.835 ns (0.6),
       u_survivor0 0.053 ns after its earliest capture flop; gate window
       0.001 ns
   * - clock report faults
     - every fault caught
   * - hand-off views (``make views views-faults`` of 8d6c24a, run
       afterwards on this block)
     - every view written and checked; keep-out open on Metal1 to Metal4,
       crossed by Metal5 and TopMetal1; every SRAM merged with the kit's
       shapes; keep-out fault caught

``make signoff`` exits with an error, since sign-off and the trunk report
fail. ``signoff run --release`` was not run, because its bars cannot pass
with the items above open.

Release run of 126ecb9
----------------------

``make signoff`` from a clean checkout of commit 126ecb9, with an empty home
folder and eight threads, rebuilt the block from RTL to GDS and ran every
sign-off check and the project's own checks. It took 178 minutes and ended
with ``SIGNOFF FAIL``. Command::

   make signoff THREADS=8

Flow of 126ecb9
~~~~~~~~~~~~~~~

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

Sign-off of 126ecb9
~~~~~~~~~~~~~~~~~~~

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

Own checks of 126ecb9
~~~~~~~~~~~~~~~~~~~~~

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

Not done in 126ecb9
~~~~~~~~~~~~~~~~~~~

No ECO stage ran. A first ECO script (repair on extracted parasitics, then
a reroute of the touched nets) was tried on the older routed block of
``build/be1``. It read -6.83 ns before repair, inserted 767 hold buffers
and rerouted 2,049 nets, but its detailed route had not ended when this
record was written, and the script is not committed.
