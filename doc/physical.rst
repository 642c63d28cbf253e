=====================================
Floorplan, clocking and power
=====================================

This part of the specification places the block. The numbers that come from a
run name it, and the runs are kept in ``runs/``.

Die and keep-out
================

The die is a 1.4:1 rectangle sized so that standard cells and macros fill 54%
of the core at the start of placement. The ten macros take 0.836 mm2. The
outline is fixed at RTL freeze from the measured cell area. The floorplan
study (``runs/floorplan_study.rst``) sizes it from the trial synthesis:
1.55 mm2 of cells give a core of 2489.76 x 1780.38 um and a die of
2509.92 x 1803.06 um, 1.45 times the plan's 2.1 x 1.5 mm.

The chip's process and temperature monitor sits at the die's hot spot, in a
150 um square centred 40% from the west edge and 45% from the south. No cell
is placed there, and Metal1 to Metal4 are blocked over it. Signals and the
clock trunk pass it on Metal5 or go round it.

Macros
======

Each SRAM has all its pins on one long edge and its supply strips on vertical
Metal4. Every macro is placed R0 or MX, so that the horizontal Metal5 straps
cross those strips. Nine macros are about 700 to 785 um wide, so they take
five rows of two, with the coefficient store as a third in one row. Every row
sits on a die edge facing the core, faces another row across a logic channel,
or stands back to back with one.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros (pins facing)
     - Logic in front of the pins
   * - North edge
     - u_delay_line, u_coef_store, u_ring0 (south)
     - channelizer at the west end of the north channel, ring writer and sync
       along it
   * - Second row, across the north channel (about 200 um)
     - u_ring1, u_ring2 (north)
     - the same channel
   * - Third row, back to back with the second
     - u_ring3, u_estimates (south)
     - demodulator in the middle band, east of the keep-out
   * - South edge
     - u_contexts west of the clock pin, u_survivor0 east of it (north)
     - scheduler, the four gates and the context port beside the clock pin
   * - Above u_survivor0, across the decoder area (at least 330 um)
     - u_survivor1 (south)
     - ACS array, branch metrics and traceback

Each SRAM's read flops and the logic in front of them are placed on its
pins. In their first legalization, cells within 30 um of a pin edge take a
site of padding on each side, which leaves room beside them for the clock
tree's buffers (``runs/clock_power.rst``).

Pins
====

The ADC pins, ``clk_adc`` and ``rst_adc_n`` enter at the west end of the north
channel. The MAC pins are at the east end of the decoder area, and the AXI
pins, ``clk_cfg`` and ``rst_cfg_n`` at the east end of the middle band.
``clk_core`` enters mid-south, with ``rst_core_n``, the scan ports and
``test_mode`` beside it.

Clock structure
===============

``clk_core`` runs north from its pin on a planned trunk to the four regional
gates (``u_cg_chan``, ``u_cg_sync``, ``u_cg_demod``, ``u_cg_dec``) and to the
ungated branch of the scheduler, context port, coefficient port, register
block and MAC output. The gates sit together near the trunk root beside the
scheduler, and their clock pins must arrive within a 0.25 ns window. Each
gated net then feeds a tree in its region. The target insertion delay is
3.0 ns at most, SRAM clock pins included, with skew of 0.6 ns at most within
each clock and between ``clk_core`` and ``clk_cfg`` sinks. SRAM clock pins are
leaves of their region's tree and arrive no later than the flops that capture
their read data.

The enable flop of each gate is a balanced leaf of the ungated branch, placed
beside the gate. The enable path then has about 3.6 ns of slack against the
early gate clock.

Ten bank gates (the specification, Bank clock gates) sit near the hub too,
each 50 um from it towards the centre of its bank, so that its tree and its
enable come in from that side. Each is clocked from its regional gate's
output, ahead of the region's tap, and drives a tap of two inverters beside
it, from which the bank gets a tree of its own. A bank's flops then see the
same stages as the rest of their region, with the bank gate in place of
nothing more than a short net. The enable comes from the unit, and the early
gate clock leaves it most of the cycle.

The MAC FIFO had an eleventh gate, clocked from the hub on the ungated
branch. Its enable came across the die from the decoder and the scheduler,
and in trial p2 (78b77d7) it kept only +0.004 ns of setup slack at the slow
corner after the repair that follows the clock tree. The FIFO is therefore
clocked with the rest of the ungated branch again.

The tree builder puts ``sg13g2_buf_16`` on every level. From the leaves up,
the buffers of the two lowest levels are sized to the smallest cell whose
edge at its loads stays within 0.12 ns (leaves) or 0.08 ns (the level
above) at the slow corner, with the wires estimated again before each
level; the upper levels, repeaters and splits drive long wires and keep
their size. Each branch is then brought to the latest
flop branch less 0.05 ns by a chain of ``sg13g2_buf_2`` ahead of its root,
leaves far later than the rest are moved one level up the tree, and only
the leaves still earlier than 0.45 ns before the latest get delay buffers
of their own.

The SRAM clock order is built into the tree. Each SRAM clock pin's capture
flops hang, in groups of up to eight, behind leaf buffers on the SRAM's own
clock net, so the SRAM leads them by one or two buffer stages at every
corner. The ECO on the routed block checks the order again and raises a
capture flop only where it is still short.

The MAC output flops drive the east pins directly. With 3.1 ns of output
delay, the data must reach the pin 3.64 ns after the clock edge at the block's
pin, so these flops are clocked early, at about 2.4 ns, which is still inside
the 0.6 ns skew window.

At least 85% of ``clk_core`` flops sit behind a gate. The ungated logic is the
scheduler, the context and coefficient ports, the register block and bridge,
the MAC output and the enable flops.

Power
=====

Metal1 rails are strapped by horizontal Metal5 and vertical TopMetal1 straps,
and Metal5 straps cross every SRAM's Metal4 supply strips. The block's supply
pins are its TopMetal1 straps. Static drop is held to 3% per rail, with feed
points where the chip's TopMetal2 straps cross the TopMetal1 straps, assumed at
a 200 um pitch (integration notes). Sign-off's own IR check does not use those
points: it feeds each rail over all of its TopMetal1 pins, and there the
sign-off of the release run rel17 (6d5b07e) read 0.107% on VDD and 0.124% on
VSS at the typical supply, with 87.4 mW of workload power at the typical
corner (clock 28.9 mW, SRAMs 3.6 mW as an estimate from the kit's SRAM
views, leakage 0.03 mW; activity from the bench's ``workload`` run on the
final netlist, 100% of 462,574 pins annotated, no glitch power). At the slow
corner, with each rail fed at 297 points where TopMetal2 straps at a 200 um
pitch a rail would cross its TopMetal1 straps (``make power-slow`` on the
release block, ``runs/power_slow.rst``), the workload draws 71.1 mW
(clock 23.4 mW, SRAMs 3.2 mW as an estimate, leakage 0.13 mW) and the static
drop is 0.116% on VDD and 0.130% on VSS.

RTL freeze
==========

The RTL is frozen at commit 472220e. Its netlist fills 54.5% of the core at
the floorplan, cells and SRAMs together, so the outline stays as the
floorplan study set it: a die of 2509.92 x 1803.06 um (1.39:1), a core
10.08 um inside it at the sides and 11.34 um at the top and bottom, and the
150 um keep-out square centred at 40% of the die's width from the west edge
and 45% of its height from the south edge. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The channelizer filter's accumulation changed once after the freeze
(f7f23ed), for the setup miss that the kit's Liberty 0.1.4 showed
(``runs/worst_paths.rst``).
