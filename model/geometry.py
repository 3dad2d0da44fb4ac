import argparse
import math
import random
import sys
from fractions import Fraction

import cov_model as cm


def fixed(value, bits):
    """Round half up to a multiple of 2**-bits and return the integer."""
    scaled = Fraction(value) * (1 << bits)
    return math.floor(scaled + Fraction(1, 2))


def grid(value, denominator=1024):
    return Fraction(round(value * denominator), denominator)


def point(x, y):
    return (grid(x), grid(y))


# shapes

def regular_polygon(cx, cy, radius, sides, phase=0.0, step=1):
    vertices = []
    for i in range(sides):
        angle = phase + 2 * math.pi * ((i * step) % sides) / sides
        vertices.append(point(cx + radius * math.cos(angle), cy + radius * math.sin(angle)))
    return vertices


def star(cx, cy, radius, phase=-math.pi / 2):
    return regular_polygon(cx, cy, radius, 5, phase, step=2)


def rectangle(x0, y0, x1, y1, reverse=False):
    vertices = [point(x0, y0), point(x1, y0), point(x1, y1), point(x0, y1)]
    return vertices[::-1] if reverse else vertices


def tilted_bar(x0, x1, y0, width, slope):
    """Parallelogram from x0 to x1 whose long sides run slope pixels per row, width rows apart."""
    y1 = y0 + Fraction(x1 - x0) / Fraction(slope)
    return [point(x0, y0), point(x1, y1), point(x1, y1 + width), point(x0, y0 + width)]


def contour_edges(contours):
    edges = []
    for contour in contours:
        for i, start in enumerate(contour):
            end = contour[(i + 1) % len(contour)]
            if start[1] != end[1]:
                edges.append((start, end))
    return edges


FLAT_SLOPE = 256


def flat(slope):
    """True when the dxdy field cannot hold the slope."""
    return abs(slope) >= FLAT_SLOPE or fixed(slope, 16) >= 1 << (cm.DXDY_BITS - 1)


def edge_records(contours):
    """Edge records of closed contours, in tile-local pixels."""
    records = []
    for start, end in contour_edges(contours):
        dir = 0 if end[1] > start[1] else 1
        (xt, yt), (xb, yb) = (start, end) if dir == 0 else (end, start)
        slope = (xb - xt) / (yb - yt)
        first = math.ceil(16 * yt - Fraction(1, 2))
        last = math.ceil(16 * yb - Fraction(1, 2)) - 1
        first = max(first, 0)
        last = min(last, 255)
        if first > last:
            continue

        # one record per subscanline, dxdy = 0 and the crossing rounded down, for slopes the field cannot hold
        if flat(slope):
            for j in range(first, last + 1):
                x = xt + (Fraction(2 * j + 1, 32) - yt) * slope
                records.append(cm.edge_record(dir, j, j, math.floor(256 * x), 0))
            continue

        x = xt + (Fraction(2 * first + 1, 32) - yt) * slope
        records.append(cm.edge_record(dir, first, last, fixed(x, 8), fixed(slope, 16)))
    return records


# sample coverage with exact crossings

def covered(winding, fill_rule):
    return (winding & 1) if fill_rule == cm.EVEN_ODD else winding != 0


def exact_sample_coverage(records, fill_rule, tile_rows=cm.TILE_ROWS):
    """Same samples as the block at the exact crossings, without table or saturation."""
    winding = [[[0] * cm.TILE_COLUMNS for _ in range(16)] for _ in range(tile_rows)]
    for record in records:
        edge = cm.decode_edge(record)
        step = -1 if edge.dir else 1
        for j in range(edge.y_first, min(edge.y_last, 16 * tile_rows - 1) + 1):
            row, s = j >> 4, j & 15
            x = cm.crossing(edge, j)
            for p in range(cm.TILE_COLUMNS):
                if x <= (32 * p + 2 * cm.ROOK[s] + 1) << 15:
                    winding[row][s][p] += step
    result = []
    for row in range(tile_rows):
        values = []
        for p in range(cm.TILE_COLUMNS):
            values.append(sum(1 for s in range(16) if covered(winding[row][s][p], fill_rule)))
        result.append(values)
    return result


# area coverage

def x_at(edge, y):
    (x0, y0), (x1, y1) = edge
    return x0 + (y - y0) * (x1 - x0) / (y1 - y0)


