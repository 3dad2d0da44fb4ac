#!/usr/bin/env python3
"""Reads back the hand-off DEF against the netlist: the same cells, nets and ports, and the planned die."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_netlist import NetlistError, SUPPLIES, read_netlist, signal_nets  # noqa: E402
from defread import ParseError, plain, read_def  # noqa: E402

# LEF classes of cells that the netlist leaves out
PHYSICAL_CLASSES = re.compile(r"^(CORE (SPACER|ANTENNACELL|WELLTAP|FEEDTHROUGH)|ENDCAP|COVER|RING|PAD SPACER)")


def physical_masters(lef_files):
    masters = set()
    for path in lef_files:
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            kind = re.search(r"^\s*CLASS ([^;]+);", match.group(2), re.M)
            if kind and PHYSICAL_CLASSES.match(kind.group(1).strip()):
                masters.add(match.group(1))
    if not masters:
        raise ValueError("no physical-only cells in the LEF files")
    return masters


def die_area(floorplan):
    match = re.search(r"^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)$", Path(floorplan).read_text(), re.M)
    if not match:
        raise ValueError(f"no DIE_AREA in {floorplan}")
    return [float(value) for value in match.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.mk with the DIE_AREA")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the physical-only cells")
    args = parser.parse_args()

    try:
        physical = physical_masters(args.lef)
        die = die_area(args.floorplan)
        netlist = read_netlist(args.netlist)
        design = read_def(args.def_file)
    except (OSError, ValueError, ParseError, NetlistError) as error:
        sys.exit(f"FAIL def: {error}")
    failures = []

    if any(abs(a - b) > 0.0005 for a, b in zip(design["die"], die)):
        failures.append("die ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, planned ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(
            *design["die"], *die))

    # cells
    cells = {plain(name): component["master"] for name, component in design["components"].items()
             if component["master"] not in physical}
    filler = len(design["components"]) - len(cells)
    expected = {name: instance["master"] for name, instance in netlist["instances"].items()}
    missing = sorted(set(expected) - set(cells))
    extra = sorted(set(cells) - set(expected))
    if missing or extra:
        failures.append(f"{len(cells)} cells against {len(expected)} in the netlist: {len(missing)} missing "
                        f"(first {missing[:2]}), {len(extra)} extra (first {extra[:2]})")
    other = sorted(name for name in set(cells) & set(expected) if cells[name] != expected[name])
    if other:
        failures.append(f"{len(other)} cells of another master, first {other[0]}")
    unplaced = sorted(plain(name) for name, component in design["components"].items()
                      if component["status"] not in ("PLACED", "FIXED"))
    if unplaced:
        failures.append(f"{len(unplaced)} cells not placed, first {unplaced[0]}")

    # nets and ports
    nets = {plain(name) for name in design["nets"]}
    wanted = signal_nets(netlist)
    if nets != wanted:
        missing = sorted(wanted - nets)
        extra = sorted(nets - wanted)
        failures.append(f"{len(nets)} nets against {len(wanted)} in the netlist: {len(missing)} missing "
                        f"(first {missing[:2]}), {len(extra)} extra (first {extra[:2]})")
    pins = {plain(name) for name in design["pins"]}
    if pins - SUPPLIES != set(netlist["ports"]):
        failures.append(f"{len(pins - SUPPLIES)} signal pins against {len(netlist['ports'])} ports in the netlist")
    if not SUPPLIES <= pins:
        failures.append("no VDD and VSS pins")

    for failure in failures:
        print(f"FAIL def: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS def: {len(cells)} cells as in the netlist (and {filler} fill and antenna cells), {len(nets)} nets, "
          f"{len(pins)} pins, die {design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um")


if __name__ == "__main__":
    main()
