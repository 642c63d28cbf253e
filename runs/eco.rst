ECO stage on the routed block
=============================

flow/eco.tcl repairs the routed block on its own extracted parasitics and
routes the touched nets again: nominal extraction read back as SPEF, then
``repair_design`` (20% slew and capacitance margin), ``repair_timing -setup``
(0.05 ns) and ``-hold`` (0.03 ns), legalization of the new and resized cells
with every other cell locked, the wires of every net of a new or resized
cell destroyed, ``global_route -end_incremental`` and ``detailed_route``.
``make eco`` runs it on ``route_detail.odb``. It is not yet in the chain to
fill and GDS, because no trial has finished its detailed route.

Trials
------

==============================  ==========================  ============================================
Database                        Repair                      Outcome
==============================  ==========================  ============================================
release run 126ecb9, no locks   767 hold buffers            2,049 nets routed again, route not finished
same, cells locked              29 slew buffers, 32         DRT-1010 on tie_2544_net, a net the ECO had
                                resized, 33 hold buffers    not touched
same, extended points rerouted  as above                    3,581 nets routed again, 285,187 violations
                                                            at 30% of the first pass, stopped
``build/f1`` (eeed583 flow)     17 slew buffers, 10         3,527 nets routed again, 1,085,124
                                resized, 18 hold buffers    violations at 90% of the first pass, stopped
==============================  ==========================  ============================================

Locking the unchanged cells took the touched nets from 2,049 to 199. The
router then stopped on a net that the ECO had not touched::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2424, 1651.99) end=(2425.44, 1648.8), layer Metal2 on net tie_2544_net

The stored wire of that net is orthogonal. It holds a segment that ends in
an extended point, followed by a new path from the segment's start, which
the router reads back as one diagonal piece. 3,399 of the block's 137,056
routed nets hold an extended point, so the script now routes all of them
again.

With that, the router ran, but its first pass counted 1.09 million
violations on ``build/f1``, where the full detailed route of the same block
counted 18,355 at the end of its first pass::

   Completing 90% with 1085124 violations.

Such a count means that the router sees the kept wires of most nets as
violations, not only the 3,527 new routes. It would not have converged in
the time of a full route, so the run was stopped. The cause was not found.
Candidates are the state that the router reads back for kept wires (the
access points of ``route_detail.tcl``'s own session are gone) and the
incremental global route, which may have given kept nets new guides.

Slack on the nominal extraction before the repair (``build/f1``)::

   before: slack: setup WNS -0.712 ns TNS -10.4 ns (slow), hold WNS -0.012 ns TNS -0.0 ns (fast)

The setup repair resized only ten cells and gave up (RSZ-0062): the worst
paths are the FFT multiplier's nets round u_survivor1, which sizing cannot
shorten (runs/fft_multiplier.rst).

Not tried
---------

A metal-only round on the filled database, with ``remove_fillers`` and the
sign-off SPEF per corner, and a route of the touched nets alone with the
other nets' wires fixed (for example by ``detailed_route`` on a copy that
holds only those nets). Neither was run here.
