Verification
============

The top-level testbench ``cov_raster_tb`` (``tb/cov_raster_tb.sv``) drives
``cov_raster`` through its ports alone. It plays a stream of west records
into the block, compares every east beat with an expected stream, and checks
the port rules of the interface description in every clock cycle. The
expected streams come from the reference model as case files in
``tests/cases``. A few directed sequences whose result needs no model are
built by the testbench itself. A run ends with ``BENCH PASS`` as its last
line. On the first fault it prints one ``BENCH FAIL`` line with the test, the
phase, the cycle, the time and what was expected and seen, and stops with
``$error``.

The checks on layout netlists that the testbench cannot make (scan shift
through every chain, current density of the grid) are described in the own
checks description.

The testbench assumes the default ``TILE_ROWS`` of 12 (192 beats per tile),
and fails a case whose first tile has another length. It takes the clock
period from ``+period_ns`` (7.518 ns by default).

Case files
----------

A case ``NAME`` is a pair of text files of hexadecimal words, one word a
line. Lines that begin with ``//`` are comments. Word 0 holds in its low 32
bits the number of words that follow. A case may hold up to 32,768 words in
each file.

.. list-table:: West stream (``NAME.west.hex``, 80-bit words)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 79:72
     - Idle cycles before the beat
   * - 71:65
     - Reserved, 0
   * - 64
     - Send the beat whatever ``edge_tready`` shows (a ready violation)
   * - 63:0
     - The record

.. list-table:: Expected east stream (``NAME.east.hex``, 72-bit words)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 71:40
     - Compare mask for ``cov_tdata``
   * - 39:34
     - Reserved, 0
   * - 33
     - ``cov_tuser``
   * - 32
     - ``cov_tlast``
   * - 31:0
     - ``cov_tdata``

A missing file, a count above 32,768, and a word that is missing or has a
reserved bit set fail the run. ``+cases=DIR`` reads the files from another
folder.

Stimulus
--------

The west sender drives beat i no earlier than after ``idle`` cycles with
``edge_tvalid`` low following beat i - 1. The first beat counts its idle
cycles from the cycle in which the sender starts. An ordinary beat then
waits for a cycle t such that ``edge_tready`` was high in cycle t - L, where
L is the sender's lag. L is ``READY_LAG`` (1, the ready latency of the
interface description) except in one step of the ``overflow`` run, which uses
a sender one cycle late. A flagged beat is driven exactly when its idle
cycles have passed. In cycles without a beat, ``edge_tdata`` carries
pseudo-random values.

``cov_tready`` is held high, except in the ``backpressure`` and ``xcheck``
runs and in the east stall of the ``overflow`` run. In the first two a
generator seeded by ``+seed`` drives it high in about five cycles of eight
and adds a stall of 20 to 319 cycles about once every 97 cycles. ``scan_en``
and ``scan_in`` are held at 0. ``scan_mode`` is held at 0 except in the last
step of the BIST run.

Edges that the testbench makes itself take their random values from a
generator of their own with a fixed seed, so they do not depend on the
block's timing.

Resets are asserted 0.37 of a period after a rising clock edge and released
0.61 of a period after one, so neither edge of ``rst_n`` meets the clock.
Each case starts from a reset whose clear sweep has ended, except where the
reset run below says otherwise. The mask table survives a reset, so each case
loads the entries it uses.

Checks in every cycle
---------------------

Each check looks at the values that the ports held in the cycle that has just
ended, sampled at the rising clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - East data
     - Each transferred beat equals the next expected one: ``cov_tdata`` under the mask, ``cov_tlast`` and ``cov_tuser`` exactly. A beat beyond the expected stream fails, and every stream is followed by 64 quiet cycles to catch one.
   * - East stability
     - After a cycle with ``cov_tvalid`` high and ``cov_tready`` low, ``cov_tvalid`` stays high and ``cov_tdata``, ``cov_tlast`` and ``cov_tuser`` keep their values.
   * - Reset
     - ``edge_tready`` and ``cov_tvalid`` are low 0.05 of a period after ``rst_n`` falls, before any clock edge, and stay low while ``rst_n`` is low.
   * - Clear sweep
     - After ``rst_n`` rises, ``edge_tready`` stays low for at least 256 cycles and ``cov_tvalid`` stays low until ``edge_tready`` first rises. While ``bist_en`` is high after the release, the 256 cycles count from its fall.
   * - BIST
     - ``edge_tready`` is low from the fourth consecutive cycle with ``bist_en`` high. Three cycles of lag are allowed because the BIST bus is registered.
   * - BIST read data
     - The word of a read strobe in cycle t is on ``bist_rdata`` in cycle t + 4, compared under a mask, and ``bist_rdata`` does not change in a cycle in which no read returns.
   * - Unknown values
     - From the second clock edge with ``rst_n`` low, ``edge_tready``, ``cov_tvalid``, ``cov_tlast`` and ``cov_tuser`` are never X or Z, and ``cov_tdata`` is not while ``cov_tvalid`` is high. Only a four-state simulator can see this.
   * - Tile timing
     - With ``cov_tready`` held high, every tile leaves in exactly 192 consecutive cycles, and no probe's close latency exceeds 8 cycles.
   * - Watchdog
     - A run fails when 20,000 cycles pass with no west beat sent and no east beat taken, or after 3,000,000 cycles.

Runs
----

A run is selected with ``+test=NAME``. The sign-off runs all twelve below in
the two-state simulator with ``+period_ns=7.518`` added.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Run
     - Cases
     - Purpose
   * - ``workload``
     - ``workload``, then the close probes and the three lane mixes
     - Sustained traffic with ``cov_tready`` high throughout, which also gives the activity for power. Prints the six figures below and the number of tile boundaries at which the east port idled.
   * - ``fill_rules``
     - ``fill_rules``
     - Nonzero and even-odd rules
   * - ``left_cover``
     - ``left_cover``
     - Crossings left of the tile
   * - ``saturation``
     - ``saturation``
     - Counter and left-cover saturation
   * - ``hazard``
     - ``hazard``
     - Updates of one pixel 1 to 4 cycles apart, and the read and clear of a word against the next tile
   * - ``backpressure``
     - ``backpressure``, ``workload``, ``status_order``
     - Random ``cov_tready`` (``+seed=3`` at sign-off), so the east port stalls and back-pressure reaches the west port, where the sender keeps the ready rule
   * - ``status_order``
     - ``status_order``, then four tiles of its own
     - Status words against tiles, sticky flags and the unknown-record flag. After a reset, four tiles are closed in consecutive beats, each followed by a status read, and the middle two hold only a wholly-left edge. Each status then passes resolve while the next tile adds left cover, once in each bank.
   * - ``mask_writes``
     - ``mask_writes``
     - Mask-table writes between edges that use the entry
   * - ``overflow``
     - ``overflow``, ``overflow_rate``, then the east stall
     - A burst of violations that the block must drop and flag as the model does, a full-rate stream that keeps the rule and loses nothing, and the ready latency at a full ingress (below)
   * - ``reset``
     - ``reset_a``, ``reset_b``
     - Reset in mid-traffic and after BIST (below)
   * - ``bist``
     - ``reset_b``
     - Every macro through the BIST port, then functional use after a reset, then a mask write sent while ``scan_mode`` is high (below)
   * - ``review``
     - ``review``, after the close probes
     - The directed cases of the design review and edges flatter than the dxdy field, then the timing sequences and the subscanline checks below. Prints the close latency of every tile and the rate of the 2:1 parity edge as plain lines.

A further run, ``xcheck``, needs no case file. It sends the close probes with
random ``cov_tready``, resets the block in the middle of a second pass and
sends them again. It is meant for the four-state simulator.

Close probes
~~~~~~~~~~~~

The probes are sent after the case, once its output has finished. Their
expected coverage is 0 or 16 in every pixel, so the testbench writes it
itself. Each pause is the largest idle count (255 cycles), and is doubled
with a repeated origin record where the previous tile's 192 beats must have
left before the close.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Probe
     - Records
     - Expected tile
   * - 1
     - Origin (x 0x3C, y 0x7F), close
     - Coverage 0
   * - 2
     - Edge +1 at x = -1 over every subscanline (left cover only), close after 64 cycles
     - Coverage 16 in every pixel
   * - 3
     - Mask write of entry 0 to 0xFFFF, edges +1 at x = 4 and -1 at x = 20 over the whole height, close after 100 cycles
     - Coverage 16 in pixels 4 to 19
   * - 4
     - Close, origin (x 0x11, y 0x22), close, in consecutive beats
     - Two tiles of coverage 0, the second beginning in the cycle after the first one's last beat

Entry 0 is the entry of a vertical edge on a pixel boundary (slope 0,
fraction 0). Its representative crossing lies 1/32 pixel right of the
boundary, where the first sample of the column lies, so every sample is at
or right of it and 0xFFFF is its value in any table. Probe 4 fails the run if
the east port idles between the two tiles.

Review timing
~~~~~~~~~~~~~

After the ``review`` case, the testbench finds its tile that holds a single
edge whose every row updates three pixels, two of one parity and one of the
other, with no crossing outside the tile (the 2:1 parity edge). It sends that
edge 16 times with alternating direction in one tile, so that the tile reads
zero, and prints the update rate measured as for ``updates_per_cycle``
below. It then sends a wholly-left edge (x = -4, every subscanline) closed at
once and followed by an empty tile, and a pair of opposite edges entering
from the right (x = 40, dx/dy = -2) closed at once and followed by an empty
tile, and prints the close latency of both. These closes follow an edge, so
the limit of 8 cycles does not apply to them.

Subscanline checks
~~~~~~~~~~~~~~~~~~

The ``review`` run then checks that every covered subscanline is counted in
exactly one pixel of its row. The expected values follow from the interface
description and are written by the testbench, not taken from the model.

Under the nonzero rule, with entry 0x08 written with its standard value
(0xA55A), a +1 edge at x = 5.5 and a -1 edge at x = 20.5 cross every
subscanline of the tile. Both representative crossings lie 17/32 pixel into
their column, where 8 of the 16 samples of a pixel lie at or right of them,
so every row must read 8 in pixels 5 and 20, 16 in pixels 6 to 19 and 0
elsewhere. Every pixel is compared.

Then 54 tiles each hold one +1 edge under the even-odd rule. The slopes are
0.0044, 0.5, 1, 2, 8, 31, 100, 255.99 and 256 - 2^-16 pixels per row, each
exact and moved by up to 1/16 pixel per row either way, in both signs, which
brings in the field's lower end of -256. First subscanline, length and x are
random, drawn until every representative crossing of the edge lies in
columns 0 to 30. Every crossing then targets a pixel at or left of pixel 31,
so pixel 31 must read the number of subscanlines that the edge crosses in the
row (16 in a row crossed in full). A subscanline counted twice or never
would leave its sample of pixel 31 with an even winding number. Every pixel
left of the row's first crossing column must read 0, and the other pixels are
not compared. The tiles follow each other without pause, each as an origin,
the edge and a close.

East stall
~~~~~~~~~~

After its two cases, the ``overflow`` run holds ``cov_tready`` low and sends
three tiles. The first (+1 at x = 4 and -1 at x = 20 over the full height)
and the second (+1 at x = -1) are closed and stop in the resolve, so the
first update of the third tile waits for a buffer. The third tile begins
with the edges of the first, and after a pause of 255 cycles a burst of 80
records follows at the highest rate that the sender's lag allows. Once
``edge_tready`` has been low for 64 cycles, ``cov_tready`` is released, and
the three tiles and a status read must arrive as expected.

The step runs twice. With the sender's lag of ``READY_LAG`` the burst holds
40 pairs of opposite full-height edges at whole-pixel x (1 to 30), so a lost
record would leave a winding number of 1 or -1 that shows in the coverage,
and the status word must read 0x4 (overflow clear). With a lag one cycle
longer, the burst edges have y_last < y_first and change no coverage. By the
flow-control rules of the interface description the FIFO is exactly full
after the one beat that a sender of lag 1 may add, so the second late beat
must be dropped and the status word must read 0x5 (overflow set). The late
sender acts only from the first record of the burst until ``edge_tready``
rises again. Each pass fails when ``edge_tready`` does not stay low for 64
cycles, or when the number of beats sent in and after the first cycle of
``edge_tready`` low differs from the sender's lag, and prints that number.

Reset run
~~~~~~~~~

