=============================
Caloocan-RX specification
=============================

Caloocan-RX is the receive bank of a HaLow access point. It takes one 16 MHz
channel as 16 Msps complex samples, splits it into sixteen 1 MHz IEEE 802.11ah
(S1G) primaries and decodes every station's packets into bytes for the MAC.
It is one flat block, ``caloocan_rx``, in IHP SG13G2 at 144 MHz, with ten SRAMs.
The ports, registers and the outcome of every request are given in the
interface specification (``doc/interface.rst``). This document describes how the
block works, the sizes and margins behind it, and its floorplan and clocking.

.. contents::
   :local:
   :depth: 1

Data flow
=========

Samples arrive on ``clk_adc`` and cross into ``clk_core`` through an 8-entry
sample FIFO with Gray pointers. The channelizer runs a 128-tap polyphase filter
(16 branches of 8 taps) and a 16-point FFT once per 16 input samples, which we
call a frame (1 us, 144 ``clk_core`` cycles). Each frame gives one 1 MHz sample
for each of the sixteen channels. The ring writer stores channel ``c``'s sample
in sample ring ``c/4`` (port A). While a channel searches, its 64 ring words are
the sync unit's history. The sync unit reads the lagged sample from port A in
the cycle after each write, keeps a leaky autocorrelation per channel and, on a
short training field, reports coarse frequency and symbol timing.

Once timing is known the ring writer drops each guard interval and fills two
32-word symbol slots in turn. A completed symbol enters the scheduler's ready
queue. The scheduler owns the time-shared pair: the demodulator works on symbol
``k+1`` while the decoder works on symbol ``k``, and one such step of the pair
is a slot. The demodulator reads the symbol from port B, derotates it, runs a
32-point FFT, equalizes, tracks phase on the two pilots, demaps to soft bits and
deinterleaves them into the soft buffer. The decoder depunctures, restores the
channel's path metrics, runs the add-compare-select (ACS) array over the kept
overlap and the new trellis steps, traces back, descrambles and packs bytes
into 32-bit words for the MAC stream.

Channel contexts (path metrics, overlap soft bits, demodulator and output
state) live in the context SRAM and are swapped at every slot, so one pair
serves all sixteen channels.

Frame format
============

The receiver handles the S1G 1 MHz single-stream PPDU of IEEE Std 802.11-2020,
Clause 23 (S1G PHY specification), with BCC coding, long guard interval and
no traveling pilots. The figures below are the ones that the model and the RTL
use. They are typed in from the standard's Clause 23 and Clause 17 (OFDM PHY
specification) and are listed here so that the model and the RTL share one copy.

.. list-table:: OFDM parameters (1 MHz)
   :header-rows: 1

   * - Item
     - Value
   * - FFT size, sample rate
     - 32, 1 Msps (subcarrier spacing 31.25 kHz)
   * - Used subcarriers
     - -13 to -1 and 1 to 13 (26)
   * - Pilot subcarriers
     - -7 and 7
   * - Data subcarriers
     - the other 24, taken in increasing index order
   * - Symbol
     - 40 us: guard interval of 8 samples, then 32 samples

The preamble and the fields are laid out as follows, with ``t0`` the first
sample after the short training field.

.. list-table:: PPDU layout, in samples from the start of the packet
   :header-rows: 1

   * - Field
     - Start
     - Length
     - Content
   * - STF
     - t0 - 160
     - 160
     - period of 8 samples (tones at multiples of 4)
   * - LTF1, first part
     - t0
     - 80
     - double guard interval of 16, then two long training symbols
   * - LTF1, second part
     - t0 + 80
     - 80
     - two symbols of 8 + 32, each a long training symbol (LTF-A, LTF-B)
   * - SIG
     - t0 + 160
     - 240
     - six symbols, MCS10 (BPSK, rate 1/2, two-fold repetition)
   * - Data
     - t0 + 400
     - 40 per symbol
     - SERVICE, PSDU, tail and pad, scrambled and BCC coded

The long training sequence on subcarriers -16 to 15 is::

   0 0 0 1 -1 1 -1 -1 1 -1 1 1 -1 1 1 1 0 -1 -1 -1 1 -1 -1 -1 1 -1 1 1 1 -1 0 0

The long training sequence is typed in from the standard's table. The model
also fixes a few bits that the receiver does not check: the reserved and
smoothing bits of SIG are sent as 1, and the STF tones carry the signs of the
model's table. The receiver needs only the STF's 8-sample period. These
figures, and the CRC's bit order (c7 sent first), have not been compared with
the standard's test vectors.

The receiver uses only the second part of LTF1. Its two symbols sit on the
same 40-sample grid as SIG and data, so every symbol of the packet is handled
alike. The first part is left for the sync unit's timing to settle.

SIG field
---------

SIG carries 36 bits, sent first-bit-first in this order: NSTS (2), short GI (1),
coding (2), STBC (1), reserved (1), MCS (4), aggregation (1), length (9),
response indication (2), smoothing (1), traveling pilots (1), NDP indication
(1), CRC (4) and tail (6). Multi-bit fields are sent least significant bit
first. The CRC is the four most significant bits of the eight-bit HT-SIG CRC
(polynomial x^8 + x^2 + x + 1, initial state all ones, output inverted) computed
over the first 26 bits.

Each SIG symbol carries 6 bits. The encoder (rate 1/2, below) gives 12 coded
bits ``c``. They are sent twice, the second copy XORed with the pattern
``1 0 0 0 0 1 0 1 0 1 1 1``, and the 24 bits are interleaved as BPSK.

The receiver accepts a packet only if the CRC is correct, NSTS, short GI,
coding, STBC, aggregation and traveling pilots are all 0, MCS is 0 to 7 and
length is 1 to 511. Any other SIG returns the channel to search and is counted
in ``SIG_ERRORS``. No byte of such a packet is sent.

Data field
----------

.. list-table:: Rates (24 data subcarriers)
   :header-rows: 1

   * - MCS
     - Modulation
     - Rate
     - Coded bits per subcarrier
     - Data bits per symbol (N)
   * - 0
     - BPSK
     - 1/2
     - 1
     - 12
   * - 1
     - QPSK
     - 1/2
     - 2
     - 24
   * - 2
     - QPSK
     - 3/4
     - 2
     - 36
   * - 3
     - 16-QAM
     - 1/2
     - 4
     - 48
   * - 4
     - 16-QAM
     - 3/4
     - 4
     - 72
   * - 5
     - 64-QAM
     - 2/3
     - 6
     - 96
   * - 6
     - 64-QAM
     - 3/4
     - 6
     - 108
   * - 7
     - 64-QAM
     - 5/6
     - 6
     - 120

