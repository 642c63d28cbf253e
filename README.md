# Caloocan-RX

Caloocan-RX is the receive bank of a HaLow access point. An odd-stacked
polyphase filter bank splits one 16 MHz channel (16 Msps complex) into sixteen
1 MHz IEEE 802.11ah channels, and one time-shared demodulator and Viterbi
decoder (64 add-compare-select units) decode every station's packets into bytes
on a 32-bit MAC stream. It is one flat block, `caloocan_rx`, in IHP SG13G2 at
144 MHz, with ten SRAMs, four regional clock gates on a planned `clk_core`
trunk, and an AXI4-Lite register port.

<img src="runs/layout.png" width="480" alt="Routed layout of release run rel17 (6d5b07e)">

## Targets and results

Each figure comes from the run named, whose record in `runs/` gives its
command. The picture above is the routed block of release run `rel17` (6d5b07e).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | `rel17`, 6d5b07e |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | `rel17`, 6d5b07e |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `rel17`, 6d5b07e |
| Bench runs on the synthesized and final netlists | all pass | all pass | `rel17`, 6d5b07e |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | 83 outputs, 2,728 SRAM inputs and 15,976 of 15,982 registers proved, the rest by random runs | `rel17`, 6d5b07e |
| Coverage of lines and branches | 90% | 97.711% and 96.619% | `rel17`, 6d5b07e |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `rel17`, 6d5b07e |
| Cells | 214,000 | 106,347 (buffers and ties aside) | `rel17`, 6d5b07e |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um (4,525,536 um2) | RTL freeze, `rel17`, 6d5b07e |
| Starting utilization | 54% at 1.4:1 | 54.6% | `rel17`, 6d5b07e, gated share check |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.021 ns | `rel17`, 6d5b07e |
| Routed setup and hold, every mode and corner | met | setup in `func` +0.112 ns (slow), +1.653 ns (typical), +2.376 ns (fast), `shift` +4.594 ns. Hold +0.023 ns (both modes, fast) | `rel17`, 6d5b07e |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.907 ns, `clk_core` skew 0.515 ns, window 0.000 ns (slow). Every SRAM port ahead of its capture flops, the least u_survivor1 by 0.055 ns (slow) and 0.020 ns (fast), with 120 ECO delay buffers ahead of capture flops | `rel17`, 6d5b07e, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | 78.0 ps, at most 8, at most 0.250 ns (`clk_adc`, slow) | `rel17`, 6d5b07e |
| Slew and capacitance | Liberty limits | met, worst slew 0.426 ns against 0.595 at an SRAM input | `rel17`, 6d5b07e |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS clean (291,083 instances, 137,734 nets), routing clean | `rel17`, 6d5b07e |
| Antennas | clean | clean | `rel17`, 6d5b07e |
| Workload power | at most 130 mW at typical (goal) | 87.4 mW at typical (clock 28.9, sequential 44.0, combinational 11.0, SRAMs 3.6 estimated, leakage 0.03), 100% of 462,574 pins annotated. 71.1 mW at slow (clock 23.4, SRAMs 3.2 estimated, leakage 0.13) | `rel17`, 6d5b07e. Slow: `make power-slow` in its checkout |
| Static IR drop | 3% per rail at slow | VDD 0.116%, VSS 0.130% at slow (297 assumed TopMetal2 crossings a rail, 200 um pitch). VDD 0.107%, VSS 0.124% at typical (every TopMetal1 pin) | slow: `make power-slow` in `rel17`'s checkout. Typical: `rel17`, 6d5b07e |
| Scan shift through every chain | passes | eight chains pass (2,562 x5, 2,559, 150, 240 flops) | `rel17`, 6d5b07e |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | `rel17`, 6d5b07e |
| Same block from two runs of one commit | identical | databases from synthesis to `final.odb`, DEF and netlist byte-identical, GDS and SPEF equal but for timestamps, the same sign-off timing (`runs/repeatability.rst`). Same flow lines and trunk report from a clean checkout at eight threads and over a kept build at six. The same slack lines from the tree to the finish, and the same sign-off slack, in `rel16` (clean checkout, eight threads) and `p5` (the same flow code over rel15's placement, seven threads). `rel17` (eight threads) repeated `p6`'s placement (four threads) and `p7`'s tree and global route line for line | `rel11`, `rel11b` (f7f23ed). `rel13`, `rel13c` (b41c7cd). `rel14`, `t4` (1d98701's code). `rel16` (dfbb3f6), `p5` (6b50719) |

