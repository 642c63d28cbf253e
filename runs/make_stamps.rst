=========================
Stages redone by content
=========================

Release 1.0's make judged a stage by file dates, so a fresh checkout laid
over a kept build folder redid every stage, and a change to any line of
``flow/settings.tcl`` redid the floorplan. Since commit 7e9b948 each stage
keeps a stamp in ``build/caloocan_rx/stamps/`` with the SHA-256 digests of
what it reads: its scripts and the scripts they source, the constraints, its
input database or netlist, the RTL files and ``design.json`` for synthesis,
and those commands of ``flow/settings.tcl`` whose names its scripts use,
directly or through other settings. ``scripts/stamps.py`` decides at the
start of make which stages are stale: a stage whose stamp is missing,
unreadable or different, or whose output is missing, and every stage after
it. Only those get a forced rebuild. The digests of big files are kept by
inode, size and change time, so a make with nothing to do reads no database.

A settings command that the scanner can't attribute to names (``eval``, a
computed name, a tool command) counts for every stage, and a settings file
that doesn't parse makes every stage stale. At first nothing outside the
repository was in a stamp, so a change of the kit or of a tool needed an
empty build folder. Since commit db29290 a stamp also holds the kit files
and tool versions of its stage (Kit files and tools, below). ``THREADS`` is
recorded in each stamp but not compared.

Trials with make -n
===================

The trials below ran ``make -n`` in fresh clones of the working tree with the
new Makefiles, over a build folder of links to run ``rel8``'s databases,
stamped as they stood with ``make adopt-stamps``.

.. list-table::
   :header-rows: 1

   * - Change in the clone
     - Stages listed
   * - none (``make -n signoff``)
     - none
   * - an edit of ``flow/route_global.tcl``
     - route_global, eco, fill, finish
   * - ``repair_tns`` in the settings, read from route_global on
     - route_global, eco, fill, finish
   * - ``cap_factor(slow)`` in the settings, read by the ECO, finish and the views
     - eco, fill, finish and the views
   * - ``north_channel`` in the settings, read by the floorplan
     - floorplan to finish, not synthesis
   * - one stamp removed and one cut short
     - the stages from the earlier of the two on
   * - a comment line added to an RTL file, or ``NUM_ACS=32``
     - synthesis to finish
   * - an empty build folder
     - every stage
   * - a comment-only edit of the settings, or an unused new setting
     - none
   * - a settings block that does not parse
     - every stage, with a warning

On the release run's build
==========================

The same trials on the flow's own stamps, written by the second run
``rel11b`` of commit f7f23ed (``repeatability.rst``): a fresh clone of that
commit with ``build`` linked to ``rel11b``'s build folder, and ``make -n
flow-final`` after each change, reverted before the next. The stamp trials
ran on a copy of the stamps beside links to the databases.

.. list-table::
   :header-rows: 1

   * - Change
     - Stages listed
   * - none
     - none (``make: Nothing to be done for 'flow-final'.``)
   * - a comment line appended to ``flow/route_global.tcl``
     - route_global, eco, fill, finish
   * - ``repair_tns`` 0 to 10
     - route_global, eco, fill, finish
   * - ``north_channel`` 200.0 to 210.0
     - floorplan to finish
   * - a comment line appended to ``rtl/sync_bit.sv``
     - synth to finish
   * - every change reverted
     - none
   * - the cts stamp removed
     - cts to finish
   * - the fill stamp cut to 100 bytes
     - fill, finish (``stamps: fill runs again: its stamp is unreadable``)

Once the release run ``rel11`` had finished, views included, a fresh clone of
its commit over its build folder gave, for ``make -n signoff``, the sign-off
command (echoed, as every recipe under ``-n``) and the own checks (trunk
report, gated share, clock report faults, views faults), which are checks
and always run, and not one stage of the flow or of the views: no
``stamps.py begin`` line among them. In the release run's own checkout,
``make power-slow`` after sign-off likewise went straight to sign-off's
power and IR checks.

Kit files and tools
===================

