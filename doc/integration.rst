=================
Integration notes
=================

Caloocan-RX is delivered as one hard block, ``caloocan_rx``, with its GDS,
LEF abstract, Liberty views at the slow, typical and fast corners, the final
netlist, SPEF and the SDC of both modes. ``make handoff`` builds these views
into ``build/caloocan_rx/handoff/``.

Supplies
========

The block's supply pins (``VDD``, ``VSS``) are its vertical TopMetal1 straps.
The chip joins them from its TopMetal2 straps with vias where the two cross.
The static drop analysis assumes those crossings at a 200 um pitch. A coarser
chip grid must be checked against the 3% limit, since the block's own drop and
the chip's add. TopMetal2 is left free over the whole block.

Clocks and resets
=================

``clk_cfg`` must be derived from the same PLL as ``clk_core`` and arrive
edge-aligned with it at the block's pins (within the clock skew that the chip
budget allows). ``clk_adc`` is unrelated. Each reset may be asserted at any
time and must be held low for at least 250 ns with all three clocks running.
The block releases each reset through its own synchronizer.

The block's ``clk_core`` insertion delay is at most 3.0 ns. The port budgets
assume that the chip's registers at the other end see the clock at the block's
mean register arrival.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay
   * - adc_data, adc_valid
     - clk_adc
     - 2.0 ns, 25 ns
     -
   * - mac_*
     - clk_core
     - 0, 3.1 ns
     - 3.1 ns
   * - cfg_*
     - clk_cfg
     - 0, 6.9 ns
     - 6.9 ns

Ports are driven as by an ``sg13g2_buf_4`` and loaded with 20 fF.

Test
====

In scan shift, ``scan_enable`` and ``test_mode`` are 1 and all three clocks run
at 25 MHz. There are eight chains: 0 to 5 on ``clk_core``, 6 on ``clk_cfg``
and 7 on ``clk_adc``. ``test_mode`` opens every regional clock gate and hands
each reset pin straight to its flops. In functional use both pins must be tied
to 0.

Keep-out
========

The 150 um square centred 40% from the block's west edge and 45% from its
south edge is kept free of cells and of Metal1 to Metal4 for the chip's process
and temperature monitor. Its routing above Metal4 must stay clear of the
block's Metal5 straps.