The data field holds 16 SERVICE bits (all zero), ``8 x length`` PSDU bits
(each byte least significant bit first), pad bits and 6 tail bits, so that
the field fills ``N_SYM x N`` bits and the encoder ends in state 0 at the end
of the last symbol, with ``N_SYM = ceil((16 + 8 x length + 6) / N)``. It is scrambled
by the generator x^7 + x^4 + 1 from a non-zero seed, and the tail bits are set
to zero after scrambling. The receiver recovers the scrambler state from the
first 7 received SERVICE bits, which equal the scrambler's output.

The convolutional encoder has K = 7 and generators 133 (output A) and 171
(output B), octal, starting and ending in state 0. Puncturing follows Clause 17:

.. list-table:: Puncturing, in steps of one input bit
   :header-rows: 1

   * - Rate
     - Period (steps)
     - Sent, in order
   * - 1/2
     - 1
     - A0 B0
   * - 2/3
     - 2
     - A0 B0 A1
   * - 3/4
     - 3
     - A0 B0 A1 B2
   * - 5/6
     - 5
     - A0 B0 A1 B2 A3 B4

Every N in the rate table is a multiple of its puncturing period, so each
symbol starts at the start of a period.

The interleaver is that of Clause 17 with 8 columns and ``3 x NBPSCS`` rows
(``s = max(NBPSCS / 2, 1)``): coded bit ``k`` of a symbol goes to position
``j``, where ``i = Nrow (k mod 8) + floor(k / 8)`` and
``j = s floor(i / s) + (i + NCBPS - floor(8 i / NCBPS)) mod s``. Position ``j``
is bit ``j mod NBPSCS`` of data subcarrier ``floor(j / NBPSCS)``.

Constellations are the Gray mappings of Clause 17. On each axis, bit ``b0`` is
1 for a positive value. For 16-QAM ``b1`` is 1 on the inner level. For 64-QAM
``b1`` is 1 on the two inner levels and ``b2`` on levels 3 and 5. 16-QAM and
64-QAM carry the first half of a subcarrier's bits on I and the rest on Q.

Pilots at -7 and 7 in symbol ``n`` (``n = 0`` for the first SIG symbol) carry
``p(n) x (1, -1)`` for even ``n`` and ``p(n) x (-1, 1)`` for odd ``n``, where
``p(n)`` is +1 where the Clause 17 scrambler sequence from the all-ones state
gives 0, and -1 where it gives 1 (period 127).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Relation
     - Logic
   * - clk_core
     - 144 MHz
     - 6.944 ns
     - main
     - four gated regions, scheduler, context port, MAC output, register block
   * - clk_cfg
     - 72 MHz
     - 13.888 ns
     - synchronous to clk_core, edge-aligned at the pins
     - AXI4-Lite slave
   * - clk_adc
     - 16 MHz
     - 62.5 ns
     - asynchronous
     - sample capture and FIFO write side

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous. The
registers that the receive path uses live in the ``clk_core`` domain. An AXI
access reaches them as a request that toggles a ``clk_cfg`` flop and is seen by
``clk_core`` one cycle later. The toggle, address and data flops on the
``clk_cfg`` side have no asynchronous reset, so no ``clk_cfg`` flop with an
asynchronous reset drives ``clk_core`` logic. The same holds for the response
flops on the ``clk_core`` side. The logic in front of these flops is reset on
clock edges (see Resets), so each access crosses whole or not at all. Only the
sample FIFO's Gray
pointers and single-bit levels cross ``clk_adc``, each through a two-flop
synchronizer behind a wrapper.

Bank clock gates
----------------

The four regional gates stop a whole region, but in the workload run the
channelizer and sync regions are clocked in every cycle, and the demodulator
and decoder regions in 40.9% of them. Most of the register power is spent on
the clock pins of flops that keep their value: in the workload power breakdown
of release run rel14, 65.2 mW of the registers' 70.4 mW is clock-pin power,
and the sync unit, whose banks load on 1.7% of the cycles, spends 24.2 mW of
it. A second level of ten bank gates therefore sits inside the regions. Each
one stops the clock of a register bank in every cycle in which none of its
flops loads. Together they cover 6,684 of the block's 15,753 flops.

A bank gate is the module ``bank_clock_gate``, a wrapper around one
``sg13g2_slgcp_1`` (instance ``u_cell``). Unlike ``region_clock_gate`` it has
no enable flop. The enable is computed within the cycle from registered state,
and the cell's latch holds it while the clock is high. Every gated register
keeps its own load condition in its ``always_ff``, and the enable is 1
whenever any of those conditions is. The gate therefore removes only edges at
which no flop of the bank would take a new value, and the gated design equals
the ungated RTL at every register in every cycle.

.. list-table:: Ports of bank_clock_gate
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - clk
     - input
     - the region's clock
   * - enable
     - input
     - 1 in a cycle in which any flop of the bank loads, to ``GATE``
   * - test_mode
     - input
     - the ``test_mode`` pin, to ``SCE``
   * - gated_clk
     - output
     - the bank's clock, from ``GCLK``

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 16 26 7 14 27 10

   * - Unit
     - Registers
     - Flops
     - Gate
     - Enable
     - Load share
   * - u_sync
     - ``average_real``, ``average_imag``, ``average_power``, ``run``
     - 1,312
     - ``u_cg_state``
     - any bit of ``write_select``
     - 4.28%
   * - u_sync
     - ``entry_real``, ``entry_imag``
     - 800
     - ``u_cg_entries``
     - any bit of ``entry_select``
     - 0.01%
   * - u_sync
     - ``detect_frequency``
     - 208
     - ``u_cg_frequency``
     - ``cordic_done``
     - 0.01%
   * - u_sync.u_queue
     - ``entries``
     - 828
     - ``u_cg_entries``
     - ``push``
     - 4.29%
   * - u_ring_writer
     - ``grid_mode``, ``slot``, ``position``, ``step``, ``remaining``,
       ``count_known``
     - 400
     - ``u_cg_channels``
     - ``held_restart``, or any bit of ``sample_select``, ``stop_select``,
       ``count_select`` or ``detect_select``
     - 11.10%
   * - u_channelizer.u_transform
     - ``buffer_real``, ``buffer_imag``
     - 544
     - ``u_cg_branches``
     - ``branch_valid``
     - 11.09%
   * - u_channelizer.u_transform.u_fft
     - ``bank_real``, ``bank_imag``
     - 576
     - ``u_cg_memory``
     - ``write_enable`` of either bank
     - 33.26%
   * - u_soft_buffer
     - ``write_bank``
     - 432
     - ``u_cg_write``
     - any bit of ``write``
     - 12.88%
   * - u_soft_buffer
     - ``read_data``
     - 432
     - ``u_cg_read``
     - ``swap``
     - 0.38%
   * - u_demod.u_fft
     - ``bank_real``, ``bank_imag``
     - 1,152
     - ``u_cg_memory``
     - as for the channelizer's FFT
     - 40.69%

