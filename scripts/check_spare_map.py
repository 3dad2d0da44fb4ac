#!/usr/bin/env python3
"""Reads back B0's spare-cell map against B0's routed DEF.

Every spare cell of the layout must have exactly one row, with its master and place. A used cell's listed
inputs must sit on the nets of the drivers that the row names and its listed loads on its output, and every
other data input must stay on a tie cell, as must every data input of a free cell.
"""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import ParseError, plain, read_def  # noqa: E402

SPARE = re.compile(r"^u_spare\[(\d+)\]\.u_group\.u_spare_(\w+)$")
OUTPUTS = {"Y", "X", "Q"}
NOT_DATA = OUTPUTS | {"CLK", "RESET_B", "SCD", "SCE"}
COLUMNS = ["group", "cell", "instance", "master", "x_um", "y_um", "state", "b0_function", "b0_inputs", "b0_loads"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map")
    parser.add_argument("--def", dest="def_file", required=True, help="B0's final DEF")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--cells", type=int, required=True, help="cells in each group")
    args = parser.parse_args()

    try:
        with open(args.map, newline="") as channel:
            reader = csv.DictReader(channel)
            if reader.fieldnames != COLUMNS:
                sys.exit(f"FAIL spare map: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = list(reader)
        short = [index + 2 for index, row in enumerate(rows) if None in row or None in row.values()]
        if short:
            sys.exit(f"FAIL spare map: {len(short)} rows without {len(COLUMNS)} fields, first on line {short[0]}")
        design = read_def(args.def_file)
    except (OSError, ParseError, csv.Error) as error:
        sys.exit(f"FAIL spare map: {error}")

    components = {plain(name): component for name, component in design["components"].items()}
    net_of = {}
    pins_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            net_of[(plain(instance), pin)] = plain(net_name)
            pins_of.setdefault(plain(instance), set()).add(pin)
    tie_nets = {net_of[(name, pin)] for name, component in components.items()
                if re.match(r"sg13g2_tie(lo|hi)", component["master"])
                for pin in ("L_LO", "L_HI") if (name, pin) in net_of}
    failures = []

    # one row for every spare cell of the layout
    spares = {name for name in components if SPARE.match(name)}
    listed = Counter(row["instance"] for row in rows)
    twice = sorted(name for name, count in listed.items() if count > 1)
    missing = sorted(spares - set(listed))
    unknown = sorted(set(listed) - spares)
    if twice or missing or unknown:
        failures.append(f"{len(missing)} spare cells without a row (first {missing[:1]}), {len(twice)} with two, "
                        f"{len(unknown)} rows of no spare cell (first {unknown[:1]})")
    groups = Counter(row["group"] for row in rows)
    if len(groups) != args.groups or set(groups.values()) != {args.cells}:
        failures.append(f"{len(groups)} groups with {sorted(set(groups.values()))} cells, "
                        f"expected {args.groups} of {args.cells}")

    used = 0
    for row in rows:
        name = row["instance"]
        component = components.get(name)
        if component is None:
            continue
        match = SPARE.match(name)
        if (match.group(1), match.group(2)) != (row["group"], row["cell"]):
            failures.append(f"{name}: row names group {row['group']} cell {row['cell']}")
        if component["master"] != row["master"]:
            failures.append(f"{name}: master {component['master']}, the map says {row['master']}")
        if abs(component["x"] - float(row["x_um"])) > 0.005 or abs(component["y"] - float(row["y_um"])) > 0.005:
            failures.append(f"{name}: placed at ({component['x']:.2f}, {component['y']:.2f}), "
                            f"the map says ({row['x_um']}, {row['y_um']})")
        if row["state"] not in ("used", "free"):
            failures.append(f"{name}: state '{row['state']}'")
            continue
        inputs = dict(entry.split("=", 1) for entry in row["b0_inputs"].split())
        loads = row["b0_loads"].split()
        if (row["state"] == "used") != bool(inputs or loads) or (row["state"] == "used") != bool(row["b0_function"]):
            failures.append(f"{name}: {row['state']} with {len(inputs)} inputs and {len(loads)} loads"
                            f" and function '{row['b0_function']}'")
        used += row["state"] == "used"

        for pin in sorted(pins_of.get(name, set()) - NOT_DATA):
            net = net_of[(name, pin)]
            if pin in inputs:
                driver, driver_pin = inputs[pin].rsplit("/", 1)
                if net_of.get((driver, driver_pin)) != net:
                    failures.append(f"{name}/{pin} is on {net}, not on the net of {inputs[pin]}")
            elif net not in tie_nets:
                failures.append(f"{name}/{pin} is on {net}, which no tie cell drives")
        for pin in set(inputs) - pins_of.get(name, set()):
            failures.append(f"{name}/{pin} is listed and not connected")
        output = [pin for pin in pins_of.get(name, set()) if pin in OUTPUTS]
        for load in loads:
            instance, pin = load.rsplit("/", 1)
            if not output or net_of.get((instance, pin)) != net_of[(name, output[0])]:
                failures.append(f"{name} does not drive {load}")

    for failure in failures[:20]:
        print(f"FAIL spare map: {failure}")
    if len(failures) > 20:
        print(f"FAIL spare map: and {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    print(f"PASS spare map: {len(groups)} groups of {args.cells} cells, every spare cell of the layout once, "
          f"{used} used with their inputs and loads as connected, {len(rows) - used} free on tie cells")


if __name__ == "__main__":
    main()
