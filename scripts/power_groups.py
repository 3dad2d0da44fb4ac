"""Sign-off power of a routed layout by unit and by group: macros, flip-flops on the free-running clock and behind
clock gates, spare flops, the clock tree by level, repair buffers and logic. The clock network is traced from the
clock port through the DEF's nets, and the activity the sign-off's power run used gives each unit's toggle rate."""

import argparse
import collections
import csv
import re
import sys

from defread import ParseError, plain, read_def

CLOCK_PASS = {"X": re.compile(r"sg13g2_(buf|dlygate)"), "Y": re.compile(r"sg13g2_inv"),
              "GCLK": re.compile(r"sg13g2_s?lgcp")}
REPAIR_PREFIX = re.compile(r"^(rebuffer|hold|fanout|load_slew|input|output|split|wire|max_cap|max_length|clone|gate)\d")


def unit_of(name):
    if name.startswith("u_spare"):
        return "spares"
    if "." not in name:
        return "top"
    if ".u_rmw." in name or name.endswith(".u_rmw"):
        return "channels"
    first = name.split(".")[0]
    return "lanes" if first.startswith("g_lane") else first


def is_flop(master):
    return bool(re.match(r"sg13g2_(s?dfr|dfr|sdf|dll|dlh)", master))


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set "):
                raise ParseError(f"{path}: unread line {line[:80]!r}")
            else:
                break
    if not rates:
        raise ParseError(f"{path}: no activity read")
    return rates


def trace_clock(design, port):
    """Depth from the clock port of every clock-tree cell and every clock pin's driver chain."""
    pins = collections.defaultdict(dict)
    for net, body in design["nets"].items():
        for inst, pin in body["connections"]:
            if inst != "PIN":
                pins[plain(inst)][pin] = net
    root = design["pins"][port]["net"]
    if root is None:
        raise ParseError(f"clock port {port} has no net")
    sinks = collections.defaultdict(list)
    for net, body in design["nets"].items():
        for inst, pin in body["connections"]:
            if inst != "PIN":
                sinks[net].append((plain(inst), pin))
    masters = {plain(k): v["master"] for k, v in design["components"].items()}
    tree = {}
    clocked = {}
    frontier = [(root, 0, 0)]
    while frontier:
        net, depth, gates = frontier.pop()
        for inst, pin in sinks[net]:
            master = masters.get(inst, "")
            for out, pattern in CLOCK_PASS.items():
                if pattern.match(master) and out in pins[inst] and pin in ("A", "CLK"):
                    if inst in tree:
                        break
                    gate = out == "GCLK"
                    tree[inst] = {"depth": depth + 1, "gates": gates, "gate": gate, "drives": []}
                    frontier.append((pins[inst][out], depth + 1, gates + (1 if gate else 0)))
                    break
            else:
                if is_flop(master) or master.startswith("RM_IHPSG13"):
                    clocked[inst] = {"depth": depth, "gates": gates, "net": net}
    for name, cell in tree.items():
        out = [o for o in CLOCK_PASS if o in pins[name] and CLOCK_PASS[o].match(masters[name])][0]
        cell["drives"] = [inst for inst, _ in sinks[pins[name][out]]]
    return tree, clocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run, for toggle rates")
    parser.add_argument("--period", type=float, default=6.25, help="clock period in ns")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--total", type=float, help="the sign-off's power_mw, which the sum must equal within 0.1%%")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        tree, clocked = trace_clock(design, args.clock)
        rates = read_activity(args.activity) if args.activity else None
    except (ParseError, OSError, KeyError) as error:
        print(f"POWER FAIL {error}")
        return 1

    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    total = 0.0
    cycles_per_s = 1e9 / args.period
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, master, power = plain(row["instance"]), row["cell"], float(row["total_w"]) * 1e3
            total += power
            unit = unit_of(name)
            if master.startswith("RM_IHPSG13_2P"):
                group = "counter macros"
            elif master.startswith("RM_IHPSG13_1P"):
                group = "mask macros"
            elif name in tree:
                cell = tree[name]
                if cell["gate"]:
                    group = "clock gates"
                elif name.startswith("sram_clk"):
                    group = "clock tree: SRAM branch"
                elif cell["gates"]:
                    group = "clock tree: buffers behind gates"
                elif any(d in clocked or tree[d]["gate"] for d in cell["drives"] if d in clocked or d in tree):
                    group = "clock tree: leaf buffers"
                else:
                    group = "clock tree: upper buffers"
            elif is_flop(master):
                sink = clocked.get(name)
                if sink is None:
                    group = "flops: clock not traced"
                elif unit == "spares":
                    group = "flops: spare"
                elif sink["gates"]:
                    group = "flops: behind gates"
                else:
                    group = "flops: free-running"
                if unit != "spares" and sink is not None:
                    kind = 1 if sink["gates"] else 0
                    units[unit]["gated" if kind else "free"][0] += 1
                    units[unit]["gated" if kind else "free"][1] += power
                    if rates is not None:
                        units[unit]["gated" if kind else "free"][2] += rates.get(name + ".Q", 0.0) / cycles_per_s
            elif master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or name.startswith(
                    ("TAP_", "FILLER", "ANTENNA", "PHY_")):
                group = "fill, taps and diodes"
            elif REPAIR_PREFIX.match(name) or master.startswith("sg13g2_dlygate"):
                group = "repair and port buffers"
            elif unit == "spares":
                group = "spare logic"
            else:
                group = "logic"
            groups[group][0] += 1
            groups[group][1] += power
            if not group.startswith("flops"):
                units[unit]["other"][0] += 1
                units[unit]["other"][1] += power

    print(f"{'group':36} {'cells':>7} {'mW':>8}")
    for group, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group:36} {count:7d} {power:8.2f}")
    print(f"{'total':36} {sum(c for c, _ in groups.values()):7d} {total:8.2f}")
    levels = collections.Counter()
    level_power = collections.defaultdict(float)
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = plain(row["instance"])
            if name in tree:
                key = (tree[name]["depth"], "gate" if tree[name]["gate"] else ("behind gate" if tree[name]["gates"]
                                                                              else "free"))
                levels[key] += 1
                level_power[key] += float(row["total_w"]) * 1e3
    print()
    print(f"{'clock tree level':24} {'cells':>7} {'mW':>8}")
    for key in sorted(levels):
        print(f"{'level %d, %s' % key:24} {levels[key]:7d} {level_power[key]:8.2f}")
    print()
    print(f"{'unit':14} {'free flops':>10} {'mW':>7} {'toggle':>7} {'gated flops':>11} {'mW':>7} {'toggle':>7}")
    for unit, parts in sorted(units.items(), key=lambda item: -sum(p[1] for p in item[1].values())):
        free, gated, other = parts["free"], parts["gated"], parts["other"]
        rate = lambda part: f"{part[2] / part[0]:7.3f}" if part[0] and rates is not None else f"{'':>7}"
        if free[0] or gated[0]:
            print(f"{unit:14} {free[0]:10d} {free[1]:7.2f} {rate(free)} {gated[0]:11d} {gated[1]:7.2f} {rate(gated)}")
    if args.total is not None and abs(total - args.total) > 0.001 * args.total:
        print(f"POWER FAIL the instances sum to {total:.2f} mW, the sign-off reports {args.total:.2f} mW")
        return 1
    if "flops: clock not traced" in groups:
        print(f"POWER FAIL {groups['flops: clock not traced'][0]} flops whose clock was not traced to {args.clock}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
