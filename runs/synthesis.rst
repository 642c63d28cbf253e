First synthesis
===============

The block was synthesized flat with Yosys at commit 9cf8c92, with every unit
of the data flow in place, once for each decoder width. The slow corner's
Liberty maps the logic for the 6.944 ns period. Cells are counted after the
floorplan's removal of the buffers that ABC inserts, with one tie cell for
every eight tied pins.

Commands::

   make BUILD=build/flow/r64 synth floorplan_study
   make BUILD=build/flow/r32 NUM_ACS=32 synth floorplan_study

The parameter is set by read_slang's ``-G NUM_ACS=...``, since read_slang
elaborates at once and leaves nothing for ``chparam`` to change.

.. list-table::
   :header-rows: 1

   * - NUM_ACS
     - Cells
     - Tie cells among them
     - Flops
     - Cell area (um2)
     - ABC buffers removed
   * - 64
     - 107,275
     - 1,760
     - 14,919
     - 1,553,947
     - 120,189
   * - 32
     - 105,463
     - 1,796
     - 15,207
     - 1,550,929
     - 118,629

The width of the add-compare-select array changes the block by under 2%, so
the slot alone decides it. The block is about 3.5 times the planned 30,000
cells and 1.8 times the specification's limit of 60,000, before scan, the
clock tree and repair (placement added another 10% of buffers).

Units
-----

Cells and area of each unit come from a second run that keeps the hierarchy
and maps for area, so they add up to 91,833 cells and 1.56 mm2 rather than
the figures above. Flops are those of the flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Planned cells
   * - u_demod
     - 21,715
     - 333,000
     - 2,674
     - 9,000
   * - u_sync
     - 17,795
     - 349,000
     - 3,913
     - 3,500
   * - u_channelizer
     - 15,432
     - 248,000
     - 2,100
     - 4,500
   * - u_decoder
     - 14,357
     - 222,000
     - 1,731
     - 9,000
   * - u_soft_buffer
     - 7,352
     - 104,000
     - 864
     - (with the demodulator)
   * - u_scheduler
     - 5,618
     - 92,800
     - 949
     - 1,500 with the context port
   * - u_ring_writer
     - 3,560
     - 67,600
     - 753
     - (with the channelizer)
   * - u_mac_out
     - 1,716
     - 31,100
     - 389
     - 600
   * - register block, bridge, AXI slave, coefficient and context ports
     - 2,283
     - 52,800
     - 680
     - 1,500
   * - u_sample_fifo
     - 748
     - 19,200
     - 262
     - 400
