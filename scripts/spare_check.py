#!/usr/bin/env python3
"""Holds the placed spare cells to their share of cell area and to their reach."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import ParseError, cell_box, plain, read_def, read_lef  # noqa: E402

# eight counters in each of the eight read-modify-write datapaths
SATURATION_NETS = 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF")
    parser.add_argument("--saturation-loaded", action="store_true",
                        help="the saturation nets feed the stepping's own flag logic")
    args = parser.parse_args()

    try:
        plan = json.loads(Path(args.floorplan).read_text())["spares"]
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, KeyError, ParseError, json.JSONDecodeError) as error:
        print(f"FAIL  input        {error}")
        return 2

    cells = {}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            if not comp["master"].startswith("RM_IHPSG13"):
                print(f"FAIL  input        {name} has master {comp['master']} without LEF")
                return 2
            continue
        if master["class"] != "CORE":
            continue
        if comp["status"] == "UNPLACED":
            print(f"FAIL  input        {name} is not placed")
            return 2
        cells[name] = comp

    groups = defaultdict(list)
    for name in cells:
        match = re.match(plan["pattern"], plain(name))
        if match:
            groups[match.group(1)].append(name)
    if not groups:
        print(f"FAIL  input        no spare cells match {plan['pattern']}")
        return 2

    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:12} {detail}")

    area = {n: masters[c["master"]]["width"] * masters[c["master"]]["height"] for n, c in cells.items()}
    spare_um2 = sum(area[n] for members in groups.values() for n in members)
    total_um2 = sum(area.values())
    share = spare_um2 / total_um2
    item("share", share >= plan["share"], f"{len(groups)} groups, {spare_um2:.0f} of {total_um2:.0f} um2 of cells "
         f"= {share:.2%}, at least {plan['share']:.0%}")

    mixes = {tuple(sorted(cells[n]["master"] for n in members if not re.match(r"sg13g2_tie", cells[n]["master"])))
             for members in groups.values()}
    item("gate mix", len(mixes) == 1, f"{len(mixes)} kinds of group" + (f": {sorted(mixes)[0]}" if mixes else ""))

    def centre(name):
        box = cell_box(cells[name], masters)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    centres = numpy.array([numpy.mean([centre(n) for n in members], axis=0) for members in groups.values()])
    points = numpy.array([centre(n) for n in cells])
    nearest = numpy.full(len(points), numpy.inf)
    for group_centre in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - group_centre[0], points[:, 1] - group_centre[1]))
    beyond = int(numpy.sum(nearest > plan["reach_um"]))
    worst = int(numpy.argmax(nearest))
    item("reach", beyond == 0, f"{beyond} of {len(points)} cell centres lie over {plan['reach_um']:.0f} um from a "
         f"group centre; farthest {nearest[worst]:.1f} um at ({points[worst][0]:.1f}, {points[worst][1]:.1f})")

    # the status flag of the metal change reads one saturation net per counter
    saturation = {n: net for n, net in design["nets"].items() if "sat_hit" in plain(n)}
    # a stepping whose flag is built in its own logic (C0) loads each net, where A0 leaves it to a metal change
    if args.saturation_loaded:
        driven = [n for n, net in saturation.items()
                  if sum(1 for inst, _ in net["connections"] if inst in cells) >= 2]
        form = "with their driver and a load"
    else:
        driven = [n for n, net in saturation.items()
                  if sum(1 for inst, _ in net["connections"] if inst in cells) == 1]
        form = "with their driver"
    item("saturation", len(saturation) == SATURATION_NETS and len(driven) == len(saturation),
         f"{len(saturation)} saturation nets, {len(driven)} of them {form}, {SATURATION_NETS} wanted")

    print("SPARE CHECK PASS" if failures == 0 else f"SPARE CHECK FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