#. ``reset_a`` is played, followed by 400 full-height vertical edges with no
   close, until a quarter of a tile past half of its east beats has been
   taken. ``rst_n`` is then asserted inside a tile's output, with edges still
   arriving. A close record is sent in the next cycle while ``rst_n`` is low,
   and must be ignored.
#. The sender is armed before the release, so the first beat after the sweep
   goes in the first cycle that ``edge_tready`` allows. The beats are an
   origin record, a close and a status read. The run checks that the first
   beat left in that cycle, that the tile carries the new origin and that the
   status word reads 0x4 (idle set, overflow clear). An origin record of
   (0, 0) then restores the reset value.
#. ``reset_b`` is played in full against its expected output.
#. With ``bist_en`` high, every word of the eight counter macros is written
   with a nonzero pattern. ``rst_n`` is asserted, then released together with
   ``bist_en`` at the same instant, and ``reset_b`` is played again. A sweep
   that missed a word would show in its coverage.
#. As step 4, but ``bist_en`` stays high for 40 cycles after ``rst_n`` rises,
   so ``edge_tready`` must stay low for 256 cycles after ``bist_en`` falls.
#. After a further reset, a close record is sent during the sweep as a ready
   violation. No east beat may follow, and a status read after the sweep must
   return exactly 0x5 (overflow and idle).

BIST run
~~~~~~~~

With ``bist_en`` high for four cycles before the first strobe, every word of
all ten macros is written through the BIST port, first on port A and then on
port B (the mask macros ignore ``bist_port``). After each pass every word is
read back on both ports, one read per cycle. The pattern holds the macro
number, the pass and the address, and the second pass inverts it, so that
each bit is seen at both values and a word written to the wrong macro or
address shows. The mask macros are compared on bits 15:0. Sixteen reads
spaced by 0 to 5 cycles show that ``bist_rdata`` holds between returns, and
reads of selects 10 to 15 must return 0. ``bist_en`` then falls, the block is
reset and ``reset_b`` is played against its expected output.

Last, entry 0 of the mask table is written with 0xFFFF. ``scan_mode`` is
raised with ``scan_en`` low, a mask write of entry 0 to 0x0000 is sent, and
``scan_mode`` falls once the write has had 64 cycles to land. Since
``scan_mode`` holds every functional SRAM enable low, the write must not
reach the table. The edges of probe 3 (+1 at x = 4 and -1 at x = 20 over
the whole height) are then closed in a tile that must cover pixels 4 to 19
alone. A write that reached the mask macro of either lane would change the
coverage next to the edges.

Reads at the edges of ``bist_en``, strobes that the BIST port ignores, and
resets in and after a session are left to the BIST edge bench (see `BIST
edge bench`_).

Figures
-------

The ``workload`` run prints six ``FIGURE`` lines. All six are measured at
the ports with ``cov_tready`` high throughout. A cycle is counted at the
rising edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Figure
     - Measurement
     - Sign-off limit
   * - ``close_latency_cycles``
     - Largest, over probes 1 to 4, of the cycle of the tile's first ``cov_tvalid`` minus the cycle of its close record on the west pins
     - at most 8
   * - ``resolve_cycles``
     - Largest, over every tile of the run, of the cycle of the last beat minus that of the first, plus one
     - at most 256
   * - ``updates_per_cycle``
     - U / (T_last - L - T_first), defined below
     - at least 1.95
   * - ``lane_pairs_updates_per_cycle``
     - The same, over the lane-pair mix
     - at least 1.95
   * - ``full_width_updates_per_cycle``
     - The same, over the full-width mix
     - at least 1.95
   * - ``short_edges_updates_per_cycle``
     - The same, over the short-edge mix
     - at least 1.95

U is the number of pixel updates of the ``workload`` case, counted by the
testbench from its edge records. For each edge and pixel row, the column of
every covered subscanline is taken from the row's representative line, as in
the interface description, and pixel p (0 to 31) counts once when column p or
column p - 1 holds a crossing. These are the updates
that reach the lanes, because an update is sent whenever C_p or C_{p-1} is
not empty, whatever the table makes of it. It is also the count under which
the interface description's 2:1 parity edge runs at 1.5 updates per cycle.
T_first is the cycle of the first edge record on the west pins, T_last the
cycle of the first beat of the case's last tile, and L the
``close_latency_cycles`` figure. The window opens a few cycles before the
first update and closes no earlier than the last tile closed, so the figure
errs low.

The ``workload`` case file also carries the reference model's own count,
which takes only updates whose mask m_p is not empty. The run prints the rate
under that count as a plain line. It is lower, because about one update in
nine of the case has an empty mask. The run fails when ``updates_per_cycle``
is below 1.95, after printing the figures.

After the close probes, the run measures the same rate on three mixes that
the testbench makes itself. Each mix has five tiles of at least 600 pixel
updates, and every edge lies wholly inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mix
     - Edges
   * - Lane pairs
     - Pairs of edges with dxdy = 4 over 4 rows from a row that is a multiple of 4, one from x = c + 1/8 and one from x = c + 9/8 with c even. The crossings of each row fill exactly four columns, so the first edge makes 12 updates in the even lane and 8 in the odd lane, and the second 8 and 12. The run fails when an edge of the mix has other counts.
   * - Full width
     - Random edges over 4 rows with abs(dxdy) from 7 to 8, which cross most of the tile's width
   * - Short edges
     - Random edges over 1 to 3 rows with abs(dxdy) from 2 to 3 at random positions

Starting the lane pairs at x = c + 1/2 would spread each row over five
columns, with equal counts in both lanes. The edges are sent in batches of
eight (lane pairs) or six, and each batch is sent again with every direction
reversed, so that every tile reads zero and no counter saturates. U counts
both copies. T_first is the cycle of the mix's first edge on the west pins,
T_last that of the first beat of its last tile, and L the
``close_latency_cycles`` figure of the run. The run fails when any of the
three figures is below 1.95, after printing all three.

Running
-------

``make sim`` builds the testbench in the two-state simulator and runs the
twelve runs of the sign-off. A second target in ``tools/sim.mk`` runs the
same twelve in the four-state simulator, and ``make xcheck`` runs ``xcheck``
there from unknown register and memory contents. Each writes a log per run
and a summary under ``build/sim``. A run passes there only when its last line
of its own is ``BENCH PASS``, its log holds no failure and the simulator
exits with 0. ``tools/README.rst`` names the simulators.

The BIST edge bench and the mask-table write check (both below) have
targets of their own:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Runs
   * - ``make bist-edges``
     - The BIST edge bench on the sources of all four steppings (``bist-edges-a0`` to ``bist-edges-d0`` one at a time)
   * - ``make bist-edges-negative``
     - The same bench on each stepping with ``tests/faults/bist_read_unqualified.patch``, which must fail
   * - ``make mask-write-check NETLIST=...``
     - The mask-table write check on one netlist
   * - ``make mask-write-synth``
     - The same on the synthesized netlists of A0, C0, D0, and B0 where it has been synthesized
   * - ``make mask-write-negative``
     - The same on A0 synthesized with the write registers cleared asynchronously, which must fail

``make ci`` runs ``bist-edges`` and ``mask-write-synth``. ``make signoff``
runs the bench of each stepping and the mask-table write check of its
final routed netlist among that stepping's own checks.

Results
-------

The figures below come from run ``test=workload`` of ``make sim`` on the RTL
and case files of this checkout, with ``TILE_ROWS`` at 12. Both simulators
gave the same cycle counts in every run.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - Value
     - Limit
     - Result
   * - ``updates_per_cycle``
     - 1.959 (7,449 updates in 3,802 cycles)
     - at least 1.95
     - met
   * - ``resolve_cycles``
     - 192
     - at most 256
     - met
   * - ``close_latency_cycles``
     - 8 (every probe)
     - at most 8
     - met
   * - Updates with a nonzero mask per cycle
     - 1.745 (6,636 updates)
     - none
     - shown only
   * - ``lane_pairs_updates_per_cycle``
     - 1.985 (3,200 updates in 1,612 cycles)
     - at least 1.95
     - met
   * - ``full_width_updates_per_cycle``
     - 1.955 (3,194 updates in 1,634 cycles)
     - at least 1.95
     - met
   * - ``short_edges_updates_per_cycle``
     - 1.973 (3,026 updates in 1,534 cycles)
     - at least 1.95
     - met

Run ``test=review`` gave 1.455 updates per cycle for the 2:1 parity edge
(576 updates in 396 cycles), against the 1.5 of the interface description,
and close latencies of 25 cycles after the wholly-left edge and 55 after the
edges from the right.

In run ``test=overflow``, the east stall with the sender's lag of 1 saw
``edge_tready`` first low in cycle 5,373, one beat in and after that cycle,
every tile as expected and a status word of 0x4. With a lag of 2 it was
first low in cycle 7,427, two beats arrived, the tiles were as expected and
the status word read 0x5, so the late beat was dropped and flagged.

The single-edge sweep of run ``test=review`` found a fault in the walker of
the RTL frozen at first, and now passes. Three tiles were sent back to back,
each as an origin, one edge and a close (edges 0x0d72602c0c000123,
0x0ecfe00b5400075d and 0x0392a03ac7fffc78 under even-odd). The walkers had
passed both close records before the sequencer took the first, so the third
tile's updates found their bank still marked ready for the first tile and
reached its buffer while it was being resolved. The two-state simulator
stopped in cycle 9,908 at the RTL assertion ``no_update_unready_bank`` of
``cov_walker``, and with assertions off the ports showed it:

.. code-block:: text

   BENCH FAIL test=review phase=single-edge sweep cycle=9951 time=74815.377 ns: beat 30:
   expected tdata 02800000 (mask ffffffff) tlast 0 tuser 0, got tdata 02800300 tlast 0 tuser 0

