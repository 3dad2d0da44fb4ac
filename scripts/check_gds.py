#!/usr/bin/env python3
"""Reads back the hand-off GDS: one top cell of the die's size, the macros' own layouts merged in, and only
layers of the kit, with Metal1 to TopMetal1 present and TopMetal2 left to the chip."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

# SG13G2 layer numbers
REQUIRED = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
            49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1"}
FORBIDDEN = {133: "TopVia2", 134: "TopMetal2"}
DEVICE_LAYERS = (1, 5)


def kit_layers(path):
    layers = set()
    for source in ElementTree.parse(path).getroot().iter("source"):
        match = re.match(r"^(\d+)/(\d+)", source.text or "")
        if match:
            layers.add((int(match.group(1)), int(match.group(2))))
    if not layers:
        raise ValueError(f"no layers in {path}")
    return layers


def die_area(floorplan):
    match = re.search(r"^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)$", Path(floorplan).read_text(), re.M)
    if not match:
        raise ValueError(f"no DIE_AREA in {floorplan}")
    return [float(value) for value in match.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.mk with the DIE_AREA")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=COUNT",
                        help="a macro and how many times the top places it")
    args = parser.parse_args()

    try:
        known = kit_layers(args.layer_properties)
        die = die_area(args.floorplan)
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL gds: {error}")
    failures = []

    # top cell and size
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL gds: top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    box = top.bbox()
    size = [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(size, die)):
        failures.append("extent ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, die ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(
            *size, *die))

    # layers
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            present[(info.layer, info.datatype)] = index
    numbers = {layer for layer, _ in present}
    for layer, name in REQUIRED.items():
        if layer not in numbers:
            failures.append(f"no shape on {name} ({layer})")
    for layer, name in FORBIDDEN.items():
        if layer in numbers:
            failures.append(f"shapes on {name} ({layer}), which is the chip's")
    unknown = sorted(set(present) - known)
    if unknown:
        failures.append(f"layers outside the kit: {', '.join(f'{a}/{b}' for a, b in unknown)}")

    # macros merged: placed as often as planned, each with its own devices rather than an abstract
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    for entry in args.macro:
        name, count = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        if placed[name] != int(count):
            failures.append(f"{name} placed {placed[name]} times, expected {count}")
        devices = [layer for layer in DEVICE_LAYERS
                   if not any(not cell.begin_shapes_rec(present[key]).at_end()
                              for key in present if key[0] == layer)]
        if devices:
            failures.append(f"{name} has no shape on {', '.join(REQUIRED[layer] for layer in devices)}, "
                            "so its layout is not merged")

    # every cell that the top places has a layout
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        failures.append(f"{len(empty)} placed cells are empty, first {empty[0]}")

    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS gds: top {args.top}, {size[2] - size[0]:.2f} x {size[3] - size[1]:.2f} um, "
          f"{len(present)} kit layers with Metal1 to TopMetal1 and no TopMetal2, "
          f"{sum(placed.values())} placements of {len(placed)} cells, macros "
          + ", ".join(f"{entry.replace('=', ' x')}" for entry in args.macro) + " merged")


if __name__ == "__main__":
    main()
