Release runs
============

Release run rel9 of 07c9e7a (release 1.0)
-----------------------------------------

``make signoff THREADS=8 PYTHON=/usr/bin/python3 SIGNOFF_FLAGS=--record`` in a
clean clone of 07c9e7a (no build folder), with an empty home folder and
nothing else in the environment but ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``TMPDIR``, ``PYTHON`` and ``TERM``. It started at 23:37 and ran every stage
from synthesis; the checkout did not move during the run. The clone sits
beside the working checkout, so sign-off's lock check had the locked limits
to compare.

Stages (flow's own lines, slow-corner setup and fast-corner hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - +0.282
     - 0.0
     - -0.271
     - ideal clocks; synthesis, scan and placement byte-identical to the
       release run of 3be5d5e
   * - global route, after its repair
     - -0.139
     - -7.9
     - +0.080
     - no overflow; 0.059 ns worse than that release run's -0.080 (below)
   * - ECO, before (extraction with sign-off's scaling)
     - -0.918
     - -17.2
     - -0.006
     - after the detailed route (35,100 violations after the first pass, 0
       at the end) and three diode rounds (15, 1, 0 nets)
   * - ECO, after its route
     - -0.191
     - -1.2
     - +0.032
     - 66 capture flops raised by 68 buffers, 116 cells sized and 44 pin
       swaps, 2 drivers isolated, 8 hold buffers, 185 cells new, resized or
       moved; 2,265 violations after the first pass, 0 at the end; no net
       over the antenna ratio
   * - finish (scaled extraction)
     - -0.191
     - -1.2
     - +0.032
     - 449 cells written to the GDS

The global route did not repeat the earlier release run's: the clock tree
and the repair after it gave the same logs (run times aside) but databases
that differ byte for byte, and the first global route then differed (1,159,808
vias against 1,159,776; setup -0.995 against -0.964 ns before repair). The
flow is therefore not exactly repeatable from the clock tree on at eight
threads, against what the earlier runs showed for placement and the detailed
route.

The flow's figures read worse than sign-off's: it times with the kit's
Liberty and with the test ports free (``runs/sta_inputs.rst``). On the ECO's
own extraction, read as sign-off reads it (``scripts/sta_inputs.tcl`` with
the flow installation's Liberty and plain constraints), the block gave
+0.018 ns before sign-off ran.

``signoff run signoff/caloocan_rx.toml --record`` then ran from 01:23 to
02:31 and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 358 s
   PASS  rtl          7 of 7 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 4055 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=276 bench_last_byte_ns=33768 synth_cells=2.2725e+05 die_area_um2=4.5255e+06 core_area_um2=4.4327e+06 cell_area_um2=2.251e+06 wire_length_um=6.7398e+06 power_mw=167.74 period_ns=6.944 setup_slack_ns=0.018114 hold_slack_ns=0.045265 timed_endpoints=70530 exceptions=13 excepted_endpoints=10462 max_delays_ns=53.888
   SIGNOFF PASS caloocan_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack, both modes, each corner:

======  ================  ===========  ==========
Mode    Corner            Setup (ns)   Hold (ns)
======  ================  ===========  ==========
func    slow 1.08 V 125C  +0.018       +0.189
func    typ 1.20 V 25C    +1.719       +0.112
func    fast 1.32 V -40C  +2.415       +0.068
shift   slow              +4.507       +0.189
shift   typ               +5.489       +0.106
shift   fast              +6.033       +0.045
======  ================  ===========  ==========

The worst setup path is ``u_channelizer.u_filter.stage_half[3]_reg`` to
``accumulator_real[0][27]_reg``, through nine placement buffers of
``stage_half[3]``'s fanout tree. It has 18 ps to spare: the least margin of
any run that passed. Other figures:

* recovery +2.529 ns and removal +0.841 ns (func, slow); output setup
  +2.318 ns, output hold +0.108 ns (fast);
* clocks, 22 items: clock-pin slew 42.9 ps at typical (limit 150), port skew
  at most 0.254 ns (``clk_core``, slow; limit 0.5);
* electrical, 19 items: worst slew ``u_contexts.u_macro/A_DIN[49]`` 0.507 ns
  (limit 0.595), worst capacitance 43.96 fF, fanout at most 8;
* power 167.7 mW at typical (clock 83.7, sequential 69.3, combinational
  11.1, SRAMs 3.6 as an estimate, leakage 0.03 mW; 100% of 467,565 pins
  annotated); IR drop VDD 0.083% (0.99 mV), VSS 0.097% (1.16 mV), fed over
  every TopMetal1 pin;
* routing: 0 violations, opens and shorts on 140,557 signal nets;
  6,739,844 um of wire, 1,011,016 vias; cell area 2,251,034 um2;
* DRC: 862 rules, 0 markers (density not checked; the SRAMs are the kit's
  black boxes); LVS: 284,065 instances, 140,559 nets and 201 ports compared,
  clean;
* coverage 97.688% of lines and 96.842% of branches; mutants 26 of 30 and
  17 of 20 control; rtl: 83 of 83 outputs, 15,892 of 15,898 registers and
  2,728 of 2,728 SRAM inputs proved equal to the RTL, the rest in 64 random
  runs of 20,000 cycles without a difference; 24 gate-level bench items;
  goals: 276 cycles a slot, 33.8 us to the last byte, die 4,525,536 um2.

``runs/signoff.csv`` is this run's ``--record`` output.

Power and IR drop at the slow corner (``make power-slow``'s command, run on
this block from a checkout of 5528c49 while sign-off ran;
``runs/power_slow.rst``): 134.9 mW, IR drop VDD 0.093% and VSS 0.104% with
each rail fed at 297 assumed TopMetal2 crossings.

make then ran the own checks in the same checkout, and every one passed:
the four-state runs (14 outputs known after reset on RTL, 13 on the final
netlist) and their fault trial (``cfg_awready`` unknown, caught); the unit
co-simulation (13 units, 20,000 cycles each, no mismatch) and its fault
trial (3,115 mismatches, caught); scan shift through all eight chains
(2,548 flops x5, 2,544, 150, 240) and its fault trial (chain 6, caught);
the trunk report (PASS in both modes at both corners: insertion 2.875 ns,
skew 0.524 ns, gate window 0.003 ns at the slow corner, every SRAM port at
least 0.045 ns ahead of its capture flops; ``runs/clock_tree.rst``); the
gated share (13,189 of 15,284 flops behind a regional gate, 86.3%;
utilization 54.5% at the start); the clock report faults (every one
caught); the hand-off views (abstract with the keep-out open on Metal1 to
Metal4, GDS with the SRAM layouts merged and equal to the kit's, netlists,
SPEF, timing models with the abstract's 201 pins, stand-alone SDC compared
with the project's) and their fault trial. The run ended ``make signoff
rc=0`` at 03:18.

``signoff run signoff/caloocan_rx.toml --release --out build/signoff/release``
then ran in the same checkout, with the same environment, from 02:31 to
02:56, while make went on with the own checks. Its checkout held the
record run's ``runs/signoff.csv`` (the only changed file) and nothing else
new. It ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1406 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS caloocan_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff --release rc=0

Every release bar was met, and the record check found the run's figures
within 2% of ``runs/signoff.csv``. Release 1.0 is 07c9e7a.


Run rel8: the ECO stage of e93ac23 on the release run's global route
---------------------------------------------------------------------

The release run of 3be5d5e to 792765b (below) missed setup by 0.120 ns at
sign-off, on a path that e93ac23's ECO step for weak drivers addresses. Run
rel8 is the same command, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
with an empty home folder, in a clean checkout of e93ac23 whose build
folder held that release run's databases and logs up to
``route_global.odb`` (synthesis, floorplan, scan, grid, placement, clock
tree, repair after the tree, global route), copied in stage order. Between
3be5d5e and e93ac23 no file that those stages read changed, so make ran
only the ECO stage (the detailed route again, then the ECO), fill, finish,
sign-off and the own checks. It started at 20:04.

The ECO stage repeated the release run's detailed route exactly (34,899
violations after the first pass, 0 at the end, two diode rounds of 11 and
0 nets) and its ECO up to the sizing repair; the weak-driver step then
isolated 4 drivers (``runs/eco.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - ECO, before (extraction with sign-off's scaling)
     - -0.729
     - -13.4
     - +0.011
     - as in the release run
   * - ECO, after its route
     - +0.020
     - 0.0
     - +0.024
     - 81 capture flops raised by 101 buffers, 128 cells sized up, 38 pin
       swaps, 4 drivers isolated, 7 hold buffers; 2,242, 288, 229, 5 and 0
       violations; no net over the antenna ratio
   * - finish (scaled extraction)
     - -0.017
     - 0.0
     - +0.024
     - 449 cells written to the GDS

``signoff run signoff/caloocan_rx.toml --record`` then ended::

   PASS  slack        39 of 39 items passed, 435 s
   PASS  drc          3 of 3 items passed, 4056 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=276 bench_last_byte_ns=33768 synth_cells=2.2725e+05 die_area_um2=4.5255e+06 core_area_um2=4.4327e+06 cell_area_um2=2.2515e+06 wire_length_um=6.7347e+06 power_mw=167.78 period_ns=6.944 setup_slack_ns=0.27808 hold_slack_ns=0.044976 timed_endpoints=70530 exceptions=13 excepted_endpoints=10462 max_delays_ns=53.888
   SIGNOFF PASS caloocan_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock had nothing to compare from the run's folder. Slack, both modes, each
corner:

======  ================  ===========  ==========
Mode    Corner            Setup (ns)   Hold (ns)
======  ================  ===========  ==========
func    slow 1.08 V 125C  +0.278       +0.200
func    typ 1.20 V 25C    +1.759       +0.117
func    fast 1.32 V -40C  +2.450       +0.070
shift   slow              +4.519       +0.200
shift   typ               +5.496       +0.107
shift   fast              +6.036       +0.045
======  ================  ===========  ==========

The worst setup path is now ``u_channelizer.u_filter.product_real[0]_reg``
to ``accumulator_real[0][27]_reg``; the decoder's output path of the release
run passes. Other figures: clocks 22 items (clock-pin slew 42.6 ps at
typical, port skew at most 0.259 ns), electrical 19 items (worst slew
``u_contexts.u_macro/A_DIN[49]`` 0.442 ns against 0.595), power 167.8 mW at
typical (clock 83.7, sequential 69.3, combinational 11.1, SRAMs 3.6,
leakage 0.03 mW; 100% of 467,648 pins annotated), IR drop VDD 0.082% and
VSS 0.105%, LVS on 283,993 instances and 140,612 nets, DRC 862 rules with 0
markers, coverage 97.688% and 96.842%, mutants 26 of 30 and 17 of 20
control, rtl 83 of 83 outputs, 2,728 SRAM inputs and 15,892 of 15,898
registers proved (the rest by random runs), 24 gate-level bench items.
``runs/signoff.csv`` holds the 15 figures that the record check wrote.

The own checks ran by hand in the same checkout while sign-off ran, with
the Makefile's targets (``make scan-shift``, ``trunk-report`` and the
rest, at 4 threads), and all passed: scan shift through all eight chains
and its fault trial, the four-state runs (14 outputs on RTL, 13 on the
final netlist) and their fault trial, the unit co-simulation (13 units,
no mismatch) and its fault trial, the trunk report (PASS at both corners:
insertion 2.890 ns, skew 0.533 ns, gate window 0.003 ns at the slow
corner, every SRAM port ahead of its capture flops), the gated share
(86.3% of flops behind a regional gate, 54.5% at the start), the clock
report faults (every one caught), and the hand-off views with their fault
trial. make then ran the same checks after sign-off (the views were already
built, so ``make views`` rebuilt none), all passed again, and the run ended
``make signoff rc=0`` at 22:58.

Trunk report, slow corner::

   clk_core            15298     2.357   2.890   0.533  u_mac_out.fifo_data[6][18]_reg/CLK
   gate clock pins: chan 0.530, sync 0.529, demod 0.527, dec 0.527, window 0.003 ns
   trunk: PASS

``signoff run signoff/caloocan_rx.toml --release`` then ran from 22:19 to
22:51 in the same checkout, moved to 9644060 (the trunk report's pending
row out, and records; no file of the design or the flow changed), and
ended::

   PASS  drc          3 of 3 items passed, 1628 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS caloocan_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff --release rc=0

Every figure of the release bars was met, and the record check found the
run's figures within 2% of ``runs/signoff.csv``. The lock check had nothing
to compare from that run's folder; ``signoff lock`` passes in the working
checkout. This is not the release run that release 1.0 asks for, which is
``make signoff`` from a clean checkout with an empty build folder at the
release commit (README, Release 1.0).

Release run of 3be5d5e to 792765b
----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
3be5d5e, with an empty home folder: the ECO back in the chain, with a
global route of the whole block ahead of its repair. Its checkout was moved
forward three times, each time to a commit that changes only
``flow/eco.tcl``, ``flow/sram_clock_order.tcl`` (new) and the ECO's rule in
``flow/Makefile.flow``, which no stage before the ECO reads:

* 17:45, to ed2feb7 (the SRAM clock order in the ECO), during the clock
  tree stage;
* 18:33, to 964591a, while the first ECO ran; that ECO had already read
  ed2feb7's script;
* 18:46, to 792765b (setup repair by sizing and pin swaps alone), after the
  first ECO stopped; the same command then ran again from the ECO stage,
  on the first invocation's ``route_global.odb``.

The first ECO stopped in its setup repair, on a buffer move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_377326_/Y' and net '_105439_' at grid (507600, 1508400): found route to 1 pins, expected 2
   make signoff rc=2

The second ran to the end (``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - +0.282
     - 0.0
     - -0.271 (ideal clocks)
     - the same database as the release run of dccba21's, byte for byte
   * - clock tree
     - -1.483
     - -7.8
     - -1.266
     - 14,893 leaves raised by 3,321 delay buffers (placement estimate)
   * - repair after the tree
     - +0.176
     - 0.0
     - -0.021
     -
   * - global route, before repair
     - -0.964
     - -106.2
     - -0.250
     - no overflow, 149 SRAM inputs buffered, 135 far drivers resized
   * - global route, after two rounds
     - -0.080
     - -5.4
     - +0.070
     - as in the release run of dccba21
   * - detailed route
     -
     -
     -
     - 34,899 violations after the first pass, 0 at the end; two diode
       rounds (11 and 0 nets), the same in both invocations
   * - ECO, before (extraction with sign-off's scaling)
     - -0.729
     - -13.4
     - +0.011
     - 384 endpoints within the 0.25 ns margin
   * - ECO, repair
     - -0.283 (the repair's figure)
     - -1.2
     -
     - 81 SRAM capture flops raised by 101 buffers; 120 cells sized up, 33
       pin swaps, 7 hold buffers; 219 cells new, resized or moved
   * - ECO, after its route
     - -0.240
     - -1.3
     - +0.024
     - 2,303, 312, 237, 1 and 0 violations; no net over the antenna ratio;
       no congestion in the incremental global route
   * - finish (scaled extraction)
     - -0.240
     - -1.8
     - +0.024
     - 449 cells written to the GDS

``signoff run signoff/caloocan_rx.toml --record`` then ended::

   FAIL  slack        38 of 39 items passed, 467 s
           fail setup/func/slow_1p08V_125C: -0.11964 ns (at least 0), u_decoder.u_output.bit_count[10]_reg/Q to u_decoder.u_output.word_data[28]_reg/D; 4 of 31940 endpoints miss, by 0.2532 ns in all
   SIGNOFF FAIL caloocan_rx (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, bench (17 items), placement, size
(105,922 cells, buffers and ties aside), structure, grid, antenna, equiv,
coverage (97.688% of lines, 96.842% of branches), parasitics, electrical
(19 items), corners, constrained, clocks (22 items, port skew at most
0.259 ns), exceptions, SDC, power (167.8 mW on the workload at the typical
corner, 100% of 467,640 pins annotated), crossings, macros, gatesim (24
items), IR drop (VDD 0.082%, VSS 0.105%), mutants (26 of 30, 17 of 20
control), routing, LVS (284,003 instances, 140,608 nets), rtl (83 of 83
outputs, 2,728 SRAM inputs and 15,892 of 15,898 registers proved, the rest
by random runs) and DRC (862 rules, 0 markers, 4,185 s). Hold is met
(+0.045 ns). The record check writes the run's 15 figures to
``runs/signoff.csv`` and compares nothing.

The failing path runs through a ``sg13g2_nand3_1`` on 70.6 fF (0.97 ns of
slew, 0.79 ns of delay) and a ``sg13g2_nor2_2`` on 164 fF (1.06 ns, 0.81
ns), each driving a long wire to a buffer that placement put at its far
end. Sizing has nothing larger for them. e93ac23 puts a strong buffer
beside such drivers in the ECO (``runs/eco.rst``).

make then ran the project's own checks, and every one passed: the four-state
run on RTL (14 outputs known after reset) and on the final netlist (13),
each with its fault trial caught; the unit co-simulation (13 units, 20,000
cycles each, no mismatch) with its fault trial (3,115 mismatches in the
add-compare-select array); the scan shift through all eight chains (2,548
flops x5, 2,544, 150, 240) with its fault trial (chain 6 fails); the trunk
report (PASS at both corners: insertion 2.890 ns, skew 0.533 ns and gate
window 0.003 ns at the slow corner, every SRAM port ahead of its capture
flops); the gated share (PASS, 54.5% at the start); the clock report
faults (every fault caught); and the hand-off views with their fault trial.
The run ended ``make signoff rc=2``, from sign-off's ``SIGNOFF FAIL``.

Release run of dccba21 to 60fe229 (stopped in the ECO)
------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
dccba21, with an empty home folder, the first release run with the ECO in
the chain and the sixth clock tree. It did not reach GDS. While it ran, its
checkout was moved forward three times, each time to a commit that changes
no file that a finished stage had read:

* 13:15, to f418e77 (the bench's ``lone`` case and the generator), during
  the detailed route;
* 13:41, to 12c077b (``flow/eco.tcl``), after the run was stopped by hand
  in its first ECO, once trial t13 had shown that ECO's electrical and
  routing faults (``runs/eco.rst``); make then ran the route stage again;
* 13:48, to 60fe229 (``flow/eco.tcl`` and ``extract_to_spef``), during that
  stage's detailed route, before the ECO sourced them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - +0.282
     - 0.0
     - -0.271 (ideal clocks)
     - the same database as trial t12's, byte for byte
   * - clock tree
     - -1.483
     - -7.8
     - -1.266
     - 14,893 leaves raised by 3,321 delay buffers (placement estimate)
   * - repair after the tree
     - +0.176
     - 0.0
     - -0.021
     -
   * - global route, before repair
     - -0.964
     - -106.2
     - -0.250
     - no overflow, 149 SRAM inputs buffered, 135 far drivers resized
   * - global route, after two rounds
     - -0.080
     - -5.4
     - +0.070
     - design area 3,086,299 um2 (70%)
   * - detailed route
     -
     -
     -
     - 0 violations, three diode rounds (9, 1 and 0 nets) in the second
       run of the stage
   * - ECO, extraction with sign-off's scaling
     - -0.698
     - -14.5
     - +0.012
     - 337 endpoints within the 0.25 ns margin

The second ECO stopped in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_377326_/Y' and net '_105439_' at grid (507600, 1508400): found route to 1 pins, expected 2
   Error: route_detail.tcl, 22 RSZ-0074
   make signoff rc=2

So there is no final database, no sign-off and no ``signoff run --release``
from this run. 0201c15 then took the ECO out of the chain again (trial t14,
``runs/eco.rst``). Trials on its ``route_detail.odb`` and ECO extraction
(``runs/eco.rst``) showed that the repair's buffer moves fail this way, and
2fb388b limits the setup repair to sizing and pin swaps. The first ECO, of
e218d42's script, read the same -0.698 ns before its repair, added 7 fanout
buffers and 10 hold buffers, and was stopped in its route.

Build rel6b
~~~~~~~~~~~

The run's ``route_detail.odb``, which the stage wrote before the ECO, is the
database that 0201c15's route stage writes, since that commit changes no
step of the route before it. Build rel6b ran 0201c15's fill and finish
stages on it at 8 threads, then ``signoff run --only
timing,antenna,routing,placement,parasitics -j 11`` and the trunk report.
Finish read -0.698 ns setup (TNS -14.5 ns) and +0.012 ns hold on the
extraction with sign-off's scaling. Sign-off ended::

   fail setup/func/slow_1p08V_125C: -0.52134 ns (at least 0), u_decoder.u_branch.branch_metric[5]_reg/Q to u_decoder.u_acs.metrics[106]_reg/D; 27 of 31940 endpoints miss, by 8.597 ns in all
   SIGNOFF FAIL caloocan_rx (not signed off): 10 passed; failed: slack

Placement, antenna, parasitics, electrical, corners, constrained, clocks (22
items), exceptions, SDC and routing passed, and hold is met (+0.045 ns). DRC,
LVS, power, IR drop and the bench, gate-level, mutant and coverage checks
were not run on it. The trunk report read, at the slow corner::

   clk_core            15298     2.356   2.884   0.528  u_ring1.b_read_data[21]_reg/CLK
   trunk: fail sram: func slow: u_ring0.u_macro/A_CLK at 2.466 ns, 0.010 ns after its earliest capture flop
   trunk: fail sram: func slow: u_ring3.u_macro/B_CLK at 2.591 ns, 0.064 ns after its earliest capture flop

so insertion (2.884 ns), skew (0.528 ns) and the gate window (0.005 ns) are
met. u_ring3's port B hangs on a clock-pin buffer of its own
(``clock_pin_buffer33657``, the buffer beside a clock pin far from its
driver) and came out 0.064 ns after its earliest capture flop. Whether the
early-leaf step raised it was not checked.

Release run of e613362
----------------------

``make signoff THREADS=8`` from a clean checkout of commit e613362 (the
fixes of c3e3bf9 for the misses of the run of a02ae9e below, with three
pending rows taken off), with an empty home folder. Trial
runs of six and four threads ran beside it, and the project's own checks
ran on its build folder by hand beside sign-off, as ``make`` targets of the
same checkout. The repetition of those checks that ``make signoff`` starts
after sign-off was stopped in the unit co-simulation, since the runs by hand
had finished, so the run has no exit status of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - +0.343
     - 0.0
     - -0.264 (ideal clocks)
     - as in the run of a02ae9e
   * - clock tree
     - -1.378
     - -6.0
     - -1.206
     - 53 flops on the MAC tap, 757 leaves raised (placement estimate)
   * - repair after the tree
     - +0.223
     - 0.0
     - +0.014
     -
   * - global route, before repair
     - -1.456
     - -130.8
     - -0.113
     - no overflow, 155 SRAM inputs buffered, 122 far drivers resized
   * - global route, after two rounds
     - -0.348
     - -23.6
     - +0.079
     - 247 hold buffers with the 0.08 ns margin
   * - detailed route
     -
     -
     -
     - 0 violations in 26 minutes, one diode round (9 nets)
   * - finish, nominal extraction
     - -0.582
     - -1.1
     - -0.003
     - design area 3,061,950 um2 (69%)

Sign-off of e613362
~~~~~~~~~~~~~~~~~~~

Sign-off took 73 minutes for DRC, the longest check, and ended::

   SIGNOFF FAIL caloocan_rx (not signed off): 26 passed; failed: clocks; open: slack, record

Design, bench (12 runs and the extra bench), gatesim (24 items, both
netlists), placement, size (105,922 cells), structure, grid, antenna, equiv,
coverage (lines 97.6%, branches 96.7%), mutants (26 of 30, 17 of 20
control, with ``soft_erasure``; 25 of 30, 83.3%, by the twelve runs alone),
parasitics, electrical, corners, macros,
crossings, constrained, exceptions, SDC, power (156.7 mW on the workload at
the typical corner, 100% of 462,585 pins annotated), routing, IR drop (VDD
0.090%, 1.08 mV; VSS 0.128%, 1.53 mV), LVS, rtl (83 of 83 outputs, 2,728
SRAM inputs and 15,892 of 15,898 registers proved, no difference in 64
random runs), DRC (862 rules, 0 markers) and goals (``symbol_cycles`` 276,
``last_byte_ns`` 33,768) passed. Hold passes in both modes at every corner,
worst +0.026 ns at the fast corner.

The misses that the run of a02ae9e left in electrical (slew on three SRAM
data pins), antenna (one net) and hold (three SRAM data pins) are closed on
this block. Setup is worse, at -0.802 ns on 10 endpoints (2.274 ns in all),
and again in the demodulator's FFT multiplier
(``u_demod.u_fft.operand_twiddle_real[7]_reg`` to
``u_multiplier.real_real_high[23]_reg``), whose halves were placed round
u_survivor1 as before. The run-to-run spread of this path is large: -0.284 ns
in the run of a02ae9e from the same placement.

The clocks check failed on a fault of the new tree::

   fail port_skew/func/slow_1p08V_125C/clk_core: 1.3562 ns (at most 0.5),
        u_scheduler.entry_channel[7]_reg/CLK at 0.8566, mean 2.213; 2 of 63 port registers over

Two scheduler port registers, moved to the MAC tap with the MAC unit's,
were cut off the tree: ``clock_tree_synthesis`` cloned the tap's output
inverter (``clone_1_clk_core_mac_tap_second``) for those two flops only, so
they hang on the inverter at 0.87 ns. A probe of the CTS stage on this run's
placed block found no clone once only the MAC unit's port registers join the
tap, and why the builder cloned for those two was not found. 33cd3f5 takes
the scheduler's registers off the tap and stops the stage on any cloned
clock inverter. Every other port register was within the bound.

The own checks passed, with every fault trial caught, except the trunk
report: unit co-simulation (13 units, 0 mismatches), four-state (14 outputs
known on RTL, 13 on the final netlist), scan shift (chains of 2,548 flops
five times, 2,544, 150 and 240), gated share (86.3%, starting utilization
54.5%) and the hand-off views. The trunk report failed on the same two flops
(``clk_core`` span 1.867 ns from 0.869 ns) and on two SRAMs
(``u_contexts`` 0.030 ns and ``u_ring3`` 0.009 ns after their earliest
capture flop), with insertion met (latest sink 2.736 ns).

Release run of a02ae9e
----------------------

``make signoff THREADS=6`` from a clean checkout of commit a02ae9e, with an
empty home folder. The run of 40edeba before it (below) showed that the
repeater nets of the new clock tree shared their cells' names, which Yosys
refuses, so while this run was in detailed route its ``flow/finish.tcl`` was
replaced by that of 502ec19, which renames such nets (10 of them here).
Every other file is a02ae9e's. A second run of 40edeba's sign-off ran beside
it (eight threads), so the times are longer than they would be alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - +0.343
     - 0.0
     - -0.264 (ideal clocks)
     - 0.5 ns repair margin
   * - clock tree
     - -1.378
     - -6.3
     - -1.281
     - latest leaf 2.756 ns, clk_core spread 0.52 ns (placement estimate)
   * - repair after the tree
     - +0.227
     - 0.0
     - +0.017
     -
   * - global route, before repair
     - -1.506
     - -129.2
     - -0.128
     - no overflow, 160 SRAM inputs buffered
   * - global route, after two rounds
     - -0.350
     - -29.3
     - +0.030
     - first round -0.511 ns after legalization
   * - detailed route
     -
     -
     -
     - 0 violations, one diode round (4 nets)
   * - finish, nominal extraction
     - -0.278
     - -1.1
     - -0.120
     - design area 3,055,980 um2 (69%)

Sign-off of a02ae9e
~~~~~~~~~~~~~~~~~~~

Sign-off ran with the rows of ``signoff/pending`` as of 40edeba and took
85 minutes, most of it DRC, beside the own checks. It ended::

   SIGNOFF FAIL caloocan_rx (not signed off): 24 passed; failed: antenna, clocks, electrical;
   open: slack, record

Design, bench (12 runs and the extra bench), gatesim (24 items, both
netlists), placement, size (105,922 cells), structure, grid, equiv, coverage
(lines 97.6%, branches 96.7%), mutants (26 of 30, 17 of 20 control, with
``soft_erasure``; 25 of 30 by the twelve runs alone), parasitics, corners,
macros, crossings, power (155.9 mW on the workload at the typical corner,
100% of 462,072 pins annotated), exceptions, constrained, SDC, routing, IR
drop, LVS, DRC (862 rules, 0 markers), rtl and goals (``symbol_cycles`` 276,
``last_byte_ns`` 33,768) passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.284 ns in ``func`` at the slow corner, 14 endpoints, 1.39 ns
       in all, worst ``u_demod.u_fft.operand_twiddle_real[11]_reg`` to
       ``u_multiplier.real_real_high[23]_reg``; hold -0.018 ns at the fast
       corner on 3 SRAM data pins (``u_survivor0.u_macro/A_DIN[40]`` from
       ``u_decoder.u_acs.decision[40]_reg``), in both modes
   * - electrical
     - slew over the limit on 3 SRAM data pins at the slow corner
       (``u_estimates.u_macro/A_DIN[60]`` 0.645 ns against 0.595)
   * - antenna
     - one net at a ratio of 222.94 against 200 (``net36306`` on Metal3 at
       ``fanout33694/A``)
   * - clocks
     - port skew of ``clk_core`` 0.509 ns against 0.5, ``u_mac_out.fill[2]_reg``
       at 2.739 ns against a mean of 2.23 ns, 4 of 63 port registers over
   * - rtl
     - pass: 83 of 83 outputs, 2,728 of 2,728 SRAM inputs and 15,892 of
       15,898 registers proved, no difference in 64 random runs
   * - IR drop (static, typical supply, fed over every TopMetal1 pin)
     - pass, VDD 1.3 mV worst (0.11%), VSS 1.53 mV (0.13%)

The project's own checks ran on the same build folder beside sign-off, as
``make`` targets of the same checkout (the list that ``make signoff`` runs
after sign-off). Unit co-simulation (13 units, 0 mismatches), four-state (14
outputs known on RTL, 13 on the final netlist), scan shift (chains of 2,548
flops five times, 2,544, 150 and 240), gated share (86.3% of flops behind a
regional gate, 54.5% starting utilization) and the hand-off views passed, and
every fault trial was caught. The trunk report failed::

   clk_core            15298     2.087   2.865   0.778  u_mac_out.fifo_channel[6][3]_reg/CLK
   trunk: fail sram: func slow: u_ring3.u_macro/A_CLK at 2.276 ns, 0.043 ns after its earliest capture flop
   trunk: FAIL skew, sram

Insertion is met (latest sink 2.865 ns, ``clk_cfg`` 2.691 ns) and the gate
window is 0.000 ns. The skew comes from the MAC output flops, some of them
early (``mac_data`` at 2.087 ns) and some late, and the four late SRAM
clocks from the step that raises early leaves (``runs/clock_tree.rst``).

The worst setup path is the demodulator's FFT multiplier again, with four
``wire*`` buffers on its way (``runs/fft_multiplier.rst``): its operand and
product halves were placed apart. The channelizer's multiplier, worst in the
run of eeed583, no longer appears among the failing endpoints.

Run of 40edeba, stopped
-----------------------

``make signoff THREADS=8`` from a clean checkout of 40edeba was stopped in
sign-off. Its clock tree named ten repeater nets like their cells
(``clock_repeater_1`` to ``10``), so Yosys refused the final netlist and
gatesim, power, IR, equiv, rtl, structure and crossings stopped with an
error. Its placement had also left ``u_ring3.a_read_data[1]_reg`` 1.6 mm from
its SRAM, since the walk from the SRAM pin stopped in two buffers of the
timing-driven round (fixed in f8ed6a7): -0.594 ns at detailed placement,
-0.782 ns after the tree, -0.414 ns at global route and -0.883 ns at
extraction. Its antenna check passed. With the finish stage of 502ec19 run
again on its ``fill.odb``, ``signoff run signoff/caloocan_rx.toml --only
rtl,equiv,structure,crossings,gatesim -j 4`` passed all five. The rtl check
proved all 83 outputs, all 2,728 SRAM inputs and 15,892 of 15,898
registers' next states of the final netlist, and found no difference in 64
random runs of 20,000 cycles (1,919 s), against 7,199 registers and 142 SRAM
inputs not proved in the run of eeed583.


Release run of eeed583
----------------------

``make signoff`` from a clean checkout of commit eeed583, with an empty home
folder and eight threads, rebuilt the block from RTL to GDS and ran every
sign-off check and the project's own checks. Command::

   make signoff THREADS=8

The flow reached GDS after 112 minutes. The flow's
figures equal those of the trial ``build/f1`` of the same scripts at six
threads, stage by stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.107
     - -0.3
     - -0.271 (ideal clocks)
     -
   * - clock tree
     - -1.653
     - -17.5
     - -1.357
     - branch means 2.61 to 2.78 ns, latest 3.21 ns (placement estimate)
   * - repair after the tree
     - -0.137
     - -3.0
     - +0.020
     -
   * - global route, before repair
     - -1.296
     - -201.6
     - -0.172
     - no overflow
   * - global route, after repair
     - -0.502
     - -23.5
     - +0.013
     - 1,479 slew misses repaired with the new margins
   * - detailed route
     -
     -
     -
     - 0 violations, one antenna net left after the diode round
   * - finish, nominal extraction
     - -0.599
     - -9.5
     - -0.013
     - design area 3,067,863 um2 (69% of the core, SRAMs included)

Sign-off of eeed583
~~~~~~~~~~~~~~~~~~~

Sign-off took 80 minutes, most of it DRC, and ended::

   SIGNOFF FAIL caloocan_rx (not signed off): 19 passed; failed: gatesim, antenna, power, ir, clocks;
   open: mutants, rtl, slack, electrical, record

gatesim, power, ir and clocks passed on the design and failed only on their
stale rows in ``signoff/pending``, which are now taken off. DRC (862 rules,
0 markers), LVS, routing, equiv, crossings, structure, size (106,582 cells),
macros, grid, placement, corners, parasitics, SDC, constrained, exceptions,
bench and coverage passed.

The fix of runs/netlist_mismatch.rst holds: every bench run passes on the
synthesized and on the final netlist, and the power and IR drop checks ran
from the workload's activity. The clock tree has no buffer above eight loads
and no clock pin above 150 ps at the typical corner. Hold and the whole
shift mode pass at every corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - pass, 24 items (every run, both netlists)
   * - power
     - pass, 160.4 mW on the workload at the typical corner, 100% of 464,499 pins annotated
   * - IR drop (static, typical supply, fed over every TopMetal1 pin shape)
     - pass, VDD 1.91 mV worst (0.16%), VSS 1.26 mV (0.10%)
   * - crossings, structure, size, clocks
     - pass
   * - slack
     - setup -0.730 ns in ``func`` at the slow corner, 47 endpoints, worst
       ``u_channelizer.u_transform.u_fft.operand_twiddle_real[7]_reg`` to
       ``u_multiplier.imag_real_high[21]_reg``; everything else passes
   * - electrical
     - slew over the limit on 4 SRAM data pins at the slow corner
       (``u_ring1.u_macro/A_DIN[23]`` 0.768 ns against 0.595)
   * - antenna
     - one net at a ratio of 206.99 against 200 (``net34428`` on Metal3)
   * - rtl
     - 7,199 of 15,316 registers not proved (6,924 of them unmatched by
       name), ``cfg_bresp[1]``, ``cfg_rresp[1]`` and 142 SRAM inputs
   * - mutants
     - 25 of 30 (26 needed), 17 of 20 control, one more proved equivalent

Power by group (typical corner, workload activity from a run without cell
delays, so glitch power is left out): clock 76.1 mW, sequential 69.4 mW,
combinational 11.3 mW, SRAMs 3.6 mW (from the kit's typical-only views, so an
estimate), leakage 0.03 mW; internal 125.5 mW and switching 34.9 mW. No
slow-corner power was run.

The worst path (``timing/func/slow_1p08V_125C/setup.rpt``, shortened) is 30
logic stages through the channelizer's multiplier, with no load above
0.13 pF, so it is logic depth rather than a routing detour::

   2.6105 ^ u_channelizer.u_transform.u_fft.operand_twiddle_real[7]_reg/CLK (sg13g2_sdfrbpq_1)
   3.0571 ^ u_channelizer.u_transform.u_fft.operand_twiddle_real[7]_reg/Q (sg13g2_sdfrbpq_1)
   3.5039 ^ fanout31559/X (sg13g2_buf_1)        62 fF
   4.0343 ^ place30089/X (sg13g2_buf_2)        130 fF
   ...    (27 stages of nand, xor and aoi cells)
   9.6546 v u_channelizer.u_transform.u_fft.u_multiplier.imag_real_high[21]_reg/D
          -0.7302   slack (VIOLATED)

Note that the IR drop check runs at the typical supply of 1.2 V, not the slow
corner, and it feeds each rail over all of its TopMetal1 pins, which is the best case; the chip's TopMetal2 connection points are not
modelled.

Own checks of eeed583
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - unit co-simulation (13 units) and its fault trial
     - pass, 0 mismatches in 20,000 cycles each; with peepopt, acs_array
       3,115 mismatches in 2,000 cycles (caught)
   * - four-state, RTL and final netlist
     - pass, 14 and 13 outputs known after reset; fault trial caught
   * - scan shift, final netlist
     - pass, chains of 2,550 (five), 2,545, 150 and 240 flops; fault trial
       caught
   * - gated share and starting utilization
     - pass, 54.5% at the start
   * - trunk report (the script of eeed583)
     - fail: SRAM clock order
   * - trunk report of 607453e, run afterwards on this block
     - fail: insertion 3.252 ns (3.0), clk_core skew 0.835 ns (0.6),
       u_survivor0 0.053 ns after its earliest capture flop; gate window
       0.001 ns
   * - clock report faults
     - every fault caught
   * - hand-off views (``make views views-faults`` of 8d6c24a, run
       afterwards on this block)
     - every view written and checked; keep-out open on Metal1 to Metal4,
       crossed by Metal5 and TopMetal1; every SRAM merged with the kit's
       shapes; keep-out fault caught

``make signoff`` exits with an error, since sign-off and the trunk report
fail. ``signoff run --release`` was not run, because its bars cannot pass
with the items above open.

Release run of 126ecb9
----------------------

``make signoff`` from a clean checkout of commit 126ecb9, with an empty home
folder and eight threads, rebuilt the block from RTL to GDS and ran every
sign-off check and the project's own checks. It took 178 minutes and ended
with ``SIGNOFF FAIL``. Command::

   make signoff THREADS=8

Flow of 126ecb9
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.114
     - -0.1
     - -0.267 (ideal clocks)
     - as ``build/r5``
   * - clock tree
     - -1.206
     - -8.3
     - -1.180
     - branch means 2.18 to 2.32 ns
   * - repair after the tree
     - -0.099
     - -0.2
     - +0.017
     -
   * - global route, before repair
     - -2.391
     - -130.5
     - -0.149
     - no overflow
   * - global route, after repair
     - -0.350
     - -31.8
     - -0.127
     - antennas 145, 112, 6, 3, 1, 0
   * - detailed route
     -
     -
     -
     - 0 violations, 27.5 minutes

The finish stage still printed +0.471 ns after extraction, since the checkout
predates commit fb2d1cf, which reads the extracted values back.

Sign-off of 126ecb9
~~~~~~~~~~~~~~~~~~~

Sign-off took 72 minutes, most of it DRC. These checks passed: design,
bench, coverage, equiv (synthesized against final netlist), placement,
macros, grid, routing, antenna, DRC, LVS (the SRAMs as the kit's black
boxes), corners, parasitics, SDC, constrained, exceptions and goals. The
rows of ``signoff/pending`` for checks that passed made those checks fail,
and have been taken off. What failed on the design::

   gatesim     every bench run with packets fails on both netlists
   rtl         7238 of 15316 registers' next states differ from the RTL
   slack       setup -0.848 ns (func, slow), hold -0.024 ns (fast)
   clocks      clock-pin slew 244 ps at typical on 3 pins (150 allowed)
   electrical  19 slew, 2 capacitance, 8 clock-buffer fanout misses
   crossings   564 clk_cfg to clk_core crossings without an entry
   structure   mac_status[3] constant, 8 address and strobe inputs unread
   mutants     25 of 30 (85% needed)
   size        105,882 cells (90,000 allowed)

The gate simulation fails the same way on the synthesized netlist, and the
final netlist is equivalent to that one, so the fault lies in synthesis or
in how the RTL is read there, not in the layout. Power and IR drop were
not judged, since they need the workload to pass on the final netlist.

Shift mode also missed recovery by 0.21 ns from ``rst_core_n``. The run
predates the shift bound of 30 ns on the reset pins (commit 92bcf76).

Own checks of 126ecb9
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlist
     - pass, 14 and 13 outputs known after reset; fault trial caught
   * - scan shift, final netlist
     - pass, chains of 2,550 (five), 2,545, 150 and 240 flops; fault trial
       caught
   * - gated share and starting utilization
     - pass, 13,200 of 15,295 flops (86.3%), 54.5%
   * - trunk report
     - fail: SRAM clock pins 0.006 to 0.140 ns after their earliest capture
       flop; window, insertion and skew within target
   * - clock report faults
     - every fault caught

Not done in 126ecb9
~~~~~~~~~~~~~~~~~~~

No ECO stage ran. A first ECO script (repair on extracted parasitics, then
a reroute of the touched nets) was tried on the older routed block of
``build/be1``. It read -6.83 ns before repair, inserted 767 hold buffers
and rerouted 2,049 nets, but its detailed route had not ended when this
record was written, and the script is not committed.
