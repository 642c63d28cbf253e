Clock and register power
========================

Release 1.1 drew 164.5 mW at the typical corner in the workload (run
``rel14``, 1d98701), of which the clock tree took 79.6 mW and the registers
70.4 mW. The power breakdown (``runs/power_breakdown.rst``) traced both to
their causes: every buffer that the tree builder placed was an
``sg13g2_buf_16``, 2,121 of them leaves driving eight flops within 60 um
(46.9 mW), and 1,314 early-leaf delay buffers took another 7.6 mW. The
registers' power is almost all clock-pin power of flops that keep their
value: the sync unit's 4,345 flops load new data in 1.7% of cycles.

The sign-off configuration now has a goal of at most 130 mW on
``power_mw``. On rel14's block, ``signoff run signoff/caloocan_rx.toml
--only power,goals`` failed it::

   FAIL  goals        0 of 4 items passed, 0 s
           fail power_mw: 164.47 (at most 130)

(the other three goals have no figure in a run of the power check alone).

Clock tree, judged at the tree
------------------------------

Each change was first tried on rel14's placed block (``place_detail.odb``),
running ``flow/cts.tcl`` alone, with power read by OpenSTA at the typical
corner from placement parasitics and the workload activity of rel14's
sign-off. On rel14's own tree this estimate gave 79.1 mW of clock and
164 mW in all, against sign-off's 79.6 and 164.5 mW on the routed block.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock (mW)
     - Total (mW)
     - Mean leaf arrival (ns)
     - Early-leaf buffers
   * - rel14 as built
     - 79.1
     - 164
     - 2.42
     - 1,314
   * - leaf buffers sized to their load (0.12 ns at slow), before balancing
     - 43.5
     - 127
     - 2.39
     - not run
   * - the two lowest levels sized (0.12 and 0.08 ns)
     - 36.6
     - 120
     - 2.50
     - not run
   * - every level sized to 0.12 ns
     - not read
     - not read
     - 3.1 to 3.2
     - not run
   * - two lowest levels sized, SRAM capture subtrees, branch lead 0.05 ns,
       late leaves pulled up
     - 37.2
     - 121
     - 2.51 to 2.65 by tap
     - 27

Sizing every level to the slew alone put the upper levels, which drive long
wires, on ``sg13g2_buf_4``, and the mean arrival rose to 3.1 ns, over the
3.0 ns insertion limit. Only the two lowest levels are sized, and the
repeaters and splits keep their ``sg13g2_buf_16``: a repeater sized to
``sg13g2_buf_4`` made two ``clk_cfg`` flops 0.37 ns later than the rest.

With the branches aimed at the latest flop branch (a lead of 0.05 ns in
place of 0.15 ns), a single pair of late leaves still set the floor for the
rest: the two flops of ``u_rst_core_cfg``, 720 um from their repeater, came
at 3.157 ns against a 99th percentile of 2.78 ns, and 10,160 leaves took
1,867 early-leaf buffers. The tree now moves the buffer above such leaves
one level up when they come more than 0.1 ns after the 99th percentile; it
moved one buffer, the two flops came at 2.610 ns, and 20 leaves took 27
buffers.

SRAM clock order in the tree
----------------------------

Each SRAM clock pin's capture flops are taken off the builder's leaves and
hung, in groups of up to eight by position, behind leaf buffers on the
SRAM's own clock net, through a second buffer where there are more than
eight groups. The SRAM then leads its capture flops by one or two buffer
stages at every corner, and the long routes above are shared. On rel14's
placement, 576 capture flops went behind 86 buffers. At the tree, every
SRAM port led its earliest capture flop by 0.112 ns (u_coef_store) to
0.385 ns at the slow corner and by 0.050 to 0.172 ns at the fast one. On
rel14's own tree, u_estimates had led by 0.018 ns at the tree and trailed
by 0.109 ns once routed, before the ECO raised 64 of its capture flops.