Since commit db29290 each stamp has two more fields. ``kit`` holds the
SHA-256 digest of every file of the kit or of the flow installation that the
stage loads, keyed by its path under ``$PDK_ROOT`` or ``$FLOW_HOME``, so a
copy of the kit elsewhere with the same content leaves the stamps as they
are. ``tools`` holds the version line of each tool that runs the stage. The
reads of a stage in ``flow/Makefile.flow`` and ``flow/Makefile.views`` name
its kit files by the settings that hold them (``kit:corner_libs(slow)``) and
its tools by name (``tool:openroad``). ``scripts/stamps.py`` sources
``flow/settings.tcl`` in ``tclsh`` once a run to turn the names into paths,
so every kit path is written in the settings only. The paths that
``flow/finish.tcl``, ``flow/views.tcl`` and ``flow/place_global.tcl`` used to
build themselves are settings now, with the same values: ``cell_gds``,
``macro_gds``, ``klayout_tech``, ``layer_map``, ``rc_script`` and
``kit_extraction_rules``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Kit and flow installation files
     - Tools
   * - synth
     - ``corner_libs(slow)``: the slow cell Liberty and the four SRAM Liberty
       files at the slow corner
     - yosys
   * - floorplan
     - technology, cell and SRAM LEF, ``corner_libs`` of both corners,
       ``setRC.tcl``
     - openroad
   * - scan_replace, place_global, scan_stitch, place_detail, report, cts,
       repair_post_cts, route_global, route_detail
     - ``corner_libs`` of both corners, ``setRC.tcl``
     - openroad
   * - pdn, fill
     - ``corner_libs`` of both corners
     - openroad
   * - eco
     - as route_detail, with the platform's extraction rules
     - openroad
   * - finish
     - as eco, with the LEF views, the cell and SRAM GDS, ``sg13g2.lyt`` and
       ``sg13g2.map``
     - openroad, klayout
   * - views_gds
     - SRAM GDS
     - KLayout module of ``PYTHON_EXE``
   * - views_spef of a corner
     - ``corner_libs`` of that corner, the kit's extraction rules
     - openroad
   * - views_arrival_shift, views_model and views_compare_shift of a corner
     - ``corner_libs`` of that corner
     - openroad
   * - views_check
     - technology LEF
     - openroad
   * - views_abstract, views_netlist, views_sdc
     - none
     - openroad
   * - views_verilog
     - none
     - none

Stages after the floorplan take the LEF views from the database, so a LEF
change reaches them through the floorplan. ``sg13g2.lyp``, which the KLayout
technology names, only sets colours for display, and the stream-out does not
read it. No stamped stage runs Verilator or Icarus. They run in the
four-state, unit co-simulation and scan shift checks, which run every time.

A version line is the first line that the tool prints, and it must have the
tool's form.

.. list-table::
   :header-rows: 1

   * - Tool
     - Command
     - Form of the line
     - Line read in the trials
   * - yosys
     - ``yosys -V``
     - ``Yosys`` and the version
     - ``Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)``
   * - openroad
     - ``openroad -version``
     - one word
     - ``26Q2``
   * - klayout
     - ``klayout -v``
     - ``KLayout`` and the version
     - ``KLayout 0.30.8``
   * - klayout-python
     - ``$PYTHON_EXE -c 'import klayout; print("klayout", klayout.__version__)'``
     - ``klayout`` and the version
     - ``klayout 0.30.12``

A kit file or a version line that cannot be read is never skipped. That
covers settings that do not source in ``tclsh``, a name that the settings do
not hold or hold empty, a named file that is missing, and a tool that cannot
start, exits with an error, prints nothing, prints a line of another form or
takes more than 120 s. Each makes the stage stale with that reason.
``stamps.py begin`` and ``adopt`` then stop with an error, so make stops
before the stage runs and the old stamp stays. A make that needs no stage
is not held up. With the ``openroad`` of the trials below that prints no
version line, ``make -n four-state`` still listed its command and ended
with status 0.