The interface description forbids this ("no update of the next tile reaches
that buffer until the whole buffer is clear"). A walker now passes a close
record only after the sequencer has taken every earlier one. The figures of
run ``test=workload`` did not change with the fix.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Run
     - Cycles
     - Two-state
     - Four-state
   * - ``test=workload``
     - 13,390
     - pass
     - pass
   * - ``test=fill_rules``
     - 2,236
     - pass
     - pass
   * - ``test=left_cover``
     - 2,185
     - pass
     - pass
   * - ``test=saturation``
     - 2,201
     - pass
     - pass
   * - ``test=hazard``
     - 2,096
     - pass
     - pass
   * - ``test=backpressure +seed=3``
     - 18,275
     - pass
     - pass
   * - ``test=status_order``
     - 3,394
     - pass
     - pass
   * - ``test=mask_writes``
     - 3,868
     - pass
     - pass
   * - ``test=overflow``
     - 8,133
     - pass
     - pass
   * - ``test=reset``
     - 11,275
     - pass
     - pass
   * - ``test=bist``
     - 17,699
     - pass
     - pass
   * - ``test=review``
     - 20,349
     - pass
     - pass
   * - ``test=xcheck``
     - 12,376
     - not run
     - pass

The twelve sign-off runs take about 1.1 seconds together in the two-state
simulator, after a build of about 40 seconds.

Fault checks
------------

Each check of the testbench was seen to fail once on a bad input: a
behavioural stand-in of the top with one fault compiled in at a time, a
wrapper of the RTL that leaves ``cov_tuser`` undriven for the four-state run,
and damaged case files. The checks of the subscanline, lane-mix and east
stall steps were seen to fail on a copy of the testbench with one fault in
its stimulus or its expected values, chosen at run time, on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Fault
     - Run
     - First failure
   * - ``edge_tready`` ignores ``bist_en``
     - ``bist``
     - edge_tready high 4 cycles into BIST
   * - Sweep of 200 cycles
     - ``reset``
     - edge_tready rose 204 cycles after release, the sweep takes 256
   * - ``cov_tvalid`` pulse during the sweep
     - ``status_order``
     - cov_tvalid high before the clear sweep ended
   * - BIST read latency of 3
     - ``bist``
     - bist_rdata 01fe0025, expected 00ff0000 under mask ffffffff
   * - ``cov_tdata`` bit 31 toggling while stalled
     - ``backpressure``
     - beat changed while stalled
   * - Reset taken only at the clock edge
     - ``reset``
     - rst_n did not clear edge_tready 1 cov_tvalid 0 at once
   * - First beat after the sweep dropped
     - ``reset``
     - beat 0: expected tdata 5aa50000, got tdata 00000000
   * - Decode stops after 100 records
     - ``workload``
     - stalled: 108 of 14641 west beats sent, 0 of 5760 east beats received
   * - One idle cycle inside each tile
     - ``fill_rules``
     - tile took 193 cycles from first to last beat with cov_tready high, not 192
   * - First beat of each tile 6 cycles late
     - ``workload``
     - probe 1: close latency 10 cycles, more than 8
   * - Each edge record held 12 cycles in decode
     - ``workload``
     - 1.256 pixel updates per cycle, less than 1.95
   * - ``cov_tuser`` undriven
     - ``xcheck``
     - control output unknown: ... cov_tuser x
   * - Case folder missing
     - ``fill_rules``
     - case file missing
   * - East file cut short
     - ``fill_rules``
     - word 100 missing or malformed
   * - Entry 0x08 written as 0xFFFF before the half-pixel edges
     - ``review``
     - beat 2: expected tdata 017a0800, got tdata 017a1000
   * - Each sweep edge sent twice, tiles 255 cycles apart
     - ``review``
     - beat 111: expected tdata 02800500 (mask ffffff00), got tdata 02800000
   * - +1 at x = 0 and -1 at x = 1 on row 0 of each sweep tile
     - ``review``
     - beat 0: expected tdata 02800000, got tdata 02800010
   * - 24 idle cycles before each first copy in the lane mixes
     - ``workload``
     - pixel updates per cycle below 1.95: lane_pairs 1.482 full_width 1.914 short_edges 0.628
   * - Lane pairs from x = c + 1/2
     - ``workload``
     - lane pair edge has 12 even and 12 odd updates
   * - ``cov_tready`` not held in the east stall
     - ``overflow``
     - edge_tready did not stay low for 64 cycles with the east port stalled
   * - Status after the late sender expected with overflow clear
     - ``overflow``
     - beat 576: expected tdata 00000004, got tdata 00000005

The BIST edge bench and the mask-table write check each fail on a copy of
the RTL with one fault from ``tests/faults``, kept as a make target:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Fault
     - Target
     - Failure
   * - ``bist_read_unqualified``: every BIST read strobe enters the read return, also one that the port ignores
     - ``make bist-edges-negative``, on each stepping
     - ``ignored_reads``, ``empty_selects`` and ``reset_in_bist`` fail with ``bist_rdata`` changing. ``ignored_reads``, strobe in E+1 with ``bist_en`` rising in E: bist_rdata changed from 33333333 to 11111111, 4 cycles after the ignored read strobe. ``edge_reads`` passes it and is a listed miss
   * - ``mask_write_async``: the mask-table write enable, address and data clear asynchronously
     - ``make mask-write-negative``, on A0's synthesized netlist
     - ``A_WEN``, ``A_ADDR`` and ``A_DIN`` of both mask macros: clears asynchronously (RESET_B from u_reset_sync.u_bypass)

Surviving mutants
-----------------

The mutant check of A0's sign-off leaves three mutants that no run catches.
None of them changes a port value that the interface description defines,
so no run can catch them, and each is proved so below. The proof files keep
the number under which each mutant was first drawn, given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 30
     - ``r_bank`` of ``cov_resolve`` has no reset (``formal/mutant_29.*``)
     - Differs only in ``cov_tdata`` while ``cov_tvalid`` is low, proved by induction
   * - 97
     - ``!r_status`` stuck at 1 in ``cov_resolve``, which issues its left-cover read for a status beat as well (``formal/mutant_98.*``)
     - Differs only in ``cov_tdata`` while ``cov_tvalid`` is low, proved by induction
   * - 105
     - ``bank_ready[0]`` of ``cov_sequencer`` stuck at 1, so the sequencer takes a close into buffer 0 without waiting for it (``formal/mutant_106.*``)
     - Equivalent, proved by induction on ``cov_sequencer`` and ``cov_resolve``

The draw replaces a mutant that its own proof removes with one drawn after
the others, and it follows the RTL, so a number can move when either
changes. The sign-off's own run proves mutant 10, the egress FIFO without
reset, equivalent, so it does not survive.

The last step of the ``bist`` run catches a mutant in which the functional
enable of lane 1's mask macro ignores ``sram_hold``. Such a change acts only
while ``sram_hold`` is high. That holds during BIST and in the cycles next
to it, after which the table is undefined, and while ``scan_mode`` is high.
Records are still taken with ``scan_mode`` high and ``scan_en`` low, so a
mask write sent then reaches lane 1's macro in the mutant and neither macro
in the design. The mutant fails the ``bist`` run at the beat of pixels 4
and 5 in the tile that follows.

Mutant 105 changes nothing. The sequencer takes a close only when no earlier
close is pending. A close into buffer b is followed by one into the other
buffer, which stays pending until the resolve of b has issued its last read.
In the next cycle the resolve is free and reports the end of b's tile, which
sets ``bank_ready[b]`` at that cycle's edge, and the pending close starts no
earlier than that cycle. The next close into b can therefore be taken one
cycle later at the earliest, when ``bank_ready[b]`` is already set, so the
term never decides. Runs of back-to-back empty tiles do not change this.
The argument needs the resolve's end-of-tile report, so the sequencer alone
does not decide it. With ``tile_ready``, ``tile_done`` and
``tile_done_bank`` as free inputs, the mutant takes a close into buffer 0
two cycles after the clear sweep ends, before any report of buffer 0's
tile. The proof therefore holds ``cov_sequencer`` and ``cov_resolve``
together.

Mutant 97 loads the left-cover data and the clear address of ``cov_left_cover`` again when a
status beat passes the read stage. The first word of every tile row loads both again at its own
read, one cycle before the prefix stage and the clear use them, so a tile never sees the extra
value. It reaches only the coverage sums that the prefix stage forms outside a coverage beat, and
the egress loads those into ``cov_tdata`` while ``cov_tvalid`` is low. Mutant 30 loads ``r_bank``
at every clock edge, so a reset that spans an edge loads it with ``res_bank``, which is 0 in reset.
With ``scan_mode`` high the reset synchronizer is bypassed, and a reset pulse that spans no edge
leaves the old ``r_bank`` in place. The next edge copies it into ``p_bank``, which chooses the
counter words of an invalid prefix stage, and again only ``cov_tdata`` differs, while
``cov_tvalid`` is low. The interface description gives ``cov_tdata`` no value then, and the
testbench does not compare it.

These statements are proved with Yosys and SBY (``make mutant-proofs``). Each miter holds the
design and the mutant side by side and compares, in every cycle, every signal that leaves the
blocks under check for the rest of the top, and ``cov_tdata`` only while ``cov_tvalid`` is high.
The miter of mutant 105 holds ``cov_sequencer`` and ``cov_resolve`` and compares every output of
both blocks in every cycle, the signals between the two blocks included.
The mutant is made at run time from the committed RTL by a patch in ``formal/``, and the module
name of the copy is changed so that both can be read together. The miters hold the blocks at
the default ``TILE_ROWS`` of 12.

Every input of the blocks is free in every cycle, including ``rst_n`` of the blocks (the
synchronized reset), ``scan_en`` and the counter read data, which covers anything the rest of
the top can drive. The only assumption on an input is that the reset is asserted until the
first clock edge, as at power-up. The model differs from the RTL in three points:

- The row clock gates of ``cov_left_cover`` are taken as load enables (gate enable or
  ``scan_en``), which is what the gate cell does at each rising edge. A ``sed`` in the
  ``.sby`` file makes this change and checks that it took.
- A left-cover read of a row past the last one has no defined value in the RTL. The model
  gives it any value, chosen anew in every cycle and separately for each copy.
- The blocks' own assertions are removed, because they assume the rest of the top.

Only the third point applies to mutant 105, whose miter holds no left cover. Its free inputs
include ``credit_return``, so the proof holds for any order of credit returns, including ones
that the egress never makes.

Asynchronous resets are modelled in one of two ways. A cycle model (SBY's default,
``async2sync``) covers resets that span a clock edge. A model with the clock as a free input
(``multiclock on``) also covers a reset asserted and released between two edges, which is
what the scan-mode bypass allows. Every flip-flop of the three blocks of mutant 97 has a reset
in both copies. After a pulse between two edges both copies are in their reset state, and the
cycle model reaches the same state in the cycle that follows a reset held across an edge, so
the cycle model covers the pulse. The free-clock model is proved as well, in two parts as for
mutant 30. The same holds for mutant 105, which changes one term of ``seq_ready`` and no
flip-flop, and every flip-flop of ``cov_sequencer`` and ``cov_resolve`` has a reset. Its miter is
small enough that the free-clock model is proved in one piece. Mutant 30 removes one of the
resets of the three blocks, so its pulse case rests on the free-clock model.

The free-clock model of all three blocks did not finish, so the pulse case of mutant 30 is
proved in two parts. The miter of ``cov_resolve`` and ``cov_egress`` takes the left-cover read
data as an input shared by both copies. It compares ``lc_rd_en``, ``lc_rd_row`` and ``lc_clr``
in every cycle, and ``lc_rd_bank`` while ``lc_rd_en`` is high, and it shows that a read row is
always below ``TILE_ROWS``. A second miter of two copies of ``cov_left_cover`` then shows that
the read data and ``lc_busy`` stay equal when the copies receive the same inputs except for
``lc_rd_bank`` while ``lc_rd_en`` is low, with the read row taken from the first proof. The two
parts together give the miter of all three blocks.

Mutant 97's free-clock proof is split the same way, with the difference that the mutant
reads the left cover in more cycles than the design. The miter of ``cov_resolve`` and
``cov_egress`` takes one left-cover read data input per copy, equal in the cycle after a read of
the design. It shows that the mutant reads whenever the design does, that ``lc_rd_bank``,
``lc_rd_row`` and ``lc_clr`` are equal in every cycle, that a read of the design is below
``TILE_ROWS``, and that ``lc_clr`` follows a read of the design at the last edge. A second
miter of two copies of ``cov_left_cover``, the second of which may read in any further cycle,
shows that ``lc_busy``, the counts and the change register are equal in every cycle, and the
read data and clear address are equal after a read of the design. The control outputs of the
resolve do not depend on the read data, so the first proof's assumption on the data does not
restrict what the second proof takes from it.

Every proof is a k-induction of the SMT solver on assertions that strengthen the comparison.
They state which registers of the copies are equal, and under which condition the others are.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Strengthening assertions
   * - 97
     - Every register of ``cov_resolve`` is equal except the coverage sums, which are equal with a coverage beat in the egress stage. The left-cover counts and change register are equal, and the read data and clear address are equal while the prefix stage holds the first word of a row. The FIFO, its pointers and count, and the output register except ``cov_tdata`` are equal. A tile's row (``row``, the issued address and ``r_row``) is below ``TILE_ROWS``
   * - 30
     - As for 97, except that ``r_bank`` and ``p_bank`` are equal only with a valid beat in their stage, and the left-cover read data and clear address are equal in every cycle
   * - 30, left cover alone
     - Every register of the two copies is equal
   * - 97, free clock
     - As for 97 without the left cover, with the read data taken as equal after a read of the design. The prefix stage holds the first word of a tile row only after a read of the design at the last edge. The two copies of ``cov_left_cover`` have equal counts and change register, and equal read data and clear address after a read of the design
   * - 105
     - Every register of the two copies is equal. In the design copy, before the clear sweep ends no close is pending, ``next_bank`` is 0 and ``cov_resolve`` is idle with no read issued. A pending close is for the other buffer than ``next_bank``, and a tile's last read comes with ``res_read`` while the resolve is idle. After the sweep, the buffer of the last tile started is ready, or is the bank of the tile under way, or is reported done in this cycle, and with no close pending ``bank_ready[next_bank]`` is set

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Mutant
     - Check
     - Method
     - Result
   * - 97
     - ``cov_resolve``, ``cov_left_cover`` and ``cov_egress``, cycle model
     - k-induction, depth 1
     - Proved in 11 min 35 s
   * - 97
     - As above with ``TILE_ROWS`` of 2 and ``cov_tdata`` compared in every cycle, which must fail
     - Bounded, 12 cycles
     - Differs in cycle 7, with ``cov_tvalid`` low (3 min 27 s)
   * - 97
     - ``cov_resolve`` and ``cov_egress``, free clock, read data equal after a read of the design
     - k-induction, depth 4 (two clock cycles)
     - Proved in 22 s
   * - 97
     - Two copies of ``cov_left_cover``, the mutant's reading in any further cycle, free clock
     - k-induction, depth 4
     - Proved in 7 min 13 s
   * - 97
     - As above with ``lc_clr`` free and ``TILE_ROWS`` of 2, which must fail
     - Bounded, 8 steps
     - The counts differ in step 5 (3 s)
   * - 97
     - ``cov_resolve`` and ``cov_egress``, free clock, read data of the copies free in every cycle, which must fail
     - Bounded, 12 steps
     - The coverage sums differ with a coverage beat in step 9 (22 s)
   * - 30
     - ``cov_resolve``, ``cov_left_cover`` and ``cov_egress``, cycle model
     - k-induction, depth 1
     - Proved in 12 min 8 s
   * - 30
     - ``cov_resolve`` and ``cov_egress``, free clock
     - k-induction, depth 4 (two clock cycles)
     - Proved in 17 s
   * - 30
     - Two copies of ``cov_left_cover``, ``lc_rd_bank`` free while ``lc_rd_en`` is low, free clock
     - k-induction, depth 4
     - Proved in 9 min 17 s
   * - 30
     - As above with ``lc_rd_bank`` free in every cycle and ``TILE_ROWS`` of 2, which must fail
     - Bounded, 6 steps
     - The clear address differs in step 2 (2 s)
   * - 30
     - ``cov_resolve`` and ``cov_egress``, free clock, ``cov_tdata`` compared in every cycle, which must fail
     - Bounded, 16 steps
     - Differs in step 11 after a reset pulse that spans no edge, with ``cov_tvalid`` low (33 s)
   * - 30
     - ``cov_resolve``, ``cov_left_cover`` and ``cov_egress``, free clock
     - k-induction, depth 4
     - Stopped unfinished after 17 minutes (an earlier run, not part of ``make mutant-proofs``)
   * - 105
     - ``cov_sequencer`` and ``cov_resolve``, cycle model
     - k-induction, depth 1
     - Proved in 4 s
   * - 105
     - As above, free clock
     - k-induction, depth 4 (two clock cycles)
     - Proved in 5 s
   * - 105
     - ``cov_sequencer`` alone with ``tile_ready``, ``tile_done`` and ``tile_done_bank`` free, which must fail
     - Bounded, 270 cycles
     - ``seq_ready`` differs in cycle 260, a close into buffer 0 with ``bank_ready`` at 00 (27 s)

The times are those of ``make mutant-proofs`` in run record 16 (exit 0 in
46 minutes on two CPUs). The proofs read only ``cov_resolve``,
``cov_left_cover``, ``cov_egress`` and ``cov_sequencer``, whose sources
are those of this checkout.

The checks that must fail use ABC's bounded check. The one of mutant 97 runs at ``TILE_ROWS`` of
2, because at 12 neither ABC nor the SMT solver got past cycle 5 in 30 minutes. In the failing
trace of mutant 30, ``rst_n`` falls in the step of a rising edge and rises before the next one,
``p_bank`` of the mutant takes the ``r_bank`` of the tile before the
pulse, and ``cov_tdata`` differs two edges later with ``cov_tvalid`` low.

The earlier attempts, a bounded check of mutant 97 at ``TILE_ROWS`` of 2 and property-directed
reachability of mutants 97 and 30 at 12 without strengthening assertions, are replaced by these
proofs. The PDR runs stopped unfinished after 20 minutes. A bounded check of mutant 105's miter
with the end-of-tile report delayed by one cycle in both copies, which makes the guard decide at
the end of the first tile (near cycle 455), stopped unfinished at its 30-minute limit and is not
kept, so the task that must fail for mutant 105 is the sequencer alone.

Equivalence with the RTL
------------------------

Two comparisons hold the netlists to the RTL. The equivalence run is a proof
of the whole block, and the ``rtl`` check of the sign-off compares the routed
netlist with the RTL register by register.

Equivalence run
~~~~~~~~~~~~~~~

The equivalence run is a complete proof, not a bounded check, so it has no
depth. It pairs no registers by name and takes the intermediate netlists of
synthesis as hints. The run passes only when a separate proof checker has
accepted the proof that it writes. No reset is applied. For every start state
of the netlist there is a start state of the RTL that gives the same outputs
and macro inputs in every later cycle, so every run that begins with a reset
is covered as well.

The proof holds under these assumptions:

- ``scan_en`` is held at 0. Scan shift is covered by its own simulation.
- Where the RTL leaves a value unknown (a constant with x bits, an index past
  the end of an array), the netlist may take either value.
- The ten macros are compared at their pins only.
- Pulses on clocks and resets that the RTL cannot make are looked for on a
  best-effort basis only.

.. list-table::
   :header-rows: 1
   :widths: 34 16 26 12 12

   * - Netlist
     - Reference
     - Entry
     - Result
     - Wall (s)
   * - Synthesized A0
     - RTL
     - ``make equiv``
     - equivalent
     - 26
   * - Routed A0, ``scan_out`` removed
     - RTL
     - ``make equiv EQ_NETLIST=... EQ_REMOVE_PORTS=scan_out``
     - equivalent
     - 50
   * - Routed B0, ``scan_out`` removed
     - patched RTL
     - the equivalence step of ``make b0-equiv``
     - equivalent
     - 164

The figures come from one run of each on one core, outside ``make``, on the
RTL and synthesis of commit 6e620d2, which this layout keeps. For B0 the intermediate
netlists of A0's synthesis guide the match only in part, because B0's status
bit 8 has no partner in them, and the proof was completed without them there.

Register comparison of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rtl`` check pairs the registers of the routed netlist with those of the
RTL by name, and proves each next state equal from matching start states.
Synthesis keeps every register under its RTL name and polarity. In the walker
it merged, inverted and re-encoded none, and it removed only bits 3 to 0 of
``f_middle`` in each lane. Nothing reads them, and the row step adds 16 times
``f_dxdy``, so they never carry into bit 4. The check accepts these removals.

Four registers of the edge queue are one-bit unpacked arrays:

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - Register
     - Flops
     - Written from
     - Read by
   * - ``q_rows``
     - 8
     - ``s1_rows``
     - Fetch of both lanes
   * - ``q_dir``
     - 8
     - ``s1_data[61]``
     - ``f_dir`` of both lanes
   * - ``q_bank``
     - 8
     - ``s1_bank``
     - ``f_bank`` of both lanes
   * - ``q_flag``
     - 8
     - Marker sent or mask entry written
     - Queue head, fetch, sequencer channel, mask write

Synthesis names each of their flops after its entry, so ``q_bank[0]`` holds
entry 0. The sign-off reads each of these arrays as one vector with entry 0 in
its top bit, so ``q_bank[0]`` stands for entry 0 in the netlist and for entry
7 in the RTL, and ``q_bank[1]`` for entries 1 and 6. The ``[[retimed]]`` entry
of both sign-off configurations therefore lists these four arrays and nothing
else of the walker. Declared as packed vectors, the arrays need no entry: a
trial build of the RTL with that declaration alone passed the ``rtl`` check
against the same A0 layout with no ``[[retimed]]`` entry. The RTL was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - ``[[retimed]]``
     - Stepping
     - ``rtl`` check
   * - None
     - A0
     - Fail: 298 of 8,497 next states differ, all in the walker (the 32 array flops and the registers that they feed), and 110 are undecided
   * - ``u_walker.*``
     - A0
     - Pass: 8,502 of 8,505 next states proved, no difference in 64 random runs of 20,000 cycles
   * - None
     - B0
     - Fail: 299 of 8,502 next states differ, the same registers as in A0 and ``mask_addr[0]``
   * - The four arrays
     - A0
     - Pass: 8,499 of 8,503 next states proved, no difference in 64 random runs of 20,000 cycles
   * - The four arrays
     - B0
     - Pass: 8,504 of 8,508 next states proved, no difference in 64 random runs of 20,000 cycles
   * - ``q_rows``, ``q_dir``, ``q_flag``
     - A0
     - Fail: 10 of 8,503 next states differ, exactly ``q_bank[0]`` to ``q_bank[7]`` and ``f_bank`` of both lanes

In the passing runs with the four arrays, bits 1 and 2 of ``w_runs`` in both
lanes are left undecided by the proof and rest on the random runs. Which bits
stay undecided changes from run to run. The figures come from runs of the
``rtl`` check alone on the routed A0 and B0 netlists of the sign-off build.

BIST edge bench
---------------

The locked bench has no BIST read strobed in the last cycle of
``bist_en``, whose return lands after ``bist_en`` has fallen, and no BIST
read after a reset that follows a BIST session (design review D5).
``tests/bist_edges_tb.sv`` is a bench of the block, written from the
interface description (section "BIST access"), that has them, together
with resets inside a session and read strobes that the port ignores
(design review F1). ``make bist-edges`` runs its five runs on the sources
of each stepping at that stepping's period.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Cases
   * - ``edge_reads``
     - Every macro and port; a read at each offset from six cycles before the last cycle of ``bist_en`` to two after it, each in a session of its own, after two writes
   * - ``empty_selects``
     - Selects 10 to 15 at the same offsets, each after a read of a nonzero word
   * - ``reset_after_bist``
     - A session that ends with a last-cycle read, a reset and its clear sweep, then a session that reads the old words (mask words kept, counters zero) and new ones; six variants of the second session's first read, one inside the sweep
   * - ``reset_in_bist``
     - A reset asserted inside a session, one to four cycles after a read, with ``bist_en`` falling during the reset, held across its release or falling on it; then a session after the sweep
   * - ``ignored_reads``
     - Reads leave 33333333 on ``bist_rdata`` and 11111111 at the output of macro 0, port A. A read of word 20 of that port (22222222) is then strobed where the port ignores it, once each in the cycle after ``bist_en`` rises, in the first cycle of ``bist_en`` low and after 21 cycles of ``bist_en`` low, and ``bist_rdata`` must hold 33333333 throughout. A read of the word inside a session must then return 22222222

The bench classifies every strobe by the rule of the interface
description. A strobe in cycle t acts only when ``bist_en`` is high in
cycles t - 2, t - 1 and t, and not before the fifth rising edge of ``clk``
after a release. A read that acts on a word that the bench knows is checked
on ``bist_rdata`` four cycles later, and ``bist_rdata`` must then hold until
the next return. A read that the rule ignores is no read, so the hold check
stays armed through it. A read that acts on a word that the bench does not
know is traced only, and the hold check is off until the next checked read.
Such words are counter words between a reset and the end of its clear
sweep, and words written in the three cycles before a reset.
``bist_rdata`` must be zero during a reset and until the next return. A
failing run ends with ``$finish``, so that the trace file is closed.

Each run prints its reads checked, traced only and ignored, its writes and
its cycles. The counts are the same on all four steppings:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - Run
     - Reads checked
     - Traced only
     - Ignored
     - Writes
     - Cycles
   * - ``edge_reads``
     - 342
     - 0
     - 144
     - 324
     - 4,737
   * - ``empty_selects``
     - 96
     - 0
     - 12
     - 54
     - 1,176
   * - ``reset_after_bist``
     - 404
     - 16
     - 0
     - 261
     - 2,744
   * - ``reset_in_bist``
     - 567
     - 37
     - 4
     - 368
     - 3,516
   * - ``ignored_reads``
     - 3
     - 0
     - 3
     - 3
     - 382

``make bist-edges`` passes every run on every stepping, in about 75 s.

``make bist-edges-negative`` applies ``tests/faults/bist_read_unqualified.patch``
to a copy of each stepping's sources. With it every read strobe enters the
read return, also one that the port ignores, so an ignored read loads
``bist_rdata`` with the last output of the selected port.
``ignored_reads``, ``empty_selects`` and ``reset_in_bist`` must fail with
``bist_rdata`` changing. ``edge_reads`` passes the fault, since each of its
ignored reads selects the port whose last word ``bist_rdata`` already
holds. It is kept as a listed miss, and the target fails when it no longer
passes the fault, so that the list stays true. Each stepping gives the same
line, shown for A0:

.. code-block:: text

   a0: bist_read_unqualified fails ignored_reads empty_selects reset_in_bist with bist_rdata changing, and the listed miss edge_reads passes it. ignored_reads, strobe in E+1 with bist_en rising in E: bist_rdata changed from 33333333 to 11111111, 4 cycles after the ignored read strobe

Ignored writes are not checked. The interface description's rule that an
ignored strobe changes no macro is therefore held for reads alone, through
``bist_rdata``. The bench has run only in Verilator.

Mask-table write check
----------------------

The mask table keeps its words through a reset, and a reset during a table
write may change only the word that the write in flight targets (interface
description, section "Reset"). The walker therefore writes the table from
two register stages. The first (``table_we``, ``table_addr``,
``table_wdata``) loads the head entry from registers that the reset clears
asynchronously, so a reset that arrives inside the setup or hold window of
its edge can leave it with any mix of two writes. The second (``mask_we``,
``mask_addr``, ``mask_wdata``) drives the macros and loads only from the
first. Its enable clears synchronously, and its address and data have no
reset. At the edge where a reset arrives, the second stage therefore takes
the write that the first stage held a cycle earlier, or no write, and what
the first stage takes at that edge is never written, because ``mask_we``
clears at the next one. On D0 the second stage's clock gate takes its
enable from ``table_we``.

``scripts/check_mask_write.py`` holds a gate netlist to this for both mask
macros, from the netlist and the Liberty functions of its cells and
macros:

#. ``A_WEN`` is traced back through logic cells to the flip-flops that
   drive it, whose clear and preset must be tied inactive.
#. ``A_WEN`` is set to 1 and the constants that follow are propagated.
   ``A_MEN``, ``A_ADDR``, ``A_DIN``, ``A_BM`` and ``A_BIST_EN`` are then
   traced through the cells whose outputs still vary.
#. Every source reached must be such a flip-flop, clocked from ``clk`` on
   the rising edge through buffers, inverters and clock gates, or be
   allowed by name for its pin group.
#. For ``A_WEN``, ``A_ADDR`` and ``A_DIN``, the inputs that set what those
   flip-flops load and the enables of the clock gates on their clocks are
   traced again, with ``scan_en`` and ``scan_mode`` held low, so that a
   scan flip-flop's scan data is left out. Every source must
   again be a flip-flop without an asynchronous clear or preset. The one
   exception is a source of the write enable's flip-flop whose reset value
   alone makes that flip-flop load 0, which is a synchronous clear.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Pin group
     - Allowed source
     - Reason
   * - ``A_MEN``
     - ``u_bist.enable_q[*]``
     - The BIST hold, which holds the functional enables low. It is nonzero only in a BIST session and the two cycles after it, when no table write can start, and the table is undefined after it
   * - ``A_MEN``
     - ``scan_mode``
     - Static test mode, after which the table is undefined
   * - ``A_BIST_EN``
     - ``u_bist.enable_q[1]``
     - The BIST select, the stage of the BIST hold that drives the macros

An allowance that matches no source fails the check, so the list cannot
grow wider than the netlist needs. A primary input, a latch or other
sequential cell, a clock that is not ``clk`` or a falling-edge clock among
the sources, a missing macro, an unconnected pin and a cell function that
cannot be read also fail it. Each mask macro passes with these lines after
its instance name:

.. code-block:: text

   A_WEN pass: u_walker.mask_we
   A_WEN stage pass: loads from u_walker.table_we; cleared synchronously by u_reset_sync.second_q
   A_MEN pass: allowed scan_mode, u_bist.enable_q[0..3]
   A_ADDR pass: u_walker.mask_addr[0..7]
   A_ADDR stage pass: loads from u_walker.table_we, u_walker.mask_addr[0..7], u_walker.table_addr[0..7]
   A_DIN pass: u_walker.mask_wdata[0..15]
   A_DIN stage pass: loads from u_walker.table_we, u_walker.mask_wdata[0..15], u_walker.table_wdata[0..15]
   A_BM pass: constant
   A_BIST_EN pass: allowed u_bist.enable_q[1]

On D0 the address and data registers are clocked through
``u_walker.u_gate_mask_write`` and load from ``table_addr`` and
``table_wdata`` alone, and their stage lines add "clock gate enables from
u_walker.table_we".

``make mask-write-check NETLIST=...`` checks one netlist and is an own
check of every stepping on its final routed netlist. ``make
mask-write-synth`` checks the synthesized netlists of A0, C0 and D0, and
B0's where it has been synthesized (it says so where it has not), and is
part of ``make ci``. ``make mask-write-negative`` synthesizes A0 with each
of two faults and requires the check to fail on ``A_WEN``, ``A_ADDR`` and
``A_DIN`` of both macros for the fault's own reason:

- ``tests/faults/mask_write_async.patch`` clears the second stage
  asynchronously. Each of the six fails with "clears asynchronously
  (RESET_B from u_reset_sync.u_bypass)".
- ``tests/faults/mask_write_one_stage.patch`` drives the macros from one
  stage that loads the head entry, as the design did before the second
  stage was added. Each of the six fails its stage line, for example
  "u_walker.mask_we loads from g_lane[0].u_lane.mask_busy, ...,
  u_walker.q_head[0..3], ... which clears asynchronously".

The check is structural and cannot see the following:

- Glitches inside a cell are assumed absent, and a reset is taken to reach
  every register that it clears before the next rising edge.
- An allowed source is accepted by its name and reason, not proved.
- ``A_REN``, ``A_DLY``, the clock pins and the BIST-side pins are not
  checked, nor what the registers of the first stage load from.

Where the trace reaches more sources than the write can use, the result is
a false FAIL, never a false pass.

Reset-window simulation
-----------------------

``tests/reset_window_tb.sv`` runs a gate netlist in the four-state
simulator with the kit's models of its logic cells and macros, and with the
project's own models of its sequential cells (``tests/models``), which let
the testbench open a window around one rising edge of ``clk``. The
testbench records the input of every flip-flop and clock-gate latch with
``rst_n`` high, then drops ``rst_n`` a quarter period before the edge. At
that edge every such cell whose asynchronous clear is not asserted takes
either the recorded input or its input at the edge, chosen from its
instance name, the pattern and the edge. A cell that the reset clears takes
its reset value as usual. This is a reset that arrives inside the setup or
hold window of the edge, where every register whose input changes can
settle to either value.

The testbench drives the pins only. After reset and the clear sweep it
loads all 256 words of both mask macros with e(a) = {a, a} XOR 0x149A
(0x4FC1 at 0x5B) and reads them back through BIST. Two mask-table write
records sent in consecutive cycles without a reset (0x59 with 0xAAAA, then
0x5A with 0x5555) show at which edges the writes reach the macros. Then,
for every edge from the one that takes the first record (edge 0) to edge
15, and for 12 patterns (every cell takes the recorded input, every cell
takes the input at the edge, and ten seeded draws), it sends the two
records, opens the window at that edge, holds ``rst_n`` low for three
cycles, waits for the clear sweep and reads both macros through BIST. Every
word that neither record addresses must read its loaded entry, and words
0x59 and 0x5A their old or their new entry. The block is then reset after
BIST and the two words are written back. The run fails if the window ends
less than four edges after the last write.

``scripts/reset_window.py`` prepares each run. It takes the cell types from
the netlist, fails on any flip-flop, latch or clock gate of the kit's
Liberty files that has no model in ``tests/models`` and on any cell that is
in none of the Liberty files, and writes a copy of the kit's cell models
without the modelled cells into the run's build folder.

``make reset-window NETLIST=...`` runs one netlist and passes only on
"RESET WINDOW PASS" with no failure line. It is an own check of every
stepping on its final routed netlist, and ``make ci`` runs it on A0's
synthesized netlist. ``make reset-window-negative`` synthesizes A0 with
``tests/faults/mask_write_one_stage.patch``, the single write register
stage, and requires the run to fail on a word that neither record
addresses. It also requires the run to stop before the simulation when the
model of ``sg13g2_dfrbpq_1`` is taken away. The synthesized netlists gave
(run record 26):

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Netlist
     - Writes at edges
     - Result
   * - A0, one write stage (the negative)
     - 5, 8
     - Fails in 10 of 192 scenarios, all at edge 4. Words 0x5B and 0x58, which no record addresses, read for example 0x2E88 for 0x4FC1 (seeds 1, 6, 8 and 10)
   * - C0 and D0 before the second stage
     - 5, 8
     - Fail at edge 4 on 0x5B and 0x58 in the same way (C0 with the same seeds as A0, D0 with seeds 1, 7, 8 and 10)
   * - A0, B0, C0 and D0
     - 6, 9
     - Pass, 192 of 192 scenarios. Cells differ between their two inputs at edges 4, 5, 7 and 8

The model is limited as follows:

- Whether a draw lands on a word that no record addresses is a matter of
  chance, about one in four for A0's single stage and one in eight for
  D0's gated one. The draws are fixed, so a netlist always gives the same
  result, and ``RESET_WINDOW_SEEDS`` adds draws.
- The macros' own inputs are never in the window; they take the values at
  the edge. A macro pin driven by a register that the reset clears shows
  only as a cancelled write here, and the mask-table write check covers
  that case.
- A value that resolves late, a reset that arrives at any other point of
  the cycle, the reset's release, edge records or BIST beside the table
  writes and latches other than the clock gates' are not modelled.
- ``sg13g2_lgcp_1`` is in none of the netlists, and the models follow the
  kit's only approximately while ``rst_n`` is unknown.

Limits
------

- The testbench cannot see inside the block, so the lanes are taken to be
  idle after the probes' pauses, and the update count is the one that the
  interface description implies, not one read from the walker.
- ``TILE_ROWS`` other than 12 is not exercised.
- The lane mixes send every batch twice with opposite directions, so their
  tiles read zero. They show that no update is lost, not the coverage of a
  drawn scene.
- The east stall is run with the sender's lag of 1 and 2 only.
- The scan ports are held inactive, except for one mask write with
  ``scan_mode`` high in the ``bist`` run. Scan shift is covered by its own
  simulation, not by this testbench.
- The two-state simulator cannot see unknown values, so the unknown-value
  check acts only in the four-state runs.
- Mutants survive every run in each stepping's draw, three in A0, two in
  B0 and C0 and one in D0. None of them changes a port value that the
  interface description defines, and each is proved so on its own
  stepping's sources (see `Surviving mutants`_, `B0 stepping`_,
  `Surviving mutants of C0`_ and `Surviving mutant of D0`_).

