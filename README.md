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
command. The release run `rel9` decides the present state
(`runs/release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from
a clean checkout of 07c9e7a, with an empty build folder and an empty home
folder. It ended with `SIGNOFF PASS` (29 checks passed; frozen, rebuilt,
levels, faults and record had nothing to judge), every own check passed,
and `signoff run --release` after it ended `SIGNOFF PASS` (30 passed, the record within 2% of `runs/signoff.csv`). The slow-corner power
and IR figures come from `make power-slow`'s command on `rel9`'s block, at
5528c49 (`runs/power_slow.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | `rel9`, 07c9e7a |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | `rel9`, 07c9e7a |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `rel9`, 07c9e7a |
| Bench runs on the synthesized and final netlists | all pass | all pass (24 items) | `rel9`, 07c9e7a |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | proved (83 outputs, 2,728 SRAM inputs, 15,892 of 15,898 registers, the rest by random runs) | `rel9`, 07c9e7a |
| Coverage of lines and branches | 90% | 97.688% and 96.842% | `rel9`, 07c9e7a |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `rel9`, 07c9e7a |
| Cells | 214,000 | 105,922, buffers and ties aside | `rel9`, 07c9e7a |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um (4,525,536 um2) | RTL freeze; `rel9`, 07c9e7a |
| Starting utilization | 54% at 1.4:1 | 54.5% | `rel9`, 07c9e7a, gated share check |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.282 ns | `rel9`, 07c9e7a |
| Routed setup and hold, every mode and corner | met | met: setup +0.018 ns in `func` at slow, +1.719 ns at typical, +2.415 ns at fast; `shift` +4.507 ns; hold +0.045 ns (worst, `shift` at fast) | `rel9`, 07c9e7a |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.875 ns, skew 0.524 ns, window 0.003 ns, every SRAM port at least 0.045 ns ahead of its capture flops (0.041 ns at fast), at the slow corner on the scaled extraction | `rel9`, 07c9e7a, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | clock-pin slew 42.9 ps, fanout at most 8, port skew at most 0.254 ns (`clk_core`, slow) | `rel9`, 07c9e7a |
| Slew and capacitance | Liberty limits | met (19 items; worst slew 0.507 ns against 0.595 at an SRAM input) | `rel9`, 07c9e7a |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS clean (284,065 instances, 140,559 nets), routing clean | `rel9`, 07c9e7a |
| Antennas | clean | clean | `rel9`, 07c9e7a |
| Workload power | reported | 167.7 mW at typical (clock 83.7, sequential 69.3, combinational 11.1, SRAMs 3.6 as an estimate, leakage 0.03), 100% of 467,565 pins annotated; 134.9 mW at slow (clock 66.5, SRAMs 3.2 as an estimate, leakage 0.15) | `rel9`, 07c9e7a; slow: `make power-slow`'s command on `rel9`'s block |
| Static IR drop | 3% per rail at slow | VDD 0.093%, VSS 0.104% at the slow corner, fed at 297 assumed TopMetal2 crossings a rail (200 um pitch); VDD 0.083%, VSS 0.097% at typical, fed over every TopMetal1 pin (sign-off) | slow: `make power-slow`'s command on `rel9`'s block; typical: `rel9`, 07c9e7a |
| Scan shift through every chain | passes | eight chains pass (2,548 x5, 2,544, 150, 240 flops) | `rel9`, 07c9e7a |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | `rel9`, 07c9e7a |

The routed block of the release run `rel9`:

![Routed layout of run rel9](runs/layout.png)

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
run `rel9` every sign-off check and every own check passed
(`SIGNOFF PASS`), and `signoff/pending` is empty.

What is open:

* **Setup margin against the kit's newer Liberty.** Sign-off times with the
  flow installation's copy of the cell Liberty (revision 0.1.3); the kit
  holds revision 0.1.4, which is slower, and the flow times with it. The
  release block has 0.018 ns of setup at the slow corner as sign-off reads
  it; read with the kit's Liberty, on the ECO's extraction and sign-off's
  constraints, it misses by 0.191 ns (TNS -1.2 ns) at the slow corner, on
  the same channelizer filter path (`runs/sta_inputs.rst`). Run `rel8`'s
  block kept +0.027 ns that way. A chip that signs off with the kit's
  revision 0.1.4 must close this first.
* The SRAM clock order (each SRAM port's clock ahead of the flops that
  capture its read data) is met by the ECO on the routed block
  (`flow/sram_clock_order.tcl`, 68 delay buffers ahead of 66 capture flops
  in `rel9`), not by the clock-tree stage as the closure plan asked: the
  sixth tree version left u_ring3's port B 0.064 ns late after routing
  (`runs/clock_tree.rst`).
* The ECO's setup repair sizes cells and swaps pins only, and isolates weak
  drivers with a buffer of its own: the resizer's buffer moves take their
  trees from the global routes and stop on a net whose load sits on a
  gcell edge (RSZ-0074, `runs/eco.rst`).
* The flow is not exactly repeatable from the clock tree on: `rel9`'s
  global route differed from the earlier release run's on the same inputs
  and thread count (-0.139 against -0.080 ns after repair), and its ECO
  ended at +0.018 ns at sign-off where `rel8`'s ended at +0.278 ns.
* The flow's timing reads 0.1 to 0.25 ns worse than sign-off's, from the
  kit's Liberty and the freed test ports (`runs/sta_inputs.rst`). `shift`
  was not timed with the kit's Liberty.
* Fitted wire parasitics exist (`runs/parasitic_estimates.rst`) but stopped
  global-route repair at the utilization limit, so the flow keeps the
  platform's values.

## Release 1.0

Release 1.0 is commit 07c9e7a. The block is signed off: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout of 07c9e7a, with an empty build
folder and an empty home folder (run `rel9`), ended with `SIGNOFF PASS`
(29 passed) and every own check passing, and `signoff run
signoff/caloocan_rx.toml --release` after it, in the same checkout, ended
with `SIGNOFF PASS` (30 passed: every release bar met and the record within
2% of `runs/signoff.csv`, which is that run's `--record` output). The
record is in `runs/release.rst`. The open items above stand beside the
release; the first of them, the setup margin against the kit's newer
Liberty, is the one that a chip signed off with that Liberty must close.

Chip integration takes the views of the release run (`make views` on its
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
