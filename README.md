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
command. Two runs decide the present state (`runs/release.rst`):

* The release run of 3be5d5e (`make signoff THREADS=8
  SIGNOFF_FLAGS=--record` from a clean checkout, empty home folder), whose
  checkout moved to 792765b before its ECO stage ran (only the ECO's
  scripts changed), ended with `SIGNOFF FAIL` on one item: setup in `func`
  at the slow corner, -0.120 ns on 4 endpoints. Every other sign-off check
  and every own check passed.
* Run `rel8`: the same command in a clean checkout of e93ac23, whose
  build folder held the stages up to the global route from that release
  run (no file that they read changed), so that make ran the ECO stage,
  fill, finish, sign-off and the own checks. Its ECO puts a strong buffer
  beside the weak drivers of the failing path. It ended with
  `SIGNOFF PASS` (28 checks passed; lock, frozen, rebuilt, levels, faults
  and record had nothing to judge), and every own check passed.

`signoff run --release` on run `rel8`'s block also ended `SIGNOFF PASS`.
The block is not yet signed off by a release run from a clean checkout,
and release 1.0 is not made (below).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | `rel8`, e93ac23 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | `rel8`, e93ac23 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `rel8`, e93ac23 |
| Bench runs on the synthesized and final netlists | all pass | all pass (24 items) | `rel8`, e93ac23 |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | proved (83 outputs, 2,728 SRAM inputs, 15,892 of 15,898 registers, the rest by random runs) | `rel8`, e93ac23 |
| Coverage of lines and branches | 90% | 97.688% and 96.842% | `rel8`, e93ac23 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `rel8`, e93ac23 |
| Cells | 214,000 | 105,922, buffers and ties aside | `rel8`, e93ac23 |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um | RTL freeze |
| Starting utilization | 54% at 1.4:1 | 54.5% | `rel8`, e93ac23, gated share check |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.282 ns | release run, 3be5d5e |
| Routed setup and hold, every mode and corner | met | met: setup +0.278 ns in `func` at slow, +1.759 ns at typical, +2.450 ns at fast; shift +4.519 ns; hold +0.045 ns (worst, `shift` at fast); -0.120 ns on 4 endpoints in the release run | `rel8`, e93ac23; release run, 3be5d5e to 792765b |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.890 ns, skew 0.533 ns, window 0.003 ns, every SRAM port ahead of its capture flops, at the slow corner on the scaled extraction | `rel8`, e93ac23, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | clock-pin slew 42.6 ps, fanout at most 8, port skew at most 0.259 ns (`clk_core`, slow) | `rel8`, e93ac23 |
| Slew and capacitance | Liberty limits | met (19 items) | `rel8`, e93ac23 |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS clean (283,993 instances, 140,612 nets), routing clean | `rel8`, e93ac23 |
| Antennas | clean | clean | `rel8`, e93ac23 |
| Workload power | reported | 167.8 mW at typical (clock 83.7, sequential 69.3, combinational 11.1, SRAMs 3.6 as an estimate, leakage 0.03), 100% of 467,648 pins annotated; 134.9 mW at slow (clock 66.5, SRAMs 3.2, leakage 0.15) | `rel8`, e93ac23; slow: `make power-slow` on `rel8`'s block (`runs/power_slow.rst`) |
| Static IR drop | 3% per rail at slow | VDD 0.092%, VSS 0.115% at the slow corner, fed at 297 assumed TopMetal2 crossings a rail (200 um pitch); VDD 0.082%, VSS 0.105% at typical, fed over every TopMetal1 pin (sign-off) | slow: `make power-slow` on `rel8`'s block; typical: `rel8`, e93ac23 |
| Scan shift through every chain | passes | eight chains pass (2,548 x5, 2,544, 150, 240 flops) | `rel8`, e93ac23 |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | `rel8`, e93ac23 |

The routed block of run `rel8`:

![Routed layout of run rel8](runs/layout.png)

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
synthesis to GDS with its checks and its ECO stage, and the hand-off views
(`make views`, described in the Hand-off views document). In the release
run of 3be5d5e every sign-off check but setup passed, and so did every own
check (`runs/release.rst`). In run `rel8` every sign-off check and every
own check passed (`SIGNOFF PASS`), and `signoff/pending` is empty.

What is open:

* A release run from a clean checkout that reaches `SIGNOFF PASS`: `rel8`
  ran from the stage that changed, not from an empty build folder. The flow
  of e93ac23 reproduces the release run's stages before the ECO (the same
  inputs and eight threads), but that was not shown by a run of its own.
* The SRAM clock order (each SRAM port's clock ahead of the flops that
  capture its read data) is met by the ECO on the routed block
  (`flow/sram_clock_order.tcl`, 101 delay buffers ahead of 81 capture
  flops), not by the clock-tree stage: the sixth tree version left u_ring3's
  port B 0.064 ns late after routing (`runs/clock_tree.rst`).
* The ECO's setup repair sizes cells and swaps pins only, and isolates weak
  drivers with a buffer of its own: the resizer's buffer moves take their
  trees from the global routes and stop on a net whose load sits on a
  gcell edge (RSZ-0074, `runs/eco.rst`).
* Sign-off times with the flow installation's copy of the cell Liberty
  (revision 0.1.3), the flow with the kit's (0.1.4), which is slower: on run
  `rel8`'s block, sign-off's extraction and constraints, the kit's Liberty
  leaves +0.027 ns of setup at the slow corner and +0.024 ns of hold at the
  fast one in `func`, against +0.278 and +0.070 ns (`runs/sta_inputs.rst`).
  This, and the flow's freed test ports, make the flow's timing read 0.1 to
  0.25 ns worse than sign-off's. `shift` was not timed with the kit's
  Liberty.
* Fitted wire parasitics exist (`runs/parasitic_estimates.rst`) but stopped
  global-route repair at the utilization limit, so the flow keeps the
  platform's values.

## Release 1.0

Release 1.0 is not made. The release bar asks for `make signoff` from a
clean checkout at the release commit, then `signoff run --release`. The
clean release run of 3be5d5e missed setup by 0.120 ns; the change that
closes it (e93ac23) has been shown only by run `rel8`, from the stage that
changed. `signoff run --release` ran in run `rel8` after its sign-off, at
9644060 (the same flow and design as e93ac23), and ended `SIGNOFF PASS`
(29 passed; `runs/release.rst`). What remains for release 1.0 is `make
signoff` from a clean checkout with an empty build folder at the release
commit, then `signoff run --release` after it. Until that run passes, the
block's `SIGNOFF PASS` rests on run `rel8` alone.



Chip integration can take the views of run `rel8` (`make views` on its
block, in `build/caloocan_rx/views/`), with the open items above.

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
| `make power-slow` | sign-off's power and IR checks at the slow corner, each rail fed at the assumed TopMetal2 crossings (`signoff/caloocan_rx_slow.toml`, written by `scripts/power_sources.tcl`) |
| `make eco` | the detailed route followed by the ECO on the routed block, in one session (in the chain to GDS) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `caloocan_rx.sv` is the top |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the case generator and the overlap study |
| `tests/cases/` | test vectors written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/Makefile.flow` |
| `scripts/` | the project's own checks, diagnostics and the generator of `signoff/caloocan_rx_slow.toml` |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, physical design, integration notes, review results |
| `runs/` | the table of runs, run records, layout pictures |
