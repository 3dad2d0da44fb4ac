import filecmp
import math
import os
import random
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

import cov_model as cm
import gen_cases
import geometry as geo

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
B0_CASES = os.path.join(CASES, "b0")


def representative_crossing(edge, j):
    """x'_j of the row's representative line, in rationals."""
    row, s = divmod(j, 16)
    x8 = Fraction(edge.x, 256) + (16 * row + 8 - edge.y_first) * Fraction(edge.dxdy, 65536) / 16
    slope = math.floor(Fraction(edge.dxdy, 65536) + Fraction(1, 2))
    return Fraction(math.floor(16 * x8), 16) + Fraction(1, 32) + (s - 8) * Fraction(slope, 16), x8, slope


def reference_coverage(records, table, fill_rule, tile_rows):
    """Coverage straight from the sample definition, in rationals, without saturation."""
    winding = [[[0] * 32 for _ in range(16)] for _ in range(tile_rows)]
    for record in records:
        edge = cm.decode_edge(record)
        for j in range(edge.y_first, edge.y_last + 1):
            if j >= 16 * tile_rows:
                break
            row, s = divmod(j, 16)
            xs, x8, slope = representative_crossing(edge, j)
            column = math.floor(xs)
            # without a table, sample the representative line directly
            if table is None:
                target = column if xs - column <= Fraction(2 * cm.ROOK[s] + 1, 32) else column + 1
            else:
                entry = table[((slope % 16) << 4) | math.floor((x8 - math.floor(x8)) * 16)]
                target = column if entry >> s & 1 else column + 1
            if column < 0:
                target = 0
            for p in range(max(target, 0), 32):
                winding[row][s][p] += -1 if edge.dir else 1
    return [[sum(1 for s in range(16)
                 if ((winding[r][s][p] & 1) if fill_rule else winding[r][s][p] != 0))
             for p in range(32)] for r in range(tile_rows)]


def random_edge(rng):
    y_first = rng.randint(0, 255)
    y_last = rng.choice([y_first + rng.randint(0, 60), rng.randint(0, 255), 255])
    x = rng.randint(-12 * 256, 44 * 256)
    dxdy = rng.choice([0, rng.randint(-1 << 16, 1 << 16), rng.randint(-12 << 16, 12 << 16),
                       rng.randint(-(1 << 24), (1 << 24) - 1)])
    return cm.edge_record(rng.randint(0, 1), y_first, min(y_last, 255), x, dxdy)


def mismatches(trials, seed, direct=False):
    rng = random.Random(seed)
    count = 0
    for trial in range(trials):
        tile_rows = rng.choice([16, 16, 12, 13])
        standard = direct or trial % 2
        table = cm.standard_table() if standard else [rng.randint(0, 0xFFFF) for _ in range(256)]
        rule = rng.randint(0, 1)
        # at most seven edges, so no counter saturates
        records = [random_edge(rng) for _ in range(rng.randint(1, 7))]
        model = cm.CovModel(tile_rows)
        model.table = list(table)
        model.fill_rule = rule
        for record in records:
            model.process(record)
        if model.coverage() != reference_coverage(records, None if direct else table, rule, tile_rows):
            count += 1
    return count


def exact_column_walk(edge, tile_rows=cm.TILE_ROWS):
    rows = {}
    for j in range(edge.y_first, min(edge.y_last, 16 * tile_rows - 1) + 1):
        row, s = j >> 4, j & 15
        columns, left = rows.get(row, ({}, 0))
        column = cm.crossing(edge, j) >> 20
        if column < 0:
            left |= 1 << s
        elif column < 32:
            columns[column] = columns.get(column, 0) | (1 << s)
        rows[row] = (columns, left)
    return [(row, cm.row_index(edge, row), columns, left) for row, (columns, left) in sorted(rows.items())]


def crossing_bound(s):
    """Distance from the exact crossing within which the interface description places the representative one."""
    return Fraction(1 + abs(s - 8), 32)


