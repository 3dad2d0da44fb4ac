#!/usr/bin/env python3
"""XOR of two layouts, layer by layer: the base layers must be equal, the metal stack may differ."""

import argparse
import sys

import klayout.db as kdb

# SG13G2 GDS layer numbers of the metals and vias, Metal1 to TopMetal2, in every datatype
METAL_STACK = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
               66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def load(path, top):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds_xor: {path} has no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = [load(path, args.top) for path in (args.before, args.after)]
    if layouts[0][0].dbu != layouts[1][0].dbu:
        sys.exit("gds_xor: the two layouts have different database units")
    store = kdb.DeepShapeStore()

    layers = set()
    for layout, _ in layouts:
        layers |= {(info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes())}

    lines = [f"{'layer':>9} {'name':10} {'before':>9} {'after':>9} {'xor':>7}  kind"]
    base_faults = 0
    metal_changed = 0
    for layer, datatype in sorted(layers):
        regions = []
        for layout, cell in layouts:
            index = layout.find_layer(layer, datatype)
            region = kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index), store)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        metal = layer in METAL_STACK
        if metal:
            metal_changed += 1 if count else 0
        else:
            base_faults += 1 if count else 0
        lines.append(f"{layer:>5}/{datatype:<3} {METAL_STACK.get(layer, ''):10} {regions[0].count():>9} "
                     f"{regions[1].count():>9} {count:>7}  {'metal' if metal else 'base'}")

    verdict = "XOR PASS" if base_faults == 0 else f"XOR FAIL ({base_faults} base layers differ)"
    lines.append(f"{len(layers)} layers compared, {metal_changed} metal or via layers differ")
    lines.append(verdict)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if base_faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
