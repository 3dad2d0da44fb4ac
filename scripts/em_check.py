#!/usr/bin/env python3
"""Holds the DC current of every power-grid segment of a sign-off run to the technology LEF's limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = {
    "layer0": "Node0 Layer", "x0": "Node0 X", "y0": "Node0 Y",
    "layer1": "Node1 Layer", "x1": "Node1 X", "y1": "Node1 Y",
    "current": "Current",
}
TOLERANCE = 0.005
REACH = 1.0
BUCKET = 5.0


class InputError(Exception):
    pass


def read_tech(path):
    """Layers in stack order with type and limit, and the cut count and extent of each fixed via."""
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            try:
                limit = float(density.group(1))
            except ValueError:
                raise InputError(f"{path}: layer {name} gives DCCURRENTDENSITY as a table, which is not read")
        layers.append({"name": name, "kind": kind.group(1), "limit": limit})
    if not layers:
        raise InputError(f"{path}: no routing or cut layers")
    vias = read_fixed_vias(text, {layer["name"] for layer in layers if layer["kind"] == "CUT"})
    return layers, vias


def read_fixed_vias(text, cut_layers):
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.groups()
        layer, rects = None, defaultdict(list)
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                rects[layer].append([float(v) for v in words[1:5]])
        cuts = [r for layer, boxes in rects.items() if layer in cut_layers for r in boxes]
        routing = [layer for layer in rects if layer not in cut_layers]
        if cuts and len(routing) == 2:
            vias[name] = {"cuts": len(cuts), "box": bounding(cuts), "layers": routing}
    return vias


def bounding(boxes):
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def read_cells(paths):
    """Size and supply pin shapes of each cell and macro, which the grid analysis takes as wires."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            pins = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        pins[pin.group(1)].append((layer, [float(v) for v in words[1:5]]))
                    elif words[:1] == ["POLYGON"]:
                        raise InputError(f"{path}: pin {pin.group(1)} of {name} has a polygon, which is not read")
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def place(box, x, y, orient, width, height):
    """A master-relative box on the die, for a placement at (x, y) in a DEF orientation."""
    points = [(box[0], box[1]), (box[2], box[3])]
    turned = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v), "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u),
    }
    if orient not in turned:
        raise InputError(f"unknown orientation {orient}")
    moved = [turned[orient](u, v) for u, v in points]
    return [x + min(p[0] for p in moved), y + min(p[1] for p in moved),
            x + max(p[0] for p in moved), y + max(p[1] for p in moved)]


def def_section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        return []
    items = [item for item in re.split(r"^\s*-\s+", match.group(2), flags=re.M) if item.strip()]
    if len(items) != int(match.group(1)):
        raise InputError(f"{path}: {name} lists {match.group(1)} and holds {len(items)}")
    return items


