#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import ParseError, cell_box, overlap, plain, read_def, read_lef  # noqa: E402

UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.05
MACRO_ORIENTS = {"N", "FS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
ORIENT_NAMES = {"R0": "N", "MX": "FS"}
SCAN_ENABLE_FANOUT = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:24} {detail}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_outline(report, design, plan):
    die_ok = all(abs(a - b) < 0.01 for a, b in zip(design["die"], plan["die"]))
    report.item("outline", die_ok, f"die {design['die'][2]:.2f} x {design['die'][3]:.2f} um, "
                f"planned {plan['die'][2]:.2f} x {plan['die'][3]:.2f}")
    core = plan["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.item("aspect", abs(aspect - plan["aspect"]) <= ASPECT_TOLERANCE,
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {aspect:.3f}:1 west to east")


def check_utilization(report, cells, macros, masters, plan):
    core = plan["core"]
    cell_um2 = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    macro_um2 = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    free_um2 = (core[2] - core[0]) * (core[3] - core[1]) - macro_um2
    utilization = cell_um2 / free_um2
    target = plan["utilization_target"]
    report.item("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.3f} = {cell_um2:.0f} um2 of cells / ({(core[2] - core[0]) * (core[3] - core[1]):.0f} "
                f"core - {macro_um2:.0f} macros), target {target:.2f} +- {UTILIZATION_TOLERANCE:.2f}")
    return cell_um2


def check_macros(report, design, macros, plan):
    planned = {plain(name): slot for name, slot in plan["macros"].items()}
    placed = {plain(name): comp for name, comp in macros.items()}
    missing = sorted(set(planned) - set(placed))
    extra = sorted(set(placed) - set(planned))
    report.item("macro set", not missing and not extra,
                f"{len(placed)} macros; missing {missing or 'none'}, unplanned {extra or 'none'}")
    bad_orient, bad_place, loose = [], [], []
    for name, slot in planned.items():
        comp = placed.get(name)
        if not comp:
            continue
        if comp["orient"] not in MACRO_ORIENTS or comp["orient"] != ORIENT_NAMES[slot["orient"]]:
            bad_orient.append(f"{name} {comp['orient']}")
        if abs(comp["x"] - slot["rect"][0]) > 0.005 or abs(comp["y"] - slot["rect"][1]) > 0.005:
            bad_place.append(name)
        if comp["status"] != "FIXED":
            loose.append(name)
    report.item("macro orientation", not bad_orient, f"N or FS as planned; wrong: {bad_orient or 'none'}")
    report.item("macro place", not bad_place and not loose,
                f"at their slots and FIXED; moved: {bad_place or 'none'}, not fixed: {loose or 'none'}")

    # each counter macro's pins face the channel of its bank
    facing = []
    for name, slot in planned.items():
        if "half" not in slot:
            continue
        channel = plan["regions"][f"channel_h{slot['half']}_b{slot['buffer']}"]
        box = slot["rect"]
        edge_y = box[1] if slot["pin_edge"] == "bottom" else box[3]
        if not (abs(edge_y - channel[1]) < 0.01 or abs(edge_y - channel[3]) < 0.01):
            facing.append(name)
    report.item("macro pin edges", not facing, f"pin edges on their channel; not: {facing or 'none'}")


def check_keepouts(report, design, cells, macros, masters, plan):
    halos = []
    for name, comp in macros.items():
        slot = plan["macros"].get(plain(name)) or plan["macros"].get(name)
        box = cell_box(comp, masters)
        halo = slot["halo"] if slot else 0.0
        halos.append((name, box, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))

    hard = [b["rect"] for b in design["blockages"] if b["kind"] == "placement" and not b["soft"]]
    uncovered = []
    core = plan["core"]
    for name, box, halo_box in halos:
        target = [max(core[0], halo_box[0]), max(core[1], halo_box[1]), min(core[2], halo_box[2]), min(core[3], halo_box[3])]
        if not any(all(abs(a - b) < 0.01 for a, b in zip(target, rect)) for rect in hard):
            uncovered.append(plain(name))
    report.item("halo blockages", not uncovered, f"a hard placement blockage over each macro and halo; "
                f"missing: {uncovered or 'none'}")

    intruders = []
    for cell_name, comp in cells.items():
        box = cell_box(comp, masters)
        for name, _, halo_box in halos:
            if overlap(box, halo_box) > 1e-6:
                intruders.append(f"{plain(cell_name)} in {plain(name)}")
                break
    report.item("halo keep-out", not intruders, f"{len(intruders)} cells within a macro halo"
                + (f", such as {intruders[:3]}" if intruders else ""))

    obstructed = [b["rect"] for b in design["blockages"] if b["kind"] == "layer" and b["layer"] == "Metal4"]
    open_macros = []
    for name, box, _ in halos:
        if not any(overlap(box, rect) >= 0.999 * (box[2] - box[0]) * (box[3] - box[1]) for rect in obstructed):
            open_macros.append(plain(name))
    report.item("metal4 over macros", not open_macros, f"Metal4 obstructed over each macro; open: {open_macros or 'none'}")


def check_pins(report, design, plan):
    die = design["die"]
    expected = {}
    for rule in plan["pins"]:
        for port in rule["ports"]:
            expected[port] = rule
    wrong, unplaced, layers = [], [], []
    for port, rule in expected.items():
        pin = design["pins"].get(port)
        if not pin or not pin["shapes"]:
            unplaced.append(port)
            continue
        box = pin["shapes"][0]["rect"]
        span = plan["regions"][rule["region"]]
        edge = rule["edge"]
        on_edge = {"left": abs(box[0] - die[0]) < 0.01, "right": abs(box[2] - die[2]) < 0.01,
                   "bottom": abs(box[1] - die[1]) < 0.01, "top": abs(box[3] - die[3]) < 0.01}[edge]
        middle = centre(box)
        along = middle[1] if edge in ("left", "right") else middle[0]
        low, high = (span[1], span[3]) if edge in ("left", "right") else (span[0], span[2])
        if not on_edge or not low <= along <= high:
            wrong.append(f"{port} at ({middle[0]:.1f}, {middle[1]:.1f})")
        for shape in pin["shapes"]:
            if shape["layer"] not in SIGNAL_LAYERS:
                layers.append(f"{port} on {shape['layer']}")
    stray = [p for p, pin in design["pins"].items() if pin["use"] == "SIGNAL" and p not in expected]
    report.item("pin sides", not wrong and not unplaced and not stray,
                f"{len(expected)} signal pins on their edge and span; wrong: {wrong[:4] or 'none'}, "
                f"unplaced: {unplaced[:4] or 'none'}, without a rule: {stray[:4] or 'none'}")
    report.item("pin layers", not layers, f"signal pins on Metal1 to Metal5; others: {layers[:4] or 'none'}")

    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    off_layer = [name for name, pin in supply.items()
                 if not pin["shapes"] or any(s["layer"] != SUPPLY_PIN_LAYER for s in pin["shapes"])]
    report.item("supply pins", len(supply) == 2 and not off_layer,
                f"{sorted(supply)} on {SUPPLY_PIN_LAYER}; elsewhere: {off_layer or 'none'}")


def check_layers(report, design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    ok = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1]
    report.item("routing layer settings", ok, f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}")
    high_wires = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                         if layer not in SIGNAL_LAYERS and not layer.startswith("Via")})
    report.item("signal wires", not high_wires, f"signal wiring above Metal5: {high_wires or 'none'}")
    chip = sorted(name for name, layers in design["special_layers"].items() if CHIP_LAYER in layers)
    report.item("chip layer", not chip, f"{CHIP_LAYER} left to the chip; used by {chip or 'no net'}")


