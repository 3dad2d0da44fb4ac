Table-driven coverage against exact sampling
============================================

``python3 model/geometry.py`` compares the coverage that the mask table
gives with exact sampling of the same 16-sample pattern, pixel by pixel,
on a few shapes in a 16-row tile.

In the first definition each crossing took its column from its exact
position and its sample bit from the row's table entry, which describes a
representative line. Where the exact crossing and the representative line
fall on two sides of a column boundary, the crossing was counted a whole
pixel away from its target, and over 64 random straight edges 69 pixels
were off by 3 to 8 samples.

The definition now takes the column from the representative line too, so
that column and sample bit describe one line. The error is then bounded by
the representative line's distance from the exact crossing, at most
0.28 pixel.

.. list-table::
   :header-rows: 1

   * - Shape
     - Before: max / mean error
     - After: max / mean error
   * - Star, nonzero
     - 7 / 1.00
     - 2 / 0.56
   * - 24-sided polygon
     - 3 / 0.66
     - 2 / 0.41
   * - Thin triangle
     - 2 / 0.52
     - 2 / 0.41
   * - 64 random straight edges
     - 8 / 0.59
     - 3 / 0.36

Errors are in samples of 16; the mean is over pixels on an edge. The walker
now keeps one exact crossing per row instead of four.
