=====================
Design review results
=====================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second
review of the plan followed. Each finding below has its failing case, its
severity, the fix (or the reason for none) and the test or run that covers it.
The third group lists faults found while the design was being built, the
fourth the review of the bank clock gates that came after release 1.1, and the
last one faults of the register port and the abort count found after the
gated block was laid out.

Bench runs are the ``+test=`` runs of the top-level testbench. A finding whose
test is not yet passing is listed in ``tb/pending`` or ``signoff/pending``.

The ``lone`` run holds four stations. Three MCS 7 stations start at 20 us, a
strong one on channel 5 (200 rms at the ADC) and two weak ones on channels 1
and 9 (17 rms, with ``DETECT_FLOOR`` lowered to 32 and the noise 30 dB below
them). The station that R4 and R6 need comes after they have ended. It is an
MCS 5 packet of 30 bytes on channel 12 at 100 rms, from 740 us, with nothing
else on the air.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 64-QAM rate 5/6 a symbol is 120 trellis steps and the overlap needs
       about 90. With 32 ACS units a slot is 2 x 210 + 26 = 446 cycles against
       340, and sixteen aligned stations miss the ring deadline in the second
       data symbol.
     - high
     - The slot formula ``(64 / NUM_ACS)(N + L) + 26`` is in the specification,
       and ``NUM_ACS`` is chosen by the slot first (64), by size only among
       values that fit. L per rate comes from the model study, bounded by the
       context's 320 bits of overlap.
     - model overlap study (``runs/overlap_study.rst``), ``symbol_cycles`` of
       the workload run
   * - R2
     - A plain polyphase bank with a 16-point FFT puts bin k at k MHz, so each
       bin holds halves of two stations.
     - high
     - Odd-stacked bank: half-bin rotation of the branch outputs, sign on
       alternate tap groups and on alternate frames.
     - ``rates`` run (every channel, including 0, 7, 8 and 15, decoded from
       stations at their true centres)
   * - R3
     - With 15 channels queued, the last symbol's slot is overwritten by the
       sync history about 1 us after the packet ends, while the demodulator
       reads it 35.4 us later.
     - high
     - The slot with the last symbol is kept until read, and the sync history
       runs in the other slot.
     - ``workload`` run (sixteen aligned packets ending in the same symbol)
   * - R4
     - A lone channel's first data symbol is complete before its SIG result is
       in the context, and would be demodulated with no rate set.
     - medium
     - A data symbol is eligible only once its packet's SIG result is in.
     - ``workload`` (preambles end together) and ``lone`` (its MCS 5 station)
       runs
   * - R5
     - Enable flops clocked at the gates' level sit about 2 ns from every other
       sink, against the 0.6 ns skew limit.
     - high
     - The enable flop is an ordinary balanced leaf of the ungated branch,
       placed beside its gate, inside the gate's wrapper.
     - trunk report and the enable paths of the ``func`` timing report (after
       the clock tree)
   * - R6
     - With one station, the last sample makes "no station mid-packet" true
       while symbols are still in flight, and closing the decoder gate with its
       valid high makes the ungated MAC stage take one word many times.
     - high
     - The pair's gates close only with nothing queued or pending. A transfer
       across a region's edge completes only when both sides are clocked.
     - ``lone`` run (last byte of its MCS 5 station within 60 us),
       ``tx_sweep`` run (transmissions at stepped offsets, no word lost or
       repeated)
   * - R7
     - A transmission during a packet left the context at its next symbol, so
       later samples were decoded as that packet.
     - high
     - Packets on the air are aborted (abort status if their bytes have
       started), packets complete before the transmission are finished.
     - ``tx_active`` run
   * - R8
     - ``rst_cfg_n`` alone reset the bank select and reached ``clk_core`` flops
       through untimed reset paths.
     - high
     - Receive-path registers live on ``clk_core`` and reset only with
       ``rst_core_n``. The ``clk_cfg`` flops that drive ``clk_core`` have no
       asynchronous reset.
     - ``reset_cfg`` run, crossings check
   * - R9
     - Coefficient writes met a closed channelizer gate, and the slave took
       writes during ``rst_core_n``.
     - medium
     - The coefficient store and its port are on the ungated branch. The AXI
       ready outputs are low during ``rst_core_n``.
     - ``coef_swap`` run (full load and read-back during a transmission),
       ``reset_core`` run
   * - R10
     - 6,000 decoder cells need about 0.14 mm2 against 0.11 mm2 between the
       survivor windows.
     - medium
     - The decoder area is at least 330 um high and is sized from the trial
       synthesis.
     - floorplan study and placed density map in ``runs/``
   * - R11
     - Rotated macros would have their Metal4 supply strips parallel to the
       Metal5 straps, with no vias.
     - medium
     - Every macro is placed R0 or MX.
     - CI floorplan check, grid check
   * - R12
     - SRAM input hold at the slow corner is up to 1.05 ns and the SRAM clock
       can be at most 0.6 ns early.
     - medium
     - About 1,000 delay cells are budgeted in front of the macros, and hold is
       repaired at both corners.
     - post-tree and routed hold at both corners

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 20 us ``mac_ready`` stall with sixteen busy channels lets symbol n+2
       overwrite symbol n's slot before it is read, and the mixed symbol's
       bytes left with good status.
     - high
     - The ring writer reports a write into a kept slot, and the packet ends
       with overrun status. The interface specification gives the longest
       stall that loses nothing.
     - ``mac_stall`` run
   * - S2
     - A new detection on a channel whose last symbol is still queued wrote
       the new frequency into the only context, and the old symbol was
       derotated with it.
     - high
     - Detection results stay in the sync unit until the demodulator takes
       them at the new packet's LTF-A, which is queued after the old symbol.
     - ``rates`` run (a second packet right after the first on one channel)
   * - S3
     - Closing the channelizer gate when ``mac_tx_active`` rises left the last
       symbol of a complete packet about three samples short in the ring.
     - medium
     - The channelizer is fed zeros for 64 frames (4 us) before its gate
       closes.
     - ``tx_active`` run (transmission 1 us after a packet's last sample)
   * - S4
     - Packets held during a long transmission missed the 60 us target, which
       the requirements do not exempt.
     - high
     - The demodulator and decoder stay clocked until every complete packet is
       out, and the exemption is removed.
     - ``tx_active`` run (latency checked for every complete packet)
   * - S5
     - ``rst_adc_n`` alone cleared the FIFO read pointer, a ``clk_core`` flop,
       asynchronously while the channelizer was running.
     - high
     - ``rst_adc_n`` reaches ``clk_core`` through a synchronizer on the
       ungated branch, and the request is held until the channelizer region
       clears the read side synchronously. Reads are blocked until then.
     - ``reset_adc`` and ``reset_min`` runs, crossings check
   * - S6
     - With 3.1 ns of output delay and up to 3.0 ns of clock insertion, the MAC
       outputs have about 0.5 ns for clock-to-output and wire.
     - high
     - The MAC output ports come straight from flops placed beside the pins.
       Those flops are to be clocked early (about 2.4 ns) within the skew
       window when the clock tree is built.
     - ``func`` timing at the slow corner after the clock tree

Found during design
===================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - After ``rst_core_n`` alone, the ``clk_core`` copy of the AXI request
       toggle returns to 0 while the ``clk_cfg`` toggle keeps its value, so a
       phantom access would be applied.
     - high
     - After either reset, each side of the bridge first copies the other
       side's toggle and only then acts on changes.
     - ``reset_core`` and ``reset_min`` runs
   * - D2
     - The sync unit's leaky sums read ring words that were never written
       after reset, and an unknown value never leaves a leaky sum.
     - medium
     - The ring writer hands a lagged sample to the sync unit only once the
       channel has 8 samples of history, and the delay line is zeroed after
       reset.
     - gate-level simulation from random starts
   * - D3
     - The MAC status in the plan cannot say how many bytes of a packet's last
       word are valid.
     - medium
     - ``mac_status`` gives the byte count on a good last word and a code on
       an abort, overrun or reset word.
     - every bench run
   * - D4
     - An abort word sent when ``mac_tx_active`` rises could overtake words of
       the same packet still in the decoder.
     - medium
     - Abort words are sent at a slot boundary, when the decoder is idle.
     - ``tx_active`` and ``tx_sweep`` runs

Bank clock gates
================

The plan for bank clock gates behind the regional gates was reviewed before
the RTL change. The review recomputed its budgets and tables, which held, and
worked the cases below. B9 was found while the gates were put into the RTL,
and B10 in a trial of the full flow with them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A bank gate takes about 0.10 ns more than the buffer stage it
       replaces, and a whole 0.26 ns stage where the buffer above it also
       drives other branches. rel14 had 0.001 ns of skew margin and 0.167 ns
       of insertion margin, so a gated bank among the latest sinks takes skew
       to about 0.86 ns and insertion to 3.09 ns until the tree rebalances.
     - high
     - The clock tree is built through the bank gates and balances each
       bank with the rest of its region. The gates cover whole arrays (B9),
       eleven in place of the 47 planned, and ten since B10. Skew is read
       over every ``clk_core`` sink and against the ``clk_cfg`` sinks.
     - a trial clock tree with the gates in, then the release run
       (insertion and skew at the slow corner, hold at the fast one)
   * - B2
     - In scan capture ``test_mode`` is 1, so every bank gate is open. No
       pattern observes the ``GATE`` pins, the latches or the enable logic,
       and a ``GATE`` pin stuck at 0 on ``u_ring_writer.u_cg_channels``
       stops every load of the ring writer's channel state yet passes every
       scan test.
     - medium
     - ``SCE`` stays on ``test_mode``, as the scan rule of the specification
       (Modes) requires. The specification records the gap under Bank clock
       gates.
     - none, a known test gap; the scan shift simulation covers shift
   * - B3
     - The plan's enable check skipped the cycles of ``rst_core_n``. A bank
       register with a synchronous reset would keep its value behind the
       closed gate while the ungated RTL clears it, and the check could not
       see it.
     - medium
     - Every gated register has an asynchronous reset or none, and a
       synchronous term must be in the enable (the ring writer's
       ``held_restart`` is). Each bank was checked against the rule. The
       enable check compares through reset.
     - bank gate check in the ``reset_core``, ``reset_cfg``, ``reset_adc``
       and ``reset_min`` runs
   * - B4
     - The testbench checks the ports only, and the plan's register-level
       check was not in the project. A missed load that changes one register
       once (the ring writer without ``held_restart`` in ``reset_adc``) may
       never reach a port.
     - medium
     - ``make bank-gates`` runs every bench run with the gates open and a
       watch on each gated register, in CI and in ``make signoff``. Its fault
       trial leaves ``detect_select`` out of the ring writer's enable.
     - ``bank-gates`` on all twelve runs, ``bank-gates-fault`` in the
       ``workload`` run
   * - B5
     - A mutant that forces an enable to 1 or adds a term to it survives
       every run.
     - low
     - The specification states that such mutants are equivalent, because
       every register keeps its own load condition. A mutant that drops a
       term is caught by the bank gate check.
     - sign-off mutant run on the gated RTL (a9f2407: 26 of 30 and 17 of 20,
       none of them on a bank gate's enable)
   * - B6
     - The requirements speak of the ungated scheduler and of enables from
       scheduler flops, but the plan gated the scheduler's ready queue and
       channel table (576 flops).
     - low
     - The scheduler stays ungated. Its two gates and 3.2 mW of the estimate
       are gone from the tables and totals.
     - review only
   * - B7
     - The power model clocks the 403 ``clk_cfg`` and ``clk_adc`` flops at
       144 MHz. Counted per clock the baseline is 67.0 to 67.9 mW, not
       69.0 mW.
     - low
     - Noted in the specification. No bank gate is on those clocks, so the
       saving is not affected.
     - the power check of the first gated sign-off run
   * - B8
     - The trunk report lists only the four regional gates, so the lead of a
       bank gate over its flops, which the 1.0 ns lead budget rests on, is
       never reported.
     - low
     - The trunk report will list each bank gate's clock arrival and its
       lead over its flops.
     - the trunk report of the first gated tree
   * - B9
     - With a gate for each sync channel, queue entry and group of FFT
       words, one array is written under several clocks. Yosys maps such an
       array to flops only when all its writes share a clock, so synthesis
       left it as a memory cell, and sign-off's mutant proofs could not model
       the design. Splitting the arrays would rename registers that sign-off
       pairs by name.
     - high
     - One gate covers whole arrays, with separate gates where a unit's
       arrays load under different conditions (the sync unit's state, kept C
       and frequency). The finer split would have saved about 1.8 mW more.
     - ``make synth`` on a9f2407 (its 15,740 flops have the names of rel14's
       netlist), the sign-off mutant run on a9f2407
   * - B10
     - The MAC FIFO's gate sat on the ungated branch at the hub, and its
       enable (``push``, from the decoder's word valid and the scheduler's
       abort) crossed the die to a gate clocked about 1.9 ns ahead of the
       FIFO's flops. In trial p2 (78b77d7) its ``GATE`` pin was the worst
       setup endpoint at the start of the repair after the clock tree
       (-1.298 ns, slow corner), and the repair left it at +0.004 ns. The
       ring writer's gate had the next least slack (+0.191 ns), then the
       sync unit's (+0.275 ns). The MAC FIFO's gate would also have saved
       the least (1.78 mW expected).
     - medium
     - The gate is taken out, and the MAC FIFO is clocked from ``clk_core``
       with the rest of the ungated branch, as the requirements describe it.
       The check expects ten gates and has no MAC FIFO watches.
     - the next release run (setup at the slow corner)

Register port and abort count under resets
==========================================

Four faults were found in the RTL of the gated block at its register port and
in the abort count. Faults P3 and P4 need the delays of the netlist, which a
zero-delay RTL simulation does not have.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``rst_cfg_n`` during a coefficient write that waits for a bank swap,
       while a transmission holds the swap back. The register block kept the
       write waiting and the bridge stayed busy, so an ID read in the first
       cycle after the reset was answered only 2.4 us after the transmission
       ended, and the cut write then reached the idle bank.
     - high
     - The bridge drops a request that the register block has not yet
       handed to the coefficient port when it sees ``rst_cfg_n``, and the
       register block ends it without reaching the store.
     - ``reset_cfg`` run
   * - P2
     - A packet cut by a transmission before its LTF-A, on a channel whose
       previous packet had been dropped, was not counted in ``ABORTS``. The
       scheduler's discard flag of the old packet lasted until the new
       packet's LTF-A and hid the new drop.
     - medium
     - A detection on the channel ends the discard as well.
     - ``tx_sweep`` run (three packets on channel 9, each cut before its
       LTF-A)
   * - P3
     - ``rst_core_n`` falling a few nanoseconds before a ``clk_cfg`` edge.
       The ready outputs were ANDed with a reset that falls at once, so a
       master that sampled them before the edge saw a handshake that the
       slave's flops did not take, and the access was never answered.
     - high
     - The ready outputs are flops, and the slave sees ``rst_core_n``
       through two flops on ``clk_cfg``. The bridge clears its response
       toggle with SLVERR, so a waiting access is answered once.
     - ``reset_core`` run (a master that samples the ready outputs 3 ns
       before the edge), reset path check
   * - P4
     - ``rst_cfg_n`` falling just before the ``clk_cfg`` edge at which a
       write issues. The request flops have no reset and loaded on an
       enable built from flops that the reset clears asynchronously, so the
       bridge could take the new toggle with the last access's address.
       The response flops of the bridge had the same structure under
       ``rst_core_n``.
     - high
     - The AXI slave, the bridge, the register block and the coefficient
       port take resets that assert on clock edges (the specification,
       Resets).
     - reset path check (``make reset-paths``) on the synthesized and final
       netlists