def intersection_y(a, b):
    (ax0, ay0), (ax1, ay1) = a
    (bx0, by0), (bx1, by1) = b
    # x = ax0 + (y - ay0) * ka, same for b
    ka = (ax1 - ax0) / (ay1 - ay0)
    kb = (bx1 - bx0) / (by1 - by0)
    if ka == kb:
        return None
    y = (bx0 - ax0 + ka * ay0 - kb * by0) / (ka - kb)
    low = max(min(ay0, ay1), min(by0, by1))
    high = min(max(ay0, ay1), max(by0, by1))
    return y if low < y < high else None


def clip(polygon, keep_left, bound):
    output = []
    for i, current in enumerate(polygon):
        previous = polygon[i - 1]
        inside_current = current[0] <= bound if keep_left else current[0] >= bound
        inside_previous = previous[0] <= bound if keep_left else previous[0] >= bound
        if inside_current != inside_previous:
            t = (bound - previous[0]) / (current[0] - previous[0])
            output.append((bound, previous[1] + t * (current[1] - previous[1])))
        if inside_current:
            output.append(current)
    return output


def area(polygon):
    total = Fraction(0)
    for i, (x1, y1) in enumerate(polygon):
        x0, y0 = polygon[i - 1]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def area_coverage(contours, fill_rule, tile_rows=cm.TILE_ROWS):
    """Covered area of every pixel in sixteenths, exact."""
    edges = contour_edges(contours)
    events = {Fraction(r) for r in range(tile_rows + 1)}
    for (x0, y0), (x1, y1) in edges:
        events.update((y0, y1))
    for i in range(len(edges)):
        for j in range(i + 1, len(edges)):
            y = intersection_y(edges[i], edges[j])
            if y is not None:
                events.add(y)
    levels = sorted(y for y in events if 0 <= y <= tile_rows)
    result = [[Fraction(0)] * cm.TILE_COLUMNS for _ in range(tile_rows)]

    for top, bottom in zip(levels, levels[1:]):
        middle = (top + bottom) / 2
        row = math.floor(top)
        active = [e for e in edges if min(e[0][1], e[1][1]) <= top and max(e[0][1], e[1][1]) >= bottom]
        active.sort(key=lambda e: x_at(e, middle))
        winding = 0
        for left, right in zip(active, active[1:]):
            winding += 1 if left[1][1] > left[0][1] else -1
            if not covered(winding, fill_rule):
                continue
            trapezoid = [(x_at(left, top), top), (x_at(right, top), top),
                         (x_at(right, bottom), bottom), (x_at(left, bottom), bottom)]
            low = max(0, math.floor(min(v[0] for v in trapezoid)))
            high = min(cm.TILE_COLUMNS - 1, math.floor(max(v[0] for v in trapezoid)))
            for p in range(low, high + 1):
                piece = clip(clip(trapezoid, False, Fraction(p)), True, Fraction(p + 1))
                if len(piece) >= 3:
                    result[row][p] += 16 * area(piece)
    return result


# comparison

def table_coverage(records, fill_rule, tile_rows=cm.TILE_ROWS):
    model = cm.CovModel(tile_rows)
    model.table = cm.standard_table()
    model.fill_rule = fill_rule
    for record in records:
        model.process(record)
    return model.coverage()


def compare(contours, fill_rule, tile_rows=cm.TILE_ROWS):
    records = edge_records(contours)
    table = table_coverage(records, fill_rule, tile_rows)
    exact = exact_sample_coverage(records, fill_rule, tile_rows)
    true_area = area_coverage(contours, fill_rule, tile_rows)
    stats = {"boundary": 0, "table_exact": [], "table_area": [], "exact_area": []}
    for row in range(tile_rows):
        for p in range(cm.TILE_COLUMNS):
            a = true_area[row][p]
            boundary = 0 < a < 16
            stats["boundary"] += boundary
            for key, error in (("table_exact", abs(table[row][p] - exact[row][p])),
                               ("table_area", abs(table[row][p] - a)),
                               ("exact_area", abs(exact[row][p] - a))):
                stats[key].append((error, boundary))
    return stats


def summarize(stats):
    out = {"boundary": stats["boundary"]}
    for key in ("table_exact", "table_area", "exact_area"):
        errors = stats[key]
        out[key + "_max"] = max(e for e, _ in errors)
        on_boundary = [e for e, b in errors if b]
        out[key + "_mean"] = sum(on_boundary) / len(on_boundary) if on_boundary else Fraction(0)
    return out


