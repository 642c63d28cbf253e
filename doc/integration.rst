=================
Integration notes
=================

Caloocan-RX is delivered as one hard block, ``caloocan_rx``, in IHP SG13G2.
Its die is 2509.92 x 1803.06 um, with the origin at the south-west corner.
The files handed to the chip are written by ``make views``, and the document
"Hand-off views" describes each of them, its corners and how it is made.

Figures below come from the release run rel17 (``make signoff THREADS=8``
from a clean checkout of commit 6d5b07e, release 1.3, then ``signoff run
--record``, described in the run record "Release runs") unless another run
is named. Sign-off ended with ``SIGNOFF PASS`` with the kit's cell Liberty,
revision 0.1.4, at the slow, typical and fast corners, and every own check
of the project passed.

Pins
====

Signal pins sit on the west, east and south edges, and none on the north
edge. West and east pins are Metal3 rectangles of 0.72 x 0.20 um, and south
pins are Metal2 rectangles of 0.20 x 0.72 um, each touching the die edge.
``clk_core`` is a Metal2 pin of 0.20 x 1.00 um. The table summarises, by port,
the output of ``python3 scripts/pin_table.py`` run on the release run's
``final.def``. Positions are pin centres, measured along the edge from the
south-west corner (y on the west and east edges, x on the south edge).

.. list-table:: Pins of the release run's routed block
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - rst_adc_n, adc_valid
     - west
     - Metal3
     - 1492.68, 1494.78
   * - adc_data[23:0]
     - west
     - Metal3
     - 1528.38 to 1652.28
   * - clk_adc
     - west
     - Metal3
     - 1671.18
   * - mac_data, mac_status, mac_channel, mac_last, mac_valid, mac_ready
     - east
     - Metal3
     - 154.98 to 329.28
   * - mac_tx_active
     - east
     - Metal3
     - 446.88
   * - cfg_* (AXI4-Lite)
     - east
     - Metal3
     - 616.98 to 1154.58
   * - rst_cfg_n, clk_cfg
     - east
     - Metal3
     - 948.78, 950.88
   * - rst_core_n, scan_enable, test_mode
     - south
     - Metal2
     - 820.32, 822.72, 863.52
   * - scan_in[7:0], scan_out[7:0]
     - south
     - Metal2
     - 825.12 to 841.92, 844.32 to 861.12
   * - clk_core
     - south
     - Metal2
     - 1254.72

The pin placer puts each bit where its logic is, so the bits of a bus are not
in order along the edge (``cfg_araddr`` spreads from 617 to 1136 um, with
other AXI pins between its bits). ``python3 scripts/pin_table.py --pins
build/caloocan_rx/final.def`` lists every pin with its coordinates, and the
positions must be taken again from each new layout.

Supplies
========

The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide, from
y = 11 um to y = 1792 um. ``VDD`` has 33 straps from x = 73.08 um and ``VSS``
33 from x = 35.28 um, each at a pitch of 75.6 um, so the two nets alternate
every 37.8 um. The chip connects them from its own horizontal TopMetal2 straps,
with vias where the two cross. The block has no wire on TopMetal2, so the
chip's grid may run anywhere over it.

The physical design notes ("Floorplan, clocking and power", section Power)
assume the chip's TopMetal2 crossings at a pitch of 200 um. The sign-off IR
check, as configured in ``signoff/caloocan_rx.toml``, does not use that pitch:
with no feed points given, it feeds each net over the whole length of its
TopMetal1 pins, which is the best case that a chip grid can offer.
``make power-slow`` checks the assumption at the slow corner: each rail's
TopMetal2 straps every 200 um from y = 100 um (VDD 5 um below each such line,
VSS 5 um above it), fed at every crossing with a TopMetal1 strap of the same
net, 297 points a rail. A chip grid with fewer crossings than these must be
checked again with its own points (``scripts/power_sources.tcl`` writes them).

