Power and static IR drop at the slow corner
===========================================

Sign-off's ``power`` and ``ir`` checks run at the typical corner, and its IR
check feeds each rail over the whole length of its TopMetal1 pins, the best
case that a chip grid can give. The specification bounds static IR drop at
3% a rail at the slow corner, and the physical design plan assumes feed
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps,
at a pitch of 200 um.

``make power-slow`` runs those two sign-off checks with
``signoff/caloocan_rx_slow.toml``: the block's own configuration with only a
``[power]`` table added, naming the slow corner (``slow_1p08V_125C``) and
each rail's feed points. ``scripts/power_sources.tcl`` writes that file from
the routed block: each rail's TopMetal2 straps are taken every 200 um from
y = 100 um, VDD 5 um below each such line and VSS 5 um above it, and every
crossing with a TopMetal1 strap of the same net is a feed point on the
strap's centre line (33 straps and 297 points a rail)::

   DB=build/caloocan_rx/final.odb OUT=signoff/caloocan_rx_slow.toml \
     openroad -no_init -exit scripts/power_sources.tcl
   make power-slow     # signoff run signoff/caloocan_rx_slow.toml --only power,ir

The run ends ``SIGNOFF PARTIAL``, since it runs two checks only; a failing
check fails it.

Run rel8's block (e93ac23)
--------------------------

The same ``signoff run`` command, with ``-j 4`` and an ``--out`` of its own,
on run rel8's final database. A first run named only the corner (no feed
points, so fed over every TopMetal1 pin); the second had the generated file.

.. list-table::
   :header-rows: 1

   * - Corner, feed
     - Total (mW)
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Leakage
     - IR drop VDD
     - IR drop VSS
   * - typical, every pin (sign-off, run rel8)
     - 167.8
     - 83.7
     - 69.3
     - 11.1
     - 3.6
     - 0.03
     - 0.082% (0.99 mV)
     - 0.105% (1.26 mV)
   * - slow, every pin
     - 134.9
     - 66.5
     - 56.1
     - 9.1
     - 3.2
     - 0.15
     - 0.082% (0.89 mV)
     - 0.104% (1.13 mV)
   * - slow, 297 points a rail at 200 um
     - 134.9
     - 66.5
     - 56.1
     - 9.1
     - 3.2
     - 0.15
     - 0.092% (1.00 mV)
     - 0.115% (1.24 mV)

Sign-off's lines, second run::

   PASS  power        5 of 5 items passed, 297 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 652 s
           note: static, with ideal supplies: VDD at the 297 points of power.sources; VSS at the 297 points of power.sources
   drop/VDD 0.092407 % (at most 3), 0.998 mV at clkbuf_4_12_0_clk_core_ungated33543_regs (1088.88, 763.052)
   drop/VSS 0.11481 % (at most 3), 1.24 mV at _260144_ (730.536, 1228.17)
   SIGNOFF PARTIAL caloocan_rx_slow (not signed off): 2 passed

Run rel9's block (07c9e7a, the release run)
-------------------------------------------

The same command (``-j 2``, an ``--out`` of its own) from a checkout of
5528c49 whose ``build/caloocan_rx`` is run rel9's, while that run's sign-off
went on:

.. list-table::
   :header-rows: 1

   * - Corner, feed
     - Total (mW)
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Leakage
     - IR drop VDD
     - IR drop VSS
   * - slow, 297 points a rail at 200 um
     - 134.9
     - 66.5
     - 56.1
     - 9.1
     - 3.2
     - 0.15
     - 0.093% (1.00 mV)
     - 0.104% (1.12 mV)

::

   PASS  power        5 of 5 items passed, 477 s
   drop/VDD 0.09287 % (at most 3), 1 mV at clkbuf_4_12_0_clk_core_ungated33543_regs (1088.88, 763.052)
   drop/VSS 0.1038 % (at most 3), 1.12 mV at antenna_sram_1783 (739.92, 1455.3)
   figures: power_mw=134.89
   SIGNOFF PARTIAL caloocan_rx_slow (not signed off): 2 passed

100% of 467,565 pins annotated.

