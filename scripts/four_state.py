#!/usr/bin/env python3
"""Four-state run of caloocan_rx, RTL or netlist (Icarus): no output unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Icarus 13 cannot assign a whole unpacked array or a slice of one, so such a
# nonblocking copy is given to it element by element, on the same line.

DECLARATION = re.compile(r"^\s*(?:logic|reg|bit)\b[^;=]*?\b(\w+)\s*((?:\[\s*\d+\s*\]\s*)+);", re.M)
COPY = re.compile(r"^(\s*)(\w+)((?:\[[^\]]+\])*)\s*<=\s*(\w+)((?:\[[^\]]+\])*)\s*;\s*$")


def unpacked_sizes(text):
    sizes = {}
    for match in DECLARATION.finditer(text):
        sizes[match.group(1)] = [int(size) for size in re.findall(r"\[\s*(\d+)\s*\]", match.group(2))]
    return sizes


def element_indices(sizes):
    indices = [""]
    for size in sizes:
        indices = [prefix + f"[{index}]" for prefix in indices for index in range(size)]
    return indices


def split_array_copies(text):
    sizes = unpacked_sizes(text)
    lines = text.split("\n")
    changed = 0
    for number, line in enumerate(lines):
        match = COPY.match(line)
        if not match:
            continue
        indent, target, target_index, source, source_index = match.groups()
        if target not in sizes or source not in sizes:
            continue
        target_left = sizes[target][target_index.count("["):]
        source_left = sizes[source][source_index.count("["):]
        if not target_left or target_left != source_left:
            continue
        copies = [f"{target}{target_index}{index} <= {source}{source_index}{index};"
                  for index in element_indices(target_left)]
        lines[number] = indent + " ".join(copies)
        changed += 1
    return "\n".join(lines), changed


def icarus_sources(files, work):
    sources = []
    for name in files:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            fail(f"no RTL file {name}")
        text, changed = split_array_copies(open(path).read())
        if changed:
            path = os.path.join(work, "icarus_" + os.path.basename(name))
            with open(path, "w") as file:
                file.write(text)
            print(f"four-state: {name}, {changed} array copies split per element for Icarus")
        sources.append(path)
    return sources


def netlist_source(netlist, work):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    text = open(netlist).read()
    other = re.search(r"^\s*(sg13g2_(?!sdfrbpq_\d\b)s?df\w*)", text, re.M)
    if other:
        fail(f"no delayed model for {other.group(1)}")
    text, count = re.subn(r"^(\s*)sg13g2_(sdfrbpq_\d)\b", r"\1scan_delayed_\2", text, flags=re.M)
    if count == 0:
        fail(f"no scan flops in {netlist}")
    path = os.path.join(work, "four_state_netlist.v")
    with open(path, "w") as file:
        file.write(text)
    return path


def kit_models(sources):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    masters = set()
    for path in sources:
        masters.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+[\\\w]", open(path).read(), re.M))
    models += [os.path.join(srams, master + ".v") for master in sorted(masters)]
    models += [os.path.join(srams, core) for core in SRAM_CORES]
    for path in models:
        if not os.path.isfile(path):
            fail(f"no kit model {path}")
    return models


def run(command, log, timeout):
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran out of its {timeout} s (log {log})")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["no_cfg_reset"],
                        help="leave rst_cfg_n high, so that the AXI slave is never reset")
    parser.add_argument("--netlist", help="a gate netlist in place of the RTL")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    os.makedirs(args.work, exist_ok=True)

    # sources from design.json, or the netlist with the delayed flops of the scan run
    design = json.load(open(os.path.join(ROOT, "design.json")))
    if args.netlist:
        sources = [netlist_source(args.netlist, args.work), os.path.join(ROOT, "tb", "scan", "scan_cells.v")]
    else:
        sources = icarus_sources(design["files"], args.work)
    defines = [f"-D{name}" if value is None else f"-D{name}={value}"
               for name, value in (design.get("defines") or {}).items()]
    models = kit_models(sources)

    # compile
    image = os.path.join(args.work, "four_state.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    includes = [f"-I{os.path.join(ROOT, path)}" for path in design.get("inc") or []]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, *includes, "-s", "four_state_tb", "-o", image,
               os.path.join(ROOT, "tb", "four_state", "four_state_tb.sv"), *sources, *models]
    if run(command, compile_log, args.timeout):
        errors = [line.rstrip() for line in open(compile_log) if "error" in line]
        fail(f"iverilog failed (log {compile_log}): {' | '.join(errors[:5])}")

    # run and verdict
    sim_log = os.path.join(args.work, "four_state.log")
    plusargs = [f"+fault={args.fault}"] if args.fault else []
    if args.netlist:
        plusargs.append("+netlist")
    status = run(["vvp", "-n", image, *plusargs], sim_log, args.timeout)
    verdict = None
    failed = False
    for line in open(sim_log):
        line = line.rstrip()
        if line.startswith("four-state:"):
            print(line)
            failed |= line.startswith("four-state: FAIL")
            if re.fullmatch(r"four-state: \d+ outputs known after reset", line):
                verdict = line
        elif re.search(r"\b(error|fatal)\b", line, re.I):
            print(f"four-state: FAIL design message: {line}")
            failed = True
    if status:
        fail(f"vvp exit {status} (log {sim_log})")
    if failed:
        return 1
    if verdict is None:
        fail(f"no verdict in {sim_log}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state: FAIL {error}")
        sys.exit(1)
