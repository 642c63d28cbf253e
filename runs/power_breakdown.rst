.. Tables written by scripts/power_breakdown.py from run rel14 (1d98701); the text around them is not generated.

Workload power breakdown
========================

In the testbench's workload run, the block of release 1.1 (run ``rel14``,
commit 1d98701) draws 164.5 mW at the typical corner. Sign-off splits that
into clock 79.6 mW, sequential 70.4 mW, combinational 10.9 mW and SRAMs
3.6 mW. Here we break the clock and sequential parts down by what each clock
cell does in the tree and by register bank, and rank the fixes that the
numbers point to. Every table below was written by
``scripts/power_breakdown.py``, with its OpenROAD sessions in
``scripts/power_breakdown.tcl``, from run rel14's build and sign-off folders
(commit 1d98701). The run took 2 min 22 s at four threads::

   python3 scripts/power_breakdown.py --build build/caloocan_rx \
     --signoff build/signoff/caloocan_rx --work build/caloocan_rx/power_breakdown

What was run and read
---------------------

The power of each instance is read from sign-off's power table of the run
(``power/instances.tsv``), which sign-off computed with OpenSTA from the
typical Liberty, the SRAM views, the routed database, the typical extraction
and the pin activities of its gate-level workload run. Our own sessions read
the same inputs (the build's ``final.odb``, the same SPEF and the same
activity file) for what that table lacks:

