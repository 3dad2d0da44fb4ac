#!/usr/bin/env python3
"""Floorplan of cov_raster, derived from the synthesized netlist."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

import numpy

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
DIE_MARGIN_X = 21 * SITE_WIDTH
DIE_MARGIN_Y = 3 * ROW_HEIGHT

UTILIZATION = 0.54
# placed scan netlist over synthesized scan netlist, as measured on the first placement
PLACEMENT_GROWTH = 1.077
ASPECT = 1.6
# The core is fixed at the RTL freeze (commit 6c9f8df), as the utilization rule gave it for that netlist.
# A later netlist is placed in the same core and reports the utilization it reaches there.
FROZEN_CORE = (1992.00, 1243.62)
CHANNEL = 100.0
STRIP_SHARES = {"west": 190.0, "gap": 120.0, "east": 120.0}
LOCAL_DENSITY_LIMIT = 0.70
OPEN_ROWS = 4

COUNTER_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MASK_MASTER = "RM_IHPSG13_1P_256x16_c2_bm_bist"
LANE = r"lane\[?_?(\d)\]?"
HALF = r"half\[?_?(\d)\]?"
BUFFER = r"buffer\[?_?(\d)\]?"
COUNTER_HALO = 4.0
MASK_HALO = 10.0
MASK_SPACING = 30.0
MASK_GAP_CLEARANCE = 40.0
NARROW_SLOT = 20.0
STRAP_WIDTH = 4.0
STRAP_SPACING = 4.0

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_FLOPS = sorted(set(SCAN_TWIN.values()) | {"sg13g2_sdfbbp_1"})
SCAN_CHAINS = 8

SPARE_GROUP = r"^(.*?spare[^./]*)[./]"
SPARE_REACH = 75.0
SPARE_MARGIN = 3.0
SPARE_PITCH = 90.0
SPARE_SHARE = 0.03
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
SPARE_TIE_NAME = "u_spare_tie"
# a group has 24 tied inputs, and the kit's fanout limit is 8
SPARE_TIES = {"sg13g2_tielo": 3, "sg13g2_tiehi": 1}
# depth of a channel mouth on each side of the channel's end, kept clear of spare groups on request
MOUTH_DEPTH = 50.0
RESET_SYNC = r"u_reset_sync[./]"

PORT_SIDES = [
    # ports, edge, region whose span they share
    (r"^edge_", "left", "band"),
    (r"^cov_", "right", "band"),
    (r"^(clk|rst_n)$", "bottom", "gap_south"),
    (r"^bist_", "bottom", "west"),
    (r"^scan_", "bottom", "east"),
]
PIN_CORNER_CLEARANCE = 15.0
# BIST return register in the middle of the south-west channel, away from its east mouth
RETURN_WIDTH = 200.0
# egress fence beside the east pins, clear of the edge so that port buffers can stand there
EGRESS_WIDTH = 110.0
EGRESS_HEIGHT = 400.0
EGRESS_EDGE_GAP = 10.0
# shapes of the placer's pins, width by height in um, by the edge they sit on
PIN_SIZE = {"west": (0.72, 0.2), "east": (0.72, 0.2), "south": (0.2, 0.72), "north": (0.2, 0.72)}


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                }
    return sizes


def read_netlist(path, top):
    """Instances (name, master) and port bits of the top module."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    header_end = text.find(";", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    ports = []
    declaration = r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\])?\s*"
    if re.search(r"\b(input|output|inout)\b", header):
        sections = re.split(r"\b(?=input\b|output\b|inout\b)", header)
        items = []
        for section in sections:
            match = re.match(declaration + r"(.*)", section, re.S)
            if match:
                names = [n.strip(" ,)\n") for n in match.group(4).split(",")]
                items.append((match.group(2), match.group(3), [n for n in names if n]))
    else:
        items = []
        for match in re.finditer(r"^\s*" + declaration + r"([^;]+);", body, re.M):
            names = [n.strip() for n in match.group(4).split(",")]
            items.append((match.group(2), match.group(3), [n for n in names if n]))
    for high, low, names in items:
        for name in names:
            if high is None:
                ports.append(name)
            else:
                high_bit, low_bit = int(high), int(low)
                ports += [f"{name}[{bit}]" for bit in range(min(high_bit, low_bit), max(high_bit, low_bit) + 1)]

    instances = []
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.group(1), match.group(2)
        if master in keywords:
            continue
        instances.append((name[1:] if name.startswith("\\") else name, master))
    return instances, ports