Each file is digested once a run of ``stamps.py``, looked up by path, inode,
size and times, and the cell Liberty files (1.7 MB each) join the databases
in ``stamps/digests``. The tools are asked at the same time, once a run. A
stamp of format 1, written before these fields, makes its stage stale ("its
stamp holds no kit or tool digests"), so a build folder from before runs
again in full. ``make adopt-stamps`` stamps such a folder as it stands when
it is known to match the checkout, the kit and the tools.

Trials on a copy of rel14's stamps
----------------------------------

The trials ran in two fresh clones of db29290 over one build folder: a copy
of the ``stamps`` folder of release run ``rel14`` (commit 1d98701) and an
empty file in place of each output, with the output's name and date. No
stage of the flow ran. Each row gives the stages that make judged stale
(``STALE_STAGES``) after the change, which was reverted before the next row.
``rel14`` built neither ``report`` nor ``route_detail``, since the chain to
GDS goes from route_global to the ECO, so those two are stale in every row
and are left out of the table.

.. list-table::
   :header-rows: 1

   * - Change
     - Stages stale
     - Lines printed
   * - none, with ``rel14``'s stamps as copied
     - all 27
     - ``stamps: synth runs again: its stamp holds no kit or tool digests``,
       and the same for each stage
   * - ``make adopt-stamps``, then nothing
     - none
     - ``make: Nothing to be done for 'flow-final'.``
   * - none, in the second clone
     - none
     - ``make: Nothing to be done for 'flow-final'.``
   * - ``THREADS=8``, or ``PDK_ROOT`` at a full copy of the kit
     - none
     - none
   * - ``PDK_ROOT`` at a copy of the kit whose fast cell Liberty differs in
       one byte
     - every stage but synth
     - ``stamps: floorplan runs again:
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
       changed``, and the same for the other 15 stages that read it: the
       flow from floorplan to finish and the four views stages of the fast
       corner
   * - as above, with the slow Liberty of ``RM_IHPSG13_1P_64x64`` changed in
       one byte
     - every stage
     - the same line for synth, the flow and the four views stages of the
       slow corner
   * - ``FLOW_HOME`` at a copy whose ``sg13g2.map`` differs in one byte
     - finish and every views stage
     - ``stamps: finish runs again: $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map changed``
   * - an SRAM GDS missing from the copy of the kit
     - finish and every views stage
     - ``stamps: finish runs again: macro_gds names
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds,
       which is missing``, the same for views_gds, and a make of
       ``final.odb`` stops with ``stamps: finish cannot be stamped: ...``
   * - ``PDK_ROOT`` unset
     - every stage
     - ``stamps: synth runs again: tclsh cannot read flow/settings.tcl: no
       such variable in "set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref" (file
       "flow/settings.tcl" line 8)``
   * - an ``openroad`` first on ``PATH`` that prints ``26Q3`` for
       ``-version``
     - every stage but synth
     - ``stamps: floorplan runs again: openroad is now '26Q3', was '26Q2'``,
       and the same for every stage that runs OpenROAD
   * - an ``openroad`` first on ``PATH`` that prints nothing for
       ``-version``
     - every stage but synth
     - ``stamps: floorplan runs again: openroad -version printed no version
       line``, then a make of ``floorplan.odb`` and ``make adopt-stamps``
       stop with ``stamps: floorplan cannot be stamped: openroad -version
       printed no version line`` (make's status 2)
   * - ``OPENROAD=/nonexistent/openroad``, or an ``openroad`` that prints
       ``Segmentation fault``
     - every stage but synth
     - ``openroad -version cannot run (No such file or directory)``, and
       ``printed 'Segmentation fault', not a version line``, each stopping a
       make of ``floorplan.odb``
   * - ``YOSYS=false``
     - every stage
     - ``stamps: synth runs again: false -V exited with status 1``, and a
       make of ``synth.v`` stops with ``stamps: synth cannot be stamped:
       false -V exited with status 1``
   * - a comment line appended to ``flow/route_global.tcl``
     - route_global, eco, fill, finish and every views stage
     - ``stamps: route_global runs again: flow/route_global.tcl changed``

Once the trials had finished, the stamps folder judged nothing stale again,
and no stamp had been removed or set pending by the stages that stopped.

``make -n`` on the same folder took the times below, against main's code of
bc7c3b0 over a copy of the folder stamped by that code. The difference is
mostly ``klayout -v``, which takes 0.15 s, and every one of the 13 make
calls under ``make -n signoff`` reads the tool versions again. Digesting a
whole copy of the kit without ``stamps/digests`` took no measurable time
beyond that.

.. list-table::
   :header-rows: 1

   * - Command
     - bc7c3b0
     - db29290
   * - ``make -n flow-final views``
     - 0.13 s
     - 0.31 to 0.33 s
   * - ``make -n signoff``
     - 1.30 s
     - 3.60 s

Not checked: no stage ran, so ``begin`` and ``commit`` around a real run,
and the digests of real databases, were not tried with the new fields. A
tool rebuilt with the same version line, and a change of a library that a
tool loads, are not seen. The kit files of each stage are named in the
Makefiles after reading its scripts, so a script that starts to load
another kit file must be named there too.