The new leaf buffers stand a median 4.3 um from the centre of their flops
(at most 27.5 um), where the ECO's capture-flop buffers of rel14 stood a
median 41.4 um from their flop (at most 123 um).

Room along the SRAM pin edges
-----------------------------

Global placement leaves every SRAM's read flops and their logic on its
pins. In the first legalization, cells within 30 um of a pin edge, outside
the halo, now take a site of padding on each side. On rel14's repaired
placement this lowered the densest 20 um by 15 um window along each pin
edge by 2 to 8 points (u_contexts 88.2% to 80.0%, u_survivor0 89.9% to
85.2%, u_estimates 79.2% to 75.4%), and the placed setup WNS went from
+0.264 to +0.211 ns.

Trials
------

Trial ``p1`` (tree changes over rel14's placement) stopped at global
route::

   repair after timing repair: 0 SRAM inputs buffered, 2 far drivers resized
   [ERROR EST-0104] inconsistent parasitics state

The global-route stage resized far SRAM input drivers inside its last
incremental route, and the hold repair after it then found the parasitics
inconsistent. rel14 had resized none there. The drivers are now resized
ahead of the incremental route.

Bank gates in the tree
----------------------

The eleven bank gates of the RTL were first given a tap of their own on each
region's tap net, beside the gates, with the gates left where placement put
them. Their banks then came 0.1 to 0.6 ns after the rest of their region
(the sync queue at 3.170 ns against 2.5 ns), since each gate was reached
through a tap, a tree across the die and the gate. The gates were then moved
to the hub, clocked from their regional gate ahead of the region's tap, but
the tree builder moved them back to the centre of their sinks, and a gate
cell left driving a long net to its bank had a 1.1 ns edge (the sync
queue's flops came 0.9 ns late). Held in place for the builder, each with a
tap of two inverters beside it, the bank branches came between 2.459 and
2.528 ns, and the regions between 2.474 and 2.512 ns, on the placed block of
the gated RTL (trial ``p2``).

At the same point the setup slack of each bank gate's enable at its
``GATE`` pin, at the slow corner with placement parasitics, was +0.004 ns
for the MAC FIFO, whose enable crosses the die from the decoder to the hub,
+0.191 ns for the ring writer and +0.275 and +0.338 ns for the sync unit's
kept correlations and channel state; the others had over 1 ns.

Trial ``p2`` then stopped at global route. The first route had no overflow
(usage 36% in all), but the incremental route at the end of the second
repair round ended with::

   [ERROR GRT-0116] Global routing finished with congestion.

The hub then held the regional gates, their enable flops and taps, the
eleven bank gates with their taps, and the repair buffers of the bank
gates' enables, which all cross the die to the hub. Each bank gate now
stands 50 um from the hub towards the centre of its bank (trial ``p4``).

Trials ``p3`` and ``p4``
------------------------

Trial ``p4`` ran the gated RTL of ``p2`` (eleven gates, the MAC FIFO's
included) from ``p2``'s placement with the gates 50 um from the hub. The
global route and its two repair rounds then ended without congestion
(setup WNS -1.366 ns at the first route, -0.101 ns after the second round,
hold +0.059 ns), and the bank branches came between 2.535 and 2.589 ns at
the tree, the regions between 2.521 and 2.571 ns, with 19 early-leaf
buffers. The last step of the global-route stage then met EST-0104 again,
with four far drivers resized, although they were now resized in an
incremental route of their own. In the first repair round, where 135 far drivers were
resized after a slew repair and before the setup and hold repairs, no error
came. A setup repair ahead of the hold repair in the last step met the same
error in the setup repair, so the last step now repeats the first round's
order, slew repair included. With it (commit 01dce24's global-route
script), ``p4``'s global-route stage ended with four far drivers resized
and no error::

   repair after timing repair: 0 SRAM inputs buffered, 4 far drivers resized
   slack: setup WNS -0.101 ns TNS -0.5 ns (slow), hold WNS 0.069 ns TNS 0.0 ns (fast)

against -0.083 and +0.072 ns in rel14. Its detailed route was running when
the session ended.

Trial ``p4``'s ECO was started again over its global route, at
``THREADS=6``, and ended (``make eco``)::

   before: slack: setup WNS -0.408 ns TNS -36.3 ns (slow), hold WNS -0.041 ns TNS -0.1 ns (fast)
   eco: 0 delay buffers ahead of SRAM capture flops, 0 sized up ahead of SRAMs
   eco: 58 weak drivers isolated
   eco: 170 cells new, resized or moved
   after: slack: setup WNS 0.129 ns TNS 0.0 ns (slow), hold WNS 0.038 ns TNS 0.0 ns (fast)

The tree had built the SRAM clock order: the ECO raised no capture flop.

On ``p4``'s tree, the trunk report's session printed each bank gate's
arrival and the spread of its flops (gates at 0.61 to 1.10 ns, their flops
from 2.65 to 2.83 ns, slow corner with placement parasitics and the late
derate), and the gated share held at 13,255 of 15,350 flops behind a
regional gate (86.4%), 7,004 of them behind a bank gate.

Trial ``p3`` ran main's flow on the RTL of release 1.1, without bank gates,
from rel14's stages up to the scan stitching (copied into ``p1``'s build),
with main's detailed placement and every stage after it: the global route had no
overflow and ended at setup WNS -0.059 ns and hold +0.064 ns (rel14:
-0.083 and +0.072 ns), with no far driver resized in the last step.

Sizing measured on nets without wires
-------------------------------------

Release run rel15 (b1f13a4, ``runs/release.rst``) missed hold in ``shift``
behind an ``sg13g2_buf_4`` of the ``clk_adc`` tree that drove 1.2 mm with
0.445 ns of slew. The sizing had measured each buffer's slew right after
``replace_cell``, which takes the estimated wires off the nets of the
replaced cell: resizing one leaf of rel15's tree took the slew at
``clkbuf_leaf_30_clk_adc/A`` from 0.385 to 0.058 ns, and a new
``estimate_parasitics`` brought it back. So every tree sized in the trials
above, and in ``p2``, ``p4`` and rel15, was sized as if its nets had no
wire, and 2,918 of rel15's 2,923 sized buffers came out ``sg13g2_buf_4``.
Their power, insertion and skew figures were read after a new estimate and
hold for the trees as built, but those trees are not what the sizing
meant: 59 clock nets of rel15's tree had more than 0.15 ns of slew at their
loads at placement, 43 of them driven by an ``sg13g2_buf_4`` (the worst
0.385 ns); the others are driven by repeaters, taps and upper levels that
the sizing leaves alone.

The sizing now estimates the wires before each level. On rel15's placement
(trial ``p5``) it gave 2,501 ``sg13g2_buf_4``, 365 ``sg13g2_buf_8`` and 57
``sg13g2_buf_16``, every sized buffer within its slew or at
``sg13g2_buf_16``; 24 clock nets had more than 0.15 ns of slew at their
loads, none of them driven by an ``sg13g2_buf_4``. At the tree, with rel15's workload activity and placement
parasitics at typical, the clock took 27.7 mW against 25.8 mW for rel15's
tree, and the whole block 85.8 against 83.9 mW. The ``clk_core`` leaves
came between 2.270 and 2.771 ns (rel15: 2.313 to 2.792 ns).

Routed and extracted, with the ECO's changes (trunk report at the slow
corner, ``runs/release.rst``), ``p5``'s ``clk_core`` sinks came between
2.278 and 2.869 ns, a skew of 0.591 ns (rel15: 2.309 to 3.026 ns, 0.717
ns), and ``clk_adc`` spans 0.164 ns (rel15: 0.437 ns). The skew is within
the specification's 0.6 ns but above the aim of 0.55 ns: the latest sinks
are the sync unit's (2.869 ns) and the channelizer's (2.828 ns), the
earliest the SRAM ports and the ungated branch (2.278 ns), which the tree
had put at 2.270 to 2.771 ns with placement parasitics.
