ECO stage on the routed block
=============================

flow/eco.tcl repairs the routed block on its own extracted parasitics and
routes again what the repair changed. flow/route_detail.tcl writes
``eco_start.odb`` after the detailed route and, with ``ECO`` set, sources
the ECO in its own session, which writes ``eco.odb``. ``make eco`` runs
that, and since 3be5d5e it is in the chain again: the fill stage reads
``eco.odb``. ``make route_detail`` stops before the ECO.

Steps (e93ac23):

* extraction with the kit's nominal rules, in a session of its own on
  ``eco_start.odb``, written as SPEF and read back at each corner from a
  copy whose capacitance unit carries sign-off's scaling (1.12 at the slow
  corner, 0.88 at the fast one, as the C_UNIT of its SPEF files shows);
* a global route of the whole block with the global-route stage's layer
  adjustments, so that every net has a route to its present pins;
* inside ``global_route -start_incremental`` and ``-end_incremental``: the
  SRAM clock order (flow/sram_clock_order.tcl, below), ``repair_timing
  -setup`` with a 0.25 ns margin on the worst fifth of the endpoints within
  it, by sizing and pin swaps alone, then a ``sg13g2_buf_8`` beside each
  weak driver on the worst paths (flow/eco_isolate.tcl, below) and sizing
  again, and ``repair_timing -hold`` with 0.03 ns;
* legalization of the new and resized cells with every other cell locked;
* the detailed route with diode rounds (``route_with_diodes``), which
  routes only the nets that the repair changed, since the router follows
  each change through the database's callbacks;
* ``eco.odb`` written and extracted again in a session of its own, with the
  slack printed as ``before:`` and ``after:``.

Why the same session
--------------------

Up to 1b5f16c the ECO was a stage of its own, which read
``route_detail.odb`` in a new session, destroyed the wires of every net of a
new, resized or moved cell, and routed them again. Its detailed route never
converged. Trials on the routed block of trial t12 (the flow of 33cd3f5),
at 7 or 8 threads:

========  =============================================  ==========================================
Trial     What ran                                       Outcome
========  =============================================  ==========================================
e1 A      a new session, ``global_route                  0 violations through 80% of the first
          -start_incremental`` and ``-end_incremental``  pass, no DRT-1010; stopped
          with no change, then ``detailed_route``
e1 B      the same without the global-route calls        the same
e2        the ECO of 987e567 (nominal extraction, 9      3,504 nets routed again, 3,463 of them for
          slew buffers, 3 resized, 10 hold buffers),     extended points; 1,068,500 violations at
          wires of the touched and extended-point nets   the end of the first pass; stopped
          destroyed
e3        e218d42's repair in a new session,             44 cells changed, 99 nets routed again;
          wires of the touched nets only destroyed       DRT-1010 on 58 nets in the first 20% of
                                                         the first pass; stopped
========  =============================================  ==========================================

With nothing changed, a new session reads the routed block back without a
fault, so the router's reading of the database is sound. Once some nets
change, the router takes up the wires of their neighbourhood and fails on
wires that it wrote itself, mostly tie nets at SRAM pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2337.84, 129.99) end=(2337.12, 131.88), layer Metal2 on net tie_3507_net

Those wires hold a segment that ends in an extended point, followed by a
new path from the segment's start, which the router reads back as one
diagonal piece. Routing those nets again as well (e2) did not help: the
first pass counted over a million violations, where the full route of the
same block counted 34,732 at the end of its first pass. The diode rounds of
``route_with_diodes`` run in the router's own session and converge in 5 to
8 minutes a round, so the ECO now runs there too. Why a new session reads
the extended points wrongly was not found.

Repair on t12's block
---------------------

In trial e3 the repair ran to the end before the route was stopped, and
showed what the ECO has to do. The extraction read with sign-off's scaling::

   before: slack: setup WNS -0.621 ns TNS -16.4 ns (slow), hold WNS -0.063 ns TNS -0.1 ns (fast)

