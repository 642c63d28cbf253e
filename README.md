# Caloocan-RX

Caloocan-RX is the receive bank of a HaLow access point. It takes one 16 MHz
channel as 16 Msps complex samples, splits it into sixteen 1 MHz IEEE 802.11ah
channels with an odd-stacked polyphase filter bank, and decodes every
station's packets with one time-shared demodulator and one Viterbi decoder
(64 add-compare-select units) into bytes on a 32-bit MAC stream. It is one
flat block, `caloocan_rx`, in IHP SG13G2 at 144 MHz, with ten SRAMs, four
regional clock gates on a planned `clk_core` trunk, and an AXI4-Lite register
port.

![Placed layout](runs/layout.png)

## Targets and results

Figures come from the runs named; a run's record in `runs/` gives its
command. The block is not signed off: the routed database, GDS and the full
sign-off run do not exist yet, and `signoff/pending` lists every open check.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slot of the demodulator and decoder pair (`symbol_cycles`) | at most 340 cycles | 276 | bench `workload`, commit a24ce63 |
| Last byte after last sample, all channels busy (`last_byte_ns`) | at most 60 us | 33.8 us | bench `workload`, commit a24ce63 |
| Bench runs (twelve, on RTL) | all pass | 12 of 12 | `make ci-function`, CI run, commit a24ce63 |
| Coverage of lines and branches | 90% | passes | sign-off `coverage`, CI run, commit a24ce63 |
| Mutants caught | 26 of 30, 14 of 20 control | 23 of 30, 16 of 20 | sign-off `mutants`, CI run, commit a24ce63 (open) |
| Cells | 60,000 (90,000 synthesized) | 107,275 at NUM_ACS 64, 105,463 at 32 | `runs/synthesis.rst`, commit 9cf8c92 (open) |
| Starting utilization | 54% at 1.4:1 | 54.5%, die 2509.92 x 1803.06 um | floorplan check in the CI run, commit a24ce63 |
| Placed setup WNS in `func`, slow corner | -0.35 ns or better | -0.50 ns, TNS -108.5 ns (open); -0.216 ns on the older RTL of 1e70afc | CI runs at 79d282c and 87dc158, `runs/timing_closure.rst`; `runs/placement.rst` |
| Keep-out, pin sides, macro orientation, chains, layers | as planned | all pass | `make ci-flow` in the CI run, commit a24ce63 |
| `clk_core` insertion delay | at most 3.0 ns | 3.19 ns (trial tree) | `runs/clock_tree.rst` (open) |
| Skew within a clock and between `clk_core` and `clk_cfg` | at most 0.6 ns | 0.75 ns with the SRAM and MAC leads (trial tree) | `runs/clock_tree.rst` (open) |
| Window of the regional gates' clock pins | 0.25 ns | 0.015 ns (one net) | `runs/clock_tree.rst` |
| Gated share of `clk_core` flops | at least 85% | about 86% (generic synthesis count) | not yet a script of its own (open) |
| Static IR drop | 3% per rail | not run | (open) |
| DRC, LVS, routing, antennas | clean | not run; detailed routing unfinished | `runs/routing.rst` (open) |

## Status

What is closed: the specification and the interface specification, the
review table with every finding of both plan reviews, the reference model and
its test vectors, the full RTL (every unit at full size and all ten SRAMs),
the self-checking testbench with its twelve runs, the constraints of both
modes, and the flow from synthesis to detailed placement with its checks. The
bench figures meet their limits.

What is open, each with its figure in `signoff/pending`:

* The cell count is 3.5 times the planned 30,000 and above the 60,000-cell
  limit. The plan's size is corrected in the specification (section Sizes and
  margins); the count is not cut to fit.
* Placed timing (see the table) and the clock tree targets, the routed
  database, GDS, DRC, LVS, IR drop and the full sign-off run.
* Seven surviving mutants. The tests that would show them at the ports have
  not been found yet.
* The project's own scripts for scan shift, the four-state simulation, the
  trunk report and the gated share are not written yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs:

* `signoff`, the project's sign-off command, which is not part of this
  repository. Only its `SIGNOFF PASS` counts as signed off.
* Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout,
  and Python 3 with NumPy.
* The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros.

| Command | What it does |
|---|---|
| `make ci` | test vectors against the model, sign-off's lock, design and bench checks, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis to detailed placement in `build/caloocan_rx/` |
| `make signoff` | the whole flow and every sign-off check |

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