* The clock tree, as every buffer, inverter and gate reached from the three
  clock ports, with the pin and wire capacitance each one drives (SPEF) and
  its routed wire length (the database's wires).
* The clock-pin power of each register and SRAM. This is its internal power
  in the same session with every other pin, the output included, held still
  at the duty it had.
* A slow-corner session (the kit's slow Liberty and sign-off's slow
  extraction) that gives each clock buffer every smaller size in turn, reads
  the worst slew at its loads and keeps the smallest size within 0.2 ns.
* The typical session again, with all those sizes at once, before and after.

The tree's total, 79.59 mW, is sign-off's clock group (79.6 mW), and our
session gives the same design total (164.46 mW).

Banks come from the RTL. Each flop is named after its register
(``u_sync.average_imag[7][13]_reg``). The script looks the register up in
the RTL as Verilator elaborates it (``--json-only``) and keeps the indices
that name an entry, dropping the bit index. A bank is therefore one entry of
an unpacked array (a channel of a per-channel array, a FIFO or table entry,
a pipeline stage) or a whole register where it has no unpacked dimension.
Synthesis turned some arrays into flops named by one flat index over their
entries (``u_scheduler.entry_tag[52]_reg``). Such an index is read as a
SystemVerilog cast packs the array, with entry 0 in the highest bits. A
one-bit array has one index either way, so both readings are counted and
the one that matches its flops' gate-level activity is kept. Two of twelve
(``u_ring_writer.lag_stage_valid`` and ``u_scheduler.group_eligible_slot``)
read reversed, and seven show the same activity either way and keep the
direct reading.

The share of loading cycles was measured with Verilator on the RTL, in the
testbench's workload run (``+test=workload``, default period). A module
around the testbench samples every bank at the falling edge of its clock and
counts the cycles in which any of its bits changed, leaving out bits that
synthesis removed or merged. The window is the testbench's whole run,
1,139,371.5 ns from time zero to ``$finish``, which is also the window of
the gate-level activity. It holds 164,080 ``clk_core`` cycles, 82,040
``clk_cfg`` and 18,230 ``clk_adc``. The run ended as in sign-off
(``symbol_cycles`` 276, ``last_byte_ns`` 33768, ``BENCH PASS``). The chan and sync gates passed
every one of 164,079 edges and the demod and dec gates 67,083 (40.9%). As a
check on the mapping, the bit changes of each bank on the RTL were compared
with the Q activity of its flops in sign-off's activity file. They agree
within 2% for 1,462 of 1,468 banks, and the totals are 410.0 against 410.8
changes per ``clk_core`` cycle. The six others (``u_demod.raw_real``,
``raw_imag``, ``est_write_data``, ``sig_negate``, ``low_real`` and
``low_imag``) differ by 3% to 12%, which we did not look into.

Clock tree by role
------------------

Drives is the pin and wire capacitance on the cell's output net. Internal
and switching power are sign-off's. Every buffer of the tree builder is a
``sg13g2_buf_16``, so the other sizes have no cells.

========================  =====  ===========  =============  =========  =============  ==============  ==========
Role                      Cells  Drives (pF)  Per cell (fF)  Wire (mm)  Internal (mW)  Switching (mW)  Total (mW)
========================  =====  ===========  =============  =========  =============  ==============  ==========
trunk and hub             3      0.22         74.7           0.76       0.06           0.05            0.11
taps and regional gates   16     1.11         69.5           4.90       0.05           0.17            0.21
builder roots, buf_2      0      -            -              -          -              -               -
builder roots, buf_4      0      -            -              -          -              -               -
builder roots, buf_8      0      -            -              -          -              -               -
builder roots, buf_16     16     1.65         103.0          6.13       0.24           0.25            0.49
builder levels, buf_2     0      -            -              -          -              -               -
builder levels, buf_4     0      -            -              -          -              -               -
builder levels, buf_8     0      -            -              -          -              -               -
builder levels, buf_16    788    67.31        85.4           186.55     11.78          9.79            21.57
builder leaves, buf_2     0      -            -              -          -              -               -
builder leaves, buf_4     0      -            -              -          -              -               -
builder leaves, buf_8     0      -            -              -          -              -               -
builder leaves, buf_16    2121   80.80        38.1           192.40     34.18          12.72           46.90
repeaters                 26     3.56         137.0          16.99      0.42           0.51            0.92
splits                    0      -            -              -          -              -               -
clock-pin buffers         187    0.91         4.9            1.72       1.35           0.13            1.48
branch delay chains       46     0.36         7.9            0.65       0.10           0.06            0.16
early-leaf delay buffers  1314   21.65        16.5           7.31       3.40           4.17            7.57
capture-flop buffers      96     0.98         10.2           4.03       0.11           0.08            0.19
other                     0      -            -              -          -              -               -
clock tree                4613   178.55       38.7           421.45     51.67          27.92           79.59
========================  =====  ===========  =============  =========  =============  ==============  ==========

The register and SRAM clock pins load the tree as follows. The switching
power is each leaf net's switching power times the pins' share of its
capacitance.

===============  =====  ====================  ==========================
Load             Pins   Pin capacitance (pF)  Switching on the tree (mW)
===============  =====  ====================  ==========================
flop clock pins  15740  50.02                 7.95
SRAM clock pins  14     0.05                  0.01
===============  =====  ====================  ==========================

Registers by unit and by bank
-----------------------------

Clock pin is the register's power with its data and output held still, from
our session. The loading share is the flop-weighted mean of its banks' shares
of their own clock's cycles. Holding every register still takes the design
from 164.46 mW to 158.90 mW, so only 5.56 mW of the registers' power follows
their data, and 65.19 mW of the flops' 70.36 mW is spent at the clock pin
whether they load or not.

==============  =====  =====  ==========  ==============  =============================
Unit            Flops  Banks  Total (mW)  Clock pin (mW)  Loading cycles, flop mean (%)
==============  =====  =====  ==========  ==============  =============================
u_sync          4345   208    24.49       24.15           1.7
u_channelizer   2166   201    12.98       10.48           19.5
u_demod         2793   223    6.99        5.92            6.4
u_scheduler     1075   218    6.31        6.29            0.7
u_decoder       1739   120    4.70        3.99            9.8
u_ring_writer   823    152    4.55        4.42            3.2
u_mac_out       389    43     2.15        2.14            0.1
u_soft_buffer   864    145    1.84        1.83            0.1
u_core_regs     236    16     1.47        1.47            0.0
u_context_port  146    9      0.78        0.77            1.1
u_cfg_bridge    82     11     0.50        0.50            0.1
u_axi_slave     146    24     0.45        0.45            0.1
u_coef_port     70     12     0.42        0.41            0.1
u_delay_line    49     2      0.36        0.23            39.9
u_contexts      65     2      0.35        0.34            1.0
u_sample_fifo   262    44     0.31        0.26            19.9
u_ring1         66     4      0.26        0.24            1.0
u_ring0         66     4      0.25        0.25            1.0
u_ring3         66     4      0.25        0.24            1.0
u_ring2         66     4      0.25        0.24            1.0
u_survivor0     65     2      0.18        0.14            6.7
u_survivor1     65     2      0.17        0.15            6.7
u_coef_store    17     2      0.16        0.08            72.7
u_estimates     65     2      0.15        0.14            2.1
u_rst_core      2      2      0.01        0.01            0.0
u_rst_cfg_core  2      2      0.01        0.01            0.0
u_rst_core_cfg  2      2      0.01        0.01            0.0
u_rst_cfg       2      2      0.01        0.01            0.0
u_cg_sync       1      1      0.01        0.01            0.0
u_cg_dec        1      1      0.00        0.00            0.0
u_rst_core_adc  2      2      0.00        0.00            0.0
u_rst_adc       2      2      0.00        0.00            0.0
all             15740  1468   70.36       65.19           6.2
==============  =====  =====  ==========  ==============  =============================

===================================  =====  ==========  ==============  ==================
Bank                                 Flops  Total (mW)  Clock pin (mW)  Loading cycles (%)
===================================  =====  ==========  ==============  ==================
u_decoder.u_acs.metrics              512    1.50        1.21            15.08
u_sync.detect_frequency              208    1.17        1.17            0.01
u_soft_buffer.read_data              432    0.92        0.92            0.11
u_decoder.u_overlap.values           320    0.90        0.68            13.85
u_decoder.u_traceback.buffer         205    0.56        0.50            9.54
u_sync.u_queue.entries[3]            69     0.37        0.37            0.36
u_sync.u_queue.entries[6]            69     0.37        0.37            0.36
u_sync.u_queue.entries[4]            69     0.37        0.37            0.36
u_sync.u_queue.entries[2]            69     0.37        0.37            0.36
u_sync.arrival_data                  69     0.37        0.34            11.77
u_sync.u_queue.entries[5]            69     0.37        0.37            0.36
u_sync.u_queue.entries[11]           69     0.37        0.37            0.36
u_sync.u_queue.entries[9]            69     0.37        0.37            0.36
u_sync.u_queue.entries[7]            69     0.37        0.36            0.36
u_sync.u_queue.entries[0]            69     0.37        0.37            0.36
u_sync.u_queue.entries[1]            69     0.37        0.37            0.36
u_sync.u_queue.entries[10]           69     0.37        0.36            0.36
u_sync.u_queue.entries[8]            69     0.37        0.36            0.36
u_delay_line.read_data               48     0.35        0.23            38.88
u_context_port.read_data             64     0.34        0.34            1.01
u_contexts.read_data                 64     0.34        0.34            1.01
u_context_port.sram_write_data       64     0.34        0.34            1.17
u_channelizer.u_filter.product_real  28     0.26        0.13            78.31
u_channelizer.u_filter.product_imag  28     0.26        0.13            78.29
u_core_regs.overruns                 32     0.20        0.20            0.00
u_core_regs.aborts                   32     0.20        0.20            0.00
u_core_regs.fifo_overflows           32     0.20        0.20            0.00
u_scheduler.purge_mask               32     0.20        0.20            0.00
u_scheduler.entry_dead               32     0.20        0.20            0.00
u_core_regs.sig_errors               32     0.20        0.20            0.00
u_core_regs.packets                  32     0.20        0.20            0.01
u_core_regs.read_data                32     0.20        0.20            0.02
u_cfg_bridge.response_read_data      32     0.20        0.20            0.02
u_sync.u_correlator.first_product    32     0.20        0.18            9.11
u_cfg_bridge.register_write_data     32     0.19        0.19            0.09
u_scheduler.entry_slot               32     0.19        0.19            0.14
u_decoder.u_acs.decision             64     0.19        0.14            13.52
u_scheduler.entry_valid              32     0.19        0.19            0.29
u_sync.u_correlator.product          32     0.19        0.16            18.30
u_ring_writer.port_data              32     0.18        0.15            9.73
===================================  =====  ==========  ==============  ==================

``u_sync.detect_frequency`` is one RTL register of 208 flops that is written
16 bits per channel (``detect_frequency[16*c +: 16]``), so it is one bank
here.

Fixes ranked by expected saving
-------------------------------

1. Fine-grain clock gating (c): 54.4 mW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate on a bank saves about its clock-pin power times the share of its own
clock's edges in which it does not load, less the gate's power. We take the
gate's power as the internal power of the busier regional gates
(``sg13g2_slgcp_1`` at the full ``clk_core`` rate, 4.35 uW). For example,
``u_sync.u_queue.entries[3]`` has 69 flops and 0.37 mW at the clock pin and
loads in 0.36% of cycles, so a gate saves 0.37 x 0.9964 - 0.004 = 0.36 mW.
Banks in demod and dec count only the edges that their regional gate
already passes. Reset synchronizers and gate enables are left out.

The 1,307 banks with a gain save 54.38 mW together, but most of it sits in
a few hundred banks. The 25 largest give 10.04 mW, the 100 largest
21.69 mW and the 400 largest 45.59 mW. The sync unit gains most
(22.86 mW). Its per-channel arrays (``entry_real``, ``entry_imag``,
``average_power``, ``average_real``, ``average_imag`` and ``run``, 16
entries each) give 11.5 mW, and the twelve queue entries 4.32 mW. Then come
the channelizer's FFT banks and transform buffers (4.9 mW), the MAC FIFO
entries (1.38 mW), the scheduler (5.31 mW, mostly its per-channel
``remaining`` and its table of 32 entries) and the soft buffer's
``read_data`` (0.91 mW). The soft buffer's ``write_bank`` has 144 entries
of three flops, and a gate on each gains only 0.29 mW in all, since three
clock pins (6.4 uW) hardly pay for a gate. The leaf nets would also toggle
less behind a closed gate, worth up to 7.29 mW more, which is not counted.

================================  =====  ==============  ===========  =============  ==========
Bank                              Flops  Clock pin (mW)  Loading (%)  Gated off (%)  Saved (mW)
================================  =====  ==============  ===========  =============  ==========
u_sync.detect_frequency           208    1.17            0.01         99.99          1.16
u_soft_buffer.read_data           432    0.92            0.11         99.72          0.91
u_decoder.u_acs.metrics           512    1.21            15.08        63.13          0.76
u_decoder.u_overlap.values        320    0.68            13.85        66.13          0.45
u_decoder.u_traceback.buffer      205    0.50            9.54         76.66          0.38
u_sync.u_queue.entries[3]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[2]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[6]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[4]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[11]        69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[9]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[5]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[0]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[1]         69     0.37            0.36         99.64          0.36
u_sync.u_queue.entries[10]        69     0.36            0.36         99.64          0.36
u_sync.u_queue.entries[7]         69     0.36            0.36         99.64          0.36
u_sync.u_queue.entries[8]         69     0.36            0.36         99.64          0.36
u_context_port.read_data          64     0.34            1.01         98.99          0.33
u_contexts.read_data              64     0.34            1.01         98.99          0.33
u_context_port.sram_write_data    64     0.34            1.17         98.83          0.33
u_sync.arrival_data               69     0.34            11.77        88.23          0.30
u_scheduler.purge_mask            32     0.20            0.00         100.00         0.20
u_scheduler.entry_dead            32     0.20            0.00         100.00         0.20
u_core_regs.overruns              32     0.20            0.00         100.00         0.20
u_core_regs.fifo_overflows        32     0.20            0.00         100.00         0.20
u_core_regs.aborts                32     0.20            0.00         100.00         0.20
u_core_regs.sig_errors            32     0.20            0.00         100.00         0.19
u_core_regs.packets               32     0.20            0.01         99.99          0.19
u_core_regs.read_data             32     0.20            0.02         99.98          0.19
u_cfg_bridge.response_read_data   32     0.20            0.02         99.98          0.19
u_cfg_bridge.register_write_data  32     0.19            0.09         99.91          0.19
u_scheduler.entry_slot            32     0.19            0.14         99.86          0.19
u_scheduler.entry_valid           32     0.19            0.29         99.71          0.18
u_scheduler.entry_ready           32     0.18            0.28         99.72          0.18
u_ring_writer.held_kept           32     0.18            0.29         99.71          0.18
u_scheduler.slot_kept             32     0.18            0.29         99.71          0.18
u_mac_out.fifo_data[4]            32     0.18            0.03         99.97          0.17
u_mac_out.fifo_data[5]            32     0.18            0.03         99.97          0.17
u_mac_out.fifo_data[1]            32     0.18            0.03         99.97          0.17
u_mac_out.fifo_data[2]            32     0.18            0.03         99.97          0.17
================================  =====  ==============  ===========  =============  ==========

=========================================  =====  =====  ==============  ==========
Register                                   Banks  Flops  Clock pin (mW)  Saved (mW)
=========================================  =====  =====  ==============  ==========
u_sync.u_queue.entries                     12     828    4.39            4.32
u_sync.entry_real                          16     400    2.41            2.34
u_sync.entry_imag                          16     400    2.31            2.24
u_sync.average_power                       16     384    2.23            2.16
u_sync.average_real                        16     400    2.17            2.09
u_sync.average_imag                        16     400    2.15            2.08
u_mac_out.fifo_data                        8      256    1.41            1.38
u_channelizer.u_transform.u_fft.bank_imag  16     288    1.36            1.25
u_channelizer.u_transform.u_fft.bank_real  16     288    1.36            1.25
u_channelizer.u_transform.buffer_real      16     272    1.29            1.21
u_channelizer.u_transform.buffer_imag      16     272    1.29            1.21
u_sync.detect_frequency                    1      208    1.17            1.16
u_demod.u_fft.bank_real                    32     576    1.17            1.00
u_demod.u_fft.bank_imag                    32     576    1.17            1.00
u_soft_buffer.read_data                    1      432    0.92            0.91
u_ring_writer.remaining                    16     160    0.96            0.89
u_scheduler.remaining                      16     144    0.86            0.79
u_decoder.u_acs.metrics                    1      512    1.21            0.76
u_scheduler.entry_tag                      32     128    0.77            0.63
u_scheduler.entry_channel                  32     128    0.76            0.62
u_sync.run                                 16     128    0.68            0.61
u_ring_writer.position                     16     128    0.65            0.58
u_decoder.u_overlap.values                 1      320    0.68            0.45
u_ring_writer.lag_stage_sample             3      96     0.45            0.40
u_decoder.u_traceback.buffer               1      205    0.50            0.38
u_sync.u_correlator.nibble_product         4      80     0.43            0.35
u_context_port.read_data                   1      64     0.34            0.33
u_contexts.read_data                       1      64     0.34            0.33
u_context_port.sram_write_data             1      64     0.34            0.33
u_sync.arrival_data                        1      69     0.34            0.30
u_soft_buffer.write_bank                   144    432    0.92            0.29
u_ring_writer.step                         16     64     0.33            0.26
u_scheduler.purge_mask                     1      32     0.20            0.20
u_scheduler.entry_dead                     1      32     0.20            0.20
u_core_regs.overruns                       1      32     0.20            0.20
u_core_regs.fifo_overflows                 1      32     0.20            0.20
u_core_regs.aborts                         1      32     0.20            0.20
u_core_regs.sig_errors                     1      32     0.20            0.19
u_core_regs.packets                        1      32     0.20            0.19
u_core_regs.read_data                      1      32     0.20            0.19
=========================================  =====  =====  ==============  ==========

==============  ===========  ==========  ===========================
Unit            Banks gated  Saved (mW)  Leaf nets, not counted (mW)
==============  ===========  ==========  ===========================
u_sync          207          22.86       2.82
u_channelizer   181          7.62        1.14
u_scheduler     218          5.31        0.70
u_demod         187          4.09        0.62
u_ring_writer   152          3.62        0.52
u_decoder       70           2.60        0.34
u_mac_out       43           1.96        0.26
u_core_regs     16           1.40        0.16
u_soft_buffer   145          1.20        0.23
u_context_port  9            0.73        0.10
u_cfg_bridge    11           0.45        0.05
u_axi_slave     8            0.36        0.04
u_coef_port     12           0.36        0.05
u_contexts      2            0.33        0.04
u_ring0         3            0.23        0.03
u_ring1         3            0.23        0.03
u_ring3         3            0.22        0.03
u_ring2         3            0.22        0.03
u_delay_line    1            0.13        0.02
u_estimates     1            0.12        0.02
u_survivor1     1            0.12        0.01
u_survivor0     1            0.11        0.01
u_sample_fifo   28           0.10        0.03
u_coef_store    2            0.01        0.00
all             1307         54.38       7.29
==============  ===========  ==========  ===========================

2. Clock buffers sized to their loads (a): 48.0 mW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder was offered all four sizes and used ``sg13g2_buf_16``
everywhere, though a leaf drives 38 fF on average. The median leaf,
``clkbuf_leaf_507_sync_clk_root32827``, drives eight flops, 25.4 fF of pins
and 13.8 fF of wire. As a ``sg13g2_buf_16`` its internal power is 20.85 uW;
as a ``sg13g2_buf_2`` it is 3.00 uW. Its switching power stays at
8.14 uW. The net ahead of it loses the larger input pin, so its driver's
switching power falls from 3.99 to 0.74 uW. At the slow corner the slew at
its loads is 0.038 ns as built, 0.050 ns with ``sg13g2_buf_8``, 0.084 ns
with ``sg13g2_buf_4`` and 0.137 ns with ``sg13g2_buf_2``. A median level
buffer (``clkbuf_5_1_0_chan_clk_root32826_regs``, 79.5 fF) gives 0.056,
0.086, 0.153 and 0.269 ns, so it takes ``sg13g2_buf_4``.

With every choice applied together, 3,122 buffers change size, and no
buffer's loads then exceeded 0.2 ns, so none had to go back up. The worst
clock-pin slew at the slow corner rises from 0.103 to 0.199 ns, and at the
typical corner from 62.3 to 124.9 ps, against sign-off's 150 ps. The worst
slew on the tree, 0.390 ns at ``clock_repeater_14``, is a long repeater net
that keeps its ``sg13g2_buf_16`` (0.377 ns after). The design total falls
from 164.46 to 116.50 mW. The slews here are read at the load pins, so they
include the wire, and are a little above the cell's own output slew.

Two of the resized cells should stay as they are. ``clock_delay_82633864``
and ``clock_delay_82733865`` are u_estimates' own delay buffers that the ECO
sized up to ``sg13g2_buf_8`` for the SRAM clock order
(``flow/sram_clock_order.tcl``). Their own share of the saving is small.

============================  =======  =============================================================  ===========  ==========  ==========  =====================
Role                          Resized  Sizes                                                          Before (mW)  After (mW)  Saved (mW)  Worst slew, slow (ns)
============================  =======  =============================================================  ===========  ==========  ==========  =====================
trunk and hub                 3        2 buf_16 to buf_4; 1 buf_16 to buf_2                           0.11         0.05        0.06        0.156
taps and regional gates       0        none                                                           0.21         0.21        0.01
builder roots                 14       6 buf_16 to buf_4; 5 buf_16 to buf_2; 3 buf_16 to buf_8        0.49         0.28        0.20        0.168
builder levels                774      341 buf_16 to buf_4; 274 buf_16 to buf_2; 159 buf_16 to buf_8  21.57        9.35        12.22       0.200
builder leaves                2121     2092 buf_16 to buf_2; 29 buf_16 to buf_4                       46.90        17.59       29.31       0.199
repeaters                     21       9 buf_16 to buf_8; 6 buf_16 to buf_4; 6 buf_16 to buf_2        0.92         0.60        0.33        0.174
clock-pin buffers             187      187 buf_8 to buf_2                                             1.48         0.49        1.00        0.142
branch delay chains           0        none                                                           0.16         0.14        0.01
early-leaf delay buffers      2        2 buf_8 to buf_2                                               7.57         4.16        3.41        0.109
capture-flop buffers          0        none                                                           0.19         0.19        0.00
register and SRAM clock pins           slower edge                                                    73.94        72.51       1.43
============================  =======  =============================================================  ===========  ==========  ==========  =====================

The busiest buffers, alone in each size at the slow corner:

========================================  ======  =========  =============  ======  ======  ======  ======
Buffer                                    Cell    Load (fF)  As built (ns)  buf_2   buf_4   buf_8   Choice
========================================  ======  =========  =============  ======  ======  ======  ======
clock_repeater_4                          buf_16  285.3      0.1922         1.0029  0.5217  0.2872  buf_16
clkbuf_0_chan_clk_root32826               buf_16  260.5      0.1557         0.8827  0.4575  0.2461  buf_16
clkbuf_0_clk_core_ungated32831            buf_16  256.7      0.1682         0.8741  0.4564  0.2519  buf_16
clkbuf_6_46__f_chan_clk_root32826_regs    buf_16  224.2      0.1261         0.7223  0.3751  0.2011  buf_16
clkbuf_3_4_0_clk_core_mac32830            buf_16  225.7      0.1827         0.7803  0.4179  0.2474  buf_16
clkbuf_6_29_0_clk_core_ungated32831_regs  buf_16  222.1      0.1838         0.7908  0.4243  0.2504  buf_16
clkbuf_6_42__f_chan_clk_root32826_regs    buf_16  218.3      0.1372         0.7055  0.37    0.2059  buf_16
clkbuf_2_0_0_clk_core_mac32830            buf_16  213.3      0.1681         0.7191  0.3861  0.2288  buf_16
clkbuf_6_58__f_chan_clk_root32826_regs    buf_16  209.6      0.1070         0.6629  0.3438  0.1804  buf_8
clkbuf_6_14__f_chan_clk_root32826_regs    buf_16  197.2      0.1280         0.6324  0.3341  0.188   buf_8
clkbuf_6_36__f_chan_clk_root32826_regs    buf_16  195.9      0.0987         0.6167  0.3198  0.1674  buf_8
clkbuf_6_2__f_chan_clk_root32826_regs     buf_16  194.0      0.1044         0.6146  0.319   0.1702  buf_8
========================================  ======  =========  =============  ======  ======  ======  ======

3. Delay buffers removed (b): 3.6 mW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain of delay buffers is told apart by what it ends at. A chain that
ends at a builder root (``clkbuf_0_*`` or ``clkbuf_regs_*``) balances a
branch, and any other raises early leaves. Removing a chain saves the
power of its buffers except the switching power of the last net, whose wire
and load the driver ahead would then carry. The early-leaf buffers cost
7.57 mW in 1,230 places and would save 3.46 mW. The branch chains, 46
buffers in eight chains, save 0.13 mW. This overlaps with (a). Once the
leaves are smaller, the early-leaf buffers drive smaller inputs and cost
4.16 mW.

========================  =======  ======  ================  ===========================  ==========
Role                      Buffers  Chains  Their power (mW)  Last net, still driven (mW)  Saved (mW)
========================  =======  ======  ================  ===========================  ==========
branch delay chains       46       8       0.16              0.03                         0.13
early-leaf delay buffers  1314     1230    7.57              4.10                         3.46
========================  =======  ======  ================  ===========================  ==========

4. Other findings (d)
~~~~~~~~~~~~~~~~~~~~~

* Data activity is not where the power goes. With every register held still
  the design loses only 5.56 mW, and the combinational part is 10.9 mW, so
  logic restructuring can save little.
* The chan and sync regional gates stay open through the whole workload,
  while the sync unit's 4,345 flops take 24.49 mW and load in 1.7% of their
  cycles. The regional gates give nothing in this run, and the gain there
  has to come from gates closer to the banks, as in (c).
* The 187 clock-pin buffers are ``sg13g2_buf_8`` driving one pin each
  (4.9 fF on average). As ``sg13g2_buf_2`` they keep the slew at 0.142 ns
  or less at the slow corner and save 1.00 mW, part of (a).
* (a) acts on the tree cells and (c) on the flops' clock pins, so the two
  come close to adding up (about 100 mW of 164.5), but they were not
  measured together. (b) overlaps with (a).

What was not checked
--------------------

* No fix was timed. Smaller buffers add insertion delay, and the branch and
  early-leaf delays were set for the present tree, so (a) and (b) belong in
  the clock-tree stage, with skew (0.599 ns against 0.6 ns in rel14), hold
  and the SRAM clock order measured again.
* The 0.2 ns limit at each resized buffer's loads is the clock-tree stage's
  slow-corner figure for clock pins, applied here to every clock net. It is
  not a sign-off limit.
* (b) and (c) are arithmetic on measured figures, not sessions with the
  change made. The gate's power in (c) leaves out its enable logic and
  placement.
* The activity comes from a run without cell delays, so glitch power is
  left out, as in sign-off.
* SRAM power stays sign-off's estimate. Only their clock pins appear here,
  as loads.

The script stops on a bad input. Run with a sign-off folder that lacks
``power/instances.tsv``, and with one whose line 5000 was cut to three
fields, it ended with exit status 1 and printed::

   power_breakdown: FAIL no file .../missing/power/instances.tsv
   power_breakdown: FAIL .../broken/power/instances.tsv:5000: unparsed line: _215321_	sg13g2_a21oi_1	0.0
