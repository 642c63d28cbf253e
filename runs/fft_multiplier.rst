FFT multiplier paths round u_survivor1
======================================

The worst routed setup paths of the release run at 126ecb9 (-0.848 ns in
``func`` at the slow corner, 66 endpoints) end in the demodulator FFT's
complex multiplier, ``u_demod.u_fft.u_multiplier``. We timed them again on
that run's final database with the flow's extraction scaled by 1.12, which is
sign-off's slow SPEF, and the platform's slow Liberty, which sign-off reads.
That reproduces -0.848 ns and TNS -15.6 ns exactly.

=============================  ==========  ================
Failing endpoints              Count       Total slack (ns)
=============================  ==========  ================
multiplier registers           32          -12.31
``u_demod.u_fft.bank_real``    25          -0.91
``u_demod.pilot_real``         6           -0.73
others                         3
=============================  ==========  ================

Almost all of each path's delay is cell delay into heavy loads. The operand
fan-out buffers (``sg13g2_buf_2``) drive 0.19 to 0.26 pF at 0.6 to 0.83 ns of
slew, and those nets are routed 2.4 to 3 times their spanning-tree length::

   1  operand_bottom_imag[16] -> imag_imag_high[22]  -0.848 ns  place29076 buf_2 202 fF, 948 um routed / 316 um tree

Cause
-----

Global placement split the multiplier across the SRAM u_survivor1
(x 1715 to 2500 um, y 472 to 591 um). The real-part products sit south of
it, the imaginary-part products and the operand registers north of it. The
macro blocks Metal1 to Metal4 and signals stop at Metal5, so every vertical
net between the halves goes round the macro's west end at x 1603 to 1713.
The 119 multiplier nets with pins on both sides are routed 116.1 mm against
a 55.9 mm spanning tree, while the other nets are routed at 1.02 times theirs.
The keep-out, 600 um to the west, plays no part, and global route had no
overflow there.

The split is already in ``place_global.odb``. The band north of the macro
held the FFT, the AXI slave, the register bridge and the estimate read flops
at 0.61 density against the target of 0.62, so density pushed about
40,000 um2 of the multiplier south. The placer's wire model does not know
that the macro blocks vertical wires, and the timing-driven round buffered
the split nets instead of pulling them back.

Fix
---

A fence for the multiplier, its input cones and the operand registers north
of the macro: ``fft_multiplier``, exclusive, x 1703.04 to 2203.20 um,
y 604.80 to 945.00 um (170,154 um2). On ``pdn.odb`` it holds 6,617 cells of
83,295 um2 (0.49), and about 0.60 with the repair growth of the release run.
Buffers that repair, the clock tree or the tie split place in front of fence
members join the fence before each legalization. A macro move is not
possible within the floorplan (the decoder needs 330 um under u_survivor1),
and a register stage is not needed: with no wire at all the worst multiplier
slack is +2.18 ns.

What-if timing on the release run's placement, with the crossing nets'
parasitics scaled to 1.1 times their spanning tree, reads WNS -0.433 ns and
TNS -5.3 ns, and every bank and pilot endpoint passes.

Release run of eeed583
----------------------

In the release run of eeed583 (runs/release.rst) the worst endpoint is the
channelizer's FFT multiplier instead, ``u_channelizer.u_transform.u_fft``,
at -0.730 ns with 47 endpoints failing. The channelizer uses the same
``fft_engine``, but its worst path runs through 30 logic stages with no load
above 0.13 pF (runs/release.rst), so there it is the multiplier's depth at
the slow corner rather than a detour. A third multiplier stage (about 200
flops and one cycle of product latency) is the candidate that is left.

A synthesis delay target does not help. ABC's timing reads the Liberty's
default wire load ("30k"), under which it finds a 42 ns path elsewhere in
the unit, so the multiplier is never its critical path. A target of 3.5 ns
or 2.5 ns instead of the period gave the same netlist of
``channelizer_transform`` alone. Without the wire load ABC's worst path is
9.9 ns, still above any target, and the multiplier's unloaded path grew from
3.66 to 3.81 ns. Yosys's ``booth`` pass made the same path 4.54 ns long.

After the repair margins and the fourth clock tree (trial ``t3``,
``runs/repair_margins.rst``), the multiplier is the only endpoint under
-0.03 ns at global route, at -0.12 ns. That path starts at the operand
register ``operand_bottom_imag[3]``, runs through 25 gates of drive 1 and
2, and its capture flop's clock arrives 0.36 ns before the launch flop's
(0.16 ns after reconvergence credit)::

   2.427   operand_bottom_imag[3]_reg/CLK
   3.515   place30323/X (sg13g2_buf_4), end of the operand fan-out
   8.779   u_multiplier.imag_real_high[21]_reg/D
   9.011   capture clock (2.067 ns network delay)
   -0.115  slack

Trial
-----

The fence was tried from global placement on the netlist and floorplan of
``build/f1`` (flow of eeed583 with the fence script, four threads). The
first, wirelength-only round of global placement did not converge: the
fence's overflow stayed at 1.18 for over a thousand iterations while the
penalty grew, and the placer stopped::

   1670 |   1.1841 |  4.302820e+06 |   +0.00% |  3.42e+26 |  (fft_multiplier)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

An overflow that does not move at all means that the members never spread
inside the box, although they fill only half of it. Whether the fence must
be set after the initial placement (so that the members start near it), or
needs a density of its own, was not tried. The fence is therefore not in the
flow, and the FFT multiplier paths stay open in signoff/pending.

Reflection trial (``t9``)
-------------------------

