=====================================
Caloocan-RX interface specification
=====================================

This is what is seen at the ports and registers of ``caloocan_rx``. Where two
requests can meet on one address or resource, the outcome is given, or the
order is stated to be free.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - clk_core
     - in
     - 1
     -
     - south (middle)
     - 144 MHz main clock
   * - clk_cfg
     - in
     - 1
     -
     - east
     - 72 MHz, edge-aligned with clk_core at the pins
   * - clk_adc
     - in
     - 1
     -
     - west
     - 16 MHz sample clock, asynchronous
   * - rst_core_n, rst_cfg_n, rst_adc_n
     - in
     - 1 each
     - asynchronous
     - south, east, west
     - active-low resets, at least 250 ns
   * - adc_data
     - in
     - 24
     - clk_adc
     - west
     - I in bits 11:0, Q in bits 23:12, two's complement
   * - adc_valid
     - in
     - 1
     - clk_adc
     - west
     - a sample in this cycle
   * - mac_data
     - out
     - 32
     - clk_core
     - east
     - up to four PSDU bytes, first byte in bits 7:0
   * - mac_valid
     - out
     - 1
     - clk_core
     - east
     - word valid
   * - mac_ready
     - in
     - 1
     - clk_core
     - east
     - the MAC takes the word
   * - mac_channel
     - out
     - 4
     - clk_core
     - east
     - channel of the word
   * - mac_last
     - out
     - 1
     - clk_core
     - east
     - last word of a packet
   * - mac_status
     - out
     - 4
     - clk_core
     - east
     - see below
   * - mac_tx_active
     - in
     - 1
     - clk_core
     - east
     - the access point is transmitting
   * - cfg_*
     - 
     - 
     - clk_cfg
     - east
     - AXI4-Lite slave, 12-bit addresses, 32-bit data
   * - scan_enable, test_mode
     - in
     - 1 each
     - static in ``func``
     - south
     - scan shift and test control; 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8 each
     - shift clocks
     - south
     - chains 0 to 5 on clk_core, 6 on clk_cfg, 7 on clk_adc

Sample input
============

A sample is taken on each rising ``clk_adc`` edge with ``adc_valid`` high, and
each valid sample is taken as the next one. Samples must arrive at 16 Msps. At
a 16 MHz ``clk_adc``, ``adc_valid`` is high in every cycle. A faster
``clk_adc`` may leave out at most one cycle in each 16 samples.
Samples are ignored while ``rst_adc_n`` or ``rst_core_n`` is asserted, and from
``mac_tx_active`` rising until it falls. Samples that arrive while the
channelizer is stopped are dropped at the sample FIFO and counted in
``FIFO_OVERFLOWS``.

MAC stream
==========

A word is transferred on a rising ``clk_core`` edge with ``mac_valid`` and
``mac_ready`` both high. ``mac_valid`` does not depend on ``mac_ready``, and a
word stays unchanged until it is taken. Words of different channels may
interleave, one packet per channel at a time. Within a channel, bytes come in
PSDU order.

.. list-table:: mac_status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0b00nn
     - data. On a word with ``mac_last`` high, ``nn + 1`` bytes are valid; on
       other words ``nn`` is 3
   * - 0b0100
     - aborted: a transmission began while the packet was on the air. The word
       carries no bytes and has ``mac_last`` high
   * - 0b0101
     - overrun: a symbol of the packet was overwritten before it was read,
       because the MAC stream was stalled. No bytes, ``mac_last`` high
   * - 0b0110
     - aborted by ``rst_adc_n``. No bytes, ``mac_last`` high

An abort, overrun or reset word is sent only for a packet of which at least one
word has been sent, so every packet that has started ends with ``mac_last``,
unless ``rst_core_n`` is asserted first. The MAC output then drops its open
packets.
A packet whose SIG is in error is never started.