B0 stepping
-----------

The B0 stepping is checked by the same testbench with ``eco/b0_bench.patch``
applied. ``make b0-src`` applies it, with the RTL patch, to a copy of the
sources under ``build/eco/src``, and the B0 sign-off runs the same twelve
runs on that copy. The patched testbench differs from A0's in the points
below and is otherwise unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Point
     - B0 testbench
   * - Case files
     - Read from ``tests/cases/b0``, which the reference model writes for B0 as the model description gives in section "B0 stepping". Bit 65 of a west word, reserved in A0, is set on an edge record that saturates a counter in the model, and may be set on edge records only
   * - Sender's lag
     - ``READY_LAG`` is 3, the ready latency of B0
   * - East stall
     - Runs with lags of 3 and 4. With lag 3 exactly three beats arrive in and after the first cycle of ``edge_tready`` low, and the status word must read 0x4. With lag 4 the fourth beat must be dropped, and the status word must read 0x5
   * - Reset run
     - The first beat after the sweep must go in the third cycle after ``edge_tready`` rises, the first that the ready latency allows
   * - Status bit 8
     - Checked on every status beat of every run against the saturations that the testbench finds in the records (see `Saturation windows`_), and in ``make b0-exact`` against the block's own timing (see `Exact saturation check`_)
   * - ``saturation`` run
     - The case, then the directed steps and the read-gap sweep below

