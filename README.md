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
command. The block is not signed off: the release run (`make signoff` from a
clean checkout at 126ecb9, `runs/release.rst`) ended with `SIGNOFF FAIL`, and
`signoff/pending` lists every open check with its figure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | release run, 126ecb9 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | release run, 126ecb9 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | release run, 126ecb9 |
| Bench runs on the synthesized and final netlists | all pass | fail from about 800 us (open) | release run, 126ecb9 |
| RTL against the synthesized netlist | equal | 7,238 registers differ (open) | release run, 126ecb9 |
| Coverage of lines and branches | 90% | passes | release run, 126ecb9 |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 (open) | release run, 126ecb9 |
| Cells | 60,000 (90,000 at sign-off) | 105,882 (open) | release run, 126ecb9 |
| Starting utilization | 54% at 1.4:1 | 54.5%, die 2509.92 x 1803.06 um | release run, gated share check |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | -0.114 ns, TNS -0.1 ns | `build/r5` and release run, `runs/timing_closure.rst` |
| Routed setup and hold, every mode and corner | met | setup -0.848 ns, hold -0.024 ns (open) | release run, 126ecb9 |
| `clk_core` insertion delay | at most 3.0 ns | within target (latest leaf 2.66 ns after the tree) | release run, trunk report |
| Skew within a clock and between `clk_core` and `clk_cfg` | at most 0.6 ns | within target | release run, trunk report |
| Window of the regional gates' clock pins | 0.25 ns | within target | release run, trunk report |
| SRAM clock pins no later than their capture flops | met | 0.006 to 0.140 ns late (open) | release run, trunk report |
| Gated share of `clk_core` flops | at least 85% | 86.3% | release run, gated share check |
| Clock-pin slew at typical | 150 ps | 244 ps on 3 pins (open) | release run, 126ecb9 |
| DRC, LVS, routing, antennas | clean | clean | release run, 126ecb9 |
| Static IR drop | 3% per rail | not judged: needs the workload on the final netlist (open) | release run |
| Scan shift through every chain | passes | eight chains pass | release run, `scripts/scan_shift.py` |
| No unknown control output after reset | passes | 14 outputs on RTL, 13 on the final netlist | release run, `scripts/four_state.py` |

![Routed layout](runs/layout.png)

## Status

RTL freeze is declared at commit 472220e. The cell area at the floorplan
gives a starting utilization of 54.5% in a die of 2509.92 x 1803.06 um
(1.39:1), with the 150 um keep-out centred at 40% of the width from the
west and 45% of the height from the south. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

What is closed: the specification and the interface specification, the
review table, the reference model and its test vectors, the full RTL, the
self-checking testbench, the constraints of both modes, and the flow from
synthesis to GDS with its checks. The bench figures meet their limits, and
the layout passes DRC, LVS, routing and antenna checks.

What is open, each with its figure in `signoff/pending`:

* The synthesized netlist does not behave as the RTL: every bench run with
  packets fails on it, and the power and IR drop checks wait for that.
* Routed setup (-0.848 ns in the demodulator FFT multiplier), hold at four
  SRAM inputs, clock-pin slew and a few slew, capacitance and clock fanout
  misses. No ECO stage exists yet.
* The cell count is 3.5 times the planned 30,000 and above the 90,000-cell
  limit. The plan's size is corrected in the specification.
* The clock-domain crossings of the configuration bridge have no entry in
  the sign-off configuration, and the constant and unread ports that the
  interface specification defines are not yet listed as allowed.
* Five surviving mutants, which the tests do not reach at the ports.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs:

* `signoff`, the project's sign-off command, which is not part of this
  repository. Only its `SIGNOFF PASS` counts as signed off.
* Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout,
  and Python 3 with NumPy.
* The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

| Command | What it does |
|---|---|
| `make ci` | test vectors against the model, sign-off's lock, design and bench checks, the flow through global placement with its own checks, `signoff run --early` on the placed database, the floorplan check, and the four-state run on RTL with its fault trial |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis to detailed placement in `build/caloocan_rx/` |
| `make signoff` | the whole flow to GDS, every sign-off check, then the four-state, scan shift, trunk report and gated share checks with their fault trials (about three hours at eight threads) |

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