def read_layout(path, tech_vias, cells, cut_layers):
    """Wire and via shapes of every special net, with the supply pin shapes of the cells and macros on it."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    scale = float(units.group(1))

    vias = dict(tech_vias)
    for item in def_section(text, "VIAS", path):
        name = item.split()[0]
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", item)
        if rule:
            if "+ PATTERN" in item:
                raise InputError(f"{path}: via {name} has a cut pattern, which is not read")
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", item)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", item)
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", item)
            if not layers or not spacing:
                raise InputError(f"{path}: via {name} lacks LAYERS or CUTSPACING")
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            cut_w, cut_h = int(rule.group(1)), int(rule.group(2))
            width = cols * cut_w + (cols - 1) * int(spacing.group(1))
            height = rows * cut_h + (rows - 1) * int(spacing.group(2))
            ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            box = [(ox - width / 2) / scale, (oy - height / 2) / scale, (ox + width / 2) / scale, (oy + height / 2) / scale]
            vias[name] = {"cuts": rows * cols, "box": box, "layers": [layers.group(1), layers.group(3)]}
        else:
            rects = re.findall(r"\+?\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if "POLYGON" in item or not rects:
                raise InputError(f"{path}: via {name} is neither a rule via nor rectangles")
            by_layer = defaultdict(list)
            for layer, *values in rects:
                by_layer[layer].append([int(v) / scale for v in values])
            cuts = [box for layer, boxes in by_layer.items() if layer in cut_layers for box in boxes]
            routing = [layer for layer in by_layer if layer not in cut_layers]
            if not cuts or len(routing) != 2:
                raise InputError(f"{path}: via {name} is not one cut layer between two metals")
            vias[name] = {"cuts": len(cuts), "box": bounding(cuts), "layers": routing}

    components = {}
    for item in def_section(text, "COMPONENTS", path):
        words = item.split()
        if words[1] not in cells or not cells[words[1]]["pins"]:
            continue
        spot = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not spot:
            raise InputError(f"{path}: {words[0]} is not placed")
        components[words[0]] = (words[1], int(spot.group(1)) / scale, int(spot.group(2)) / scale, spot.group(3))

    nets = {}
    for item in def_section(text, "SPECIALNETS", path):
        name = item.split()[0]
        net = read_special_net(item, name, scale, vias, path)
        pairs = [(component, pin) for component, pin in net["connections"] if component != "PIN"]
        for component, pin in pairs:
            for instance in components if component == "*" else [component]:
                if instance not in components:
                    continue
                master, x, y, orient = components[instance]
                width, height = cells[master]["size"]
                for layer, box in cells[master]["pins"].get(pin, []):
                    net["wires"].append((layer, place(box, x, y, orient, width, height)))
        nets[name] = net
    return nets, vias


def read_special_net(item, name, scale, vias, path):
    tokens = re.findall(r"\(|\)|[^\s()]+", item.rstrip().rstrip(";"))
    net = {"wires": [], "vias": [], "connections": []}
    index = 1
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise InputError(f"{path}: net {name} has a connection without a pin")
        net["connections"].append((tokens[index + 1], tokens[index + 2]))
        index = close + 1

    def number(token, previous):
        if token == "*":
            return previous
        return int(token) / scale

    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"{path}: net {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if key == "SHIELD":
                index += 1
            while True:
                layer, width = tokens[index], int(tokens[index + 1]) / scale
                index += 2
                while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if tokens[index + 1] == "STYLE":
                        raise InputError(f"{path}: net {name} uses a wire STYLE, which is not read")
                    index += 3
                points = []
                x = y = None
                while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                    if tokens[index] == "(":
                        close = tokens.index(")", index)
                        x, y = number(tokens[index + 1], x), number(tokens[index + 2], y)
                        points.append((x, y))
                        index = close + 1
                    elif tokens[index] == "MASK":
                        index += 2
                    else:
                        via = tokens[index]
                        if via not in vias:
                            raise InputError(f"{path}: net {name} places via {via}, which no LEF or DEF defines")
                        if x is None:
                            raise InputError(f"{path}: net {name} places via {via} before any point")
                        index += 1
                        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                            if tokens[index] != "N":
                                raise InputError(f"{path}: net {name} turns via {via}, which is not read")
                            index += 1
                        if index < len(tokens) and tokens[index] == "DO":
                            raise InputError(f"{path}: net {name} places a via array, which is not read")
                        net["vias"].append((via, x, y))
                for start, end in zip(points, points[1:]):
                    if width <= 0:
                        continue
                    if start[0] != end[0] and start[1] != end[1]:
                        raise InputError(f"{path}: net {name} has a diagonal wire on {layer}")
                    half = width / 2
                    net["wires"].append((layer, [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                 max(start[0], end[0]) + half, max(start[1], end[1]) + half]))
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif key == "RECT":
            layer = tokens[index]
            values = [tokens[index + 2], tokens[index + 3], tokens[index + 6], tokens[index + 7]]
            box = [int(v) / scale for v in values]
            net["wires"].append((layer, [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]))
            index += 9
        elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
            index += 1
        elif key == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"{path}: net {name}: '+ {key}' is not read")
    return net


class Grid:
    """Shapes of one net, bucketed by layer and position."""

    def __init__(self, net, vias, cut_between):
        self.wires = defaultdict(list)
        for layer, box in net["wires"]:
            for key in self.keys(layer, box):
                self.wires[key].append(box)
        self.vias = defaultdict(list)
        for number, (name, x, y) in enumerate(net["vias"]):
            via = vias[name]
            bottom, top = via["layers"]
            cut = cut_between.get((bottom, top)) or cut_between.get((top, bottom))
            if cut is None:
                raise InputError(f"via {name} joins {bottom} and {top}, which are not neighbours")
            box = via["box"]
            placed = [x + box[0], y + box[1], x + box[2], y + box[3]]
            for key in self.keys(cut, [placed[0] - REACH, placed[1] - REACH, placed[2] + REACH, placed[3] + REACH]):
                self.vias[key].append((number, placed, via["cuts"], (x, y)))

    @staticmethod
    def keys(layer, box):
        for i in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for j in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                yield layer, i, j

    @staticmethod
    def key(layer, x, y):
        return layer, math.floor(x / BUCKET), math.floor(y / BUCKET)

    def holding(self, layer, points):
        return [box for box in self.wires.get(self.key(layer, *points[0]), [])
                if all(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                       for x, y in points)]

    def width(self, layer, x0, y0, x1, y1):
        """Width across the segment of the widest shape that holds it, or None.

        A segment between two shapes that overlap, such as a rail and the pin of a cell on it, takes the
        narrower of the two.
        """
        boxes = self.holding(layer, [((x0 + x1) / 2, (y0 + y1) / 2), (x0, y0), (x1, y1)])
        if boxes:
            if abs(y0 - y1) <= TOLERANCE < abs(x0 - x1):
                return max(box[3] - box[1] for box in boxes)
            if abs(x0 - x1) <= TOLERANCE < abs(y0 - y1):
                return max(box[2] - box[0] for box in boxes)
            return max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
        ends = [self.holding(layer, [(x, y)]) for x, y in ((x0, y0), (x1, y1))]
        if not all(ends):
            return None
        return min(max(min(box[2] - box[0], box[3] - box[1]) for box in end) for end in ends)

    def via(self, cut, points):
        """The nearest via whose cuts lie within REACH of either end of a connection, or None.

        The analysis hangs the ends of a via on the nearest nodes of the wires above and below, which can lie
        just outside the cuts.
        """
        found = []
        for x, y in points:
            for via in self.vias.get(self.key(cut, x, y), []):
                box = via[1]
                if box[0] - REACH <= x <= box[2] + REACH and box[1] - REACH <= y <= box[3] + REACH:
                    found.append(((via[3][0] - x) ** 2 + (via[3][1] - y) ** 2, via))
        if not found:
            return None
        return min(found, key=lambda item: item[0])[1]


def read_currents(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path}: empty")
        columns = {}
        for key, title in COLUMNS.items():
            matches = [i for i, name in enumerate(header) if name.strip().lower().startswith(title.lower())]
            if len(matches) != 1:
                raise InputError(f"{path}: column '{title}' {'missing' if not matches else 'given twice'}"
                                 f" (header: {','.join(header)})")
            columns[key] = matches[0]
        rows = []
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                rows.append({key: (row[i].strip() if key.startswith("layer") else float(row[i]))
                             for key, i in columns.items()})
            except (ValueError, IndexError):
                raise InputError(f"{path}: line {line} cannot be read: {','.join(row)}")
            if not math.isfinite(rows[-1]["current"]):
                raise InputError(f"{path}: line {line} has current {row[columns['current']]}")
    if not rows:
        raise InputError(f"{path}: no segments")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder, which holds ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run analysed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of the standard cells and macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", help="file for the table of worst segments")
    args = parser.parse_args()

    try:
        layers, tech_vias = read_tech(args.tech_lef)
        cells = read_cells(args.cell_lef)
        cut_layers = {layer["name"] for layer in layers if layer["kind"] == "CUT"}
        nets, vias = read_layout(args.def_file, tech_vias, cells, cut_layers)
        currents = {net: read_currents(Path(args.run) / "ir" / f"{net}.current.csv") for net in args.nets}
    except (OSError, InputError) as error:
        print(f"EM FAIL input: {error}")
        return 1

    limits = {layer["name"]: layer for layer in layers}
    cut_between = {}
    for below, cut, above in zip(layers, layers[1:], layers[2:]):
        if below["kind"] == "ROUTING" and cut["kind"] == "CUT" and above["kind"] == "ROUTING":
            cut_between[(below["name"], above["name"])] = cut["name"]

    worst = {}
    counts = defaultdict(int)
    faults = []
    for net in args.nets:
        if net not in nets:
            print(f"EM FAIL input: {args.def_file} has no special net {net}")
            return 1
        try:
            grid = Grid(nets[net], vias, cut_between)
        except InputError as error:
            print(f"EM FAIL input: {error}")
            return 1

        via_rows = defaultdict(list)
        unmatched = []
        for row in currents[net]:
            current_ma = abs(row["current"]) * 1000.0
            if row["layer0"] == row["layer1"]:
                layer = row["layer0"]
                if layer not in limits or limits[layer]["kind"] != "ROUTING":
                    unmatched.append((row, f"{layer} is no routing layer of the technology LEF"))
                    continue
                width = grid.width(layer, row["x0"], row["y0"], row["x1"], row["y1"])
                if width is None:
                    unmatched.append((row, f"no {layer} shape of {net} holds the segment"))
                    continue
                record(worst, counts, layer, net, current_ma, current_ma / width, f"{width:.3f} um",
                       limits[layer]["limit"], row)
            else:
                cut = cut_between.get((row["layer0"], row["layer1"])) or cut_between.get((row["layer1"], row["layer0"]))
                if cut is None:
                    unmatched.append((row, f"{row['layer0']} and {row['layer1']} are not neighbours"))
                    continue
                found = grid.via(cut, [(row["x0"], row["y0"]), (row["x1"], row["y1"])])
                if found is None:
                    unmatched.append((row, f"no {cut} via of {net} covers the point"))
                    continue
                via_rows[(cut, found[0])].append((row, current_ma, found[2]))

        # a via that the analysis split into several connections shares its cuts among them
        for (cut, _), rows in via_rows.items():
            share = max(1.0, rows[0][2] / len(rows))
            for row, current_ma, cuts in rows:
                record(worst, counts, cut, net, current_ma, current_ma / share, f"{share:g} cuts",
                       limits[cut]["limit"], row)

        if unmatched:
            row, reason = unmatched[0]
            faults.append(f"EM FAIL input: {net}: {len(unmatched)} of {len(currents[net])} segments not found in the "
                          f"layout, first at {row['layer0']} ({row['x0']:.3f}, {row['y0']:.3f}): {reason}")

    table = [f"{'layer':<10} {'segments':>9} {'limit':>10} {'worst':>10} {'current mA':>11} {'over':>10} "
             f"{'ratio':>7}  net  place"]
    for layer in [layer["name"] for layer in layers if layer["name"] in worst]:
        entry = worst[layer]
        unit = "mA/um" if limits[layer]["kind"] == "ROUTING" else "mA/cut"
        limit = "none" if entry["limit"] is None else f"{entry['limit']:g}"
        table.append(f"{layer:<10} {counts[layer]:>9} {limit:>6} {unit:<6} {entry['density']:>7.4f} "
                     f"{entry['current']:>11.4f} {entry['size']:>10} {entry['ratio']:>7.3f}  {entry['net']}  "
                     f"({entry['x']:.3f}, {entry['y']:.3f})")
        if entry["limit"] is None:
            faults.append(f"EM FAIL input: layer {layer} has no DCCURRENTDENSITY in {args.tech_lef}")
        elif entry["ratio"] > 1.0:
            faults.append(f"EM FAIL {layer}: {entry['density']:.4f} {unit} at ({entry['x']:.3f}, {entry['y']:.3f}) "
                          f"on {entry['net']}, {entry['ratio']:.3f} of the limit")
    print("\n".join(table))
    if args.report:
        Path(args.report).write_text("\n".join(table) + "\n")
    print("\n".join(faults) if faults else "EM PASS")
    return 1 if faults else 0


def record(worst, counts, layer, net, current_ma, density, size, limit, row):
    counts[layer] += 1
    ratio = density / limit if limit else math.inf
    if layer not in worst or ratio > worst[layer]["ratio"]:
        worst[layer] = {"ratio": ratio, "density": density, "current": current_ma, "size": size, "limit": limit,
                        "net": net, "x": (row["x0"] + row["x1"]) / 2, "y": (row["y0"] + row["y1"]) / 2}


if __name__ == "__main__":
    sys.exit(main())
