# Caloocan-RX

Caloocan-RX is the receive bank of a HaLow access point. An odd-stacked
polyphase filter bank splits one 16 MHz channel (16 Msps complex) into sixteen
1 MHz IEEE 802.11ah channels, and one time-shared demodulator and Viterbi
decoder (64 add-compare-select units) decode every station's packets into bytes
on a 32-bit MAC stream. It is one flat block, `caloocan_rx`, in IHP SG13G2 at
144 MHz, with ten SRAMs, four regional clock gates on a planned `clk_core`
trunk, and an AXI4-Lite register port.

<img src="runs/layout.png" width="480" alt="Routed layout of release run rel14 (1d98701)">

## Targets and results

Each figure comes from the run named, whose record in `runs/` gives its
command. The picture above is the routed block of release run `rel14` (1d98701).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | `rel14`, 1d98701 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | `rel14`, 1d98701 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `rel14`, 1d98701 |
| Bench runs on the synthesized and final netlists | all pass | all pass (24 items) | `rel14`, 1d98701 |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | 83 outputs, 2,728 SRAM inputs and 15,958 of 15,964 registers proved, the rest by random runs | `rel14`, 1d98701 |
| Coverage of lines and branches | 90% | 97.700% and 96.871% | `rel14`, 1d98701 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `rel14`, 1d98701 |
| Cells | 214,000 | 105,553 (buffers and ties aside) | `rel14`, 1d98701 |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um (4,525,536 um2) | RTL freeze, `rel14`, 1d98701 |
| Starting utilization | 54% at 1.4:1 | 54.5% | `rel14`, 1d98701, floorplan checks |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.264 ns | `rel14`, 1d98701 |
| Routed setup and hold, every mode and corner | met | setup in `func` +0.076 ns (slow), +1.431 ns (typical), +2.213 ns (fast), `shift` +4.488 ns. Hold +0.034 ns (`shift`, fast), +0.043 ns (`func`, fast) | `rel14`, 1d98701 |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.833 ns, `clk_core` skew 0.599 ns, window 0.000 ns (slow). Every SRAM port ahead of its capture flops, the least u_ring1 port A by 0.074 ns (slow) and u_contexts by 0.044 ns (fast), u_estimates by 0.141 and 0.054 ns | `rel14`, 1d98701, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | 62.3 ps, at most 8, at most 0.243 ns (`clk_cfg`, slow) | `rel14`, 1d98701 |
| Slew and capacitance | Liberty limits | met (19 items), worst slew 0.462 ns against 0.595 at an SRAM input | `rel14`, 1d98701 |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS clean (283,187 instances, 137,778 nets), routing clean | `rel14`, 1d98701 |
| Antennas | clean | clean | `rel14`, 1d98701 |
| Workload power | reported | 164.5 mW at typical (clock 79.6, sequential 70.4, combinational 10.9, SRAMs 3.6 estimated, leakage 0.03), 100% of 461,966 pins annotated. 132.2 mW at slow (clock 63.1, SRAMs 3.2 estimated, leakage 0.15) | `rel14`, 1d98701. Slow: `make power-slow` in its checkout |
| Static IR drop | 3% per rail at slow | VDD 0.107%, VSS 0.094% at slow (297 assumed TopMetal2 crossings a rail, 200 um pitch). VDD 0.101%, VSS 0.089% at typical (every TopMetal1 pin) | slow: `make power-slow` in `rel14`'s checkout. Typical: `rel14`, 1d98701 |
| Scan shift through every chain | passes | eight chains pass (2,559 x5, 2,555, 150, 240 flops) | `rel14`, 1d98701 |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | `rel14`, 1d98701 |
| Same block from two runs of one commit | identical | databases from synthesis to `final.odb`, DEF and netlist byte-identical, GDS and SPEF equal but for timestamps, the same sign-off timing (`runs/repeatability.rst`). Same flow lines and trunk report from a clean checkout at eight threads and over a kept build at six | `rel11`, `rel11b` (f7f23ed). `rel13`, `rel13c` (b41c7cd). `rel14`, `t4` (1d98701's code) |

## Status

The RTL is frozen at 472220e, and a later change, such as the filter
accumulation of f7f23ed, needs a reason from a report, a review or a failing
test, named in its commit (the physical design document, RTL freeze). The
specifications, review table, model and test vectors, RTL, testbench,
constraints, flow to GDS and hand-off views are complete, and in `rel14` every
check passed. Open items:

* In release 1.1, `clk_core` skew is 0.599 ns against 0.6, set by capture
  flops that the ECO raised for the SRAM clock order, which its clock-tree
  stage does not meet (main's tree now builds the order).
  Trial `t5` (0745191, off main) reaches 0.545 ns with hold at +0.031 ns, under
  the ECO's 0.05 ns (`runs/release.rst`, `runs/clock_tree.rst`).
* The ECO's setup repair sizes cells, swaps pins and isolates weak drivers,
  because the resizer's buffer moves stop on RSZ-0074 (`runs/eco.rst`).
* Setup keeps 0.076 ns at the slow corner. Path classes under 0.3 ns were left
  as they are, with ABC's adders as ripple chains (`runs/worst_paths.rst`).
* Release 1.2 is not signed off. Its first release run, `rel15` (b1f13a4),
  met the new power goal at 84.65 mW against 130 (rel14: 164.5 mW; clock
  26.3 against 79.6 mW, sequential 43.8 against 70.4), and the tree built
  the SRAM clock order with no capture-flop buffer from the ECO. It failed
  sign-off on hold in `shift` at the `clk_adc` inputs (-0.177 ns) and on
  one SRAM input's slew (0.608 ns against 0.595), and the trunk report on
  insertion (3.026 ns against 3.0) and `clk_core` skew (0.717 ns against
  0.6). All came from the flow: the tree's sizing measured slews on nets
  that had lost their estimated wires, and left 2,918 of 2,923 buffers at
  `sg13g2_buf_4`, and the hold repair ran in `func` alone
  (`runs/release.rst`). Trial `p5` ran the fixes over rel15's placement:
  every sign-off check of its block passed, DRC and the power goal
  included, and only `record` failed, against release 1.1's figures
  (setup +0.128 ns, hold +0.049 ns, power 86.51 mW); the
  trunk report passed with insertion 2.869 ns and `clk_core` skew 0.591 ns,
  above the 0.55 ns aim (`runs/release.rst`). A release run of main from a clean checkout is next.
* The flow's timing reads +0.042 ns against sign-off's +0.076 ns in `rel14`,
  since it frees `scan_enable` and `test_mode` (`runs/sta_inputs.rst`).
* Fitted wire parasitics stopped global-route repair at the utilization limit,
  so the flow keeps the platform's values (`runs/parasitic_estimates.rst`).

## Releases

**Release 1.1** is commit 1d98701, signed off with the kit's cell Liberty 0.1.4
at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. To build it, run
`make signoff THREADS=8` in a clean checkout of 1d98701. Its release run
`rel14` did so, with `SIGNOFF_FLAGS=--record` and empty build and home
folders. It ended with `SIGNOFF PASS` (29 passed, and 30 in
`signoff run --release` after it), every own check passed, and
`runs/signoff.csv` is its record. The changes from release 1.0 and the
earlier runs of 1.1 are in `runs/release.rst`. Chip integration takes the
views of this block (`make views`), with the open items above.

**Release 1.0** is commit 07c9e7a, signed off with the flow installation's
cell Liberty 0.1.3. To build it, run `make signoff THREADS=8` in a clean
checkout of 07c9e7a. Its release run `rel9` ended with `SIGNOFF PASS` (29
passed, and 30 in `signoff run --release` after it), and every own check
passed. With the kit's Liberty 0.1.4 its block misses setup by 0.191 ns
(`runs/sta_inputs.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the IHP SG13G2
PDK at `$PDK_ROOT/ihp-sg13g2` with its SRAM macros, Yosys (with `read_slang`),
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and
`tclsh`, in which the stamps resolve the kit's paths. It also needs `signoff`,
the project's sign-off command, which is not part of this repository. Only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | test vectors against the model, sign-off's lock, design, bench, coverage and mutant checks, the co-simulation of the decoder and demodulator against their own netlists with its fault trial, the four-state run on RTL with its fault trial, the bank gate check on RTL with its fault trial, the flow through detailed placement with the floorplan checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis to detailed placement in `build/caloocan_rx/` |
| `make signoff` | the whole flow to GDS, every sign-off check, then the unit co-simulation, four-state, bank gate, scan shift, trunk report and gated share checks with their fault trials, and the hand-off views (about four hours at eight threads) |
| `make views` | the hand-off views of a finished block in `build/caloocan_rx/views/` |
| `make bank-gates` | every bench run on the RTL with the bank gates open and a watch on each gated register; `make bank-gates-fault` is its fault trial |
| `make power-slow` | sign-off's power and IR checks at the slow corner, each rail fed at the assumed TopMetal2 crossings (`signoff/caloocan_rx_slow.toml`, written by `scripts/power_sources.tcl`) |
| `make eco` | the detailed route followed by the ECO on the routed block, in one session (in the chain to GDS) |

make redoes a stage, and every stage after it, when a digest in its stamp
(`build/caloocan_rx/stamps/`) changes or the stamp or output is missing. The
digests cover its scripts, constraints, input database, settings, RTL, the kit
and flow installation files it loads, and its tools' version lines. A tool is
thus known only by its version line, and a kit file only where the Makefiles
name it for its stage (`runs/make_stamps.rst`). `make adopt-stamps` stamps an
older build folder, which must match the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with `caloocan_rx.sv` as the top |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the case generator and the overlap study |
| `tests/cases/` | test vectors written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/Makefile.flow` |
| `scripts/` | the project's own checks, diagnostics and the generator of `signoff/caloocan_rx_slow.toml` |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, physical design, integration notes, review results |
| `runs/` | the table of runs, run records, layout pictures |