def check_regions(report, cells, macros, masters, plan):
    limit = plan["local_density_limit"]
    keepouts = []
    for name, comp in macros.items():
        slot = plan["macros"].get(plain(name))
        box = cell_box(comp, masters)
        halo = slot["halo"] if slot else 0.0
        keepouts.append([box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo])
    boxes = {name: cell_box(comp, masters) for name, comp in cells.items()}
    worst = []
    rows = []
    for region, rect in plan["regions"].items():
        area = (rect[2] - rect[0]) * (rect[3] - rect[1]) - sum(overlap(rect, k) for k in keepouts)
        used = sum(overlap(rect, box) for box in boxes.values())
        density = used / area
        rows.append(f"{region} {density:.2f}")
        if density > limit:
            worst.append(region)
    report.item("region density", not worst, f"at most {limit:.2f}: " + ", ".join(rows))


def check_units(report, cells, masters, plan):
    missing = []
    rows = []
    for unit in plan["units"]:
        members = [name for name in cells
                   if re.search(unit["pattern"], plain(name)) and scan_flop(cells[name]["master"])]
        outside = [name for name in members
                   if not any(inside(centre(cell_box(cells[name], masters)), box) for box in unit["rects"])]
        rows.append(f"{unit['name']} {len(members) - len(outside)}/{len(members)}")
        if not members or outside:
            missing.append(unit["name"])
    report.item("units in their fences", not missing, "registers inside: " + ", ".join(rows))


def repeater_output(master):
    """Output pin of a buffer or inverter, which repair puts on long or loaded nets."""
    if re.match(r"sg13g2_buf_", master):
        return "X"
    if re.match(r"sg13g2_inv_", master):
        return "Y"
    return None


def scan_flop(master):
    return master.startswith("sg13g2_sdf")