Flops are counted after a generic synthesis of the gated RTL (commit
a9f2407) with Yosys, before mapping. It gives 15,753 flops in all, with the
same names as the RTL of release run rel14 (1d98701). The load share is the
share of the gate's own clock cycles in which the enable is 1, counted by the
bank gate check (see Checking the enables) in the testbench's workload run on
the same RTL. That run has 164,078 ``clk_core`` cycles, of which the
demodulator region was clocked in 67,082 (40.9%). With every channel in
search, each channel is decided once in 144 cycles, and the sync state and the
queue would load in one cycle in nine (11.1%).

The synthesis of the same RTL (``make synth``) maps 227,038 cells against
rel14's 226,519. It holds 15 ``sg13g2_slgcp_1``, the four regional gates and
the eleven bank gates of that commit, and its 15,740 flops have the names of
rel14's netlist. With the MAC FIFO's gate taken out (see Placement in the
tree), ``make synth`` on commit 73a6e37 maps 227,781 cells. They hold 14
``sg13g2_slgcp_1``, the four regional gates and the ten bank gates, and the
same 15,740 flops, and the MAC FIFO's flops keep their names
(``u_mac_out.fifo_data[0][0]_reg``, for example).

The scheduler is not gated. The requirements speak of the ungated scheduler
and of enables that come from scheduler flops, so its ready queue and channel
table (576 flops) stay on the plain tree.

Each gate covers whole arrays, never a part of one. Yosys maps an unpacked
array to flops only when all of its writes share one clock, and sign-off reads
the RTL in the same way for its mutant proofs. A gate for each sync channel,
queue entry or group of FFT words would put one array under several clocks,
and splitting the arrays instead would rename their flops, which sign-off
pairs with the RTL by name. Where a unit's arrays load under different
conditions they get gates of their own, as the sync unit's state, kept C and
frequency do. The finer split of the plan would have saved about 1.8 mW more
by the formula under Power, most of it in the two FFT memories.

Every gated register has an asynchronous reset or none. A synchronous reset
or clear would be missed in the cycles in which the gate is closed, so a bank
register that needs one must have that term in its enable. Every bank was
checked against this rule. The ring writer's channel state and
``detect_frequency`` clear asynchronously, and ``held_restart``, the
synchronous restart of the ring writer's channels, is a term of their
enable. The other banks have no reset. The sync queue's flush clears only its
pointers, which are not gated.

Placement in the tree
~~~~~~~~~~~~~~~~~~~~~

A bank gate sits in the clock tree of its unit's region, behind the region's
gate. The sync unit's gates are behind ``u_cg_sync``, the ring writer's and
the channelizer's behind ``u_cg_chan``, and the soft buffer's and the
demodulator's behind ``u_cg_demod``. No bank gate is on the ungated branch,
which the requirements describe as ungated. Each gate is placed near the clock hub, 50 um from it towards its bank, is
clocked from its regional gate's output ahead of the region's tap, and drives
a tap of two inverters beside it, because the cell is weak. The clock tree is
built on every bank gate's tap, and a bank's flops are balanced with the rest
of their region (the physical design document, Clock structure). ``test_mode`` reaches every ``SCE`` pin.

The MAC FIFO (320 flops) had a gate of its own on the ungated branch at first,
and it is now clocked from ``clk_core`` again. Its enable (``push``, from the
decoder's word valid and the scheduler's abort) crossed the die to a gate
whose clock at the hub ran about 1.9 ns ahead of the FIFO's flops. In trial p2
(commit 78b77d7) that gate's ``GATE`` pin was the worst setup endpoint when
the repair after the clock tree began (-1.298 ns at the slow corner), and the
repair left it at +0.004 ns, the least slack of all the gates. The ring
writer's gate came next with +0.191 ns and the sync unit's with +0.275 ns.
The MAC FIFO's gate would also have saved the least (1.78 mW).

A bank's flops arrive through their gate, which takes about 0.10 ns more than
a buffer stage. rel14 had 0.167 ns of insertion margin and 0.001 ns of skew
margin, so the tree must balance through the bank gates from its first build.
Keeping to ten gates limits the branches that it has to balance. The trial
clock tree with the gates in and the sign-off run will show insertion and
skew, which are read over every ``clk_core`` sink and against the ``clk_cfg``
sinks. The trunk report will list each bank gate's clock arrival and its lead
over its flops.

Power
~~~~~

The kit's typical Liberty gives 5.58 uW for an ``sg13g2_sdfrbpq_1`` whose clock
pin toggles at 144 MHz while D and Q are steady (OpenSTA). This is nearly all
of rel14's sequential power. The 5,723 flops of the demodulator and decoder
regions are clocked on 40.9% of the workload's cycles and the other 10,030 on
every cycle, and 5.58 uW x (10,030 + 0.409 x 5,723) = 69.0 mW, against the
70.4 mW that sign-off reported. The model clocks the 403 ``clk_cfg`` and
``clk_adc`` flops at 144 MHz too, where they run at 72 and 16 MHz. Counted per
clock it gives 67.0 to 67.9 mW. No bank gate is on those clocks, so the
saving is not affected.

A gate costs 4.5 uW while its clock runs: 3.4 uW inside the cell with the
latch closed, 0.6 uW for its clock pin on the tree and an estimated 0.5 uW for
the enable logic. In a cycle in which it is open it costs 26.5 uW more, 5.5 uW
inside the cell and 21 uW for the ``sg13g2_buf_8`` behind it driving 50 fF. That
buffer takes the place of a tree buffer that the bank had anyway, so the cost
is overstated. With ``c`` the share of cycles in which the region is clocked
and ``s`` the load share, a bank saves::

   flops x 5.58 uW x c x (1 - s)  -  gates x c x (4.5 uW + 26.5 uW x s)

.. list-table:: Expected saving in the workload run, typical corner
   :header-rows: 1

   * - Bank
     - Flops
     - c
     - s
     - Clock pins now (mW)
     - Saved (mW)
     - Gate (mW)
     - Net (mW)
   * - sync state
     - 1,312
     - 1
     - 4.28%
     - 7.32
     - 7.01
     - 0.006
     - 7.00
   * - sync kept C
     - 800
     - 1
     - 0.01%
     - 4.46
     - 4.46
     - 0.005
     - 4.46
   * - sync frequency
     - 208
     - 1
     - 0.01%
     - 1.16
     - 1.16
     - 0.005
     - 1.16
   * - sync queue entries
     - 828
     - 1
     - 4.29%
     - 4.62
     - 4.42
     - 0.006
     - 4.42
   * - ring writer channel state
     - 400
     - 1
     - 11.10%
     - 2.23
     - 1.98
     - 0.007
     - 1.98
   * - channelizer branch buffer
     - 544
     - 1
     - 11.09%
     - 3.04
     - 2.70
     - 0.007
     - 2.69
   * - channelizer FFT
     - 576
     - 1
     - 33.26%
     - 3.21
     - 2.15
     - 0.013
     - 2.13
   * - soft buffer write bank
     - 432
     - 0.409
     - 12.88%
     - 0.99
     - 0.86
     - 0.003
     - 0.86
   * - soft buffer read bank
     - 432
     - 0.409
     - 0.38%
     - 0.99
     - 0.98
     - 0.002
     - 0.98
   * - demodulator FFT
     - 1,152
     - 0.409
     - 40.69%
     - 2.63
     - 1.56
     - 0.006
     - 1.55
   * - total (10 gates)
     - 6,684
     -
     -
     - 30.65
     - 27.28
     - 0.060
     - 27.22