Sign-off read -0.423 ns on the same block, and the nominal extraction
-0.212 ns. The flow times with the kit's Liberty and with scan_enable and
test_mode free, and reads 0.2 ns worse than sign-off here; the cause of that
difference was not traced. The repair:

* ``repair_design``: 9 buffers on 7 nets with fanout violations;
* setup: 84 failing endpoints, all repaired, 21 cells sized up and 11 pin
  swaps, WNS +0.030 ns;
* hold: 18 failing endpoints, 17 hold buffers, WNS +0.030 ns (the worst
  was u_sample_fifo.u_overflow_sync.first_stage_reg/SCD, -0.063 ns).

The worst setup paths of t12 were weak drivers on long nets, for example
u_decoder.u_branch.branch_metric[5]_reg (sg13g2_sdfrbpq_1 on 65 fF) into a
sg13g2_buf_1 on 122 fF with 0.77 ns of slew, which sizing cures.

Trial t13
---------

Trial t13 ran the route stage of e218d42 (detailed route, then the ECO in the
same session, with ``repair_design`` and a 0.03 ns setup margin on every
failing endpoint, and the extraction inside the session) on the global route
of t12, at 7 threads, then fill, finish and ``signoff run --only
timing,antenna,routing,placement,parasitics``. The detailed route repeated
t12's exactly (34,732 violations after the first pass, three diode rounds).
The ECO then read and did:

* before: setup -0.621 ns (TNS -16.4 ns), hold -0.063 ns;
* 9 fanout buffers, 21 cells sized up, 11 pin swaps, 17 hold buffers, 44
  cells changed in all, with the repair's own figure at +0.030 ns;
* its detailed route: 762, 42, 27, 1 and 0 violations in 15 minutes, and
  one diode round for one net;
* after: setup -0.173 ns (TNS -1.3 ns), hold +0.031 ns.

Sign-off on the result:

======================  =====================  =============================
Item                    t12 (no ECO)           t13 (ECO)
======================  =====================  =============================
setup, func, slow       -0.423 ns, 18 ends     -0.052 ns, 2 ends
hold, fast              -0.022 ns, 2 ends      +0.045 ns
electrical              pass                   5 slew and 1 capacitance
                                               misses
routing                 pass                   18,572 min-area and 7 spacing
                                               misses
clocks, antenna         pass                   pass
======================  =====================  =============================

The remaining setup path, ``u_decoder.u_output.bit_count[10]_reg`` to
``word_data[28]_reg``, runs through a ``sg13g2_nand3_1`` on 68 fF (0.93 ns of
slew) and a ``sg13g2_nor2_2`` on 131 fF. The repair had tried to rebuffer its
drivers and failed (RSZ-0075), and it timed the nets that it changed without
their extracted parasitics (EST-0027, wire-load models, none on this kit), so
it stopped at an optimistic +0.030 ns. The slew misses were on the
``test_mode`` and ``scan_enable`` trees (``u_cg_sync.u_cell/SCE`` at
3.284 ns, ``_422599_/S`` at 3.308 ns against 2.507), behind the fanout
buffers that ``repair_design`` added there with no wire. The min-area misses
came from the extraction inside the routing session, which drops the
router's patches from the database (as finish.tcl notes for its own
extraction): the ECO's route then wrote back only the nets that it changed.

Three changes followed, all in flow/eco.tcl and extract_to_spef:

* no ``repair_design`` in the ECO, since sign-off passed every electrical
  item before it (t12);
* a setup margin of 0.25 ns on the worst fifth of the endpoints within it,
  to allow for the 0.2 ns between the repair's figure and the routed one;
* extraction in a child session on the written database (``route_detail.odb``
  before the repair, ``eco.odb`` after), which reads the same slack as the
  in-session extraction on t13's ``eco.odb`` (-0.173 ns) and leaves the
  routing session's wires alone.

The release run of 60fe229 was the first run with all three
(``runs/release.rst``).

Buffer moves on the routed block
--------------------------------

