#!/usr/bin/env python3
"""GDS view of the block: the signed-off stream, checked and copied."""
import argparse
import os
import re
import shutil
import sys

import klayout.db as kdb


def flat(layout, name, layer, store):
    """Polygons and labels of a cell on one layer, flattened."""
    if layer is None:
        return kdb.Region(), set()
    shapes = layout.cell(name).begin_shapes_rec(layer)
    labels = {(text.string, text.x, text.y) for text in kdb.Texts(shapes).each()}
    return kdb.Region(shapes, store), labels


def differences(layout, kit, name):
    """Layers on which a macro in the block differs from the kit's layout."""
    store = kdb.DeepShapeStore()
    found = []
    for kit_layer in kit.layer_indexes():
        info = kit.get_info(kit_layer)
        kit_polygons, kit_labels = flat(kit, name, kit_layer, store)
        polygons, labels = flat(layout, name, layout.find_layer(info.layer, info.datatype), store)
        if not (polygons ^ kit_polygons).is_empty() or labels != kit_labels:
            found.append(f"{info.layer}/{info.datatype}")
    return found


def lef_size(path):
    with open(path) as lef:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.MULTILINE)
    if not match:
        sys.exit(f"gds: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the flow's final.gds")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its size")
    parser.add_argument("--design", default="caloocan_rx")
    parser.add_argument("--sram-gds", required=True, help="folder of the kit's SRAM GDS files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.gds, args.lef, args.sram_gds):
        if not os.path.exists(path):
            sys.exit(f"gds: {path} is missing")

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        sys.exit(f"gds: top cells {tops}, expected {args.design}")
    top = layout.cell(args.design)

    # outline against the abstract
    box = top.dbbox()
    width, height = lef_size(args.lef)
    if box.left != 0 or box.bottom != 0 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        sys.exit(f"gds: outline {box} differs from the abstract's {width} x {height} um")

    masters = {}
    for instance in top.each_inst():
        name = instance.cell.name
        masters[name] = masters.get(name, 0) + 1
    fillers = sum(count for name, count in masters.items() if name.startswith("sg13g2_fill_"))
    if not fillers:
        sys.exit("gds: no filler cells")
    cells = [name for name in masters if name.startswith("sg13g2_")]
    empty = [name for name in cells if layout.cell(name).is_empty()]
    if empty:
        sys.exit("gds: standard cells without layout: " + " ".join(sorted(empty)))
    print(f"gds: {args.design} {box.width():.2f} x {box.height():.2f} um, "
          f"{len(cells)} standard cell masters with layout, {fillers} filler cells")

    # Each macro must carry the kit's layout, compared flat, layer by layer.
    macros = sorted(name for name in masters if not name.startswith(("sg13g2_", "VIA_")))
    if not macros:
        sys.exit("gds: no macro instances")
    for name in macros:
        path = os.path.join(args.sram_gds, name + ".gds")
        if not os.path.exists(path):
            sys.exit(f"gds: {name} is not one of the kit's SRAMs ({path} is missing)")
        if layout.cell(name).is_empty() or not layout.cell(name).child_cells():
            sys.exit(f"gds: {name} is only referenced, its layout is not in {args.gds}")
        kit = kdb.Layout()
        kit.read(path)
        differing = differences(layout, kit, name)
        if differing:
            sys.exit(f"gds: {name} differs from {path} on layers {' '.join(differing)}")
        print(f"gds: {name} x{masters[name]} merged, same shapes and labels as {path}")

    shutil.copyfile(args.gds, args.out)
    print(f"gds: {args.gds} copied to {args.out}")


if __name__ == "__main__":
    main()
