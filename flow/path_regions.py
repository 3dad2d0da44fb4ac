#!/usr/bin/env python3
"""Table of the worst setup paths with the floorplan region of each end."""

import json
import sys


def region_of(point, regions, macros):
    for name, box in regions.items():
        if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
            return name
    for name, macro in macros.items():
        box = macro["rect"]
        if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
            return "macro " + ("mask" if "mask" in name else "h%d_b%d_l%d" % (macro["half"], macro["buffer"], macro["lane"]))
    return "pins"


def main():
    report, floorplan = sys.argv[1], json.load(open(sys.argv[2]))
    regions, macros = floorplan["regions"], floorplan["macros"]
    paths = []
    for line in open(report):
        if line.startswith(("clocks", "setup", "hold")):
            print(line.rstrip())
        if not line.startswith("path "):
            continue
        words = line.split()
        slack = float(words[1])
        start, start_xy = words[2], (float(words[3]), float(words[4]))
        end, end_xy = words[5], (float(words[6]), float(words[7]))
        length = abs(start_xy[0] - end_xy[0]) + abs(start_xy[1] - end_xy[1])
        paths.append((slack, start, region_of(start_xy, regions, macros), end, region_of(end_xy, regions, macros), length))
    if not paths:
        sys.exit("path_regions: no paths in " + report)
    paths.sort()
    print(f"{'slack':>7}  {'start region':14} {'end region':14} {'span um':>7}  start -> end")
    for slack, start, start_region, end, end_region, length in paths:
        print(f"{slack:7.3f}  {start_region:14} {end_region:14} {length:7.0f}  {start} -> {end}")


if __name__ == "__main__":
    main()
