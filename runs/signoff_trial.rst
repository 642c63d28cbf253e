Sign-off on the first routed block
==================================

Sign-off ran on the routed block of ``build/be1`` (RTL of 1e70afc, flow of
a16a21d, before the changes of this record) without the bench, coverage and
mutant checks, with four cores::

   signoff run signoff/caloocan_rx.toml -j 4 --only lock,design,gatesim,...

It found these classes of miss. Each led to a change of the flow before
the release run, except where noted.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and change
   * - rtl, structure, crossings, equiv, power, ir
     - could not read the netlist: ``tie_1785`` declared twice
     - tie cells and their nets shared a name (commit 2571d24)
   * - parasitics
     - 1,810 nets without parasitics
     - the same tie names
   * - slack, setup
     - -7.74 ns, 201 endpoints
     - nets round the ``u_survivor1`` row, repaired at global route now
       (commit e1bc9fc)
   * - slack, hold
     - -0.213 ns at the slow corner, SRAM inputs
     - not changed; an ECO stage is still needed
   * - slack, shift
     - recovery -1.87 ns on 2,175 endpoints from ``rst_core_n``
     - the shift bound of the reset pins (commit 92bcf76, after the release
       run)
   * - antenna
     - 11 nets after one repair round
     - repair at global route (commit 126ecb9)
   * - clocks
     - MAC output flops 0.535 ns before the mean (0.5 allowed); 199.6 ps of
       clock slew at typical
     - the MAC lead was taken off (commit 1b8bc6f); slew still open
   * - electrical
     - 91 slew and 58 capacitance misses, worst 3.87 ns and 490 fF
     - repair at global route

LVS, routing, grid, macros, placement and the SDC checks passed on
this block, and failed only on their stale rows in ``signoff/pending``. DRC
had not ended after 70 minutes and was not waited for.