## Status

The RTL is frozen at 472220e, and a later change, such as the filter
accumulation of f7f23ed or the bank clock gates of release 1.2, needs a reason
from a report, a review or a failing test, named in its commit (the physical
design document, RTL freeze). The specifications, review table, model and test
vectors, RTL, testbench, constraints, flow to GDS and hand-off views are
complete, and in `rel17` sign-off and every own check passed. Open items:

* `signoff run --release` was not run to its end for release 1.3: it started
  after `rel17`'s record run and was stopped with the session
  (`runs/release.rst`).

* The tree's SRAM floor lead of 0.07 ns leaves the least SRAM port
  (u_survivor1) 0.055 ns ahead of its capture flops at slow and 0.020 ns at
  fast in `rel17` (0.209 and 0.084 ns with 0.12 in `rel16`), and the ECO
  raised 208 capture flops with 120 delay buffers to keep 0.04 ns at slow.
* The tree's latest leaf estimate (2.824 ns, on the MAC tap) lies above its
  late-leaf step's threshold and is left there; why was not traced
  (`runs/release.rst`, trials c1 and p7).
* The ECO's sizing moves resized cells up to 51 um, which its own figure
  does not see, so it repairs a second round from the extraction when the
  first leaves under +0.02 ns (not needed in `rel17`).
* The ECO's setup repair sizes cells, swaps pins and isolates weak drivers,
  because the resizer's buffer moves stop on RSZ-0074 (`runs/eco.rst`).
* Setup keeps 0.112 ns at the slow corner. Path classes under 0.3 ns were left
  as they are, with ABC's adders as ripple chains (`runs/worst_paths.rst`).
* The flow frees `scan_enable` and `test_mode`, so its timing can read below
  sign-off's (+0.042 against +0.076 ns in `rel14`; both +0.128 ns in `rel16`,
  `runs/sta_inputs.rst`).
* The flow's hold repair covers `shift` by copying that mode's minimum input
  delay of 0.0 ns on `adc_data`, `adc_valid` and `scan_in[7]` into `func`
  (`flow/settings.tcl`), so a change of those constraints must be made in
  both places.
* Fitted wire parasitics stopped global-route repair at the utilization limit,
  so the flow keeps the platform's values (`runs/parasitic_estimates.rst`).
* Scan capture does not observe the bank gates' enables (the specification,
  Bank clock gates).

## Releases

**Release 1.3** is commit 6d5b07e, signed off with the kit's cell Liberty
0.1.4 at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. It mends four
faults of the register port and the abort count under resets (design review
P1 to P4), and its flow builds the clock tree to a tighter span and repairs
in a second ECO round when the first leaves too little. To build it, run
`make signoff THREADS=8` in a clean checkout of 6d5b07e. Its release run
`rel17` did so with empty build and home folders; its combined
`SIGNOFF_FLAGS="--record --release"` was refused by the signoff command, so
`signoff run signoff/caloocan_rx.toml --record` ran by hand in the same
checkout after it. That ended with `SIGNOFF PASS` (29 passed), every own check
passed, and `runs/signoff.csv` is its record. `signoff run --release` had not
ended when this was written, so for release 1.3 it was not run to its end.
No ECO or metal patch outside the flow belongs to release 1.2's layout, so
none is kept: `rel17` lays the block out anew. Commits after 6d5b07e change
documents and run records only: the interface specification and the
specification (bd1d2a6) and the register port under `rst_core_n`
(7fa2e5b). The changes and the runs of 1.3 are in `runs/release.rst`.

