from collections import namedtuple

TILE_ROWS = 16
TILE_COLUMNS = 32

# sample s sits at x offset (ROOK[s] + 0.5) / 16 on subscanline s
ROOK = (0, 10, 5, 12, 8, 4, 13, 2, 9, 6, 15, 1, 7, 11, 3, 14)

KIND_EDGE = 0
KIND_CLOSE = 1
KIND_CONFIG = 2
KIND_UNKNOWN = 3

CONFIG_FILL_RULE = 0
CONFIG_ORIGIN = 1
CONFIG_MASK_WRITE = 2
CONFIG_STATUS = 3

NONZERO = 0
EVEN_ODD = 1

STATUS_OVERFLOW = 1 << 0
STATUS_UNKNOWN = 1 << 1
STATUS_IDLE = 1 << 2
STATUS_SATURATION = 1 << 8

STEPPINGS = ("a0", "b0")

X_BITS = 20
DXDY_BITS = 25

Beat = namedtuple("Beat", "data last user compare")
Edge = namedtuple("Edge", "dir y_first y_last x dxdy")


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def table_entry(slope_index, offset_index, rook=ROOK):
    entry = 0
    for s in range(16):
        # fraction of x'_s and the sample offset, in 1/32 pixel
        if (2 * offset_index + 1 + 2 * (s - 8) * slope_index) % 32 <= 2 * rook[s] + 1:
            entry |= 1 << s
    return entry


def standard_table(rook=ROOK):
    return [table_entry(index >> 4, index & 15, rook) for index in range(256)]


# record encoding

def edge_record(dir, y_first, y_last, x, dxdy):
    if dir not in (0, 1):
        raise ValueError("dir must be 0 or 1")
    if not (0 <= y_first <= 255 and 0 <= y_last <= 255):
        raise ValueError("y_first and y_last are 8-bit subscanlines")
    if not -(1 << (X_BITS - 1)) <= x < 1 << (X_BITS - 1):
        raise ValueError("x out of range: %d" % x)
    if not -(1 << (DXDY_BITS - 1)) <= dxdy < 1 << (DXDY_BITS - 1):
        raise ValueError("dxdy out of range: %d" % dxdy)
    return ((KIND_EDGE << 62) | (dir << 61) | (y_first << 53) | (y_last << 45)
            | ((x & 0xFFFFF) << 25) | (dxdy & 0x1FFFFFF))


def close_record(ignored=0):
    return (KIND_CLOSE << 62) | (ignored & ((1 << 62) - 1))


def config_record(selector, payload):
    return (KIND_CONFIG << 62) | (selector << 58) | payload


def fill_rule_record(rule):
    return config_record(CONFIG_FILL_RULE, rule & 1)


def origin_record(tile_x, tile_y):
    return config_record(CONFIG_ORIGIN, ((tile_y & 0xFF) << 8) | (tile_x & 0xFF))


def mask_write_record(address, entry):
    return config_record(CONFIG_MASK_WRITE, ((address & 0xFF) << 16) | (entry & 0xFFFF))


def status_record(ignored=0):
    return config_record(CONFIG_STATUS, ignored & ((1 << 58) - 1))


def decode_edge(record):
    return Edge(dir=(record >> 61) & 1,
                y_first=(record >> 53) & 0xFF,
                y_last=(record >> 45) & 0xFF,
                x=signed(record >> 25, X_BITS),
                dxdy=signed(record, DXDY_BITS))


# edge walk

def crossing(edge, j):
    """Crossing of subscanline j with 20 fraction bits."""
    return (edge.x << 12) + (j - edge.y_first) * edge.dxdy


def representative(edge, row):
    """X in 1/32 pixel and R in whole pixels per row of the row's representative line."""
    return 2 * (crossing(edge, 16 * row + 8) >> 16) + 1, (edge.dxdy + (1 << 15)) >> 16


def row_index(edge, row):
    slope_index = ((edge.dxdy + (1 << 15)) >> 16) & 15
    offset_index = (crossing(edge, 16 * row + 8) >> 16) & 15
    return (slope_index << 4) | offset_index