def cell_area(instances, sizes):
    """Standard-cell area with every plain flop counted as its scan twin."""
    total = 0.0
    scan_delta = 0.0
    for _, master in instances:
        size = sizes.get(master)
        if not size or size["class"] != "CORE":
            continue
        area = size["width"] * size["height"]
        total += area
        if master in SCAN_TWIN:
            twin = sizes[SCAN_TWIN[master]]
            scan_delta += twin["width"] * twin["height"] - area
    return total, scan_delta


def find_macros(instances):
    counters, masks, unmatched = {}, {}, []
    for name, master in instances:
        if master == COUNTER_MASTER:
            lane = re.search(LANE, name)
            half = re.search(HALF, name)
            buffer = re.search(BUFFER, name)
            if not (lane and half and buffer):
                unmatched.append(name)
                continue
            key = (int(lane.group(1)), int(half.group(1)), int(buffer.group(1)))
            if key in counters:
                sys.exit(f"floorplan: {name} and {counters[key]} both match lane {key[0]} half {key[1]} buffer {key[2]}")
            counters[key] = name
        elif master == MASK_MASTER:
            lane = re.search(LANE, name)
            if not lane:
                unmatched.append(name)
                continue
            masks[int(lane.group(1))] = name
    expected = {(lane, half, buffer) for lane in (0, 1) for half in (0, 1) for buffer in (0, 1)}
    if unmatched or set(counters) != expected or set(masks) != {0, 1}:
        sys.exit("floorplan: macros do not match the plan: counters %s, masks %s, unmatched %s"
                 % (sorted(counters), sorted(masks), unmatched))
    return counters, masks


def rule_size(cells_um2, macro_um2):
    """Core width and height that the utilization rule gives for a cell area."""
    height = math.sqrt((macro_um2 + cells_um2 / UTILIZATION) / ASPECT)
    return snap(ASPECT * height, SITE_WIDTH), snap(height, ROW_HEIGHT)


def outline(counter):
    """The frozen core, then the region widths."""
    width, height = FROZEN_CORE
    core_area = width * height

    free_width = width - 2 * counter["width"]
    total_share = sum(STRIP_SHARES.values())
    west = snap_down(free_width * STRIP_SHARES["west"] / total_share, SITE_WIDTH)
    east = snap_down(free_width * STRIP_SHARES["east"] / total_share, SITE_WIDTH)
    gap = round(free_width - west - east, 3)
    row_height = 2 * counter["height"] + CHANNEL
    band = round(height - 2 * row_height, 3)
    return {
        "core_area_um2": core_area,
        "width": width,
        "height": height,
        "west": west,
        "gap": gap,
        "east": east,
        "row": row_height,
        "band": band,
    }


def rect(x0, y0, x1, y1):
    return [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)]


