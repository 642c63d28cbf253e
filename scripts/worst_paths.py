#!/usr/bin/env python3
"""Group the worst setup paths of scripts/worst_paths.tcl by unit and cause."""
import argparse
import collections
import json
import sys

SRAM_PREFIX = "RM_IHPSG13"
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
CLOCK_GROUPS = ("clk_core", "clk_cfg", "clk_adc")


def load(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"worst_paths: no JSON in {path}")
    return json.loads(text[start:])["checks"]


def unit_of(pin):
    parts = pin.split("/")[0].split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "top"


def describe(check, skew_limit, share_limit, buffer_limit):
    source = check["source_path"]
    if source and source[0]["pin"].endswith("/CLK"):
        source = source[1:]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    cell_delay = wire_delay = buffer_delay = 0.0
    gates = buffers = 0
    for previous, pin in zip(source, source[1:]):
        step = pin["arrival"] - previous["arrival"]
        if pin["instance"] == previous["instance"]:
            cell_delay += step
            if pin["cell"].startswith(BUFFER_PREFIXES):
                buffers += 1
                buffer_delay += step
            else:
                gates += 1
        else:
            wire_delay += step
    data = max(source[-1]["arrival"] - source[0]["arrival"], 1e-15)
    first, last = source[0], source[-1]
    skew = capture - launch + check.get("crpr", 0.0)
    if first["cell"].startswith(SRAM_PREFIX) or last["cell"].startswith(SRAM_PREFIX):
        cause = "SRAM access"
    elif skew < -skew_limit:
        cause = "clock skew"
    elif buffers >= buffer_limit or buffer_delay / data > share_limit:
        cause = "fanout tree"
    elif wire_delay / data > share_limit:
        cause = "wire share"
    else:
        cause = "logic depth"
    return {
        "slack": check["slack"] * 1e9, "start": check["startpoint"], "end": check["endpoint"],
        "unit": unit_of(check["endpoint"]), "cause": cause, "gates": gates, "buffers": buffers,
        "data": data * 1e9, "wire": wire_delay * 1e9, "buffer": buffer_delay * 1e9, "skew": skew * 1e9,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--skew", type=float, default=0.25, help="ns of capture-before-launch")
    parser.add_argument("--share", type=float, default=0.3, help="wire or buffer share of the data path")
    parser.add_argument("--buffers", type=int, default=4, help="buffers on the path")
    parser.add_argument("--paths", action="store_true", help="print every path")
    arguments = parser.parse_args()
    checks = [check for check in load(arguments.json)
              if check["path_group"] in CLOCK_GROUPS and check["path_type"] == "max"]
    if not checks:
        sys.exit("worst_paths: no setup path in the report")
    checks.sort(key=lambda check: check["slack"])
    rows = [describe(check, arguments.skew, arguments.share, arguments.buffers)
            for check in checks[:arguments.count]]
    if arguments.paths:
        for row in rows:
            print("{slack:7.3f} {cause:12s} gates {gates:2d} buffers {buffers:2d} data {data:5.2f} "
                  "wire {wire:4.2f} skew {skew:+5.2f} {start} -> {end}".format(**row))
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["unit"], row["cause"])].append(row)
    print(f"worst_paths: {len(rows)} endpoints, slack {rows[0]['slack']:.3f} to {rows[-1]['slack']:.3f} ns")
    print(f"{'unit':34s} {'cause':12s} {'paths':>5s} {'worst':>7s} {'gates':>5s} {'bufs':>4s} {'wire':>5s} {'skew':>6s}  worst path")
    for (unit, cause), members in sorted(groups.items(), key=lambda item: item[1][0]["slack"]):
        worst = members[0]
        print(f"{unit:34s} {cause:12s} {len(members):5d} {worst['slack']:7.3f} {worst['gates']:5d} "
              f"{worst['buffers']:4d} {worst['wire']:5.2f} {worst['skew']:+6.2f}  {worst['start']} -> {worst['end']}")


if __name__ == "__main__":
    main()
