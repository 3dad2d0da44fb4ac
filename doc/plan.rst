Plan
====

``cov_raster`` is the sample-mask coverage rasterizer of the 2D vector GPU.
It takes the edges of one 32 x ``TILE_ROWS`` pixel tile at a time from the
edge binner on its west side, accumulates signed per-sample crossing counts
in SRAM, and returns the coverage of each pixel to the paint and blend stage
on its east side while the next tile accumulates. It is implemented flat on
IHP SG13G2 at 133 MHz (7.518 ns). The port, record and ordering rules are
in the interface description; this document gives the structure, the
clocking and the floorplan, and derives their sizes and margins.

The method is the scan-line edge-flag algorithm with a winding buffer for
the nonzero rule and n-rooks supersampling ("A Design of 2D Vector Graphics
Rasterizer with a Modified Scan-line Edge flag Algorithms for Mobile
Device", section IV), applied to one tile at a time. A crossing is flagged
in the first pixel whose sample lies at or right of it, and resolve forms
each sample's winding number as a prefix sum along the row. The paint side
that consumes the coverage follows "Design of Open Vector Graphics
Accelerator for Mobile Vector Graphics", section 3.3.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Contents
   * - ``cov_raster``
     - Top: unit instances, macro BIST fan-out, reset synchronizer
   * - ``cov_ingress``
     - Input register, 8 x 64 FIFO in flops (fall-through when empty), record decode, fill rule, tile origin and sticky flags, status capture
   * - ``cov_walker``
     - Edge queue, two column walkers (even and odd), left-cover row masks, mask-write barrier, tile-close and status ordering
   * - ``cov_left_cover``
     - Two banks of ``TILE_ROWS`` x 16 x 6-bit signed counts in flops, one clock gate per row, one shared row adder
   * - ``cov_lane``
     - Update queue, mask macro and its read stage, update-mask formation, channel broadcast to four ``cov_rmw``
   * - ``cov_rmw``
     - One counter macro and its read-modify-write datapath with bypass, and the resolve read and clear on the same macro
   * - ``cov_resolve``
     - Address sequence, one prefix-sum slice per sample half (8 samples x 9-bit carry), fill rule, popcount of each half
   * - ``cov_sequencer``
     - Buffer roles, tile close, clear sweep after reset, status insertion
   * - ``cov_egress``
     - Sum of the half popcounts, 8-beat skid FIFO with credits toward resolve, output register
   * - ``cov_bist``
     - Registered BIST bus to every macro, read capture of both ports, read-data mux
   * - ``cov_sram_counter``, ``cov_sram_mask``
     - Wrappers of RM_IHPSG13_2P_256x32_c2_bm_bist and RM_IHPSG13_1P_256x16_c2_bm_bist
   * - ``cov_clock_gate``, ``cov_reset_sync``, ``cov_spare_group``
     - Wrappers of the clock gate cell, the two-flop reset synchronizer and the spare cells

Memory map
~~~~~~~~~~

The counter macro of lane l (pixel parity), sample half h (samples 8h to
8h + 7) and buffer b holds, at address {r[3:0], k[3:0]}, the eight counters
of pixel 2k + l of row r: bits 4i + 3 to 4i of the word are sample 8h + i.
Port A only reads and port B only writes. Both mask macros hold the same
256 x 16 table.

Unit interfaces
---------------

All unit signals are active high and registered at their source unless
stated. ``rst_n`` inside the block is the synchronized reset.

Ingress to walker
~~~~~~~~~~~~~~~~~

One decoded record per cycle, in stream order, with valid and ready.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Width
     - Meaning
   * - ``rec_valid``, ``rec_ready``
     - 1, 1
     - Handshake; ready comes from the walker
   * - ``rec_kind``
     - 2
     - 0 edge, 1 tile close, 2 mask write, 3 status
   * - ``rec_data``
     - 64
     - Edge: the record as received. Close: bit 16 fill rule, 15:0 origin {y, x}. Mask write: 23:16 address, 15:0 entry. Status: 31:0 status word

Fill-rule and origin records are absorbed by the ingress. Unknown records
are dropped there. ``accept_en`` from the sequencer is low during reset,
the clear sweep and BIST; the ingress then holds ``edge_tready`` low.

Walker to lanes
~~~~~~~~~~~~~~~

One channel per lane l, with valid and ready (ready: the lane's queue has
room).

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Width
     - Meaning
   * - ``upd_bank``
     - 1
     - Buffer to accumulate into
   * - ``upd_row``
     - 4
     - Pixel row r
   * - ``upd_pair``
     - 4
     - k, with the pixel p = 2k + l
   * - ``upd_cur``, ``upd_prev``
     - 16, 16
     - C_p and C_{p-1}: covered subscanlines whose column is p and p - 1 (``upd_prev`` is 0 for p = 0)
   * - ``upd_index``
     - 8
     - Mask-table index of the row
   * - ``upd_dir``
     - 1
     - 0 adds +1, 1 adds -1

The walker sends no update whose ``upd_cur`` and ``upd_prev`` are both
zero. Each lane reports ``mask_idle`` (no update waits to read or is reading
the table) and takes a table write (``mask_we``, ``mask_addr``,
``mask_wdata``) in any cycle in which the walker drives it; the walker drives
it only while both lanes are idle and it sends no update. Each lane reports
``lane_busy[b]``: an update of buffer b is queued or in its pipeline, up to
and including the cycle in which the macro samples its write.

Walker to left cover
~~~~~~~~~~~~~~~~~~~~

``lc_valid``, ``lc_bank``, ``lc_row`` (4), ``lc_mask`` (16), ``lc_dir``: at
most one row change per cycle, always accepted. ``lc_busy[b]`` is high while
a change of bank b is in the adder. Resolve reads a row of bank b as 16
six-bit counts (``lc_rd_bank``, ``lc_rd_row``, valid the next cycle), and
``lc_clr`` clears that row one cycle after the read.

Walker to sequencer
~~~~~~~~~~~~~~~~~~~

``seq_valid``, ``seq_ready``, ``seq_kind`` (0 close, 1 status),
``seq_data`` (close: fill rule and origin; status: the word). A close is
offered once every update and left-cover change of the edges before it has
been handed to the lanes and the left cover. Records are offered in stream
order. The sequencer gives ``bank_ready[b]``: buffer b is clear and no
resolve uses it, so the walker may send updates of b. The walker's own
accumulating bank starts at 0 after reset and toggles at each close it
offers. Because ``bank_ready`` names a bank and not a tile, a column walker
passes a close only after the sequencer has taken every earlier close, so
that the walkers are never more than one tile ahead of the sequencer.

Sequencer, resolve and the counter macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer accepts a close when the resolver can take a new tile, and
starts it once ``lane_busy[b]`` of both lanes and ``lc_busy[b]`` are low.
Resolve then reads every word of the four macros of buffer b on port A,
row by row and k = 0 to 15, one word per cycle, and each ``cov_rmw`` writes
zero to the word on port B one cycle after its read. The read data of the
even and odd macro of one half, registered at the macro pins, feeds that
half's prefix-sum slice. A status record is inserted into the same stream
after the last read of the tiles closed before it. Reads are issued only
with an egress credit.

Clocking, reset and modes
-------------------------

``core_clk`` (7.518 ns) and ``scan_clk`` (40 ns, shift mode only) both enter
on ``clk``; there are no other clocks. The counter and mask macros' clock
pins are on a branch of the tree about 0.8 ns ahead of the registers at the
slow corner, which covers most of the macros' input hold. Clock gates are
``sg13g2_slgcp_1`` behind ``cov_clock_gate``, with the test enable on
``scan_en``. In the ``func`` mode ``scan_en`` and ``scan_mode`` are held at
0; in ``shift`` both are 1 and only shift paths are timed.

The block is one level, implemented flat, so the sign-off's flat timing of
the layout is the block's own timing and no timing view of a lower level
enters it.

Sizes and margins
-----------------

Tile height
~~~~~~~~~~~

The tile height ``TILE_ROWS`` may be 12 to 16, and is set to the value whose
cell count after scan comes nearest the estimate of 31,000 cells. The scan
swap replaces each flip-flop by its scan twin one for one, so the count after
scan equals the count at synthesis. The trial synthesis (``make synth`` with
each value, at the RTL of the first full pass) gave:

.. list-table::
   :header-rows: 1

   * - ``TILE_ROWS``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Cell area after scan (um2)
   * - 12
     - 36,711
     - 8,584
     - 688,277
     - 811,620
   * - 13
     - 37,352
     - 8,776
     - 701,802
     - 827,997
   * - 14
     - 37,946
     - 8,968
     - 714,888
     - 843,863
   * - 15
     - 38,478
     - 9,160
     - 729,831
     - 861,585
   * - 16
     - 38,693
     - 9,352
     - 739,343
     - 873,841

``TILE_ROWS`` is 12. Every value lies 18 to 25% above the estimate, mainly
because the left cover (two banks of rows x 16 x 6-bit counts in flops)
and the walker's two sets of 16 crossing adders are larger than the first
estimate assumed. With 208 spare groups the netlist holds 37,916 cells.

Outline
~~~~~~~

Utilization is the standard-cell area of the placed scan netlist before the
clock tree, over the core area less the macro footprints, and starts at
54%. The ten macros take 826,387 um2 and the placed scan netlist
889,464 um2 of cells, so the core is

    A_core = 826,387 + 889,464 / 0.54 = 2,473,500 um2

which at 1.6:1 gives a core of 1,992.0 x 1,243.6 um and a die of
2,012.2 x 1,266.3 um. The floorplan description gives the regions and
their densities.

Counter read path
~~~~~~~~~~~~~~~~~

The counter macro's clock-to-output at the slow corner is 5.25 to 5.57 ns
over its Liberty table, 5.85 ns with the 5% derate. Of the 7.518 ns period,
0.22 ns is uncertainty and about 0.1 ns the read register's setup, which
leaves about 1.3 ns of wire from the macro pins to a read register placed
beside them. The macros' clock branch, about 0.8 ns early at the slow
corner, adds the same amount to the read path and takes it from the paths
into the macros, which keep over 3 ns of margin.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The counter macros need about 1.0 ns of hold on their data pins and 0.85 ns
on their address pins at the slow corner, and about 0.35 ns at the fast
corner. A write register beside the macro reaches its pin about 0.3 ns after
the clock edge, so the macro clock must arrive about 0.7 to 0.8 ns before
the registers' at the slow corner and 0.4 ns at the fast corner. Delay cells
in the channels cover what the early branch leaves.

Close latency
~~~~~~~~~~~~~

With the walker and lanes holding no earlier update, the previous resolve
finished and ``cov_tready`` high, a close record gives its first beat 8
cycles after it is on the west pins, which is the limit. The bench measures
it in ``test=workload``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - Close record on the west pins
   * - 1
     - Input register
   * - 2
     - Decoded into the walker's record register
   * - 3
     - Offered to the sequencer and taken; resolve starts
   * - 4
     - Address 0 and read enable at the four macros of the buffer
   * - 5
     - Read data registered at the macro pins
   * - 6
     - Prefix sum, fill rule and popcount of each half registered
   * - 7
     - Sum of the halves into the output register
   * - 8
     - First beat on the east pins

Queues
~~~~~~

The walker's edge queue holds eight edges. Over 3,000 random edges that
each cross two or more pixels per row, with the lanes always ready, the two
column walkers issued 1.99 updates per cycle with eight entries and 1.885
with four, because each walker can then run further ahead of the other on
edges with more pixels of its own parity. Each lane's update queue holds
eight updates; it absorbs the walkers' bursts, and the bench's workload run
measures the result at the ports.

Carry width
~~~~~~~~~~~

A row sum of one sample lies between -32 + 32 x -8 = -288 and
31 + 32 x 7 = 255. The 9-bit carry holds it modulo 512, and no value in that
range is a nonzero multiple of 512, so neither fill rule misreads it.

RTL freeze
----------

The RTL is frozen at commit 6c9f8df, after the first full pass from RTL to
a routed GDS and a whole sign-off run found no fault of the RTL. Since the
freeze, a change to ``rtl/`` needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``. Three such changes were made:
the walker's rule for passing a close, after a testbench sweep found
updates of a third tile in the buffer of the first (run record 10), the
mend of an ignored BIST read strobe that loaded ``bist_rdata`` and of the
asynchronous clear of the mask-table write registers (design review,
findings F1 and F2; run record 25), and the second stage of the mask-table
write register, which a reset at the edge that loads a write can no longer
leave with a mix of two writes (finding F3; run record 26). At the freeze the placed scan
netlist holds 891,342 um2 of standard cells before the clock tree. With
the 826,387 um2 of macros, 54% starting utilization gives a core of
2,477,291 um2, placed as 1,992.00 x 1,243.62 um inside a die of
2,012.16 x 1,266.30 um. This outline is fixed from the freeze on.
