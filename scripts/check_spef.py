#!/usr/bin/env python3
"""Reads back the hand-off SPEF files, one per extraction corner, against the netlist.

Every net that joins two or more pins must carry parasitics in each file. A net with a single pin has no wire
and is counted apart. The corner that a file is named for must be the sign-off's extraction of that corner, from
a run whose report names this layout's DEF, and the total capacitance must fall from the slow to the typical to
the fast corner.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_netlist import NetlistError, read_netlist, signal_nets  # noqa: E402

ORDER = ["slow", "typ", "fast"]
UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(FF|PF)\s*$")
SCALE = {"FF": 1e-3, "PF": 1.0}


class SpefError(Exception):
    pass


def read_spef(path):
    names = {}
    nets = {}
    header = {}
    with open(path) as channel:
        first = channel.readline()
        if not first.startswith("*SPEF"):
            raise SpefError(f"{path}: no *SPEF line")
        for line in channel:
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                words = line.split()
                if len(words) != 3:
                    raise SpefError(f"{path}: unreadable line '{line.strip()}'")
                name = names.get(words[1], words[1]).replace("\\", "")
                nets[name] = float(words[2])
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, value = line.partition(" ")
                names[key] = value.strip()
            elif line.startswith(("*DESIGN ", "*C_UNIT")):
                key, _, value = line.partition(" ")
                header[key] = value.strip()
    if "*DESIGN" not in header or "*C_UNIT" not in header:
        raise SpefError(f"{path}: no *DESIGN or *C_UNIT")
    unit = UNIT.match(f"*C_UNIT {header['*C_UNIT']}")
    if not unit:
        raise SpefError(f"{path}: unreadable *C_UNIT {header['*C_UNIT']}")
    return {"design": header["*DESIGN"].strip('"'), "nets": nets,
            "pf": float(unit.group(1)) * SCALE[unit.group(2)]}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="slow, typ or fast, and its file")
    parser.add_argument("--signoff", action="append", default=[], metavar="CORNER=FILE",
                        help="the sign-off's own extraction of that corner")
    parser.add_argument("--signoff-report", required=True, help="report.json of that sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    args = parser.parse_args()

    files = dict(entry.split("=", 1) for entry in args.spef)
    references = dict(entry.split("=", 1) for entry in args.signoff)
    if set(files) != set(ORDER):
        sys.exit(f"FAIL spef: corners {sorted(files)}, expected {', '.join(ORDER)}")
    if set(references) != set(files):
        sys.exit("FAIL spef: the sign-off's extraction is not given for every corner")

    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        sys.exit(f"FAIL spef: {error}")
    pins = Counter(name for name in netlist["ports"])
    for instance in netlist["instances"].values():
        for bits in instance["pins"].values():
            pins.update(bits)
    nets = signal_nets(netlist)
    wired = {name for name in nets if pins[name] >= 2}

    failures = []
    try:
        inputs = json.loads(Path(args.signoff_report).read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL spef: no inputs in {args.signoff_report}: {error}")
    if digest(args.def_file) not in inputs.values():
        failures.append(f"the sign-off run of {args.signoff_report} did not read {args.def_file}")
    totals = {}
    for corner in ORDER:
        try:
            spef = read_spef(files[corner])
        except (OSError, SpefError) as error:
            sys.exit(f"FAIL spef: {error}")
        if spef["design"] != args.top:
            failures.append(f"{corner}: design {spef['design']}, not {args.top}")
        missing = sorted(wired - set(spef["nets"]))
        if missing:
            failures.append(f"{corner}: {len(missing)} nets of two or more pins have no parasitics, first {missing[0]}")
        unknown = sorted(set(spef["nets"]) - nets)
        if unknown:
            failures.append(f"{corner}: {len(unknown)} nets are not in the netlist, first {unknown[0]}")
        if digest(files[corner]) != digest(references[corner]):
            failures.append(f"{corner}: {files[corner]} is not the sign-off's extraction {references[corner]}")
        totals[corner] = sum(spef["nets"].values()) * spef["pf"]

    for high, low in zip(ORDER, ORDER[1:]):
        if not totals[high] > totals[low]:
            failures.append(f"total capacitance {totals[high]:.1f} pF at {high}, not above {totals[low]:.1f} pF at {low}")

    for failure in failures:
        print(f"FAIL spef: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS spef: {len(wired)} nets of two or more pins carry parasitics at every corner "
          f"({len(nets) - len(wired)} nets with one pin have no wire), total capacitance "
          + ", ".join(f"{corner} {totals[corner]:.1f} pF" for corner in ORDER)
          + ", each file the sign-off's own extraction of its corner")


if __name__ == "__main__":
    main()
