#!/usr/bin/env python3
"""Workload power of the routed block by clock tree role and by register bank, with the fixes it points to."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
REGIONS = ("chan", "sync", "demod", "dec")
SIZES = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
ROLES = ("trunk and hub", "taps and regional gates", "builder roots", "builder levels", "builder leaves",
         "repeaters", "splits", "clock-pin buffers", "branch delay chains", "early-leaf delay buffers",
         "capture-flop buffers", "other")
SIZED_ROLES = ("builder roots", "builder levels", "builder leaves")
FLOP = re.compile(r"^((?:[A-Za-z_]\w*(?:\[\d+\])?\.)*)([A-Za-z_]\w*)((?:\[\d+\])*)_reg$")
GATE_CELL = "sg13g2_slgcp_1"


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def read_tsv(path, columns):
    """Rows of a tab-separated file as dicts; a line of another shape stops the run."""
    rows = []
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            fail(f"{path}: header {header} is not {list(columns)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} of {row.get('instance', row)} is not a number: {row[key]!r}")


def read_summary(path):
    values = {}
    for line_number, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
        values[fields[0]] = float(fields[1])
    return values


def run(command, log, cwd=ROOT, env=None, timeout=3600):
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, cwd=cwd, env=env, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran out of its {timeout} s (log {log})")
    if status:
        tail = open(log).read().splitlines()[-5:]
        fail(f"{command[0]} exit {status} (log {log}): {' | '.join(tail)}")


# OpenROAD sessions: slow corner first, since the typical one applies its sizes

def sessions(args):
    for session in ("slow", "typical"):
        marker = os.path.join(args.work, "typical_summary.tsv" if session == "typical" else "slow_summary.tsv")
        if args.reuse and os.path.isfile(marker):
            continue
        env = dict(os.environ, SESSION=session, SIGNOFF=args.signoff, BUILD=args.build, OUT=args.work,
                   THREADS=str(args.threads))
        run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
             os.path.join(ROOT, "scripts", "power_breakdown.tcl")], os.path.join(args.work, f"{session}.log"), env=env)


# RTL declarations from Verilator's elaborated tree

def design_sources():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(kit, master + ".v") for master in design["macros"]]
    models += [os.path.join(kit, core) for core in SRAM_CORES]
    for path in models:
        need(path)
    return [os.path.join(ROOT, name) for name in design["files"]], models


def gate_model(work):
    # The kit's cell model is built on UDPs, which Verilator does not take.
    path = os.path.join(work, "gate_cell.sv")
    with open(path, "w") as file:
        file.write(f"module {GATE_CELL}(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);\n"
                   "  logic enabled;\n"
                   "  always_latch if (!CLK) enabled = GATE | SCE;\n"
                   "  assign GCLK = CLK & enabled;\n"
                   "endmodule\n")
    return path


class Declarations:
    def __init__(self, args, rtl, models, cell):
        folder = os.path.join(args.work, "declarations")
        tree = os.path.join(folder, "Vcaloocan_rx.tree.json")
        if not (args.reuse and os.path.isfile(tree)):
            os.makedirs(folder, exist_ok=True)
            run(["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
                 "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", "caloocan_rx", "--Mdir", folder,
                 *rtl, cell, *models], os.path.join(folder, "verilator.log"))
        root = json.load(open(need(tree)))
        self.nodes = {}
        self.index(root)
        self.modules = {module["name"]: module for module in root["modulesp"]}

    def index(self, node):
        if isinstance(node, dict):
            if "addr" in node:
                self.nodes[node["addr"]] = node
            for value in node.values():
                self.index(value)
        elif isinstance(node, list):
            for value in node:
                self.index(value)

    def scope(self, path):
        """Module or generate block at an instance path below caloocan_rx."""
        scope = self.modules["caloocan_rx"]
        for name in path:
            items = scope.get("stmtsp") or scope.get("itemsp") or []
            found = None
            for item in items:
                if item.get("name") == name and item["type"] == "CELL":
                    found = self.nodes[item["modp"]]
                elif item.get("name") == name and item["type"] == "GENBLOCK":
                    found = item
            if found is None:
                return None
            scope = found
        return scope

    def shape(self, path, name):
        """Unpacked sizes and the packed width of a variable, or None."""
        scope = self.scope(path)
        if scope is None:
            return None
        for item in scope.get("stmtsp") or scope.get("itemsp") or []:
            if item["type"] == "VAR" and item["name"] == name:
                return self.dtype(item["dtypep"])
        return None

    def dtype(self, address):
        unpacked = []
        node = self.nodes[address]
        while True:
            if node["type"] == "UNPACKARRAYDTYPE":
                left, right = (int(value) for value in node["declRange"].strip("[]").split(":"))
                unpacked.append(abs(left - right) + 1)
                node = self.nodes[node["refDTypep"]]
            elif node["type"] in ("REFDTYPE", "ENUMDTYPE"):
                node = self.nodes[node["refDTypep"]]
            elif node["type"] == "BASICDTYPE":
                if node.get("range"):
                    left, right = (int(value) for value in node["range"].split(":"))
                    return unpacked, abs(left - right) + 1, (left, right)
                return unpacked, 1, None
            else:
                fail(f"no width for a {node['type']} variable")


def bank_of(name, declarations):
    """RTL bank (path, variable, entry indices), its width and the flop's bit in it, from the flop's name."""
    match = FLOP.match(name)
    if not match:
        fail(f"flop {name} is not named after a register")
    path = [part for part in match.group(1).split(".") if part]
    variable = match.group(2)
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(3))]
    shape = declarations.shape(path, variable)
    if shape is None:
        fail(f"flop {name}: no variable {variable} in {'.'.join(path)}")
    unpacked, width, bits = shape
    expected = len(unpacked) + (1 if bits else 0)
    if len(indices) == expected or (len(indices) == len(unpacked) and width == 1):
        entry = indices[:len(unpacked)]
        offset = 0
        if len(indices) == expected and bits:
            offset = indices[-1] - bits[1] if bits[0] >= bits[1] else bits[1] - indices[-1]
    elif 0 < len(indices) < expected:
        # Synthesis names an array that it turned into flops by one flat index
        # over its trailing dimensions, packed as a SystemVerilog cast would,
        # entry 0 in the highest bits. The gate-level activity bears this out.
        direct = indices[:-1]
        count = 1
        for size in unpacked[len(direct):]:
            count *= size
        linear = (count * width - 1 - indices[-1]) // width
        rest = []
        for size in reversed(unpacked[len(direct):]):
            rest.insert(0, linear % size)
            linear //= size
        entry = direct + rest
        offset = indices[-1] % width
    else:
        fail(f"flop {name}: {len(indices)} indices for {variable} of {unpacked} x {width} bits")
    if not 0 <= offset < width:
        fail(f"flop {name}: bit {offset} outside the {width} bits of {variable}")
    # A one-bit array has one index either way, so its flat, reversed
    # reading is kept beside the direct one, for the activity to decide.
    other = None
    if bits is None and len(unpacked) == 1 and len(indices) == 1:
        other = (".".join(path), variable, (unpacked[0] - 1 - indices[0],))
    return (".".join(path), variable, tuple(entry)), width, offset, other


def bank_name(bank):
    path, variable, entry = bank
    return ".".join(filter(None, [path, variable])) + "".join(f"[{index}]" for index in entry)


# Load counts on the RTL: a module around the testbench compares every bank
# with its value one cycle earlier, at the falling edge of its clock, when
# every register of that clock is settled.

def harness(path, banks, widths, masks, domains):
    lines = ["module power_share;", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             "  caloocan_rx_tb bench ();", "",
             "  longint unsigned cycles [3];", "  longint unsigned region_edges [4];",
             f"  longint unsigned loads [{len(banks)}];", f"  longint unsigned toggles [{len(banks)}];"]
    for index, bank in enumerate(banks):
        lines.append(f"  logic [{widths[bank] - 1}:0] last_{index};")
    for region_index, region in enumerate(REGIONS):
        lines.append(f"  always @(posedge bench.dut.{region}_clk) region_edges[{region_index}]++;")
    samplers = {"core": "negedge bench.clk_core", "cfg": "negedge bench.clk_core", "adc": "negedge bench.clk_adc"}
    for domain_index, domain in enumerate(("core", "cfg", "adc")):
        lines += ["", f"  always @({samplers[domain]}) begin"]
        indent = "    "
        if domain == "cfg":
            lines.append("    if (bench.clk_cfg) begin")
            indent = "      "
        lines.append(f"{indent}cycles[{domain_index}]++;")
        for index, bank in enumerate(banks):
            if domains[bank] != domain:
                continue
            # Bits that synthesis removed or merged are left out.
            value = "bench.dut." + bank_name(bank)
            if masks[bank] != (1 << widths[bank]) - 1:
                value = f"({value} & {widths[bank]}'h{masks[bank]:x})"
            lines.append(f"{indent}if ({value} != last_{index}) begin loads[{index}]++; "
                         f"toggles[{index}] += $countones({value} ^ last_{index}); last_{index} = {value}; end")
        if domain == "cfg":
            lines.append("    end")
        lines.append("  end")
    lines += ["", "  final begin", "    int file;", "    string name;",
              "    if (!$value$plusargs(\"share_out=%s\", name)) name = \"share.txt\";",
              "    file = $fopen(name, \"w\");",
              "    $fwrite(file, \"time %0.3f\\n\", $realtime);",
              "    $fwrite(file, \"cycles %0d %0d %0d\\n\", cycles[0], cycles[1], cycles[2]);",
              "    $fwrite(file, \"regions %0d %0d %0d %0d\\n\", region_edges[0], region_edges[1], "
              "region_edges[2], region_edges[3]);",
              f"    for (int i = 0; i < {len(banks)}; i++) $fwrite(file, \"bank %0d %0d %0d\\n\", i, loads[i], toggles[i]);",
              "    $fclose(file);", "  end", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def simulate(args, banks, widths, masks, domains, rtl, models, cell):
    folder = os.path.join(args.work, "share")
    counts = os.path.join(folder, "share.txt")
    if not (args.reuse and os.path.isfile(counts)):
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "power_share.sv")
        harness(source, banks, widths, masks, domains)
        bench = os.path.join(ROOT, "tb", "caloocan_rx_tb.sv")
        run(["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique", "--cc", "--main", "--exe", "--build",
             "-j", str(args.threads), "--output-split-cfuncs", "1000", "--Mdir", os.path.join(folder, "obj"),
             "--top-module", "power_share", "-o", "share", *models, cell, *rtl, bench, source],
            os.path.join(folder, "build.log"), timeout=7200)
        run([os.path.join(folder, "obj", "share"), "+test=workload", f"+share_out={counts}"],
            os.path.join(folder, "run.log"))
        if "BENCH PASS" not in open(os.path.join(folder, "run.log")).read():
            fail(f"the workload run did not pass (log {os.path.join(folder, 'run.log')})")
    result = {"loads": {}, "toggles": {}}
    for line in open(need(counts)):
        fields = line.split()
        if fields[0] == "time" and len(fields) == 2:
            result["time_ns"] = float(fields[1])
        elif fields[0] == "cycles" and len(fields) == 4:
            result["cycles"] = dict(zip(("core", "cfg", "adc"), map(int, fields[1:])))
        elif fields[0] == "regions" and len(fields) == 5:
            result["regions"] = dict(zip(REGIONS, map(int, fields[1:])))
        elif fields[0] == "bank" and len(fields) == 4:
            bank = banks[int(fields[1])]
            result["loads"][bank] = int(fields[2])
            result["toggles"][bank] = int(fields[3])
        else:
            fail(f"{counts}: unparsed line: {line.rstrip()}")
    if len(result["loads"]) != len(banks) or "cycles" not in result or "regions" not in result:
        fail(f"{counts} is incomplete")
    return result


def gate_level_toggles(path):
    """Q transitions per second of every flop in sign-off's activity file."""
    pattern = re.compile(r'^set "::so::activity\((.*)_reg\.Q\)" \{(\S+) (\S+)\}$')
    density = {}
    for line in open(need(path)):
        if "_reg.Q)" in line:
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: unparsed line: {line.rstrip()}")
            density[match.group(1).replace("\\", "") + "_reg"] = float(match.group(2))
    if not density:
        fail(f"{path} has no flop outputs")
    return density