That run stopped in the ECO's setup repair, on its 337 endpoints within the
0.25 ns margin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_377326_/Y' and net '_105439_' at grid (507600, 1508400): found route to 1 pins, expected 2

Trials q3 ran the repair alone in a new session on that run's
``route_detail.odb`` and ECO extraction, at 4 threads:

=======  ===============================================  =====================================
Trial    Repair                                           Outcome
=======  ===============================================  =====================================
V1       as the ECO, with ``global_route                  RSZ-0074 on net16283 in the first
         -start_incremental``                             iteration
V2       the same after ``estimate_parasitics             the same
         -placement``
V3       without the router's incremental mode            crash (signal 11) in
                                                          ``grt::GRouteDbCbk`` on the first
                                                          ``swapMaster``
V7       as V1 with ``-skip_buffering                     109 cells sized up, 37 pin swaps,
         -skip_buffer_removal -skip_gate_cloning``        -0.698 to -0.348 ns (the repair's own
                                                          figure), then 10 hold buffers,
                                                          +0.032 ns
=======  ===============================================  =====================================

net16283 joins ``place16283`` to two loads (``rebuffer33529`` and
``_257664_``), and the repair's tree from the routes reached only one of
them. Why was not found. Setting a moved cell down on its own place (V4) or moving it by one unit and
back (V5) made no net dirty for ``global_route -end_incremental`` in a new
session (``Routed nets: 0``). The setup repair of the ECO now sizes cells and
swaps pins only (2fb388b). In t13 the ECO's route converged with the
router's incremental mode doing nothing that it printed, so the detailed
router does not need new guides for the ECO's cells.

Trial t14
---------

Trial t14 ran the route stage of 2fb388b (sizing and pin swaps only) on the
global route of the release run of 60fe229, at 10 threads. Its detailed
route reached 0 violations, and the ECO's repair ran through: 51 cells sized
up, 26 pin swaps and 10 hold buffers, 60 cells changed, with its own figures
at +0.034 ns setup and +0.032 ns hold from -0.698 and +0.012 ns. The
incremental global route then stopped::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _048713_. The following pins are not covered: _316839_/A2 _316624_/Y .
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The router rebuilds its routes from the stored guides, and those of some
nets no longer cover every pin by the end of the detailed route, which may
also be what stopped the buffer moves (RSZ-0074). The global-route stage's own
diode pass (``repair_antennas`` after its last incremental route) and the
diode rounds after the detailed route place and connect cells without a new
global route, and are the likely cause; it was not shown. In t13 no net
that the ECO touched had such guides.

0201c15 therefore takes the ECO out of the chain again. Next steps: write
the global-route database after the diode pass with guides that the router
rebuilds whole (a last ``-start_incremental`` and ``-end_incremental`` round
after ``repair_antennas``), check every net's guides against its pins before
the ECO, and run the ECO's incremental global route only on nets that pass.

On the release run's ``route_detail.odb`` in a new session (trial q3 V8),
the same sizing repair (109 cells, 37 pin swaps, 10 hold buffers) and
``global_route -end_incremental -allow_congestion`` rerouted 125 nets with
no overflow and no GRT-0304, so the stale guides show up only in the
detailed router's session. 5bb9c1e allows congestion in the ECO's
incremental route.

Trial t15 ran the route stage of 5bb9c1e with ``ECO`` set on the release
run's global route, at 14 threads. The detailed route and its diode rounds
came out as in t14, and the ECO's repair did the same 60 changes. The
incremental global route warned instead of stopping::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _048713_. The following pins are not covered: _316839_/A2 _316624_/Y .
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The ECO's detailed route then reached 0 violations (1,388, 113, 101 and 0
after its passes). Its first diode round found one net over the ratio, and
the detailed route after the diode stopped::

   [ERROR DRT-0352] Input route guides are congested.

So the congestion that the incremental route leaves is refused by the
router's next pass. The trial ended there, with no extraction after the
ECO and no sign-off. Keeping the stored guides whole (above) would remove
the congestion at its source; until then the ECO cannot run its diode
rounds.

