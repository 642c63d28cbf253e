=============
Repeatability
=============

Two release runs of release 1.0's flow from the same inputs at eight threads
wrote clock-tree databases that differed, with identical logs. Their global
routes differed too, and sign-off setup moved from +0.278 to +0.018 ns
(``release.rst``). This record finds the step, gives its fix, and compares two
runs of one commit that followed.

Cause
=====

We ran ``flow/cts.tcl`` twice at the same time, at ``THREADS=8``, from run
``rel7``'s ``place_detail.odb``, with a copy of the script that wrote a
database after each of its seven ``detailed_placement`` calls (runs ``det``,
folders ``a`` and ``b``, commit e0cd115). The first four databases were
byte-identical. The fifth, written after the clock-pin buffers, was not.
``scripts/db_content.tcl`` dumps a database as sorted lines (instances with
master, location, orientation and status, and nets with their pins), and the
two dumps of the fifth database differed in 926 lines, all of them
``clock_pin_buffer`` cells and their nets. The same 186 clock pins got a
buffer in both runs, each buffer at the same place and orientation for the
same load pin, but the buffers carried other numbers.

The step sorted the pins with ``lsort -unique`` on the Tcl handles that
OpenSTA returns. A handle's text is a memory address, so the order, and with
it the names that ``insert_buffer`` gave, changed from run to run. From there
on every later step saw its instances in another order, and the legalizer,
the tree repair and the router took other decisions.

Fix
===

The pins are sorted by name and looked up again (``flow/cts.tcl``, commit
bb7d379). No other script sorts handles: ``place_global.tcl`` sorts instance
handles only to drop duplicates before moving each cell to one spot, which
does not depend on the order.

The same experiment with the fix, from the same placement:

.. list-table::
   :header-rows: 1

   * - Database
     - Run a
     - Run b
   * - after each of the seven placements in ``cts.tcl``
     - written
     - byte-identical to a
   * - ``cts.odb``
     - 9c598dca
     - 9c598dca
   * - ``repair_post_cts.odb``
     - 3cb2b532
     - 3cb2b532
   * - ``route_global.odb``
     - 46891dd5
     - 46891dd5
   * - global route, setup after repair (slow)
     - -0.080 ns, TNS -5.1 ns
     - -0.080 ns, TNS -5.1 ns

These are the first eight hex digits of each file's MD5 sum. The global
route's figure equals the one that the earlier release run reached (-0.080 ns),
not release 1.0's (-0.139 ns), which had taken the other order.

Two runs of one commit
======================

The release run ``rel11`` and a second run ``rel11b`` of the same commit
(f7f23ed) started at the same time from clean checkouts, each at
``THREADS=8`` with an empty build folder. ``rel11`` ran ``make signoff``;
``rel11b`` ran ``make flow-final`` and then sign-off's timing check.

.. list-table::
   :header-rows: 1

   * - File
     - rel11
     - rel11b
   * - ``synth.v``
     - 855bc7f7
     - same
   * - ``place_detail.odb``
     - a81e30ba
     - same
   * - ``cts.odb``
     - 70a94c2e
     - same
   * - ``repair_post_cts.odb``
     - babc2c1e
     - same
   * - ``route_global.odb``
     - 8f093df9
     - same
   * - ``eco_start.odb`` (after the detailed route)
     - 15d27185
     - same
   * - ``eco.odb``
     - 6fc66880
     - same
   * - ``final.odb``
     - 70dd8250
     - same
   * - ``final.def``, ``final.v``
     - c0bf316c, a44fb838
     - same
   * - ``final.gds``
     - 44bc0ddd
     - 771858c3, with the same content
   * - ``final.spef``
     - d51d1296
     - 0bf24cc5, with the same content

Every database from synthesis to the final one is byte-identical, and so
are the DEF and the netlist. The GDS files differ in 902 bytes, the
timestamps that each of the 450 structures carries, and KLayout's
``LayoutDiff`` finds their content identical. The SPEF files differ only in
their ``*DATE`` line. The flow's own figures agree to the last digit:

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing: kit's Liberty, test ports free)
     - rel11 and rel11b
   * - placement, setup (slow)
     - +0.264 ns
   * - global route after repair, setup (slow) / hold (fast)
     - -0.083 ns / +0.072 ns
   * - before the ECO
     - -0.386 ns, TNS -8.0 ns / -0.002 ns
   * - ECO
     - 105 SRAM-order delay buffers, 20 weak drivers isolated, 225 cells new, resized or moved
   * - after the ECO
     - +0.042 ns / +0.041 ns
   * - final extraction, ``func``
     - +0.044 ns / +0.041 ns
   * - final extraction, ``shift``
     - +4.488 ns / +0.034 ns

Sign-off's timing check, at the three locked corners with the kit's Liberty,
gave the same figures on both blocks (``signoff run`` of ``rel11``, and
``signoff run --only timing`` of ``rel11b``)::

   figures: period_ns=6.944 setup_slack_ns=0.055517 hold_slack_ns=0.034032 timed_endpoints=70794 exceptions=13 excepted_endpoints=10462 max_delays_ns=53.888

.. list-table::
   :header-rows: 1

   * - Figure
     - rel11
     - rel11b
   * - setup, ``func`` slow / typical / fast (ns)
     - +0.056 / +1.430 / +2.220
     - +0.056 / +1.430 / +2.220
   * - hold, ``func`` fast, ``shift`` fast (ns)
     - +0.041, +0.034
     - +0.041, +0.034
   * - clock-pin slew, clock skew, port skew
     - 58.7 ps, 0.534 ns, 0.240 ns
     - 58.7 ps, 0.534 ns, 0.240 ns

The detailed route also repeats across thread counts here: trial ``t2``
(``release.rst``) ran it at 14 threads from rel11's global route and wrote
rel11's ``eco_start.odb`` to the byte. We pin ``THREADS=8`` for release runs
all the same, since that is the count the repeatability above was shown at.
