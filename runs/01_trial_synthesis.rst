Trial synthesis and the tile height
===================================

The first synthesis of the full RTL (commit 00980a8, 16 rows) gave 44,346
cells and 9,239 flip-flops before scan, against the estimate of about
31,000 cells after scan. The left cover alone took 13,357 cells: each of
its 3,072 flip-flops had its own clear multiplexer in front of the row's
clock gate. Loading every row of a bank from one shared bus, which is zero
while that bank clears, removed those multiplexers, since the row's clock
gate already selects which row loads.

.. list-table::
   :header-rows: 1

   * - RTL
     - Rows
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 00980a8
     - 16
     - 42,122
     - 9,598
     - 781,434
   * - after the shared zero path
     - 16
     - 38,693
     - 9,352
     - 739,343
   * - after the shared zero path
     - 12
     - 36,711
     - 8,584
     - 688,277

The counts for 13 to 15 rows are in the plan. Twelve rows come nearest the
estimate, so ``TILE_ROWS`` is 12.

The first proof of the synthesized netlist against the RTL ended without an
answer (exit 2) after 54 s, on three registers that reset to 1 (the
resolve credits and both lanes' mask-idle flags) and on the reset
synchronizer's bypass, which synthesis builds from gates. The kit's only
flip-flop with a set is barred, so synthesis stores such registers inverted
behind a clear, and the checker could not pair them. Storing their
complements in the RTL and building the bypass from a kit multiplexer
behind the synchronizer's wrapper gave a proof of equivalence in 18 s.
