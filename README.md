# Caloocan-RX

Caloocan-RX is the receive bank of a HaLow access point. It takes one 16 MHz
channel as 16 Msps complex samples, splits it into sixteen 1 MHz IEEE 802.11ah
channels with an odd-stacked polyphase filter bank, and decodes every
station's packets with one time-shared demodulator and one Viterbi decoder
(64 add-compare-select units) into bytes on a 32-bit MAC stream. It is one
flat block, `caloocan_rx`, in IHP SG13G2 at 144 MHz, with ten SRAMs, four
regional clock gates on a planned `clk_core` trunk, and an AXI4-Lite register
port.

## Targets and results

Figures come from the runs named; a run's record in `runs/` gives its
command. The block is not signed off. The last complete release run
(`make signoff` from a clean checkout at e613362, `runs/release.rst`) ended
with `SIGNOFF FAIL`, and `signoff/pending` lists every open check with its
figure. The release run of dccba21 stopped in the ECO stage, before GDS.
Build `rel6b` finished that run's routed block with the flow of 0201c15
(fill and finish) and ran sign-off's timing and layout checks on it, but not
DRC, LVS or the gate-level checks (`runs/release.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | release run, e613362 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | release run, e613362 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | release run, e613362 |
| Bench runs on the synthesized and final netlists | all pass | all pass (24 items) | release run, e613362 |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | proved (83 outputs, 2,728 SRAM inputs, 15,892 of 15,898 registers, the rest by random runs) | release run, e613362 |
| Coverage of lines and branches | 90% | 97.6% and 96.7% | release run, e613362 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 by the twelve runs of `design.json` alone (25 of 30 in the release run of e613362, which ran `soft_erasure` as an extra bench) | `signoff run --only bench,coverage,mutants` on f418e77's change; release run, e613362 |
| Cells | 214,000 | 105,922, buffers and ties aside | release run, e613362 |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um | RTL freeze |
| Starting utilization | 54% at 1.4:1 | 54.5% | release run, e613362, gated share check |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.343 ns (+0.282 ns at density 0.68) | release run, e613362 (trial `t11`, e613362 with density 0.68) |
| Routed setup and hold, every mode and corner | met | setup -0.802 ns in `func` at slow, 10 endpoints, hold met (open); setup -0.521 ns, 27 endpoints, hold met in `rel6b`; -0.052 ns with the ECO in `t13` | release run, e613362; build `rel6b`, 0201c15; trial `t13`, e218d42 |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.736 ns, skew 1.867 ns, two SRAMs up to 0.030 ns late (open); in `rel6b`, with sign-off's scaled extraction, insertion 2.884 ns, skew 0.528 ns, window 0.005 ns, two SRAMs up to 0.064 ns late | release run, e613362 and build `rel6b`, 0201c15, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | slew and fanout met, port skew 1.356 ns (open); all met in `t12` and `rel6b` | release run, e613362; trial `t12`, 33cd3f5; build `rel6b`, 0201c15 |
| Slew and capacitance | Liberty limits | met | release run, e613362; trial `t12`, 33cd3f5; build `rel6b`, 0201c15 |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS and routing clean; routing clean in `rel6b` | release run, e613362; build `rel6b`, 0201c15 |
| Antennas | clean | clean after the diode rounds (one in the release run, three in `rel6b`) | release run, e613362; build `rel6b`, 0201c15 |
| Workload power | reported | 156.7 mW at typical, 100% of 462,585 pins annotated | release run, e613362 |
| Static IR drop | 3% per rail | VDD 0.090%, VSS 0.128% at the typical supply, fed over every TopMetal1 pin | release run, e613362 |
| Scan shift through every chain | passes | eight chains pass (2,548 x5, 2,544, 150, 240 flops) | release run, e613362 |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | release run, e613362 |

The routed block of build `rel6b`:

![Routed layout of build rel6b](runs/layout.png)

## Status

RTL freeze is declared at commit 472220e. The cell area at the floorplan
gives a starting utilization of 54.5% in a die of 2509.92 x 1803.06 um
(1.39:1), with the 150 um keep-out centred at 40% of the width from the
west and 45% of the height from the south. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. No RTL changed after it.

What is closed: the specification and the interface specification, the
review table, the reference model and its test vectors, the full RTL, the
self-checking testbench, the constraints of both modes, the flow from
synthesis to GDS with its checks, and the hand-off views (`make views`,
described in the Hand-off views document). The final netlist is proved equal
to the RTL by sign-off's `rtl` check since synthesis keeps memories' words
and read flops (`flow/synth.tcl`), and behaves as the RTL in every bench run.
Crossings, structure, size, coverage, hold, electrical rules, antennas,
the shift mode, power and IR drop, DRC, LVS and routing pass in the release
run of e613362.

What is open, each with its figure in `signoff/pending`:

* Setup in `func` at the slow corner: -0.802 ns on 10 endpoints of the
  demodulator's FFT multiplier in the release run of e613362, whose halves
  the placer put on both sides of an SRAM (`runs/fft_multiplier.rst`). A
  placement density of 0.68 keeps the multiplier together (33cd3f5), and the
  worst paths are now weak drivers on long nets: trial `t12` read -0.423 ns
  at sign-off, with hold -0.022 ns on two scan data pins, and build `rel6b`
  read -0.521 ns on 27 endpoints with hold met.
* The ECO stage (`make eco`, `runs/eco.rst`) now runs in the detailed
  router's own session, repairs on an extraction with sign-off's
  capacitance scaling in a session of its own, and its route converges. In
  trial `t13` it took sign-off's setup from -0.423 to -0.052 ns and hold to
  +0.045 ns, though with faults since fixed. It is not in the chain to GDS:
  the release run of dccba21 stopped in its repair (RSZ-0074), trial `t14`
  in its incremental global route (GRT-0116), and trial `t15`, with that
  congestion allowed, in its first diode round (DRT-0352), all on stored
  guides that no longer cover every pin of some nets.
* The clock tree (`runs/clock_tree.rst`): port skew failed in the release
  run of e613362 on a cloned inverter, fixed in 33cd3f5 and met in `t12`.
  SRAM clock pins came out up to 0.044 ns after their capture flops in `t12`
  at sign-off's scaled extraction; dccba21 raises them less and narrows the
  spread, but in `rel6b` u_ring3's port B was still 0.064 ns late.
* Fitted wire parasitics exist (`runs/parasitic_estimates.rst`) but stopped
  global-route repair at the utilization limit, so the flow keeps the
  platform's values. The flow's extractions now read with sign-off's
  capacitance scaling, and time about 0.2 ns worse than sign-off on the same
  block (trial `e3`), which was not traced.

The mutant figure that binds at a release is closed: the `soft_erasure`
packets now run inside `lone`, and the twelve runs of `design.json` catch
26 of 30 and 17 of 20 in `signoff run --only bench,coverage,mutants`
(Verification document, Mutants), and in CI.

## Release 1.0

Release 1.0 is not made: the block is not signed off, and `signoff run
--release` was not run, since no release run reached sign-off after
e613362 and its bars fail on every open item above. Chip integration can
take the views of the release run of e613362 as a preliminary hand-off with
those items open.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs:

* `signoff`, the project's sign-off command, which is not part of this
  repository. Only its `SIGNOFF PASS` counts as signed off.
* Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout,
  and Python 3 with NumPy.
* The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

| Command | What it does |
|---|---|
| `make ci` | test vectors against the model, sign-off's lock, design, bench, coverage and mutant checks, the co-simulation of the decoder and demodulator against their own netlists with its fault trial, the four-state run on RTL with its fault trial, the flow through detailed placement with the floorplan checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis to detailed placement in `build/caloocan_rx/` |
| `make signoff` | the whole flow to GDS, every sign-off check, then the unit co-simulation, four-state, scan shift, trunk report and gated share checks with their fault trials, and the hand-off views (about four hours at eight threads) |
| `make views` | the hand-off views of a finished block in `build/caloocan_rx/views/` |
| `make eco` | the detailed route followed by the ECO on the routed block, in one session (not in the chain to GDS) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `caloocan_rx.sv` is the top |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the case generator and the overlap study |
| `tests/cases/` | test vectors written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/Makefile.flow` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, physical design, integration notes, review results |
| `runs/` | the table of runs, run records, layout pictures |
