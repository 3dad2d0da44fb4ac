#!/usr/bin/env python3
"""Reads back a release: every view of every stepping present and listed with its checksum, each layout the
one that its sign-off run read, and writes the summary of figures that the integration notes quote."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VIEWS = ["{top}.gds", "{top}.odb", "{top}.def", "{top}.v", "{top}_pg.v", "{top}.lef", "{top}_func.sdc",
         "{top}_shift.sdc"] + [f"{{top}}_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
B0_VIEWS = ["spare_map.csv", "base_layer_xor.txt"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def pin_table(def_file):
    """Signal pins of the DEF: direction, die edge, layer and centre."""
    text = Path(def_file).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    items = [item for item in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if item.strip()]
    if len(items) != int(section.group(1)):
        raise ValueError(f"{def_file}: PINS lists {section.group(1)} and holds {len(items)}")
    pins = []
    supplies = {}
    for item in items:
        name = item.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", item).group(1).lower()
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if "+ USE POWER" in item or "+ USE GROUND" in item:
            supplies[name] = {"direction": direction, "layer": sorted({shape[0] for shape in shapes}),
                              "shapes": len(shapes)}
            continue
        if len(shapes) != 1 or not place or place.group(3) != "N":
            raise ValueError(f"{def_file}: pin {name} is not one shape placed north")
        layer, x0, y0, x1, y1 = shapes[0]
        x = int(place.group(1)) + (int(x0) + int(x1)) / 2
        y = int(place.group(2)) + (int(y0) + int(y1)) / 2
        edges = {"west": abs(int(place.group(1)) + int(x0) - die[0]), "east": abs(int(place.group(1)) + int(x1) - die[2]),
                 "south": abs(int(place.group(2)) + int(y0) - die[1]), "north": abs(int(place.group(2)) + int(y1) - die[3])}
        side = min(edges, key=edges.get)
        if edges[side] != 0:
            raise ValueError(f"{def_file}: pin {name} touches no edge of the die")
        pins.append({"name": name, "direction": direction, "side": side, "layer": layer,
                     "x_um": round(x / scale, 3), "y_um": round(y / scale, 3)})
    return pins, supplies, [value / scale for value in die]


def clock_tree(lib_file):
    """Clock tree arcs of clk in a timing model, at the smallest input transition of their table."""
    text = Path(lib_file).read_text()
    templates = dict(re.findall(r"lu_table_template\((\w+)\) \{.*?index_1\s*\(\"([^\"]+)\"\)", text, re.S))
    clock = re.search(r'pin\("clk"\) \{(.*?)\n    \}', text, re.S)
    if not clock:
        raise ValueError(f"{lib_file}: no pin clk")
    figures = {}
    for kind in ("min", "max"):
        arc = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*values\(\"([^\"]+)\"\)",
                        clock.group(1))
        if not arc:
            raise ValueError(f"{lib_file}: no {kind}_clock_tree_path at clk")
        figures[f"{kind}_ns"] = float(arc.group(2).split(",")[0])
        figures["input_transition_ns"] = float(templates[arc.group(1)].split(",")[0])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--steppings", nargs="+", required=True)
    parser.add_argument("--signoff", action="append", required=True, metavar="STEPPING=REPORT",
                        help="report.json of the stepping's sign-off run")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    release = Path(args.release)
    runs = dict(entry.split("=", 1) for entry in args.signoff)
    failures = []

    # the checksum file against the files
    listed = {}
    try:
        for line in (release / "SHA256SUMS").read_text().splitlines():
            checksum, name = line.split(None, 1)
            listed[name.lstrip("*")] = checksum
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL release: {error}")
    present = {str(path.relative_to(release)) for stepping in args.steppings
               for path in (release / stepping).iterdir() if path.is_file() and path.name != "SHA256SUMS"}
    if set(listed) != present:
        failures.append(f"SHA256SUMS lists {sorted(set(listed) - present)[:3]} that are not there and leaves out "
                        f"{sorted(present - set(listed))[:3]}")

    summary = {"top": args.top, "steppings": {}}
    for stepping in args.steppings:
        wanted = [view.format(top=args.top) for view in VIEWS] + (B0_VIEWS if stepping == "b0" else [])
        missing = [view for view in wanted if not (release / stepping / view).is_file()]
        if missing:
            failures.append(f"{stepping}: no {', '.join(missing)}")
            continue
        for view in wanted:
            name = f"{stepping}/{view}"
            if name in listed and digest(release / name) != listed[name]:
                failures.append(f"{name} does not match its checksum")

        try:
            report = json.loads(Path(runs[stepping]).read_text())
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"FAIL release: no sign-off report for {stepping}: {error}")
        if report.get("verdict") != "PASS":
            failures.append(f"{stepping}: sign-off verdict {report.get('verdict')}")
        # a run reads the GDS only for its decks
        inputs = set(report.get("inputs", {}).values())
        for view in [f"{args.top}.def"] + ([f"{args.top}.gds"] if "drc" in report.get("checks", {}) else []):
            if listed.get(f"{stepping}/{view}") not in inputs:
                failures.append(f"{stepping}: {view} is not a file that the sign-off run read")

        figures = report.get("figures", {})
        clock = {}
        for corner, name in CORNERS.items():
            key = f"clock_arrival_core_clk_func_{name}_ns"
            if key not in figures:
                failures.append(f"{stepping}: no {key} in the sign-off report")
                continue
            clock[corner] = {"signoff_mean_register_arrival_ns": round(figures[key], 4),
                             "model_clock_tree": clock_tree(release / stepping / f"{args.top}_{corner}.lib")}
        pins, supplies, die = pin_table(release / stepping / f"{args.top}.def")
        summary["steppings"][stepping] = {
            "signoff_run": str(Path(runs[stepping]).parent),
            "signoff_verdict": report.get("verdict"),
            "die_um": die,
            "clock_insertion": clock,
            "supplies": supplies,
            "pins": pins,
        }

    for failure in failures:
        print(f"FAIL release: {failure}")
    if failures:
        sys.exit(1)
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"PASS release: {len(listed)} files of {', '.join(args.steppings)} with their checksums, each layout the "
          f"one that its sign-off run read; summary in {args.summary}")


if __name__ == "__main__":
    main()
