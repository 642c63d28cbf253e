#!/usr/bin/env python3
"""Bank gate enables on the RTL: the bench runs with every bank gate open and a watch on each bank."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HERE = os.path.join(ROOT, "scripts", "bank_gates")
GATE_MODEL = os.path.join(HERE, "bank_clock_gate_open.sv")
WATCH_FILES = [os.path.join(HERE, "bank_watch.sv"), os.path.join(HERE, "bank_binds.sv")]
CELL_MODEL = os.path.join(ROOT, "scripts", "models", "sg13g2_slgcp_1.sv")
SRAM_CORES = ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# gates in the RTL, as the specification's table of banks counts them
GATES = 10

# The fault drops the detections from the ring writer's enable, so that a
# channel that starts its symbol grid loads its state behind a closed gate.
FAULTS = {
    "ring_detect": ("rtl/ring_writer.sv",
                    "assign state_load = held_restart || (|sample_select) || (|stop_select) || (|count_select) || (|detect_select);",
                    "assign state_load = held_restart || (|sample_select) || (|stop_select) || (|count_select);"),
}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def sources(design, work, fault):
    files = []
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            fail(f"no RTL file {name}")
        if os.path.basename(name) == "bank_clock_gate.sv":
            path = GATE_MODEL
        elif fault and name == FAULTS[fault][0]:
            _, old, new = FAULTS[fault]
            text = open(path).read()
            if text.count(old) != 1:
                fail(f"fault {fault}: the enable is not in {name} exactly once")
            path = os.path.join(work, "fault_" + os.path.basename(name))
            with open(path, "w") as handle:
                handle.write(text.replace(old, new))
        files.append(path)
    if GATE_MODEL not in files:
        fail("no rtl/bank_clock_gate.sv in design.json")
    return files


def kit_models(design):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(srams, master + ".v") for master in design.get("macros") or []]
    models += [os.path.join(srams, core) for core in SRAM_CORES]
    for path in models:
        if not os.path.isfile(path):
            fail(f"no kit model {path}")
    return models


def build(design, work, fault, jobs, timeout):
    bench = design["bench"]
    files = sources(design, work, fault)
    files += [os.path.join(ROOT, name) for name in bench["files"]]
    files += [CELL_MODEL, *kit_models(design), *WATCH_FILES]
    for path in files:
        if not os.path.isfile(path):
            fail(f"no source {path}")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
               "--timescale", bench.get("timescale") or "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", bench["top"], "-Mdir", os.path.join(work, "obj_dir"), "-o", "bench"]
    command += [f"-I{os.path.join(ROOT, path)}" for path in (design.get("inc") or []) + (bench.get("inc") or [])]
    log = os.path.join(work, "build.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command + files, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran out of its {timeout} s (log {log})")
    if result.returncode != 0:
        errors = [line.strip() for line in open(log) if line.startswith("%Error")]
        fail(f"verilator failed (log {log}): {' | '.join(errors[:3])}")
    return os.path.join(work, "obj_dir", "bench")


def run(image, plusarg, period, work, timeout):
    name = plusarg.lstrip("+").replace("test=", "")
    log = os.path.join(work, f"run_{name}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([image, plusarg, f"+period_ns={period}"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return name, log, status


def judge(name, log, status):
    """Problems of one run, its watch lines and its gate count."""
    problems = []
    watches = {}
    gates = 0
    verdict = None
    for line in open(log, errors="replace"):
        line = line.rstrip()
        watch = re.match(r"bank_gates: watch (\S+) edges (\d+) closed (\d+) loads (\d+) missed (\d+)$", line)
        if watch:
            watches[watch.group(1)] = [int(value) for value in watch.groups()[1:]]
        elif line.startswith("bank_gates: gate "):
            gates += 1
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    if status != 0:
        problems.append(f"{name}: the run ended with {status} (log {log})")
    if verdict != "BENCH PASS":
        problems.append(f"{name}: {verdict or 'no bench verdict'} (log {log})")
    if gates != GATES:
        problems.append(f"{name}: {gates} bank gates in the build, {GATES} expected")
    if not watches:
        problems.append(f"{name}: no watch reported (log {log})")
    for path, (_, _, _, missed) in sorted(watches.items()):
        if missed:
            problems.append(f"{name}: {path} changed {missed} times with its enable at 0")
    return problems, watches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs="*", help="bench runs by test name (default: every run in design.json)")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="drop a term of one enable; the check must then fail")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    plusargs = design["bench"]["plusargs"]
    if args.runs:
        plusargs = [f"+test={name}" for name in args.runs]
        unknown = [plusarg for plusarg in plusargs if plusarg not in design["bench"]["plusargs"]]
        if unknown:
            fail(f"no such bench run: {' '.join(unknown)}")
    period = design["clocks"][0]["period_ns"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    start = time.time()
    image = build(design, work, args.fault, args.jobs, args.timeout)
    built = time.time() - start

    # runs, in parallel
    problems = []
    totals = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusarg: run(image, plusarg, period, work, args.timeout), plusargs))
    for name, log, status in results:
        run_problems, watches = judge(name, log, status)
        problems += run_problems
        for path, counts in watches.items():
            totals[path] = [total + count for total, count in zip(totals.get(path, [0, 0, 0, 0]), counts)]

    # a watch that never saw a closed edge or a load has checked nothing
    for path, (edges, closed, loads, _) in sorted(totals.items()):
        if closed == 0 or loads == 0:
            problems.append(f"{path}: {edges} edges, {closed} with the gate closed, {loads} loads in all runs")

    for problem in problems:
        print(f"bank_gates: FAIL {problem}")
    if problems:
        return 1
    edges = sum(total[0] for total in totals.values())
    closed = sum(total[1] for total in totals.values())
    print(f"bank_gates: PASS ({len(results)} runs, {GATES} gates, {len(totals)} watches, {edges} bank edges, "
          f"{closed} with the enable at 0, no change there; build {built:.0f} s, "
          f"all {time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"bank_gates: FAIL {error}")
        sys.exit(1)
