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
command. The release run `rel14` decides the present state
(`runs/release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from
a clean checkout of 1d98701, with an empty build folder and an empty home
folder, timed at the three locked corners with the kit's cell Liberty
(revision 0.1.4). It ended with `SIGNOFF PASS` (29 checks passed; frozen,
rebuilt, levels, faults and record had nothing to judge), and every own
check passed (`make signoff` rc 0). `signoff run --release` after it ended
`SIGNOFF PASS` (30 passed, the record within 2% of `runs/signoff.csv`). The
slow-corner power and IR figures come from `make power-slow` in the same
checkout.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | `rel14`, 1d98701 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | `rel14`, 1d98701 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `rel14`, 1d98701 |
| Bench runs on the synthesized and final netlists | all pass | all pass (24 items) | `rel14`, 1d98701 |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | proved (83 outputs, 2,728 SRAM inputs, 15,958 of 15,964 registers, the rest by random runs) | `rel14`, 1d98701 |
| Coverage of lines and branches | 90% | 97.700% and 96.871% | `rel14`, 1d98701 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `rel14`, 1d98701 |
| Cells | 214,000 | 105,553, buffers and ties aside | `rel14`, 1d98701 |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um (4,525,536 um2) | RTL freeze; `rel14`, 1d98701 |
| Starting utilization | 54% at 1.4:1 | 54.5% | `rel14`, 1d98701, floorplan checks |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.264 ns | `rel14`, 1d98701 |
| Routed setup and hold, every mode and corner, kit's Liberty 0.1.4 | met | met: setup +0.076 ns in `func` at slow, +1.431 ns at typical, +2.213 ns at fast; `shift` +4.488 ns; hold +0.034 ns (worst, `shift` at fast), +0.043 ns in `func` at fast | `rel14`, 1d98701 |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.833 ns, `clk_core` skew 0.599 ns, window 0.000 ns at the slow corner; every SRAM port ahead of its capture flops at both corners (the least: u_ring1 port A by 0.074 ns at slow, u_contexts by 0.044 ns at fast; u_estimates by 0.141 and 0.054 ns) | `rel14`, 1d98701, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | clock-pin slew 62.3 ps, fanout at most 8, port skew at most 0.243 ns (`clk_cfg`, slow) | `rel14`, 1d98701 |
| Slew and capacitance | Liberty limits | met (19 items; worst slew 0.462 ns against 0.595 at an SRAM input) | `rel14`, 1d98701 |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS clean (283,187 instances, 137,778 nets), routing clean | `rel14`, 1d98701 |
| Antennas | clean | clean | `rel14`, 1d98701 |
| Workload power | reported | 164.5 mW at typical (clock 79.6, sequential 70.4, combinational 10.9, SRAMs 3.6 as an estimate, leakage 0.03), 100% of 461,966 pins annotated; 132.2 mW at slow (clock 63.1, SRAMs 3.2 as an estimate, leakage 0.15) | `rel14`, 1d98701; slow: `make power-slow` in `rel14`'s checkout |
| Static IR drop | 3% per rail at slow | VDD 0.107%, VSS 0.094% at the slow corner, fed at 297 assumed TopMetal2 crossings a rail (200 um pitch); VDD 0.101%, VSS 0.089% at typical, fed over every TopMetal1 pin (sign-off) | slow: `make power-slow` in `rel14`'s checkout; typical: `rel14`, 1d98701 |
| Scan shift through every chain | passes | eight chains pass (2,559 x5, 2,555, 150, 240 flops) | `rel14`, 1d98701 |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | `rel14`, 1d98701 |
| Same block from two runs of one commit | identical | every database from synthesis to `final.odb`, the DEF and the netlist byte-identical; GDS and SPEF equal but for timestamps; the same sign-off timing figures (`rel11` and `rel11b`, f7f23ed, `runs/repeatability.rst`); the same flow lines and trunk report from a clean checkout at eight threads and over a kept build at six (`rel13` and `rel13c`, b41c7cd; `rel14` of 1d98701 and trial `t4` of the same code) | `rel11`, `rel11b`; `rel13`, `rel13c`; `rel14`, `t4` |

The routed block of the release run `rel14`:

![Routed layout of run rel14](runs/layout.png)

## Status

RTL freeze is declared at commit 472220e. The cell area at the floorplan
gives a starting utilization of 54.5% in a die of 2509.92 x 1803.06 um
(1.39:1), with the 150 um keep-out centred at 40% of the width from the
west and 45% of the height from the south. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One RTL change followed it: the channelizer filter's accumulation
(f7f23ed), for the setup miss that the kit's Liberty showed
(`runs/worst_paths.rst`).

What is closed: the specification and the interface specification, the
review table, the reference model and its test vectors, the full RTL, the
self-checking testbench, the constraints of both modes, the flow from
synthesis to GDS with its checks and its ECO stage, and the hand-off views
(`make views`, described in the Hand-off views document). In the release
run `rel14` every sign-off check passed (`SIGNOFF PASS`, with `--release`
too), and every own check.

What is open:

* **`clk_core` skew margin.** The SRAM clock order is met in `rel14`, but
  `clk_core` skew is 0.599 ns against the limit of 0.6, and its latest sink
  is one of u_estimates' raised capture flops. The ECO inserts their delay
  buffers at the flops, which lie in a strip along the SRAM where standard
  cells fill 97% of the area, and its legalization moved the new cells up to
  118.4 um away, so the routed raise is larger than the ECO measured
  (`runs/release.rst`, the attempts section). Trial `t5` (commit 0745191,
  not on main) gives one buffer to the short flops of each clock net in
  place of one to each flop: skew 0.545 ns and the trunk report passed over
  a kept build, but hold at the fast corner fell to +0.031 ns, below the
  ECO's 0.05 ns target. Before the SRAM order passed in `rel14`, three
  attempts failed (trial `t2`, runs `rel12c` and `rel13`, in the same
  section).
* The SRAM clock order (each SRAM port's clock ahead of the flops that
  capture its read data) is met by the ECO on the routed block
  (`flow/sram_clock_order.tcl`: u_estimates' two own delay buffers sized up
  to sg13g2_buf_8 and 96 capture-flop buffers in `rel14`), not by the
  clock-tree stage as the closure plan asked (`runs/clock_tree.rst`). The
  clock-tree stage raised that SRAM with two delay buffers of its own on
  placement estimates, behind a repeater whose routed net is slow.
* The ECO's setup repair sizes cells and swaps pins only, and isolates weak
  drivers with a buffer of its own: the resizer's buffer moves take their
  trees from the global routes and stop on a net whose load sits on a
  gcell edge (RSZ-0074, `runs/eco.rst`).
* The setup margin at the slow corner is 0.076 ns. The classes of paths
  that pass with under 0.3 ns (the MAC input `mac_ready`, the filter's
  output add, the decoder's branch-metric fanout, the demodulator's FFT
  control decode) are listed with their causes in `runs/worst_paths.rst`,
  and were left as they are. ABC maps every cone shallower than the block's
  deepest one for area, so adders come out as ripple chains, and a global
  delay target does not change that (`runs/worst_paths.rst`).
* The flow's timing reads a little worse than sign-off's, since it frees
  `scan_enable` and `test_mode` (`runs/sta_inputs.rst`): +0.042 ns against
  +0.076 ns in `rel14`.
* Fitted wire parasitics exist (`runs/parasitic_estimates.rst`) but stopped
  global-route repair at the utilization limit, so the flow keeps the
  platform's values.
* Stamps know a tool only by its version line, so a tool rebuilt with the
  same line, or a changed library that it loads, goes unseen. The kit files
  of each stage are named in the Makefiles, so a script that starts to load
  another kit file must be named there too (`runs/make_stamps.rst`).

## Release 1.1

Release 1.1 is commit 1d98701. Sign-off passes with the kit's cell Liberty,
revision 0.1.4, at the three corners that the locked limits name
(slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C): `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout of 1d98701, with an empty build
folder and an empty home folder (run `rel14`), ended with `SIGNOFF PASS`
(29 passed) and every own check passing (`make signoff` rc 0), and
`signoff run --release` in the same checkout with `SIGNOFF PASS` (30
passed). `runs/signoff.csv` is that run's `--record` output, and the record
is in `runs/release.rst`. The two release runs before it failed the
project's own trunk report on the SRAM clock order: `rel11` of f7f23ed by
0.001 ns at the fast corner, `rel13` of b41c7cd by 0.005 ns at the slow
corner; their records stay in `runs/release.rst`.

What changed from release 1.0, and why:

* **Sign-off Liberty.** Release 1.0 was signed off with the flow
  installation's Liberty 0.1.3. With the kit's 0.1.4 its block missed setup
  by 0.191 ns on the channelizer filter's accumulation.
* **Filter accumulation (RTL, f7f23ed).** The accumulation is added in two
  halves on consecutive cycles, with no selected accumulator, so neither the
  31-bit carry chain nor the select's 127-load fanout tree is in one cycle
  any more. The outputs are the same in every cycle.
* **A repeatable flow (bb7d379).** The clock-tree stage buffered its slow
  and far clock pins in the order of their Tcl handles, which are memory
  addresses, so two runs of one placement named the buffers differently and
  diverged from there. The pins are now taken in the order of their names,
  and two runs of f7f23ed gave the same block (`runs/repeatability.rst`).
* **Stages redone by content (7e9b948).** make decides what to redo from
  digests of what each stage reads, not from file dates, so a fresh clone
  over a kept build folder redoes nothing (`runs/make_stamps.rst`).
* **Placement repair (d67457d).** Chained rebuffer cells are taken out after
  the placement repair, as after the tree.
* **Final timing in both modes (2af5491).** The finish stage also times
  `shift` on the final extraction, and the ECO repairs hold to 0.05 ns.
* **SRAM clock order at both corners (0b5437d, b41c7cd, 1d98701).** The
  ECO measures the order at the slow and the fast corner, and brings a late
  SRAM earlier by sizing up the delay buffers that the tree put ahead of its
  pin alone, before it raises capture flops. Sizing leaves every net, and so
  the extraction that the ECO times, as it was; removing such a buffer
  crashed the ECO's detailed router, and bypassing it left the ECO timing
  the joined net without its wire.

Chip integration takes the views of the release run (`make views` on its
block, in `build/caloocan_rx/views/`), timed with the same Liberty as
sign-off, with the open items above.

## Release 1.0

Release 1.0 is commit 07c9e7a. The block was signed off with the flow
installation's cell Liberty (revision 0.1.3): `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout of 07c9e7a (run `rel9`) ended
with `SIGNOFF PASS` (29 passed) and every own check passing, and `signoff
run signoff/caloocan_rx.toml --release` after it ended with `SIGNOFF PASS`
(30 passed). Its block misses setup by 0.191 ns with the kit's Liberty 0.1.4
(`runs/sta_inputs.rst`), which release 1.1 closes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs:

* `signoff`, the project's sign-off command, which is not part of this
  repository. Only its `SIGNOFF PASS` counts as signed off.
* Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout,
  Python 3 with NumPy, and `tclsh` (the stamps read the kit's paths from the
  flow settings).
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

make decides by content what to redo. Each stage keeps a stamp in
`build/caloocan_rx/stamps/` with the digests of its scripts, the constraints,
its input database, the RTL for synthesis, and the settings that it reads,
and runs again only when one of them changes or its stamp or output is
missing (`runs/make_stamps.rst`). The stamp also holds the digests of the
kit and flow installation files that the stage loads and the version lines
of its tools, so a change of the kit or of a tool redoes the stages that
read it and every stage after them. `make adopt-stamps` stamps a build
folder made before the stamps, which must match the checkout.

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