For example, the sync state saves 1,312 x 5.58 uW x (1 - 0.0428) = 7.01 mW,
and its gate costs 4.5 + 26.5 x 0.0428 = 5.6 uW. In all, the bank gates should
take about 27 mW off the 164.5 mW of rel14's workload at the typical corner,
and the sequential power from 70.4 to about 43 mW. The tree buffers behind a
closed gate stop as well, which is not counted. These figures are estimates
from the Liberty and the RTL's load shares. No power run has been made on a
gated netlist, and the power check of the first gated sign-off run is the
measure of the saving.

The decoder's path metrics (512 flops) and overlap values (320) are left on
the plain tree. They load on 37% and 34% of the decoder's cycles and would
save about 1.2 mW together, and the metrics close the add-compare-select
recursion in one cycle, where we want no change to the tree. The MAC output's
port flops stay on their early tap for the output budget. The sync unit's
arrival register loads in every cycle in the RTL, so a gate there would change
its value in idle cycles.

Checking the enables
~~~~~~~~~~~~~~~~~~~~

The testbench sees the ports only, and a bank that misses a rare load may
never show it there. The bank gate check (``make bank-gates``) compiles the
RTL with the testbench in Verilator, with every bank gate replaced by a model
that passes every edge, and binds a watch to each gated register. The watch
samples the register and the gate's enable at each falling edge of the gate's
clock, and fails when the register changed across a rising edge at which the
enable was 0. Reset cycles are compared as well. Only a register with an
asynchronous reset may change while its reset is asserted. The check runs all
twelve bench runs, and a missing tool, a failed build or a run that does not
end with ``BENCH PASS`` fails it. Its fault trial (``make bank-gates-fault``)
leaves ``detect_select`` out of the ring writer's enable and must fail in the
workload run.

On the RTL of a9f2407 the check passed in 37 s with its build, at three jobs.
Its 30 watches on the eleven banks sampled 72,814,306 clock edges in the
twelve runs, 64,427,257 of them with the enable at 0, and no register
changed at any of those. The fault trial took 25 s and failed in the workload
run, where ``grid_mode``, ``position`` and ``step`` of the ring writer
changed 15 times each behind the closed gate. Without the MAC FIFO's gate
(commit 73a6e37) the check passed in 32 s at three jobs. Its 26 watches on
the ten banks sampled 61,251,866 clock edges, 52,870,573 of them with the
enable at 0, and the fault trial failed in the workload run in the same way.
Both are therefore in CI as well as in ``make signoff``.

A mutant that forces an enable to 1, or adds a term to it, only lets more
edges through. Every register still loads on its own condition, so such a
mutant changes no register and no output, and it is equivalent. A mutant that
drops a term can change a register but may not reach a port, so the bank gate
check catches it and the bench may not.

Worked cases
~~~~~~~~~~~~

Enable timing at the slow corner
   The cell latches the enable at the rising edge of its own clock pin, which
   leads the bank's flops by the gate and the stages below it. At the slow
   corner the gate driving one ``sg13g2_buf_8`` takes 0.26 ns and an
   ``sg13g2_buf_8`` stage 0.16 ns (OpenSTA on the kit's slow Liberty, 10 fF of
   wire on each net). A gate with four stages below it therefore leads by about
   0.9 ns, and the budget for the lead is 1.0 ns. The enable's launch flops may
   arrive up to 0.6 ns after the bank's flops (the skew limit). The enable logic
   then has 6.944 - 0.208 (uncertainty) - 0.6 (skew) - 1.0 (lead) - 0.16 (setup
   of ``GATE``) - 0.36 (clock to Q) - 0.25 (the 5% derate on both clock paths) =
   4.4 ns. Every enable is an OR or a short decode of flops, the widest being
   the ring writer's OR of 65 registered selects. The check is the
   clock-gating setup check at ``GATE``. Hold there is timed at the fast corner
   like any other endpoint, and is helped by the lead.

A region wakes
   The regional gate opens within four cycles of the wake request (see
   Scheduler). While the region is stopped, the bank gate's clock pin is low
   and its latch follows the enable, which is computed from registered state
   and so does not move. The first edge through the regional gate finds the
   enable settled, and the bank loads in that cycle exactly when the ungated
   design would. A bank gate has no enable flop, so it adds no cycle, and the
   region still clocks within four cycles.

Scan shift and capture
   With ``test_mode`` and ``scan_enable`` at 1, every gate, regional or bank,
   has ``SCE`` at 1 and passes every shift edge, so every flop of a chain
   shifts. ``test_mode`` is a case value in the ``shift`` constraints, so no
   enable path is timed there. In capture ``test_mode`` stays 1 with
   ``scan_enable`` at 0, so every bank gate is open as well and capture matches
   the ungated design. The enable logic, the ``GATE`` pins and the cells'
   latches are therefore not observed by scan. A ``GATE`` pin stuck at 0 (on
   ``u_ring_writer.u_cg_channels``, say) would stop every load of its bank in
   functional mode and still pass every scan pattern. This is a known test
   gap, which we accept to keep ``SCE`` on ``test_mode`` as Modes requires.

Each reset alone, in mid-traffic
   ``rst_core_n`` clears every ``clk_core`` flop that has a reset, among them
   the valid and state flops that qualify every enable, so every bank gate stays
   closed while it is asserted. The ring writer's state and
   ``detect_frequency`` clear without a clock, and the other banks keep their
   value, as in the ungated RTL, where the same load conditions are 0.
   ``rst_cfg_n`` does not reach any enable, since no enable uses a ``clk_cfg``
   flop and ``CONTROL`` keeps its value. ``rst_adc_n`` alone restarts the
   channelizer and returns every channel to search. The restart reaches the
   ring writer as ``held_restart``, which is in its enable, and empties the
   sync queue by its pointers only, so no entry is written. In every cycle in
   which a gate is open, its flops see the same edge and the same data as in
   the ungated design. The ``reset_core``, ``reset_cfg``, ``reset_adc`` and
   ``reset_min`` runs, all with traffic, are among the twelve runs of the bank
   gate check.

Gated share
   A bank gate adds no flop and moves no flop off a regional gate. rel14 had
   13,255 of 15,350 ``clk_core`` flops (86.4%) behind a regional gate, and the
   bank gates leave these figures as they are.

