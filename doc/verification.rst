============
Verification
============

The top-level testbench (``tb/caloocan_rx_tb.sv``) drives only the ports of
``caloocan_rx``, at the periods of the three clocks, and checks every MAC word
against the packets of its case. A case is a folder of ``tests/cases`` that the
case generator (``model/make_cases.py``) writes from the reference model. It
holds the ADC samples, the packets with their PSDU bytes and expected outcome,
and events at given sample lines: resets, ``mac_tx_active``, stalls of
``mac_ready``, register writes and reads of ``ABORTS``. A packet must arrive
byte-exact, may arrive, or must not complete, and the generator checks each
packet against the model before it writes the case. Besides the stream, the
bench checks the AXI responses, the registers after every reset, the counters
and ``STATUS`` at the end, and the 60 us latency of every packet that no event
delays.

Each run plays one case, named by ``+test=``. The sign-off bench check allows
40 s for the twelve runs together. They took 25.8 s (the bench check's
``rtl_simulation_s``), of which ``lone`` took 1.90 s, in the run of the last
row of the table under Mutants. Since ``tx_sweep`` grew to 62,240 lines, a
bench check with three cores gives 26.5 s, against 20.0 s for the bench and
cases before the change in a check run straight before it on the same
machine. ``tx_sweep`` alone takes about 5 s.

The twelve runs of ``design.json`` are all the runs there are, since it holds
twelve at most and the sign-off configuration has no extra bench. The two
packets of the former ``soft_erasure`` case, which ran as an extra bench and
so did not count at a release, are now part of ``lone``. That case and its
``[[extra_bench]]`` entry were removed, and the bench, coverage and mutants
checks run the same twelve runs, at a release too.

Bench runs
==========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Case
   * - ``workload``
     - Sixteen aligned MCS 7 stations of 100 bytes. Prints ``symbol_cycles``
       and ``last_byte_ns``.
   * - ``rates``
     - Two stations at each MCS from 0 to 7, with 1 to 10 data symbols, whose
       symbols complete 3 us before the last one of channel 3's first packet.
       A second station starts on channel 3 straight after it.
   * - ``lone``
     - A strong and two weak MCS 7 stations (``DETECT_FLOOR`` at 32), with two
       single-symbol MCS 3 packets beside them whose decoding rests on soft
       value 70 alone. Then one MCS 5 station with nothing else on the air.
   * - ``reset_core``
     - Short packets, four 60-byte packets cut by ``rst_core_n`` at 720 us,
       then eight single-symbol packets from 100 us after the reset, 1 us apart
       on channels 1, 2, 3, 8, 9, 10, 11 and 15. Ahead of the case,
       ``rst_core_n`` cuts AXI handshakes just before a clk_cfg edge.
   * - ``reset_cfg``
     - ``rx_enable`` cleared on the plateau of sixteen short training fields,
       ``rst_cfg_n``, and ``rx_enable`` set again during their SIG. None of
       those packets may arrive, and the sixteen that follow must. Ahead of
       the case, ``rst_cfg_n`` cuts a coefficient write that waits for a
       swap held back by a transmission.
   * - ``reset_adc``
     - The ``reset_core`` case with ``rst_adc_n`` in place of ``rst_core_n``.
   * - ``reset_min``
     - ``rst_core_n`` and ``rst_cfg_n`` at 31 clk_core offsets into an AXI
       access, then each reset and all three together during packets.
   * - ``mac_stall``
     - ``mac_ready`` low for 15 us as sixteen second data symbols complete,
       and random from 80 us later. Nothing may be lost.
   * - ``overrun``
     - ``mac_ready`` low for 80 us, long enough that sixteen packets end with
       overrun status, then short packets.
   * - ``tx_active``
     - A 100 us transmission. Packets complete before it must arrive, and
       packets still on the air are aborted.
   * - ``tx_sweep``
     - Seven 5 us transmissions stepped across the decoding of sixteen last
       symbols, in two rounds. Then three 60-byte MCS 7 packets on channel 9
       alone, each cut before its LTF-A by a 10 us transmission, and
       ``ABORTS`` must grow by one with each.
   * - ``coef_swap``
     - Bank swaps and coefficient loads during packets and during a
       transmission, after a swap at each of 72 clk_cfg steps of a frame.

