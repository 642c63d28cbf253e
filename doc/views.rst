===============
Hand-off views
===============

Chip integration takes Caloocan-RX as one hard block, ``caloocan_rx``. Its
views are written from the finished block, that is the database, GDS and
netlist of the flow's last stage (``final.odb``, ``final.gds``, ``final.v``),
by ``make views``. They land in ``build/caloocan_rx/views/`` and are never
committed. The logs and the records that the steps pass on go to
``build/caloocan_rx/views_work/``.

Views
=====

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
     - Corner, mode
   * - ``caloocan_rx.gds``
     - the signed-off stream, filler cells and the layouts of the standard
       cells and SRAMs included
     - stage ``finish`` (KLayout stream of the final DEF); step ``gds``
       checks it and copies it
     - all
   * - ``caloocan_rx.lef``
     - abstract: size, pins with their shapes and layers, obstructions per
       layer
     - step ``abstract`` (``write_abstract_lef`` on ``final.odb``)
     - all
   * - ``caloocan_rx.v``
     - final netlist without supply pins (filler and decap cells left out)
     - stage ``finish``, copied by ``make views``
     - all
   * - ``caloocan_rx_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and SRAM
     - step ``netlist`` (``write_verilog -include_pwr_gnd``)
     - all
   * - ``caloocan_rx_slow.spef``, ``caloocan_rx_fast.spef``
     - extracted parasitics
     - step ``spef`` (OpenRCX)
     - slow with maximum RC, fast with minimum RC
   * - ``caloocan_rx_func_slow.lib``, ``caloocan_rx_func_fast.lib``
     - Liberty timing model of the block
     - step ``model`` (``write_timing_model``)
     - func; slow or fast
   * - ``caloocan_rx_func.sdc``, ``caloocan_rx_shift.sdc``
     - stand-alone constraints
     - step ``sdc``
     - func or shift; numbers from both corners

The slow corner pairs the kit's slow cells (1.08 V, 125 C) with the SRAM
views at the same corner, and the fast corner pairs the fast cells (1.32 V,
-40 C) with the SRAM views at 1.32 V, -55 C, as in the flow.

Each OpenROAD step is a session of ``flow/views.tcl`` with one corner's
Liberty at most, chosen by ``STEP``, ``CORNER`` and ``MODE``. The GDS step is
``flow/views.py`` in KLayout's Python. The make fragment
``flow/Makefile.views`` needs ``BUILD``, ``OPENROAD``, ``PYTHON`` and
``THREADS``, and ``PYTHON_EXE`` for a Python with KLayout's module. A step
stops the build when an input is missing or the tool reports an error, and
shows the tail of its log.

GDS
===

``final.gds`` merges the SRAMs. The flow streams the final DEF with KLayout,
empties every cell that came from a LEF abstract and reads the kit's GDS of
the standard cells and of the four SRAMs in its place, so the stream holds
their full layouts, not references. The chip must not add the SRAM layouts
again.

The ``gds`` step holds the stream to this before it copies it unchanged. The
top cell must be ``caloocan_rx`` and the only top cell, its outline must be
the abstract's size, filler cells must be present, and no standard cell may
be empty. Each SRAM is flattened and compared with the kit's GDS layer by
layer, polygons by an XOR and labels by text and position, and any difference
stops the step.

The kit's four SRAM files share the names of many sub-cells (bit cells, the
``RSC_IHPSG13_*`` logic, via cells) whose copies differ in label alignment and
via cell names. KLayout keeps one cell for each name and adds the copies'
contents together, so in the stream those sub-cells hold their shapes and
labels two to four times over. The flattened layout of every SRAM is still
exactly the kit's. A chip that uses the same SRAMs outside the block will
meet the same cell names, and either copy may be kept.

Abstract
========

``write_abstract_lef`` writes the block at 2509.92 x 1803.06 um with its
signal pins on Metal2 (south edge) and Metal3 (west and east edges), ``VDD``
and ``VSS`` as their TopMetal1 straps, and on each layer obstructions merged
from the block's own shapes.

The floorplan blocks Metal1 to Metal4 over the keep-out for the chip's
process and temperature monitor, a 150 um square from (928.97, 736.375) to
(1078.97, 886.375) um. Those four obstructions are taken out of the database
before the abstract is written (the database is not written back), since the
chip places the monitor there. The step then reads the written LEF and stops
if any obstruction or pin shape on Metal1 to Metal4 reaches into the square.
It reports every layer that does:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the keep-out in the abstract
     - In the layout
   * - Metal1 to Metal4
     - nothing
     - nothing
   * - Metal5
     - 15 obstruction shapes
     - three ``VDD`` and three ``VSS`` grid straps (one of them 1.1 um into
       the north edge), and signal routes
   * - TopMetal1
     - one obstruction over the whole block, and the ``VDD`` and ``VSS`` pins
     - two ``VDD`` and two ``VSS`` straps

The abstract closes TopMetal1 over the whole block, including the gaps
between the straps above the keep-out, because ``write_abstract_lef`` merges
the shapes of each layer. A chip router that must reach the monitor from
TopMetal2 will therefore see no way down, although the layout has room between
the TopMetal1 straps.

Timing models
=============

