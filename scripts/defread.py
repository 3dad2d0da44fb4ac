"""Reader for the parts of a placed DEF and of LEF files that the layout checks use."""

import re
from pathlib import Path


class ParseError(Exception):
    pass


def plain(name):
    """Name without the escapes that DEF puts before bus brackets."""
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
            }
    if not masters:
        raise ParseError("no LEF macros read")
    return masters


def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return None, []
    count = int(match.group(1))
    items = [item.strip() for item in re.split(r"^\s*-\s+", match.group(2), flags=re.M) if item.strip()]
    return count, items


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    count, items = section(text, "COMPONENTS")
    if count is None or count != len(items):
        raise ParseError(f"{path}: COMPONENTS lists {count} and holds {len(items)}")
    components = {}
    for item in items:
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    count, items = section(text, "PINS")
    if count is None or count != len(items):
        raise ParseError(f"{path}: PINS lists {count} and holds {len(items)}")
    pins = {}
    for item in items:
        name = item.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", item):
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if layers and not place:
                raise ParseError(f"{path}: pin {name} has a shape without a place")
            for layer, x0, y0, x1, y1 in layers:
                px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                corners = [rotate(int(x0), int(y0), orient), rotate(int(x1), int(y1), orient)]
                shapes.append({
                    "layer": layer,
                    "rect": [(min(c[0] for c in corners) + px) / scale, (min(c[1] for c in corners) + py) / scale,
                             (max(c[0] for c in corners) + px) / scale, (max(c[1] for c in corners) + py) / scale],
                })
        pins.setdefault(name, {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
                               "shapes": []})
        pins[name]["shapes"] += shapes
    design["pins"] = pins

    design["blockages"] = []
    count, items = section(text, "BLOCKAGES")
    for item in items or []:
        rects = [[int(v) / scale for v in r] for r in
                 re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
        layer = re.match(r"LAYER\s+(\S+)", item)
        kind = "layer" if layer else "placement"
        soft = "+ SOFT" in item or "+ PARTIAL" in item
        for box in rects:
            design["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None,
                                        "soft": soft, "rect": box})

    count, items = section(text, "NETS")
    if count is None or count != len(items):
        raise ParseError(f"{path}: NETS lists {count} and holds {len(items)}")
    nets = {}
    for item in items:
        name = item.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item)
        nets[name] = {"connections": connections, "layers": sorted(set(routed))}
    design["nets"] = nets

    count, items = section(text, "SPECIALNETS")
    special = {}
    for item in items or []:
        name = item.split()[0]
        special[name] = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item)))
    design["special_layers"] = special
    return design


def rotate(x, y, orient):
    """A pin shape's offset turned by the pin's DEF orientation."""
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in turns:
        raise ParseError(f"unknown orientation {orient}")
    return turns[orient]


def cell_box(component, masters):
    """Placed rectangle of a component, with its master's size turned by its orientation."""
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0
