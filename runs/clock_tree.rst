Clock tree
==========

The clock tree of ``flow/cts.tcl`` was built on the placed block of the
current RTL (145,000 cells after placement, setup WNS -1.72 ns at the slow
corner before the tree). Arrivals are read at the slow corner with placement
parasitics, as the mean over the leaves of each branch.

Command::

   make -f flow/Makefile.flow BUILD=build/backend cts

Structure
---------

The four regional gates and their enable flops are moved to the centroid of
the scheduler (1080, 707 um) and legalized there. A trunk of two
``sg13g2_buf_16`` runs 866 um from the ``clk_core`` pin to a hub buffer,
whose net feeds the four gate clock pins and two taps, one for the ungated
branch and one for the 41 MAC output flops. The gate clock pins share one
net, so they arrive within a few picoseconds of each other.

``clock_tree_synthesis -clk_nets`` then builds a tree on each tap, on each
gated net and on ``clk_cfg`` and ``clk_adc``. The tree builder skips a net
that a buffer drives (CTS-0105), so each tap is a pair of ``sg13g2_inv_8``.
It also gives each gated net one branch for its SRAMs and one for its flops.
Each branch is then brought to the latest flop branch by a chain of
``sg13g2_buf_2`` ahead of its root, the SRAM branches to 0.25 ns before it
and the MAC output flops to 0.45 ns before it.

Runs
----

The buffer distance was chosen on the same block before its detailed
placement, unbalanced except for the first row.

==============================  ==========  ===========  ==========================
Setting                         Buffers     Demod flops  Note
                                in a path   mean (ns)
==============================  ==========  ===========  ==========================
buffer distance 100 um          15 to 16    3.88         balanced to 3.9 to 4.0 ns
buffer distance 250 um          8 to 9      3.24
buffer distance 500 um          5 to 6      3.07
500 um, trunk buffer 300 um     5 to 6      2.85         kept
buffer distance 800 um          5 to 6      2.97         latest 3.38 ns
==============================  ==========  ===========  ==========================

The first balanced run measured the delay of a chain buffer from each pass
and overshot one branch by 0.5 ns when legalization moved the tree between
passes (0.014 ns a buffer was read). The step is now held between 0.06 and
0.2 ns, and the target is fixed at the first pass.

The tree builder hung up to three SRAM clock pins from across the die on one
leaf buffer, also with a macro cluster size of 1, which gave up to 0.80 ns of
slew at ``u_ring2.u_macro/B_CLK``. A ``sg13g2_buf_8`` beside each clock pin
over 0.2 ns (eleven pins, nine of them SRAMs) left none over 0.2 ns at the
slow corner.

Result
------

.. list-table::
   :header-rows: 1

   * - Tap
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - chan_clk
     - 2.439
     - 2.892
     - 3.048
   * - sync_clk
     - 2.638
     - 2.882
     - 3.192
   * - demod_clk
     - 2.486
     - 2.873
     - 3.012
   * - dec_clk
     - 2.688
     - 2.871
     - 3.007
   * - clk_core ungated
     - 2.599
     - 2.938
     - 3.148
   * - MAC output flops
     - 2.464
     - 2.471
     - 2.478
   * - clk_cfg
     - 2.902
     - 2.945
     - 3.409

The earliest leaf of each gated clock is an SRAM clock pin. The insertion
delay is up to 3.19 ns on flops (sync_clk), 0.19 ns over the target of
3.0 ns, and ``clk_cfg`` has two reset synchronizer flops at 3.41 ns behind
their pin buffer. Across ``clk_core`` the leaves span 2.44 to 3.19 ns, so the
SRAM and MAC leads take the spread past 0.6 ns, while the flop branches
alone lie within 2.87 to 2.94 ns at their means.