**Release 1.2** is commit dfbb3f6, signed off with the kit's cell Liberty 0.1.4
at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. To build it, run
`make signoff THREADS=8` in a clean checkout of dfbb3f6. Its release run
`rel16` did so, with `SIGNOFF_FLAGS=--record` and empty build and home
folders. It ended with `SIGNOFF PASS` (29 passed, and 30 in
`signoff run --release` after it), every own check passed, and
`runs/signoff.csv` is its record. Release 1.2 cuts the workload power at
typical from 164.5 mW (release 1.1, run `rel14`) to 86.5 mW, below the
project's goal of 130 mW. Ten bank clock gates behind the regional gates
stop the clock of register banks that load in a small share of cycles, and
the clock tree sizes its two lowest levels to their loads and builds the SRAM
clock order itself, where release 1.1's ECO delayed 96 capture flops.

| Power at typical (mW) | Release 1.1 (`rel14`) | Release 1.2 (`rel16`) |
|---|---|---|
| Clock tree | 79.6 | 28.1 |
| Registers | 70.4 | 43.8 |
| Logic | 10.9 | 11.0 |
| SRAMs (estimate) | 3.6 | 3.6 |
| Total | 164.5 | 86.5 |

The clock tree's share fell with fewer, sized buffers behind the gates and
the SRAM order built into the tree, and the registers' share with clock pins
that the bank gates hold still. The changes and the earlier runs of 1.2 are in
`runs/release.rst`. Chip integration takes the views of this block (`make
views`), with the open items above.

**Release 1.1** is commit 1d98701, signed off with the kit's cell Liberty 0.1.4
at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. To build it, run
`make signoff THREADS=8` in a clean checkout of 1d98701. Its release run
`rel14` did so, with `SIGNOFF_FLAGS=--record` and empty build and home
folders. It ended with `SIGNOFF PASS` (29 passed, and 30 in
`signoff run --release` after it), every own check passed, and
`runs/signoff.csv` is its record. The changes from release 1.0 and the
earlier runs of 1.1 are in `runs/release.rst`.

**Release 1.0** is commit 07c9e7a, signed off with the flow installation's
cell Liberty 0.1.3. To build it, run `make signoff THREADS=8` in a clean
checkout of 07c9e7a. Its release run `rel9` ended with `SIGNOFF PASS` (29
passed, and 30 in `signoff run --release` after it), and every own check
passed. With the kit's Liberty 0.1.4 its block misses setup by 0.191 ns
(`runs/sta_inputs.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the IHP SG13G2
PDK at `$PDK_ROOT/ihp-sg13g2` with its SRAM macros, Yosys (with `read_slang`),
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy, and `tclsh`, in which the stamps resolve the kit's paths. It also needs `signoff`,
the project's sign-off command, which is not part of this repository. Only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | test vectors against the model, sign-off's lock, design, bench, coverage and mutant checks, the co-simulation of the decoder and demodulator against their own netlists with its fault trial, the four-state run on RTL with its fault trial, the bank gate check on RTL with its fault trial, the reset path check on the synthesized netlist with its fault trial, the flow through detailed placement with the floorplan checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis to detailed placement in `build/caloocan_rx/` |
| `make signoff` | the whole flow to GDS, then every sign-off check and beside it the unit co-simulation, four-state, bank gate, reset path, scan shift, trunk report and gated share checks with their fault trials, and the hand-off views (about four and a half hours at eight threads). `SIGNOFF_FLAGS` takes `--record` or `--release`, one at a time |
| `make views` | the hand-off views of a finished block in `build/caloocan_rx/views/` |
| `make bank-gates` | every bench run on the RTL with the bank gates open and a watch on each gated register; `make bank-gates-fault` is its fault trial |
| `make reset-paths` | asynchronous reset paths to the AXI outputs and the register bridge's crossing flops in the synthesized netlist (`make reset-paths-netlist` in the final one, `RESET_PATHS_NETLIST` names another); `make reset-paths-fault` is its fault trial |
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