# Clock tree roles

def tree_role(name, cells):
    if name.startswith(("clk_core_trunk_", "clk_core_hub")):
        return "trunk and hub"
    if re.search(r"_tap_(first|second)$", name) or re.fullmatch(r"u_cg_\w+\.u_cell", name):
        return "taps and regional gates"
    if name.startswith(("clkbuf_0_", "clkbuf_regs_")):
        return "builder roots"
    if name.startswith("clkbuf_leaf_"):
        return "builder leaves"
    if re.match(r"clkbuf_\d+_\d+_", name):
        return "builder levels"
    if name.startswith("clock_repeater"):
        return "repeaters"
    if name.startswith("clock_split"):
        return "splits"
    if name.startswith("clock_pin_buffer"):
        return "clock-pin buffers"
    if name.startswith("clock_order"):
        return "capture-flop buffers"
    if name.startswith("clock_delay_"):
        # Follow the chain of delay buffers: one that ends at a builder root
        # balances a branch; any other raises early leaves.
        seen = set()
        while name.startswith("clock_delay_") and name not in seen:
            seen.add(name)
            loads = cells[name]["loads"]
            if len(loads) != 1:
                return "early-leaf delay buffers"
            name = loads[0]
        return "branch delay chains" if name.startswith(("clkbuf_0_", "clkbuf_regs_")) else "early-leaf delay buffers"
    return "other"