A second attempt moved the split half after global placement instead of
fencing it. The script took each FFT multiplier's registers and their
combinational input cones up to the operand registers (4,277 cells of
``u_demod.u_fft``, 45,663 um2 south of u_survivor1 against about 52,000 um2
north), and reflected the smaller side across the macro, so that legalization
would spread the cells in the north band. Trial ``t9`` ran the release run of
a02ae9e's ``pdn.odb`` through placement with it (six threads)::

   multiplier: u_demod.u_fft, 4277 cells (45663 um2) moved from the south of u_survivor1.u_macro
   average displacement        7.4 u
   max displacement          193.2 u
   slack: setup WNS -6.393 ns TNS -538.5 ns (slow), hold WNS -0.264 ns TNS -36.2 ns (fast)

against +0.343 ns after placement in the release run. The worst path runs
from ``operand_bottom_real[0]`` through 25 gates of drive 1, nearly each
into 0.03 to 0.07 pF (0.5 to 0.6 ns of slew), to
``u_multiplier.real_real_high[14]``: the reflection reversed the vertical
order of the moved half against its own operand fan-out, and legalization
in a band at 0.61 density scattered it. Repair at placement did not recover
it. The trial was stopped after placement and the script is not in the
flow. A move that keeps the order (a translation rather than a reflection)
into space made free first, or an RTL register stage, remain to be tried.

Third multiplier stage (trial ``t10``)
--------------------------------------

A third register stage was tried in the RTL, on a branch that is not part of
the design. The first stage multiplied each operand by the 3-bit quarters of
the twiddle (16 part products of 21 bits), the second summed each cross term,
and the third formed the parts with rounding, bit-exact with the two-stage
product one cycle later (1.6 million random and corner operands compared in
a scratch Verilator run). The FFT engine's pipeline beside the multiplier and
the demodulator's fixed capture steps moved by one cycle. All twelve bench
runs and the extra bench passed, unit co-simulation of the FFT engine,
channelizer and demodulator found no mismatch, and the slot grew from 276 to
284 cycles (``bench_symbol_cycles``). Each multiplier gained about 260 flops.
The mutant draw changed with the RTL, and caught 25 of 30, one below the
limit, with a new survivor in the channelizer's multiplier (a one-LSB error
that the outputs' rounding hides).

Alone and without wires, the first stage of ``channelizer_transform`` gained
0.78 ns (+3.02 to +3.80 ns). In the block it did not help. Trial ``t10`` ran
the flow of e613362 with this RTL from synthesis to global route (six
threads):

=====================================  ====================  ====================
Setup WNS / TNS (ns)                   Release run e613362   ``t10``
=====================================  ====================  ====================
after placement                        +0.343 / 0.0          -0.387 / -0.4
global route, before repair            -1.456 / -130.8       -5.678 / -1184.7
first round, repair's own figure       -0.273, 356 failing   -0.606, 1,131 failing
=====================================  ====================  ====================

The worst endpoints are still the demodulator multiplier's first stage
(``real_imag_part[1][19]``), now with 16 part-product registers whose
operand fan-out crosses u_survivor1 as before, so the split in placement
(the cause above) stays and the extra flops add to it. The trial was stopped
in global route and the RTL change was not taken.

Placement density (trials ``t11`` and ``t12``)
----------------------------------------------

The split comes from the density target: the band north of u_survivor1 was
full at 0.62, so the placer pushed part of the multiplier south. Trial
``t11`` ran the flow of e613362 from that run's ``pdn.odb`` to global route
with ``place_density`` 0.68 (four threads). Measured with the reflection
trial's grouping, no part of either multiplier lay on the other side of a
macro, against 45,663 um2 south of u_survivor1 at 0.62, and global route had
no overflow:

=====================================  ====================  ====================
Setup WNS / TNS (ns)                   Release run e613362   ``t11``
=====================================  ====================  ====================
after placement                        +0.343 / 0.0          +0.282 / 0.0
global route, before repair            -1.456 / -130.8       -0.627 / -46.4
first round, repair's own figure       -0.273                -0.074
end of the stage                       -0.348 / -23.6        -0.132 / -2.3
hold at the end                        +0.079                +0.025
=====================================  ====================  ====================

The worst endpoints moved out of the demodulator to the channelizer's
filter (``u_channelizer.u_filter.product_imag[27]``) and the sync unit.
33cd3f5 sets the density to 0.68 for the flow.

Trial ``t12`` took ``t11``'s placed block through the flow of 33cd3f5 (the
same density, and only the MAC unit's port registers on the MAC tap) to GDS
at eight threads, and sign-off ran its timing, antenna, routing, placement
and parasitics checks on it (``--only``, own output folder). DRC, LVS, power,
IR drop and the gate-level checks were not run on it.

=====================================  ====================  ====================
Setup WNS / TNS (ns)                   Release run e613362   ``t12``
=====================================  ====================  ====================
global route, end of the stage         -0.348 / -23.6        -0.120 / -5.9
finish, nominal extraction             -0.582 / -1.1         -0.212 / -1.8
sign-off, ``func``, slow corner        -0.802, 10 endpoints  -0.423, 18 endpoints
sign-off hold, fast corner             +0.026                -0.022, 2 endpoints
=====================================  ====================  ====================

Sign-off's worst setup path on ``t12`` is no longer the multiplier but the
decoder's branch metrics into the add-compare-select array
(``u_decoder.u_branch.branch_metric[5]_reg`` to
``u_decoder.u_acs.metrics[108]_reg``, -0.423 ns). The two hold misses end on
the scan data pin of ``u_sample_fifo.u_overflow_sync.first_stage_reg``, from
a channelizer flop that precedes it in the chain (-0.022 ns, in both modes). Clocks,
electrical, antenna and the other checks run passed, and the trunk report
met skew (0.524 ns) and insertion (2.813 ns) but found ``u_ring3`` clocked
0.027 ns after its earliest capture flop.
