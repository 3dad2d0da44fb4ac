Reference model
===============

The reference model (``model/cov_model.py``) computes, record by record, the
east stream that ``cov_raster`` must return for a west stream. It works at
the record level and keeps no notion of cycles. Every quantity that the block
computes is held in Python integers, so the model is bit-exact. The exact
crossing x_8 of a row is ``(x << 12) + (j - y_first) * dxdy`` at
j = 16 r + 8, with 20 fraction bits. The representative line is held in
units of 1/32 pixel, with X = ``2 * (x_8 >> 16) + 1`` and
R = ``(dxdy + 2**15) >> 16``, so that x'_s is ``X + 2 * (s - 8) * R`` and
its column is that value shifted right by 5. The row's table index is taken
from the same integers as the interface description gives them.

Operation
---------

Records are applied in stream order. An edge is walked one subscanline at a
time, and the columns of its representative crossings are grouped by pixel
row into the column sets C_p and the left-cover mask. Each row reads one
entry of the mask table, forms the update masks m_p and applies ``dir`` to
the 4-bit counters of every pixel with a nonzero mask, saturating at -8
and 7. The left-cover mask changes the
6-bit counts of its row, which saturate at -32 and 31. Updates of one
counter are applied in the order of their edges, which is the order that
decides the result once a counter saturates. The resolve sums each sample's
winding number modulo 512, as the block does.

The half step of 1/32 in X never changes a column. Every x'_s - 1/32 is a
multiple of 1/16, so x'_s and x'_s - 1/32 always have the same floor. It
matters only for the table, whose bits compare the fraction of x'_s with the
sample offsets.

A tile close resolves the buffer with the fill rule and origin in force at
the close, returns ``16 x TILE_ROWS`` beats in raster order with
``cov_tlast`` on the last, and clears the buffer. A status read returns the
status word and clears the sticky flags. Mask writes take effect for the
next edge record. Unknown records are dropped and set the unknown flag. A
model reset restores the fill rule, origin and flags but keeps the mask
table, as the block does.

The model reports an error when an edge reads a table entry that has not
been written, because the block's output is undefined then.

The model's state after each record fixes the following points where the
interface description leaves a choice:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Model
   * - Idle bit before the first close
     - Reset counts as a close, so a status read before any edge returns idle = 1
   * - Edge with ``y_last < y_first``
     - Crosses nothing but is decoded as an edge, so it clears the idle bit
   * - Bits of close and status records outside their fields
     - Ignored; the cases set some of them

Standard mask table
-------------------

The standard table places the 16 samples of a pixel on a 16-rooks pattern,
as in "A Design of 2D Vector Graphics Rasterizer with a Modified Scan-line
Edge flag Algorithms for Mobile Device", section IV. Sample s lies on
subscanline s at x offset (ROOK[s] + 0.5) / 16:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ROOK[s]
     - 0
     - 10
     - 5
     - 12
     - 8
     - 4
     - 13
     - 2
     - 9
     - 6
     - 15
     - 1
     - 7
     - 11
     - 3
     - 14

Every 4 x 4 block of the 16 x 16 grid holds one sample. The sampling error
of the pattern is the "exact vs area" column of the comparison below, at
most 1.64 samples for a straight edge.

Entry (sq, oq), at index ``16 sq + oq``, serves the rows whose
representative line has R mod 16 = sq and frac(X) = o = (oq + 0.5) / 16.
Bit s of the entry is 1 when

    frac(o + (s - 8) sq / 16) <= (ROOK[s] + 0.5) / 16