def geometry(size, counter, mask, counters, masks):
    cx0, cy0 = DIE_MARGIN_X, DIE_MARGIN_Y
    cx1, cy1 = cx0 + size["width"], cy0 + size["height"]
    cw, ch = counter["width"], counter["height"]
    gap_x0 = cx0 + size["west"] + cw
    gap_x1 = gap_x0 + size["gap"]

    regions = {
        "west": rect(cx0, cy0, cx0 + size["west"], cy1),
        "east": rect(cx1 - size["east"], cy0, cx1, cy1),
        "gap_south": rect(gap_x0, cy0, gap_x1, cy0 + size["row"]),
        "gap_north": rect(gap_x0, cy1 - size["row"], gap_x1, cy1),
        "band": rect(cx0 + size["west"], cy0 + size["row"], cx1 - size["east"], cy1 - size["row"]),
    }

    # buffer 0 in the north row, buffer 1 in the south; the even lane is outer
    macros = {}
    for (lane, half, buffer), name in sorted(counters.items()):
        x0 = cx0 + size["west"] + half * (cw + size["gap"])
        if buffer == 1:
            outer_y, inner_y = cy0, cy0 + ch + CHANNEL
            outer_orient, inner_orient = "MX", "R0"
        else:
            outer_y, inner_y = cy1 - ch, cy1 - 2 * ch - CHANNEL
            outer_orient, inner_orient = "R0", "MX"
        y0 = outer_y if lane == 0 else inner_y
        orient = outer_orient if lane == 0 else inner_orient
        macros[name] = {
            "master": COUNTER_MASTER,
            "lane": lane, "half": half, "buffer": buffer,
            "rect": rect(x0, y0, x0 + cw, y0 + ch),
            "orient": orient,
            "pin_edge": "bottom" if orient == "R0" else "top",
            "halo": COUNTER_HALO,
        }
    for half in (0, 1):
        for buffer in (0, 1):
            x0 = cx0 + size["west"] + half * (cw + size["gap"])
            y0 = cy0 + ch if buffer == 1 else cy1 - ch - CHANNEL
            regions[f"channel_h{half}_b{buffer}"] = rect(x0, y0, x0 + cw, y0 + CHANNEL)

    # mask macros side by side in the band, west of the middle gap, pins south
    band = regions["band"]
    mw, mh = mask["width"], mask["height"]
    y0 = snap((band[1] + band[3]) / 2 - mh / 2, 0.005)
    x_end = gap_x0 - MASK_GAP_CLEARANCE
    for lane in (1, 0):
        x0 = snap_down(x_end - mw - cx0, SITE_WIDTH) + cx0
        macros[masks[lane]] = {
            "master": MASK_MASTER,
            "lane": lane,
            "rect": rect(x0, y0, x0 + mw, y0 + mh),
            "orient": "R0",
            "pin_edge": "bottom",
            "halo": MASK_HALO,
        }
        x_end = x0 - MASK_SPACING

    return {
        "die": rect(0, 0, cx1 + DIE_MARGIN_X, cy1 + DIE_MARGIN_Y),
        "core": rect(cx0, cy0, cx1, cy1),
        "regions": regions,
        "macros": macros,
    }


def keepouts(geo):
    core = geo["core"]
    boxes = []
    for macro in geo["macros"].values():
        x0, y0, x1, y1 = macro["rect"]
        halo = macro["halo"]
        boxes.append(rect(max(core[0], x0 - halo), max(core[1], y0 - halo),
                          min(core[2], x1 + halo), min(core[3], y1 + halo)))

    # a slot between two halos too narrow for a spare group would hold cells out of every group's reach
    slots = []
    for left in boxes:
        for right in boxes:
            gap = right[0] - left[2]
            low, high = max(left[1], right[1]), min(left[3], right[3])
            if 0 < gap < NARROW_SLOT and high > low:
                slots.append(rect(left[2], low, right[0], high))
    return boxes + slots


def mouths(geo):
    """The ends of the counter channels and of the middle gaps, where their wires fan out into the band and the
    strips: each channel's two ends, and each gap's end on the band."""
    band = geo["regions"]["band"]
    boxes = []
    for name, box in geo["regions"].items():
        if name.startswith("channel"):
            for end in (box[0], box[2]):
                boxes.append(rect(end - MOUTH_DEPTH, box[1], end + MOUTH_DEPTH, box[3]))
        elif name.startswith("gap"):
            end = box[1] if box[1] >= band[3] - 1.0 else box[3]
            boxes.append(rect(box[0], end - MOUTH_DEPTH, box[2], end + MOUTH_DEPTH))
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def grid_counts(width, height, reach, pitch_limit):
    """Fewest points of a centred grid that reach every point of the rectangle.

    The pitch limit applies along an axis with two or more points.
    """
    best = None
    for nx in range(1, 60):
        for ny in range(1, 60):
            if pitch_limit and ((nx > 1 and width / nx > pitch_limit) or (ny > 1 and height / ny > pitch_limit)):
                continue
            if math.hypot(width / nx, height / ny) / 2 > reach:
                continue
            if best is None or nx * ny < best[0] * best[1]:
                best = (nx, ny)
    return best


