==============================================
Worst setup paths with the kit's cell Liberty
==============================================

Sign-off now times the block with the kit's cell Liberty, revision 0.1.4,
which is slower than the flow installation's 0.1.3. Release 1.0's block
misses setup by 0.191 ns that way (``sta_inputs.rst``). This record groups the
worst setup endpoints by unit and cause, fixes the class that fails, and
compares the routed blocks before and after.

Method
======

``scripts/worst_paths.tcl`` times a routed block at one corner with the kit's
Liberty, the flow's SRAM views, the block's scaled extraction and the mode's
constraints as sign-off reads them (test ports held), and writes the worst
path to each of the 200 worst endpoints as JSON. ``scripts/worst_paths.py``
then gives each path one cause, taken in this order:

.. list-table::
   :header-rows: 1

   * - Cause
     - The path
   * - SRAM access
     - starts or ends at an SRAM pin
   * - clock skew
     - is captured more than 0.25 ns before it is launched, after pessimism removal
   * - fanout tree
     - has four or more buffers, or buffers take over 30% of its data delay
   * - wire share
     - spends over 30% of its data delay on wires
   * - logic depth
     - anything else

The unit is the first two levels of the endpoint's name. Commands, for a
block in ``build/caloocan_rx``::

   CORNER=slow MODE=func COUNT=200 DB=build/caloocan_rx/final.odb \
     SPEF=build/caloocan_rx/final_slow.spef OUT=paths.json \
     openroad -no_init -exit scripts/worst_paths.tcl
   python3 scripts/worst_paths.py paths.json

Before: run rel8's block
========================

Run ``rel8``'s routed block (commit 9644060, release 1.0's flow and RTL) has
+0.027 ns at the slow corner read this way, the figure that
``sta_inputs.rst`` gives for it. The 200 worst endpoints lie between +0.027
and +0.429 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Paths
     - Worst (ns)
     - Worst path
   * - u_channelizer.u_filter
     - logic depth
     - 14
     - +0.027
     - product_real[0] to accumulator_real[0][27], 30 gates, 5.87 ns of data
   * - u_sync.u_cordic
     - fanout tree
     - 2
     - +0.114
     - shift[0] to y[26], 26 gates and 5 buffers
   * - u_decoder.u_acs
     - logic depth
     - 10
     - +0.123
     - u_branch.branch_metric[9] to metrics[363], 17 gates
   * - u_demod.u_fft
     - fanout tree
     - 24
     - +0.125
     - operand_twiddle_imag[4] to u_multiplier.real_imag_low[24]
   * - u_ring_writer
     - fanout tree
     - 29
     - +0.238
     - here_remaining[4] to step[59]
   * - u_decoder.u_acs
     - fanout tree
     - 7
     - +0.247
     - u_branch.branch_metric[13] to metrics[357]
   * - u_demod
     - logic depth
     - 15
     - +0.269
     - u_cordic.angle[8] to frequency[15], 28 gates
   * - u_channelizer.u_transform
     - fanout tree
     - 26
     - +0.270
     - u_fft.operand_bottom_real[2] to u_fft.u_multiplier.real_imag_high[15]
   * - the rest (15 groups)
     - all five causes but clock skew
     - 73
     - +0.273 to +0.422
     -

Every worst path spends 5.4 to 5.9 ns of the 6.944 ns period in logic, with
wires at 0.03 to 0.10 ns and skew at -0.2 to +0.0 ns. So at this corner the
block is bound by logic depth, and wire and skew are no class of their own.
The one SRAM group (u_contexts read data, +0.314 ns) and the one port group
(mac_ready, +0.391 ns) are far from failing.

The filter's accumulation was the only class that failed on any block: on
release 1.0's block through nine placement buffers of ``stage_half[3]``,
which selected one of two 31-bit accumulators for every bit of both lanes
(127 loads), and on rel8's and later blocks through the 31-bit carry chain.

Why the adders are ripple chains
================================

ABC maps the whole flat block at once. Its ``map`` sets one required time for
every output, the delay of the deepest cone in the block, and its area
recovery then turns every shallower cone, the adders among them, into the
smallest structure that still fits under it. Yosys's Brent-Kung carry logic
thus comes out as ripple chains of about 0.2 ns a bit at the slow corner.

