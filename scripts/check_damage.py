#!/usr/bin/env python3
"""Writes a damaged copy of a hand-off view, with one fault that its read-back check must find."""

import argparse
import csv
import io
import re
import sys
from pathlib import Path


def gds(kind, source, target, top):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    cell = layout.cell(top)
    die = cell.bbox()
    if kind == "gds_top":
        layout.create_cell("stray").shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    elif kind == "gds_size":
        cell.shapes(layout.layer(8, 0)).insert(kdb.Box(die.right, die.top, die.right + 1000, die.top + 1000))
    elif kind == "gds_layer":
        cell.shapes(layout.layer(134, 0)).insert(kdb.Box(0, 0, 10000, 10000))
    elif kind == "gds_macro":
        # an abstract in place of the macro's layout: its outline alone
        macro = layout.cell("RM_IHPSG13_1P_256x16_c2_bm_bist")
        outline = macro.bbox()
        macro.prune_subcells()
        macro.clear_shapes()
        macro.shapes(layout.layer(189, 4)).insert(outline)
    else:
        raise ValueError(f"unknown damage {kind}")
    layout.write(target)


def odb_script(kind, source, target):
    """The database can only be changed in the router's own session, so this writes the script for it."""
    if kind == "odb_cell":
        change = ["foreach inst [$block getInsts] {",
                  "  if {[[$inst getMaster] getName] eq \"sg13g2_inv_1\"} {",
                  "    odb::dbInst_destroy $inst",
                  "    break",
                  "  }",
                  "}"]
    elif kind == "odb_die":
        change = ["set die [$block getDieArea]",
                  "$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]"]
    else:
        raise ValueError(f"unknown damage {kind}")
    lines = [f"read_db {source}", "set block [ord::get_db_block]"] + change + [f"write_db {target}"]
    return "\n".join(lines) + "\n"


def edit(kind, text):
    if kind == "netlist_instance":
        # the last instance of the netlist
        start = text.rindex("\n sg13g2_")
        return text[:start] + text[text.index(";", start) + 1:]
    if kind == "netlist_supply":
        return re.sub(r",\s*\.VDD\(VDD\)", "", text, count=1)
    if kind == "netlist_plain_supply":
        return re.sub(r"(\n sg13g2_\S+ \S+\s+\()", r"\1.VDD(VDD),", text, count=1)
    if kind == "netlist_pin":
        return re.sub(r"(\n sg13g2_inv_\d+ \S+\s+\(\.A)\(", r"\1X(", text, count=1)
    if kind == "def_component":
        match = re.search(r"^    - (\S+) sg13g2_inv_1 .*\n", text, re.M)
        text = text[:match.start()] + text[match.end():]
        return re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1,
                      flags=re.M)
    if kind == "def_die":
        return re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                      lambda m: f"DIEAREA ( 0 0 ) ( {m.group(1)} {int(m.group(2)) + 3780} ) ;", text, count=1,
                      flags=re.M)
    if kind == "def_net":
        section = text.index("\nNETS ")
        match = re.compile(r"^    - (\S+) \( .*?;\n", re.M | re.S).search(text, section)
        text = text[:match.start()] + text[match.end():]
        return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
    if kind == "spef_net":
        # the second net of the file, which joins a port to its buffer
        blocks = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
        return text[:blocks[1]] + text[blocks[2]:]
    if kind == "spef_design":
        return re.sub(r'^\*DESIGN "[^"]*"', '*DESIGN "other"', text, count=1, flags=re.M)
    if kind == "sdc_unmatched":
        return text + "set_load 0.010 [get_ports {edge_tvalid_b}]\n"
    if kind == "sdc_case":
        return re.sub(r"^set_case_analysis .*\n", "", text, flags=re.M)
    if kind == "spare_row":
        lines = text.splitlines(keepends=True)
        return "".join(lines[:1] + lines[2:])
    if kind == "spare_state":
        lines = text.splitlines(keepends=True)
        index = next(i for i, line in enumerate(lines) if ",used," in line)
        lines[index] = lines[index].replace(",used,", ",free,", 1)
        return "".join(lines)
    if kind == "spare_driver":
        # the first used input is said to come from the Q of another spare flop
        rows = list(csv.reader(io.StringIO(text)))
        row = next(row for row in rows if row[6] == "used" and row[8])
        pin = row[8].split()[0].split("=")[0]
        row[8] = " ".join([f"{pin}=u_spare[0].u_group.u_spare_flop/Q"] + row[8].split()[1:])
        output = io.StringIO()
        csv.writer(output, lineterminator="\n").writerows(rows)
        return output.getvalue()
    raise ValueError(f"unknown damage {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="cov_raster")
    args = parser.parse_args()

    if args.kind.startswith("odb_"):
        Path(f"{args.target}.tcl").write_text(odb_script(args.kind, args.source, args.target))
        return
    if args.kind.startswith("gds_"):
        gds(args.kind, args.source, args.target, args.top)
        return
    text = Path(args.source).read_text()
    damaged = edit(args.kind, text)
    if damaged == text:
        sys.exit(f"check_damage: {args.kind} changed nothing in {args.source}")
    Path(args.target).write_text(damaged)


if __name__ == "__main__":
    main()