Every status word that the testbench builds itself compares bit 8 where the
records fix it, so the east stall and the status words of the reset and
``status_order`` runs also check that the flag stays clear where no counter
saturates.

Saturation windows
~~~~~~~~~~~~~~~~~~

The testbench keeps its own copy of the sample counters and steps it with
every record that the block takes, as the interface description defines the
update (representative line, mask table entry, update masks, limits of -8
and 7). An edge record saturates when a sample under its mask already holds
the limit in its direction. The mask table is followed from the mask writes
that the block takes, and the counters are cleared at every close and at
the end of every clear sweep. A beat counts as taken when ``edge_tready``
was high three cycles before it, and a beat during the clear sweep counts as
dropped.

Some records leave the counters unknown. A beat sent against the ready
latency may be dropped, so an edge among such beats that reaches a counter
makes the counters of its tile unknown, and a close or status read among
them fails the run. The table is undefined after BIST until each entry is
written again, and a mask write taken while ``scan_mode`` is high is not
applied. An edge that reaches a counter while its row's entry or its tile's
counters are unknown gives an undecided saturation, which may account for a
report but is never required. No run has an undecided saturation.

Where a case file marks its saturating edges, each edge of the case is
compared with its mark, and the run fails on a difference. The testbench and
the reference model therefore agree on every saturation of the case files.