def spare_grid(geo, groups, settle, avoid=()):
    """Centred grid of spare-group points in each region, then points where reach is least.

    Reach is measured from where each group lands once packed, not from its grid point, because a
    point near a halo can land tens of microns away.
    """
    reach = SPARE_REACH - SPARE_MARGIN
    blocked = keepouts(geo)
    points = []
    # a point in an area to avoid is dropped like one in a halo, while the area still has to be reached
    for name, box in geo["regions"].items():
        width, height = box[2] - box[0], box[3] - box[1]
        nx, ny = grid_counts(width, height, reach, None if name == "band" else SPARE_PITCH)
        for i in range(nx):
            for j in range(ny):
                point = [box[0] + (i + 0.5) * width / nx, box[1] + (j + 0.5) * height / ny]
                # a point inside a halo is dropped; the search below covers its share from the nearest free rows
                if any(inside(point, keepout) for keepout in blocked + list(avoid)):
                    continue
                points.append(settle(name, point))

    samples = free_samples(geo, blocked, 5.0)
    while reach_gap(samples, points)[0] > reach:
        if len(points) > 2 * groups:
            gap, sample = reach_gap(samples, points)
            sys.exit(f"floorplan: spare reach stays {gap:.1f} um at {sample} after {len(points)} points")
        add_farthest(geo, samples, points, settle)

    # points of the search that later points made redundant go, newest first
    for point in [p for p in reversed(points) if p.get("added")]:
        rest = [p for p in points if p is not point]
        if len(rest) >= 1 and reach_gap(samples, rest)[0] <= reach:
            points = rest

    needed = len(points)
    while len(points) < groups:
        add_farthest(geo, samples, points, settle)
    return points, needed


def free_samples(geo, blocked, step):
    core = geo["core"]
    xs = numpy.arange(core[0] + step / 2, core[2], step)
    ys = numpy.arange(core[1] + step / 2, core[3], step)
    grid = numpy.array([(x, y) for y in ys for x in xs])
    keep = numpy.ones(len(grid), dtype=bool)
    for box in blocked:
        keep &= ~((grid[:, 0] >= box[0]) & (grid[:, 0] <= box[2]) & (grid[:, 1] >= box[1]) & (grid[:, 1] <= box[3]))
    return grid[keep]


def reach_gap(samples, points):
    """Largest distance from a free sample to its nearest group centre, and that sample."""
    centres = numpy.array([p["centre"] for p in points])
    nearest = numpy.full(len(samples), numpy.inf)
    for centre in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(samples[:, 0] - centre[0], samples[:, 1] - centre[1]))
    worst = int(numpy.argmax(nearest))
    return float(nearest[worst]), samples[worst]


def add_farthest(geo, samples, points, settle):
    _, sample = reach_gap(samples, points)
    region = next((n for n, b in geo["regions"].items() if inside(sample, b)), "band")
    point = settle(region, [float(sample[0]), float(sample[1])])
    point["added"] = True
    points.append(point)


def spread(points, count, geo):
    """The count points that lie farthest apart, from the middle of the core outwards."""
    core = geo["core"]
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    chosen = [min(points, key=lambda p: math.dist(p["point"], middle))]
    rest = [p for p in points if p is not chosen[0]]
    while len(chosen) < count:
        best = max(rest, key=lambda p: min(math.dist(p["point"], c["point"]) for c in chosen))
        chosen.append(best)
        rest.remove(best)
    return chosen