def walk(edge, tile_rows=TILE_ROWS):
    """Per row: (row, table index, {column: subscanline mask}, left-cover mask)."""
    rows = {}
    last = min(edge.y_last, 16 * tile_rows - 1)
    for j in range(edge.y_first, last + 1):
        row, s = j >> 4, j & 15
        if row not in rows:
            rows[row] = ({}, 0, representative(edge, row))
        columns, left, (center, slope) = rows[row]
        # x'_s in 1/32 pixel
        column = (center + 2 * (s - 8) * slope) >> 5
        if column < 0:
            left |= 1 << s
        elif column < TILE_COLUMNS:
            columns[column] = columns.get(column, 0) | (1 << s)
        rows[row] = (columns, left, (center, slope))
    return [(row, row_index(edge, row), columns, left)
            for row, (columns, left, _) in sorted(rows.items())]


def update_masks(columns, entry):
    """Pixel update masks m_p of one row, nonzero ones only."""
    inverse = ~entry & 0xFFFF
    masks = {}
    for p in range(TILE_COLUMNS):
        mask = columns.get(p, 0) & entry
        if p > 0:
            mask |= columns.get(p - 1, 0) & inverse
        if mask:
            masks[p] = mask
    return masks


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


class CovModel:
    def __init__(self, tile_rows=TILE_ROWS, stepping="a0"):
        if not 1 <= tile_rows <= 16:
            raise ValueError("TILE_ROWS must lie in 1 to 16")
        if stepping not in STEPPINGS:
            raise ValueError("stepping must be one of %s" % ", ".join(STEPPINGS))
        self.tile_rows = tile_rows
        self.stepping = stepping
        self.table = [None] * 256
        self.reads = 0
        self.saturation_spans = []
        self.saturating_edges = 0
        self.tile_saturated = False
        self.awaiting_read = []
        self.reads_at_close = 0
        self.reset()

    def reset(self):
        """Reset leaves the mask table as it was."""
        self.fill_rule = NONZERO
        self.origin = (0, 0)
        self.overflow = 0
        self.overflow_known = True
        self.unknown = 0
        self.idle = 1
        self.tile_updates = 0
        self.tile_stats = []
        self._clear_buffer()

        # the flag is cleared, so a saturation that no read bounds yet leaves its reads before the reset open
        if self.tile_saturated:
            self.awaiting_read.append(self.reads_at_close)
        self.saturation_spans.extend((first, self.reads, False) for first in self.awaiting_read)
        self.tile_saturated = False
        self.awaiting_read = []
        self.reads_at_close = self.reads

    def _clear_buffer(self):
        rows = self.tile_rows
        self.counter = [[[0] * 16 for _ in range(TILE_COLUMNS)] for _ in range(rows)]
        self.left_cover = [[0] * 16 for _ in range(rows)]

    # violations: a beat that may or may not be dropped

    def note_possible_drop(self):
        if not self.overflow:
            self.overflow_known = False

    def note_certain_drop(self):
        self.overflow = 1
        self.overflow_known = True

    def state(self):
        return (self.fill_rule, self.origin, self.unknown, self.idle, list(self.table),
                [[list(c) for c in row] for row in self.counter],
                [list(row) for row in self.left_cover], self.tile_saturated)

    def process(self, record):
        """Apply one west record and return the east beats it releases."""
        kind = record >> 62
        if kind == KIND_EDGE:
            self._edge(decode_edge(record))
            return []
        if kind == KIND_CLOSE:
            return self._close()
        if kind == KIND_CONFIG:
            selector = (record >> 58) & 15
            if selector == CONFIG_FILL_RULE:
                self.fill_rule = record & 1
            elif selector == CONFIG_ORIGIN:
                self.origin = (record & 0xFF, (record >> 8) & 0xFF)
            elif selector == CONFIG_MASK_WRITE:
                self.table[(record >> 16) & 0xFF] = record & 0xFFFF
            elif selector == CONFIG_STATUS:
                return [self._status()]
            else:
                self.unknown = 1
            return []
        self.unknown = 1
        return []

    def _edge(self, edge):
        self.idle = 0
        step = -1 if edge.dir else 1
        limit = -8 if edge.dir else 7
        track = self.stepping == "b0"
        saturated = False
        for row, index, columns, left in walk(edge, self.tile_rows):
            if left:
                counts = self.left_cover[row]
                for s in range(16):
                    if left >> s & 1:
                        counts[s] = saturate(counts[s] + step, 6)
            if not columns:
                continue
            entry = self.table[index]
            if entry is None:
                raise ModelError("mask entry 0x%02x read before it was written" % index)
            for p, mask in update_masks(columns, entry).items():
                self.tile_updates += 1
                counts = self.counter[row][p]
                for s in range(16):
                    if mask >> s & 1:
                        if track and counts[s] == limit:
                            saturated = True
                        counts[s] = saturate(counts[s] + step, 4)
        if saturated:
            self.tile_saturated = True
            self.saturating_edges += 1

    def coverage(self):
        """Coverage of every pixel of the accumulating buffer, [row][pixel]."""
        result = []
        for row in range(self.tile_rows):
            winding = [count & 511 for count in self.left_cover[row]]
            values = []
            for p in range(TILE_COLUMNS):
                covered = 0
                for s in range(16):
                    winding[s] = (winding[s] + self.counter[row][p][s]) & 511
                    w = winding[s]
                    if (w & 1) if self.fill_rule == EVEN_ODD else w != 0:
                        covered += 1
                values.append(covered)
            result.append(values)
        return result

    def _close(self):
        coverage = self.coverage()
        tile_x, tile_y = self.origin
        beats = []
        for row in range(self.tile_rows):
            for k in range(16):
                data = (coverage[row][2 * k] | (coverage[row][2 * k + 1] << 8)
                        | (tile_x << 16) | (tile_y << 24))
                last = row == self.tile_rows - 1 and k == 15
                beats.append(Beat(data, int(last), 0, 0xFFFFFFFF))
        self.tile_stats.append(self.tile_updates)
        self.tile_updates = 0
        self.idle = 1
        self._clear_buffer()
        if self.tile_saturated:
            self.awaiting_read.append(self.reads_at_close)
            self.tile_saturated = False
        self.reads_at_close = self.reads
        return beats

    def _status(self):
        word = self.overflow | (self.unknown << 1) | (self.idle << 2)
        compare = 0xFFFFFFFF if self.overflow_known else 0xFFFFFFFE
        self.overflow = 0
        self.overflow_known = True
        self.unknown = 0
        self.saturation_spans.extend((first, self.reads + 1, True) for first in self.awaiting_read)
        self.awaiting_read = []
        self.reads += 1
        if self.stepping == "b0":
            compare &= ~STATUS_SATURATION
        return Beat(word, 1, 1, compare)

    def saturation_bits(self):
        """Per status read so far, status bit 8 and whether the stream fixes it."""
        spans = list(self.saturation_spans)
        spans += [(first, self.reads, False) for first in self.awaiting_read]
        if self.tile_saturated:
            spans.append((self.reads_at_close, self.reads, False))
        bits = [[0, True] for _ in range(self.reads)]
        for first, stop, bounded in spans:
            for read in range(first, stop):
                if bounded and stop - first == 1:
                    bits[read][0] = 1
                else:
                    bits[read][1] = False
        return [(value if fixed else 0, fixed) for value, fixed in bits]

    def settle(self, beats):
        """The beats with status bit 8 of every read decided or left open, for the stream so far."""
        if self.stepping != "b0":
            return list(beats)
        bits = iter(self.saturation_bits())
        settled = []
        for beat in beats:
            if beat.user:
                value, fixed = next(bits)
                data = beat.data & ~STATUS_SATURATION | (STATUS_SATURATION if value else 0)
                compare = beat.compare | (STATUS_SATURATION if fixed else 0)
                beat = beat._replace(data=data, compare=compare)
            settled.append(beat)
        return settled


if __name__ == "__main__":
    print("slope  offset index 0 to 15")
    for slope, start in enumerate(range(0, 256, 16)):
        print("%5d  %s" % (slope, " ".join("%04x" % e for e in standard_table()[start:start + 16])))
