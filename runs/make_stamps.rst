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
that doesn't parse makes every stage stale. What lies outside the repository
is not in a stamp: the kit's views, the flow installation's files and the
tools. A change there needs an empty build folder. ``THREADS`` is recorded in
each stamp but not compared.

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