def true_coverage_bounds(contours, fill_rule, tile_rows):
    """Per pixel, samples covered by the true geometry beyond reach of the bound, and samples within it."""
    edges = geo.contour_edges(contours)
    certain = [[0] * 32 for _ in range(tile_rows)]
    unsure = [[0] * 32 for _ in range(tile_rows)]
    for j in range(16 * tile_rows):
        row, s = divmod(j, 16)
        y = Fraction(2 * j + 1, 32)
        crossings = []
        for start, end in edges:
            if min(start[1], end[1]) <= y < max(start[1], end[1]):
                crossings.append((geo.x_at((start, end), y), 1 if end[1] > start[1] else -1))
        for p in range(32):
            sample = p + Fraction(2 * cm.ROOK[s] + 1, 32)
            if any(abs(x - sample) <= crossing_bound(s) for x, _ in crossings):
                unsure[row][p] += 1
            elif geo.covered(sum(step for x, step in crossings if x <= sample), fill_rule):
                certain[row][p] += 1
    return certain, unsure


def bound_misses(contours, records, fill_rule, tile_rows):
    coverage = geo.table_coverage(records, fill_rule, tile_rows)
    certain, unsure = true_coverage_bounds(contours, fill_rule, tile_rows)
    return [(r, p, coverage[r][p]) for r in range(tile_rows) for p in range(32)
            if not certain[r][p] <= coverage[r][p] <= certain[r][p] + unsure[r][p]]


def clipped_records(contours):
    """Every edge as one record, its slope clipped to the dxdy field."""
    records = []
    for start, end in geo.contour_edges(contours):
        dir = 0 if end[1] > start[1] else 1
        (xt, yt), (xb, yb) = (start, end) if dir == 0 else (end, start)
        slope = (xb - xt) / (yb - yt)
        first = max(math.ceil(16 * yt - Fraction(1, 2)), 0)
        last = min(math.ceil(16 * yb - Fraction(1, 2)) - 1, 255)
        if first > last:
            continue
        x = xt + (Fraction(2 * first + 1, 32) - yt) * slope
        dxdy = max(-(1 << 24), min((1 << 24) - 1, geo.fixed(slope, 16)))
        records.append(cm.edge_record(dir, first, last, geo.fixed(x, 8), dxdy))
    return records


def loaded_model(tile_rows=16):
    model = cm.CovModel(tile_rows)
    for address, entry in enumerate(cm.standard_table()):
        model.process(cm.mask_write_record(address, entry))
    return model


def pixel_edge(dir, row, pixel, low=0, high=15):
    return cm.edge_record(dir, 16 * row + low, 16 * row + high, pixel << 8, 0)


