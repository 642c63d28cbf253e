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
command. The release run `rel13` decides the present state
(`runs/release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from
a clean checkout of b41c7cd, with an empty build folder and an empty home
folder, timed at the three locked corners with the kit's cell Liberty
(revision 0.1.4). It ended with `SIGNOFF PASS` (29 checks passed; frozen,
rebuilt, levels, faults and record had nothing to judge), and every own
check passed but the trunk report, on which one SRAM port came 0.005 ns
after its earliest capture flop at the slow corner, so `make signoff`
failed. `signoff run --release` after it ended `SIGNOFF PASS` (30 passed,
the record within 2% of `runs/signoff.csv`). The slow-corner power and IR
figures come from `make power-slow` in the same checkout.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | `rel13`, b41c7cd |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | `rel13`, b41c7cd |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `rel13`, b41c7cd |
| Bench runs on the synthesized and final netlists | all pass | all pass (24 items) | `rel13`, b41c7cd |
| Final netlist against the RTL (sign-off `rtl`) | proved equal | proved (83 outputs, 2,728 SRAM inputs, 15,958 of 15,964 registers, the rest by random runs) | `rel13`, b41c7cd |
| Coverage of lines and branches | 90% | 97.700% and 96.871% | `rel13`, b41c7cd |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `rel13`, b41c7cd |
| Cells | 214,000 | 105,553, buffers and ties aside | `rel13`, b41c7cd |
| Die | 4,525,000 to 4,526,000 um2 | 2509.92 x 1803.06 um (4,525,536 um2) | RTL freeze; `rel13`, b41c7cd |
| Starting utilization | 54% at 1.4:1 | 54.5% | `rel13`, b41c7cd, floorplan checks |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | +0.264 ns | `rel13`, b41c7cd |
| Routed setup and hold, every mode and corner, kit's Liberty 0.1.4 | met | met: setup +0.061 ns in `func` at slow, +1.442 ns at typical, +2.213 ns at fast; `shift` +4.488 ns; hold +0.034 ns (worst, `shift` at fast), +0.050 ns in `func` at fast | `rel13`, b41c7cd |
| Insertion delay, skew, gate window, SRAM clock order | 3.0 ns, 0.6 ns, 0.25 ns, met | insertion 2.733 ns, `clk_core` skew 0.498 ns, window 0.000 ns at the slow corner; every SRAM port ahead of its capture flops at the fast corner (u_estimates by 0.002 ns), but u_estimates 0.005 ns behind at the slow corner (**missed**) | `rel13`, b41c7cd, trunk report |
| Clock-pin slew at typical, clock fanout, port skew | 150 ps, 8, 0.5 ns | clock-pin slew 54.9 ps, fanout at most 8, port skew at most 0.242 ns (`clk_cfg`, slow) | `rel13`, b41c7cd |
| Slew and capacitance | Liberty limits | met (19 items; worst slew 0.462 ns against 0.595 at an SRAM input) | `rel13`, b41c7cd |
| DRC, LVS, routing | clean | DRC 0 markers (862 rules), LVS clean (283,181 instances, 137,714 nets), routing clean | `rel13`, b41c7cd |
| Antennas | clean | clean | `rel13`, b41c7cd |
| Workload power | reported | 164.3 mW at typical (clock 79.5, sequential 70.4, combinational 10.9, SRAMs 3.6 as an estimate, leakage 0.03), 100% of 461,839 pins annotated; 132.1 mW at slow (clock 63.0, SRAMs 3.2 as an estimate, leakage 0.15) | `rel13`, b41c7cd; slow: `make power-slow` in `rel13`'s checkout |
| Static IR drop | 3% per rail at slow | VDD 0.107%, VSS 0.094% at the slow corner, fed at 297 assumed TopMetal2 crossings a rail (200 um pitch); VDD 0.101%, VSS 0.089% at typical, fed over every TopMetal1 pin (sign-off) | slow: `make power-slow` in `rel13`'s checkout; typical: `rel13`, b41c7cd |
| Scan shift through every chain | passes | eight chains pass (2,559 x5, 2,555, 150, 240 flops) | `rel13`, b41c7cd |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | `rel13`, b41c7cd |
| Same block from two runs of one commit | identical | every database from synthesis to `final.odb`, the DEF and the netlist byte-identical; GDS and SPEF equal but for timestamps; the same sign-off timing figures (`rel11` and `rel11b`, f7f23ed, `runs/repeatability.rst`); the same flow lines and trunk report from a clean checkout at eight threads and over a kept build at six (`rel13` and `rel13c`, b41c7cd) | `rel11`, `rel11b`; `rel13`, `rel13c` |

The routed block of the release run `rel13`:

![Routed layout of run rel13](runs/layout.png)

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
run `rel13` every sign-off check passed (`SIGNOFF PASS`, with `--release`
too), and every own check but the trunk report.

What is open:

* **SRAM clock order.** The trunk report of `rel13` finds u_estimates'
  port A clocked 0.005 ns after its earliest capture flop at the slow
  corner, in both modes (`signoff/pending`); in `rel11` (f7f23ed) it was
  0.001 ns late at the fast corner. The clock-tree stage raised that SRAM
  with two delay buffers of its own on placement estimates, behind a
  repeater whose routed net is slow, so routed it came 0.17 to 0.32 ns
  after the other SRAM ports in `rel11`. Three attempts did not close it (`runs/release.rst`):
  raising its capture flops for both corners (trial `t2`: `clk_core` skew
  0.624 ns against 0.6); removing one of its delay buffers in the ECO (run
  `rel12c`: the detailed router of the session crashed on the removed
  cell); bypassing that buffer (`rel13`: the ECO timed the joined net
  without its wire and saw the port 0.25 ns earlier than it came, so the
  port is 0.005 ns late at the slow corner, with skew down to 0.498 ns). A
  fourth, trial `t4` (commit d0be4b8, not on main), sizes the two buffers
  up, which leaves the extraction true, and passed the trunk report over a
  kept build, with skew at 0.599 ns, and sign-off's timing and clock checks
  (setup +0.076 ns); it has had no clean-checkout release run. Until one
  passes, release 1.1 is not signed off as a whole.
* The SRAM clock order (each SRAM port's clock ahead of the flops that
  capture its read data) is met by the ECO on the routed block
  (`flow/sram_clock_order.tcl`: one SRAM delay buffer bypassed and 32
  capture-flop buffers in `rel13`), not by the clock-tree stage as the
  closure plan asked (`runs/clock_tree.rst`). The bypassed buffer stays in
  the layout with its output unloaded.
* The ECO's setup repair sizes cells and swaps pins only, and isolates weak
  drivers with a buffer of its own: the resizer's buffer moves take their
  trees from the global routes and stop on a net whose load sits on a
  gcell edge (RSZ-0074, `runs/eco.rst`).
* The setup margin at the slow corner is 0.061 ns. The classes of paths
  that pass with under 0.3 ns (the MAC input `mac_ready`, the filter's
  output add, the decoder's branch-metric fanout, the demodulator's FFT
  control decode) are listed with their causes in `runs/worst_paths.rst`,
  and were left as they are. ABC maps every cone shallower than the block's
  deepest one for area, so adders come out as ripple chains, and a global
  delay target does not change that (`runs/worst_paths.rst`).
* The flow's timing reads a little worse than sign-off's, since it frees
  `scan_enable` and `test_mode` (`runs/sta_inputs.rst`): +0.042 ns against
  +0.061 ns in `rel13`.
* Fitted wire parasitics exist (`runs/parasitic_estimates.rst`) but stopped
  global-route repair at the utilization limit, so the flow keeps the
  platform's values.
* Stamps hold no digest of what lies outside the repository (the kit, the
  flow installation, the tools). After a change there, build from an empty
  folder (`runs/make_stamps.rst`).

## Release 1.1

Release 1.1 is commit b41c7cd. Sign-off passes with the kit's cell Liberty,
revision 0.1.4, at the three corners that the locked limits name
(slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C): `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean checkout of b41c7cd, with an empty build
folder and an empty home folder (run `rel13`), ended with `SIGNOFF PASS`
(29 passed), and `signoff run --release` in the same checkout with `SIGNOFF
PASS` (30 passed). `runs/signoff.csv` is that run's `--record` output, and the
record is in `runs/release.rst`. The release is **not signed off as a
whole**: the project's own trunk report failed on the SRAM clock order at the
slow corner, by 0.005 ns, so `make signoff` failed. That miss stands in
`signoff/pending` and first among the open items. The first release run of
1.1, `rel11` of f7f23ed, failed the same check by 0.001 ns at the fast
corner; its record stays in `runs/release.rst`.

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
* **SRAM clock order at both corners (0b5437d, b41c7cd).** The ECO measures
  the order at the slow and the fast corner, and brings a late SRAM earlier
  by bypassing a delay buffer of its own before it raises capture flops.
  `clk_core` skew fell from 0.599 to 0.498 ns, but the order is still
  0.005 ns short at the slow corner (the open items).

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

make decides by content what to redo. Each stage keeps a stamp in
`build/caloocan_rx/stamps/` with the digests of its scripts, the constraints,
its input database, the RTL for synthesis, and the settings that it reads,
and runs again only when one of them changes or its stamp or output is
missing (`runs/make_stamps.rst`). The kit, the flow installation and the
tools are not in a stamp: after a change there, start from an empty build
folder. `make adopt-stamps` stamps a build folder made before the stamps,
which must match the checkout.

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