In the release run rel17 (6d5b07e) the workload draws 87.4 mW at the
typical corner, with the activity of the bench's ``workload`` run on the
final netlist (100% of 462,574 pins annotated, no glitch power). The SRAMs'
share (3.6 mW) rests on the kit's SRAM views and is an estimate. Static IR
drop at the typical supply, fed over every TopMetal1 pin, is 1.28 mV on VDD
(0.107%) and 1.49 mV on VSS (0.124%). At the slow corner (``make
power-slow`` in the release run's checkout, ``runs/power_slow.rst``) the
workload draws 71.1 mW (SRAMs 3.2 mW, an estimate; leakage 0.13 mW), and the
drop at the 200 um crossings is 1.25 mV on VDD (0.116%) and 1.40 mV on VSS
(0.130%).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and relation
     - Mean register arrival, slow / fast (ns)
   * - clk_core
     - 144 MHz
     - chip PLL
     - 2.431 / 1.030
   * - clk_cfg
     - 72 MHz
     - derived from the clk_core PLL, its rising edges aligned with every
       second clk_core rising edge at the pins
     - 2.650 / 1.102
   * - clk_adc
     - 16 MHz
     - the ADC, asynchronous to both
     - 1.035 / 0.447

Arrival times are sign-off's mean register arrivals on the release run's
final database, in ``func`` mode with extracted parasitics. At the slow corner
the ``clk_core`` registers and SRAM clock pins see the clock between 2.364 and
2.879 ns after the pin, against a limit of 3.0 ns, and the clock pins of the
four regional gates arrive together (window 0.000 ns, limit 0.25 ns), as the
trunk report gives them.

Behind the four regional gates, ten bank gates stop the clock of the
register banks that load on few cycles (the sync unit's channel state,
kept correlations, frequencies and queue, the ring writer's channel state,
the channelizer's branch buffer, both FFT memories and the soft buffer's two
banks). Each is an ``sg13g2_slgcp_1`` whose test enable is ``test_mode``,
so scan shift clocks every flop; in scan capture every bank gate is open,
and its enable logic is not observed by scan. The bank gates sit at the
clock hub beside the regional gates and are balanced with the rest of their
region, so a chip sees one clock per pin with the arrival figures above.
Every bank gate is behind its region's gate, and the ungated branch, the MAC
FIFO included, has none.

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous, with both
clocks defined at their pins with coincident rising edges. Any skew that the
chip leaves between the two pins, and the jitter, must fit within the setup
uncertainty of the constraints (0.208 ns on ``clk_core``, 0.417 ns on
``clk_cfg``) and the hold uncertainty of 0.05 ns. The routed hold slack of the
crossing paths has not been reported on its own. Only the sample FIFO crosses
between ``clk_adc`` and ``clk_core``, through two-flop synchronizers.

Resets
======

Each reset is active low. It may be asserted at any time and clears its flops
asynchronously, except the register path, which is reset on a clock edge two
or three cycles after the pin falls ("Caloocan-RX specification", section
Resets). It is released through a two-flop synchronizer on each clock that it
reaches, so its flops leave reset on the second rising edge of that clock
after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released by synchronizers on
     - Minimum low time
   * - rst_core_n
     - clk_core, clk_adc (sample FIFO write side), clk_cfg (AXI ready
       outputs)
     - 250 ns
   * - rst_cfg_n
     - clk_cfg, and clk_core for the register bridge
     - 250 ns
   * - rst_adc_n
     - clk_adc, and clk_core for the FIFO clear request
     - 250 ns

The minimum of 250 ns, four ``clk_adc`` periods with all three clocks running,
is set by the slowest synchronizer that a reset must pass (``rst_core_n`` into
``clk_adc``). What each reset clears is given in the specification
("Caloocan-RX specification", section Resets). After ``rst_core_n`` the
channelizer zeroes its delay line for 64 ``clk_core`` cycles before it takes
samples. When the AXI ready outputs fall and rise under ``rst_core_n`` is
given in the interface specification ("Caloocan-RX interface specification",
section AXI4-Lite).

The constraints give each reset pin one ``clk_core`` period (6.944 ns) from
the pin to every register in ``func`` and 30 ns in ``shift``, and no hold
check. In ``test_mode`` the synchronizers are bypassed and each pin drives its
flops directly.

Scan test
=========

The block has eight scan chains of mux-D scan flops, stitched after global
placement in an order that follows the placement. The order and the lengths
therefore change with each layout, and the chain description for the tester
must be traced from the final netlist of the same layout, as
``scripts/scan_shift.py`` does.

.. list-table:: Scan chains of the release run
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 4
     - clk_core
     - 2,559 each
   * - 5
     - clk_core
     - 2,555
   * - 6
     - clk_cfg
     - 150
   * - 7
     - clk_adc
     - 240

For shifting, ``test_mode`` and ``scan_enable`` are held at 1 and all three
clock pins run at 25 MHz (40 ns), in phase. ``test_mode`` opens the four
regional clock gates and hands each reset pin straight to its flops, so the
three reset pins must be held high during shift. A full load takes 2,559
shift cycles, and the shorter chains need leading padding bits. The shift
constraints leave the tester 10 ns of each 40 ns period to drive an input and
10 ns to sample an output, at the scan pins and at the functional ports, and
give each reset pin 30 ns to reach its flops. In functional use ``test_mode`` and ``scan_enable`` must be
tied to 0. ``scan_in`` may then be tied or left driven, and ``scan_out``
toggles with the last flop of its chain.

In the release run every chain gave its pattern back after 2,687 shifts at
40 ns, simulated on the final netlist with the kit's cell models (the scan
shift check). Capture is neither constrained nor simulated, and no test
patterns exist yet.

Keep-out and monitor
====================