def chain_last(name, cells):
    """Whether a delay buffer is the last of its chain, the one that drives the stage it delays."""
    loads = cells[name]["loads"]
    return not (len(loads) == 1 and loads[0].startswith("clock_delay_"))


# Tables

def simple_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/caloocan_rx", help="build folder with final.odb")
    parser.add_argument("--signoff", default="build/signoff/caloocan_rx",
                        help="sign-off folder with power/, activity/ and parasitics/")
    parser.add_argument("--work", help="folder for sessions, simulation and tables (default BUILD/power_breakdown)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep session and simulation results already in WORK")
    parser.add_argument("--top", type=int, default=40, help="banks listed by mW")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.signoff = os.path.abspath(args.signoff)
    args.work = os.path.abspath(args.work or os.path.join(args.build, "power_breakdown"))
    os.makedirs(args.work, exist_ok=True)

    # inputs
    instances_path = os.path.join(args.signoff, "power", "instances.tsv")
    instances = {}
    for row in read_tsv(instances_path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")):
        instances[row["instance"]] = {"cell": row["cell"], **{key: number(row, key, instances_path) for key in
                                                               ("internal_w", "switching_w", "leakage_w", "total_w")}}
    activity = os.path.join(args.signoff, "activity", "activity.tcl")
    need(activity)
    need(os.path.join(args.build, "final.odb"))
    sessions(args)
    work = args.work

    # clock tree cells and their roles
    tree_path = os.path.join(work, "tree.tsv")
    cells = {}
    for row in read_tsv(tree_path, ("instance", "cell", "port", "region", "input_net", "output_net", "pin_cap_f",
                                    "wire_cap_f", "wire_um", "loads")):
        name = row["instance"].replace("\\", "")
        if name not in instances:
            fail(f"clock cell {name} is not in {instances_path}")
        cells[name] = {"cell": row["cell"], "port": row["port"], "region": row["region"],
                       "pin_cap": number(row, "pin_cap_f", tree_path), "wire_cap": number(row, "wire_cap_f", tree_path),
                       "wire_um": number(row, "wire_um", tree_path),
                       "loads": [load.rsplit("/", 1)[0].replace("\\", "") for load in row["loads"].split(",") if load]}
    for name, cell in cells.items():
        cell["role"] = tree_role(name, cells)
        cell["power"] = instances[name]

    # clock sinks: register and SRAM clock pins
    sinks_path = os.path.join(work, "sinks.tsv")
    sinks = []
    for row in read_tsv(sinks_path, ("pin", "cell", "port", "region", "driver", "pin_cap_f")):
        driver = row["driver"].replace("\\", "")
        if driver not in cells:
            fail(f"clock pin {row['pin']} hangs from {driver}, which is no clock tree cell")
        sinks.append({"pin": row["pin"].replace("\\", ""), "instance": row["pin"].rsplit("/", 1)[0].replace("\\", ""),
                      "cell": row["cell"], "port": row["port"], "region": row["region"], "driver": driver,
                      "cap": number(row, "pin_cap_f", sinks_path)})
    for sink in sinks:
        cell = cells[sink["driver"]]
        total = cell["pin_cap"] + cell["wire_cap"]
        sink["switching"] = cell["power"]["switching_w"] * sink["cap"] / total if total > 0 else 0.0

    still_path = os.path.join(work, "still.tsv")
    still = {}
    for row in read_tsv(still_path, ("instance", "cell", "internal_w", "switching_w", "leakage_w")):
        still[row["instance"].replace("\\", "")] = number(row, "internal_w", still_path)

    slow = read_summary(os.path.join(work, "slow_summary.tsv"))
    typical = read_summary(os.path.join(work, "typical_summary.tsv"))
    choices_path = os.path.join(work, "slow_choices.tsv")
    choices = {row["instance"].replace("\\", ""): row for row in
               read_tsv(choices_path, ("instance", "cell", "choice", "slew_ns"))}
    slews_path = os.path.join(work, "slow_slews.tsv")
    slews = {row["instance"].replace("\\", ""): row for row in
             read_tsv(slews_path, ("instance", "cell", "slew_ns", "slew_buf_2_ns", "slew_buf_4_ns", "slew_buf_8_ns",
                                   "choice"))}
    resized_path = os.path.join(work, "resized.tsv")
    resized = {}
    for row in read_tsv(resized_path, ("instance", "internal_before_w", "switching_before_w", "internal_after_w",
                                       "switching_after_w")):
        resized[row["instance"].replace("\\", "")] = [number(row, key, resized_path) for key in
                                                      ("internal_before_w", "switching_before_w", "internal_after_w",
                                                       "switching_after_w")]

    # registers and their banks
    rtl, models = design_sources()
    cell_model = gate_model(work)
    declarations = Declarations(args, rtl, models, cell_model)
    flop_sinks = [sink for sink in sinks if not sink["cell"].startswith("RM_IHPSG13")]
    flops = {}
    widths = {}
    masks = collections.Counter()
    domains = {}
    taken = set()
    for sink in flop_sinks:
        bank, width, offset, other = bank_of(sink["instance"], declarations)
        if (bank, offset) in taken:
            fail(f"two flops for bit {offset} of {bank_name(bank)}")
        taken.add((bank, offset))
        domain = {"clk_core": "core", "clk_cfg": "cfg", "clk_adc": "adc"}[sink["port"]]
        for each in filter(None, (bank, other)):
            masks[each] |= 1 << offset
            widths[each] = width
            if domains.setdefault(each, domain) != domain:
                fail(f"bank {bank_name(each)} has flops on two clocks")
        flops[sink["instance"]] = {"bank": bank, "other": other, "sink": sink}
    share = simulate(args, sorted(widths), widths, masks, domains, rtl, models, cell_model)

    # Gate-level check of the mapping: Q transitions of a bank's flops against
    # the bit changes counted on the RTL, both per clk_core cycle. A one-bit
    # array takes the reading that matches its flops' activity better.
    density = gate_level_toggles(activity)
    period = 6.944e-9
    cycles_core = share["cycles"]["core"]
    for name in flops:
        if name not in density:
            fail(f"no activity for {name}")
    misfit = collections.Counter()
    for name, flop in flops.items():
        if flop["other"]:
            gate = density[name] * period
            key = flop["bank"][:2]
            misfit[key, "direct"] += abs(share["toggles"][flop["bank"]] / cycles_core - gate)
            misfit[key, "reversed"] += abs(share["toggles"][flop["other"]] / cycles_core - gate)
    reversed_arrays = sorted({key for key, reading in misfit if misfit[key, "reversed"] < misfit[key, "direct"]})
    for flop in flops.values():
        if flop["other"] and flop["bank"][:2] in reversed_arrays:
            flop["bank"] = flop["other"]
    banks = sorted({flop["bank"] for flop in flops.values()})
    gate_toggles = collections.Counter()
    for name, flop in flops.items():
        gate_toggles[flop["bank"]] += density[name] * period
    rtl_per_cycle = {bank: share["toggles"][bank] / cycles_core for bank in banks}
    one_bit_arrays = len({key for key, reading in misfit})
    matched = sum(1 for bank in banks if abs(rtl_per_cycle[bank] - gate_toggles[bank]) <=
                  0.02 * max(rtl_per_cycle[bank], gate_toggles[bank]) + 1e-4)

    # per bank figures
    bank_rows = {}
    for bank in banks:
        bank_rows[bank] = {"flops": 0, "total": 0.0, "clock": 0.0, "pin_switching": 0.0}
    for name, flop in flops.items():
        row = bank_rows[flop["bank"]]
        row["flops"] += 1
        row["total"] += instances[name]["total_w"]
        row["clock"] += still[name]
        row["pin_switching"] += flop["sink"]["switching"]
    regions_of = collections.defaultdict(set)
    for name, flop in flops.items():
        regions_of[flop["bank"]].add(flop["sink"]["region"])
    for bank in banks:
        row = bank_rows[bank]
        domain = domains[bank]
        cycles = share["cycles"][domain]
        row["share"] = share["loads"][bank] / cycles
        edges = cycles
        if domain == "core" and len(regions_of[bank]) == 1 and next(iter(regions_of[bank])) in REGIONS:
            edges = min(cycles, share["regions"][next(iter(regions_of[bank]))])
        row["idle"] = max(0.0, 1.0 - share["loads"][bank] / edges) if edges else 0.0

    # output
    text = tables(args, instances, cells, sinks, bank_rows, banks, share, slow, typical, choices, slews,
                  resized, still, matched, rtl_per_cycle, gate_toggles, (one_bit_arrays, len(reversed_arrays)))
    path = os.path.join(work, "tables.rst")
    with open(path, "w") as file:
        file.write(text)
    print(f"power_breakdown: tables in {path}")
    return 0


def tables(args, instances, cells, sinks, bank_rows, banks, share, slow, typical, choices, slews, resized,
           still, matched, rtl_per_cycle, gate_toggles, one_bit):
    out = [f".. Written by scripts/power_breakdown.py from {args.signoff} and {args.build}.", ""]

    # clock tree by role
    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        key = cell["role"]
        if key in SIZED_ROLES:
            key = f"{key}, {cell['cell'].replace('sg13g2_', '')}"
        groups[key].append(name)
    order = []
    for role in ROLES:
        if role in SIZED_ROLES:
            order += [f"{role}, {size.replace('sg13g2_', '')}" for size in SIZES]
        else:
            order.append(role)
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for key in order:
        names = groups.get(key, [])
        if not names:
            rows.append([key, 0, "-", "-", "-", "-", "-", "-"])
            continue
        capacitance = sum(cells[name]["pin_cap"] + cells[name]["wire_cap"] for name in names)
        wire = sum(cells[name]["wire_um"] for name in names)
        internal = sum(cells[name]["power"]["internal_w"] for name in names)
        switching = sum(cells[name]["power"]["switching_w"] for name in names)
        rows.append([key, len(names), f"{capacitance * 1e12:.2f}", f"{capacitance / len(names) * 1e15:.1f}",
                     f"{wire / 1e3:.2f}", mw(internal), mw(switching), mw(internal + switching)])
        for index, value in enumerate((len(names), capacitance, wire, internal, switching)):
            totals[index] += value
    rows.append(["clock tree", totals[0], f"{totals[1] * 1e12:.2f}", f"{totals[1] / totals[0] * 1e15:.1f}",
                 f"{totals[2] / 1e3:.2f}", mw(totals[3]), mw(totals[4]), mw(totals[3] + totals[4])])
    out += ["Clock tree by role", "", simple_table(
        ["Role", "Cells", "Drives (pF)", "Per cell (fF)", "Wire (mm)", "Internal (mW)", "Switching (mW)",
         "Total (mW)"], rows), ""]
    load_rows = []
    for label, test in (("flop clock pins", lambda sink: not sink["cell"].startswith("RM_IHPSG13")),
                        ("SRAM clock pins", lambda sink: sink["cell"].startswith("RM_IHPSG13"))):
        chosen = [sink for sink in sinks if test(sink)]
        load_rows.append([label, len(chosen), f"{sum(sink['cap'] for sink in chosen) * 1e12:.2f}",
                          mw(sum(sink["switching"] for sink in chosen))])
    out += ["Clock pins as a load on the tree", "", simple_table(
        ["Load", "Pins", "Pin capacitance (pF)", "Switching on the tree (mW)"], load_rows), ""]

    # registers by unit
    units = collections.defaultdict(lambda: {"flops": 0, "banks": 0, "total": 0.0, "clock": 0.0, "loads": 0.0})
    for bank in banks:
        row = bank_rows[bank]
        unit = units[bank[0].split(".")[0] if bank[0] else bank[1]]
        unit["flops"] += row["flops"]
        unit["banks"] += 1
        unit["total"] += row["total"]
        unit["clock"] += row["clock"]
        unit["loads"] += row["share"] * row["flops"]
    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([name, unit["flops"], unit["banks"], mw(unit["total"]), mw(unit["clock"]),
                     f"{100 * unit['loads'] / unit['flops']:.1f}"])
    rows.append(["all", sum(unit["flops"] for unit in units.values()), len(banks),
                 mw(sum(unit["total"] for unit in units.values())), mw(sum(unit["clock"] for unit in units.values())),
                 f"{100 * sum(unit['loads'] for unit in units.values()) / sum(unit['flops'] for unit in units.values()):.1f}"])
    out += ["Registers by unit", "", simple_table(
        ["Unit", "Flops", "Banks", "Total (mW)", "Clock pin (mW)", "Loading cycles, flop mean (%)"], rows), ""]

    rows = []
    for bank in sorted(banks, key=lambda bank: -bank_rows[bank]["total"])[:args.top]:
        row = bank_rows[bank]
        rows.append([bank_name(bank), row["flops"], mw(row["total"]), mw(row["clock"]), f"{100 * row['share']:.2f}"])
    out += [f"Largest {args.top} banks", "", simple_table(
        ["Bank", "Flops", "Total (mW)", "Clock pin (mW)", "Loading cycles (%)"], rows), ""]

    # measurement notes for the record
    out += ["Figures", ""]
    clocks = share["cycles"]
    out.append(f"* RTL workload run: {share['time_ns']:.1f} ns, clk_core {clocks['core']} cycles, clk_cfg "
               f"{clocks['cfg']}, clk_adc {clocks['adc']}; gated clock edges " +
               ", ".join(f"{region} {share['regions'][region]}" for region in REGIONS))
    out.append(f"* banks whose RTL bit changes per cycle match the gate-level Q activity within 2%: "
               f"{matched} of {len(banks)}; RTL {sum(rtl_per_cycle.values()):.1f}, gate level "
               f"{sum(gate_toggles.values()):.1f} bit changes per clk_core cycle; {one_bit[1]} of {one_bit[0]} "
               f"one-bit arrays read reversed")
    total_still = sum(still.values())
    out.append(f"* clock-pin power of every register and SRAM, data and outputs still: {mw(total_still)} mW; "
               f"design total {mw(typical['total_before_w'])} mW, with them still {mw(typical['total_still_w'])} mW")
    out.append(f"* slow corner: tree slew {slow['tree_slew_before_ns']:.4f} ns and clock-pin slew "
               f"{slow['clock_pin_slew_before_ns']:.4f} ns as routed; resized {int(slow['resized'])} buffers, "
               f"then {slow['tree_slew_after_ns']:.4f} ns and {slow['clock_pin_slew_after_ns']:.4f} ns "
               f"(limit {slow['limit_ns']} ns at each resized buffer's loads)")
    out.append(f"* typical corner: design {mw(typical['total_before_w'])} mW, resized "
               f"{mw(typical['total_resized_w'])} mW; clock-pin slew {typical['clock_pin_slew_ns']:.4f} ns, resized "
               f"{typical['clock_pin_slew_resized_ns']:.4f} ns")
    out.append("")

    # fix (a): sizing
    rows = []
    total_saving = 0.0
    by_role = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter(), 0.0])
    for name, cell in cells.items():
        if name not in resized:
            continue
        before = sum(resized[name][:2])
        after = sum(resized[name][2:])
        entry = by_role[cell["role"]]
        entry[1] += before
        entry[2] += after
        choice = choices.get(name)
        if choice and choice["choice"] != choice["cell"]:
            entry[0] += 1
            entry[3][f"{choice['cell'].replace('sg13g2_', '')} to {choice['choice'].replace('sg13g2_', '')}"] += 1
            entry[4] = max(entry[4], float(choice["slew_ns"]))
    for role in ROLES:
        if role not in by_role:
            continue
        count, before, after, moves, worst = by_role[role]
        rows.append([role, count, "; ".join(f"{value} {move}" for move, value in moves.most_common()) or "none",
                     mw(before), mw(after), mw(before - after), f"{worst:.3f}" if count else ""])
        total_saving += before - after
    sink_names = {sink["instance"] for sink in sinks}
    sink_before = sum(sum(resized[name][:2]) for name in sink_names)
    sink_after = sum(sum(resized[name][2:]) for name in sink_names)
    rows.append(["register and SRAM clock pins", "", "slower edge", mw(sink_before), mw(sink_after),
                 mw(sink_before - sink_after), ""])
    out += ["Fix (a): clock buffers sized to their loads", "", simple_table(
        ["Role", "Resized", "Sizes", "Before (mW)", "After (mW)", "Saved (mW)", "Worst slew, slow (ns)"], rows), ""]
    out.append(f"Tree cells and sinks together: {mw(total_saving + sink_before - sink_after)} mW; the whole design "
               f"{mw(typical['total_before_w'] - typical['total_resized_w'])} mW.")
    out.append("")

    # examples of the slow-corner slews of smaller cells
    rows = []
    for name in sorted(slews, key=lambda name: -cells[name]["power"]["total_w"])[:12]:
        row = slews[name]
        rows.append([name, row["cell"].replace("sg13g2_", ""),
                     f"{(cells[name]['pin_cap'] + cells[name]['wire_cap']) * 1e15:.1f}", row["slew_ns"],
                     row["slew_buf_2_ns"] or "-", row["slew_buf_4_ns"] or "-", row["slew_buf_8_ns"] or "-",
                     choices[name]["choice"].replace("sg13g2_", "")])
    out += ["Slow-corner slew at the loads of the busiest clock buffers, alone in each size", "", simple_table(
        ["Buffer", "Cell", "Load (fF)", "As built (ns)", "buf_2", "buf_4", "buf_8", "Choice"], rows), ""]

    # fix (b): delay buffers
    rows = []
    for role in ("branch delay chains", "early-leaf delay buffers"):
        names = [name for name, cell in cells.items() if cell["role"] == role]
        last = [name for name in names if chain_last(name, cells)]
        power = sum(cells[name]["power"]["total_w"] for name in names)
        kept = sum(cells[name]["power"]["switching_w"] for name in last)
        rows.append([role, len(names), len(last), mw(power), mw(kept), mw(power - kept)])
    out += ["Fix (b): delay buffers removed", "", simple_table(
        ["Role", "Buffers", "Chains", "Their power (mW)", "Last net, still driven (mW)", "Saved (mW)"], rows), ""]

    # fix (c): fine-grain gating
    gate_internal = [instances[f"u_cg_{region}.u_cell"]["internal_w"] for region in REGIONS
                     if f"u_cg_{region}.u_cell" in instances]
    if not gate_internal:
        fail("no regional clock gate in instances.tsv")
    gate_power = max(gate_internal)
    gains = []
    for bank in banks:
        # Reset synchronizers and gate enables must see every edge.
        if bank[0].startswith(("u_rst_", "u_cg_")):
            continue
        row = bank_rows[bank]
        saving = row["clock"] * row["idle"] - gate_power
        gains.append((saving, bank))
    gains.sort(reverse=True)
    rows = []
    for saving, bank in gains[:args.top]:
        row = bank_rows[bank]
        rows.append([bank_name(bank), row["flops"], mw(row["clock"]), f"{100 * row['share']:.2f}",
                     f"{100 * row['idle']:.2f}", mw(saving)])
    out += [f"Fix (c): a clock gate on each bank, {args.top} largest gains", "",
            f"Gate power {gate_power * 1e6:.2f} uW, the larger internal power of the four regional gates.", "",
            simple_table(["Bank", "Flops", "Clock pin (mW)", "Loading (%)", "Gated off (%)", "Saved (mW)"], rows), ""]
    registers = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for saving, bank in gains:
        if saving <= 0:
            continue
        entry = registers[".".join(filter(None, bank[:2]))]
        entry[0] += 1
        entry[1] += bank_rows[bank]["flops"]
        entry[2] += saving
        entry[3] += bank_rows[bank]["clock"]
    rows = [[name, count, flops_, mw(clock), mw(saving)] for name, (count, flops_, saving, clock) in
            sorted(registers.items(), key=lambda item: -item[1][2])[:args.top]]
    out += ["Fix (c) by register, banks with a gain", "", simple_table(
        ["Register", "Banks", "Flops", "Clock pin (mW)", "Saved (mW)"], rows), ""]
    unit_gain = collections.Counter()
    for saving, bank in gains:
        if saving > 0:
            unit_gain[bank[0].split(".")[0] if bank[0] else bank[1]] += saving
    leaf_gain = collections.Counter()
    for saving, bank in gains:
        if saving > 0:
            leaf_gain[bank[0].split(".")[0] if bank[0] else bank[1]] += (bank_rows[bank]["pin_switching"] *
                                                                         bank_rows[bank]["idle"])
    rows = [[unit, sum(1 for saving, bank in gains if saving > 0 and (bank[0].split(".")[0] or bank[1]) == unit),
             mw(saving), mw(leaf_gain[unit])] for unit, saving in unit_gain.most_common()]
    rows.append(["all", sum(1 for saving, bank in gains if saving > 0), mw(sum(unit_gain.values())),
                 mw(sum(leaf_gain.values()))])
    out += ["Fix (c) by unit", "", simple_table(
        ["Unit", "Banks gated", "Saved (mW)", "Leaf nets, not counted (mW)"], rows), ""]
    ranked = [saving for saving, bank in gains if saving > 0]
    out.append("Largest gains together: " + ", ".join(
        f"{count} banks {mw(sum(ranked[:count]))} mW" for count in (25, 50, 100, 200, 400) if count < len(ranked)) +
        f", all {len(ranked)} banks {mw(sum(ranked))} mW.")
    out.append("")
    return "\n".join(out)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {error}")
        sys.exit(1)
