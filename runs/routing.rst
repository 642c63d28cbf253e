Repair after the tree and global routing
========================================

These runs follow the clock tree of ``runs/clock_tree.rst`` on the same
block, with four threads.

Commands::

   make -f flow/Makefile.flow BUILD=build/backend repair_post_cts route_global

Repair after the tree
---------------------

The placed block carried chains of up to 40 ``rebuffer`` cells (``sg13g2_buf_1``)
from the placement's setup repair, 3.3 ns on one scheduler path. The 88
chained cells are removed ahead of our repair. That did not move the worst
slack, since the scheduler paths behind them miss by as much without them.

A setup repair over all 2,351 failing endpoints had not finished its first
report after 12 minutes and was stopped. The repair now works on the worst
endpoint only (``-repair_tns 0``, as in the placement) and then repairs hold
at both corners. The SRAM inputs bind hold at the slow corner, since the
slow view asks up to 0.85 ns of hold at ``A_ADDR`` against 0.34 ns in the
fast one.

``scan_enable`` reached all 14,275 scan flops from one buffer, since
``repair_design`` skips a net under case analysis. Its case is lifted while
the fanout is repaired, which added 2,601 buffers and left no signal net
with more than eight loads.

===========================  ===========  ==========  ===========  ==========
Step                         Setup WNS    Setup TNS   Hold WNS     Hold WNS
                             slow (ns)    slow (ns)   fast (ns)    slow (ns)
===========================  ===========  ==========  ===========  ==========
after the tree               -1.938       -1004.1     -0.307
after repair and placement   -1.642       -878.7      -0.037       0.023
===========================  ===========  ==========  ===========  ==========

Hold repair inserted 980 buffers. It left 29 rebuffer cells in chains of its
own.

Global routing
--------------

Signals and clocks route on Metal2 to Metal5. With capacity adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, the block
routed without overflow in 2 min 45 s (8.70 m of wire, 34.9% of the
adjusted capacity).

======  ==========  ========  =========
Layer   Capacity    Demand    Usage
======  ==========  ========  =========
Metal2  301,339     194,237   64.5%
Metal3  551,651     328,512   59.6%
Metal4  733,413     138,719   18.9%
Metal5  863,475     194,404   22.5%
======  ==========  ========  =========

The router's pin access ahead of global routing took 7.5 minutes and was
dropped, since the detailed router repeats it. One round of
``repair_antennas`` after global routing had not finished after 22 minutes
on an earlier run, so antennas are left to one round after detailed routing.
Before routing, 3,304 diodes (``sg13g2_antennanp``) are placed beside the
SRAM inputs and beside the cell inputs that the SRAMs drive, since the SRAM
abstracts carry no antenna figures.

After global routing, ``repair_design`` mended 28 slew and 7 capacitance
misses with 44 buffers. Setup then reads -4.99 ns (TNS -2,307 ns) at the
slow corner and hold -0.158 ns at the fast corner. The worst paths are the
FFT multiplier in the demodulator (``u_demod.u_fft.u_multiplier.real_real``,
-3.2 to -5.0 ns), where nets of 0.18 to 0.23 pF on single-drive cells give
up to 2.3 ns of slew, then the channelizer transform output and the
scheduler's entry flops (about -2.2 ns). No setup repair at global routing
was run.

With global-route parasitics, the scan shift mode misses hold by up to
0.16 ns at the fast corner on scan inputs of the ring read flops
(``u_ring0``, ``u_ring2``) and on ``u_mac_out.fifo_data``, the functional
mode by 0.158 ns. A hold repair on routed parasitics is still needed.

Detailed routing
----------------

Detailed routing started from this database with four threads. Its first
pass took 18 minutes and left 31,014 violations, with 6.31 m of wire and
953,977 vias. The second pass took 20 minutes and left 7,437 violations,
so the router needs well over an hour at this size. No routed database came
out of this run yet.

First routed block
------------------

The placed block of ``build/flow/final`` (RTL of 1e70afc) went through the
first clock tree, repair, global and detailed routing, fill and GDS in
``build/be1``, with four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree, repair
     - 3 and 4 minutes
     - setup -0.233 ns, hold +0.004 ns (placement parasitics)
   * - global route
     - 5 minutes
     - no overflow, setup -3.753 ns before and after ``repair_design``
   * - detailed route
     - 11 minutes of pin access, 46 minutes of routing
     - 0 violations after 9 passes
   * - antenna round and second detailed route
     - 28 minutes
     - 174 nets before, 11 left
   * - fill and GDS
     - 3 minutes
     - streamed, every cell with its layout

The -3.75 ns at global route came from logic placed on both sides of the
``u_survivor1`` row, whose nets the router takes round the row's end::

   _227452_/Y (sg13g2_a21oi_1)   241 fF   3.06 ns slew   2.36 ns
   _227459_/X (sg13g2_xor2_1)    259 fF   3.30 ns slew   2.68 ns
   _227599_/Y (sg13g2_nor2_1)    198 fF   2.51 ns slew   1.91 ns

(sign-off's figures on the routed block). None of these broke a Liberty limit
that ``repair_design`` reads, so nothing was repaired. Global routing now
repairs slew against 0.75 ns, then setup and hold (commit e1bc9fc), which
took a later trial from -3.14 to -0.345 ns, and repairs antennas before the
detailed route (commit 126ecb9), which left none on that trial after five
rounds (157, 129, 13, 6, 0).

The finish stage printed +0.598 ns of setup slack after extraction, against
sign-off's -7.74 ns on the same database. Timing had never read the
extracted values, which it takes only from a SPEF file. The stage now
writes and reads one (commit fb2d1cf); read back, the same database gives
-6.83 ns at nominal RC.

What sign-off found on this block is in ``signoff_trial.rst``.

Diode rounds after detailed routing
-----------------------------------

One diode round with a 20% ratio margin after the detailed route left
``net36306`` at a ratio of 222.94 against 200 in the release run of a02ae9e.
The stage now runs up to three rounds, each with a margin 20% wider than the
last, until ``check_antennas`` finds nothing. A round reroutes only the
touched nets. In the release run of e613362 (eight threads) the first pass
took 26 minutes and the one round it needed took 5 minutes::

   antenna round 1: 9 nets over the ratio
   antenna round 2: 0 nets over the ratio

and sign-off's antenna check passed on that block.
