Repair margins, SRAM input buffers and two rounds at global route
=================================================================

In the release run of eeed583 setup held at -0.107 ns after placement and
-0.137 ns after the tree, then read -1.296 ns once global route gave the nets
their routed lengths. Repair there is slow and works on the worst endpoint
only, so it stopped at -0.502 ns with 277 endpoints failing, and sign-off
read -0.730 ns. The same run left four SRAM data pins over their 0.595 ns
slew limit at sign-off (``u_ring1.u_macro/A_DIN[23]`` at 0.768 ns). At global
route that pin read 0.559 ns, over the 0.446 ns that the repair's 25% slew
margin aims at: its net is driven by a ``sg13g2_buf_2`` from 240 um away, and
repair_design left it.

Changes (7ea0e1b)
-----------------

* Placement repairs setup with 0.5 ns of margin on every failing endpoint,
  and the tree with 0.3 ns on a fifth of them, so that global route starts
  with slack to spend. The repair limit rose from 70% to 75% of the core,
  since the block already stood at 69%.
* At global route, after repair_design, each SRAM input whose slew reads
  over 0.3 ns gets a ``sg13g2_buf_4`` 4 um outside the macro edge beside its
  pin. Timing repair then sees those buffers.
* Timing is repaired in two rounds at global route, each followed by
  legalization and the incremental route of the moved cells, because the
  first round lost 0.2 ns of its gain to them.

Trials
------

Each trial ran the flow of the working tree from a clean build folder under
``/var/cache/caloocan`` with six threads. ``t1`` has the margins and the SRAM
buffers after hold repair, ``t2`` adds the clock tree of ecc07e1
(``runs/clock_tree.rst``) from ``t1``'s placement, and ``t3`` has the
route_global.tcl of 7ea0e1b from ``t2``'s repaired tree. Slack is the flow's
own ``slack:`` line (kit Liberty, slow corner setup, fast corner hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run of eeed583
     - ``t1``
     - ``t2``
     - ``t3``
   * - detailed placement
     - -0.107 / -0.3
     - +0.087 / 0.0
     - (``t1``)
     - (``t1``)
   * - after the tree and its repair
     - -0.137 / -3.0
     - +0.013 / 0.0
     - -0.062 / -0.2
     - (``t2``)
   * - global route, before repair
     - -1.296 / -201.6
     - -1.440 / -129.4
     - -1.018 / -77.4
     - (``t2``)
   * - global route, after repair
     - -0.502 / -23.5
     - -0.275 / -4.5
     - -0.174 / -2.3
     - -0.115 / -0.4
   * - hold at global route (ns)
     - +0.013
     - -0.007
     - -0.054
     - +0.030
   * - SRAM inputs buffered
     -
     - 150
     - 159
     - 161
   * - cell area (um2, utilization)
     - 3,067,863 (69%)
     - 3,070,599 (69%)
     -
     - 3,062,826 (69%)

Setup is WNS / TNS in ns. The placement repair found 450 endpoints under its
margin and left 9, for 137 resized cells and 41 buffers. ``t2``'s hold
miss came from the SRAM buffers inserted after hold repair, which ``t3``
places ahead of it. The second round in ``t3`` started from -0.160 ns and
-0.037 ns of hold. With ``t3``'s parasitics the worst path is still the
channelizer's FFT multiplier (-0.12 ns, ``runs/fft_multiplier.rst``); every
other endpoint is within 0.03 ns.

The buffers were first tried on the global route of the eeed583 release run
(``route_global.odb``). Of its SRAM inputs, 70 read over 0.35 ns; with 145
buffered, the worst read 0.354 ns and setup was unchanged. A first version
placed each buffer on the pin itself, inside the macro's outline, and
OpenROAD stopped with a floating-point exception in the legalizer
(``dpl::Opendp::pointOffMacro``), so the buffer now goes outside the edge.

A trial that timed the cells with the platform's Liberty (revision 0.1.3,
which sign-off reads) was stopped during placement. On the release run's
final database with sign-off's slow SPEF, in an OpenROAD session of our own
with the ``func`` SDC, that Liberty reads WNS -0.922 ns and TNS
-15.0 ns against -0.963 ns and -31.8 ns for the kit's, so the kit's view is
the more pessimistic one for repair, as ``runs/parasitic_estimates.rst``
found.

Second round on every failing endpoint
--------------------------------------

The release run of a02ae9e (``runs/release.rst``) left 350 endpoints failing
after the first round at global route, because a round works on the worst
endpoint only and stops when that one cannot be improved (the demodulator's
FFT multiplier, ``runs/fft_multiplier.rst``). Trial ``t6`` ran the same
global route from that run's ``repair_post_cts.odb`` at two threads, with the
second round repairing every failing endpoint (``-repair_tns 100``).

=====================================  ====================  ====================
After global route                     Release run a02ae9e   ``t6``
=====================================  ====================  ====================
first round, after legalization        -0.511 / -27.8        -0.511 / -27.8
second round, repair's own figure      (worst endpoint)      -0.324, 3 endpoints
second round, after legalization       -0.350 / -29.3        -0.486 / -1.0
=====================================  ====================  ====================

The full round clears almost every endpoint but leaves the worst one
0.14 ns further behind, since its 178 resized cells and 85 buffers move
that path's cells in legalization. A full round followed by a round on the
worst endpoint is the next thing to try; it was not run.

Far SRAM drivers and the hold margin
------------------------------------

Two small misses of the release run of a02ae9e were fixed before routing.
The slew of ``u_estimates`` A_DIN[60] read 0.292 ns at global route and
0.645 ns on sign-off's slow SPEF (limit 0.595 ns). Its driver is a
``sg13g2_buf_2`` 460 um from the pin, as are the drivers of the two other
pins over the limit, and 161 SRAM inputs have a driver more than 150 um
away. The hold misses (-0.018 ns on three ``u_survivor0`` data pins from
``u_decoder.u_acs.decision``) read +0.02 ns on the same SPEF with the
flow's Liberty, so the 0.03 ns hold margin at global route left too little.

A buffer beside every far SRAM input was tried first, on the run's own
``route_global.odb``: 164 buffers, legalization and the new routes took
global-route setup from -0.350 to -0.691 ns, although no SRAM input is near
critical (over 4.5 ns of slack). Resizing the far buffers and inverters to
strength 8 instead (124 cells) left setup at -0.350 ns and took hold to
-0.043 ns, since the stronger drivers are faster. The flow now resizes them
before the repair rounds and again after them, repairs hold after the
second pass, and repairs hold with a 0.08 ns margin.

Trial ``t8`` ran these and the new tree (``runs/clock_tree.rst``) from the
release run's ``place_detail.odb`` to global route (eight threads at global
route):

=====================================  ====================  ====================
Global route                           Release run a02ae9e   ``t8``
=====================================  ====================  ====================
before repair                          -1.506 / -129.2       -1.410 / -128.0
first round, repair's own figure       -0.285                -0.193
first round, after legalization        -0.511 / -27.8        -0.461 / -21.3
end of the stage                       -0.350 / -29.3        -0.283 / -10.5
hold at the end                        +0.030                +0.073
hold buffers, both rounds              118                   303
far SRAM drivers resized               none                  121, then 0
=====================================  ====================  ====================

With run-to-run differences of about 0.3 ns at this stage, the setup gain
is not all the changes' own. The routed figures are in the release record.