We tried a delay target on bb7d379's flow with release 1.0's RTL, putting
``{D}`` in the ABC script. Our script had left it out, so the ``-D 6944``
that synthesis passes had never reached ``map``. At 5,000 and 8,000 ps ABC printed ``Cannot meet
the target required times ... Continue anyway.`` and gave the same netlist as
without a target, to the byte. At 12,000 and 20,000 ps it met the target and
saved area (793,771 against 811,846 in ABC's units). Without area recovery
(``map -r``) the cell area grew from 2.46 to 3.85 mm2, far past the
floorplan's room. A global target is therefore no lever here, and the
failing class was fixed in the RTL.

Fix: the filter's accumulation
==============================

Commit f7f23ed restructures ``channelizer_filter``. Each branch of a pair
takes an item every other cycle, so each accumulation has two cycles. The low
14 bits are added in stage 3 and the high 17 bits in stage 4 with the
registered carry, and each item's base is taken from the sum one cycle ahead,
so no select sits in the loop and ``stage_half[3]`` drives one load. The first
tap group starts from the rounding offset, so the rounded branch sum is the
high half and leaves on the same edge as before.

The new module gave the old one's outputs in every cycle over 48 Verilator
runs (48.0 million cycles, random passes, aborts and resets), and three
broken copies were caught. The bench passed 17 of 17 items, coverage reached
97.70% of lines and 96.87% of branches, and mutants 26 of 30 and 17 of 20
(``signoff run --only design,bench,coverage,mutants``). Synthesized alone and
timed without wires at the slow corner, the accumulation went from 3.886 ns
(28 cells) to 3.328 and 3.322 ns for the two halves.

Placement of the new RTL
========================

The first placement of the new RTL (trial ``t1``, at ``THREADS=6``) read
-0.397 ns after detailed placement. The worst path ran from
``u_demod.step[7]`` to ``u_demod.u_fft.operand_lent`` through 44
``rebuffer`` cells in a row, one driving the next::

        1    0.006    0.188    1.502 v rebuffer33434/X (sg13g2_buf_1)
        1    0.007    0.125    1.627 v rebuffer33433/X (sg13g2_buf_1)
   ...
        1    0.007    0.121    6.405 v rebuffer33391/X (sg13g2_buf_1)
                           -0.397   slack (VIOLATED)

The repair after the tree already takes such chains out. Commit d67457d
does the same after the placement repair, and the same database then read
+0.107 ns with 47 chained cells removed. The worst paths at placement were
then the demodulator's FFT multiplier and sine table, and the filter was not
among the 15 worst.

After: the release run
======================

The release run ``rel11`` (commit f7f23ed) read +0.056 ns this way on its
final block, against +0.027 ns on rel8's. The 200 worst endpoints now lie
between +0.056 and +0.411 ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Paths
     - Worst (ns)
     - Worst path
   * - u_mac_out
     - logic depth
     - 1
     - +0.056
     - the input ``mac_ready`` to fifo_full, 11 gates after the port's 3.1 ns budget
   * - u_channelizer.u_filter
     - logic depth
     - 4
     - +0.090
     - base_high_real[0] to branch_real[15], the high half's 17-bit add and the output select
   * - u_decoder.u_overlap
     - fanout tree
     - 8
     - +0.140
     - u_branch.block_select[8] to values[302], 10 buffers
   * - u_decoder.u_acs
     - fanout tree
     - 5
     - +0.149
     - u_branch.branch_metric[4] to metrics[110]
   * - u_demod.u_fft
     - logic depth
     - 29
     - +0.149
     - u_demod.step[7] to operand_twiddle_imag[11], 25 gates
   * - u_demod.u_fft
     - fanout tree
     - 8
     - +0.204
     - u_demod.period[4] to operand_twiddle_real[9]
   * - the rest (15 groups)
     - logic depth and fanout tree
     - 145
     - +0.237 to +0.385
     -

The filter's accumulation left the failing class: its 14 endpoints at
+0.027 to +0.254 ns on rel8's block are now four endpoints from +0.090 ns,
on the output side of the high half rather than on the carry chain. The
CORDIC shift fanout of ``u_sync`` left the 200 worst, and the demodulator's
CORDIC shows the same structure at +0.289 ns. No class fails, and each keeps
at least 0.05 ns at the slow corner, so the classes that pass were left as
they are. Their causes stand in the table for the next change: the
demodulator's FFT control decode (``step``, ``period``) ahead of the twiddle
operands, the decoder's branch-metric and block-select fanout, and the
channelizer transform's multiplier.

Sign-off's own worst setup path of ``rel11`` (``func``, slow corner, kit's
Liberty; clock tree lines left out) starts at the MAC input, whose budget
counts from the mean register arrival::

   Startpoint: mac_ready (input port clocked by clk_core)
   Endpoint: u_mac_out.fifo_full_reg
                                 3.1000    5.5633 ^ input external delay
        1    5.5334    0.0364    0.0076    5.5708 ^ mac_ready (in)
        2   59.6720    0.1159    0.1971    5.7679 ^ input29648/X (sg13g2_buf_4)
        6  104.0355    0.1025    0.2037    6.2808 ^ place22677/X (sg13g2_buf_8)
        3   14.8136    0.1131    0.2655    6.9586 ^ _226349_/X (sg13g2_a21o_1)
        2   11.8148    0.1945    0.3106    7.5449 ^ _226352_/X (sg13g2_xor2_1)
        1    5.1780    0.2285    0.2184    7.8806 ^ _412702_/Y (sg13g2_nor4_1)
        1  122.3402    0.2096    0.3686    8.2492 ^ place12824/X (sg13g2_buf_4)
                       0.2169    0.0324    8.2816 ^ u_mac_out.fifo_full_reg/D (sg13g2_sdfrbpq_1)
                       0.0279    0.0002    8.9297 ^ u_mac_out.fifo_full_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2083    8.7214   clock uncertainty
                                -0.3842    8.3372   library setup time
                                           0.0555   slack (MET)

The flop's clock comes 0.48 ns ahead of the mean arrival (1.986 against
2.463 ns), since it hangs on the MAC tap with the port registers, and its
input net is a 122 fF wire. Both are room for the next change, should the
margin be needed.
