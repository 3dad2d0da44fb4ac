#!/usr/bin/env python3
"""Draws the wires that differ between two layouts over the outline and the macros of the first."""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

# SG13G2 GDS layers drawn: Metal2 to Metal5 and the cuts between them
WIRES = {10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}
COLOURS = {10: 0x3070ff, 29: 0xffffff, 30: 0xff3030, 49: 0xffffff, 50: 0x30d030, 66: 0xffffff, 67: 0xffb000}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"xor_image: {path} has no cell {args.top}")
        layouts.append(layout)

    picture = kdb.Layout()
    picture.dbu = layouts[0].dbu
    top = picture.create_cell(args.top)
    before = layouts[0].cell(args.top)
    frame = picture.layer(1000, 0)
    top.shapes(frame).insert(before.bbox())
    macros = picture.layer(1001, 0)
    for instance in before.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(instance.bbox())

    changed = 0
    for number in WIRES:
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, 0)
            regions.append(kdb.Region() if index is None else kdb.Region(layout.cell(args.top).begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        changed += difference.count()
        top.shapes(picture.layer(number, 0)).insert(difference.sized(1000))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    for number, colour in [(1000, 0x808080), (1001, 0x406040)] + [(n, COLOURS[n]) for n in WIRES]:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = 0x000000 if number == 1000 else colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = before.bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.image, args.width, height)
    print(f"xor_image: {changed} differing shapes drawn into {args.image}")


if __name__ == "__main__":
    main()