def coverage_of(beats, tile_rows=16):
    return [[(beats[r * 16 + p // 2].data >> (8 * (p % 2))) & 0xFF for p in range(32)]
            for r in range(tile_rows)]


class Table(unittest.TestCase):
    def test_rook_pattern(self):
        self.assertEqual(sorted(cm.ROOK), list(range(16)))
        blocks = {(s // 4, cm.ROOK[s] // 4) for s in range(16)}
        self.assertEqual(len(blocks), 16)

    def test_standard_table(self):
        table = cm.standard_table()
        self.assertEqual(table[0x00], 0xFFFF)
        for index, entry in enumerate(table):
            center = Fraction(2 * (index & 15) + 1, 32)
            for s in range(16):
                position = center + (s - 8) * Fraction(index >> 4, 16)
                position -= math.floor(position)
                self.assertEqual(entry >> s & 1, int(position <= Fraction(2 * cm.ROOK[s] + 1, 32)), hex(index))

    def test_standard_table_samples_the_representative_line(self):
        self.assertEqual(mismatches(60, seed=17, direct=True), 0)


class Records(unittest.TestCase):
    def test_edge_fields(self):
        record = cm.edge_record(1, 17, 200, -5, -(1 << 24))
        self.assertEqual(cm.decode_edge(record), cm.Edge(1, 17, 200, -5, -(1 << 24)))
        self.assertEqual(record >> 62, 0)
        with self.assertRaises(ValueError):
            cm.edge_record(0, 0, 1, 1 << 19, 0)

    def test_row_index(self):
        edge = cm.Edge(0, 0, 15, (3 << 8) | 0x50, 0x18000)
        # x_8 = 4.0625, and 1.5 pixels per row rounds up to 2
        self.assertEqual(cm.row_index(edge, 0), 0x21)
        self.assertEqual(cm.row_index(edge._replace(dxdy=-0x18000), 0), 0xF9)

    def test_representative_columns(self):
        # x_8 = 5.65, X = 5.65625 and R = 1
        edge = cm.Edge(0, 0, 15, 5 << 8, geo.fixed(Fraction(13, 10), 16))
        self.assertEqual(cm.crossing(edge, 13) >> 20, 6)
        self.assertEqual(cm.walk(edge), [(0, 0x1A, {5: 0x3FFF, 6: 0xC000}, 0)])
        left = edge._replace(x=-(1 << 8) + 0x60)
        self.assertEqual(cm.walk(left)[0][2:], ({0: 0xFF00}, 0x00FF))


class Reference(unittest.TestCase):
    def test_model_matches_reference(self):
        self.assertEqual(mismatches(150, seed=11), 0)

    def test_reference_catches_a_broken_model(self):
        def broken(columns, entry):
            masks = {}
            for p in range(32):
                mask = (columns.get(p, 0) & entry) | (columns.get(p + 1, 0) & ~entry & 0xFFFF)
                if mask:
                    masks[p] = mask
            return masks
        with mock.patch.object(cm, "update_masks", broken):
            self.assertGreater(mismatches(40, seed=3), 0)

    def test_reference_catches_exact_columns(self):
        with mock.patch.object(cm, "walk", exact_column_walk):
            self.assertGreater(mismatches(40, seed=3), 0)
            self.assertGreater(mismatches(40, seed=3, direct=True), 0)

    def test_reference_catches_a_truncated_slope(self):
        def truncated(edge, row):
            return 2 * (cm.crossing(edge, 16 * row + 8) >> 16) + 1, edge.dxdy >> 16
        with mock.patch.object(cm, "representative", truncated):
            self.assertGreater(mismatches(40, seed=3), 0)


class Counters(unittest.TestCase):
    def test_counter_saturation(self):
        model = loaded_model()
        for record in [pixel_edge(0, 3, 5)] * 10 + [pixel_edge(1, 3, 5)] * 7:
            model.process(record)
        self.assertEqual(model.counter[3][5], [0] * 16)
        for record in [pixel_edge(1, 4, 6)] * 10:
            model.process(record)
        self.assertEqual(model.counter[4][6], [-8] * 16)

    def test_left_cover_saturation(self):
        model = loaded_model()
        for _ in range(40):
            model.process(cm.edge_record(0, 16, 31, -256, 0))
            model.process(cm.edge_record(1, 32, 47, -256, 0))
        self.assertEqual(model.left_cover[1], [31] * 16)
        self.assertEqual(model.left_cover[2], [-32] * 16)

    def test_row_sum_minus_256_is_covered(self):
        model = loaded_model()
        j = 16 * 4 + 6
        for _ in range(32):
            model.process(cm.edge_record(1, j, j, -256, 0))
        for p in range(28):
            for _ in range(8):
                model.process(cm.edge_record(1, j, j, p << 8, 0))
        coverage = coverage_of(model.process(cm.close_record()))
        self.assertEqual(coverage[4], [1] * 32)

    def test_rectangle_covers_last_row(self):
        model = loaded_model()
        model.process(cm.edge_record(0, 0, 255, -512, 0))
        model.process(cm.edge_record(1, 0, 255, 40 << 8, 0))
        self.assertEqual(coverage_of(model.process(cm.close_record())), [[16] * 32] * 16)


class Stream(unittest.TestCase):
    def test_mask_write_between_edges(self):
        model = loaded_model()
        x = (10 << 8) | 0x58
        model.process(cm.edge_record(0, 0, 15, x, 0))
        model.process(cm.mask_write_record(0x05, 0xFFFF))
        model.process(cm.edge_record(1, 0, 15, x, 0))
        coverage = coverage_of(model.process(cm.close_record()))
        self.assertEqual(coverage[0][10], sum(1 for r in cm.ROOK if r < 5))
        self.assertEqual(sum(coverage[0]), coverage[0][10])

    def test_unwritten_entry_is_an_error(self):
        model = cm.CovModel()
        with self.assertRaises(cm.ModelError):
            model.process(pixel_edge(0, 0, 3))

    def test_status_word(self):
        model = cm.CovModel()
        self.assertEqual(model.process(cm.status_record())[0].data, cm.STATUS_IDLE)
        model.process(cm.config_record(9, 0))
        model.process(cm.edge_record(0, 10, 5, 0, 0))
        beat = model.process(cm.status_record())[0]
        self.assertEqual((beat.data, beat.last, beat.user), (cm.STATUS_UNKNOWN, 1, 1))
        self.assertEqual(model.process(cm.status_record())[0].data, 0)
        model.process(cm.KIND_UNKNOWN << 62)
        model.process(cm.close_record())
        self.assertEqual(model.process(cm.status_record())[0].data, cm.STATUS_UNKNOWN | cm.STATUS_IDLE)

    def test_close_captures_rule_and_origin(self):
        model = loaded_model()
        model.process(cm.fill_rule_record(cm.EVEN_ODD))
        model.process(cm.edge_record(0, 0, 15, -256, 0))
        model.process(cm.edge_record(0, 0, 15, -256, 0))
        model.process(cm.origin_record(0x12, 0x34))
        beats = model.process(cm.close_record())
        self.assertEqual(len(beats), 256)
        self.assertEqual([b.last for b in beats], [0] * 255 + [1])
        self.assertTrue(all(b.data >> 16 == 0x3412 and b.data & 0xFFFF == 0 for b in beats))

    def test_reset_keeps_table(self):
        model = loaded_model()
        model.process(cm.fill_rule_record(cm.EVEN_ODD))
        model.reset()
        self.assertEqual(model.fill_rule, cm.NONZERO)
        self.assertEqual(model.table, cm.standard_table())

    def test_short_tile(self):
        model = loaded_model(tile_rows=12)
        model.process(cm.edge_record(0, 180, 255, -256, 0))
        coverage = coverage_of(model.process(cm.close_record()), 12)
        self.assertEqual(len(coverage), 12)
        self.assertEqual(coverage[11], [12] * 32)

    def test_violation_must_be_harmless(self):
        case = gen_cases.Case("probe", 16, "")
        case.load_table()
        case.send(cm.fill_rule_record(cm.NONZERO), violation=True)
        with self.assertRaises(cm.ModelError):
            case.send(cm.fill_rule_record(cm.EVEN_ODD), violation=True)


class Geometry(unittest.TestCase):
    def test_square_area(self):
        square = [geo.rectangle(2.5, 3.25, 4.0, 4.0)]
        coverage = geo.area_coverage(square, cm.NONZERO)
        self.assertEqual(coverage[3][2], 6)
        self.assertEqual(coverage[3][3], 12)
        self.assertEqual(sum(map(sum, coverage)), 16 * Fraction(9, 8))

    def test_star_even_odd_hole(self):
        star = [geo.star(16, 8, 7)]
        nonzero = geo.area_coverage(star, cm.NONZERO)
        even_odd = geo.area_coverage(star, cm.EVEN_ODD)
        self.assertEqual(nonzero[8][16], 16)
        self.assertEqual(even_odd[8][16], 0)


class FlatEdges(unittest.TestCase):
    def test_dxdy_field_is_enforced(self):
        cm.edge_record(0, 0, 1, 0, (1 << 24) - 1)
        cm.edge_record(0, 0, 1, 0, -(1 << 24))
        for dxdy in (1 << 24, -(1 << 24) - 1, geo.fixed(480, 16)):
            with self.assertRaises(ValueError):
                cm.edge_record(0, 0, 1, 0, dxdy)

    def test_flat_edges_are_split(self):
        # slopes at and just inside the field's ends
        for slope, split in ((Fraction(511, 2), False), (Fraction((1 << 24) - 1, 1 << 16), False),
                             (Fraction((1 << 25) - 1, 1 << 17), True), (Fraction(256), True),
                             (Fraction(-256), True), (Fraction(-480), True)):
            triangle = [(Fraction(0), Fraction(0)), (slope, Fraction(1)), (Fraction(0), Fraction(1))]
            edges = [cm.decode_edge(r) for r in geo.edge_records([triangle])]
            sloped = [e for e in edges if e.dir == 0]
            self.assertEqual(len(sloped), 16 if split else 1, slope)
            if split:
                self.assertTrue(all(e.y_first == e.y_last and e.dxdy == 0 for e in sloped))
            else:
                self.assertEqual(sloped[0].dxdy, geo.fixed(slope, 16))

    def test_split_crossings_round_down(self):
        start, end = geo.point(-200, 6.3), geo.point(280, 5.3)
        records = geo.edge_records([[start, end, geo.point(280, 5.75), geo.point(-200, 6.75)]])
        upward = [e for e in map(cm.decode_edge, records) if e.dir == 1 and e.y_first == e.y_last]
        self.assertEqual(len(upward), 16)
        for edge in upward:
            x = geo.x_at((start, end), Fraction(2 * edge.y_first + 1, 32))
            self.assertEqual((edge.y_last, edge.dxdy, edge.x), (edge.y_first, 0, math.floor(256 * x)))

    def test_flat_bars_follow_true_geometry(self):
        for tile_rows in (12, 16):
            for name, contours, rule in geo.FLAT_BARS:
                for reverse in (False, True):
                    shape = [c[::-1] for c in contours] if reverse else contours
                    with self.subTest(tile_rows=tile_rows, shape=name, reverse=reverse):
                        records = geo.edge_records(shape)
                        self.assertEqual(bound_misses(shape, records, rule, tile_rows), [])

    def test_clipped_slope_breaks_the_bound(self):
        for name, contours, rule in geo.FLAT_BARS:
            with self.subTest(shape=name):
                self.assertGreater(len(bound_misses(contours, clipped_records(contours), rule, 12)), 20)

    def test_bound_holds_for_ordinary_shapes(self):
        for name, contours, rule in geo.SHAPES[:4]:
            with self.subTest(shape=name):
                self.assertEqual(bound_misses(contours, geo.edge_records(contours), rule, 16), [])

def b0_stream(records, stepping="b0"):
    """Settled status beats of a stream on a model with entry 0 all ones."""
    model = cm.CovModel(16, stepping)
    model.process(cm.mask_write_record(0, 0xFFFF))
    beats = []
    for record in records:
        beats += model.process(record)
    return [beat for beat in model.settle(beats) if beat.user]


def seen_status(words):
    return [cm.Beat(word, 1, 1, 0xFFFFFFFF) for word in words]


def bench_accepts(seen, expected):
    """The testbench's comparison of an east stream."""
    return len(seen) == len(expected) and all(
        (a.data ^ b.data) & b.compare == 0 and (a.last, a.user) == (b.last, b.user) for a, b in zip(seen, expected))


def saturation_spans(records):
    """Per saturating edge, its candidate reads: first and last read number, last None when open."""
    counters = {}
    spans = []
    reads = 0
    after_close = 0
    waiting = []
    for record in records:
        kind = record >> 62
        if kind == cm.KIND_EDGE:
            edge = cm.decode_edge(record)
            step = -1 if edge.dir else 1
            hit = False
            for j in range(edge.y_first, edge.y_last + 1):
                key = (j, edge.x >> 8)
                hit |= counters.get(key, 0) == (-8 if edge.dir else 7)
                counters[key] = max(-8, min(7, counters.get(key, 0) + step))
            if hit:
                waiting.append([after_close, False])
        elif kind == cm.KIND_CLOSE:
            counters = {}
            after_close = reads
            for event in waiting:
                event[1] = True
        else:
            for event in [e for e in waiting if e[1]]:
                spans.append((event[0], reads))
                waiting.remove(event)
            reads += 1
    return spans + [(first, None) for first, _ in waiting], reads


def random_report(rng, spans, reads):
    """Bit 8 of every read when each saturation goes to one of its candidates, or to no read when open."""
    words = [0] * reads
    for first, last in spans:
        choices = list(range(first, reads if last is None else last + 1))
        if last is None:
            choices.append(None)
        read = rng.choice(choices)
        if read is not None:
            words[read] = cm.STATUS_SATURATION
    return words


def saturating_stream(rng, length):
    records = []
    for _ in range(length):
        pick = rng.random()
        if pick < 0.55:
            records += [pixel_edge(rng.randint(0, 1), 0, 3 + rng.randint(0, 1))] * rng.randint(1, 9)
        elif pick < 0.7:
            records.append(cm.close_record())
        elif pick < 0.85:
            records.append(cm.status_record())
        else:
            records += [cm.close_record(), cm.status_record(), cm.close_record()]
    return records


def legal_report_check(trials, seed):
    """Legal placements of each saturation that the expected streams reject, and how the reads were expected."""
    rng = random.Random(seed)
    kinds = {0: 0, 1: 0, None: 0}
    rejected = 0
    for _ in range(trials):
        records = saturating_stream(rng, rng.randint(3, 14))
        expected = b0_stream(records)
        spans, reads = saturation_spans(records)
        for beat in expected:
            kinds[beat.data >> 8 & 1 if beat.compare >> 8 & 1 else None] += 1
        for _ in range(20):
            words = random_report(rng, spans, reads)
            seen = [cm.Beat(w | (b.data & 0xFF), 1, 1, 0xFFFFFFFF) for w, b in zip(words, expected)]
            rejected += not bench_accepts(seen, expected)
    return rejected, kinds


class SaturationFlag(unittest.TestCase):
    def test_up_and_down_in_separate_tiles(self):
        up, down = pixel_edge(0, 2, 5), pixel_edge(1, 4, 9)
        records = ([up] * 8 + [cm.close_record(), cm.status_record(), cm.close_record()]
                   + [down] * 9 + [cm.close_record(), cm.status_record(), cm.status_record()])
        beats = b0_stream(records)
        self.assertEqual([b.data for b in beats], [0x104, 0x104, 0x004])
        self.assertTrue(all(b.compare == 0xFFFFFFFF for b in beats))

    def test_limits_reached_without_saturating(self):
        records = [pixel_edge(0, 2, 5)] * 7 + [pixel_edge(1, 4, 9)] * 8 + [cm.close_record(), cm.status_record()]
        self.assertEqual([(b.data, b.compare) for b in b0_stream(records)], [(0x004, 0xFFFFFFFF)])

    def test_left_cover_does_not_set_the_flag(self):
        records = ([cm.edge_record(0, 32, 47, -256, 0)] * 40 + [cm.edge_record(1, 48, 63, -256, 0)] * 40
                   + [cm.close_record(), cm.status_record()])
        self.assertEqual([(b.data, b.compare) for b in b0_stream(records)], [(0x004, 0xFFFFFFFF)])

    def test_open_where_the_next_tile_may_come_first(self):
        # the first read follows its close, but the next tile's saturation may be reported by either read
        up = pixel_edge(0, 2, 5)
        records = [up] * 8 + [cm.close_record(), cm.status_record()] + [up] * 8 + [cm.close_record(), cm.status_record()]
        beats = b0_stream(records)
        self.assertEqual([b.compare for b in beats], [0xFFFFFEFF] * 2)
        self.assertEqual([b.data for b in beats], [0x004] * 2)

    def test_read_between_close_and_edge_is_a_candidate(self):
        records = [cm.close_record(), cm.status_record()] + [pixel_edge(1, 0, 0)] * 9
        records += [cm.status_record(), cm.close_record(), cm.status_record(), cm.status_record()]
        self.assertEqual([b.compare >> 8 & 1 for b in b0_stream(records)], [0, 0, 0, 1])

    def test_saturation_without_close_leaves_later_reads_open(self):
        beats = b0_stream([cm.status_record()] + [pixel_edge(0, 1, 1)] * 8 + [cm.status_record()])
        self.assertEqual([b.compare >> 8 & 1 for b in beats], [0, 0])

    def test_reset_leaves_unbounded_reads_open(self):
        model = cm.CovModel(16, "b0")
        model.process(cm.mask_write_record(0, 0xFFFF))
        beats = model.process(cm.status_record())
        for record in [pixel_edge(0, 1, 1)] * 8:
            model.process(record)
        model.reset()
        beats += model.process(cm.close_record())
        beats += model.process(cm.status_record())
        self.assertEqual(model.saturation_bits(), [(0, False), (0, True)])

    def test_a0_keeps_bit_8_low(self):
        records = [pixel_edge(0, 2, 5)] * 8 + [cm.close_record(), cm.status_record()]
        self.assertEqual([(b.data, b.compare) for b in b0_stream(records, "a0")], [(0x004, 0xFFFFFFFF)])

    def test_wrong_report_fails(self):
        up = pixel_edge(0, 2, 5)
        records = [cm.status_record()] + [up] * 8 + [cm.status_record(), cm.close_record(), cm.status_record()]
        records += [cm.close_record(), cm.status_record()]
        expected = b0_stream(records)
        self.assertEqual([b.compare >> 8 & 1 for b in expected], [0, 0, 0, 1])
        for words in ([0x104, 0, 4, 4], [4, 0x100, 4, 4], [4, 0, 0x104, 4]):
            self.assertTrue(bench_accepts(seen_status(words), expected), words)
        for words in ([4, 0, 4, 0x104], [4, 0x100, 4, 0x104], [0x104, 0, 4, 0x104]):
            self.assertFalse(bench_accepts(seen_status(words), expected), words)
        self.assertFalse(bench_accepts(seen_status([4, 0x100, 4, 4]), b0_stream(records, "a0")))

    def test_every_legal_report_is_accepted(self):
        rejected, kinds = legal_report_check(300, seed=23)
        self.assertEqual(rejected, 0)
        self.assertGreater(min(kinds.values()), 40)

    def test_a_rule_too_tight_is_caught(self):
        # every saturation placed on the first read after its close, as if the reads before it could not take it
        def tight(model):
            bits = [(0, True)] * model.reads
            for first, stop, bounded in model.saturation_spans:
                if bounded:
                    bits[stop - 1] = (1, True)
            return bits
        with mock.patch.object(cm.CovModel, "saturation_bits", tight):
            self.assertGreater(legal_report_check(100, seed=23)[0], 0)

    def test_violation_must_not_saturate_silently(self):
        case = gen_cases.Case("probe", 16, "", "b0")
        case.send(cm.mask_write_record(0, 0xFFFF))
        for _ in range(7):
            case.send(pixel_edge(0, 1, 1))
        with self.assertRaises(cm.ModelError):
            case.send(pixel_edge(0, 1, 1), violation=True)


def tiles(case):
    beats = [b for b in case.east if not b.user]
    size = 16 * case.tile_rows
    return [coverage_of(beats[k:k + size], case.tile_rows) for k in range(0, len(beats), size)]


def edges(case):
    return [cm.decode_edge(r) for _, flags, r in case.west if r >> 62 == cm.KIND_EDGE and not flags]


class Cases(unittest.TestCase):
    def test_rtl_tile_rows(self):
        self.assertIn(gen_cases.rtl_tile_rows(), (12, 16))
        with tempfile.NamedTemporaryFile("w", suffix=".sv") as stream:
            stream.write("module cov_raster #(parameter int SPARE_GROUPS = 96) ();\nendmodule\n")
            stream.flush()
            with self.assertRaises(cm.ModelError):
                gen_cases.rtl_tile_rows(stream.name)

    def test_cases_at_both_tile_heights(self):
        for tile_rows in (12, 16):
            with self.subTest(tile_rows=tile_rows):
                bottom = 16 * tile_rows

                workload = gen_cases.case_workload(tile_rows)
                self.assertEqual(len(workload.model.tile_stats), 10)
                self.assertTrue(all(n >= 600 for n in workload.model.tile_stats))
                for edge in edges(workload):
                    for _, _, columns, left in cm.walk(edge, tile_rows):
                        self.assertEqual((left, sum(columns.values())), (0, 0xFFFF))
                        self.assertGreaterEqual(len(columns), 2)

                review = gen_cases.case_review(tile_rows)
                self.assertEqual(tiles(review)[0][-1], [16] * 32)
                sent = [r for _, _, r in review.west]
                for _, contours, _ in geo.FLAT_BARS:
                    records = geo.edge_records(contours)
                    self.assertTrue(all(r in sent for r in records))
                    split = [e for e in map(cm.decode_edge, records) if e.y_first == e.y_last and e.dxdy == 0]
                    self.assertGreater(len(split), 80)

                for make in (gen_cases.case_hazard, gen_cases.case_saturation):
                    self.assertTrue(all(e.y_last < bottom for e in edges(make(tile_rows))), make.__name__)

                band = tiles(gen_cases.case_backpressure(tile_rows))[2]
                self.assertEqual(band[10], [16] * 32)


class Files(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            with mock.patch("builtins.print"):
                gen_cases.main(["--out", directory])
            names = sorted(os.listdir(directory))
            self.assertIn("workload.west.hex", names)
            match, mismatch, errors = filecmp.cmpfiles(directory, CASES, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))

    def test_file_format(self):
        for name in sorted(os.listdir(CASES)):
            if not name.endswith(".hex"):
                continue
            with open(os.path.join(CASES, name)) as stream:
                lines = stream.read().splitlines()
            self.assertTrue(lines[0].startswith("// generated by"), name)
            words = [line for line in lines if not line.startswith("//")]
            digits = 20 if name.endswith(".west.hex") else 18
            self.assertTrue(all(len(w) == digits for w in words), name)
            self.assertEqual(int(words[0], 16), len(words) - 1, name)

    def test_committed_b0_cases_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            with mock.patch("builtins.print"):
                gen_cases.main(["--out", directory, "--stepping", "b0"])
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(n for n in os.listdir(B0_CASES)))
            match, mismatch, errors = filecmp.cmpfiles(directory, B0_CASES, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))

    def test_b0_cases_follow_a0(self):
        def words(directory, name):
            with open(os.path.join(directory, name)) as stream:
                return [line for line in stream.read().splitlines() if not line.startswith("//")]
        for name in sorted(os.listdir(B0_CASES)):
            if not name.endswith(".hex"):
                continue
            with self.subTest(name=name):
                self.assertTrue(all(len(w) == (20 if name.endswith(".west.hex") else 18)
                                    for w in words(B0_CASES, name)))
                if not name.startswith("saturation."):
                    self.assertEqual(words(B0_CASES, name), words(CASES, name))

        # the B0 saturation case only adds status reads and closes, and marks its saturating edges
        def read_or_close(word):
            return int(word, 16) >> 58 & 0x3F in (0x10, 0x23)
        rest = ["%020x" % (int(w, 16) & ~(gen_cases.FLAG_SATURATES << 64))
                for w in words(B0_CASES, "saturation.west.hex")[1:]]
        for word in words(CASES, "saturation.west.hex")[1:]:
            position = rest.index(word)
            self.assertTrue(all(map(read_or_close, rest[:position])))
            del rest[:position + 1]
        self.assertTrue(rest and all(map(read_or_close, rest)))


def marked_edges(case):
    return [flags & gen_cases.FLAG_SATURATES != 0 for _, flags, r in case.west if r >> 62 == cm.KIND_EDGE]


def saturating_edges(case):
    """Per edge record, whether it saturates a counter, for vertical edges at whole-pixel x under entry 0xFFFF."""
    counters = {}
    found = []
    for _, _, record in case.west:
        kind = record >> 62
        if kind == cm.KIND_CLOSE:
            counters = {}
        if kind != cm.KIND_EDGE:
            continue
        edge = cm.decode_edge(record)
        if edge.dxdy or edge.x & 0xFF:
            raise ValueError("not a vertical edge at a whole pixel")
        limit, step = (-8, -1) if edge.dir else (7, 1)
        hit = False
        for j in range(edge.y_first, min(edge.y_last, 16 * case.tile_rows - 1) + 1):
            key = (j, edge.x >> 8)
            hit |= counters.get(key, 0) == limit
            counters[key] = max(-8, min(7, counters.get(key, 0) + step))
        found.append(hit and 0 <= edge.x >> 8 < 32)
    return found


class B0Cases(unittest.TestCase):
    def test_saturating_edges_are_marked(self):
        for tile_rows in (12, 16):
            with self.subTest(tile_rows=tile_rows):
                case = gen_cases.case_saturation(tile_rows, "b0")
                self.assertEqual(marked_edges(case), saturating_edges(case))
                self.assertGreater(sum(marked_edges(case)), 10)
                self.assertFalse(any(marked_edges(gen_cases.case_saturation(tile_rows))))
        for make in gen_cases.CASES:
            if make is not gen_cases.case_saturation:
                self.assertFalse(any(marked_edges(make(12, "b0"))), make.__name__)

    def test_saturation_reads(self):
        for tile_rows in (12, 16):
            with self.subTest(tile_rows=tile_rows):
                case = gen_cases.case_saturation(tile_rows, "b0")
                self.assertEqual(case.model.saturation_bits(), [(1, True), (0, False), (0, False), (1, True), (0, True)])
                a0 = gen_cases.case_saturation(tile_rows)
                b0_tiles = tiles(case)
                self.assertEqual(b0_tiles[1], b0_tiles[4])
                self.assertFalse(any(map(any, b0_tiles[1])))
                self.assertEqual(tiles(a0), b0_tiles[:1] + b0_tiles[2:4] + b0_tiles[5:])


if __name__ == "__main__":
    unittest.main()