Activity comes from the bench's ``workload`` run on the final netlist (100% of
467,648 pins annotated, 1,139 us of workload). Power at the slow corner is
lower than at the typical one, since the supply there is 1.08 V against
1.2 V; leakage is 4.6 times the typical figure. The SRAMs' share comes from
the kit's SRAM views at each corner and rests on their abstract model, so it
is an estimate. Glitch power is left out, and the chip's own TopMetal2 grid
and package are not modelled: the feed points are ideal sources.

Release run rel11
=================

``make power-slow`` ran in the release run's checkout of f7f23ed after its
sign-off, and rebuilt nothing, since every stage's stamp matched. On this
block ``scripts/power_sources.tcl`` gave the same 297 feed points a rail as
the committed ``signoff/caloocan_rx_slow.toml``, to the byte::

   PASS  power        5 of 5 items passed, 296 s
   drop/VDD 0.10694 % (at most 3), 1.16 mV at u_scheduler.entry_tag[97]_reg (27.892, 627.971)
   drop/VSS 0.093889 % (at most 3), 1.01 mV at antenna_sram_1803 (736.56, 1447.74)
   figures: power_mw=132.21
   SIGNOFF PARTIAL caloocan_rx_slow (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Block
     - Power (mW)
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Leakage
     - IR drop VDD
     - IR drop VSS
   * - rel9, 07c9e7a
     - 134.9
     - 66.5
     - 56.1
     - 9.1
     - 3.2
     - 0.15
     - 0.093%
     - 0.104%
   * - rel11, f7f23ed
     - 132.2
     - 63.2
     - 57.0
     - 8.9
     - 3.2
     - 0.15
     - 0.107%
     - 0.094%

The SRAMs' share is an estimate, as above.

Release run rel16
=================

``make power-slow`` ran in the release run's checkout of dfbb3f6 after its
sign-off, with the committed ``signoff/caloocan_rx_slow.toml`` (its feed
points were not written again from this block, whose grid and floorplan are
rel11's)::

   PASS  power        5 of 5 items passed, 1305 s
   drop/VDD 0.1012 % (at most 3), 1.09 mV at clkbuf_3_7__f_clk_core_mac33502 (2089.68, 605.307)
   drop/VSS 0.10546 % (at most 3), 1.14 mV at clkbuf_3_0__f_clk_core_mac33502 (2127.6, 608.19)
   figures: power_mw=70.356
   SIGNOFF PARTIAL caloocan_rx_slow (not signed off): 2 passed

The bank gates and the sized tree of release 1.2 take the slow corner's
workload power from 132.2 mW (rel11) to 70.4 mW: clock 22.8 mW, sequential
35.4, combinational 9.0, SRAMs 3.2 (an estimate) and leakage 0.13. The
worst drop now sits at two of the MAC clock's leaf buffers.

Release run rel17
=================

``make power-slow THREADS=4`` ran in the release run's checkout of 6d5b07e
once its flow had ended, beside its own checks, with the committed
``signoff/caloocan_rx_slow.toml`` (the grid and floorplan are rel11's, so its
feed points were not written again)::

   PASS  power        5 of 5 items passed, 459 s
   PASS  ir           2 of 2 items passed, 964 s
   drop/VDD: 0.11611 % (at most 3), 1.25 mV at wire34984 (737.237, 1451.97)
   drop/VSS: 0.12991 % (at most 3), 1.4 mV at hold35657 (739.398, 1221.15)
   figures: power_mw=71.068
   SIGNOFF PARTIAL caloocan_rx_slow (not signed off): 2 passed

Against rel16, the slow corner's workload power rises from 70.4 to 71.1 mW:
clock 23.4 mW (22.8), sequential 35.6, combinational 8.9, SRAMs 3.2 (an
estimate), leakage 0.13. The clock's share grows with the tree's 461 delay
buffers ahead of early leaves (9 in rel16) and the ECO's 120 delay buffers
ahead of SRAM capture flops. The worst drop has moved into the core, beside
repair buffers (``wire34984``, ``hold35657``), at 0.116% and 0.130%.