The left side is exactly frac(x'_s), so the table samples the representative
line without error. Both sides are odd multiples of 1/32, and the bit is 1
on the comparison's equality. The model evaluates the comparison in integers
in units of 1/32 pixel, and the self-test repeats it in exact rationals. The
table below is printed by ``python3 model/cov_model.py`` (rows are sq,
columns oq, entries in hexadecimal):

.. code-block:: text

   slope  offset index 0 to 15
       0  ffff fffe f7fe f77e b77e b75e b75a b55a a55a a54a a44a a448 8448 8440 8400 0400
       1  b70a b78a b7c0 b7e0 a770 a778 a57c 857e 055f 855e c45e e45e f45a fc4a bc4a b64a
       2  a75f 274e 878a 878a c7ca c54a e56a e562 b572 b570 bc78 bc58 b45c b45c b65e b65e
       3  c758 e758 a75c a7dc b59c b58e b54e bd4e bd4b b56a 346a b46a a472 8672 c652 c65a
       4  b77b b752 b752 3552 bdda bdda b59a b518 c55c c54c c44c c44c a66e a66e a66a a66a
       5  b76c bf6c fd6c d56e c55a c5da 85d2 a5d2 a513 a51a a45a a65a 365a b64a b64c b66c
       6  875b 854a a56a a56a a56e 256c a5ec a5cc b5dc b55c b61a b612 f652 f652 de5a de5a
       7  a550 a552 a552 a55a b55a b56a f56a f5ea f5eb d7ea 964e 9e4e 8e1c a61c 265c a65c
       8  f55f f55e f55e f55c 955c 9554 9550 1550 affa afea a6ea a66a a66a a64a a60a a40a
       9  150a 950a 954a b54a a55a ad5a ad5e a75e a75f a7de e6d4 e6f4 f670 f668 b468 946a
      10  a577 a564 ad28 ad08 e548 e548 e74a e74a b75a 375a 96da 96da 96de 945e b47e b476
      11  ed5a e57a 257e a57e b536 9726 9746 974e 9749 b748 b648 b6c8 a4d8 a4da e45a ec5a
      12  9559 9558 9558 9558 b77a b77a b73a b73a e77e e746 e646 6446 acce acce a4ca a448
      13  b546 b54e f54e f74e 675a e75a a758 a778 a739 af38 ac78 847a 945a 94ca 94c6 b4c6
      14  a5d9 a548 a74a a742 a746 a746 8f4e 8f4e 975e 955e b43a b43a f47a 7478 f4f8 f4d8
      15  a5fa 87fa 875a 8f5a 9f58 b748 7748 f748 f541 f542 b446 b44e a41e a43e a47e a4fe

Entry 0x00 is all ones. The cases rely on it: a vertical edge at a whole
pixel x puts every crossing of its row in that pixel alone.

Accuracy against exact geometry
-------------------------------

``python3 model/geometry.py`` renders a few shapes three ways and compares
them pixel by pixel, on a tile of 16 rows. The table column is the model
with the standard table. The exact column counts the same 16 samples against
the exact crossings of the same edge records, so the difference between the
two is the error of the representative line alone. The area column is the
exact area of the shape in each pixel, in sixteenths, computed in rationals
from the polygon before it is turned into records. Maxima are taken over all
512 pixels of the tile and means over the boundary pixels (0 < area < 16).
The random straight edges are 64 half-planes at uniform angles (seed 5).

.. list-table:: Absolute error in samples, from ``python3 model/geometry.py``
   :header-rows: 1
   :widths: 28 12 10 10 10 10 10 10

   * - Shape
     - Boundary pixels
     - Table vs exact, max
     - Mean
     - Table vs area, max
     - Mean
     - Exact vs area, max
     - Mean
   * - Star, nonzero
     - 64
     - 2.00
     - 0.56
     - 1.81
     - 0.55
     - 1.55
     - 0.47

   * - Star, even-odd
     - 78
     - 2.00
     - 0.54
     - 1.91
     - 0.53
     - 1.55
     - 0.49

   * - 24-sided polygon, radius 7
     - 56
     - 2.00
     - 0.41
     - 2.17
     - 0.56
     - 1.23
     - 0.42

   * - Thin slanted triangle
     - 61
     - 2.00
     - 0.41
     - 1.80
     - 0.60
     - 1.55
     - 0.51

   * - Vertical edge, x = 10.3
     - 16
     - 1.00
     - 1.00
     - 0.80
     - 0.80
     - 0.20
     - 0.20

   * - Horizontal edge, y = 5.3
     - 32
     - 0.00
     - 0.00
     - 0.20
     - 0.20
     - 0.20
     - 0.20

   * - 64 random straight edges
     - 1860
     - 3.00
     - 0.36
     - 2.51
     - 0.50
     - 1.64
     - 0.43

The interface description bounds the distance between a representative
crossing and the exact one by (1 + abs(s - 8)) / 32 pixel, at most 0.28
pixel at s = 0. A sample changes only where the exact crossing and the
representative one lie on opposite sides of it, which happens on few
subscanlines of a row, so the table error stays small. The last line of the
output counts pixels by error. Over the 64 straight edges, 499 of the 32768
pixels are off by one sample, 84 by two and 3 by three, and none by more.
The table error adds little to the sampling error of the pattern: against
the true area, the table is off by at most 2.51 samples on the straight
edges, the exact crossings by at most 1.64, and the means differ by 0.07
sample. The vertical edge is off by one sample in every row because its
representative crossing is 10.28125 against an exact 10.30, and sample 5 of
pixel 10 lies at 10.28125, on the representative line.

Flat edges
~~~~~~~~~~

``edge_records`` in ``model/geometry.py`` turns the contours of a shape into
edge records. An edge with abs(dx/dy) of 256 pixels per row or more does
not fit the dxdy field. It is sent as the interface description requires,
as one record per subscanline that it crosses, with y_first = y_last,
dxdy = 0 and x the exact crossing rounded down to 1/256 pixel. Because
1/16 is a multiple of 1/256, the rounding never changes floor(16 x), so the
representative crossing of each record lies within 1/32 pixel of the true
one. ``edge_record`` in the model refuses a dxdy outside the field, so an
edge that is not split raises an error instead of leaving with a clipped or
wrapped slope.

``FLAT_BARS`` in ``model/geometry.py`` holds two tiles of long thin bars
with slopes of 256 to 4096 pixels per row in both signs, some reaching far
beyond both sides of the tile and some ending inside it, one tile under each
fill rule.

Test cases
----------

``python3 model/gen_cases.py --out tests/cases`` writes every case from fixed
seeds. ``--tile-rows`` sets ``TILE_ROWS``, and its default is the default of
the ``TILE_ROWS`` parameter in ``rtl/cov_raster.sv``, so the committed cases
follow the RTL. The generator stops when it cannot find exactly one such
default. The committed cases are written with 12 rows. Each case is a pair of files read with ``$readmemh``, and ``tests/cases/cases.lst`` lists
them. Every hex file begins with ``//`` lines that name the command, and the
first word after them is the number of beats that follow.

.. list-table:: West file, one 80-bit word per line (20 hex digits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 79:72
     - Idle cycles the sender waits before this beat (0 to 255)
   * - 71:64
     - Flags. Bit 0 sends the beat whatever ``edge_tready`` shows (a violation of the ready rule); other bits are 0
   * - 63:0
     - The record

.. list-table:: East file, one 72-bit word per line (18 hex digits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 71:40
     - Compare mask for ``cov_tdata`` (1 compares the bit)
   * - 39:34
     - 0
   * - 33
     - ``cov_tuser``
   * - 32
     - ``cov_tlast``
   * - 31:0
     - ``cov_tdata``

The expected stream depends only on the records, whatever the timing of
either port, with one exception. A beat flagged as a violation may or may
not be dropped, so the generator checks that each one leaves the model's
state unchanged, and masks the overflow bit of the next status word unless
the drop is certain. The burst in ``overflow`` is certain to overflow: it
follows edges with 396 pixel updates at 12 rows (528 at 16), which keep both
lanes busy for at least 198 cycles, and it begins with a mask write (rewriting the standard entry), which holds every later
record until those edges have read the table. The 39 null edges behind it
overflow any ingress and walker that together hold fewer than 40 records.

Every case writes the 256 entries of the standard table before its first
edge. In ``status_order``, ``reset_a`` and ``reset_b`` a few other records
come ahead of the table.

.. list-table:: Cases at ``TILE_ROWS`` = 12
   :header-rows: 1
   :widths: 16 9 9 66

   * - Case
     - West beats
     - East beats
     - Contents
   * - ``workload``
     - 546
     - 1921
     - Ten tiles of random edges with 2 <= abs(dxdy) <= 8 that cross two or more pixels in every row, alternating fill rules, a new origin per tile, a status read at the end. Pixel updates per tile: 637, 618, 747, 703, 704, 626, 649, 613, 654, 685
   * - ``fill_rules``
     - 300
     - 768
     - A five-point star with nested squares of equal winding, then the reversed star with squares of opposite winding, each under nonzero and even-odd
   * - ``left_cover``
     - 470
     - 768
     - Edges wholly left of the tile, crossing its left side and entering from the right; left-cover counts held at 31 and -32 under both rules; x and dxdy at the ends of their ranges
   * - ``saturation``
     - 374
     - 768
     - Up to 12 coincident edges on one pixel in both directions, under both rules, then tiles that start from zero
   * - ``hazard``
     - 700
     - 384
     - Ten hits on one pixel per row with 0 to 3 same-lane edges between them, in both lanes, and hits spaced by 0 to 4 idle cycles, under even-odd and nonzero
   * - ``backpressure``
     - 306
     - 576
     - Three ordinary tiles, for a run with a varying ``cov_tready``
   * - ``status_order``
     - 287
     - 777
     - Status reads before the table load, between edges, after closes, back to back and between two closes; unknown records of type 3 and of type 2; ignored bits set in close and status records
   * - ``mask_writes``
     - 973
     - 960
     - Edge, write of the entry it reads, edge, close; a partial table change between two tiles; all-zero and all-ones tables
   * - ``overflow``
     - 331
     - 387
     - Busy edges, a 40-beat violation burst, status reads with overflow 1 then 0, the tile closed, a further tile and a status read
   * - ``overflow_rate``
     - 349
     - 385
     - Two tiles at full rate within the ready rule, then a status read with overflow 0
   * - ``reset_a``
     - 285
     - 384
     - An unknown record, even-odd rule and an origin, then two tiles, for a reset in mid-traffic
   * - ``reset_b``
     - 270
     - 386
     - The stream after that reset: a status read (idle only), two tiles, the first with the reset fill rule and origin
   * - ``review``
     - 1077
     - 2113
     - A rectangle larger than the tile (the last row reads 16); single-subscanline edges; a close right after a wholly-left edge and right after an edge entering from the right, each followed by a tile; edge, mask write, edge; row sums of -256 and -288 on one sample; the 2:1 parity edge alone; the two tiles of ``FLAT_BARS``, sent one record per subscanline

Self-test
---------

``python3 -m unittest discover -s model`` checks the model against a
second, direct evaluation of the sample definition in rationals, which
follows the representative line and finds the target pixel of each crossing
without update masks. It runs on 150 random tiles with random and standard
tables, and on 60 more tiles in which the target comes from the sample
offsets directly, without the table, which shows that the standard table
samples the representative line exactly. The self-test also checks every
standard entry against the formula in rationals, the columns of one row
worked by hand, the saturation, status and ordering rules on small streams,
the area code on shapes with known areas, and that ``tests/cases`` matches
a fresh run of the generator.

For flat edges, the self-test compares the model's coverage of both
``FLAT_BARS`` tiles, in both orientations and at 12 and 16 rows, with exact
sampling of the true polygons, whose crossings come from the vertices and
not from the records. A sample is taken as uncertain when a true crossing of
its subscanline lies within (1 + abs(s - 8)) / 32 pixel of it, the bound of
the interface description. Each pixel must read at least the certain samples
that the true geometry covers, and at most that number plus its uncertain
samples. The same check passes for the first four shapes of the accuracy
comparison. The self-test also checks where the split starts at both ends of
the field, that split crossings are rounded down, and that ``edge_record``
refuses a dxdy outside the field.

It builds the cases at 12 and at 16 rows and checks that each still does
its job. Every workload tile has at least 600 pixel updates, and every
workload edge keeps all its crossings inside the tile in at least two
columns per row. The rectangle of ``review`` covers the last row fully, the
case holds every record of both ``FLAT_BARS`` tiles, the band of the third
``backpressure`` tile covers row 10, and every edge of
``hazard`` and ``saturation`` ends inside the tile. The reading of the RTL
default is checked to fail on a file without one.

The comparison with the direct evaluation fails when the model's update
masks take C_{p+1} in place of C_{p-1}, when columns come from the exact
crossings, and when R is truncated instead of rounded. The self-test also
fails for a model with 5-bit counters, the slope index truncated, or the
table's comparison made strict, and for a ``hazard`` case that puts hits on
rows 12 and 14. The flat-edge check fails, by more than 20 pixels in each
tile, when every bar edge is sent as one record with its slope clipped to
the field, and the self-test keeps that case as a test of its own.

B0 stepping
-----------

``CovModel(tile_rows, stepping="b0")`` models the B0 stepping, and
``python3 model/gen_cases.py --out tests/cases/b0 --stepping b0`` writes its
cases. The default stepping is A0, and its cases do not change with the
option. The model has no notion of cycles, so the longer ready latency of B0
does not enter it. B0 differs from A0 in the model only in status bit 8.

Status bit 8
~~~~~~~~~~~~

A saturation is an update under the mask of a counter that holds 7 and adds
+1, or holds -8 and adds -1. A left-cover count that saturates does not
count. The interface description places the status read that reports a
saturation only within bounds, so the model gives every saturating edge a
set of candidate reads. These are the reads after the last close record
before the edge, up to and including the first read after the first close
record that follows the edge.

Bit 8 of a read is compared only when every saturating edge that lists the
read as a candidate lists it alone. It is then 1 when such an edge exists
and 0 otherwise, so a read that no saturating edge lists is compared as 0.
Every other read has bit 8 cleared in both the compare mask and the expected
word. An edge whose tile is not closed, or whose close is not followed by a
read, before the case ends or the model is reset lists every read from its
first candidate on, and those reads are left open, because the flag may
reach any of them or none.

The candidate reads depend on records that come later, so status beats leave
``process`` with bit 8 open. ``CovModel.settle`` returns the beats with bit 8
decided for the stream so far, and the generator settles each case once all
its records have been sent. A violation beat that would saturate a counter
stops the generator, as does any violation beat that changes the state.

The rule is conservative. A read that one saturating edge lists alone must
report that saturation, so its bit 8 is 1 whatever other edges list it, but
the model leaves it open when another edge lists it among other reads.

Each B0 case also marks its saturating edges, so that the testbench can hold
every status read to the windows of the interface description. Bit 65 of a
west word, reserved in A0, is set on an edge record that saturates a counter
in the model, and the west file's header says so. The model's self-test
counts the saturating edges of the ``saturation`` case on its own (17) and
compares them with the marks, and finds no mark in any other case or in the
A0 cases.

B0 cases
~~~~~~~~

Every B0 case equals its A0 case except ``saturation``. No other case
saturates a counter, so every status word of the other cases compares bit 8
as 0. In B0 the ``saturation`` case adds a status read after each of its
four tiles, an empty tile after the first and the third read, and a last
read, which gives 381 west beats and 1157 east beats at 12 rows.

.. list-table:: Status reads of the B0 ``saturation`` case
   :header-rows: 1
   :widths: 12 48 40

   * - Read
     - Position
     - Bit 8
   * - 1
     - After the close of the first tile
     - Compared, 1
   * - 2
     - After the close of the second tile, before the third tile's edges
     - Open, because the third tile's saturations may reach it
   * - 3
     - After the close of the third tile
     - Open, because its tile's saturations may have gone to read 2
   * - 4
     - After the close of the fourth tile, which follows an empty tile
     - Compared, 1
   * - 5
     - Directly after read 4
     - Compared, 0

The B0 self-test checks that ``tests/cases/b0`` matches a fresh run of the
generator, that every B0 case other than ``saturation`` equals its A0 case,
and that the B0 ``saturation`` case only adds status reads and closes, gives
the A0 tiles plus two empty ones and expects the bit as in the table above,
at 12 and at 16 rows. Directed streams check an up and a down saturation in
separate tiles, counters that reach 7 and -8 without passing them, left-cover
saturation (bit 8 compared as 0), reads that the rule leaves open (compare
mask cleared), a read between a close and the saturating edge, a saturation
that no close bounds, a reset, and A0's bit 8 held at 0.

Bit 8 is also checked against an independent count. Over 300 random streams
of repeated edges on two pixels, closes and status reads, the self-test
finds each saturating edge and its candidate reads directly from the records,
places each saturation on a random candidate (or on none when the edge is
not bounded) 20 times per stream, and compares the resulting status words
with the expected stream as the testbench does. Every placement must pass,
and at least 40 reads of each kind (compared 0, compared 1 and open) must
occur. The same check rejects placements when the expected stream puts every
saturation on the first read after its close, and a directed stream shows
that a report outside the bounds, and an A0 expectation against a legal B0
report, both fail the comparison.

The self-test fails, in at least one of these tests, for a model in which a
left-cover count that saturates sets the flag, -7 is taken as the lower
limit, a close does not move the first candidate of later edges, the read
after the close is dropped from the candidates, or a read before the close
bounds the tile's saturations.
