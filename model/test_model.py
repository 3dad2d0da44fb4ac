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

                rectangle = tiles(gen_cases.case_review(tile_rows))[0]
                self.assertEqual(rectangle[-1], [16] * 32)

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


if __name__ == "__main__":
    unittest.main()