With global-route parasitics after repair (``route_global.odb``), the gate
clock pins arrive at 0.559 to 0.574 ns. The mean over the ``clk_core``
registers, as the port budgets count it, is 2.66 ns at the slow corner and
1.19 ns at the fast one (``clk_cfg`` 2.74 and 1.22 ns). The registers span
2.13 to 3.16 ns, and no register clock pin but one has more than 0.2 ns of
slew at the slow corner. The MAC output flops arrive at 2.13 ns, 0.53 ns
before the mean, since their lead is taken from the latest flop branch
rather than from the mean. That is past the 0.5 ns that sign-off allows
registers on port paths, and the FIFO flops behind them, at 3.16 ns, lose
1.0 ns of setup. A lead of about 0.3 ns would hold both.

Second version
--------------

The first tree was built again on the placed block of ``build/flow/final``
(``build/be1``), where the scheduler's centroid lies at (323, 536 um). The
trunk grew to 1,467 um with four buffers, every branch was raised to the
latest, and the means came to 3.42 to 3.59 ns with the latest leaf at
4.14 ns. The expanded clock path of the latest demodulator flop showed
where the time went::

   clk_core_hub/X (sg13g2_buf_16)       0.883
   wire34310/X (sg13g2_buf_16)          1.117
   u_cg_demod.u_cell/GCLK               2.010   (0.893 in the gate)
   clock_delay_77344/X (sg13g2_buf_2)   2.331
   seven levels of sg13g2_buf_16        3.667

The weak gate cell drove the roots of the SRAM and flop branches, which the
builder places at their clusters. Three changes followed (commit 1b8bc6f):

* an inverter pair beside each gate, which alone drives the branch roots,
* the hub, the gates and their enable flops at the centroid of the
  registers instead of the scheduler's, since the regional trees meet there,
* branches raised only to within 0.15 ns (SRAM branches 0.2 ns) of the
  latest flop branch, and the MAC output flops held like other flops, since
  the port budgets count from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Branch means (ns)
     - Latest clk_core leaf (ns)
     - Latest clk_cfg leaf (ns)
     - Earliest leaf (ns)
   * - ``build/be1``, first version
     - 1,467 um, 4 buffers
     - 3.02 to 3.59
     - 3.84
     - 4.14
     - 3.00
   * - ``build/be2``, inverter pair behind each gate
     - 1,467 um, 4 buffers
     - 2.85 to 3.03
     - 3.40
     - 3.49
     - 2.57
   * - ``build/be3``, hub at the register centroid
     - 972 um, 3 buffers
     - 2.26 to 2.40
     - 2.73
     - 2.86
     - 1.89
   * - release run (``runs/release.rst``)
     - 3 buffers
     - 2.18 to 2.32
     - 2.66
     - 2.63
     - 1.99

