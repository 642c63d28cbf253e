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
command. The block is not signed off. The release run (`make signoff` from
a clean checkout at eeed583, the first section of `runs/release.rst`) ended
with `SIGNOFF FAIL`, and `signoff/pending` lists every open check with its
figure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | release run, eeed583 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | release run, eeed583 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | release run, eeed583 |
| Bench runs on the synthesized and final netlists | all pass | all pass | release run, eeed583 |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | 7,199 registers not proved, most unmatched by name (open) | release run, eeed583 |
| Coverage of lines and branches | 90% | passes | release run, eeed583 |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20 (open) | release run, eeed583 |
| Cells | 214,000 | 106,582, buffers and ties aside | release run, eeed583 |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um | RTL freeze |
| Starting utilization | 54% at 1.4:1 | 54.5% | release run of 126ecb9, gated share check |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | -0.107 ns, TNS -0.3 ns | release run, eeed583 |
| Routed setup and hold, every mode and corner | met | setup -0.730 ns in `func` at slow (open); hold and `shift` met | release run, eeed583 |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 3.252 ns, skew 0.835 ns, window 0.001 ns, u_survivor0 0.053 ns late (open) | release run, eeed583, trunk report of 607453e |
| Clock-pin slew at typical, clock fanout | 150 ps, 8 | met | release run, eeed583 |
| Slew and capacitance | Liberty limits | 4 SRAM data pins over in slew (open) | release run, eeed583 |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS and routing clean | release run, eeed583 |
| Antennas | clean | one net at a ratio of 207 against 200 (open) | release run, eeed583 |
| Workload power | reported | 160.4 mW at typical (clock 76.1, SRAMs 3.6 as estimate, leakage 0.03) | release run, eeed583 |
| Static IR drop | 3% per rail | VDD 0.16%, VSS 0.10% at the typical supply, fed over every TopMetal1 pin | release run, eeed583 |
| Scan shift through every chain | passes | eight chains pass (2,550 x5, 2,545, 150, 240 flops) | release run, eeed583 |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | release run, eeed583 |

![Routed layout](runs/layout.png)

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
described in the Hand-off views document). The netlists behave as the RTL in
every bench run since synthesis leaves out Yosys's `peepopt`
(`runs/netlist_mismatch.rst`). Crossings, structure, size, clocks, hold, the
shift mode, power and IR drop, LVS and routing pass.

What is open, each with its figure in `signoff/pending`:

* The clock tree: its buffer every 200 um and a buffer beside each far
  clock pin met the fanout and clock-slew limits but put the latest sink at
  3.252 ns (3.0 allowed) and clk_core skew at 0.835 ns (0.6 allowed).
* Setup in `func` at the slow corner, -0.730 ns on 47 endpoints of the
  channelizer's FFT multiplier. The demodulator's multiplier was split round
  the SRAM u_survivor1; a placement fence for it stopped global placement
  (`runs/fft_multiplier.rst`).
* The ECO stage (`make eco`) exists but its detailed route does not converge,
  so it is not in the chain to GDS (`runs/eco.rst`).
* Slew on four SRAM data pins, and one antenna net (the diode round has a
  margin since 450c248, not yet run).
* Sign-off's `rtl` proof, which leaves most registers unmatched by name.
* Five surviving mutants, each equivalent or not observable at the ports
  (Verification document, Mutants).
* Fitted wire parasitics exist (`runs/parasitic_estimates.rst`) but stopped
  global-route repair at the utilization limit, so the flow keeps the
  platform's values.

## Release 1.0

Release 1.0 is not made: the block is not signed off, and `signoff run
--release` was not run, since its bars fail on every open item above.
Chip integration can take the views of the release run of eeed583 as a
preliminary hand-off with those items open.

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
| `make eco` | the ECO stage on the routed block (not yet in the chain to GDS) |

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
