#!/usr/bin/env python3
"""Pins by edge, supply straps and keep-out of the routed caloocan_rx block, from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

DEFAULT_DEF = "build/caloocan_rx/final.def"
EDGE_ORDER = ("west", "north", "east", "south")


class PinError(Exception):
    pass


# DEF orientations as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    current = None
    inside = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    die = tuple(int(value) for value in match.groups())
                match = re.match(r"PINS (\d+) ;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END PINS"):
                break
            match = re.match(r"- (\S+) \+ NET \S+(.*)", text)
            if match:
                current = {"name": match.group(1), "shapes": [], "origin": None, "orient": "N",
                           "direction": "", "use": "SIGNAL"}
                pins.append(current)
                text = match.group(2)
            if current is None:
                continue
            match = re.search(r"\+ DIRECTION (\w+)", text)
            if match:
                current["direction"] = match.group(1).lower()
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                current["use"] = match.group(1)
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                current["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                current["origin"] = (int(match.group(1)), int(match.group(2)))
                current["orient"] = match.group(3)

    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise PinError(f"{path}: no PINS section")
    if len(pins) != declared:
        raise PinError(f"{path}: PINS declares {declared}, {len(pins)} read")
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            raise PinError(f"{pin['name']}: not placed or without a shape")
        if pin["orient"] not in ORIENTATIONS:
            raise PinError(f"{pin['name']}: orientation {pin['orient']}")
        turn = ORIENTATIONS[pin["orient"]]
        ox, oy = pin["origin"]
        boxes = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = sorted(ox + x for x, _ in corners)
            ys = sorted(oy + y for _, y in corners)
            boxes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pin["boxes"] = boxes
    return units, [value / units for value in die], pins


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die
    if x0 <= die_x0:
        return "west"
    if x1 >= die_x1:
        return "east"
    if y0 <= die_y0:
        return "south"
    if y1 >= die_y1:
        return "north"
    return None


def port_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def centre(box):
    _, x0, y0, x1, y1 = box
    return (x0 + x1) / 2, (y0 + y1) / 2


def signal_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise PinError(f"{pin['name']}: {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise PinError(f"{pin['name']}: not on the die edge")
        x, y = centre(box)
        rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge, "layer": box[0],
                     "x": x, "y": y, "size": (box[3] - box[1], box[4] - box[2])})
    return rows


def print_pins(rows):
    print("pin,direction,edge,layer,x_um,y_um")
    for row in sorted(rows, key=lambda r: (EDGE_ORDER.index(r["edge"]), r["x"] + r["y"])):
        print(f"{row['name']},{row['direction']},{row['edge']},{row['layer']},{row['x']:.3f},{row['y']:.3f}")


def print_ports(rows):
    ports = defaultdict(list)
    for row in rows:
        ports[port_of(row["name"])[0]].append(row)
    print(f"{'port':16s} {'dir':6s} {'bits':>4s} {'edge':6s} {'layer':7s} {'along the edge (um)':>22s}  pin (um)")
    order = sorted(ports.items(), key=lambda item: (EDGE_ORDER.index(item[1][0]["edge"]),
                                                    min(r["x"] + r["y"] for r in item[1])))
    for port, bits in order:
        edges = {r["edge"] for r in bits}
        layers = {r["layer"] for r in bits}
        if len(edges) != 1 or len(layers) != 1:
            raise PinError(f"{port}: bits on {sorted(edges)}, {sorted(layers)}")
        edge = bits[0]["edge"]
        along = [r["y"] if edge in ("west", "east") else r["x"] for r in bits]
        span = f"{min(along):.2f}" if len(bits) == 1 else f"{min(along):.2f} to {max(along):.2f}"
        width, height = bits[0]["size"]
        print(f"{port:16s} {bits[0]['direction']:6s} {len(bits):4d} {edge:6s} {bits[0]['layer']:7s} "
              f"{span:>22s}  {width:.2f} x {height:.2f}")
    for edge in EDGE_ORDER:
        count = sum(r["edge"] == edge for r in rows)
        print(f"{edge}: {count} signal pins")


def print_supplies(pins):
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {box[0] for box in pin["boxes"]}
        xs = sorted((box[1] + box[3]) / 2 for box in pin["boxes"])
        widths = {round(box[3] - box[1], 3) for box in pin["boxes"]}
        y_low = min(box[2] for box in pin["boxes"])
        y_high = max(box[4] for box in pin["boxes"])
        pitches = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        print(f"{pin['name']}: {len(xs)} straps on {', '.join(sorted(layers))}, width {', '.join(map(str, sorted(widths)))} um, "
              f"x {xs[0]:.2f} to {xs[-1]:.2f} um at pitch {', '.join(map(str, sorted(pitches)))} um, "
              f"y {y_low:.2f} to {y_high:.2f} um")


# keep-out: the one rectangle blocked on routing layers

def read_keep_out(path, units):
    layers = defaultdict(list)
    inside = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("BLOCKAGES"):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END BLOCKAGES"):
                break
            match = re.match(r"- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layers[tuple(int(value) for value in match.groups()[1:])].append(match.group(1))
    if len(layers) != 1:
        raise PinError(f"{path}: {len(layers)} routing blockages, one keep-out expected")
    box, names = next(iter(layers.items()))
    return tuple(value / units for value in box), names


def wires_over(path, box, units, layers):
    """Supply straps and signal nets with wires on the given layers that cross the box."""
    wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+ )?(?:\+ SHAPE \w+ )?"
                      r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    x0, y0, x1, y1 = (round(value * units) for value in box)
    straps = set()
    nets = defaultdict(set)
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith(("SPECIALNETS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith(("END SPECIALNETS", "END NETS")):
                section = None
                continue
            if section is None:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            match = wire.search(text)
            if not match or match.group(1) not in layers:
                continue
            ax, ay = int(match.group(3)), int(match.group(4))
            bx = ax if match.group(5) == "*" else int(match.group(5))
            by = ay if match.group(6) == "*" else int(match.group(6))
            if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
                continue
            if section == "SPECIALNETS":
                width = int(match.group(2) or 0) / units
                along = ay / units if ay == by else ax / units
                straps.add((match.group(1), net, "y" if ay == by else "x", along, width))
            else:
                nets[match.group(1)].add(net)
    return sorted(straps), nets


def print_keep_out(path, units):
    box, blocked = read_keep_out(path, units)
    print(f"keep-out {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um, "
          f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, blocked on {', '.join(blocked)}")
    layers = ("Metal5", "TopMetal1", "TopMetal2")
    straps, nets = wires_over(path, box, units, layers)
    for layer, net, axis, along, width in straps:
        print(f"over the keep-out: {net} strap on {layer}, {width:.2f} um wide, at {axis} = {along:.2f} um")
    for layer in layers:
        print(f"over the keep-out: {len(nets.get(layer, ()))} signal nets on {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default=DEFAULT_DEF)
    parser.add_argument("--pins", action="store_true", help="every pin as CSV")
    parser.add_argument("--keep-out", action="store_true", help="the keep-out and what crosses it above Metal4")
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.def_file)
        rows = signal_rows(die, pins)
        if not rows:
            raise PinError(f"{args.def_file}: no signal pins")
        if args.pins:
            print_pins(rows)
            return 0
        print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} pins, origin at the south-west corner")
        print_ports(rows)
        print_supplies(pins)
        if args.keep_out:
            print_keep_out(args.def_file, units)
    except (OSError, PinError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