The model is written for func only, at each corner in a session of its own
with only that corner's Liberty and its SPEF. The cell Liberty is the kit's,
revision 0.1.4, the same that sign-off times the block with. With both corners loaded the
fast model would take the slow corner's clock-to-output times. The
constraints are the stand-alone func SDC without its ``set_driving_cell``,
since ``write_timing_model`` counts the driver of the clock port into every
arc. Output arcs are tables over the load. Setup and hold arcs are single
values, taken at the ideal input transition that this leaves.

Each clock pin carries the block's clock insertion as its minimum and maximum
clock tree path (ns, rising edge):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - clk_core
     - 1.683 to 2.463
     - 0.747 to 1.155
   * - clk_cfg
     - 1.676 to 2.031
     - 0.745 to 0.929
   * - clk_adc
     - 0.400 to 0.646
     - 0.208 to 0.330

The OpenSTA writer gives the supply ports as plain inputs. The step turns
them into ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage
(``VDD`` 1.08 V slow, 1.32 V fast, ``VSS`` 0 V). The ``check`` step then reads
both models with the abstract and requires the same 201 pins with the same
directions.

Parasitics
==========

The SPEF is extracted as in the flow's finish stage, with the kit's
``IHP_rcx_patterns.rules`` (the same file as the flow platform's). Those rules
are nominal, so every ground and coupling capacitance is scaled by 1.12 for
the slow corner and by 0.88 for the fast one, resistance unchanged. This is
how sign-off builds its maximum and minimum RC from the same rules.

Constraints
===========

The stand-alone SDC is generated from the project's constraints and must not
be edited. The step runs the project's files in a Tcl interpreter in which
every SDC command writes itself out, with variables, lists and port queries
filled in, and copies every comment in place. The reasons given for the clock
relations and exceptions therefore stay with them, and the second line of the
file names the script and the source files. The result sources nothing and
needs no procedure of the sign-off installation.

In the project's SDC each port budget counts from the clock arrival at one
register near the mean arrival of its clock (``at_mean_arrival``). The
stand-alone SDC holds that arrival as a number. It is added to every input
delay and taken from every output delay, the slow corner's late arrival for
``-max`` and the fast corner's early arrival for ``-min``. A table in the file
lists the registers and arrivals. For example, with ``clk_core`` reaching its
reference register 2.284 ns late at the slow corner, the MAC outputs' budget
of 3.1 ns becomes ``set_output_delay -clock clk_core -max 0.816``.

Setup is judged at the slow corner and hold at the fast one, and there the
stand-alone SDC gives the same slack as the project's. At the other corner a
single number cannot serve, so the file must be used for setup at the slow
corner and hold at the fast corner only. Elsewhere its port paths are off by
the difference between the corners' clock arrivals (for ``clk_core`` 1.1 ns
in hold at the slow corner, 1.3 ns in setup at the fast corner), pessimistic
from inputs and optimistic to outputs.

Each corner times the stand-alone SDC of both modes against the project's
SDC on the same SPEF (the ``arrival`` sessions record the project's slack).
Overall worst slack and the worst clocked slack from inputs and to outputs
must agree within 5 ps, for setup at the slow corner and hold at the fast
one. Everything else is shown in the log.

Run
===

The figures here come from ``make views`` with ``THREADS=4`` on the release
run's finished block (commit 126ecb9, see "Release run"), with this commit's
scripts and constraints, in a build folder of its own. It took 17 minutes:
about 7 minutes a corner in four sessions, each of which reads the SPEF, and
1.5 minutes for the abstract, netlist and GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - GDS
     - 150,243 filler cells; the four SRAMs (ten instances) equal the kit's
       layouts
   * - keep-out
     - open on Metal1 to Metal4; Metal5 and TopMetal1 cross it
   * - models against the abstract
     - 201 pins at both corners
   * - SPEF against sign-off's
     - slow net capacitances of all 137,056 nets equal the release run's
       sign-off SPEF within 0.001%

.. list-table:: Judged slack (ns), project's SDC against the stand-alone SDC
   :header-rows: 1

   * - Mode, corner
     - Worst
     - From inputs
     - To outputs
   * - func, slow setup
     - -1.042, -1.042
     - 0.067, 0.067
     - 2.007, 2.007
   * - func, fast hold
     - -0.046, -0.046
     - 0.038, 0.038
     - 0.123, 0.123
   * - shift, slow setup
     - 4.354, 4.354
     - 25.232, 25.232
     - 26.957, 26.957
   * - shift, fast hold
     - -0.046, -0.046
     - 0.022, 0.022
     - 0.123, 0.123

The keep-out check is seen to fail with ``make views-faults``, on a copy of
the abstract with one Metal3 obstruction over the block. The other checks were
each seen to fail once by hand: the GDS check on a stream with one SRAM only
referenced and on one with a box added to an SRAM, the SDC step on a project
SDC that calls ``mean_clock_arrival`` or sources another file, the comparison
on a stand-alone SDC with the ``clk_core`` output budgets 0.1 ns looser, and
the pin check on models with one pin renamed.

Not done: the views were not read into a chip-level run, the models were not
compared with flat timing of the block at chip level, and no typical corner
is written.
