#!/usr/bin/env python3
"""Prepares the reset-window simulation of a gate netlist: the instrumented models of its sequential cells, a copy
of the kit's cell models without those cells, and the probes of the mask macros."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_mask_write import CheckError, parse_liberty
from check_netlist import NetlistError, read_netlist

MASK_MACRO = "RM_IHPSG13_1P_256x16_c2_bm_bist"
PACKAGE = "reset_window_pkg.sv"
REGISTER_GROUPS = {"ff": "flip-flop", "ff_bank": "flip-flop", "latch": "latch", "latch_bank": "latch"}


class WindowError(Exception):
    pass


def sequential_kinds(paths):
    """Cell name to its kind, flip-flop, latch or clock gate, or None for a cell that holds no state."""
    kinds = {}
    for path in paths:
        for library in parse_liberty(path).find("library"):
            for cell in library.find("cell"):
                kind = None
                if "clock_gating_integrated_cell" in cell.attributes:
                    kind = "clock gate"
                else:
                    for group in cell.groups:
                        kind = kind or REGISTER_GROUPS.get(group.name)
                kinds[cell.args[0]] = kind
    if not kinds:
        raise WindowError("no cells in the Liberty files")
    return kinds


def module_span(text, name):
    matches = list(re.finditer(r"^\s*module\s+%s\s*\(" % re.escape(name), text, flags=re.M))
    if len(matches) != 1:
        raise WindowError(f"the kit's cell models define {name} {len(matches)} times")
    end = text.find("endmodule", matches[0].start())
    if end < 0:
        raise WindowError(f"the kit's model of {name} has no endmodule")
    return matches[0].start(), end + len("endmodule")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="folder of the instrumented models, one file a cell")
    parser.add_argument("--kit-cells", required=True, help="the kit's Verilog models of the standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)["instances"]
        masters = Counter(instance["master"] for instance in instances.values())
        kinds = sequential_kinds(args.liberty)
    except (CheckError, NetlistError, OSError) as error:
        print(f"RESET WINDOW FAIL {error}")
        return 1

    models = Path(args.models)
    unknown = sorted(master for master in masters if master not in kinds)
    sequential = sorted(master for master in masters if kinds.get(master))
    missing = [master for master in sequential if not (models / f"{master}.v").is_file()]
    for master in unknown:
        print(f"RESET WINDOW FAIL cell {master} ({masters[master]} instances) is in none of the Liberty files")
    for master in missing:
        print(f"RESET WINDOW FAIL no instrumented model of {master}, a {kinds[master]} of the kit "
              f"({masters[master]} instances)")
    if not sequential:
        print("RESET WINDOW FAIL the netlist holds no sequential cell")
    if unknown or missing or not sequential:
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = Path(args.kit_cells).read_text()
        modelled = list(sequential)
        for master in modelled:
            model = (models / f"{master}.v").read_text()
            if not re.search(r"^\s*module\s+%s\s*\(" % re.escape(master), model, flags=re.M):
                raise WindowError(f"{models / master}.v does not define module {master}")
            # a drive variant instantiates the model of another drive, which then replaces the kit's cell too
            for used in re.findall(r"^\s*(sg13g2_\w+)\s+\w+\s*\(", model, flags=re.M):
                if used not in modelled:
                    if not (models / f"{used}.v").is_file():
                        raise WindowError(f"{models / master}.v uses {used}, which has no model")
                    modelled.append(used)
            start, end = module_span(text, master)
            text = text[:start] + text[end:]
    except (WindowError, OSError) as error:
        print(f"RESET WINDOW FAIL {error}")
        return 1
    (out / "kit_cells.v").write_text(text)

    macros = sorted(name for name, instance in instances.items() if instance["master"] == MASK_MACRO)
    if len(macros) != 2:
        print(f"RESET WINDOW FAIL {len(macros)} instances of {MASK_MACRO}, expected two")
        return 1
    probes = [f"  assign mask_write[{index}] = dut.{escaped(name)}.A_MEN === 1'b1 && dut.{escaped(name)}.A_WEN "
              f"=== 1'b1;" for index, name in enumerate(macros)]
    (out / "reset_window_probes.svh").write_text("\n".join(probes) + "\n")

    files = [models / PACKAGE] + [models / f"{master}.v" for master in modelled] + [out / "kit_cells.v"]
    (out / "cells.f").write_text("".join(f"{path.absolute()}\n" for path in files))

    print(f"sequential cells: {sum(masters[master] for master in sequential)} in {len(sequential)} types, each "
          f"with its instrumented model")
    for master in sequential:
        print(f"  {master:20s} {kinds[master]:10s} {masters[master]:6d}")
    print(f"mask macros probed for writes: {', '.join(macros)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
