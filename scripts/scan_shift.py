#!/usr/bin/env python3
"""Scan shift simulation of every chain of the caloocan_rx netlist (Icarus)."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
EXTRA_SHIFTS = 128
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# kit models: cell pin directions and the files that define each cell

def kit_paths():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    for path in (cells, srams):
        if not os.path.isdir(path):
            fail(f"no kit models in {path}")
    return cells, srams


def read_outputs(path):
    outputs = {}
    module = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


# netlist: instances, assigns and ports, with escaped names kept apart from bit selects

NAME = r"(?:\\\S+(?=\s|$)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+)"
ITEM = re.compile(r"\s*(" + NAME + r")\s*(?:,|$)")


def net_key(token):
    token = token.strip()
    if re.fullmatch(r"\\[A-Za-z_][\w$]*", token):
        return token[1:]
    return token


def split_bits(expression):
    inner = expression.strip()
    if inner.startswith("{") and inner.endswith("}"):
        inner = inner[1:-1]
    bits = []
    position = 0
    while position < len(inner) and inner[position:].strip():
        match = ITEM.match(inner, position)
        if not match:
            fail(f"unparsed connection {expression.strip()}")
        bits.append(net_key(match.group(1)))
        position = match.end()
    return bits


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.assign_loads = defaultdict(list)
        self.ports = {}
        self.text = open(path).read()
        self.parse(outputs)

    def parse(self, outputs):
        body = self.text
        start = body.find("module ")
        if start < 0:
            fail("no module in the netlist")
        header_end = body.find(";", start)
        statements = body[header_end + 1:].split(";")
        if statements[-1].strip() != "endmodule":
            fail("the netlist does not end with endmodule")
        for statement in statements[:-1]:
            text = statement.strip()
            if not text:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", text)
            if match:
                self.add_port(match)
                continue
            if re.fullmatch(r"wire\s+(?:\[\d+:\d+\]\s+)?\S+", text):
                continue
            match = re.fullmatch(r"assign\s+(.*?)\s=\s(.*)", text, re.S)
            if match:
                targets = split_bits(match.group(1) + " ")
                sources = split_bits(match.group(2) + " ")
                if len(targets) != 1 or len(sources) != 1:
                    fail(f"unparsed netlist statement: {text[:100]}")
                self.drivers[targets[0]].append(("assign", sources[0]))
                self.assign_loads[sources[0]].append(targets[0])
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", text, re.S)
            if match:
                self.add_instance(match, outputs)
                continue
            fail(f"unparsed netlist statement: {text[:100]}")

    def add_port(self, match):
        direction, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        for bit in bits:
            self.ports[bit] = direction
            if direction == "input":
                self.drivers[bit].append(("port", bit))

    def add_instance(self, match, outputs):
        cell, name, connections = match.group(1), net_key(match.group(2)), match.group(3)
        if name in self.cells:
            fail(f"instance {name} twice")
        if cell not in outputs:
            fail(f"no kit model for cell {cell} ({name})")
        self.cells[name] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            bits = split_bits(expression)
            pins[pin] = bits
            for bit in bits:
                if re.match(r"\d+'", bit):
                    continue
                if pin in outputs[cell]:
                    self.drivers[bit].append((name, pin))
                else:
                    self.loads[bit].append((name, pin))
        self.pins[name] = pins

    def single(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None


# chain trace: scan_in to scan_out through SCD pins, buffers and inverters

def buffer_output(cell):
    if re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", cell):
        return "X", False
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return "Y", True
    return None, False


def next_links(netlist, net):
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
            found.append(("port", current, inverted))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if cell in SCAN_FLOPS and pin == "SCD":
                found.append(("flop", instance, inverted))
                continue
            output, inverting = buffer_output(cell)
            if output and pin == "A":
                stack.append((netlist.single(instance, output), inverted ^ inverting))
        for target in netlist.assign_loads.get(current, []):
            stack.append((target, inverted))
    return found, seen


def trace_chain(netlist, index, claimed):
    net = f"scan_in[{index}]"
    if netlist.ports.get(net) != "input":
        fail(f"chain {index}: no port {net}")
    flops = []
    inverted = False
    while True:
        found, nets = next_links(netlist, net)
        for passed in nets:
            if len(netlist.drivers.get(passed, [])) > 1:
                fail(f"chain {index}: net {passed} has {len(netlist.drivers[passed])} drivers")
        if len(found) != 1:
            after = flops[-1] if flops else net
            fail(f"chain {index}: {len(found)} scan links after {after}: {[item[1] for item in found]}")
        kind, name, link_inverted = found[0]
        inverted ^= link_inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                fail(f"chain {index} ends at {name}")
            return flops, inverted
        if name in claimed:
            fail(f"chain {index}: {name} already in chain {claimed[name]}")
        claimed[name] = index
        flops.append(name)
        net = netlist.single(name, "Q")
        if net is None:
            fail(f"chain {index}: {name} has no Q net")


def multiple_drivers(netlist):
    return sorted(net for net, drivers in netlist.drivers.items() if len(drivers) > 1)


# simulation netlist: scan flops swapped for the delayed twins of tb/scan/scan_cells.v

def simulation_netlist(netlist, path, fault_flop):
    text = netlist.text
    if fault_flop:
        pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(fault_flop) + r"\s*\([^;]*?\.SCE\()([^()]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
        if count != 1:
            fail(f"fault: no SCE pin found on {fault_flop}")
    text, count = re.subn(r"^(\s*)sg13g2_(sdfrbpq_\d)\b", r"\1scan_delayed_\2", text, flags=re.M)
    if count == 0:
        fail("no scan flops in the netlist")
    with open(path, "w") as file:
        file.write(text)


def run(command, log, timeout):
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran out of its {timeout} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, nargs="+", default=list(range(CHAINS)))
    parser.add_argument("--fault", type=int, metavar="CHAIN",
                        help="tie the scan enable of the middle flop of CHAIN to 0")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    # models and netlist
    cell_dir, sram_dir = kit_paths()
    cell_file = os.path.join(cell_dir, "sg13g2_stdcell.v")
    outputs = read_outputs(cell_file)
    sram_files = {}
    for name in sorted(os.listdir(sram_dir)):
        if name.startswith("RM_IHPSG13_") and "core" not in name:
            path = os.path.join(sram_dir, name)
            for module, pins in read_outputs(path).items():
                outputs[module] = pins
                sram_files[module] = path
    netlist = Netlist(args.netlist, outputs)

    # structure
    problems = [f"net {net} has {len(netlist.drivers[net])} drivers: {netlist.drivers[net]}"
                for net in multiple_drivers(netlist)]
    claimed = {}
    chains = {}
    for index in range(CHAINS):
        try:
            chains[index] = trace_chain(netlist, index, claimed)
        except CheckError as error:
            problems.append(str(error))
    flops = [name for name, cell in netlist.cells.items() if cell in SCAN_FLOPS]
    plain = [name for name, cell in netlist.cells.items()
             if re.fullmatch(r"sg13g2_s?df\w+", cell) and cell not in SCAN_FLOPS]
    if plain:
        problems.append(f"{len(plain)} flops without a scan model here, first {plain[0]} ({netlist.cells[plain[0]]})")
    unchained = [name for name in flops if name not in claimed]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    print(f"scan trace: {len(flops)} scan flops, {len(claimed)} in chains")
    for index, (chain, inverted) in sorted(chains.items()):
        polarity = ", inverted" if inverted else ""
        print(f"scan trace: chain {index}, {len(chain)} flops{polarity}, {chain[0].lstrip(chr(92))} to {chain[-1].lstrip(chr(92))}")
    for problem in problems:
        print(f"scan error: {problem}")

    # simulation of the traced chains
    simulated = [index for index in args.chains if index in chains]
    fault_flop = None
    if args.fault is not None:
        if args.fault not in simulated:
            fail(f"fault: chain {args.fault} is not simulated")
        chain = chains[args.fault][0]
        fault_flop = chain[len(chain) // 2]
        print(f"scan fault: scan enable of {fault_flop.lstrip(chr(92))} tied to 0")
    verdicts = {}
    if simulated:
        sim_netlist = os.path.join(args.work, "scan_shift_netlist.v")
        simulation_netlist(netlist, sim_netlist, fault_flop)
        used_srams = sorted({sram_files[cell] for cell in netlist.cells.values() if cell in sram_files})
        sram_cores = [os.path.join(sram_dir, name) for name in
                      ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        image = os.path.join(args.work, "scan_shift.vvp")
        compile_log = os.path.join(args.work, "compile.log")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image,
                   os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv"),
                   os.path.join(ROOT, "tb", "scan", "scan_cells.v"), sim_netlist,
                   cell_file, os.path.join(cell_dir, "sg13g2_udp.v"), *used_srams, *sram_cores]
        if run(command, compile_log, args.timeout):
            errors = [line.rstrip() for line in open(compile_log) if "error" in line.lower()]
            fail(f"iverilog failed (log {compile_log}): {' | '.join(errors[:5])}")

        shifts = max(len(chains[index][0]) for index in simulated) + EXTRA_SHIFTS
        plusargs = [f"+shifts={shifts}"]
        for index in simulated:
            plusargs.append(f"+length{index}={len(chains[index][0])}")
            plusargs.append(f"+inverted{index}={int(chains[index][1])}")
        sim_log = os.path.join(args.work, "scan_shift.log")
        print(f"scan shift: {shifts} shifts at 40 ns, log {sim_log}", flush=True)
        status = run(["vvp", "-n", image, *plusargs], sim_log, args.timeout)
        done = False
        for line in open(sim_log):
            line = line.rstrip()
            if line.startswith(("scan error:", "scan compare:")):
                print(line)
            match = re.fullmatch(r"scan chain (\d+): (\d+) flops, (pass|FAIL)", line)
            if match:
                verdicts[int(match.group(1))] = (int(match.group(2)), match.group(3))
            if line == "scan shift: done":
                done = True
        if status or not done:
            fail(f"simulation did not finish (exit {status}, log {sim_log})")

    # one line a chain
    passed = not problems
    for index in range(CHAINS):
        if index not in args.chains:
            continue
        if index not in chains:
            print(f"scan chain {index}: untraced, FAIL")
            passed = False
            continue
        length = len(chains[index][0])
        if verdicts.get(index) != (length, "pass"):
            passed = False
            print(f"scan chain {index}: {length} flops, FAIL")
        else:
            print(f"scan chain {index}: {length} flops, pass")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan error: {error}")
        print("scan shift: FAIL (check did not run)")
        sys.exit(1)