Clock trunk report
   The bank gates are inside the region trees, not on the trunk. The 0.25 ns
   window is for the clock pins of the four regional gates (0.000 ns in
   rel14), and the bank gates are not in it. Insertion delay and skew are
   still read at the flops.

The clock tree script, the trunk report and the gated-share count stop today
at a gate behind another gate. They must walk through a bank gate to the
regional gate above it. The unit co-simulation builds units alone with
Verilator, which leaves out the specify block of the kit's model of the cell,
so it takes a functional model of ``sg13g2_slgcp_1`` for both sides.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer on its clock. In ``test_mode`` the synchronizer
is bypassed and the pin drives the flops directly.

The register path is the exception. The AXI slave, its view of ``rst_core_n``,
the ``clk_core`` half of the register bridge, the register block and the
coefficient port take their reset through two flops without reset, so it is
asserted on a clock edge as well, two or three cycles after the pin falls. The
flops that carry a request or a response across the bridge have no reset and
load from this logic. A reset that reached the logic between two edges could
let some of them load and not others, and the other side would then take an
access or answer with mixed fields.

.. list-table:: What each reset does when it is asserted alone
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - rst_core_n
     - every ``clk_core`` flop: scheduler, all four regions, context port, MAC
       output, register block (bank select and thresholds return to their reset
       values). Both sample FIFO pointers: the write side sees the reset through
       a synchronizer on ``clk_adc`` and clears its pointer. The AXI slave sees
       the reset on ``clk_cfg`` edges. When its ready outputs fall and rise,
       and which accesses it answers SLVERR (among them one accepted in part,
       such as a write whose address or data alone was accepted), are given in
       the interface specification (AXI4-Lite).
     - the AXI slave's own state, the ``clk_adc`` capture register, the
       coefficient store (both banks keep their taps and need no reload)
   * - rst_cfg_n
     - the AXI slave and its half of the register bridge. The ``clk_core`` half
       sees the reset through a synchronizer on ``clk_core`` and drops a request
       that has not yet been applied, such as a coefficient access that waits
       for a bank swap.
     - all receive-path registers, the coefficient bank select, traffic
   * - rst_adc_n
     - the capture register and the FIFO write pointer at once. A synchronizer
       on the ungated ``clk_core`` branch raises a clear request, which is held
       until the channelizer region is clocked and has cleared the read
       pointer. FIFO reads are blocked until then. The channelizer sees a gap
       in the samples.
     - everything on ``clk_core`` and ``clk_cfg``

A sample gap longer than one frame makes the channelizer's output meaningless
for 8 frames, so a reset of ``rst_adc_n`` alone turns every channel back to
search, and a packet in flight ends as described for ``mac_tx_active`` (abort
status on the MAC stream if its bytes have started). A packet whose last sample
arrived at least 1 us before ``rst_adc_n`` is asserted is finished. A later one
may end with status 0b0110.

Every reset must be held low for at least 250 ns, four ``clk_adc`` periods,
with all three clocks running. This lets the slowest synchronizer that a reset
must pass (``rst_core_n`` into ``clk_adc``) see it, and is far longer than any
``clk_core`` or ``clk_cfg`` pipeline that the reset clears asynchronously. After
``rst_core_n`` is released the channelizer zeroes the delay line (64 cycles)
before it accepts samples. No port accepts a transfer while the logic behind it
is in reset, except the AXI slave at the first ``clk_cfg`` edges of
``rst_core_n`` that the interface specification gives (AXI4-Lite). It answers
SLVERR to what it accepts there. An access in the first cycle after a reset ends is served normally.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_enable`` and
``test_mode`` are 1 and all three clock pins run at 25 MHz. There are eight
chains, six on ``clk_core``, one on ``clk_cfg`` and one on ``clk_adc``, so no
chain mixes clocks. Clock gates have a test enable driven by ``test_mode``.
No chain ends on a synchronizer's first stage.

Units
=====

Names of the instances are those of the floorplan and the constraints.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Region
     - SRAMs
   * - u_sample_fifo
     - sample_fifo
     - clk_adc side, read side in channelizer
     - none
   * - u_channelizer
     - channelizer
     - channelizer
     - u_delay_line; reads u_coef_store
   * - u_ring_writer
     - ring_writer
     - channelizer
     - u_ring0 to u_ring3, port A
   * - u_sync
     - sync_detector
     - sync
     - none
   * - u_demod
     - demodulator
     - demodulator
     - u_ring0 to u_ring3 port B, u_estimates
   * - u_soft_buffer
     - soft_buffer
     - demodulator
     - none
   * - u_decoder
     - decoder
     - decoder
     - u_survivor0, u_survivor1
   * - u_scheduler
     - scheduler
     - ungated
     - none
   * - u_context_port
     - context_port
     - ungated
     - u_contexts
   * - u_coef_port
     - coef_port
     - ungated
     - u_coef_store
   * - u_mac_out
     - mac_output
     - ungated
     - none
   * - u_core_regs, u_cfg_bridge
     - core_regs, cfg_bridge
     - ungated
     - none
   * - u_axi_slave
     - axi_slave
     - clk_cfg
     - none
   * - u_cg_chan, u_cg_sync, u_cg_demod, u_cg_dec
     - region_clock_gate
     - ungated (enable flop and gate)
     - none

Sample FIFO
-----------

``adc_data`` and ``adc_valid`` are registered on ``clk_adc``. A valid sample is
written into an 8-entry, 24-bit flop array and the write pointer advances. The
pointers are 4-bit Gray counts, each crossing through a two-flop synchronizer.
When the FIFO is full the sample is dropped and ``FIFO_OVERFLOWS`` counts it
(a full FIFO can only happen while the channelizer is stopped). The read side
presents the oldest sample to the channelizer, which pops it.

Channelizer
-----------

The channelizer computes, for frame ``m`` (newest input sample ``x[16 m]``) and
channel ``k`` (centred at ``k + 0.5`` MHz for ``k`` below 8 and ``k - 15.5`` MHz
otherwise)::

   y_k[m] = (-1)^m  sum_p  e^(j 2 pi k p / 16)  e^(j pi p / 16)
                    sum_q  (-1)^q  h[16 q + p]  x[16 m - 16 q - p]

with ``p`` from 0 to 15 and ``q`` from 0 to 7. This is the odd-stacked bank: the
half-bin rotation ``e^(j pi p / 16)`` on the branch outputs, the sign ``(-1)^q``
on the taps and the sign ``(-1)^m`` per frame together put bin ``k`` on the
centre of channel ``k``. ``h[i]`` is the loaded prototype (16-bit, value
``h / 32768``). The default prototype, written by the model, has a DC gain of 8,
so a station of amplitude ``a`` at the ADC gives about ``8 a`` in the ring.