Guides against pins
-------------------

``scripts/guide_pins.tcl``, a diagnostic run by hand in a new session on
the release run of dccba21, holds every signal net's stored guides against
its pins:

* by each pin's centre: 4,256 of 140,465 nets have a pin outside every
  guide box in ``route_global.odb``, and 4,260 in ``route_detail.odb``;
  the four more are nets of the diode rounds (two diodes' own nets, a ring
  read-data net and a decoder context net);
* by each pin's bounding box: none, in either database.

So the stored guides touch every pin; what fails is the global router's
own view of a pin when it rebuilds routes from them. Net ``_105439_`` of
RSZ-0074 has three pins. The load ``_377371_/A`` has its centre 5 dbu west
of a gcell edge (x = 583,195 against 583,200), and the guides cover the
gcells west of that edge and the next but one east of it, joined on
Metal5, but not the gcell east of the edge, where the router may place
the pin. The next steps named under t15 (a last incremental round after
the global-route stage's diodes, guides checked against pins before the
ECO) were not taken.

Trial t16
---------

Trial t16 ran the route stage of 3be5d5e with ``ECO`` set on the release
run's global route of dccba21, at 6 threads, with ed2feb7's
``flow/eco.tcl`` and ``flow/sram_clock_order.tcl`` copied in before the
detailed route ended. That ECO ran a global route of the whole block after
the extraction, the SRAM clock order, and the setup repair with buffer
moves allowed. The detailed route and its three diode rounds repeated
t15's figures exactly (35,180 violations after the first pass, 0 at the
end; 9, 1 and 0 nets over the ratio). The ECO then did:

* before: setup -0.698 ns (TNS -14.5 ns), hold +0.012 ns;
* SRAM clock order: 83 capture flops less than 0.04 ns after their SRAM,
  up to 0.102 ns short, raised by 103 buffers; none left in the second
  pass;
* setup repair: 105 cells sized up and 34 pin swaps, its own figure
  -0.348 ns (TNS -1.7 ns), as by sizing alone; every buffer move failed
  (``RSZ-0075 makeBufferedNet failed``), and the nets that it changed were
  timed without parasitics (EST-0027);
* hold: 10 buffers, +0.032 ns; 211 cells new, resized or moved;
* the incremental global route ended without congestion and without
  GRT-0304;
* its detailed route: 2,306, 328, 220, 9 and 0 violations; one diode round
  for one net, then 0 nets over the ratio, with no DRT-0352;
* after: setup -0.522 ns (TNS -3.5 ns), hold +0.027 ns.

So the new global route lets the ECO run to the end. Its routed setup is
0.17 ns worse than the repair's own figure, which timed the changed nets
with no wire.

The release run of 3be5d5e (``runs/release.rst``) reached the ECO with the
same ``flow/eco.tcl`` on its own detailed route, and its setup repair
stopped with RSZ-0074 on net ``_105439_``, as in the release run of
60fe229. Trial q4 set the parasitics source to the global routes
(``estimate_parasitics -global_routing``) in a new session on the release
run of dccba21's ``route_detail.odb``, after a global route of the whole
block, and read -0.079 ns on the estimate and -0.698 ns once the
extraction was read over it; the first ``insert_buffer`` of the SRAM clock
order then crashed (signal 8 in ``dpl::Opendp::pointOffMacro``, from
``rsz::Resizer::insertBufferPostProcess``). 792765b therefore keeps the new
global route and the SRAM clock order, and repairs setup by sizing and pin
swaps alone.

With 792765b the release run's ECO ran to the end on its own detailed route
(``runs/release.rst``):

* before: setup -0.729 ns (TNS -13.4 ns), hold +0.011 ns, 384 endpoints
  within the margin;
* SRAM clock order: 81 capture flops raised by 101 buffers (up to 0.122 ns
  short), none short in the second pass;