Status reads are numbered in the order of their records, and status beats
leave in the same order. The window of a saturation runs from the first read
after the last close record before its edge to the first read after the close
record of its own tile, and stays open at the top while that close or that
read has not been taken. On every status beat the testbench applies the rules
below. A read that sets bit 8 may report several saturations, so a
saturation whose window ends at a read counts as reported when any read of
its window set bit 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Read
     - Rule and failure
   * - Bit 8 set
     - An unreported saturation whose window has opened must exist, and the earliest is taken as reported. Otherwise the run fails with "sets bit 8 with every saturation already reported" (a flag reported twice or never cleared) or "sets bit 8 before the next saturation may be reported" (a flag reported early)
   * - Every read
     - Each unreported saturation whose window ends at this read must have been reported by a read of its window. Otherwise the run fails with "clears bit 8, and no read from A to B reported the saturation" (a dropped flag)

A reset discards the unreported saturations and the status reads in flight.
Bit 8 of the case files is still compared wherever the model fixes it. Each
run prints the number of status reads checked, saturations found, reads
that reported one, undecided saturations and case edges compared with their
marks.

Saturation flag
~~~~~~~~~~~~~~~

After the ``saturation`` case the block is reset, entry 0 of the mask table
is written with 0xFFFF, and each step below is played as a stream of its
own. A step starts only once the east beats of the previous one have all
been taken, so every earlier status word is formed before the step's first
saturation. Each edge is vertical at a whole pixel x, so it steps the
counters of its subscanlines in that pixel alone. The coverage of every tile
is compared as well (1 from the edge's pixel to pixel 31 in the row of a
single-subscanline step, 16 for a full row, 0 in an empty tile).

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Step
     - Records
     - Status words
   * - Up
     - 8 edges +1 on subscanline 37 at x = 5, close, status read
     - 0x104
   * - Down
     - 9 edges -1 on subscanline 92 at x = 9, close, status read
     - 0x104
   * - Nothing since
     - Status read
     - 0x004
   * - Limits
     - 7 edges +1 on subscanline 19 at x = 3, close, status read, then 8 edges -1 on subscanline 121 at x = 20, close, status read
     - 0x004, 0x004
   * - Left cover
     - 40 edges +1 over row 3 and 40 edges -1 over row 8 at x = -1, close, status read
     - 0x004
   * - Two tiles
     - 8 edges +1 over row 2 at x = 5, close, 9 edges -1 over row 5 at x = 9, close, two status reads
     - 0x104, 0x004
   * - Every counter
     - 64 tiles, one for each sample (0 to 15) on an even and an odd pixel, each in two consecutive tiles so that both buffers take it, stepped 8 times up or 9 times down, each closed and read
     - 0x104 each
   * - After a read and a close
     - Close of an empty tile, status read, close of an empty tile, 8 edges +1 on subscanline 37 at x = 5, close, status read
     - 0x004, 0x104
   * - Read gap
     - See `Read gap`_
     - Bit 8 open

Each read that expects 0x104 directly follows a close, so it reports every
saturation of the closed tiles that no earlier read has taken. By the record
bounds alone, the last read of the previous step could also take them. The
wait between steps rules that out, because that read's word is formed before
the step's first edge is sent.

In the step after a read and a close, the first read waits for the 192 beats
of the first tile, and the saturating tile needs the buffer that the first
tile frees. The saturation therefore comes as close as the interface
description allows to a read that lies before its window, and the first
read must not report it.

Read gap
~~~~~~~~

The read-gap sweep places a saturation next to the cycle in which a status
word is formed. For each gap g from 160 to 191 cycles one stream is played:
the close of an empty tile, status read A, 7 edges +1 on subscanline 37 at
x = 5, the eighth such edge after g idle cycles, a close and status read B.
Read A waits for the 192 beats of the empty tile, so the saturation of the
eighth edge reaches the flag before A's word is formed at short gaps and
after it at long ones. Both reads lie in its window, so the expected words
leave bit 8 open. At every gap exactly one of A and B must set bit 8, and
once B has reported at some gap, A must not report at a longer one. The run
fails when A or B reports at no gap of the sweep, so the point at which the
report moves must lie inside it. Each gap moves the saturation one cycle
later against A, so at the first gap that A misses, the flag event falls in
the cycle in which A's word is captured, and the interface description keeps
it for B.

Exact saturation check
~~~~~~~~~~~~~~~~~~~~~~

The windows cannot tell which read of a window must report a saturation,
because the ports do not show when it reached the flag. ``make b0-exact``
closes that gap on the RTL. It runs the twelve B0 runs with
``tb/cov_raster_tb_probes.sv``, which ``eco/b0_bench.patch`` adds to the
B0 copy, and with ``+exact``. The file binds one probe into each
``cov_rmw`` and one into ``cov_egress``. These are the only places where the
testbench reads a name inside the block, so the sign-off's bench, which
does not accept a bench that reaches inside the design, compiles the
testbench without them. A probe samples at the falling clock edge and
hands its values to the testbench through a package.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Probe
     - Signals
     - Use
   * - Counter channel, in each ``cov_rmw``
     - ``upd_valid``, ``upd_bank``, ``upd_addr``, ``upd_mask``, ``upd_dir``
     - The update that the channel takes
   * -
     - Counter macro ``A_MEN``, ``A_REN``, ``A_ADDR``
     - The update's read
   * -
     - Counter macro ``B_MEN``, ``B_WEN``, ``B_ADDR``, ``B_DIN``, ``B_BM``, ``B_BIST_EN``
     - The word written, and the macro's contents
   * -
     - ``rst_n``, ``sram_hold``
     - Updates discarded by a reset, writes lost while the macros are held
   * - Egress, in ``cov_egress``
     - ``beat_valid`` and ``beat_status``
     - The cycle in which a status word is formed

The testbench follows the contents of every counter macro from the writes at
its write port. An update that a channel takes in cycle c must be read at
the macro in cycle c + 1 and written in cycle c + 4, and the word before it
is the last word written to its address (the read port can return an older
word, because writes still in the channel are forwarded inside it). A
sample under the update's mask that holds 7 with +1, or -8 with -1,
saturates. Every other sample under the mask must be written stepped by
one, and every sample outside it unchanged.

By the interface description (section "B0 stepping") a saturation reaches
the flag two cycles after its read-modify-write, so the flag holds it from
the cycle after the write. A status word formed in cycle s reports every
saturation not yet reported whose word was written before cycle s. One
written in cycle s is kept for the next status word. When the status beat
leaves, its bit 8 is compared with this prediction, ahead of the expected
stream and the windows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Failure
   * - Bit 8 predicted set, seen clear
     - "status read N clears bit 8, but the saturation written in cycle W reached the flag before its word was formed in cycle S"
   * - Bit 8 predicted clear, seen set
     - "status read N sets bit 8 in the word formed in cycle S, but no saturation reached the flag after the one written in cycle P"
   * - Update read or written in another cycle
     - "the update of word A from cycle C is not read in cycle C + 1" or "is not written in cycle C + 4"
   * - Word written against the update rule
     - "word A written X in cycle W, the update of cycle C (mask M, +1) on Y gives Z"
   * - Probes
     - Eight channel probes and one egress probe, or none. Any other number fails the run, and so does none with ``+exact``
   * - Counts at the end of the run
     - "the probes saw N saturated samples, the testbench's counters M"

The counts compare the saturated samples that the probes find with those
that the testbench's own counters find (see `Saturation windows`_). Both
count a sample once for each edge that steps it. A saturating edge can
saturate several samples in several words, so edges are not compared. A
write lost while the macros are held, or an update of a word whose contents
are unknown, leaves the flag unknown until the next reset, and fails the
run at its end. ``make b0-exact`` also fails when the ``saturation`` run has
checked no saturating update or no status beat.

.. list-table:: ``make b0-exact`` on the B0 copy (run record 16)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Counter updates
     - Saturating updates
     - Saturated samples
     - Status beats checked
   * - ``saturation``
     - 1,088
     - 136
     - 355
     - 143
   * - ``status_order``
     - 348
     - 0
     - 0
     - 13
   * - ``backpressure +seed=3``
     - 8,487
     - 0
     - 0
     - 10
   * - ``reset``
     - 1,147
     - 0
     - 0
     - 8
   * - ``overflow``
     - 4,704
     - 0
     - 0
     - 6
   * - ``bist``
     - 318
     - 0
     - 0
     - 2
   * - ``workload``, ``review``
     - 18,336, 2,566
     - 0
     - 0
     - 1 each
   * - ``fill_rules``, ``left_cover``, ``hazard``, ``mask_writes``
     - 1,088, 64, 704, 800
     - 0
     - 0
     - 0

No run lost an update, had an undecided one or left a status beat
unchecked. ``make b0-exact`` is one of B0's own checks in ``make signoff``.
The B0 own check ``xcheck`` compiles the probes too.

``make b0-exact-negative`` applies each RTL fault of ``tests/faults`` to a
copy of the B0 sources, runs the ``saturation`` run with the probes and
``+exact``, and requires the failure that the fault's ``.expected`` file
gives. For the flag one register late it also requires that the windows
pass, and it requires a run with ``+exact`` and no probe to fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failure of the exact check
   * - ``b0_flag_late``: the channel registers reach the flag through one more register, so a saturation written in the cycle before a status word is formed goes to the next read. The windows pass it, and the report of the read-gap sweep moves from A to B at gap 174 instead of 175
     - Gap 174: "status read 107 clears bit 8, but the saturation written in cycle 30754 reached the flag before its word was formed in cycle 30755"
   * - ``b0_flag_drop``: lane 0 left out of the channel register of buffer 1, half 1 (the expected stream fails as well)
     - "status read 6 clears bit 8, but the saturation written in cycle 3253 reached the flag before its word was formed in cycle 3450"
   * - ``b0_flag_clear``: the flag cleared by a status read in the cycle of a saturation (the windows fail as well)
     - Gap 175: "status read 110 clears bit 8, but the saturation written in cycle 31219 reached the flag"
   * - ``b0_counter_six``: a counter saturating at 6 as well as at 7
     - "word 50 written 66666666 in cycle 1324, the update of cycle 1320 (mask ff, +1) on 66666666 gives 77777777"

The testbench's own rules were seen to fail on altered copies of the
testbench with the unaltered RTL, each on all twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Change to the testbench
     - First failure
   * - A saturation written in the cycle of a word's forming taken by that word
     - ``saturation``, gap 175, read 109
   * - A saturation taken only from the second cycle after its write
     - ``saturation``, gap 174, read 107: "sets bit 8 in the word formed in cycle 30755, but no saturation reached the flag after the one written in cycle 30289"
   * - Write expected five cycles after the update, or read two cycles after it
     - Every run
   * - The counters count only the saturated samples of +1 edges
     - ``saturation``, end of run: "the probes saw 355 saturated samples, the testbench's counters 218"
   * - Nine channel probes required
     - Every run, at the start

These testbench copies were made and run by hand and are not kept. A
status beat that leaves with no status word formed, and counts that cannot
be compared because an update was lost, were not seen to fail.

Results
~~~~~~~

The runs below used the patched testbench and RTL of this checkout,
built with ``make b0-src`` into a private build folder, with
``+period_ns=7.518``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Result
   * - ``make sim`` on the B0 copy (two-state simulator)
     - All twelve runs pass
   * - Second target of ``tools/sim.mk`` (four-state simulator) on the B0 copy
     - All twelve runs pass, with the same cycle counts as the two-state runs
   * - ``make xcheck`` with the B0 variables of the sign-off's own checks
     - Passes (the run has no status read)
   * - ``signoff run signoff/cov_raster_b0.toml --only bench``
     - Bench 15 of 15 items passed, figures below

.. list-table:: Status bit 8 per run, ``make sim`` on the B0 copy
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Reads checked
     - Saturations found
     - Reads with bit 8 set
     - Case edges compared with marks
   * - ``saturation``
     - 143
     - 118
     - 103
     - 112
   * - ``status_order``
     - 13
     - 0
     - 0
     - 14
   * - ``backpressure +seed=3``
     - 10
     - 0
     - 0
     - 315
   * - ``reset``
     - 8
     - 0
     - 0
     - 66
   * - ``overflow``
     - 6
     - 0
     - 0
     - 158
   * - ``bist``
     - 2
     - 0
     - 0
     - 8
   * - ``workload``, ``review``
     - 1 each
     - 0
     - 0
     - 259, 793
   * - ``fill_rules``, ``left_cover``, ``hazard``, ``mask_writes``
     - 0
     - 0
     - 0
     - 32, 208, 440, 70

