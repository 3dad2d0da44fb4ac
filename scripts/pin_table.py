#!/usr/bin/env python3
"""Pin table of the integration notes, written from the summary that make release leaves."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="build/release/summary.json")
    parser.add_argument("--out", required=True, help="CSV file for the table")
    args = parser.parse_args()

    steppings = json.loads(Path(args.summary).read_text())["steppings"]
    if not {"a0", "b0"} <= set(steppings):
        sys.exit(f"pin table: steppings {sorted(steppings)}, a0 and b0 expected among them")
    tables = {}
    for stepping, figures in steppings.items():
        tables[stepping] = sorted(((p["name"], p["direction"], p["side"], p["layer"], p["x_um"], p["y_um"])
                                   for p in figures["pins"]), key=lambda row: natural(row[0]))
    for stepping in sorted(tables):
        if tables[stepping] != tables["a0"]:
            sys.exit(f"pin table: {stepping.upper()} places its pins differently from A0")
    if not tables["a0"]:
        sys.exit("pin table: no pins in the summary")

    with open(args.out, "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(["Pin", "Direction", "Side", "Layer", "x (um)", "y (um)"])
        for name, direction, side, layer, x, y in tables["a0"]:
            writer.writerow([name, direction, side, layer, f"{x:.2f}", f"{y:.2f}"])
    print(f"pin table: {len(tables['a0'])} pins, the same in {', '.join(sorted(s.upper() for s in tables))}, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