In ``reset_core`` the SIG results of the eight packets after the reset are
decoded back to back. Because their channels span 14, the data-symbol count of
the last one (channel 15) reaches the ring writer in the same cycle as a sample
of channel 15, which is the case where the count must act on the state that the
sample has just produced. This depends on the slot length of the present RTL
(277 cycles for these symbols). The bench cannot see the coincidence, so a
change of the slot length moves it without any run failing.

A master samples the ready outputs a few nanoseconds before the clk_cfg edge at
which the slave's flops take the handshake. Ahead of the ``reset_core`` case,
the bench models such a master, which decides each handshake from
``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` 3 ns before the rising
clk_cfg edge. In the cut cycle, ``rst_core_n`` falls 1 ns before that edge and
is held low for 250 ns. This is done for a read of ID and a write of DETECT
offered in the cut cycle, for the same two offered a cycle later, while the
ready outputs may still be high, and for a write with its data a cycle ahead of
the cut. Every access that the master saw accepted must be answered exactly
once, with SLVERR if it was accepted during ``rst_core_n`` and OKAY if after
it. No response may come for any other access, and DETECT must then read its
reset value (or the write's value if that was accepted after the reset) and
take a write as usual. Each wait is bounded by 80 clk_cfg cycles, so a lost
response fails the run instead of stopping it.

The bench's AXI monitor fails a ready output that is high during
``rst_core_n`` from the fourth rising clk_cfg edge of the reset on, or before
the third rising edge after it, the latest and earliest edges that the
interface specification allows (AXI4-Lite).

Ahead of the ``reset_cfg`` case, the idle bank is loaded with the taps, and a
transmission starts. Once the channelizer has stopped (5 us later), ``CONTROL``
selects the idle bank, so the swap waits for the channelizer. A write of 0x1234
to tap 5 follows, and 3 us later ``rst_cfg_n`` is held low for 250 ns. The
clk_core side must drop the write, which is still waiting. An ID read sent in
the first clk_cfg cycle after the reset must therefore be answered within 16
clk_cfg cycles while the transmission lasts. It takes 10 when the write is
dropped as specified. Once the transmission has ended and the swap is done, tap
5 of the now idle bank must still hold its tap.

The last stretch of ``tx_sweep`` checks that ``ABORTS`` counts a packet cut
before its LTF-A also when the channel's previous packet was itself aborted. On
channel 9 the packet is detected about 168 us after its first sample, and its
LTF-A is complete at about 282 us. The transmissions rise 180, 225 and 270 us
after the first sample of the three packets, which start 790 us apart. The case
marks ``ABORTS`` 10 us before the first packet and 40 us after each rise, and
at every mark after the first the bench must read one more than at the mark
before. Three packets are the fewest that check the count twice after an
aborted packet, and they make the case 62,240 lines long (3.9 ms), where the
others have 24,000. The bench holds cases of up to 65,536 lines.

The MCS 3 packets of ``lone`` are on channels 4 and 11. They start at 20 us
and 80 us, beside the stations on channels 1, 5 and 9, and end before the
MCS 5 station starts. They have no echo or frequency offset, and their level
is ten times the case's noise level (170 against the weak stations' 17),
which puts them 50 dB above the noise. The generator builds their data
symbol from points of its own instead of the mapped ones. Inverting one
input bit of the code changes ten coded bits, and for input bit 29
(channel 4) and bit 35 (channel 11) of the data field these include coded
bit 70, which the generator makes a 1. The other nine are sent on their
decision boundaries, so their soft values are 0. An inner bit is erased by
putting its axis at twice the half-spacing, and a sign bit by putting the
axis at 0. The latter is used only where the inner bit of that
axis is a 1, because a point at 0 reads as a strong inner point. The
generator draws PSDUs and scrambler seeds until the coded bits allow this.
The correct path then leads the path with the inverted bit by soft value 70
only (3 steps). If position 70 reads -1, the inverted bit wins and one PSDU
byte comes out wrong. At 0 the two paths tie, and both packets come out
wrong in the model. With the noise 50 dB down, the boundary values lie
within 0.07 step of 0 in the model, and every other soft value of the symbol
is at least 2 steps from 0.

Mutants
=======

The mutants check of sign-off draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught.

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
   * - release run, 126ecb9
     - 25 of 30
     - 16 of 20
   * - before the ``reset_core`` change (commit 10d8790)
     - 25 of 30
     - 16 of 20
   * - with the ``reset_core`` change (cases of commit eeed583)
     - 25 of 30
     - 17 of 20
   * - with ``soft_erasure`` (commit 10b06a6 with the case added)
     - 26 of 30
     - 17 of 20
   * - with its packets in ``lone`` (commit dccba21 with the change)
     - 26 of 30
     - 17 of 20
   * - with the bank clock gates (commit a9f2407)
     - 26 of 30
     - 17 of 20

The second and third rows used ``signoff run signoff/caloocan_rx.toml --only
mutants -j 4`` on commit 10d8790, whose RTL, bench and cases are those of the
release run, and they drew the same 50 mutants. The ``reset_core`` change
catches the ring writer's ``sample_here_count`` stuck at 0: channel 15's data
symbol is then written a frame late and its bytes come out wrong.

The fourth row is ``signoff run signoff/caloocan_rx.toml --only mutants -j 4``
on commit 10b06a6 with ``soft_erasure`` and its extra bench added, which drew
the same 50 mutants. The extra bench caught mutant 17 (soft buffer port 0
never writes position 70), and the check printed 83.3% (25 of 30) for the
twelve runs of ``design.json`` alone, the figure that binds at a release.

The last row is ``signoff run signoff/caloocan_rx.toml --only
bench,coverage,mutants -j 3`` on commit dccba21 with the packets moved into
``lone`` and ``soft_erasure`` removed with its extra bench, so that every run
of the check is one of ``design.json``. It drew the same 50 mutants and
printed 86.667% (26 of 30) and 85% (17 of 20). Mutant 17 was caught by
``lone``. Bench and coverage passed in the same run. A release run was not
made with the change, because ``--release`` runs every check and does not
take ``--only``.

The row of the bank clock gates is ``signoff run signoff/caloocan_rx.toml
--only lock,design,bench,coverage,mutants -j 1`` on commit a9f2407, which took
40 min. It printed 86.667% (26 of 30) and 85% (17 of 20), each with one mutant
proved equivalent and replaced: bit 0 of the constant in the FFT's
``twiddle_of`` (mutant 7, where the 4-bit result drops the bits that the mask
would clear) and the ring writer's ``sample_valid`` stuck at 1 in the update
of ``symbol_tag`` (mutant 108). The seven survivors
are those of the row before it.
None of the fifty mutants lies on a bank gate's enable. Bench and coverage
passed in the same run, with 97.7% of lines and 96.6% of branches covered,
``symbol_cycles`` 276 and ``last_byte_ns`` 33768.

Under mutant 17, position 70 keeps its power-up value, which is -1 in the
check because it starts unreset flops at all ones. Both MCS 3 packets of
``lone`` then come out with one byte wrong (``00b0aec1`` for ``00b08ec1`` on
channel 4, ``00be35f4`` for ``00b635f4`` on channel 11). The mutated bench of
the same run fails in the same way when started from zeros. From a random
start it fails for seeds 2, 3 and 4 and passes for seed 1.

The survivors below change nothing that the ports can show, or change it only
below what a byte-exact check of a decodable packet sees. Hand-made copies of
mutants 1, 16, 21 and 105, and a copy of the bench with probes inside the
design, were simulated outside the repository to confirm the reasons. The
copies of 1 and 21 passed ``reset_core`` with ``rst_core_n`` moved to 31
instants inside a decoder run and to 81 instants with the decoder gate open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - 1: ``branch_valid`` of the branch unit never reset
     - The flag keeps its value over the reset while the decoder clock is
       stopped. At the first decoder clock after the reset it gives one array
       step, which writes the metric registers and survivor address 0, and
       clears itself. The decoder is idle then, and the next run loads all
       eight metric words before its first step and writes address 0 again
       before any traceback reads it.
   * - 21: enable of ``u_cg_dec`` never reset
     - The enable flop then follows its request, which the scheduler holds at
       0 during the reset, so the enable falls at the first clk_core edge of
       the reset instead of at its assertion. The one extra decoder clock comes
       while every decoder flop with a reset is held, and the scheduler, MAC
       output and registers that read the enable are in reset too.
   * - 13: ``ready`` of the channelizer transform stuck at 1
     - The buffer is full only in the cycle after a pass ends, because the
       engine finishes a frame in about 100 cycles and a pass takes about 134.
       A pass waiting in that cycle would start a cycle early and still write
       behind the loading. At 16 Msps and 144 MHz the next frame is complete
       only about 10 cycles after the pass ends, so ``ready`` never holds a
       pass back in any run.
   * - 16: bit 3 of the pilot CORDIC's normalized ``y`` inverted
     - The error is 8 on a value normalized to 2^18 or more. In the
       hand-made copy the pilot angle changed by 0 or 1 step of 2^-16 turn on
       half of the symbols of ``workload`` and ``rates``, and through the phase
       loop by at most 154 steps (0.85 degrees). The 30 dB packets of the bench
       decode the same.
   * - 93: ``state == TRANSFORM`` stuck at 1 for ``magnitude_sum``
     - The sums are then cleared in every cycle without an addition. Both
       are accumulated in consecutive cycles and read in the cycle after the
       last addition (``power_sum`` through ``power_mean``), before they clear.
   * - 97: soft buffer port 1 never writes position 140
     - Port 1 never addresses position 140. It carries the odd bits of a
       subcarrier, and at 64-QAM the bit at position 140 (column 4, row 2) is
       bit 4, which port 0 writes.
   * - 101: ``word_valid`` taken as 0 in ``OUTPUT_FLUSH``
     - The output unit then returns to idle while the last word waits, but its
       ``busy`` still includes ``word_valid``, and the decoder starts neither a
       handoff nor a SIG result while it is set.

Mutants 1, 13, 21, 93, 97 and 101 are equivalent at the ports, 13 at the clock
ratio of the specification (at another ratio it could at most move the channel
samples by a cycle). The check replaces a mutant only when its
proof finishes within about a minute, which these sequential arguments do not
on a design of this size.

Reset paths in the netlist
==========================

A reset that takes effect between two clock edges cannot be seen in a
zero-delay RTL simulation, so we look for it in the netlist's timing graph.
The reset path check (``make reset-paths``) times the synthesized netlist in
``func`` at the slow corner with OpenSTA, with the clear and preset arcs of
the flops enabled. A path that starts at ``rst_core_n``, ``rst_cfg_n`` or
``rst_adc_n`` and passes through such an arc is a reset that acts as soon as
the pin falls. No such path may end at:

* an AXI output (``cfg_*``), since a master that samples a ready or valid
  before the edge and the slave's flops at the edge could then disagree on a
  handshake, or
* the data pin of a flop that carries a request or a response across the
  register bridge (``u_axi_slave.request_*`` and ``u_cfg_bridge.response_*``).
  These flops have no reset, and their bits could load from different sides
  of the reset.

The check prints each such endpoint with the reset ports that reach it. It
fails when it finds no AXI output, no request flop or no response flop, and
when no path through a clear arc reaches any other endpoint, since the arcs
would then not be in use. Scan data and enable pins are not endpoints, because
``scan_enable`` holds them off in ``func`` while their setup checks in the
kit's Liberty carry no condition.

CI runs the check on ``synth.v`` and sign-off on ``final.v`` (``make
reset-paths-netlist``). Its fault trial
(``make reset-paths-fault``) runs it on a small netlist of kit cells in
``tests/cases/reset_paths``, with a ready output gated by a synchronizer
that ``rst_core_n`` clears and a request toggle enabled by a flop that
``rst_cfg_n`` clears. The trial passes only if the check fails on exactly
those two endpoints.