One complex-by-real multiply-accumulate runs per cycle, 128 per frame. The delay
line holds 128 samples as 64 words of two 24-bit samples. New samples are
written as pairs, and each frame's reads start with the oldest tap group, so a
pair is only overwritten after it has been read. A branch sum is rounded to 18
bits, rotated by a 16-entry table, and fed to the 16-point FFT, which uses one
radix-2 butterfly with a two-stage multiplier and works on frame ``m - 1`` while
the multiply-accumulate works on frame ``m``. Outputs are rounded and saturated
to 16 bits each for I and Q. The coefficient bank is read from the active bank,
and a bank swap that has been requested takes effect between frames.

After ``rst_core_n`` or a sample gap the first 8 frames are marked invalid, and
neither the ring writer nor the sync unit acts on them.

When ``mac_tx_active`` rises, the channelizer feeds zeros in place of samples
for two more frames and then raises ``flush_done``. A frame's output is centred
64 samples (4 us) behind its newest sample, so these two frames carry every
channel sample up to the rise, and the zeros fall only on the outermost 32
taps. A packet whose last sample arrived at least 1 us before the rise
therefore has its last symbol complete in the ring at ``flush_done``. The
scheduler then closes the channelizer and sync gates. When ``mac_tx_active``
falls they open, the delay line is zeroed and every channel starts in search.
A transmission shorter than the flush still completes the flush.

Ring writer
-----------

The ring writer owns port A of the four rings. Channel ``c`` has words
``64 (c mod 4)`` to ``64 (c mod 4) + 63`` of ring ``c / 4``. Each ring word is
``{Q[15:0], I[15:0]}``.

In search, the channel's samples go round the 32 words of the free slot (the
slot not holding a kept symbol; slot 0 if none). In the cycle after each write
the writer reads the sample 8 frames older from the same slot and hands both
to the sync unit.

On detection the sync unit gives the grid start ``g = t0 + 80`` as a frame
number. Symbol ``s`` of the packet (LTF-A is 0, LTF-B 1, SIG 2 to 7, data from
8) covers frames ``g + 40 s`` to ``g + 40 s + 39``. The first 6 frames of each
are dropped and the next 32 are written to the symbol's slot, which alternates
starting with the free slot. The last two frames of the guard interval are
kept in the window, so a timing error of up to two samples either way stays
inside the guard interval. After its 32nd sample the symbol is complete and is
reported to the scheduler with its channel, slot and kind.

A slot is kept from completion until the scheduler releases it (when the
demodulator has read it, or when the symbol is dropped). If a sample is about
to be written into a kept slot, the writer reports an overrun for the channel
and the packet ends with overrun status (interface specification, MAC stream).

The scheduler tells the writer the number of data symbols once SIG has been
decoded. After the last data symbol, or at once if it has already passed it,
the channel returns to search. It also returns to search on a SIG error, an
abort or an overrun.

Sync unit
---------

For each channel in search, with 8 frames of history, the sync unit updates
on every valid frame::

   c = y[m] conj(y[m-8]) / 256
   p = |y[m]|^2 / 256
   C = C + (c - C) / 8
   P = P + (p - P) / 8

The test is ``|C| >= T P`` and ``P >= F``, where ``|C|`` is taken as
``max(|Re|, |Im|) + min(|Re|, |Im|) / 2``, ``T = DETECT_THRESHOLD / 16`` and
``F = DETECT_FLOOR``. After 32 frames in a row that pass, the channel is on the
plateau. The first frame on the plateau whose ``|C|`` is below ``T P`` is the
drop frame ``m_d``. Then ``t0 = m_d - D``, where ``D`` is 5 (``SYNC_DROP_DELAY``
in the package). A plateau of more than 240 frames without a drop returns the
channel to search.

The coarse frequency is the angle of ``C`` on the frame that completes the 32
passes, divided by 8, as a signed 16-bit fraction of a full turn per sample
(``2 pi / 65536`` radians a step). The channel holds it until its drop frame.
We take the angle there, inside the short training field, because within two
frames of the field's end ``C`` turns towards the long training field, and an
angle taken near the drop is several kHz off. A CORDIC in vectoring mode,
shared by all channels, computes the angle. Carrier offsets of up to 37 kHz
either way are received, which is 20 ppm at each end at 928 MHz.

``D`` comes from the model's calibration (``python3 model/sync.py``, 200
packets without noise and 200 at 30 dB SNR with offsets up to 10 kHz and
echoes up to 1 us, seed 1). At the reset threshold of 12 the drop falls 1.8 to
3.2 frames after ``t0`` (1st to 99th percentile of the noisy packets), so each
32-sample window starts 2.8 to 4.2 samples into its symbol. The windows stay
clear of intersymbol interference for starts from 2 to 7 samples, and every
one of the 400 drops keeps its window in that range. ``D`` = 4 gives a mean EVM
lower by only 0.04 dB (0.01 to 0.04 dB over seeds 1 to 3), and both decode
every noisy packet, so the calibration accepts 5 within 0.1 dB of the best.
``D`` was first chosen at a threshold of 10, where the drop fell 2.3 to 4.2
frames after ``t0``. A drop test at ``T P / 2`` would come up to nine frames
late on channels with a strong echo, whose long training field keeps ``|C|``
above that level.

The result stays in the sync unit, one register per channel, until the
demodulator takes it at the packet's LTF-A. A new detection on a channel whose
previous packet is still queued therefore cannot disturb that packet.

Detection runs on a channel only while the channel is in search, its bit of
``CHANNEL_ENABLE`` is 1 and ``rx_enable`` is 1. From the cycle in which any of
the three is 0, the sync unit queues no new lag of the channel, discards the
decisions of lags that were already queued, and marks the channel fresh. A
fresh channel's sums ``C`` and ``P``, its count of passing frames and its
plateau flag read as zero until they are next written. A channel that is
enabled again therefore starts from a cleared state and needs 32 passing
frames of a new short training field. A field whose plateau was cut by the
pause is not detected, and neither is its packet. Two things are kept. A
detection that was already made keeps its place at the shared CORDIC and its
coarse frequency, and a channel that has left search finishes its packet,
since neither setting acts outside the sync unit. The ``reset_cfg`` bench run
checks this on all sixteen channels. ``rx_enable`` is cleared on the plateau
of sixteen short training fields and set again during their SIG, with
``rst_cfg_n`` asserted in between (it leaves ``CONTROL`` as it is). None of
those packets may be received, and a second packet that follows each of them
at once must be.

