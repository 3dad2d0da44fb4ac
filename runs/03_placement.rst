First placements
================

The first placement of the real netlist (96 spare groups, commit 063a442
RTL) met 7.518 ns at the slow corner with ideal clocks, with a worst setup
slack of +0.577 ns, from a counter read register to the resolve popcount
across 890 um from the north-east channel to the band. Hold missed by up to
0.651 ns, on the counter macros' data inputs, which the early SRAM clock
branch is meant to cover after the clock tree.

The spare-cell check failed: 96 groups are 1.79% of the cell area, and
10,165 cell centres lay more than 75 um from a group (the farthest
151.8 um). The floorplan's grid of 75 um reach needs 199 groups, and 3% of
the cell area 186, so the RTL now holds 208.

.. list-table::
   :header-rows: 1

   * - Run
     - Spare groups
     - Worst setup (ns)
     - Spare share
     - Cells beyond 75 um
   * - first placement
     - 96
     - +0.577
     - 1.79%
     - 10,165
   * - 208 groups, scan_mode held in the flow mode
     - 208
     - +0.477
     - 3.82%
     - 4 (farthest 79.7 um)

The first version of the placed-layout check failed on eight endpoints
that the functional mode does not time: the scan data pins of each chain's
first flop, which case analysis on ``scan_en`` disables. The shift mode
times them, and 132 functional input registers are timed only in the
functional mode. The check now fails only on an endpoint that neither mode
times, and none does. It was also run on a copy of the constraints with a
port name that matches nothing, and failed on the warning.

The layout's repair also reported a path of -151 ns from the reset
synchronizer through the reset bypass, because the flow mode left
``scan_mode`` free with an input delay. ``scan_mode`` is static, so the
flow mode now holds it at 0.
