Spare reach
===========

With 208 spare groups the placed layout failed the spare check on four cell
centres:

::

    FAIL  reach        4 of 46191 cell centres lie over 75 um from a group centre; farthest 79.7 um at (676.3, 644.5)

The cells stood in the slot between the halos of the two mask macros
(x 674.48 to 684.56, y 563.76 to 702.54). The mask macros stand 30 um apart
and their halos are 10 um, so the slot is 10 um wide. The grid generator
had put a point there, but a group is about 22 um wide, and the packing
step moved it below the halos, about 60 um from its point. The generator
measured reach from its grid points, so it did not see this. It also moved
the grid points that fell in the mask halos to a row 12 um above them,
which left pairs of groups 18 um apart along the top of the halos.

The generator now measures reach from the packed group centres, drops grid
points that fall in a halo instead of moving them, adds points at the
farthest free spot until the reach holds, and removes added points that
later ones made redundant. Slots under 20 um between halos are blocked. A
first version without the blocked slot never ended, because every point
added for the slot was packed outside it. The search now stops with an
error after twice the netlist's group count. With the slot left open it
stopped so after four and a half minutes:

::

    floorplan: spare reach stays 73.7 um at [677.58 633.84] after 417 points

.. list-table::
   :header-rows: 1

   * - Generator
     - Share
     - Cells beyond 75 um
     - Farthest cell (um)
   * - grid points, moved out of halos
     - 3.82%
     - 4
     - 79.7
   * - packed centres, slot blocked
     - 3.81%
     - 0
     - 68.8

The floorplan check, the placed-layout check and the placed-netlist target
passed on the new placement. Setup at the slow corner with ideal clocks
moved from +0.477 to +0.355 ns (a resolve read path from the south-east
channel), and no endpoint fails.

The fourth damaged copy of ``make check-negative`` (the group nearest the
middle of the core moved to a corner) now passes the reach check at
73.1 um, because the added points beside the mask macros cover for the
moved group. The target therefore fails. Moving the group nearest a quarter
of the core's width at half its height instead fails the check with 26
cell centres beyond 75 um, and the group in the south-west channel with 54.
