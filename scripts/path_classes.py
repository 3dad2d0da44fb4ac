#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing run by path class, with the worst slack of each.

Reads the sta.tsv of one mode and corner. A class is named by the start and end of its paths; an endpoint
that no class names is listed under "other", so that a new class shows.
"""

import argparse
import re
import sys

CLASSES = [
    ("bist read select", r"^u_bist\.(sel_d2|port_d2|read_d2)", r"^u_bist\.bist_rdata"),
    ("cov_tready to egress", r"^cov_tready$", r"^u_egress\."),
    ("left-cover row select", r"^u_left_cover\.change_row", r"^u_left_cover\."),
    ("resolve", r"^(u_resolve\.|g_lane.*u_rmw\.read_q|u_sequencer\.)", r"^(u_resolve\.|u_egress\.|u_left_cover\.lc_rd_data|g_lane.*u_rmw\.s2_from)"),
    ("walker", r"^(u_walker\.|u_ingress\.rec_data)", r"^u_walker\."),
    ("counter loop", r"^g_lane.*u_rmw\.", r"^g_lane.*u_rmw\.(write_data|write_mask|s2_)"),
    ("macro pins", r".", r"^g_lane.*u_sram\.u_macro/|^g_lane.*u_mask.*u_macro/"),
    ("saturation flag", r"u_rmw\.|sat", r"(saturation|u_spare\[\d+\]\.u_group\.u_spare_flop|sat_channel|flag)"),
    ("reset recovery", r"^u_reset_sync\.", r"."),
]


def leaf(name):
    return re.sub(r"\$_.*$", "", name.split("/")[0] if "/" in name and "$" in name else name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--margin", type=float, default=0.0, help="count endpoints under this slack too")
    parser.add_argument("--list", action="store_true", help="print every failing endpoint")
    args = parser.parse_args()

    classes = {name: [] for name, _, _ in CLASSES}
    classes["other"] = []
    seen = 0
    for line in open(args.tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            sys.exit(f"path_classes: unparsed line: {line.strip()}")
        seen += 1
        check, slack, end, start = fields[2], float(fields[4]), leaf(fields[5]), leaf(fields[6])
        if slack >= args.margin:
            continue
        for name, start_pattern, end_pattern in CLASSES:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                classes[name].append((slack, check, start, end))
                break
        else:
            classes["other"].append((slack, check, start, end))
    if seen == 0:
        sys.exit(f"path_classes: no slack lines in {args.tsv}")

    print(f"{'class':24} {'endpoints':>9} {'failing':>7} {'worst ns':>9}  worst path")
    for name, paths in classes.items():
        if not paths:
            print(f"{name:24} {0:9d} {0:7d} {'-':>9}")
            continue
        paths.sort()
        failing = sum(1 for path in paths if path[0] < 0)
        slack, check, start, end = paths[0]
        print(f"{name:24} {len(paths):9d} {failing:7d} {slack:9.3f}  {check} {start} -> {end}")
    if args.list:
        for name, paths in classes.items():
            for slack, check, start, end in paths:
                print(f"{name}\t{slack:.3f}\t{check}\t{start}\t{end}")


if __name__ == "__main__":
    main()