``DETECT_FLOOR`` sets the weakest station that can be detected. A station of
rms level ``a`` at the ADC (in ADC steps, I and Q together) gives about
``8 a`` in the ring, so on its short training field ``P`` is about
``a^2 / 4`` and reaches the floor ``F`` at ``a = 2 sqrt(F)``. Detection needs
a margin above that, because the truncated sums settle a few steps below the
mean, and because an echo can put some of the field's six tones into a notch.
The model's floor study (``python3 model/sync.py --floor-study --trials 200``,
seed 1) sends single MCS 7 packets at 30 dB SNR with offsets up to 10 kHz,
either without an echo or with one of 0.2 to 0.5 of the main path delayed by
up to 1 us, at ten levels from 1.0 to 2.2 times ``2 sqrt(F)``. Each packet
counts as detected if its drop falls within 8 frames after ``t0``.

.. list-table:: Lowest level (ADC rms) from which all 200 packets were detected
   :header-rows: 1

   * - DETECT_FLOOR
     - 2 sqrt(F)
     - Without an echo
     - With an echo
   * - 256 (reset value)
     - 32.0
     - 35.2
     - 64.0
   * - 32
     - 11.3
     - 13.6
     - 24.9

So a floor ``F`` supports stations from about ``2.4 sqrt(F)`` on a flat channel
and from about ``4.4 sqrt(F)`` with echoes, at the floors of the study, 32 and
256. Lower floors need more on a flat channel: about ``3 sqrt(F)`` at ``F`` =
16 and ``3.5 sqrt(F)`` at ``F`` = 4. The weak stations of the ``lone``
bench run are at 17 rms with ``DETECT_FLOOR`` at 32, which is 1.5 times
``2 sqrt(F)``. In the study every such packet without an echo was detected,
but 14 of 200 with an echo were missed. The run's two weak packets, one
without an echo and one with an echo of 0.25, are detected by the model and by
the RTL (release run, 126ecb9).

Scheduler
---------

The scheduler keeps a ready queue of up to 32 completed symbols (two slots a
channel) in the order of completion. At the start of each slot it hands the
demodulator the oldest eligible symbol. An LTF or SIG symbol is always
eligible. A data symbol is eligible only once its packet's SIG result is in
(finding R4). The decoder takes, in the same slot, the SIG or data symbol that
the demodulator finished in the previous slot. A slot starts when both units
are idle and there is work, and it lasts until both are done. The longest slot
since the last clear is held in ``SLOT_MAX``.

When the decoder reports SIG, the scheduler either records the MCS and the
number of data symbols and passes the count to the ring writer, or, on a SIG
error, returns the channel to search and drops its queued symbols. Each data
symbol handed out counts down the remainder. One that arrives when the count is
already zero is dropped. The last is marked for the decoder, which then
finishes the packet.

Regions and gating: the channelizer and sync gates are open except during a
transmission (after the 4 us flush). The demodulator and decoder gates open
when there is queued or pending work and close when the queue is empty and
both are idle, with no handoff, traceback or output word pending. Each enable
is held in a flop of the ungated branch beside its gate. A wake request is
registered, passed to the enable flop and latched in the gate, so the region
clocks within four cycles of the request. A transfer across a gated region's
edge completes only in a cycle in which both sides are clocked, and the
ungated side qualifies valid with the region's enable flop.

When ``mac_tx_active`` rises, a packet that is still on the air (its last data
symbol not yet complete at the end of the flush) is aborted: its channel
returns to search, its queued symbols are dropped and, if its bytes have
started, it ends with ``mac_last`` and abort status. A packet whose last symbol
is complete is finished during the transmission. The demodulator and decoder
stay clocked until the decoder has passed the last word of every such packet to
the MAC output, and only then close. The MAC output's FIFO, on the ungated
branch, holds the rest until ``mac_ready`` takes it.
The 60 us latency target therefore holds for every packet that was complete
before the transmission.

Demodulator
-----------

For each symbol the demodulator reads context word 13 of the channel (or, at a
packet's LTF-A, takes the frequency from the sync unit and starts the phase at
0), reads the 32 samples from port B, derotates sample ``n`` by
``-(phase + n x frequency)`` with a 16-bit phase and a sine table, and runs a
32-point FFT (one radix-2 butterfly, two-stage multiplier). The FFT is
``Y[k] = sum_n y[n] e^(-j 2 pi k n / 32)``.

* LTF-A: ``H_A[k] = L[k] Y[k]`` for the 26 used subcarriers, written to the
  estimates SRAM.
* LTF-B: ``H[k] = (H_A[k] + L[k] Y[k]) / 2``, written back. The channel's
  soft-bit scale ``M`` is the largest power of two not above the mean of
  ``|H|^2``, kept in the context.
* SIG and data: ``Z[k] = Y[k] conj(H[k])``. The pilot sum
  ``S = sum Z[k] P_k(n)`` over the two pilots gives the phase error
  ``theta = angle(S)`` (CORDIC). Data subcarriers are rotated by ``-theta``
  and demapped with channel-state weighting: on an axis with value ``z`` and
  half-spacing ``a = |H|^2 / sqrt(Kmod)`` the soft bits are ``b0 = z``,
  ``b1 = 2a - |z|`` (16-QAM) or ``b1 = 4a - |z|`` and ``b2 = 2a - ||z| - 4a|``
  (64-QAM). They are divided by the step ``M / (2 sqrt(Kmod))``, rounded and
  saturated to 3-bit signed values from -3 to 3, positive for a 1. An inner
  point of a subcarrier at the mean power is therefore 2 to 4 steps from its
  decision boundary. At 1.4 steps the weak subcarriers of a faded 64-QAM symbol
  round to 0, and packets at 30 dB can be lost.
* Deinterleaving writes each soft bit to its coded-bit position in the soft
  buffer. For SIG, the two copies are combined (the second one negated where
  the pattern has a 1) into 12 values.
* Phase loop: the next symbol starts at ``phase + 40 x frequency + theta``,
  and ``frequency`` grows by ``theta / 64``. Word 13 is written back.

The demodulator then releases the ring slot. Its part of a slot must stay
within 320 cycles.

Fixed-point levels are set per packet. At LTF-A the samples are read twice,
the first time to set the input gain ``2^G`` (``G`` from 0 to 8) that brings
the mean of ``|I| + |Q|`` to between 2^13 and 2^14 for every symbol of the
packet. At LTF-B the estimates, and after them the bins of SIG and data, are
normalized by ``2^-e``, with the channel's exponent ``e`` set so that the mean
of ``|Re| + |Im|`` over the 26 estimates lies between 315 and 630. ``G``, ``e``
and ``M`` are kept in context word 13, whose layout is defined in the
``demodulator`` module only.

Soft buffer
-----------

Two banks of 144 three-bit values, one written by the demodulator and one read
by the decoder, swapped at each slot start. Values are in coded-bit order of
the symbol (after deinterleaving, before depuncturing).

Decoder
-------

The decoder is a K = 7 Viterbi decoder with ``NUM_ACS`` add-compare-select
units (64, so one trellis step a cycle). Branch metrics come from the 3-bit soft
values, with punctured positions set to 0. Path metrics are 8 bits with
modulo normalization. Decisions go to one survivor window, one 64-bit word a
step, while the traceback reads the other.