def merge(all_stats):
    merged = {"boundary": 0, "table_exact": [], "table_area": [], "exact_area": []}
    for stats in all_stats:
        merged["boundary"] += stats["boundary"]
        for key in ("table_exact", "table_area", "exact_area"):
            merged[key] += stats[key]
    return merged


def random_half_planes(count, seed):
    rng = random.Random(seed)
    shapes = []
    for _ in range(count):
        angle = rng.uniform(0, math.pi)
        cx, cy = rng.uniform(4, 28), rng.uniform(2, 14)
        dx, dy = math.cos(angle), math.sin(angle)
        if abs(dy) < 0.01:
            continue
        # a quadrilateral far larger than the tile, one side on the line
        far = 200.0
        a = (cx - far * dx, cy - far * dy)
        b = (cx + far * dx, cy + far * dy)
        nx, ny = dy, -dx
        c = (b[0] + far * nx, b[1] + far * ny)
        d = (a[0] + far * nx, a[1] + far * ny)
        shapes.append([[point(*a), point(*b), point(*c), point(*d)]])
    return shapes


# long thin bars flatter than the dxdy field holds, in two tiles of 12 rows
FLAT_BARS = [
    ("flat bars, nonzero", [tilted_bar(-200, 280, 2.3, 0.45, -480),
                            tilted_bar(-100, 130, 3.4, 0.3, 256),
                            tilted_bar(-60, 90, 6.0, 0.5, -300)[::-1],
                            tilted_bar(3.25, 27.75, 8.6, 0.6, 600),
                            tilted_bar(-500, 530, 10.1, 0.35, 1000)[::-1]], cm.NONZERO),
    ("flat bars, even-odd", [tilted_bar(-300, 340, 2.0, 0.5, 500),
                             tilted_bar(-300, 340, 3.28, 0.5, -500),
                             tilted_bar(-1000, 1000, 6.2, 0.3, -4096),
                             tilted_bar(1.5, 30.5, 8.3, 0.7, 480)[::-1],
                             tilted_bar(0.25, 31.75, 10.5, 0.5, -256)], cm.EVEN_ODD),
]

SHAPES = [
    ("star, nonzero", [star(16.3, 7.9, 7.6)], cm.NONZERO),
    ("star, even-odd", [star(16.3, 7.9, 7.6)], cm.EVEN_ODD),
    ("24-sided polygon, r = 7", [regular_polygon(15.37, 8.11, 7.0, 24, 0.1)], cm.NONZERO),
    ("thin slanted triangle", [[point(1.3, 2.2), point(30.6, 11.7), point(29.8, 12.9)]], cm.NONZERO),
    ("vertical edge, x = 10.3", [rectangle(10.3, -1, 40, 17)], cm.NONZERO),
    ("horizontal edge, y = 5.3", [rectangle(-3, 5.3, 40, 17)], cm.NONZERO),
]


def fmt(value):
    return "%.2f" % float(value)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Table-driven coverage against exact geometry.")
    parser.add_argument("--tile-rows", type=int, default=cm.TILE_ROWS)
    parser.add_argument("--lines", type=int, default=64, help="random straight edges")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args(argv)

    rows = []
    for name, contours, rule in SHAPES:
        rows.append((name, summarize(compare(contours, rule, args.tile_rows))))
    lines = random_half_planes(args.lines, args.seed)
    merged = merge(compare(c, cm.NONZERO, args.tile_rows) for c in lines)
    rows.append(("%d random straight edges" % len(lines), summarize(merged)))

    header = ("Shape", "Boundary pixels", "Table vs exact, max", "mean",
              "Table vs area, max", "mean", "Exact vs area, max", "mean")
    print("\t".join(header))
    for name, s in rows:
        print("\t".join([name, str(s["boundary"]),
                         fmt(s["table_exact_max"]), fmt(s["table_exact_mean"]),
                         fmt(s["table_area_max"]), fmt(s["table_area_mean"]),
                         fmt(s["exact_area_max"]), fmt(s["exact_area_mean"])]))

    histogram = {}
    for error, _ in merged["table_exact"]:
        histogram[error] = histogram.get(error, 0) + 1
    print("random straight edges, pixels per table vs exact error: "
          + ", ".join("%d: %d" % (e, n) for e, n in sorted(histogram.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