def twin(master):
    return SCAN_TWIN.get(master, master)


def spare_groups(instances, sizes):
    groups = {}
    for name, master in instances:
        match = re.match(SPARE_GROUP, name)
        if match and sizes.get(master, {}).get("class") == "CORE":
            groups.setdefault(match.group(1), []).append((name, master))
    return groups


def pack_group(group, cells, point, core, sizes, blocked):
    """Two abutting rows of cells centred near the point, on sites and rows, clear of every keep-out,
    with the group's own tie cells."""
    cells = [c for c in cells if c[1] not in TIE_MASTERS]
    cells = [(name, twin(master)) for name, master in cells]
    for master, count in SPARE_TIES.items():
        cells += [(f"{group}.{SPARE_TIE_NAME}_{master[10:]}{index}", master) for index in range(count)]
    cells.sort(key=lambda c: -sizes[c[1]]["width"])
    rows = [[], []]
    widths = [0.0, 0.0]
    for cell in cells:
        index = 0 if widths[0] <= widths[1] else 1
        rows[index].append(cell)
        widths[index] += sizes[cell[1]]["width"]
    width = max(widths)

    # nearest legal spot: rows up and down, then sideways
    base_row = int(round((point[1] - core[1]) / ROW_HEIGHT)) - 1
    shifts = sorted(((dy, dx) for dy in range(-24, 25) for dx in range(-16, 17)),
                    key=lambda s: math.hypot(s[0] * ROW_HEIGHT, s[1] * 5.0))
    for dy, dx in shifts:
        row = base_row + dy
        x0 = core[0] + snap(point[0] + dx * 5.0 - core[0] - width / 2, SITE_WIDTH)
        y0 = core[1] + row * ROW_HEIGHT
        box = [x0, y0, x0 + width, y0 + 2 * ROW_HEIGHT]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            continue
        if any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in blocked):
            continue
        break
    else:
        sys.exit(f"floorplan: no room for spare group {group} near {point}")

    placed = []
    for offset, (row_cells, row_width) in enumerate(zip(rows, widths)):
        row_index = base_row + dy + offset
        y = round(core[1] + row_index * ROW_HEIGHT, 3)
        x = x0 + snap((width - row_width) / 2, SITE_WIDTH)
        orient = "R0" if row_index % 2 == 0 else "MX"
        for name, master in row_cells:
            placed.append({"group": group, "name": name, "master": master, "x": round(x, 3), "y": y,
                           "orient": orient})
            x += sizes[master]["width"]
    return placed


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def write_macros_tcl(path, geo):
    lines = ["set block [ord::get_db_block]", ""]
    lines.append("# counter and mask macros")
    for name, macro in sorted(geo["macros"].items()):
        x0, y0 = macro["rect"][:2]
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x0} {y0}}} -orientation {macro['orient']} -exact")
    lines += ["", "# halos as hard placement blockages"]
    for box in keepouts(geo):
        lines.append("create_blockage -region {%s %s %s %s}" % tuple(box))
    lines += ["", "# metal4 is closed over the macros; the supply grid may still drop vias onto their pins"]
    for name, macro in sorted(geo["macros"].items()):
        lines.append("create_obstruction -layer Metal4 -except_pg -region {%s %s %s %s}" % tuple(macro["rect"]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_fixed_pins_tcl(path, table, ports):
    """Every pin where an earlier stepping's layout has it, so that the chip takes this one in its place."""
    rows = {row["Pin"]: row for row in csv.DictReader(open(table))}
    if set(rows) != set(ports):
        sys.exit("floorplan: pin table %s and netlist differ: %s only in the table, %s only in the netlist"
                 % (table, sorted(set(rows) - set(ports)), sorted(set(ports) - set(rows))))
    lines = []
    for name in ports:
        row = rows[name]
        size = PIN_SIZE[row["Side"]]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {row['Layer']} -location {{{row['x (um)']} {row['y (um)']}}} "
                     f"-pin_size {{{size[0]} {size[1]}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_pins_tcl(path, geo):
    die = geo["die"]
    lines = []
    for pattern, edge, region, names in geo["pins"]:
        box = geo["regions"][region]
        if edge in ("left", "right"):
            low, high, end = box[1], box[3], die[3]
        else:
            low, high, end = box[0], box[2], die[2]
        low = max(low, PIN_CORNER_CLEARANCE)
        high = min(high, end - PIN_CORNER_CLEARANCE)
        lines.append(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{tcl_list(names)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_spares_tcl(path, placements):
    lines = ["# spare cells: group, name, master, x and y in um, orientation; written by flow/floorplan.py",
             "set spare_cells {"]
    for cell in placements:
        lines.append("  {{%s} {%s} %s %s %s %s}" % (cell["group"], cell["name"], cell["master"], cell["x"], cell["y"],
                                                     cell["orient"]))
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_settings_tcl(path, geo):
    lines = [
        "set scan_twin [dict create %s]" % " ".join(f"{k} {v}" for k, v in SCAN_TWIN.items()),
        "set scan_flops {%s}" % " ".join(SCAN_FLOPS),
        f"set scan_chains {SCAN_CHAINS}",
        "set spare_pattern {%s}" % SPARE_GROUP,
        "set reset_sync_pattern {%s}" % RESET_SYNC,
        "set units {%s}" % " ".join("{%s {%s} {%s}}" % (u["name"], u["pattern"], " ".join(
            "{%s}" % " ".join(map(str, r)) for r in u["rects"])) for u in geo["units"]),
        "set strap_pitch %s" % geo["straps"]["pitch"],
        "set strap_offset %s" % geo["straps"]["offset"],
        "set die {%s}" % " ".join(map(str, geo["die"])),
        "set core {%s}" % " ".join(map(str, geo["core"])),
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def units(geo):
    """Read-modify-write datapaths fenced into their channel, less the rows along its middle."""
    core = geo["core"]
    result = []
    for half in (0, 1):
        for buffer in (0, 1):
            x0, y0, x1, y1 = geo["regions"][f"channel_h{half}_b{buffer}"]
            middle_row = int(((y0 + y1) / 2 - core[1]) // ROW_HEIGHT)
            low = round(core[1] + (middle_row - OPEN_ROWS // 2 + 1) * ROW_HEIGHT, 3)
            high = round(low + OPEN_ROWS * ROW_HEIGHT, 3)
            result.append({
                "name": f"rmw_h{half}_b{buffer}",
                "pattern": rf"^g_lane\[\d\][./]u_lane[./]g_buffer\[{buffer}\][./]g_half\[{half}\][./]u_rmw[./]",
                "region": f"channel_h{half}_b{buffer}",
                "rects": [rect(x0, y0, x1, low), rect(x0, high, x1, y1)],
            })
    return result


def port_units(geo):
    """The egress beside the east pins, so that cov_tready and the coverage outputs cross no die."""
    core = geo["core"]
    east = [pin for pin in geo["pin_table"] if pin["Side"] == "east"]
    middle = sum(float(pin["y (um)"]) for pin in east) / len(east)
    x1 = snap_down(core[2] - EGRESS_EDGE_GAP - core[0], SITE_WIDTH) + core[0]
    x0 = snap_down(x1 - EGRESS_WIDTH - core[0], SITE_WIDTH) + core[0]
    low = core[1] + snap_down(max(middle - EGRESS_HEIGHT / 2, core[1]) - core[1], ROW_HEIGHT)
    high = min(low + snap_up(EGRESS_HEIGHT, ROW_HEIGHT), core[3])
    return [{
        "name": "egress",
        "pattern": r"^u_egress[./]",
        "region": "east",
        "rects": [rect(x0, low, x1, high)],
    }]


def return_units(geo):
    """The BIST return register in the middle of the south-west counter channel.

    The eastern channels' return words enter that channel through its east mouth, where its own datapath
    already crowds the wires, so the register and its last or stage stand halfway between the mouth and the
    channel's west end, towards the BIST pins.
    """
    x0, y0, x1, y1 = geo["regions"]["channel_h0_b1"]
    middle = (x0 + x1) / 2
    core = geo["core"]
    left = snap_down(middle - RETURN_WIDTH / 2 - core[0], SITE_WIDTH) + core[0]
    right = snap_down(middle + RETURN_WIDTH / 2 - core[0], SITE_WIDTH) + core[0]
    return [{
        "name": "bist_return",
        "pattern": r"^u_bist[./](bist_rdata|u_gate_return)",
        "region": "channel_h0_b1",
        "rects": [rect(left, y0, right, y1)],
    }]


def straps(geo):
    """TopMetal1 strap pairs with one pair centred in the middle gap and its neighbours over the macros.

    Each strap meets the rails of its net through a via stack from Metal1, which takes the vertical Metal2 and
    Metal4 tracks under it over the whole height of the rows, so the gap keeps one pair, which its own rows need.
    """
    gap = geo["regions"]["gap_south"]
    span = 2 * STRAP_WIDTH + STRAP_SPACING
    pitch = snap_up((gap[2] - gap[0]) / 2 + span / 2 + STRAP_SPACING, SITE_WIDTH)
    first = (gap[0] + gap[2]) / 2 - span / 2 + STRAP_WIDTH / 2
    offset = round((first - geo["core"][0]) % pitch, 3)
    return {"pitch": pitch, "offset": offset, "width": STRAP_WIDTH, "spacing": STRAP_SPACING}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cov_raster")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2 in place of the netlist's")
    parser.add_argument("--pins", help="pin table (csv) of an earlier stepping, whose pins are kept in place")
    parser.add_argument("--planned-target", action="store_true",
                        help="hold the placement to the utilization that this netlist gives the frozen outline, for a "
                             "stepping that takes an earlier one's outline")
    parser.add_argument("--open-channels", action="store_true",
                        help="leave the read-modify-write datapaths unfenced, to the timing-driven placer")
    parser.add_argument("--port-fences", action="store_true", help="fence the egress beside the east pins (needs --pins)")
    parser.add_argument("--clear-mouths", action="store_true", help="keep spare groups off the channel mouths")
    parser.add_argument("--return-fence", action="store_true",
                        help="fence the BIST return register into the middle of the south-west channel")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)
    counters, masks = find_macros(instances)
    counter, mask = sizes[COUNTER_MASTER], sizes[MASK_MASTER]
    macro_um2 = 8 * counter["width"] * counter["height"] + 2 * mask["width"] * mask["height"]

    netlist_um2, scan_um2 = cell_area(instances, sizes)
    cells_um2 = args.cell_area if args.cell_area else (netlist_um2 + scan_um2) * PLACEMENT_GROWTH
    size = outline(counter)
    rule = rule_size(cells_um2, macro_um2)
    geo = geometry(size, counter, mask, counters, masks)
    geo["units"] = [] if args.open_channels else units(geo)
    if args.port_fences:
        if not args.pins:
            sys.exit("floorplan: --port-fences needs --pins")
        geo["pin_table"] = list(csv.DictReader(open(args.pins)))
        geo["units"] += port_units(geo)
    if args.return_fence:
        geo["units"] += return_units(geo)
    geo["straps"] = straps(geo)

    pins = []
    for pattern, edge, region in PORT_SIDES:
        names = [p for p in ports if re.search(pattern, p)]
        pins.append((pattern, edge, region, names))
    placed_ports = {n for *_, names in pins for n in names}
    stray = [p for p in ports if p not in placed_ports]
    if stray:
        sys.exit(f"floorplan: ports without a side: {stray}")
    geo["pins"] = pins

    groups = spare_groups(instances, sizes)
    template = next(iter(groups.values()))
    avoid = mouths(geo) if args.clear_mouths else []
    blocked = keepouts(geo) + avoid

    def settle(region, point):
        cells = pack_group("probe", template, point, geo["core"], sizes, blocked)
        centre = numpy.mean([(c["x"] + sizes[c["master"]]["width"] / 2, c["y"] + ROW_HEIGHT / 2) for c in cells], axis=0)
        return {"region": region, "point": [round(point[0], 3), round(point[1], 3)],
                "centre": [round(float(centre[0]), 3), round(float(centre[1]), 3)]}

    points, needed = spare_grid(geo, len(groups), settle, avoid)
    group_um2 = sum(sizes[twin(m)]["width"] * sizes[twin(m)]["height"] for _, m in next(iter(groups.values())))
    for_area = math.ceil(SPARE_SHARE * cells_um2 / group_um2)
    if needed > len(groups):
        # too few groups: keep the points that spread farthest, and leave the shortfall to the spare check
        print(f"floorplan: warning: the spare grid needs {needed} groups and the netlist has {len(groups)}")
        points = spread(points, len(groups), geo)
    placements = []
    for (group, cells), point in zip(sorted(groups.items(), key=lambda g: natural(g[0])), points):
        point["group"] = group
        placements += pack_group(group, cells, point["point"], geo["core"], sizes, blocked)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core = geo["core"]
    die = geo["die"]
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(map(str, die))}\n"
        f"export CORE_AREA = {' '.join(map(str, core))}\n")
    write_macros_tcl(out / "macros.tcl", geo)
    if args.pins:
        write_fixed_pins_tcl(out / "pins.tcl", args.pins, ports)
    else:
        write_pins_tcl(out / "pins.tcl", geo)
    write_spares_tcl(out / "spares.tcl", placements)
    write_settings_tcl(out / "settings.tcl", geo)

    free_um2 = size["width"] * size["height"] - macro_um2
    record = {
        "netlist": str(args.netlist),
        "netlist_cell_area_um2": round(netlist_um2, 1),
        "scan_swap_area_um2": round(scan_um2, 1),
        "placement_growth": PLACEMENT_GROWTH,
        "cell_area_um2": round(cells_um2, 1),
        "macro_area_um2": round(macro_um2, 1),
        "utilization_target": round(cells_um2 / free_um2, 4) if args.planned_target else UTILIZATION,
        "utilization_planned": round(cells_um2 / free_um2, 4),
        "local_density_limit": LOCAL_DENSITY_LIMIT,
        "aspect": ASPECT,
        "outline": size,
        "rule_core": list(rule),
        "die": die,
        "core": core,
        "regions": geo["regions"],
        "macros": geo["macros"],
        "units": geo["units"],
        "straps": geo["straps"],
        "pins": [{"pattern": p, "edge": e, "region": r, "ports": n} for p, e, r, n in pins],
        "scan": {"chains": SCAN_CHAINS, "flops": SCAN_FLOPS, "reset_sync": RESET_SYNC},
        "spares": {"pattern": SPARE_GROUP, "reach_um": SPARE_REACH, "share": SPARE_SHARE, "groups": points,
                   "netlist_groups": len(groups), "groups_for_reach": needed, "groups_for_share": for_area},
    }
    (out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")

    print(f"cells {cells_um2:.0f} um2 placed (netlist {netlist_um2:.0f} + scan {scan_um2:.0f}, "
          f"times {PLACEMENT_GROWTH}), "
          f"macros {macro_um2:.0f} um2")
    print(f"core {size['width']} x {size['height']} um (frozen; the rule would give {rule[0]} x {rule[1]}), "
          f"west {size['west']}, gap {size['gap']}, east {size['east']}, band {size['band']}, "
          f"planned utilization {record['utilization_planned']:.3f}")
    print(f"spare groups: {len(groups)} in the netlist, {needed} for the reach, {for_area} for "
          f"{SPARE_SHARE:.0%} of cell area")


def natural(text):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    main()
