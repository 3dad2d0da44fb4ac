#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's deck, counting a diode only where it sits on the net below the metal."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck takes a net as protected when a diode joins it on any layer, so a gate whose diode only a
# higher metal reaches passes. These edits drop the diode from the per-layer ratios unless it is on the net
# already, which is how the layout's own antenna repair must work.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
]
RATIO = re.compile(r"area\(#\{var\}\)")


def strict_deck(kit_deck, out, scale):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"ANTENNA FAIL the deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    if len(RATIO.findall(text)) != 1:
        sys.exit("ANTENNA FAIL the deck's per-layer ratio was not found once")
    text = RATIO.sub("area(d) > 0.16 ? 0 : area(#{var})", text)
    text = re.sub(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, count=1, flags=re.M)
    if scale != 1.0:
        text, count = re.subn(r"drc_rules\['(Ant_\w+)'\]\.to_f", rf"(drc_rules['\1'].to_f * {scale})", text)
        if not count:
            sys.exit("ANTENNA FAIL no ratio limit found to scale")
    out.write_text(text)


def items(report):
    root = ElementTree.parse(report).getroot()
    rules = root.find("categories")
    categories = [c.findtext("name") for c in rules.iter("category")] if rules is not None else []
    if not categories:
        sys.exit(f"ANTENNA FAIL {report} lists no rule")
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return categories, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck copy, the log and the report")
    parser.add_argument("--limit-scale", type=float, default=1.0,
                        help="multiplies the deck's ratio limits; below 1 it must find violations")
    args = parser.parse_args()

    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / DECK
    if not kit_deck.is_file():
        sys.exit(f"ANTENNA FAIL kit deck {kit_deck} not found")
    if not Path(args.gds).is_file():
        sys.exit(f"ANTENNA FAIL {args.gds} not found")
    # the deck resolves a relative report path from the GDS's folder
    gds = Path(args.gds).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_strict.drc"
    report = out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    strict_deck(kit_deck, deck, args.limit_scale)

    with open(out / "antenna_strict.log", "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
                                 "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.is_file():
        sys.exit(f"ANTENNA FAIL KLayout ended with {result.returncode}; see {out / 'antenna_strict.log'}")

    categories, counts = items(report)
    print(f"{len(categories)} antenna rules checked on {gds}")
    for name in categories:
        if counts.get(name):
            print(f"  {name:20s} {counts[name]}")
    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL {total} violations")
        sys.exit(1)
    print("ANTENNA PASS")


if __name__ == "__main__":
    main()