No run had an undecided saturation. The ``saturation`` run takes 39,042
cycles. In the read-gap sweep, A reported the saturation at gaps 160 to 174
and B at gaps 175 to 191, in both simulators.

.. list-table:: B0 figures, from ``signoff run signoff/cov_raster_b0.toml --only bench``
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - ``updates_per_cycle``
     - 1.961
   * - ``resolve_cycles``
     - 192
   * - ``close_latency_cycles``
     - 8
   * - ``lane_pairs_updates_per_cycle``
     - 1.985
   * - ``full_width_updates_per_cycle``
     - 1.955
   * - ``short_edges_updates_per_cycle``
     - 1.973

B0 holds the flag and its channel registers in spare scan flip-flops, and
the kit's model of that cell loads its data through nets that only its
timing checks drive. The two-state simulator ignores timing checks, so the
flip-flop never loaded there and bit 8 stayed 0, while the four-state
simulator and the sign-off's models loaded it. ``make sim`` therefore reads
``tb/models/sg13g2_sdfrbpq_1.v``, a functional model of the cell, ahead of
the kit's. A0 uses no output of these flip-flops.

B0's sign-off of run record 26 catches 30 of its 30 mutants, with one more
proved equivalent, and 18 of its 20 control mutants. B0's mutant draw
differs from A0's because the patched RTL differs. Mutants 97 and 105
survive B0's sign-off as in A0 (see `Surviving mutants`_), and ``make
b0-mutant-proofs`` proves both again on the B0 copy of the sources. B0
leaves ``cov_sequencer``, ``cov_resolve`` and ``cov_left_cover``
unchanged, so the miter of mutant 105 runs there as it is. B0's egress
has the saturation flag as an extra input, which the rest of the top
drives.
The B0 run of mutant 97 adds it to A0's miter at run time as one free input
shared by both egress copies, checks that the edit took, and compares the
egress outputs as in A0. The first part of its free-clock proof, the miter
of ``cov_resolve`` and ``cov_egress``, runs on B0's sources in the same way.
The second part holds only ``cov_left_cover``, which B0 leaves unchanged, so
A0's run of it stands for B0.

Mutant 10 takes the reset off the data of the egress's skid FIFO. An entry is read only after
it has been written, because the read needs a non-zero count, so no port differs. The
sign-off's own mutant run proves it equivalent on A0, B0 and C0, so it survives on none of
them. ``make b0-mutant-proofs`` also proves it on the B0 copy of the sources, with a miter of
``cov_egress`` alone that compares all its outputs, ``cov_tdata`` only while ``cov_tvalid`` is
high. Every input is free, so the proof holds even when the FIFO is pushed past its eight
entries. The strengthening assertions count the entries written since the reset, up to eight,
and state that the copies' pointers and count are equal, that the write pointer is the read
pointer plus the count, and that the written entries are equal.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Check
     - Method
     - Result
   * - 10, cycle model
     - k-induction, depth 1
     - Proved in 1 s
   * - 10, free clock, resets between edges as well
     - k-induction, depth 4
     - Proved in 1 s
   * - 10, both copies altered to load the FIFO's head when it is empty as well, which must fail
     - Bounded, 8 cycles
     - Differs in cycle 2 (1 s)
   * - 97, ``cov_resolve``, ``cov_left_cover`` and ``cov_egress``, cycle model
     - k-induction, depth 1
     - Proved in 10 min 31 s
   * - 97, as above with ``TILE_ROWS`` of 2 and ``cov_tdata`` compared in every cycle, which must fail
     - Bounded, 12 cycles
     - Differs in cycle 7, with ``cov_tvalid`` low (2 min 39 s)
   * - 97, ``cov_resolve`` and ``cov_egress``, free clock, read data equal after a read of the design
     - k-induction, depth 4
     - Proved in 17 s
   * - 97, as above with the read data of the copies free in every cycle, which must fail
     - Bounded, 12 steps
     - The coverage sums differ in step 9 (6 s)
   * - 105, ``cov_sequencer`` and ``cov_resolve``, cycle model
     - k-induction, depth 1
     - Proved in 5 s
   * - 105, as above, free clock
     - k-induction, depth 4
     - Proved in 7 s
   * - 105, ``cov_sequencer`` alone with the resolve's report free, which must fail
     - Bounded, 270 cycles
     - ``seq_ready`` differs in cycle 260 (36 s)

The times are those of ``make b0-mutant-proofs`` in run record 16 (exit 0
in 15 minutes on two CPUs).

Fault checks
~~~~~~~~~~~~

The B0 testbench was seen to fail on altered copies of the patched RTL, each
run with the second target of ``tools/sim.mk``. These runs used the
testbench before the saturation windows and the last two steps above were
added.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Change
     - Failing runs
   * - A0's RTL
     - All twelve
   * - ``edge_tready`` held high down to three free entries
     - Eight runs, through lost beats
   * - ``edge_tready`` held high only down to five free entries
     - ``overflow``, lag 4 (status 0x004 for 0x005)
   * - Bit 8 held at 0
     - ``saturation``, first read of the case
   * - Flag never cleared
     - ``saturation``, last read of the case
   * - Counter saturating at 6 as well as at 7
     - ``saturation``, coverage of the case
   * - One lane left out of the channel register of one buffer half
     - ``saturation``, every-counter step (sample 0 of pixel 10)
   * - Left-cover saturation joined to the flag
     - ``saturation``, left-cover step

The present testbench was run with ``make sim`` on three further copies of
the patched RTL, each with one change to the next state of the sticky flag.
Each copy failed the ``saturation`` run alone, and the other eleven runs
passed. Each copy was also run with a copy of ``tests/cases/b0`` in which
bit 8 of every status word of the ``saturation`` case is open, so that the
saturation windows are the first check to see the flag.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Change
     - First failure
     - First failure, case bit 8 open
   * - Flag cleared by a status read in the cycle of a saturation, instead of kept
     - Read-gap sweep at gap 175, read 110: "clears bit 8, and no read from 109 to 110 reported the saturation"
     - The same
   * - Flag never cleared
     - Case, status beat 1156: 0x104 for 0x004
     - Case, read 4: "sets bit 8 with every saturation already reported"
   * - Flag never set
     - Case, status beat 192: 0x004 for 0x104
     - Case, read 0: "clears bit 8, and no read from 0 to 0 reported the saturation"

No change of the RTL that keeps the port rules was found to report a
saturation before its window. The rule for an early report, and the others,
were seen to fail on a copy of the testbench in which the window check sees
an altered bit 8, chosen at run time, with the unaltered RTL. Damaged case
files and a shortened sweep checked the remaining rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failure in the ``saturation`` run
   * - First bit 8 that is set seen clear
     - Read 0: "clears bit 8, and no read from 0 to 0 reported the saturation"
   * - Bit 8 seen set on a read after the last saturation was reported
     - Read 4: "sets bit 8 with every saturation already reported"
   * - Bit 8 seen set on a read before the window of the next saturation
     - Step after a read and a close, read 77: "sets bit 8 before the next saturation may be reported (from read 78)"
   * - Bit 8 seen set on every read after the first that sets it
     - Read 4: "sets bit 8 with every saturation already reported"
   * - Mark of the first saturating edge cleared in the case file
     - Edge 0607e00a00000000: "saturation marked 0 in the case file, 1 by the testbench"
   * - Sweep from gap 176 to 191, past the point at which the report moves
     - "the report did not move between the reads over gaps 176 to 191"

Limits of the B0 checks
~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's bench, its gate-level runs and its mutants run without
  the exact check, because the sign-off does not accept a bench that
  reaches inside the design. There the windows remain the only check of
  the flag's timing, and they accept any split of the saturations among the
  reads of their windows. The exact check covers this on the RTL only
  (``make b0-exact``).
- The exact check's timing rule rests on the cycle of the macro write, the
  two cycles of the interface description and the cycle in which the status
  beat enters the egress. It was seen to agree with the block at the one
  cycle that the read-gap sweep moves across (gap 175), and to fail there
  when moved by a cycle either way. It names ``cov_rmw``, ``cov_egress`` and
  their signals, so a renamed signal or module fails it.
- The exact check follows the macro contents from the write port only. A
  read port that returns a wrong word is caught by the update rule only
  when the channel uses that word.
- Only the step after a read and a close, and reads 1 and 3 of the case,
  place a saturation after a close that follows a read whose word may still
  be unformed, so an early report can only show there. The rule was seen to
  fail on the testbench copy only.
- The sweep's own checks, that exactly one of A and B reports and that the
  report does not move back to A, were not seen to fail by themselves. A
  lost or doubled report fails the saturation windows first, at read B.
- The read-gap sweep finds the point at which the report moves at a gap of
  175 cycles, which follows from the latency of the block. A block whose
  point lies outside 160 to 191 fails the run until the sweep is moved.
  The sweep shows that the flag event in the cycle of the read is kept only
  because each gap moves the saturation by one cycle, which the flag-clearing
  change above confirms at gap 175.
- Marks are compared only for edges of case files. The streams that the
  testbench builds itself rely on its own counters, which agreed with the
  model wherever both ran.
- A left-cover count that saturates is checked against the flag only by the
  directed step, because no B0 case reads the status after one.

C0 stepping
-----------

C0's RTL is B0's with ``c0/rtl.patch``, and the locked bench, model and
B0 bench additions run on it unchanged. Nothing in the locked bench was
changed for C0; C0's configuration adds one bench of its own (below).

- The twelve runs pass on C0's RTL (``make c0-sim``), in the sign-off's
  bench check on C0's configuration and in its gate-level runs on C0's
  synthesized and routed netlists. Every figure, and the cycle count of
  13,391, equals B0's: the changes move no cycle at any port.
- ``make c0-exact`` runs B0's exact check of status bit 8 on C0's RTL with
  B0's probe binding, since C0 keeps the names and lags that it binds: 1,088
  counter updates, 136 saturating, 355 saturated samples, 143 status
  beats checked.
- ``make c0-exact-negative`` plants B0's four faults, written anew for
  C0's RTL (``tests/faults/c0_*.patch``), and each fails the exact check with
  its own message; the flag one register late passes the windows. B0's
  dropped-channel fault assigns an 8-bit vector to one flop, so it also
  drops bits 1 to 7 of lane 1 and fails first at read 6 on a lane-1
  saturation. C0's drops lane 0 alone, as its text says, and fails at
  read 45 on the first lane-0 saturation of that channel (cycle 14,226).
- ``make xcheck`` on C0's RTL passes: no control output is unknown after
  reset in the four-state simulation.
- The sign-off's equivalence check proves C0's routed netlist equal to
  C0's synthesized one, and its register comparison with C0's RTL passes,
  with five walker compare points (bits of ``w_runs``) on random cycles,
  against three in A0 (run record 26). CI proves C0's placed netlist equal
  to C0's RTL.
- The locked bench sends its records back to back, so C0's walker never
  moved its head in the cycle in which the setup stage wrote the entry
  after it (99.6% of lines). The extra bench's ``+gaps`` runs send short
  edges, closes, status reads and mask writes with idle gaps of 0 to 49
  cycles drawn from the seed, and reach that branch several times a run;
  C0's coverage is then 100% of lines (908 of 908) and branches (337 of
  337) in run record 26. ``make c0-bypass-negative`` shows a copy that takes the new head from the queue
  there passing the locked bench and failing ``+gaps +seed=2`` at beat 969.

Surviving mutants of C0
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutation run on C0 leaves two survivors, 101 and 109. A
third change, in code that C0 added to ``cov_rmw``, passes the locked bench
alone and is caught by C0's extra bench.

