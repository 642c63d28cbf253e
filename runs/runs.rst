====
Runs
====

Every run that reached a stage of the flow, newest last. WNS and TNS are setup
at the slow corner with 5% derate and 3% uncertainty, in ``func`` with
``scan_enable`` and ``test_mode`` held at 0 as the SDC says, unless noted.
Before the clock tree, clocks are ideal and parasitics come from placement.
Hold is at the fast corner. Cell area excludes macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, NUM_ACS 64
     - 9cf8c92
     - synthesis
     -
     -
     -
     -
     -
     - 1,553,947
     - ``synthesis.rst``
   * - first synthesis, NUM_ACS 32
     - 9cf8c92
     - synthesis
     -
     -
     -
     -
     -
     - 1,550,929
     - ``synthesis.rst``
   * - first placement of every unit
     - 08da681 and earlier
     - global placement
     - -2.23
     - -1198
     - -0.29
     -
     -
     -
     - ``timing_closure.rst``
   * - clock tree and global route trial
     - RTL of about 02:20, before most timing fixes
     - global route (detailed route unfinished)
     - -1.64 after the tree, -4.99 at global route
     - -879 after the tree
     - -0.037 after the tree, -0.158 at global route
     - 0
     - 7,437 after the second router pass
     - 
     - ``clock_tree.rst``, ``routing.rst``
   * - CI run from a clean checkout
     - a24ce63
     - detailed placement, scan stitched
     - -0.44
     - -40.8
     - not judged before the tree
     -
     -
     - 1,955,290 (123,914 cells, 63.0%)
     - ``timing_closure.rst``
   * - placement of the RTL of 1e70afc, SRAM read flops at their pins
     - c2ffe96 with the flow of 92b38e4
     - detailed placement, scan stitched
     - -0.216
     - -1.6
     - -0.270 (ideal clocks; SRAM inputs)
     -
     -
     - 2,012,166 (64.3%)
     - ``placement.rst``
   * - CI run from a clean checkout, SRAM read flops at their pins
     - 79d282c, and the same figures at 87dc158
     - detailed placement, scan stitched
     - -0.50
     - -108.5
     - not judged before the tree
     -
     -
     - 2,016,916 (64.4%)
     - ``timing_closure.rst``
   * - scheduler drop registered (``build/r3``)
     - 4c63f39
     - detailed placement, scan stitched
     - -0.253
     - -3.5
     - not judged before the tree
     -
     -
     -
     - ``timing_closure.rst``
   * - decoder block select one-hot (``build/r4``)
     - 472220e
     - detailed placement, scan stitched
     - -0.369
     - -4.6
     - not judged before the tree
     -
     -
     - 2,018,045 (64.4%)
     - ``timing_closure.rst``
   * - repair of every failing endpoint (``build/r5``)
     - 58056a1
     - detailed placement, scan stitched
     - -0.114
     - -0.1
     - not judged before the tree
     -
     -
     - 2,031,587 (64.7%)
     - ``timing_closure.rst``
   * - first routed block (``build/be1``), RTL of 1e70afc
     - flow of a16a21d
     - GDS, trial sign-off
     - -7.74 (sign-off)
     -
     - -0.21 (sign-off, slow corner)
     - 0
     - 0 after detailed route, 11 antenna nets
     -
     - ``routing.rst``, ``clock_tree.rst``
   * - release run, ``make signoff`` from a clean checkout
     - 126ecb9
     - GDS, full sign-off, own checks
     - -0.848 (sign-off)
     - -14
     - -0.024 (sign-off)
     - 0
     - 0 (DRC and LVS pass)
     - 2,202,100 (sign-off)
     - ``release.rst``
   * - trial of the eeed583 flow (``build/f1``, six threads)
     - eeed583
     - detailed route
     - -0.599 (nominal extraction)
     - -9.5
     - -0.013
     - 0
     - 0 after detailed route, 1 antenna net
     -
     - ``release.rst``
   * - fitted wire parasitics from global placement (``build/f2``)
     - eeed583 and the fit
     - global route, stopped by RSZ-0025
     - -0.251 (after setup repair)
     - -84
     -
     - 0
     -
     -
     - ``parasitic_estimates.rst``
   * - ECO on ``build/f1``
     - 1b5f16c
     - first pass of the ECO's detailed route, stopped
     - -0.712 (before repair, nominal)
     - -10.4
     - -0.012
     -
     - 1,085,124 in the first pass
     -
     - ``eco.rst``
   * - FFT multiplier fence from global placement (``build/f3``)
     - eeed583 and the fence
     - global placement, stopped by GPL-0305
     -
     -
     -
     -
     -
     -
     - ``fft_multiplier.rst``
   * - release run, ``make signoff`` from a clean checkout
     - eeed583
     - GDS, full sign-off, own checks
     - -0.730 (sign-off)
     - -12.0
     - +0.006 (sign-off)
     - 0
     - 0 (DRC and LVS pass)
     - 2,231,458 (sign-off)
     - ``release.rst``
   * - repair margins and SRAM input buffers (trial ``t1``)
     - 10b06a6 with the margins and SRAM buffers
     - global route
     - -0.275
     - -4.5
     - -0.007
     - 0
     -
     - 3,070,599
     - ``repair_margins.rst``
   * - with the fourth clock tree (trial ``t2``)
     - as ``t1`` with ecc07e1's tree
     - global route
     - -0.174
     - -2.3
     - -0.054
     - 0
     -
     -
     - ``repair_margins.rst``, ``clock_tree.rst``
   * - with two repair rounds at global route (trial ``t3``)
     - 7ea0e1b's flow on 10b06a6's netlist
     - global route
     - -0.115
     - -0.4
     - +0.030
     - 0
     -
     - 3,062,826
     - ``repair_margins.rst``
   * - release run, ``make signoff`` from a clean checkout, stopped in sign-off
     - 40edeba
     - GDS, part of sign-off
     - -0.883 (nominal extraction)
     - -3.3
     - -0.046
     - 0
     - 0 after the diode round
     - 3,056,231 (route)
     - ``release.rst``
   * - release run, ``make signoff`` from a clean checkout
     - a02ae9e, finish stage of 502ec19
     - GDS, full sign-off, own checks
     - -0.284 (sign-off)
     - -1.39
     - -0.018 (sign-off)
     - 0
     - 0 after the diode round
     - 3,055,980 (route)
     - ``release.rst``
   * - second repair round on every endpoint (trial ``t6``)
     - a02ae9e with ``-repair_tns 100`` in the second round
     - global route
     - -0.486
     - -1.0
     - +0.030
     - 0
     -
     -
     - ``repair_margins.rst``
   * - far SRAM drivers, hold margin, port registers on the MAC tap (trial ``t8``)
     - c3e3bf9's clock tree and global route on a02ae9e's placement
     - global route
     - -0.283
     - -10.5
     - +0.073
     - 0
     -
     -
     - ``repair_margins.rst``
   * - FFT multiplier reflected across u_survivor1 (trial ``t9``)
     - c3e3bf9 with a reflection step in global placement
     - detailed placement, stopped
     - -6.393
     - -538.5
     - -0.264
     -
     -
     -
     - ``fft_multiplier.rst``
   * - release run, ``make signoff`` from a clean checkout
     - e613362
     - GDS, full sign-off, own checks
     - -0.802 (sign-off)
     - -2.27
     - +0.026 (sign-off)
     - 0
     - 0 after one diode round
     - 3,061,950 (route)
     - ``release.rst``
   * - third multiplier stage in the RTL (trial ``t10``)
     - e613362 with an RTL branch not taken
     - global route, stopped after the first round
     - -0.606
     - -223.6
     -
     -
     -
     -
     - ``fft_multiplier.rst``
   * - placement density 0.68 (trial ``t11``)
     - e613362 with ``place_density`` 0.68
     - global route
     - -0.132
     - -2.3
     - +0.025
     - 0
     -
     -
     - ``fft_multiplier.rst``
   * - flow of 33cd3f5 on ``t11``'s placement (trial ``t12``)
     - 33cd3f5
     - GDS, sign-off's timing, antenna, routing, placement and parasitics checks
     - -0.423 (sign-off)
     - -5.06
     - -0.022 (sign-off)
     - 0
     - 0 after two diode rounds
     - 3,076,975 (route)
     - ``fft_multiplier.rst``
   * - ECO in a new session on ``t12``'s routed block (trials ``e2``, ``e3``)
     - 987e567 and e218d42's repair
     - first pass of the ECO's detailed route, stopped
     - -0.621 (before repair, scaled extraction)
     - -16.4
     - -0.063
     -
     - 1,068,500 (``e2``), DRT-1010 on 58 nets (``e3``)
     -
     - ``eco.rst``
   * - route stage of e218d42 on ``t12``'s global route (trial ``t13``)
     - e218d42
     - GDS, sign-off's timing, antenna, routing, placement and parasitics checks
     - -0.052 (sign-off)
     - -0.06
     - +0.045 (sign-off)
     - 0
     - 0 after the ECO's route; sign-off's routing check 18,572 min-area misses
     -
     - ``eco.rst``
   * - release run, ``make signoff`` from a clean checkout
     - dccba21, moved to 60fe229 before the ECO
     - detailed route, then stopped in the ECO's repair (RSZ-0074)
     - -0.080 (global route), -0.698 (before the ECO, scaled extraction)
     - -5.4, -14.5
     - +0.070, +0.012
     - 0
     - 0 after three diode rounds
     - 3,086,299 (global route)
     - ``release.rst``
   * - route stage of 2fb388b on the release run's global route (trial ``t14``)
     - 2fb388b
     - ECO, stopped in its incremental global route (GRT-0116)
     - -0.698 (before the ECO)
     - -14.5
     - +0.012
     -
     - 0 before the ECO
     -
     - ``eco.rst``
   * - fill and finish of 0201c15 on the release run's routed block (build ``rel6b``)
     - 0201c15
     - GDS, sign-off's timing, antenna, routing, placement and parasitics checks
     - -0.521 (sign-off)
     - -8.60
     - +0.045 (sign-off)
     - 0
     - 0 after three diode rounds, routing check clean
     - 2,249,900 (sign-off)
     - ``release.rst``
   * - route stage of 5bb9c1e with ``ECO`` set on the release run's global route (trial ``t15``)
     - 5bb9c1e
     - ECO's first diode round, stopped (DRT-0352)
     - -0.698 (before the ECO)
     - -14.5
     - +0.012
     -
     - 0 after the ECO's route
     -
     - ``eco.rst``
   * - route stage of 3be5d5e with ed2feb7's ECO (new global route, SRAM clock order, buffer moves allowed) on the release run's global route of dccba21 (trial ``t16``), then fill, finish and sign-off's timing, clocks, antenna, routing, placement, parasitics and electrical checks
     - 3be5d5e, ECO of ed2feb7
     - GDS and that sign-off subset
     - -0.698 before the ECO, -0.522 after (scaled extraction); -0.401 at sign-off, 9 endpoints
     - -14.5, -3.5; -2.41 (sign-off)
     - +0.012, +0.027; +0.045 (sign-off)
     - none in the ECO's incremental route
     - 0 after the ECO's route and one diode round; routing check clean
     - 2,251,400 (sign-off)
     - ``eco.rst``
   * - repair trials in a new session on the release run of dccba21's ``route_detail.odb`` (``q4`` to ``q8``)
     - 964591a and 792765b
     - repair only, no route
     - see ``eco.rst``
     -
     -
     -
     -
     -
     - ``eco.rst``
   * - release run, ``make signoff`` from a clean checkout, resumed once from the ECO stage
     - 3be5d5e, moved to 792765b before the ECO ran again
     - sign-off and the own checks
     - -0.080 (global route), -0.729 before the ECO, -0.240 after (scaled extraction); -0.120 at sign-off, 4 endpoints
     - -5.4, -13.4, -1.3; -0.25 (sign-off)
     - +0.070, +0.011, +0.024; +0.045 (sign-off)
     - 0
     - 0 after two diode rounds and the ECO's route; sign-off's DRC 0 markers
     - 2,251,400 (sign-off)
     - ``release.rst``
   * - run ``rel8``: ``make signoff`` in a clean checkout of e93ac23 on the release run's stages up to the global route
     - e93ac23
     - sign-off and the own checks
     - -0.729 before the ECO, +0.020 after (scaled extraction); +0.278 at sign-off
     - -13.4, 0.0
     - +0.011, +0.024; +0.045 (sign-off)
     - 0
     - 0 after the ECO's route; sign-off's DRC 0 markers
     - 2,251,534 (sign-off)
     - ``release.rst``
   * - slow-corner power and IR drop (``make power-slow``'s command) on run ``rel8``'s block, without and with the 200 um feed points
     - 5528c49 on e93ac23's block
     - sign-off's power and ir checks only
     -
     -
     -
     -
     -
     -
     - ``power_slow.rst``
   * - the flow's timing inputs against sign-off's (``scripts/sta_inputs.tcl``) on run ``rel8``'s block
     - 5528c49 on e93ac23's block
     - timing only
     - +0.278 as sign-off reads it; +0.027 with the kit's Liberty
     -
     - +0.070 (func, fast); +0.024 with the kit's Liberty
     -
     -
     -
     - ``sta_inputs.rst``
   * - release run ``rel9``: ``make signoff`` from a clean checkout, empty build and home folders
     - 07c9e7a
     - sign-off and the own checks
     - +0.282 (placement); -0.139 (global route); -0.918 before the ECO, -0.191 after (scaled extraction, kit's Liberty); +0.018 at sign-off
     - 0.0, -7.9, -17.2, -1.2; 0.0 (sign-off)
     - -0.271, +0.080, -0.006, +0.032; +0.045 (sign-off)
     - 0
     - 0 after three diode rounds and the ECO's route; sign-off's DRC 0 markers
     - 2,251,034 (sign-off)
     - ``release.rst``
   * - slow-corner power and IR drop (``make power-slow``'s command) on ``rel9``'s block
     - 5528c49 on 07c9e7a's block
     - sign-off's power and ir checks only
     -
     -
     -
     -
     -
     -
     - ``power_slow.rst``
   * - the flow's timing inputs against sign-off's (``scripts/sta_inputs.tcl``) on ``rel9``'s ECO database and extraction
     - 5528c49 on 07c9e7a's block
     - timing only
     - +0.018 as sign-off reads it; -0.191 with the kit's Liberty
     - 0.0; -1.2
     - +0.068 (func, fast); +0.032 with the kit's Liberty
     -
     -
     -
     - ``sta_inputs.rst``
   * - worst setup endpoints with the kit's Liberty (``scripts/worst_paths.tcl``) on run ``rel8``'s block
     - bb7d379 on e93ac23's block
     - timing only
     - +0.027 (200 worst endpoints from +0.027 to +0.429)
     - 0.0
     -
     -
     -
     -
     - ``worst_paths.rst``
   * - clock tree to global route twice at once from ``rel7``'s placement (``det``, folders a and b), before and after the fix of the clock-pin buffer order
     - e0cd115, then bb7d379
     - global route
     - -0.080 (global route) in both runs after the fix
     - -5.1
     - +0.070
     - 0
     -
     -
     - ``repeatability.rst``
   * - synthesis with ABC delay targets of 5,000 to 20,000 ps, and without area recovery
     - bb7d379's flow with release 1.0's RTL
     - synthesis
     -
     -
     -
     -
     -
     - 2,458,184 (5,000 and 8,000 ps: the netlist without a target); 3,849,189 without area recovery
     - ``worst_paths.rst``
   * - trial ``t1``: the new filter RTL to detailed placement at ``THREADS=6``, then ``place_detail`` again with the rebuffer chains taken out
     - 2af5491 with the filter of f7f23ed's first version
     - detailed placement
     - -0.397 (47 chained rebuffer cells on one path); +0.107 without them
     - -0.4; 0.0
     - -0.265
     -
     -
     -
     - ``worst_paths.rst``
   * - release run ``rel11``: ``make signoff`` from a clean checkout, empty build and home folders, the kit's Liberty at sign-off
     - f7f23ed
     - sign-off, the own checks and ``signoff run --release``
     - +0.264 (placement); -0.083 (global route); -0.386 before the ECO, +0.042 after (scaled extraction, kit's Liberty, test ports free); +0.056 at sign-off
     - 0.0, -1.1, -8.0, 0.0; 0.0 (sign-off)
     - -0.266, +0.072, -0.002, +0.041; +0.034 (sign-off, ``shift`` at fast)
     - 0
     - 0 after three diode rounds and the ECO's route; sign-off's DRC 0 markers
     - 2,229,885 (sign-off)
     - ``release.rst``
   * - second run ``rel11b`` of the same commit, started with ``rel11``: ``make flow-final``, then sign-off's timing check
     - f7f23ed
     - final database and sign-off timing
     - the same as ``rel11`` at every stage; +0.056 at sign-off
     - the same
     - the same; +0.034 (sign-off)
     - 0
     - the same
     - the same
     - ``repeatability.rst``
   * - worst setup endpoints with the kit's Liberty (``scripts/worst_paths.tcl``) on ``rel11b``'s final block
     - f7f23ed
     - timing only
     - +0.056 (200 worst endpoints from +0.056 to +0.411)
     - 0.0
     -
     -
     -
     -
     - ``worst_paths.rst``
   * - trial ``t2``: the ECO stage, fill and finish again over a copy of ``rel11``'s stages, with the SRAM clock order measured at both corners, at ``THREADS=14``; then the trunk report and sign-off's timing check
     - c433087 (off main)
     - final database, trunk report and sign-off timing
     - -0.386 before the ECO, +0.042 after; +0.058 at sign-off
     - -8.0, 0.0
     - +0.031; +0.031 (sign-off)
     - 0
     - 0
     -
     - ``release.rst``
   * - release run ``rel12`` of the SRAM's own delay buffer removed in the ECO: ``make signoff`` from a clean checkout
     - 0b5437d
     - detailed route before the ECO; stopped at 15:18, since ``rel12c`` had shown the router's crash after the ECO
     - +0.264 (placement); -0.083 (global route), as ``rel11``
     - 0.0, -1.1
     - -0.266, +0.072
     - 0
     -
     -
     - ``release.rst``
   * - run ``rel12c``: the same commit over a copy of ``rel11``'s build, ``make trunk-report THREADS=6`` (stamps redo the ECO stage on)
     - 0b5437d
     - ECO stage: the detailed router crashed (signal 11) after the ECO's edits
     - -0.386 before the ECO
     - -8.0
     - -0.002
     - 0
     - 0 before the ECO
     -
     - ``release.rst``
   * - run ``rel13c``: the SRAM's own delay buffer bypassed, over a copy of ``rel11``'s build at ``THREADS=6``; then the trunk report
     - b41c7cd
     - final database and trunk report (u_estimates 0.005 ns late at slow)
     - -0.386 before the ECO, +0.042 after and at finish
     - -8.0, 0.0
     - +0.050
     - 0
     - 0
     -
     - ``release.rst``
   * - release run ``rel13``: ``make signoff`` from a clean checkout, empty build and home folders, then ``signoff run --release`` and ``make power-slow``
     - b41c7cd
     - sign-off (``SIGNOFF PASS``), the own checks (trunk report failed) and ``--release`` (``SIGNOFF PASS``)
     - +0.264 (placement); -0.083 (global route); -0.386 before the ECO, +0.042 after; +0.061 at sign-off
     - 0.0, -1.1, -8.0, 0.0; 0.0 (sign-off)
     - -0.266, +0.072, -0.002, +0.050; +0.034 (sign-off, ``shift`` at fast)
     - 0
     - 0 after three diode rounds and the ECO's route; sign-off's DRC 0 markers
     - 2,229,223 (sign-off)
     - ``release.rst``
   * - trial ``t4``: the SRAM's own delay buffers sized up, over ``rel13c``'s build at ``THREADS=6``; then the trunk report and sign-off's timing and clock checks
     - d0be4b8 (off main)
     - final database, trunk report (passed, skew 0.599 ns) and sign-off's ``slack`` and ``clocks`` (passed, setup +0.076 ns, hold +0.034 ns)
     - -0.386 before the ECO, +0.042 after, +0.045 at finish
     - -8.0, 0.0
     - +0.043
     - 0
     - 0
     -
     - ``release.rst``
   * - release run ``rel14``: the SRAM's own delay buffers sized up (t4's code); ``make signoff`` from a clean checkout, empty build and home folders, then ``signoff run --release`` and ``make power-slow``
     - 1d98701
     - sign-off (``SIGNOFF PASS``), every own check (``make signoff`` rc 0, trunk report passed, skew 0.599 ns) and ``--release`` (``SIGNOFF PASS``)
     - +0.264 (placement); -0.083 (global route); -0.386 before the ECO, +0.042 after, +0.045 at finish; +0.076 at sign-off
     - 0.0, -1.1, -8.0, 0.0; 0.0 (sign-off)
     - -0.266, +0.072, -0.002, +0.043; +0.034 (sign-off, ``shift`` at fast)
     - 0
     - 0 after three diode rounds and the ECO's route; sign-off's DRC 0 markers
     - 2,229,827 (sign-off)
     - ``release.rst``
   * - trial ``t5``: one capture-flop buffer for each clock net, over ``t4``'s build at ``THREADS=6``; then the trunk report and sign-off's timing and clock checks
     - 0745191 (off main)
     - final database, trunk report (passed, skew 0.545 ns) and sign-off's ``slack`` and ``clocks`` (passed, setup +0.058 ns, hold +0.031 ns)
     - -0.386 before the ECO, +0.042 after, +0.045 at finish
     - -8.0, 0.0
     - +0.031
     - 0
     - 0
     -
     - ``release.rst``
   * - trial ``p1``: the sized tree with SRAM capture subtrees over rel14's placement, ``make signoff`` at ``THREADS=8`` over a copy of rel14's build up to detailed placement
     - 0f3748f (off main)
     - global route, stopped by EST-0104 after the last repair (far drivers resized inside the incremental route)
     - -1.503 after the tree; -0.812 at global route, -0.110 after its second repair round
     - -10.7; -5.2
     - +0.023 (second repair round)
     - 0
     -
     -
     - ``clock_power.rst``
   * - trial ``p2``: the eleven bank gates of the RTL with the sized tree, the gates in rows at the hub; ``make signoff`` at ``THREADS=8`` from an empty build
     - 78b77d7 (off main)
     - global route, stopped by GRT-0116 (congestion) at the end of its second repair round
     - +0.335 (placement); +0.004 after the tree's repair; -1.321 at global route, -0.208 after its second repair round
     - 0.0; -12.5
     - +0.038 (second repair round)
     - 0 at the first global route
     -
     -
     - ``clock_power.rst``
   * - trial ``p3``: main's flow on the RTL of release 1.1, ``make signoff`` at ``THREADS=5`` over rel14's stages up to the scan stitching
     - 2845871 (off main)
     - detailed route, running when the session ended
     - -0.758 at global route, -0.411 after its second repair round, -0.059 at its end
     - -111.4; -16.0; -2.3
     - +0.064 (end of global route)
     - 0
     -
     -
     - ``clock_power.rst``
   * - trial ``p4``: the gated RTL of ``p2`` with each bank gate 50 um from the hub, over ``p2``'s placement at ``THREADS=7``; its ECO started again at ``THREADS=6`` after the session ended in its detailed route
     - 0574227 and later (off main)
     - ECO (``make eco``); global route stopped twice by EST-0104 in its last step before its script took the first round's order
     - -1.659 after the tree; -1.366 at global route, -0.101 after its second repair round, -0.101 at its end; -0.408 before the ECO, +0.129 after
     - -11.0; -176.2; -3.1; -0.5; -36.3, 0.0
     - +0.069 (end of global route); +0.038 after the ECO
     - 0
     - 0 after the ECO's route
     -
     - ``clock_power.rst``
   * - release run ``rel15``: ``make signoff`` from a clean checkout, empty build and home folders
     - b1f13a4
     - sign-off (``SIGNOFF FAIL``: hold in ``shift`` -0.177 ns at slow, adc_data to the sample FIFO; slew at u_estimates A_DIN[36] 0.608 ns against 0.595; the power goal's pending row); ``--release`` and ``make power-slow`` not run
     - +0.047 (placement); -0.069 (global route); -0.457 before the ECO, +0.218 after, +0.218 at finish; +0.218 at sign-off
     - 0.0; -3.5; -35.0, 0.0; 0.0 (sign-off)
     - +0.056 (global route), +0.051 after the ECO; -0.177 (sign-off, ``shift`` at slow), +0.017 (``func`` at fast)
     - 0
     - 0 after two diode rounds and the ECO's route; sign-off's DRC 0 markers
     - 2,153,018 (sign-off)
     - ``release.rst``
   * - trial ``p5``: the sizing with wires estimated before each level, hold against ``shift``'s minimum input delay on the ``clk_adc`` inputs, SRAM inputs buffered behind far delay cells; over rel15's build up to detailed placement, stages run directly at ``THREADS=7``, then ``signoff run -j 12`` and the trunk report
     - 6b50719 (off main, on b1f13a4)
     - sign-off: 29 checks passed, DRC and the power goal included; ``record`` failed against release 1.1's figures (cell area, power); trunk report passed (skew 0.591 ns, insertion 2.869 ns), scan shift and the clock report's fault trial passed; ``--release`` and ``make power-slow`` not run
     - -1.667 after the tree, +0.210 after its repair; -1.123 at global route, -0.107 after its second repair round, -0.157 at its end; -0.427 before the ECO, +0.128 after, +0.128 at finish; +0.128 at sign-off
     - -13.5; 0.0; -127.9; -4.0; -4.4; -15.2, 0.0
     - +0.010 after the tree's repair, +0.079 (global route), +0.049 after the ECO; +0.049 (sign-off, fast, both modes)
     - 0
     - 0 after the ECO's route; sign-off's routing check passed
     -
     - ``release.rst``
   * - release run ``rel16``: ``make signoff`` from a clean checkout, empty build and home folders, then ``signoff run --release`` and ``make power-slow``
     - dfbb3f6
     - sign-off (``SIGNOFF PASS``, 29 passed); ``signoff run --release`` ``SIGNOFF PASS`` (30 passed); ``make power-slow`` passed; every own check passed
     - +0.047 (placement); -1.667 after the tree, +0.210 after its repair; -1.123 at global route, -0.107 after its second repair round, -0.157 at its end; -0.427 before the ECO, +0.128 after, +0.128 at finish; +0.128 at sign-off
     - 0.0; -13.5; 0.0; -127.9; -4.0; -4.4; -15.2, 0.0; 0.0 (sign-off)
     - +0.010 after the tree's repair, +0.079 (global route), +0.049 after the ECO; +0.049 (sign-off, fast, both modes)
     - 0
     - 0 after the ECO's route; sign-off's DRC 0 markers
     - 2,158,105 (sign-off)
     - ``release.rst``
   * - trial ``p6``: the mends of findings P1 to P4, ``make signoff THREADS=4`` from a clean checkout beside ``rel16``
     - 0a6aa2e's RTL and constraints (off main)
     - sign-off stopped by the out-of-memory killer after its coverage check (bench, equivalence, structure, grid, antenna passed); own checks: trunk report failed (``clk_core`` skew 0.673 ns), scan shift, four-state, bank gates, unit co-simulation, gated share and the reset path check passed
     - +0.021 (placement); -1.478 after the tree, -0.011 after its repair; -1.497 at global route, -0.091 after its second repair round, -0.023 at its end; -0.485 before the ECO, -0.010 after, -0.010 at finish
     - -10.5; -0.0; -260.5; -1.1; -0.1; -88.5, -0.0
     - -0.008 after the tree's repair, +0.031 (global route), +0.036 after the ECO (fast)
     - 0
     - 0 after the ECO's route
     -
     - ``release.rst``
   * - trial ``c1``: the tree of d2b3e00 with a spread limit of 0.33 ns, from ``p6``'s placement, four threads
     - d2b3e00 with one value changed (off main)
     - clock tree (1,287 buffers ahead of 6,731 early leaves); stopped in the tree's repair
     - -1.548 after the tree
     - -10.3
     - -1.250 after the tree, before its repair
     -
     -
     -
     - ``release.rst``
   * - trial ``p7``: the tree with a spread limit of 0.38 ns and a floor lead of 0.07 ns, from ``p6``'s placement, four threads
     - d2b3e00 with two values changed for the tree (6d5b07e's), 6d5b07e from the tree's repair on (off main)
     - global route; stopped in the detailed route, since ``rel17`` reproduces it
     - -1.548 after the tree, -0.037 after its repair; -1.490 at global route, -0.186 after its second repair round, -0.091 at its end
     - -10.1; -0.0; -267.4; -8.6; -4.2
     - +0.010 after the tree's repair, +0.056 (global route)
     - 0
     -
     -
     - ``release.rst``
   * - release run ``rel17``: ``make flow-final`` and ``make signoff`` from a clean checkout, empty build and home folders, then ``signoff run --record`` and ``--release``, ``make power-slow``
     - 6d5b07e
     - sign-off (``SIGNOFF PASS``, 29 passed, ``signoff run --record`` by hand after ``make signoff``'s combined flags were refused); every own check passed; ``make power-slow`` passed; ``signoff run --release`` not ended
     - +0.021 (placement); -1.548 after the tree, -0.037 after its repair; -1.490 at global route, -0.186 after its second repair round, -0.091 at its end; -0.706 before the ECO, +0.095 after its first round, +0.095 at finish; +0.112 at sign-off
     - 0.0; -10.1; -0.0; -267.4; -8.6; -4.2; -259.9, 0.0; 0.0 (sign-off)
     - +0.010 after the tree's repair, +0.056 (global route), +0.023 after the ECO; +0.023 (sign-off, fast, both modes)
     - 0
     - 0 after the ECO's route; sign-off's DRC 0 markers
     - 2,155,103 (sign-off)
     - ``release.rst``