The chip's process and temperature monitor goes in a 150 um square kept free
inside the block, from (928.970, 736.375) to (1078.970, 886.375) um. No cell
is placed there, and Metal1 to Metal4 are blocked over it, so the monitor has
those four layers to itself inside the square.

The layers above are the block's. ``python3 scripts/pin_table.py --keep-out``
on the release run's ``final.def`` lists what crosses the square:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the keep-out
   * - Metal5
     - five horizontal grid straps, 2.2 um wide, at y = 754.11, 807.03 and
       859.95 um (VDD) and 780.57 and 833.49 um (VSS), and 85 signal nets
   * - TopMetal1
     - four vertical supply straps, 4.0 um wide, at x = 942.48 and 1018.08 um
       (VSS) and 980.28 and 1055.88 um (VDD)
   * - TopMetal2
     - nothing

No path is reserved for the monitor's own supply and signals. Its wires cannot
leave the square on Metal1 to Metal4, since the block's cells and routes
surround it, and a via stack up to TopMetal2 must find room between the Metal5
wires and TopMetal1 straps above it, which the layout does not keep free.

Timing model and port budgets
=============================

The chip's timing of the block uses the Liberty views described in "Hand-off
views". The constraints (``constraints/caloocan_rx_func.sdc`` and
``constraints/caloocan_rx_shift.sdc``) give the budgets that the block was
built to. Each budget counts from the clock edge as the block's own registers
see it, at their mean arrival (see Clocks). The chip's registers at the other
end must therefore see their clock at about the same time, to within the
uncertainty above.

.. list-table:: Port budgets in ``func``, as delays outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - adc_data, adc_valid
     - clk_adc (62.5 ns)
     - 2.0 ns, 25.0 ns
     -
   * - mac_ready, mac_tx_active, mac_* outputs
     - clk_core (6.944 ns)
     - 0, 3.1 ns
     - 0, 3.1 ns
   * - cfg_*
     - clk_cfg (13.888 ns)
     - 0, 6.9 ns
     - 0, 6.9 ns
   * - scan_in[5:0], scan_out[5:0]
     - clk_core
     - 0, 3.1 ns
     - 0, 3.1 ns
   * - scan_in[6], scan_out[6]
     - clk_cfg
     - 0, 6.9 ns
     - 0, 6.9 ns
   * - scan_in[7], scan_out[7]
     - clk_adc
     - 2.0 ns, 25.0 ns
     - 0, 25.0 ns

As an example, a MAC output leaves the block no later than 6.944 - 3.1 -
0.208 = 3.636 ns after the ``clk_core`` edge at the mean register arrival, and
the chip has the remaining 3.1 ns for its wire and the setup of its capture
register. The minimum delays mean that the chip's inputs to the block must not change
before that edge (the ADC's not before 2.0 ns after its edge), and that the
chip's capture registers may need no hold time beyond it.

Every input is driven as by an ``sg13g2_buf_4`` and every output is loaded
with 20 fF. Cell and net delays are derated by 5% (0.95 early, 1.05 late).
The flow's timing corners pair the kit's slow cells (1.08 V, 125 C) with the
SRAM views at the same corner, and the fast cells (1.32 V, -40 C) with the SRAM
views at 1.32 V, -55 C, the nearest that the kit provides.

The block, its sign-off and its timing models all use the kit's standard-cell
Liberty, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``,
``sg13g2_stdcell_slow_1p08V_125C.lib``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``). Release 1.0 was signed off with the flow installation's
copy, revision 0.1.3, which is faster. A chip that times the block with 0.1.3
sees more margin than the block was signed off with, and one with an older or
newer revision must time it again from the SPEF.

Known limitations
=================

In the release run rel17 (6d5b07e, a clean checkout) sign-off passed with
the kit's Liberty 0.1.4 (see Timing model and port budgets), and every own
check passed. What affects the chip:

* Setup at the slow corner has 0.112 ns to spare as sign-off reads it,
  inside the channelizer's filter. At the typical and fast corners the worst
  setup path is ``mac_ready`` into the MAC output (1.653 and 2.376 ns to spare),
  after the input's 3.1 ns budget. The chip must keep ``mac_ready`` inside
  that budget.
* The clock tree builds the SRAM clock order itself: every SRAM port is
  clocked ahead of its capture flops, by at least 0.055 ns at the slow
  corner and 0.020 ns at the fast corner (the trunk report on the routed,
  extracted block). ``clk_core`` skew inside the block is 0.515 ns at the
  slow corner, against the block's own limit of 0.6 ns.
* LVS passes with the SRAMs as the kit's black boxes, so their contents are
  not compared.
* Sign-off's IR check feeds the block over every TopMetal1 pin; the
  assumed TopMetal2 crossings at a 200 um pitch are checked only by ``make
  power-slow``, with ideal sources there (see Supplies).
* No path is reserved for the monitor's connections (see Keep-out and
  monitor).
* Scan capture is not constrained or simulated, and no test patterns exist.
