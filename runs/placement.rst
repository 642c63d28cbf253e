Placement
=========

The block of commit c2ffe96 (RTL as of 1e70afc) was taken from synthesis to
detailed placement by ``make ci-flow report`` with four threads. Timing is
read at placement with ideal clocks and placement parasitics: setup at the
slow corner (``slow_1p08V_125C`` for cells and SRAMs), hold at the fast one,
with the scan flops, the regional clock gates, 5% derates and the
specification's uncertainty.

Command::

   make BUILD=build/flow/final ci-flow report

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed cells
     - 129,656 (15,584 scan flops, 22,102 buffers, 1,812 tie cells, 4 clock gates)
   * - Cell area
     - 2,012,166 um2, with 836,405 um2 of macros 64.3% of the core
   * - Setup, ``func``, slow corner
     - WNS -0.216 ns, TNS -1.6 ns, 29 endpoints
   * - Hold, ``func``, fast corner
     - WNS -0.270 ns, TNS -31.9 ns; the worst 50 endpoints are SRAM inputs (``A_DIN``, ``A_ADDR``)
   * - Floorplan check
     - every check passes (``runs/floorplan_checks.rst``)

The setup figures are the same with the ``func`` SDC as written and with the
flow's constraints, which free ``scan_enable`` and ``test_mode`` for their
buffer trees. The hold misses at the SRAM inputs are left to the repair after
the clock tree.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - Unit
     - Path
   * - -0.22
     - 5
     - u_channelizer.u_transform.u_fft
     - twiddle operand register through the multiplier's partial products to
       ``real_imag_high``
   * - -0.16
     - 2
     - u_demod.u_sine
     - ``u_demod.step`` through the phase sum into the sine table's
       ``rising`` register
   * - -0.11
     - 3
     - u_decoder.u_output
     - ``chunk_bits`` through the byte packing into ``word_data``
   * - -0.10
     - 10
     - u_demod.u_fft
     - twiddle operand through the multiplier to ``real_imag_low``, and the
       butterfly into ``bank_real`` and ``bank_imag``
   * - -0.06
     - 9
     - u_scheduler
     - ``drop_request`` through the queue's purge into ``entry_channel``

Each of these is a single-cycle path in the RTL. The SRAM read paths, which
start with 5.5 ns of access time, pass since the flow moves each wrapper's
read flops to their macro pins after global placement.

Runtime
-------

Global placement takes most of the run: its timing-driven round repairs the
whole block. On the shared machine, with other jobs running, the stages from
the floorplan on took 16 to 22 minutes, and synthesis about two more. With
the first, pin-placing pass cut to the initial placement, global placement
took 9.7 minutes on a quiet machine, but the placed WNS fell to -0.36 ns, so
the flow keeps both full passes.

.. image:: placed.png
   :width: 100%
