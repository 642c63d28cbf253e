#!/usr/bin/env python3
"""Co-simulation of single units against their own synthesized netlist.

Each unit is synthesized alone with flow/synth.tcl, its cells are flattened
into gates from the kit's Liberty functions, and Verilator runs the RTL and the
gates side by side on random inputs, comparing every output each cycle.
"""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# The kit's Verilog model of the clock gate times its pins in a specify block,
# which Verilator leaves out, so both sides of a unit with bank gates take
# this functional one.
CLOCK_GATE_MODEL = os.path.join(ROOT, "scripts", "models", "sg13g2_slgcp_1.sv")

# Outputs that only matter while a strobe is high: the estimate word is written
# only with est_enable and est_write, and holds an unknown bit otherwise.
QUALIFIERS = {
    "demodulator": {"est_write_data": "est_enable_rtl & est_write_rtl"},
}

# Units whose inputs can be driven at random. Units with SRAMs or with
# protocol assertions on their inputs are left to the bench and gate-level runs.
UNITS = [
    "acs_array", "decoder", "demodulator", "fft_engine", "channelizer",
    "sync_detector", "soft_buffer", "mac_output", "core_regs", "axi_slave",
    "cfg_bridge", "coef_port", "sample_fifo",
]


def run(command, log, env=None, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=env, cwd=cwd, timeout=1800)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise RuntimeError(f"{command[0]} failed (log {log}):\n" + "".join(tail))


def ports_of(netlist, module):
    text = netlist[netlist.index(f"module {module}("):]
    text = text[:text.index("endmodule")]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text, re.M):
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(4)))
    if not ports:
        raise RuntimeError(f"no ports read for {module}")
    return ports


def bench(unit, ports, cycles, seed):
    lines = ["module unit_cosim;", "  logic clk = 1'b0;", "  int errors = 0;"]
    for direction, width, name in ports:
        if name == "clk":
            continue
        if direction == "input":
            lines.append(f"  logic [{width - 1}:0] {name};")
        else:
            lines.append(f"  logic [{width - 1}:0] {name}_rtl, {name}_gates;")

    for module, suffix in ((unit, "rtl"), (unit + "_gates", "gates")):
        connections = ", ".join(
            f".{name}({name}_{suffix})" if direction == "output" else f".{name}({name})"
            for direction, _, name in ports)
        lines.append(f"  {module} u_{suffix} ({connections});")

    lines += ["", "  initial begin", f"    void'($urandom({seed}));"]
    has_reset = any(name == "rst_n" for _, _, name in ports)
    if has_reset:
        lines.append("    rst_n = 1'b0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "rst_n"):
            lines.append(f"      {name} = {width}'({{$urandom, $urandom, $urandom, $urandom}});")
    if has_reset:
        lines.append("      if (cycle == 4) rst_n = 1'b1;")
    lines.append("      #1;")
    qualifiers = QUALIFIERS.get(unit, {})
    for direction, _, name in ports:
        if direction != "output":
            continue
        condition = f"cycle > 8 && {name}_rtl !== {name}_gates"
        if name in qualifiers:
            condition += f" && ({qualifiers[name]})"
        lines.append(f"      if ({condition}) begin")
        lines.append("        errors++;")
        lines.append(f'        if (errors <= 10) $display("MISMATCH cycle %0d {name} rtl %h gates %h", '
                     f"cycle, {name}_rtl, {name}_gates);")
        lines.append("      end")
    if any(name == "clk" for _, _, name in ports):
        lines.append("      clk = 1'b1; #1; clk = 1'b0;")
    lines += ["    end", '    $display("COSIM %0d cycles %0d mismatches", ' + str(cycles) + ", errors);",
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def check_unit(unit, build, cycles, seed, rtl_files, fault):
    folder = os.path.join(build, unit)
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ, SYNTH_TOP=unit, BUILD=folder, RTL_FILES=" ".join(rtl_files))
    if fault:
        env["SYNTH_PEEPOPT"] = "1"
    run(["yosys", "-c", "flow/synth.tcl"], os.path.join(folder, "synth.log"), env=env)

    with open(os.path.join(folder, "synth.v")) as handle:
        netlist = handle.read()
    netlist = netlist.replace(f"module {unit}(", f"module {unit}_gates(", 1)
    with open(os.path.join(folder, "gates.v"), "w") as handle:
        handle.write(netlist)
    ports = ports_of(netlist, unit + "_gates")

    liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog gates.v; "
              f"hierarchy -top {unit}_gates; flatten; opt_clean; write_verilog -noattr flat.v")
    run(["yosys", "-q", "-p", script], os.path.join(folder, "flatten.log"), cwd=folder)

    with open(os.path.join(folder, "unit_cosim.sv"), "w") as handle:
        handle.write(bench(unit, ports, cycles, seed))
    sources = [os.path.join(ROOT, name) for name in rtl_files] + [CLOCK_GATE_MODEL]
    run(["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "--top-module", "unit_cosim", "-o", "cosim",
         "unit_cosim.sv", "flat.v"] + sources,
        os.path.join(folder, "verilator.log"), cwd=folder)
    log = os.path.join(folder, "cosim.log")
    run([os.path.join(folder, "obj_dir", "cosim")], log, cwd=folder)

    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"^COSIM (\d+) cycles (\d+) mismatches", text, re.M)
    if not summary or int(summary.group(1)) != cycles:
        raise RuntimeError(f"{unit}: no summary line in {log}")
    for line in text.splitlines():
        if line.startswith("MISMATCH"):
            print(f"  {unit}: {line}")
    return int(summary.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--units", nargs="*", default=UNITS)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true",
                        help="synthesize with peepopt put back; the check must then fail")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        rtl_files = json.load(handle)["files"]
    failed = []
    for unit in args.units:
        try:
            mismatches = check_unit(unit, os.path.abspath(args.build), args.cycles, args.seed,
                                    rtl_files, args.fault)
        except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError) as error:
            print(f"unit_cosim: {unit}: ERROR {error}")
            failed.append(unit)
            continue
        print(f"unit_cosim: {unit}: {args.cycles} cycles, {mismatches} mismatches")
        if mismatches:
            failed.append(unit)
    if failed:
        print(f"unit_cosim: FAIL ({', '.join(failed)})")
        return 1
    print(f"unit_cosim: PASS ({len(args.units)} units)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