These figures come from ``flow/cts.tcl``'s own report, at the slow corner
with placement parasitics. The release run's insertion delay now lies under
3.0 ns, but its leaves still span 1.99 to 2.66 ns on ``clk_core``, 0.67 ns
against the 0.6 ns skew limit. The spread inside each branch (up to 0.65 ns
in the demodulator's) is the builder's own and is not balanced by the
script. The trunk report (``scripts/trunk_report.tcl``) judges the routed
figures.

Third version: fanout and far pins (eeed583)
--------------------------------------------

The release run of 126ecb9 had eight buffers of the sync tree driving 16
loads, where levels of the H-tree shorter than the 500 um buffer distance got
no buffer, and three flops hanging from a branch net 210 um from its driver
(244 ps at the typical corner). The tree now puts a buffer every 200 um, and
every clock pin more than 100 um from its driver gets a buffer beside it (119
pins in the release run of eeed583). Sign-off's clocks check and fanout items
pass there. The cost is insertion delay: the tree has 8 to 11 buffers on a
path instead of 4 to 5, and the trunk report of 607453e (extracted, late
derate) reads::

   demod                3870     2.428   3.252   0.823  u_ring1.b_read_data[10]_reg/CLK
   clk_core            15309     2.417   3.252   0.835  u_ring1.b_read_data[10]_reg/CLK
   trunk: FAIL insertion, skew, sram

The latest sinks are the far pins behind their own buffer, so the next tree
should balance those buffers into the branch leads instead of adding them on
top, and try a buffer distance between 200 and 500 um against the fanout
limit. Neither was run.

Fourth version: far loads, repeaters and early leaves (ecc07e1)
---------------------------------------------------------------

The expanded clock paths of the third version's latest leaves showed where
the time went. The latest demodulator leaf (``u_ring1.b_read_data``,
3.15 ns at the CTS estimate) was not behind a far-pin buffer after all. A
level-7 buffer drove leaf buffers 970 um away, so the edge arrived with
0.48 ns of slew, which cost about 0.35 ns. ``clk_cfg``'s reset synchronizer
sat behind two wires of about 750 um and a pin buffer. The 200 um buffer
distance also put 13 ``sg13g2_buf_16`` stages behind the demodulator tap, at
about 0.13 ns each, and the trunk took 0.62 ns to the hub.

The tree now works as follows:

* a buffer every 300 um in the builder, and a trunk step of 450 um, which
  gives two trunk buffers instead of three (hub 0.568 ns instead of 0.621 ns),
* a load more than 250 um (a buffer) or 100 um (a clock pin) from its driver
  moves to the nearest buffer of its own branch that arrives between 0.1 ns
  earlier and 0.02 ns later and has a load to spare, which keeps the number of
  stages (65 loads),
* loads still more than 500 um away share a ``sg13g2_buf_16`` repeater
  halfway, hung from the driver's own driver where that net has fewer than
  four loads (18 repeaters),
* clock nets over eight loads are split by position, each group behind a
  buffer of its own (none at 300 um, two nets of 16 loads at 400 um),
* after the branch balancing, every leaf of ``clk_core`` and ``clk_cfg``
  earlier than 0.5 ns before the latest leaf is raised by ``sg13g2_buf_2``
  cells (2,056 leaves, 336 buffers).

On the placed block of the eeed583 release run, with placement parasitics at
the slow corner (``flow/cts.tcl``'s own report):

.. list-table::
   :header-rows: 1

   * - Tap
     - Third version, earliest / mean / latest (ns)
     - Fourth version, earliest / mean / latest (ns)
   * - chan
     - 2.481 / 2.626 / 2.806
     - 2.313 / 2.389 / 2.543
   * - sync
     - 2.536 / 2.675 / 2.852
     - 2.261 / 2.351 / 2.452
   * - demod
     - 2.502 / 2.775 / 3.154
     - 2.296 / 2.423 / 2.750
   * - dec
     - 2.493 / 2.609 / 2.780
     - 2.300 / 2.401 / 2.587
   * - ungated
     - 2.463 / 2.666 / 2.913
     - 2.284 / 2.350 / 2.499
   * - mac
     - 2.706 / 2.711 / 2.716
     - 2.330 / 2.335 / 2.341
   * - clk_cfg
     - 2.614 / 2.684 / 3.208
     - 2.282 / 2.319 / 2.782
   * - spread, clk_core / with clk_cfg
     - 0.691 / 0.745
     - 0.489 / 0.521
   * - setup WNS before repair
     - -1.653
     - -1.294

No clock pin is over 0.2 ns of slew in either, and no clock net of the
fourth version has more than eight loads. Trials that did not serve:
buffers at every branch point (``-branching_point_buffers_distance 100``)
made the tree deeper (sync flop mean 2.99 ns); a 400 um buffer distance gave
the lowest insertion (2.685 ns) but left a 0.72 ns spread; a repeater for
each far load put eight loads on one demodulator buffer; a spread limit of
0.45 ns needed 907 delay buffers and cost 0.13 ns of setup, since the MAC
output flops moved later.

On the placed block of the new repair margins (trial build ``t2``),
global route read -1.018 ns before repair with this tree, against -1.440 ns
with the third version (trial build ``t1``), and -0.174 ns against -0.275 ns after it.
The combined spread of 0.52 ns leaves little of the 0.6 ns limit for
extraction, which added 0.14 ns to the third version's skew; the routed
figures are in the release record.

Fifth version: port registers on the MAC tap (c3e3bf9)
------------------------------------------------------

Three misses of the release run of a02ae9e came from the tree, and we read
each on that run's final database with sign-off's slow SPEF. Sign-off's
clocks check holds every register that launches to an output or captures
from an input within 0.5 ns of its clock's mean. Of the 63 such registers of
``clk_core``, 41 were the MAC output flops on the MAC tap, but twelve hung
on the ungated branch: the MAC FIFO's ``fill`` counter and read pointer,
``fifo_full``, ``packet_event``, and ``tx_active`` and two entries of the
scheduler, which reach an output through logic. ``fill[2]`` arrived at
2.739 ns against a mean of 2.23 ns (0.509 ns).

The MAC tap itself came out early. Timed per tap on the same final netlist,
the placement estimate and the extracted SPEF differ by 0.29 ns on the MAC
tap and by 0.10 to 0.17 ns on the others, so its flops (2.146 ns) became the
earliest leaves of ``clk_core``::

   tap                 estimate mean   extracted mean
   clk_core_mac            2.466           2.179
   clk_core_ungated        2.491           2.380
   chan_clk_root           2.486           2.328
   demod_clk_root          2.557           2.459

Finally, the early-leaf step raised four SRAM clock pins to the same floor
as their capture flops, and after routing they came out up to 0.043 ns
after the earliest of them (trunk report).

The tree now puts every ungated port register of ``clk_core`` on the MAC
tap, found as the check finds them (the fan-out of the data inputs and the
fan-in of the outputs, test ports and resets aside), and holds the MAC tap
to the latest flop branch with no lead. An SRAM clock pin is raised to
0.06 ns below the floor of the early-leaf step. On the placed block of the
a02ae9e release run (trial ``t8``, six threads), ``flow/cts.tcl`` reports::

   clock: 41 MAC output flops and 12 other ungated port registers on the MAC tap
   clock: 757 leaves before 2.256 ns, 135 buffers ahead of them
   clock mac: earliest 2.282, mean 2.439, latest 2.588 ns

against a MAC mean of 2.336 ns before. The routed figures are in the release
record.

In the release run of e613362 two of the twelve, the scheduler's
``entry_channel[7]`` and ``entry_valid[30]``, came out at 0.87 ns:
``clock_tree_synthesis`` cloned the MAC tap's output inverter for those two
flops alone (``clone_1_clk_core_mac_tap_second``), so no tree was built for
them, and sign-off's port skew read 1.356 ns (``runs/release.rst``). A
probe of the CTS stage on that run's placed block, with the tap limited to
the MAC unit's port registers (nine besides the output flops), built the
tree with no clone. Why the builder cloned for the scheduler's two was not
found. 33cd3f5 keeps the scheduler's port registers on the ungated branch
and stops the stage on any cloned clock inverter. On trial ``t12``
(``runs/fft_multiplier.rst``) sign-off's clocks check passed all 22 items,
and the trunk report read::

   clk_core            15298     2.288   2.813   0.524  u_coef_store.read_data[12]_reg/CLK
   mac                    41     2.369   2.526   0.157  u_mac_out.mac_data[4]_reg/CLK
   trunk: fail sram: func slow: u_ring3.u_macro/A_CLK at 2.383 ns, 0.027 ns after its earliest capture flop

so skew and insertion are met there, and one SRAM is still late by up to
0.027 ns despite the 0.06 ns floor lead.

Sixth version: spread and SRAM lead from the scaled extraction (dccba21)
------------------------------------------------------------------------

The trunk report now reads each corner's copy of the extraction with
sign-off's capacitance scaling (1.12 at the slow corner, 0.88 at the fast
one), as the flow's ECO does (``runs/eco.rst``). On ``t12``'s final block
it read, at the slow corner::

   clk_core            15298     2.352   2.900   0.548  u_ring1.b_read_data[26]_reg/CLK
   trunk: fail sram: func slow: u_ring0.u_macro/A_CLK at 2.421 ns, 0.042 ns after its earliest capture flop
   trunk: fail sram: func slow: u_ring3.u_macro/A_CLK at 2.456 ns, 0.044 ns after its earliest capture flop

Against the early-leaf step's targets, its flops came out about 0.05 ns
earlier than the floor and its SRAM clock pins about 0.02 ns later than
theirs (u_ring0 B_CLK, the earliest SRAM pin, at 0.54 ns before the latest
leaf against a target of 0.56 ns). A larger SRAM lead alone would make an
SRAM the earliest sink and take the skew to about 0.60 ns. The spread limit
is therefore 0.45 ns and the SRAM lead 0.12 ns, which should put the SRAM
pins about 0.55 ns before the latest leaf and 0.05 ns ahead of their
capture flops. More leaves are raised than at 0.5 ns. The routed figures
are in the release record.

SRAM clock order on the routed block (ed2feb7)
----------------------------------------------

In build rel6b (the sixth version, routed) u_ring3's port B still came out
0.064 ns after its earliest capture flop, behind a clock-pin buffer of its
own, and u_ring0's port A 0.010 ns. The placement estimate cannot see that
far, so the ECO now settles the order on the routed block, with the
extraction loaded: flow/sram_clock_order.tcl finds the flops that capture
each SRAM port's read data (the first registers after its DOUT pins, as the
trunk report does) and puts ``sg13g2_buf_2`` delay buffers ahead of the
clock pin of each one that sees its edge less than 0.04 ns after the SRAM's,
one per 0.08 ns short, then measures again. The timing repair that follows
in the ECO repairs the paths that start at the raised flops.