- Bit 3 of the up step on the write register's sum (``count_write +
  4'd1``). C0 forms the saturating step twice, on the write register and
  on the other sources, and selects after the add. Bit 3 moves a count
  between v and v - 8, which keeps its parity and, after one step, whether
  it is nonzero, and the locked bench has no up step bypassed from the
  write register that later returns to zero. C0's configuration therefore
  adds ``tests/c0_bypass_tb.sv`` under ``[[extra_bench]]``, written from the
  interface description: it loads the mask table with all samples set,
  sends in every row two +1 edges on one column back to back, so that the
  second is bypassed from the write register, and then two -1 edges that
  return the winding to zero, cover a known span, or come only after every
  other row of the tile, and checks every beat and the status word against
  its own model. It passes on A0's, B0's and C0's RTL and fails on the
  mutant. ``make c0-bypass-negative`` plants the same fault in one sample
  of that counter and shows the locked bench passing it and the extra
  bench failing it (beat 212 reads 06040100 for 06040000).
- Mutant 101, the reset of each channel's copy of the sweep write
  (``sweep_write``; ``formal/mutant_102_c0.*``). During reset
  ``sweep_write_next`` is 1 outside scan mode (the sweep starts with the
  release), so the mutant leaves reset with ``sweep_write`` set where the
  design has it clear, and writes zero into word 0 of its channel one cycle
  before the sweep does. The sweep writes word 0 in the
  next cycle, unless the SRAM hold (BIST or ``scan_mode``) starts in that
  cycle, and then the sweep starts again from word 0 after the hold. Until
  then a BIST read of word 0 of that macro returns zero in the mutant and
  the earlier contents in the design. The interface description defines a
  counter word only once the clear sweep has ended or BIST has written it,
  and gives no cycle in which the sweep clears a given word, so that read
  has no defined value and no test written from the description can catch
  the mutant. It is not equivalent, and the proof below shows that it
  differs in nothing else.
- Mutant 109, ``bank_ready[0]`` of ``cov_sequencer`` stuck at 1 (line 60
  of C0's source; ``formal/mutant_106.*``). It is A0's mutant 105 on C0's
  sequencer, and equivalent for the reason given for A0 (see `Surviving
  mutants`_).

C0's sign-off of run record 26 catches 18 of its 20 control mutants, 17
with the locked bench alone, and all 30 mutants of its whole draw, with one
more proved equivalent.

``make c0-mutant-proofs`` proves both on C0's sources. For mutant 109 it
runs A0's miter of mutant 105 (``formal/mutant_106.sby``) on C0's
``cov_sequencer`` and ``cov_resolve``. The proof of mutant 101 is a miter
of two copies of the channel, ``cov_rmw`` with ``BUFFER`` of 1, which is
macro 5 of the BIST map (lane 1, buffer 1, half 0). The mutant is made at
run time from C0's RTL by ``formal/mutant_102_c0.patch``. The miter holds one
``cov_sequencer`` and one ``cov_resolve``, which drive the sweep and the
resolve reads of both copies, and two copies of ``cov_bist``, whose return
register takes each channel's read data as macro 5 and the same free data
for the other macros. Every input is free in every cycle. An undefined
read is a BIST read of word 0 of macro 5 that the macro takes after a
reset, before the clear sweep has ended and before BIST has written word 0
of that macro. The outputs are compared as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Compared
   * - ``sat_hit``
     - In every cycle
   * - ``read_data`` (to ``cov_resolve`` and the BIST return)
     - In every cycle, except while port A of the macro holds an undefined read, until the port's next read
   * - ``bist_rdata``
     - In every cycle, except while it holds the return of a strobe of macro 5 made while the selected port held an undefined read

The proof rests on three assumptions:

- The reset is asserted until the first clock edge.
- The channel receives no pixel update before the clear sweep ends. The
  walker sends an update only into a buffer whose ``bank_ready`` bit is
  set (its own assertion ``no_update_unready_bank``, checked by the
  bench), and the miter proves ``bank_ready`` to be 00 until the sweep
  ends. The resolve's reads are not assumed: the miter proves the resolve
  idle until then.
- No functional read of the channel is requested in a cycle with the SRAM
  hold high while port A holds an undefined read. Such a read is dropped,
  and the update or beat takes the port's old output. That is functional
  traffic during BIST or in scan mode, after an undefined read, which the
  interface description does not support.

The counter macro is a model in the miter file. It keeps word 0 and both
output registers as the macro's behavioural model does: the BIST pins
while ``BIST_EN`` is high, a read returns the word from before the writes
of the same edge, and a read with a write returns the written data. A read
of any other word returns a free input, the same in both copies. The
miter asserts that both copies read the same addresses in every cycle and
write the same data to every word but word 0, so the first cycle in which
the shared value could be wrong would fail the proof.

The strengthening assertions state that every register of the two
channels is equal, except ``sweep_write`` in the first cycle after the
reset, the write register and the one before it in the two cycles after
(the mutant's write of zero to word 0), the bypass selects outside a valid
update, and the read registers while their port holds an undefined read.
Until the sweep ends the resolve is idle, no close is pending,
``bank_ready`` is 00 and the channel holds no update. Word 0 of the macros
differs only while it is undefined, with zero in the mutant and the
design's sweep at word 0 or about to write it. The two BIST blocks are
equal except in the return data.

The proof covers both reset models. After a reset pulse that spans no edge
the mutant's ``sweep_write`` keeps its value from before the pulse, which
the free-clock task covers directly.

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Mutant
     - Check
     - Method
     - Result
   * - 101
     - Two channels, ``cov_sequencer``, ``cov_resolve`` and two ``cov_bist``, cycle model
     - k-induction, depth 1
     - Proved in 9 s
   * - 101
     - As above, free clock
     - k-induction, depth 4 (two clock cycles)
     - Proved in 14 s
   * - 101
     - As above, cycle model, ``bist_rdata`` compared in every cycle, which must fail
     - Bounded, 14 cycles
     - Differs in cycle 8, the return of a BIST read of word 0 after a hold dropped the design's first sweep write (3 s)
   * - 109
     - ``cov_sequencer`` and ``cov_resolve``, cycle model
     - k-induction, depth 1
     - Proved in 5 s
   * - 109
     - As above, free clock
     - k-induction, depth 4 (two clock cycles)
     - Proved in 6 s
   * - 109
     - ``cov_sequencer`` alone with the resolve's report free, which must fail
     - Bounded, 270 cycles
     - ``seq_ready`` differs in cycle 260 (28 s)

The times are those of ``make c0-mutant-proofs`` on the sources of run
record 25, which exited 0 in 68 s on two CPUs.

``read_data`` also reaches ``cov_resolve``, which the miter holds once.
After an undefined read the old value stays in port A's output register,
through a reset, until the port's next read. The resolve's prefix stage forms sums from read data
outside coverage beats, and the egress loads those into ``cov_tdata``
while ``cov_tvalid`` is low, as for mutants 30 and 97. That last step is
argued and not proved.

D0 stepping
-----------

D0's RTL is C0's with ``d0/rtl.patch``, which adds clock gates and changes
no cycle at any port. The locked bench, C0's extra bench (``c0_bypass_tb``)
and the exact check of status bit 8 with its four faults run on it
unchanged, and D0's sign-off gives the bench's figures and cycle count of
C0 (13,391 workload cycles, 1.961 updates per cycle, resolve 192, close
latency 8).

Port trace against C0
~~~~~~~~~~~~~~~~~~~~~

``tests/port_trace.sv`` is bound into the block and writes every port's
value at every rising clock edge to a file, one line a cycle, the egress
payload included while ``cov_tvalid`` is low. ``make d0-trace`` runs all
twelve locked bench runs on C0's RTL and on D0's and requires each run's
two traces to be the same file. All twelve are equal (workload 13,391
cycles, saturation 39,042, backpressure 20,863, bist 17,700, review
20,350). The trace is stricter than the interface description, which
leaves the payload undefined while ``cov_tvalid`` is low, so registers
that C0 loads every cycle and that reach the payload in idle cycles
(resolve's pop and beat stage) stay on the free-running clock.

``make d0-trace-negative`` applies ``tests/faults/d0_gate_enable.patch`` to
a copy of D0's RTL: resolve's pop counts clocked by the carry gate, so that
they hold between valid beats. The locked bench passes that copy and its
workload trace differs from C0's at line 1,341, as it must.

BIST trace against C0
~~~~~~~~~~~~~~~~~~~~~

``make d0-bist-trace`` runs the five runs of the BIST edge bench (see
`BIST edge bench`_) on C0's RTL and on D0's with the port trace bound in:
every run passes its own checks on both, and each run's two traces are the
same file. ``make d0-bist-trace-negative`` applies
``tests/faults/d0_bist_return.patch``, which also gates D0's return
register on the first stage of the registered ``bist_en``. All twelve
locked runs pass that copy with traces equal to C0's, but it loses the
return of a read strobed in the last two cycles of ``bist_en``: the
``edge_reads`` trace differs from C0's on line 375 and the run fails its
own check (run record 23). A second fault on the channels' port-B return
registers, ``tests/faults/d0_port_b_late.patch``, opens their gate while
the macros' BIST enable is high instead of on the edge after each BIST
cycle. Run through the same target with ``D0_BIST_TRACE_VARS`` given on
make's command line, it left the ``edge_reads`` trace equal to C0's, so
the bench does not catch it; whether it changes any port value that the
interface description defines is not proved, and no target runs it. No
fault aims at the select and pick gates.

``make d0-gates`` counts each gate's enabled cycles on the workload with a
counter bound into the gate wrapper (``tests/gate_activity.sv``): 159 gates,
mean load rate 0.149. The D0 description lists them by unit.

Surviving mutant of D0
~~~~~~~~~~~~~~~~~~~~~~

D0's sign-off mutation run leaves one survivor, 102, the change of C0's
mutant 101: a channel's ``sweep_write`` in ``cov_rmw`` without its reset
(``formal/mutant_103_d0.*``). ``make d0-mutant-proofs`` repeats C0's proof
on D0's sources with a miter of its own, and the mutant is made at run time
by ``formal/mutant_103_d0.patch``.
The three assumptions are C0's. ``scan_en`` is a free input of the miter,
like ``scan_mode``, and reaches every block that takes it.

The cycle model has one clock, so the script removes every
``cov_clock_gate`` of ``cov_sequencer``, ``cov_resolve``, ``cov_bist`` and
both channels, and moves the registers behind each gate to ``clk`` with
the gate's enable or ``scan_en`` as a load enable. The gate cell latches
its enable and its test enable while the clock is low, so its output rises
at exactly those clock edges, with a free clock as in the cycle model. The
rewrite stops the run when a gate, or a register on a gated clock, is left
over, and 27 rewritten register blocks are required. The ``gates`` task
checks the rewrite the other way round: it reads the RTL with its gates
and a model of the cell as a latch and an AND gate, with a free clock.

Gating changes two of C0's exceptions and some of its strengthening
assertions. With ``scan_en`` low the compared outputs and their exceptions
are C0's.

- The port B output register of the channel loads only on the edge after
  a BIST cycle, the first edge after reset, or with ``scan_en``, so the
  flag that marks an undefined read in it follows those loads.
- ``bist_rdata`` also loads with ``scan_en``, so its exception covers a
  return loaded that way from macro 5 while the selected port held an
  undefined read.
- ``port_b_idle`` is equal in both channels.
- The older write register loads only while an update in the mouth or s1
  can read it, so it is compared only while an update is in s1 or s2. The
  s2 source selects imply their write register only with ``s2_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Mutant
     - Check
     - Method
     - Result
   * - 102
     - Two channels, ``cov_sequencer``, ``cov_resolve`` and two ``cov_bist``, gates as load enables, cycle model
     - k-induction, depth 1
     - Proved in 13 s
   * - 102
     - As above, free clock
     - k-induction, depth 4 (two clock cycles)
     - Proved in 10 s
   * - 102
     - The RTL with its gates, each a latch model, free clock
     - k-induction, depth 4
     - Proved in 9 s
   * - 102
     - Gates as load enables, cycle model, ``bist_rdata`` compared in every cycle, which must fail
     - Bounded, 14 cycles
     - Differs in cycle 8, the return of a BIST read of word 0 of macro 5 (4 s)

The times are those of ``make d0-mutant-proofs`` on the sources of run
record 25, which exited 0 in 38 s on two CPUs.

The same task with the mutant replaced by a second copy of the design
passes all 14 cycles, and the ``gates`` task fails its induction with a
latch that is open while the clock is high. The latch model is written from the cell's function and is
not the kit's model. Registers of ``cov_resolve`` whose outputs the miter
leaves open, with their gates, are removed by the tools, so their rewrite
is checked only by the script. A high ``scan_en`` loads functional data
in the RTL, where the netlist shifts, so the cycles with it high say
nothing about the netlist.