For a data symbol of ``N`` new steps the decoder restores the path metrics and
the ``V`` overlap steps kept from the previous symbol (``V = 0`` for the first
data symbol, at most ``L`` for the rate), runs the array over the ``V + N``
steps, and traces back from the best state. The oldest ``V + N - L`` steps (if
positive) are output. The path metrics at the start of the newest ``L`` steps
are saved with those steps' soft values, which become the next overlap. For the
packet's last symbol the traceback starts from state 0 and every step is
output. Output bits are descrambled, the SERVICE bits are dropped, the PSDU
bytes are packed four to a word (first byte in bits 7:0) and written to the MAC
output. Bits after the PSDU are dropped.

For SIG, symbols 0 to 4 only store their 12 soft values in the context. At
symbol 5 the array runs 36 steps from state 0, the traceback starts from state
0, and the 36 bits go to the scheduler with the CRC and field checks.

.. list-table:: Overlap L per rate (set by the model study, finding R1)
   :header-rows: 1

   * - Rate
     - L (steps)
     - Stored soft values
   * - 1/2
     - 53
     - 106
   * - 2/3
     - 70
     - 105
   * - 3/4
     - 78
     - 104
   * - 5/6
     - 85
     - 102

The context has 320 bits for overlap soft values (five words, 106 values of
3 bits), which bounds L. The decoder's part of a slot is
``(64 / NUM_ACS) (V + N)`` array cycles, about 26 context accesses, the
traceback (``V + N`` cycles, overlapped with the next symbol's array run on the
other window) and output.

MAC output
----------

An 8-word FIFO of ``{data, channel, last, status}`` in the ungated region. The
port signals ``mac_data``, ``mac_valid``, ``mac_channel``, ``mac_last`` and
``mac_status`` come straight from flops placed beside the east pins. It also
sends the abort or overrun word for a packet whose bytes have started. When the
FIFO is full the decoder waits, and the slot grows.

Register block and coefficient port
-----------------------------------

The AXI4-Lite slave runs on ``clk_cfg`` and passes each access to the register
block on ``clk_core`` through the bridge. Coefficient accesses go through two
register stages on ``clk_core`` (the store is about 1.8 mm from the AXI pins)
to the coefficient port, which serves the channelizer's reads first and AXI
accesses in the free cycles. The coefficient store is clocked from the
ungated branch, so a coefficient write never waits on a closed gate.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Map
   * - u_delay_line
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - word ``w``: samples ``2w`` and ``2w+1`` of the 128-sample history, each
       ``{Q[11:0], I[11:0]}``, in bits 23:0 and 47:24
   * - u_coef_store
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - bank ``b`` tap ``i`` at ``128 b + i``
   * - u_ring0 to u_ring3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - channel ``4r + j`` at ``64 j`` to ``64 j + 63``: slot 0 then slot 1
   * - u_estimates
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - channel ``c`` at ``16 c``: words 0 to 12 hold two subcarriers each (used
       subcarriers in increasing order), ``{Q, I}`` of 16 bits
   * - u_contexts
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - channel ``c`` at ``16 c``: words 0 to 7 path metrics (state ``8w + i`` in
       bits ``8i + 7 : 8i``), 8 to 12 overlap or SIG soft values, 13
       demodulator state, 14 decoder output state, 15 spare
   * - u_survivor0, u_survivor1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - word ``t``: the 64 decisions of trellis step ``t`` of the window

Every SRAM sits behind a wrapper. The BIST pins are tied off, ``A_DLY`` and
``B_DLY`` are tied to 1, byte masks are tied high since every write is a whole
word, and read data is registered at the macro pins with no logic in between.
No unit reads a word that it has not written since reset, except the
channelizer, which reads the coefficient store that software writes.

Sizes and margins
=================

Slot and throughput
-------------------

Sixteen stations at 64-QAM rate 5/6 with the long guard interval bring 16
symbols every 40 us, one every 360 cycles. The slot must stay below that with
margin, so its limit is 340 cycles. The decoder's share is
``(64 / NUM_ACS)(N + L) + 26``. At rate 5/6 (N = 120, L = 85) that is 231
cycles with 64 units and 436 with 32, so ``NUM_ACS`` is 64. With 32 units L
could be at most 37, which the model study shows costs too much (finding R1).
With 32 units and L = 85 the slot is about 470 cycles at rate 5/6, so such a
block carries twelve stations at 64-QAM rate 5/6.

Size
----

The plan counted about 30,000 cells (0.85 mm2). The first synthesis of the
whole block (``runs/synthesis.rst``, commit 9cf8c92) gives 107,275 cells and
1.55 mm2 at ``NUM_ACS`` = 64, and 105,463 at 32, before scan, the clock tree
and repair. The width of the ACS array moves the count by under 2%, so the
slot alone sets ``NUM_ACS``. Flops make up most of the difference: 14,900 of
them, against the plan's estimate of about 6,000. Per-channel state kept in
flops (the sync unit's sums and held correlations, the ring writer's grid
state, the scheduler's queue), the double-buffered soft buffer and the two
FFT memories account for most of them. The planned size is therefore
corrected to about 107,000 cells and 1.55 mm2 of standard cells. The
specification's limit is 214,000 cells.

Latency
-------

A packet's last byte must leave within 60 us of its last sample. The planned
budget
with all sixteen channels busy and aligned is: 4 us of filter delay and ring
writing, 15 slots of other channels (15 x 340 cycles, 35.4 us), its own
demodulator and decoder slots (4.7 us) and the last traceback and output
(about 1.5 us), about 46 us in all.

Ring deadline
-------------

Symbol ``n+2`` starts to overwrite symbol ``n``'s slot 49 us after symbol ``n``
is complete (its first written frame is 49 frames after ``n``'s last). The
worst wait is 15 slots and its own: 40.2 us at the 340-cycle limit, 30.7 us
at the workload run's 276-cycle slot.

Floorplan and clocking
======================

The floorplan, clock structure and power grid are described in the physical
design notes (``doc/physical.rst``).

Verification
============

The reference model (``model/``) generates the test packets and the ADC sample
streams, and gives the expected bytes. The top-level testbench
(``tb/caloocan_rx_tb.sv``) drives the ports only, at the periods of the clocks,
and checks every byte, channel, ``mac_last`` and status word against the
model's. Its workload run (sixteen stations at MCS 7, long guard interval,
aligned packets) prints the two bench figures:

``symbol_cycles``
   ``SLOT_MAX`` read over AXI at the end of the workload: the longest slot, in
   ``clk_core`` cycles.

``last_byte_ns``
   The longest time, over the workload's packets, from the rising ``clk_adc``
   edge that presents a packet's last sample to the rising ``clk_core`` edge
   on which its ``mac_last`` word is taken.