On the release run's block of dccba21 (trial t16) it raised 83 flops with
103 buffers (up to 0.102 ns short), and none was short in its second pass.
After the ECO's route, fill and finish, the trunk report passed at both
corners::

   clk_core            15298     2.356   2.884   0.528  u_ring1.b_read_data[21]_reg/CLK
   u_ring3.u_macro/B_CLK        demod      2.593      32     2.661
   trunk: PASS

with every SRAM port at least 0.036 ns ahead of its earliest capture flop
at the slow corner (u_ring3 port A, 2.449 against 2.485 ns) and 0.020 ns
at the fast one (the same port), and insertion,
skew and the gate window (0.005 ns) as before.

The release run rel9 (07c9e7a)
------------------------------

The ECO raised 66 flops with 68 buffers (up to 0.032 ns short in its first
pass, 2 flops in its second, none in its third). The trunk report on the
final block (``make trunk-report``, run by ``make signoff``) passed at both
corners and in both modes. ``func``, slow corner::

   gate clock pins: chan 0.528, sync 0.528, demod 0.525, dec 0.525, window 0.003 ns
   chan                 3126     2.424   2.703   0.279  u_ring1.a_read_data[31]_reg/CLK
   sync                 4345     2.490   2.738   0.249  u_sync.average_imag[0][13]_reg/CLK
   demod                3859     2.371   2.875   0.503  u_ring1.b_read_data[21]_reg/CLK
   dec                  1871     2.350   2.666   0.315  u_decoder.u_acs.metrics[428]_reg/CLK
   ungated              2056     2.431   2.865   0.434  u_mac_out.fifo_data[6][18]_reg/CLK
   clk_core            15298     2.350   2.875   0.524  u_ring1.b_read_data[21]_reg/CLK
   clk_core+clk_cfg    15448     2.350   2.875   0.524  u_ring1.b_read_data[21]_reg/CLK
   trunk: PASS

Insertion 2.875 ns (limit 3.0), skew 0.524 ns (limit 0.6), gate window
0.003 ns (limit 0.25). Every SRAM port is ahead of its earliest capture
flop, by at least 0.045 ns at the slow corner (u_ring2 port A, 2.434 against
2.479 ns) and 0.041 ns at the fast one (the same port, 1.054 against
1.095 ns). At the fast corner insertion is 1.326 ns and skew 0.324 ns.
