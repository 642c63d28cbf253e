Timing of the placed trial netlist
==================================

The first placement of the whole RTL and the placement of the CI run after
the RTL fixes, both read with the ``func`` SDC as written (``scan_enable`` and
``test_mode`` held at 0), slow corner, 5% derate, 0.208 ns uncertainty, ideal
clocks and placement parasitics::

   openroad: read_db place_global.odb or place_detail.odb, read_sdc
   constraints/caloocan_rx_func.sdc, estimate_parasitics -placement,
   report_checks -group_path_count 20000 -endpoint_path_count 1 -format end

The flow's own ``slack:`` line is higher, since the flow frees
``scan_enable`` and ``test_mode`` from their case analysis to build their
buffer trees, and then also times the scan enable pins in ``func``.

First placement
---------------

At global placement (commit 08da681 and the control units then in the tree)
1,399 endpoints failed, WNS -2.23 ns, TNS -1198 ns::

   400 -2.23 u_ring_writer
   253 -2.10 u_scheduler
   166 -1.69 u_channelizer.u_transform
   309 -1.45 u_demod.u_fft
    17 -1.04 u_demod.u_sine
    20 -0.74 u_sync
    29 -0.62 u_channelizer.u_filter

The worst path read a channel's ring writer state through a 16-way select on
the channelizer's output channel, updated it and wrote it back in one cycle
(28 levels, 8.6 ns). The scheduler searched its 32-entry queue for the oldest
eligible symbol in one cycle, and the FFT engine rounded and saturated its
butterfly output in the cycle of the product.

Fixes in the RTL
----------------

Each fix kept every bench run passing with ``symbol_cycles`` at 276, and is a
commit of its own: a registered read stage of the ring writer's channel state
(aad62e2, f964948, fe0975d), the scheduler's search in two register stages
(695072d, c33ecff), the channelizer transform's output register (e89bcde),
the FFT engine's addresses and twiddles a cycle ahead and its multiplier split
over the twiddle halves (364bc99), the demodulator's operands and demapper in
more stages (c1fc2ea, 64f19ff, 8134e97, c064cad), the sync unit's test and
decision steps and correlator stages (99c8f86, 0a1aaec, 93e054d, f733b1c,
d6e2c43, 2b0c634), the CORDIC's steps (7916a29, dbb84bc, 919e669), and the
register block, decoder output and MAC output (70531c3, 9faf112, aa05813).

After the fixes
---------------

The CI run from a clean checkout at commit a24ce63 (``.ci/run``, 31.6 minutes
in all) placed 123,914 cells at 63.0% of the core. At detailed placement 323
endpoints fail, WNS -0.44 ns, TNS -40.8 ns, against the target of -0.35 ns::

    44 -0.44 u_ring1   (port B read data flops)
    57 -0.42 u_demod   (estimate_real, from the estimates SRAM's read data)
    27 -0.39 u_ring3
   159 -0.31 u_scheduler
     5 -0.31 u_demod.u_fft
     2 -0.22 u_sync.u_cordic
     7 -0.20 u_ring2

The worst paths start at an SRAM's read data, which arrives 5.56 ns after its
clock at the slow corner. The placer leaves the wrapper's read flop and the
hold multiplexer in front of it up to 200 um from the macro, behind three
wire buffers. Moving these flops to their pins after global placement is the
next step in the flow, and is expected to recover about 0.6 ns on these
paths. The scheduler and FFT paths need another look at the RTL.

SRAM read flops at their pins
-----------------------------

The flow now moves each wrapper's read flops (and the hold multiplexer in
front of them) to their macro pin after global placement, and legalizes them
there. The CI run from a clean checkout at commit 79d282c (20.5 minutes with
its three parts side by side) has no failing SRAM read path left. It ends at
WNS -0.50 ns, TNS -108.5 ns over 439 endpoints::

   400 -0.50 u_scheduler
    12 -0.40 u_decoder.u_overlap
     3 -0.36 u_demod.u_fft
     9 -0.35 u_decoder.u_branch
    11 -0.30 u_channelizer.u_transform

The scheduler's queue now binds. Its cells spread across the die with the
moved flops and the rest of the logic, and the paths that were -0.31 ns in
the previous run lose another 0.2 ns. The target of -0.35 ns is missed by
0.15 ns, and the scheduler queue, the decoder's overlap store and branch
metrics are the next RTL work.

Scheduler drop and decoder block select
---------------------------------------

The worst scheduler path ran from ``drop_request`` through the 16-way
priority search that picks the dropped channel into the queue's compares and
the entry registers::

   u_scheduler.drop_request[15]_reg/Q      0.327
   ... priority search, 9 gates            2.247
   _238112_/Y (sg13g2_nor3_2)              3.027
   ... compares against entry_channel      6.885
   slack (VIOLATED)                       -0.505

The channel to drop is now registered one cycle ahead of the drop (commit
4c63f39), so a drop takes two cycles while slots still wait on any pending
request. The decoder path started at the binary block index of the branch
unit, which 1.9 ns of buffers fanned out over the 432-bit read bank. The
block is now selected one-hot (commit 472220e). Both changes pass the bench.

Placement repair
----------------

With both changes the placement still ended at -0.369 ns, now in the
demodulator FFT's multiplier, where placement variation moved the worst
path. The repair before the tree worked on the worst endpoint only, since a
full repair had taken over ten minutes at 439 failing endpoints. At 45
failing endpoints a repair of every one of them takes three minutes more.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Worst unit
   * - ``build/r3``, scheduler change
     - 4c63f39
     - -0.253
     - -3.5
     - FFT multipliers
   * - ``build/r4``, both changes
     - 472220e
     - -0.369
     - -4.6
     - demodulator FFT multiplier
   * - ``build/r5``, repair of every failing endpoint
     - 58056a1
     - -0.114
     - -0.1
     - demodulator FFT multiplier

The placed ``func`` WNS now meets the -0.35 ns target. ``build/r5`` also
gives each tied SRAM pin a tie cell of its own. Before that, ties shared
across the die left the SRAMs' BIST, byte-mask and delay pins with up to
2.46 ns of slew against their 0.38 ns limit. The worst placed slew is now
0.60 ns against 0.60, and eight read-enable nets of the SRAM wrappers break
the fanout limit of 8 before the repairs after the tree. The release run of
``runs/release.rst`` repeats ``build/r5`` exactly at detailed placement
(-0.114 ns).

Still unchecked
---------------

Hold was not judged before the clock tree. Timing in ``shift`` was not read
at this stage.