A stall of ``mac_ready`` loses nothing as long as no ring slot is overwritten
before it is read. Symbol ``n+2`` of a channel starts to overwrite symbol
``n``'s slot 49 us after symbol ``n`` is complete. With all sixteen channels
busy at 64-QAM rate 5/6, symbol ``n`` may wait behind 15 others, 15 slots of
276 cycles (28.7 us, the workload run's slot), so the longest stall that loses
nothing is about 20 us. With one station active it is about 45 us. Longer
stalls end the affected packets with overrun status. They are never
delivered with wrong bytes.

``mac_tx_active`` may change on any cycle. A packet whose last sample arrived
at least 1 us before it rises is finished and delivered during the
transmission, within the usual 60 us. A packet whose last symbol window is
complete at the end of the flush is finished too, so complete, correct
packets that end up to about 4 us after the rise are delivered. A packet that
ends more than 5 us after the rise is aborted, and one that ends between 1 us
before and 5 us after the rise may be either.
Detection restarts on every channel when it falls.

AXI4-Lite
=========

The slave handles one access at a time. A write needs its address and data,
which may arrive in either order or together. Reads and writes that are
presented in the same cycle are served read first. Every access is answered
OKAY, except an address with no register (DECERR, ``0b11``, reads return 0)
and an access cut by ``rst_core_n`` (SLVERR, ``0b10``). ``cfg_wstrb`` is
ignored, every write is a whole register. Bits 1:0 of ``cfg_awaddr`` and
``cfg_araddr`` are not decoded either, so an access to 0x005 reaches CONTROL.
Register fields not listed read 0.

The slave sees ``rst_core_n`` through two flops on ``clk_cfg``, so
``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` fall at the third
``clk_cfg`` edge after ``rst_core_n`` is asserted (the fourth if it falls close
to an edge) and stay low until the third edge after it is released. The slave
answers SLVERR to every access that it has not answered by the second
``clk_cfg`` edge after ``rst_core_n`` falls (the third if the fall is close to
an edge), and to every access accepted after the fall. An earlier answer is
the register block's own, and the reset then clears what a write set. An
access accepted in part, such as a write whose address or data alone was
accepted, counts as accepted. Registers never wait on a gated region, since
the register block and the coefficient port are on the ungated branch.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xCA1A_0100
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] rx_enable: detection runs; [4] bank_select: the coefficient bank
       wanted for filtering
   * - 0x008
     - STATUS
     - RO
     - 0x0003_0000
     - [0] swap_pending; [4] active_bank; [8] tx_active as seen; [16]
       channelizer, [17] sync, [18] demodulator and [19] decoder clock
       enabled
   * - 0x00C
     - DETECT
     - RW
     - 0x0100_000C
     - [4:0] DETECT_THRESHOLD (sixteenths); [31:16] DETECT_FLOOR, at least
       1: at 0 the truncated sums of silence pass the test (0 >= 0), and noise
       is detected as packets on every channel
   * - 0x010
     - CHANNEL_ENABLE
     - RW
     - 0x0000_FFFF
     - one bit a channel; a channel with 0 stays in search
   * - 0x020
     - SLOT_MAX
     - RO, write clears
     - 0
     - longest slot in cycles since the last clear
   * - 0x024
     - PACKETS
     - RO, write clears
     - 0
     - packets ended with mac_last and good status
   * - 0x028
     - SIG_ERRORS
     - RO, write clears
     - 0
     - SIG fields rejected
   * - 0x02C
     - ABORTS
     - RO, write clears
     - 0
     - packets that had been detected when a transmission or rst_adc_n ended
       them, whether or not their bytes had started. A packet cut during its
       short training field is unknown to the block and is not counted
   * - 0x030
     - OVERRUNS
     - RO, write clears
     - 0
     - packets ended by an overrun, whether or not their bytes had started
   * - 0x034
     - FIFO_OVERFLOWS
     - RO, write clears
     - 0
     - samples dropped at a full sample FIFO. The FIFO fills, and drops
       samples, whenever the channelizer is stopped (during a transmission).
       A transmission of ``n`` samples adds ``n - 56`` to ``n - 38``, since
       the samples of the two-frame flush and the eight that fill the FIFO
       are not counted
   * - 0x400 to 0x5FC
     - COEFFICIENT[0:127]
     - RW
     - unknown
     - [15:0] tap ``i`` of the idle bank (the one not in use), at
       ``0x400 + 4 i``

After power-up the coefficient store holds unknown values while ``rx_enable``
is 1, so detection runs on an unknown filter. Software brings the block up in
this order: it clears ``rx_enable``, loads the idle bank, swaps the banks,
loads the other bank, and then sets ``rx_enable``.

Ordering outcomes
=================

Context SRAM
   The decoder, the demodulator and no other unit use the context SRAM, each
   on its own words of the channel. The context port grants the decoder first
   in a cycle where both ask. A unit never reads a word that the other writes,
   so the grant order changes no result.

Ring ports A and B
   Port A belongs to the ring writer, which writes a channel's sample and reads
   the lagged sample in the next cycle, so the two never meet. Port B belongs
   to the demodulator, which only reads kept slots. The writer never writes a
   kept slot; where it would (an overrun), the packet ends with overrun status
   before the slot is read again, so a read of a word being written is never
   used.

Coefficient bank swap against AXI writes
   Writing CONTROL with a new ``bank_select`` sets ``swap_pending``. The swap
   takes effect between two frames, and ``swap_pending`` then clears. A
   coefficient write or read that arrives while ``swap_pending`` is set is
   accepted, and its response waits until the swap is done. It then goes to
   the new idle bank. Ready is not withheld, since that would put a
   combinational path from the AXI inputs to the ready outputs. A
   coefficient access never reaches the bank in use. While the channelizer is
   stopped (during a transmission) a swap waits until it runs again, and
   coefficient accesses wait with it only if a swap is pending. Writing the
   active bank back into ``bank_select`` while the swap is pending withdraws
   it.

AXI access while a region is gated or in reset
   Served at once, since no register or the coefficient store is behind a
   gate. During ``rst_core_n`` the slave accepts nothing once its ready
   outputs have fallen (see AXI4-Lite for when). During ``rst_adc_n``
   or ``rst_cfg_n`` alone (the latter after it ends) accesses are served.

Same-cycle read and write
   The slave serves the read first. Software must not rely on the order of a
   read and a write to the same register presented in the same cycle beyond
   that.