def check_scan(report, design, cells, plan):
    nets = design["nets"]
    loads = defaultdict(list)
    driver_net = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            loads[name].append((inst, pin))
            driver_net[(inst, pin)] = name

    plain_flops = sorted(plain(n) for n, c in cells.items() if re.match(r"sg13g2_df", c["master"]))
    report.item("scan flops", not plain_flops, f"{sum(scan_flop(c['master']) for c in cells.values())} scan flops; "
                f"plain flops left: {plain_flops[:3] or 'none'}")

    def next_scan_data(net_name, seen):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net_name, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD" and inst in cells and scan_flop(cells[inst]["master"]):
                found.append((inst, "SCD"))
            elif pin == "A" and inst in cells and repeater_output(cells[inst]["master"]) and inst not in seen:
                seen.add(inst)
                out = driver_net.get((inst, repeater_output(cells[inst]["master"])))
                if out:
                    found += next_scan_data(out, seen)
        return found

    chains = []
    problems = []
    visited = set()
    for index in range(plan["scan"]["chains"]):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        if not net:
            problems.append(f"{port} has no net")
            continue
        chain = []
        current = net
        while True:
            targets = [t for t in next_scan_data(current, set()) if t[0] != "PIN" or t[1] != port]
            flops = [t for t in targets if t[0] != "PIN"]
            outputs = [t[1] for t in targets if t[0] == "PIN" and t[1].startswith("scan_out")]
            if outputs:
                if outputs != [f"scan_out[{index}]"]:
                    problems.append(f"chain {index} ends at {outputs}")
                break
            if len(flops) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops ({len(flops)} scan inputs)")
                break
            inst = flops[0][0]
            if inst in visited:
                problems.append(f"chain {index} revisits {plain(inst)}")
                break
            visited.add(inst)
            chain.append(inst)
            current = driver_net.get((inst, "Q"))
            if not current:
                problems.append(f"{plain(inst)} drives no scan net")
                break
        chains.append(chain)

    lengths = [len(c) for c in chains]
    all_scan = {n for n, c in cells.items() if scan_flop(c["master"])}
    unchained = all_scan - visited
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.item("scan chains", len(chains) == plan["scan"]["chains"] and not problems and not unchained,
                f"{len(chains)} chains; problems: {problems[:3] or 'none'}; flops in no chain: {len(unchained)}")
    report.item("scan balance", balanced, f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")

    # the synchronizer's first stage is the flop whose output feeds the other stage
    sync = [n for n in cells if re.search(plan["scan"]["reset_sync"], plain(n)) and scan_flop(cells[n]["master"])]
    first = [n for n in sync if any(inst in sync and pin == "D" for inst, pin in loads.get(driver_net.get((n, "Q")), []))]
    ends_on_first = [i for i, c in enumerate(chains) if c and c[-1] in first]
    report.item("chain ends", len(first) == 1 and not ends_on_first,
                f"synchronizer first stage {[plain(f) for f in first]}; chains ending on it: {ends_on_first or 'none'}")

    # every shift enable hangs on a repeater tree from scan_en within the fanout limit
    enable_net = design["pins"].get("scan_en", {}).get("net")
    reached, over = set(), []
    frontier = [enable_net] if enable_net else []
    seen_nets = set()
    while frontier:
        net_name = frontier.pop()
        if net_name in seen_nets:
            continue
        seen_nets.add(net_name)
        sinks = [(i, p) for i, p in loads.get(net_name, []) if i != "PIN" and p not in OUTPUT_PINS]
        if len(sinks) > SCAN_ENABLE_FANOUT:
            over.append(f"{plain(net_name)} {len(sinks)}")
        for inst, pin in sinks:
            master = cells.get(inst, {}).get("master", "")
            if pin == "A" and repeater_output(master):
                out = driver_net.get((inst, repeater_output(master)))
                if out:
                    frontier.append(out)
            elif pin == "SCE":
                reached.add(inst)
    gates = {n for n, c in cells.items() if re.match(r"sg13g2_s?lgcp", c["master"])}
    off_tree = sorted(plain(n) for n in (all_scan | gates) - reached)
    report.item("scan enable tree", enable_net is not None and not off_tree and not over,
                f"{len(all_scan & reached)} flops and {len(gates & reached)} clock gates reached; "
                f"off the tree: {off_tree[:3] or 'none'}; nets over fanout {SCAN_ENABLE_FANOUT}: {over[:3] or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        plan = json.loads(Path(args.floorplan).read_text())
        settings = read_settings(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ParseError, json.JSONDecodeError) as error:
        print(f"FAIL  input                    {error}")
        return 2

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        print(f"FAIL  input                    masters without LEF: {unknown[:5]}")
        return 2
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {n: c for n, c in design["components"].items()
             if masters[c["master"]]["class"] == "CORE" and c["status"] != "UNPLACED"}

    report = Report()
    print(f"layout {args.def_file}")
    report.item("placed", not unplaced, f"{len(design['components'])} components; unplaced: {len(unplaced)}")
    check_outline(report, design, plan)
    check_utilization(report, cells, macros, masters, plan)
    check_macros(report, design, macros, plan)
    check_keepouts(report, design, cells, macros, masters, plan)
    check_pins(report, design, plan)
    check_layers(report, design, settings)
    check_regions(report, cells, macros, masters, plan)
    check_units(report, cells, masters, plan)
    check_scan(report, design, cells, plan)
    print(f"{'FLOORPLAN CHECK PASS' if report.failures == 0 else f'FLOORPLAN CHECK FAIL ({report.failures})'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