* setup repair: 120 cells sized up and 33 pin swaps, its own figure
  -0.283 ns (TNS -1.2 ns); hold: 7 buffers; 219 cells new, resized or
  moved;
* the incremental global route ended without congestion and without
  GRT-0304; the detailed route took 2,303, 312, 237, 1 and 0 violations,
  and no net was over the antenna ratio;
* after: setup -0.240 ns (TNS -1.3 ns), hold +0.024 ns.

Trial q5 ran the setup repair with buffer moves in a new session on the
same database after ``estimate_parasitics -placement`` and
``detailed_placement``, with the extraction read over the estimate: the
buffer moves failed one after another (RSZ-0075) and the repair stopped on
RSZ-0074 at net16283, as in q3 V1. The buffer moves take their trees from
the global router whenever it holds routes, whatever the parasitics
source.

Trial q6 repeated q4 with ``detailed_placement`` ahead of the global
route, which sets up the placer that ``insert_buffer`` calls: the SRAM
clock order then ran (83 flops, 103 buffers, as in t16), and the setup
repair with buffer moves stopped in its first iteration on RSZ-0074 at net
``_105439_``, on routes that a global route of the whole block had just
made in that session. So the global router itself leaves that net's load
at the gcell edge off its route; no global route in the ECO cures it.

Weak drivers on long nets
-------------------------

t16's worst routed path, ``u_decoder.u_output.bit_count[10]_reg`` to
``word_data[28]_reg``, is the one that t13 left: a ``sg13g2_nand3_1``,
which has no larger size in the kit, on a long net. Without buffer moves
the ECO cannot shorten such a net. flow/eco_isolate.tcl puts a
``sg13g2_buf_8`` beside each driver on the worst paths (slack under the
0.25 ns margin, 200 paths) whose output slew passes 0.4 ns, and gives it
all of the driver's loads, by ``insert_buffer``, which needs no global
route. On t16's ``eco.odb`` in a new session (trials q7 and q8) it chose 21
drivers on the extraction and 10 on the placement estimate; timed on the
placement estimate before and after, setup went from -0.493 to -0.366 ns
(TNS -83.7 to -42.2 ns). Timed on the extraction it read worse (-0.522 to
-0.636 ns), since the driver's net kept its extracted wire while the new
net had none, which says nothing of the routed result.

Run rel8 (``runs/release.rst``) took the step into the chain: e93ac23's ECO
on the release run's detailed route, after the sizing repair above
(-0.283 ns by its own figure):

* 4 weak drivers isolated (``eco_isolate39496`` to ``39499``), then 8
  more cells sized up and 5 pin swaps, its own figure -0.360 ns on the
  extraction that still gave the isolated drivers' nets their old wires;
* 7 hold buffers; 229 cells new, resized or moved; no congestion in the
  incremental global route;
* its detailed route: 2,242, 288, 229, 5 and 0 violations; no net over the
  antenna ratio;
* after: setup +0.020 ns (TNS 0.0), hold +0.024 ns, against -0.240 ns
  without the step in the release run.

Sign-off's figures of that block are in the release record.

The release run rel9 (07c9e7a, ``runs/release.rst``) ran the same ECO from
its own global route, which differed from the earlier release run's
(-0.139 against -0.080 ns after repair):

* before: setup -0.918 ns (TNS -17.2 ns), hold -0.006 ns, on the scaled
  extraction after the detailed route and three diode rounds (15, 1, 0
  nets);
* SRAM clock order: 66 capture flops in the first pass, 2 in the second,
  68 delay buffers in all;
* sizing: 108 cells sized and 32 pin swaps; 2 weak drivers isolated; then
  8 more sized and 12 pin swaps; 8 hold buffers; 185 cells new, resized or
  moved;
* its detailed route: 2,265, 254, 192, 2, 1, 1 and 0 violations; no net
  over the antenna ratio;
* after: setup -0.191 ns (TNS -1.2 ns), hold +0.032 ns. Sign-off read
  +0.018 ns on the same block; the difference is the kit's Liberty
  (``runs/sta_inputs.rst``).
