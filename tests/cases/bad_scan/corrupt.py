#!/usr/bin/env python3
"""Writes damaged copies of a gate netlist, each of which the scan shift check must fail."""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^ sg13g2_sdf\w+ (\\\S+ |\S+) \(.*?\);", re.M | re.S)


def rewire(text, flop, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    body = flop.group(0)
    changed, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"corrupt: {flop.group(1)} has no single {pin} pin")
    return text[:flop.start()] + changed + text[flop.end():]


def write(out, name, text, expected):
    """A damaged netlist and the failure that the check must report for it."""
    (out / f"{name}.v").write_text(text)
    (out / f"{name}.expected").write_text(expected + "\n")


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    flops = list(FLOP.finditer(text))
    if len(flops) <= 3000:
        sys.exit(f"corrupt: only {len(flops)} scan flops in {source}")

    # one flop's scan input tied off, which cuts its chain
    write(out, "scan_chain_cut", rewire(text, flops[500], "SCD", "1'b0"), "reaches no scan input")

    # one flop's scan input moved onto the scan input net of another
    other = re.search(r"\.SCD\(([^()]*)\)", flops[2000].group(0)).group(1)
    write(out, "scan_scd_moved", rewire(text, flops[1000], "SCD", other), "forks into 2 scan inputs")

    # one flop held in reset, which the chains' structure does not show
    write(out, "scan_reset_low", rewire(text, flops[3000], "RESET_B", "1'b0"), "expected bit")

    # the write port of one counter macro enabled by scan_mode
    macro = re.search(r"\.B_MEN\([^()]*\)", text)
    if not macro:
        sys.exit("corrupt: no macro with a B_MEN pin")
    write(out, "scan_sram_enable", text[:macro.start()] + ".B_MEN(scan_mode)" + text[macro.end():],
          "/B_MEN is 1")
    print(f"corrupt: wrote four netlists to {out}")


if __name__ == "__main__":
    main()
