#!/usr/bin/env python3
"""Compares a block's LEF abstract with the one whose place it takes: size, pins, their directions, uses and shapes."""

import argparse
import re
import sys
from pathlib import Path


def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL abstract: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL abstract: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 3:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"FAIL abstract: pin {name} has a shape before any layer in {path}")
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL abstract: pin {name} has no shape in {path}")
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
                      "shapes": sorted(shapes)}
    if not pins:
        sys.exit(f"FAIL abstract: no pins in {path}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract whose place it takes")
    args = parser.parse_args()

    name, size, pins = read_abstract(args.lef)
    reference_name, reference_size, reference_pins = read_abstract(args.reference)
    faults = []
    if name != reference_name:
        faults.append(f"macro {name}, not {reference_name}")
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]}, not {reference_size[0]} x {reference_size[1]}")
    for pin in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {pin} added")
    for pin in sorted(set(pins) & set(reference_pins)):
        for key in ("direction", "use", "shapes"):
            if pins[pin][key] != reference_pins[pin][key]:
                faults.append(f"pin {pin}: {key} {pins[pin][key]}, not {reference_pins[pin][key]}")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL abstract: {fault}")
        sys.exit(f"FAIL abstract: {len(faults)} differences from {args.reference}")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"PASS abstract: size {size[0]} x {size[1]} um and {len(pins)} pins ({shapes} shapes) equal to "
          f"{args.reference}")


if __name__ == "__main__":
    main()
