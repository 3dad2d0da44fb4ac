#!/usr/bin/env python3
"""Writes damaged copies of a placed DEF, each of which one of the layout checks must fail."""

import re
import sys
from pathlib import Path


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()

    # turn the first counter macro
    macro = re.search(r"^(\s+- \S+ RM_IHPSG13_2P_256x32_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \) )(N|FS)( ;)", text, re.M)
    if not macro:
        sys.exit("corrupt: no fixed counter macro")
    (out / "floorplan_macro_r90.def").write_text(text[:macro.start()] + macro.group(1) + "W" + macro.group(3)
                                                 + text[macro.end():])

    # move one west pin to the middle of the south edge
    pin = re.search(r"(^\s+- edge_tdata\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.M | re.S)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not pin or not die:
        sys.exit("corrupt: no placed edge_tdata[0] pin or no DIEAREA")
    south = f"{pin.group(1)}{(int(die.group(3)) // 2)} {die.group(2)}{pin.group(4)}N"
    (out / "floorplan_pin_south.def").write_text(text[:pin.start()] + south + text[pin.end():])

    # cut the chain of scan_in[3] at its first flop
    start = re.search(r"^\s+- (\S+) \( PIN scan_in\[3\] \)(.*?);", text, re.M | re.S)
    if not start:
        sys.exit("corrupt: no net on scan_in[3]")
    cut = re.sub(r"\( \S+ SCD \)", "", start.group(0), count=1)
    if cut == start.group(0):
        # a port buffer sits between the pin and the first flop: cut behind it instead
        buffer = re.search(r"\( (input\d+) A \)", start.group(0))
        if not buffer:
            sys.exit("corrupt: scan_in[3] reaches no scan input")
        behind = re.search(r"^\s+- \S+ \( %s X \).*?;" % re.escape(buffer.group(1)), text, re.M | re.S)
        cut_text = text.replace(behind.group(0), re.sub(r"\( \S+ SCD \)", "", behind.group(0), count=1))
    else:
        cut_text = text.replace(start.group(0), cut)
    (out / "floorplan_chain_cut.def").write_text(cut_text)

    # move a spare group of the south-west channel to the core's corner; the grid covers for one
    # group near the middle of the core, so that one would not be missed
    rows = [tuple(map(int, m)) for m in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    middle = (int(die.group(3)) * 0.3, int(die.group(4)) * 0.16)
    cells = re.findall(r"^\s+- (u_spare\\\[(\d+)\\\]\S*) \S+ \+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    groups = {}
    for name, index, x, y in cells:
        groups.setdefault(index, []).append((name, int(x), int(y)))
    if not groups or not rows:
        sys.exit("corrupt: no placed spare groups or no rows")
    nearest = min(groups, key=lambda g: sum(abs(x - middle[0]) + abs(y - middle[1]) for _, x, y in groups[g]))
    corner = min(rows)
    moved = text
    for name, x, y in groups[nearest]:
        moved = re.sub(r"(^\s+- %s \S+ \+ (?:FIRM|FIXED|PLACED) \( )-?\d+ -?\d+" % re.escape(name),
                       lambda m: f"{m.group(1)}{corner[0] + x - groups[nearest][0][1]} {corner[1] + y - groups[nearest][0][2]}",
                       moved, count=1, flags=re.M)
    (out / "spares_group_moved.def").write_text(moved)

    # cut one saturation net off its driver, as dead-logic removal would
    net = re.search(r"^(\s+- \S*sat_hit\S*)( \( \S+ \S+ \))(.*?;)", text, re.M | re.S)
    if not net:
        sys.exit("corrupt: no saturation net")
    (out / "spares_saturation_cut.def").write_text(text[:net.start()] + net.group(1) + net.group(3) + text[net.end():])
    print(f"corrupt: wrote four cases to {out}; spare group {nearest} moved")


if __name__ == "__main__":
    main()
