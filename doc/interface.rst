Interface
=========

``cov_raster`` accumulates the coverage of one 32 x ``TILE_ROWS`` pixel tile
from edge records on its west port, and returns one beat of two 8-bit
coverage values per cycle on its east port. Every port is synchronous to
``clk``. All figures below are for the default ``TILE_ROWS`` of 12 unless a
formula is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock (``core_clk``, 7.518 ns); scan clock (``scan_clk``, 40 ns) in shift mode
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously and released synchronously inside
   * - ``edge_tvalid``
     - in
     - 1
     - West beat valid
   * - ``edge_tready``
     - out
     - 1
     - West flow control, from a register (see `West port`_)
   * - ``edge_tdata``
     - in
     - 64
     - Edge, tile-close and configuration records
   * - ``cov_tvalid``
     - out
     - 1
     - East beat valid
   * - ``cov_tready``
     - in
     - 1
     - East sink ready
   * - ``cov_tdata``
     - out
     - 32
     - Coverage beat or status word
   * - ``cov_tlast``
     - out
     - 1
     - Last beat of a tile, and every status beat
   * - ``cov_tuser``
     - out
     - 1
     - Set on a status beat
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - Static test mode: bypasses the reset synchronizer and holds every functional SRAM enable low
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs (low until the chains are stitched)
   * - ``bist_en``
     - in
     - 1
     - SRAM BIST access enable
   * - ``bist_sel``
     - in
     - 4
     - Macro select, 0 to 9 (see `BIST access`_)
   * - ``bist_port``
     - in
     - 1
     - 0 selects port A, 1 port B of a counter macro
   * - ``bist_addr``
     - in
     - 8
     - BIST word address
   * - ``bist_wdata``
     - in
     - 32
     - BIST write data (the mask macros take bits 15:0)
   * - ``bist_wen``
     - in
     - 1
     - BIST write strobe
   * - ``bist_ren``
     - in
     - 1
     - BIST read strobe
   * - ``bist_rdata``
     - out
     - 32
     - BIST read data, four cycles after the read strobe

Every input is registered before use except ``clk``, ``rst_n``,
``scan_en``, ``scan_mode`` and ``cov_tready``, which loads the east output
register directly so that one beat can leave in every cycle. Every output is
driven by a register.

Geometry and sampling
---------------------

Tile-local coordinates count pixels from the tile's top-left corner, with
x increasing to the east and y to the south. Pixel (p, r) covers
x in [p, p+1) and y in [r, r+1), with p in 0 to 31 and r in 0 to
``TILE_ROWS`` - 1. Each pixel row holds 16 subscanlines, and subscanline
j = 16 r + s (s in 0 to 15) is sampled at y = r + (s + 0.5) / 16. Each
pixel has exactly one sample on each subscanline, so sample s of a pixel is
the sample on its subscanline s. The horizontal position of each sample is
set by the mask table (below), which software loads with an n-rooks
pattern, as described in "A Design of 2D Vector Graphics Rasterizer with a
Modified Scan-line Edge flag Algorithms for Mobile Device", section IV.

An edge crosses subscanline j when y_first <= j <= y_last. Its exact
crossing there is

    x_j = x + (j - y_first) * dxdy / 16

in pixels. Within each pixel row r the block replaces the edge by a
representative line, so that one mask-table entry serves the whole row. Let
x_8 be the exact crossing at s = 8 of the row (j = 16 r + 8, with 20
fraction bits, whether or not the edge covers that subscanline). The
representative line passes through

    X = floor(16 x_8) / 16 + 1/32

at s = 8, with the slope rounded to whole pixels per row,
R = floor(dxdy + 1/2). Its crossing on subscanline s of the row is

    x'_s = X + (s - 8) * R / 16

