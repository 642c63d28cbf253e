The flow's timing against sign-off's
=====================================

The ECO stage's timing on its scaled extraction read 0.1 to 0.2 ns worse
than sign-off's on the same block (the release run of 3be5d5e to 792765b:
-0.240 against -0.120 ns; run rel8: +0.020 against +0.278 ns). This record
traces the difference to its inputs.

Run
---

``scripts/sta_inputs.tcl`` (a diagnostic, not a check) reads run rel8's
routed block as sign-off read it (``build/signoff/caloocan_rx/layout/final.odb``)
with sign-off's own extraction at that corner
(``build/signoff/caloocan_rx/parasitics/<corner>.spef``), and changes one of
the flow's timing inputs at a time:

* ``LIB``: the kit's cell Liberty, ``sg13g2_stdcell`` revision 0.1.4, which
  the flow reads (``flow/settings.tcl``), or the flow installation's copy in
  ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3, which sign-off's
  timing scripts read (its ``timing/func/<corner>/sta.tcl``). The SRAM views
  are the kit's in every case.
* ``SDC``: ``flow`` frees ``scan_enable`` and ``test_mode`` from their case
  analysis as the flow's ``read_constraints`` does; ``plain`` reads the
  ``func`` constraints as sign-off does, with both held at 0.

::

   CORNER=slow LIB=kit SDC=flow DB=.../final.odb SPEF=.../slow_1p08V_125C.spef \
     openroad -no_init -exit scripts/sta_inputs.tcl

Results on run rel8's block
---------------------------

Mode ``func``, run rel8's block (e93ac23), sign-off's extraction, 2 threads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Constraints
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - platform 0.1.3
     - plain
     - +0.278
     - +0.200
   * - slow
     - kit 0.1.4
     - plain
     - +0.027
     - +0.132
   * - slow
     - platform 0.1.3
     - flow
     - +0.145
     -
   * - slow
     - kit 0.1.4
     - flow
     - +0.014
     -
   * - fast
     - platform 0.1.3
     - plain
     - +2.450
     - +0.070
   * - fast
     - kit 0.1.4
     - plain
     - +2.357
     - +0.024
   * - fast
     - platform 0.1.3
     - flow
     - +2.450
     - +0.070
   * - fast
     - kit 0.1.4
     - flow
     - +2.357
     - +0.024

(The two slow-corner ``flow`` rows were run with the slow-corner version of
the script, before it reported hold.) The row with the platform's Liberty and
plain constraints gives sign-off's figure, +0.278 ns on
``u_channelizer.u_filter.product_real[0]_reg`` to
``accumulator_real[0][27]_reg``, so the script reads what sign-off reads.

Findings
--------

* **The kit's Liberty is slower.** On the same path, revision 0.1.4 of the
  kit's cell Liberty gives +0.027 ns against +0.278 ns with the flow
  installation's 0.1.3: 0.251 ns of the worst ``clk_core`` path at the slow
  corner. At the fast corner the worst hold in ``func`` falls from +0.070 ns
  (``u_mac_out.read_pointer[2]_reg`` to ``read_pointer[1]_reg``) to +0.024 ns
  (``u_ring3.a_read_data[31]_reg`` to ``b_read_data[31]_reg``). The flow
  repairs on the kit's Liberty, and so reaches sign-off with that margin.
* **Freed test ports open paths that sign-off never times.** With
  ``test_mode`` free, ``rst_core_n`` reaches ``u_axi_slave.rdata[*]_reg``
  through the reset bypass under the reset's ``set_max_delay`` of 6.944 ns:
  +0.145 ns with 0.1.3 and +0.014 ns with 0.1.4. Sign-off holds
  ``test_mode`` at 0 in ``func``, where the same group's worst path is
  ``rst_core_n`` to ``u_rst_core.first_stage_reg`` at +3.641 ns.
* Together these make the flow's +0.014 ns against sign-off's +0.278 ns on
  run rel8's block. The ECO stage's own last figure for that block, on its
  extraction before fill, was +0.020 ns, 6 ps from this.

So run rel8's block also met ``func`` at both corners with the kit's newer
Liberty, with 0.027 ns of setup and 0.024 ns of hold to spare. The release
run's block does not (next section).
The ``shift`` mode was not run with the kit's Liberty. The hand-off's timing
models (``make views``) are written with the kit's Liberty.

Release run rel9's block (07c9e7a)
----------------------------------

The same script on the release run's ECO database (``eco.odb``) with the
ECO's own extraction after its route (``eco_after_slow.spef`` and
``eco_after_fast.spef``, scaled as sign-off scales). On run rel8's block
that extraction, read with the platform's Liberty and plain constraints,
gave sign-off's figures to the picosecond (+0.278 and +0.200 ns at slow),
and on rel9's block it gave sign-off's fast-corner figures to the
picosecond (below); fill adds only filler cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Constraints
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - slow
     - platform 0.1.3
     - plain
     - +0.018
     - 0.0
     - +0.189
   * - slow
     - kit 0.1.4
     - plain
     - **-0.191**
     - -1.2
     - +0.126
   * - slow
     - kit 0.1.4
     - flow
     - -0.191
     - -1.2
     - +0.126
   * - fast
     - platform 0.1.3
     - plain
     - +2.415
     - 0.0
     - +0.068
   * - fast
     - kit 0.1.4
     - plain
     - +2.330
     - 0.0
     - +0.032

Sign-off on the release block read +0.018 ns at slow and +2.415 / +0.068 ns
at fast. With the kit's Liberty the release block misses setup at the slow
corner by 0.191 ns, on ``u_channelizer.u_filter.stage_half[3]_reg`` to
``accumulator_real[0][27]_reg``, the path that sign-off finds worst. The
flow's own ``after:`` line (-0.191 ns) is this figure: the flow's ECO closed
what sign-off judges, not what the kit's Liberty gives. Hold stays met at
both corners with either Liberty.

Nothing in the flow was changed for this: repairing on the slower Liberty is
the safe side, and the freed test ports give the scan enable and test mode
nets their buffer trees.