which is exact in units of 1/32 pixel, and the crossing's column is
c_s = floor(x'_s). The target pixel is c_s when bit s of the row's
mask-table entry is 1 (the sample of column c_s lies at or right of the
crossing) and c_s + 1 otherwise. The winding number of a sample is the sum
of ``dir`` over the crossings on its subscanline whose target pixel is at or
left of the sample's pixel. Crossings with c_s < 0 count for every pixel of
the row, whatever the table says. Crossings whose target lies right of
pixel 31 are dropped. Subscanlines at or below 16 x ``TILE_ROWS`` are
outside the tile and are ignored.

The representative crossing lies within (1 + |s - 8|) / 32 pixel of the
exact one, at most 0.28 pixel, and this bounds the error of table-driven
coverage against exact sampling of the same edge.

Mask table
~~~~~~~~~~

The table has 256 entries of 16 bits. The index of a row is

    index[7:4] = R mod 16
    index[3:0] = floor(16 frac(x_8))

where frac(v) = v - floor(v). With dxdy as a 25-bit two's complement
integer D (16 fraction bits) this is index[7:4] = bits 19:16 of
D + 2^15, and index[3:0] is bits 19:16 of the 20-bit fraction of x_8.
Since R mod 16 and frac(X) fix the fraction of every x'_s, bit s of an
entry can say whether sample s of a column lies at or right of the
representative crossing. Every crossing of the row uses the same entry.
Each subscanline's crossing is counted in exactly one pixel whatever the
table holds, so a table only moves samples between neighbouring pixels.
The standard table, generated by the reference model for a 16-rooks
pattern, is listed in the model description.

Per pixel p of the row, with C_p the set of covered subscanlines whose
column is p and b the table entry, the pixel's update mask is

    m_p = (C_p & b) | (C_{p-1} & ~b)      for p in 1 to 31
    m_0 = C_0 & b

and the left-cover mask of the row is the set of covered subscanlines with
a negative column. Each set bit adds ``dir`` to one sample counter.

Counters and resolve
~~~~~~~~~~~~~~~~~~~~

Each sample of each pixel has a 4-bit signed counter (-8 to 7). An update
adds +1 or -1 to every counter under its mask, and saturates at -8 and 7.
Each sample of each row has a 6-bit signed left-cover count (-32 to 31),
which also saturates. When a tile resolves, the winding number of sample s
of pixel p in row r is

    w = left_cover(r, s) + sum over q <= p of counter(q, r, s)

held modulo 512 in 9 bits. A row's sums lie in -288 to 255, so none wraps
to zero and the parity is kept, and both rules read the wrapped value
correctly. Under the nonzero rule
a sample is covered when w != 0, and under the even-odd rule when w is odd.
The coverage of a pixel is the number of its covered samples, 0 to 16.
All counters and left-cover counts of a buffer are zero when it starts to
accumulate a tile.

West port
---------

Records
~~~~~~~

Every record is one 64-bit beat. Bits 63:62 give its type.

.. list-table:: Edge record, type 0
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0
   * - 61
     - dir
     - 0 adds +1, 1 adds -1
   * - 60:53
     - y_first
     - First subscanline crossed, inclusive
   * - 52:45
     - y_last
     - Last subscanline crossed, inclusive; y_last < y_first crosses nothing
   * - 44:25
     - x
     - Crossing at y_first, signed, 8 fraction bits, in pixels
   * - 24:0
     - dxdy
     - Signed, 16 fraction bits, pixels per pixel row

The dxdy field holds slopes from -256 to just under 256 pixels per row.
An edge that is flatter than that, such as one that rises one pixel over
480, cannot be sent as one record, because a clipped or wrapped slope moves
its crossings by many pixels. The sender must send such an edge as one
record per subscanline that it crosses, each with y_first = y_last, dxdy = 0
and x set to the exact crossing on that subscanline, rounded down to 1/256
pixel. Each record then has one crossing, within 1/32 pixel of x, and
coverage follows the exact geometry as closely as for any other edge.

.. list-table:: Other records
   :header-rows: 1
   :widths: 22 18 60

   * - Type and bits
     - Record
     - Fields
   * - 1
     - Tile close
     - Other bits ignored
   * - 2, 61:58 = 0
     - Fill rule
     - Bit 0: 0 nonzero, 1 even-odd. Other bits ignored
   * - 2, 61:58 = 1
     - Tile origin
     - Bits 7:0 tile x, 15:8 tile y. Other bits ignored
   * - 2, 61:58 = 2
     - Mask-table write
     - Bits 23:16 address, 15:0 entry. Other bits ignored
   * - 2, 61:58 = 3
     - Status read
     - Other bits ignored
   * - 2, other 61:58
     - Unknown
     - Dropped; sets the unknown-record flag
   * - 3
     - Unknown
     - Dropped; sets the unknown-record flag

The fill rule and tile origin registers reset to nonzero and (0, 0). Each
tile takes the fill rule and origin in force when its close record is
decoded. A mask-table write applies to exactly the edge records after it:
it is written once every pixel update of earlier edges has read the table,
and later edges wait for it.

Flow control
~~~~~~~~~~~~

The west link has a ready latency of one cycle. A beat is taken in every
cycle in which ``edge_tvalid`` is high, whatever ``edge_tready`` shows. The
sender must drive ``edge_tvalid`` in cycle t only if ``edge_tready`` was high
in cycle t - 1, so exactly one more beat can arrive once ``edge_tready`` is
low: the one on the pins in its first low cycle.

The ingress holds an input register and an 8-entry FIFO. ``edge_tready`` is
a register. It is high in cycle t + 1 when the FIFO, after the push and pop
of cycle t, holds five entries or fewer (three or more free), not counting
the beat in the input register. When the FIFO stops draining and the sender
keeps sending, ``edge_tready`` is first low in the cycle in which the FIFO
holds six entries. The beat in the input register, and the one on the pins
in that cycle, then fill it to exactly eight, so a sender that keeps the
rule never loses a beat. One more beat would be dropped. A beat that finds
no room is dropped and sets the overflow flag. ``edge_tready`` is low during
reset, the clear sweep that follows it and BIST, and a beat sent then is
dropped and sets the overflow flag (except while ``rst_n`` is low and at the
first two rising edges of ``clk`` after it rises, when it is ignored).

East port
---------

The east port follows AXI4-Stream: a beat transfers in a cycle with both
``cov_tvalid`` and ``cov_tready`` high, and ``cov_tdata``, ``cov_tlast``
and ``cov_tuser`` hold while ``cov_tvalid`` is high and ``cov_tready`` is
low.

.. list-table:: Coverage beat (``cov_tuser`` = 0)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - Coverage of pixel 2k of the row
   * - 15:8
     - Coverage of pixel 2k + 1 of the row
   * - 23:16
     - Tile x of the tile's origin
   * - 31:24
     - Tile y of the tile's origin

A tile gives 16 x ``TILE_ROWS`` beats in raster order (k = 0 to 15 within
a row, rows 0 to ``TILE_ROWS`` - 1), and ``cov_tlast`` marks the last.
Tiles leave in the order of their close records.

.. list-table:: Status word (``cov_tuser`` = 1, ``cov_tlast`` = 1)
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - 0
     - Overflow: a west beat was dropped (sticky)
   * - 1
     - Unknown record type (sticky)
   * - 2
     - Idle: no edge record was decoded since the last tile close
   * - 8
     - Counter saturation (sticky); 0 in A0, see `B0 stepping`_
   * - others
     - 0

The word is captured, and the sticky flags cleared, when the status read
record is decoded. A flag event in that same cycle is kept for the next
read. The status beat leaves after every beat of the tiles closed before
the read, and before any beat of a later tile.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Updates of one pixel in consecutive cycles, or 2 to 4 cycles apart
     - Each sees every earlier update; the result equals applying them one at a time in stream order
   * - Read and clear of one counter word during resolve
     - The word is read, then written to zero one cycle later; no update of the next tile reaches that buffer until the whole buffer is clear
   * - Tile close against the walker
     - The tile closes only after every update and left-cover change of earlier edges has been applied; left-cover changes of the closing tile may land after the buffers change roles, in their own bank
   * - Status read against coverage beats
     - As stated under East port
   * - Mask write against edges
     - Earlier edges use the old entry, later edges the new
   * - West overflow
     - The beat that finds no room is dropped; beats before and after it are kept
   * - BIST against functional traffic
     - See `BIST access`_
   * - Edge order within a tile
     - Free: coverage depends only on the set of edges, up to counter saturation, which depends on order

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With the lanes holding no earlier update, the previous resolve finished and
``cov_tready`` high, the first beat of a tile leaves at most 8 cycles after
its close record is on the west pins. A tile resolves in 16 x ``TILE_ROWS``
cycles without back-pressure, and the east port carries one beat per cycle
across tile boundaries. A status beat between two tiles adds four idle
cycles before the first beat of the next tile. A pixel update is the
read-modify-write that the walker issues for a pixel p of a row in which
column p or column p - 1 holds a crossing. Two pixel updates per cycle are
sustained over many edges that cross two or more pixels in each row they
cover, where even and odd columns take equal shares of the updates, since
each lane takes one update per cycle. The mask of an update can be empty
once the table has placed every crossing of those columns in the other
pixel, so the count of updates that change a counter is lower. A single
edge whose rows each hold two even columns and one odd column runs at 1.5
updates per cycle, because each lane takes one column parity.

Reset
-----

The block has one clock domain and one reset. ``rst_n`` low clears every
register at once (asynchronously), except the two stages of the mask-table
write register. The first stage is not reset. In the second, which drives
the mask macros and loads only from the first, the write enable clears at
the next rising edge of ``clk`` and the address and data are not reset. The
release passes a two-flop synchronizer, which ``scan_mode`` bypasses. After
release the sequencer writes zero into all 256 words of all eight counter
macros, which takes 256 cycles, and ``edge_tready`` and ``cov_tvalid`` stay
low until it ends. ``edge_tready`` is first high after the 261st rising
edge of ``clk`` with ``rst_n`` high. The left-cover counts, the tile origin
and the sticky flags reset to zero, the fill rule to nonzero and the idle
bit to 1.

A reset in mid-traffic discards every record, update and beat in flight,
and ``cov_tvalid`` falls with it. The first beat after the sweep that the
sender may drive is taken. A sender that is not reset with the block loses
the beats that it sends in its ready latency after a reset begins, and any
of them that arrives from the third rising edge of ``clk`` after ``rst_n``
rises sets the overflow flag.

The mask table keeps its contents through reset. A reset asserted at any
time, also during a mask-table write, leaves every table word unchanged
except the one that a write in flight targets, which may or may not be
written. The table is undefined after power-up, BIST or scan shift and must
be loaded before use.

BIST access
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``bist_sel``
     - Macro
   * - 0 to 7
     - Counter macro of lane l, half h and buffer b, with ``bist_sel`` = 4b + 2h + l
   * - 8, 9
     - Mask macro of lane 0, lane 1 (port A only, a read returns the entry in bits 15:0 and 0 in bits 31:16)
   * - 10 to 15
     - None; reads return 0

The BIST bus is registered. The macros' BIST enable is the second register
stage of ``bist_en``, so ``bist_en`` must be high for two cycles before the
first strobe. A strobe in cycle t acts only when ``bist_en`` is high in
cycles t - 2, t - 1 and t. Any other strobe is ignored and changes neither a
macro nor ``bist_rdata``. After a reset, strobes act from the one sampled at
the fifth rising edge of ``clk`` with ``rst_n`` high. A read strobe in cycle
t returns its word on ``bist_rdata`` in cycle t + 4, which holds until the
next read returns. A write strobe in cycle t writes its word at the
selected port. The mask macros ignore ``bist_port``. Functional SRAM
enables stay low while the registered ``bist_en`` is high and for two
cycles after it falls; the clear sweep then starts again from word 0 when
it was running or had not started. Functional traffic during BIST is not
supported: ``edge_tready`` is low, records in flight are processed but their
SRAM accesses are lost, and the counter contents are undefined. A reset
must follow BIST before functional use.

Scan
----

``scan_en`` selects the shift path of every flip-flop and enables every
clock gate. While ``scan_mode`` is high the reset synchronizer is bypassed
and every functional SRAM enable is held low, so that shifting writes
nothing into the macros. The eight chains are stitched by placement, so
their order is given in the layout's scan report, not here.

B0 stepping
-----------

The B0 stepping differs from A0 in the two points below and is otherwise
identical. Both are built from spare cells in metal only.

The west link's ready latency is three cycles, because the binner's B0
registers ``edge_tready`` on its way in and the beat on its way out. The
sender may drive ``edge_tvalid`` in cycle t only if ``edge_tready`` was high
in cycle t - 3, so three more beats can arrive once ``edge_tready`` is low.
``edge_tready`` is high in cycle t + 1 when the FIFO, after the push and pop
of cycle t, holds three entries or fewer (five or more free). When the FIFO
stops draining and the sender keeps sending, ``edge_tready`` is first low in
the cycle in which the FIFO holds four entries, and the beat in the input
register and the three that follow fill it to exactly eight. With a reset
pulse shorter than the ready latency, a sender that is not reset with the
block can deliver a beat at the third rising edge of ``clk`` after ``rst_n``
rises (see `Reset`_), and the first status read then reports an overflow.

Status bit 8 is set when a counter update saturates, that is when a sample
under the update's mask holds 7 and the update adds +1, or holds -8 and the
update adds -1. Left-cover counts do not set it. It is sticky and is
returned by the status read like bits 0 and 1. Bits 0 to 2 are captured
when the status read record is decoded, but bit 8 of the status word is
taken, and its flag cleared, when the status beat is built, which waits for
the beats of earlier tiles. A saturation in that cycle is kept for the next
read. A saturation reaches the flag two cycles after its read-modify-write.
Each saturation is therefore reported by exactly one status read, namely
the first whose bit 8 is taken after it, and the stream fixes that read
only within these bounds. It is never a read before the last close record
that precedes the saturating edge, and never a read after the first status
read that follows the close record of the edge's own tile. A status read
that directly follows a close record, with no edge between them, reports
every saturation of the tiles closed before it that no earlier read has
reported.


C0 stepping
-----------

The C0 stepping runs at 160 MHz (6.25 ns) and behaves as B0 at every port,
cycle for cycle: the west ready latency of three cycles, status bit 8, the
throughput and latency figures and the order of status replies are B0's.
The BIST ports keep half the core period each side, 3.125 ns in C0.
