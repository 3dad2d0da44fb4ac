Floorplan
=========

``cov_raster`` is one flat block with ten SRAM macros. The eight counter
macros (702.83 x 136.97 um, all signal pins on one long edge) fill two rows
along the north and south edges, and the logic that feeds them sits in a
central band and in channels between the macros of each bank. The floorplan
is written by ``flow/floorplan.py`` from the synthesized netlist, which it
reads for the cell area, the macros and the ports, and it is applied by the
flow's hooks in ``flow/``. All coordinates below are in um from the die's
lower-left corner.

Outline
-------

Utilization is the standard-cell area of the placed scan netlist before the
clock tree, over the core area less the macro footprints. The macros
(826,387 um2) are left out because they would hide the density of the cells.
The core follows from a utilization of 0.54 and a width of 1.6 times the
height:

    A_core = A_macros + A_cells / 0.54

The synthesized netlist holds 705,664 um2 of standard cells. Swapping its
8,488 plain flops for their scan twins adds 123,205 um2. Placement adds
buffers and sizes cells up, and the first placement grew the scan netlist by
a factor of 1.077. A_cells is therefore
(705,664 + 123,205) x 1.077 = 892,692 um2, and A_core is 2,479,520 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derived
     - Used (on the site and row grid)
   * - Core height, sqrt(A_core / 1.6)
     - 1,244.9 um
     - 1,243.62 um (329 rows of 3.78 um)
   * - Core width, 1.6 x height
     - 1,991.8 um
     - 1,992.00 um (sites of 0.48 um)
   * - Die
     - core plus 10.08 um at the sides and 11.34 um at top and bottom
     - 2,012.16 x 1,266.30 um
   * - Planned utilization
     - 0.540
     - 0.540 measured after placement

These figures are those of the netlist at the RTL freeze, and the core is
fixed at them. ``flow/floorplan.py`` places every later netlist in the same
core and reports what the rule would give it. A0's netlist of run record
26 needs 893,587 um2, a planned utilization of 0.541 in the fixed core.

The core margin carries the pins and keeps cells off the die edge. It is a
whole number of sites and rows, so that the rows and the Metal1 to Metal5
tracks (0.48 um in x, 0.42 um in y) line up with the core.

Regions
-------

Two macros of one bank and their channel take 2 x 136.97 + 100 = 373.94 um
of height, so the band keeps 1,243.62 - 2 x 373.94 = 495.74 um. The width
left beside two macros, 1,992.00 - 2 x 702.83 = 586.34 um, is shared out
between the west strip, the middle gap and the east strip in the ratio
190 : 120 : 120.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Region
     - Rectangle (x0 y0 x1 y1)
     - Density
     - Contents
   * - west strip
     - 10.08 11.34 268.80 1254.96
     - 0.54
     - Edge stream pins over the band's height, BIST pins at the south end
   * - north row
     - 268.80 881.02 1838.88 1254.96
     - see channels
     - Buffer 0 banks and the north half of the middle gap
   * - band
     - 268.80 385.28 1838.88 881.02
     - 0.57
     - Ingress, both mask macros, walker, lane front ends, left cover, resolve, sequencer, egress
   * - south row
     - 268.80 11.34 1838.88 385.28
     - see channels
     - Buffer 1 banks and the south half of the middle gap
   * - middle gap, north
     - 971.63 881.02 1136.05 1254.96
     - 0.42
     - Lane broadcast into the east banks, resolve traffic
   * - middle gap, south
     - 971.63 11.34 1136.05 385.28
     - 0.47
     - Clock and reset pins
   * - east strip
     - 1838.88 11.34 2002.08 1254.96
     - 0.50
     - Coverage pins over the band's height, scan pins at the south end
   * - channel, half 0, buffer 0
     - 268.80 1017.99 971.63 1117.99
     - 0.66
     - Both lanes' ``cov_rmw`` of samples 0 to 7, buffer 0
   * - channel, half 1, buffer 0
     - 1136.05 1017.99 1838.88 1117.99
     - 0.65
     - Samples 8 to 15, buffer 0
   * - channel, half 0, buffer 1
     - 268.80 148.31 971.63 248.31
     - 0.64
     - Samples 0 to 7, buffer 1
   * - channel, half 1, buffer 1
     - 1136.05 148.31 1838.88 248.31
     - 0.64
     - Samples 8 to 15, buffer 1

Density is the cell area inside a region over its area less macros and
halos, measured on A0's placed layout of run record 26. No region may
exceed 0.70. The global placement density target is 0.62, a little above
the start utilization, so that cells still gather by connectivity while
every region stays under the limit.

Macros
------

The counter macro of lane l, half h and buffer b is found in the netlist by
its master (``RM_IHPSG13_2P_256x32_c2_bm_bist``) and by ``lane[l]``,
``half[h]`` and ``buffer[b]`` in its instance name, such as
``g_lane[0].u_lane.g_buffer[1].g_half[0].u_rmw.u_sram.u_macro``. The mask
macro of each lane is found by its master and ``lane[l]``. The generator
stops if any of the ten is missing or matched twice.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - Macro
     - x, y
     - Orientation
     - Pin edge
     - Place
   * - lane 0, half h, buffer 0
     - 268.80 or 1136.05, 1117.99
     - N
     - south
     - Outer, flush with the core's north edge
   * - lane 1, half h, buffer 0
     - 268.80 or 1136.05, 881.02
     - FS
     - north
     - Inner, across the channel
   * - lane 1, half h, buffer 1
     - 268.80 or 1136.05, 248.31
     - N
     - south
     - Inner, across the channel
   * - lane 0, half h, buffer 1
     - 268.80 or 1136.05, 11.34
     - FS
     - north
     - Outer, flush with the core's south edge
   * - mask, lane 0
     - 427.68, 573.76
     - N
     - south
     - Band, vertically centred
   * - mask, lane 1
     - 694.56, 573.76
     - N
     - south
     - Band, 40 um west of the middle gap

Only N and FS are used. Both keep x, so bit k of the two macros of a bank
lies at the same x on either side of the channel, and each sample's
read-modify-write stays local to the channel. The half-1 macros start at
x = 1136.05, the east edge of the middle gap.

Every macro has a hard placement blockage over its footprint and halo: 4 um
around the counter macros, so that the read registers can sit at the pins,
and 10 um around the mask macros. The two mask macros stand 30 um apart,
which leaves a slot of 10 um between their halos. A spare group does not fit
there, and cells in it would lie up to 80 um from every group, so the slot
is blocked too (any slot under 20 um between halos is). Metal1 to Metal3 are closed by the
macros' own obstructions, and a Metal4 obstruction over each macro (open to
the supply nets) closes Metal4. Metal5 stays open, so signals may cross the
macros from west to east between the supply stripes. The flow's macro placer
still runs after the fixed placement and would cover each macro with a soft
blockage of its halo, so its halo (``MACRO_PLACE_HALO``) is set to zero.

Channel datapaths
-----------------

Each ``cov_rmw`` must sit in the channel of its bank, next to the macro
pins, because its read register, bypass, saturating add and write register
form a one-cycle loop. A placer that measures wire length straight through a
macro sees no reason for that, and in a trial without fences it placed most
read registers in the band, across the macro from their pins. Each channel
therefore holds a fence of both lanes' ``cov_rmw`` of its bank.

Synthesis flattens the design and names only registers and instantiated kit
cells, so the fence is built from the named cells of
``g_lane[*].u_lane.g_buffer[b].g_half[h].u_rmw`` and grown by connectivity.
A logic cell joins a fence when more than half of its neighbours on nets of
fanout 16 or less belong to it, in four passes. This placed 804 named cells
and about 80 logic cells in each fence, 33,300 um2 in all. The placer closes
a fenced region to every other cell, including clock tree, repair and scan
enable buffers, so the four rows along the middle of each channel (15.12 um)
are left out of the fence for them. The spare groups of the channel sit in
those rows too.

Pins
----

Pins are placed by the flow within the span of their region, on Metal3 on
the west and east edges and on Metal2 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Ports
     - Edge
     - Span
   * - ``edge_tvalid``, ``edge_tready``, ``edge_tdata``
     - west
     - y 385.28 to 881.02 (the band)
   * - ``cov_tvalid``, ``cov_tready``, ``cov_tdata``, ``cov_tlast``, ``cov_tuser``
     - east
     - y 385.28 to 881.02
   * - ``clk``, ``rst_n``
     - south
     - x 971.63 to 1136.05 (middle gap)
   * - ``bist_*``
     - south
     - x 15.00 to 268.80 (west strip, clear of the corner)
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - x 1838.88 to 1997.16 (east strip)

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Shape
     - Use
   * - Metal1
     - 0.44 um rails on every row
     - Cell supply, joined to TopMetal1 by via stacks at each crossing
   * - Metal5
     - 2.0 um stripes, VDD and VSS alternating at a 20 um pitch, over each macro only
     - Crosses the macros' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), joined to them and to TopMetal1
   * - TopMetal1
     - 4.0 um straps, 4.0 um apart, pairs at a 92.64 um pitch, one pair centred in the middle gap
     - The block's supply pins
   * - TopMetal2
     - none
     - Left to the chip

``VDDARRAY!`` is tied to VDD. Metal5 straps over the cells would run along
the rails and join nothing below them, so the core grid goes from the rails
to TopMetal1 directly, and Metal5 carries supply only over the macros. At a
20 um pitch every macro column's ``VDD!`` pins below 47 um and its
``VDDARRAY!`` pins above 53 um are both crossed. ``check_power_grid`` finds
both nets connected after the grid and after placement.

Each strap meets every rail of its net through a via stack from Metal1,
whose 4.0 um pads on Metal2 and Metal4 close the vertical tracks under the
strap over the whole height of the rows. The middle gap (164.42 um) carries
every vertical wire between the band and the macro rows that does not use
a strip, so it keeps exactly one pair, which its own rows need, and the
pitch puts the neighbouring pairs over the macros, where no rails run. With
the pair (12 um) centred in the gap and one strap spacing left clear of
it, the pitch is at least 164.42 / 2 + 6 + 4 = 92.21 um, or 92.64 um on the
0.48 um site grid. ``flow/floorplan.py`` derives the pitch and the offset
from the gap and writes them for ``flow/pdn.tcl``. At the earlier pitch of
75.6 um two pairs stood in the gap (run record 12).

The static drop is set by the rails, because each TopMetal1 strap is a
supply pin along its whole length. A point of a rail lies at most 46.3 um
from a strap of its own net, and a 0.44 um Metal1 rail (about
0.31 ohm/um) carrying a row's current over that length drops well under a
millivolt. The flow's final stage of run record 12, which feeds the grid at its
TopMetal1 pins and assumes the default switching activity (104 mW), found a
worst drop of 7.3 mV on VDD and 6.9 mV on VSS, about 0.6% of 1.20 V,
against the specification's limit of 3%. Metal5
straps over the cells, which would run beside the rails on the same axis,
would lower this little and would take Metal5 tracks from the signals that
cross the macros, so the grid has none. The sign-off figure at the
workload's power is in the run record "Whole sign-off".

Scan
----

After the floorplan every plain flop is rebuilt as its scan twin under the
same name (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, 8,506 of them in
A0's netlist of run record 26, and 15 of ``sg13g2_dfrbpq_2``), with its
shift enable on ``scan_en``. The 208 spare flops are scan flops already.
The twin has two more pins, so the database's master swap cannot be used.

The chains are stitched after a first global placement. The 8,729 flops are
sorted by height and cut into eight horizontal stripes of 1,091 or 1,092
flops. Each stripe is walked in an even number of passes about 20 um high,
east to west and back, so every chain starts and ends at the east strip near the
scan pins, and its long hops run east to west, where Metal5 may cross the
macros. The tie that holds ``scan_out`` low in the RTL is removed when the
chain's last flop takes its place. A chain never ends on the reset
synchronizer's first stage, which is the flop whose output feeds the other
stage. The order of each chain is written to ``scan_chains.rpt`` in the
flow's reports.

The flow reads the constraints in their flow mode, which gives ``scan_en``
an input delay, so the repair builds its buffer tree. After placement the
tree reaches all 8,729 flops and 24 clock gates with a fanout of 8 or less.

Spare cells
-----------

Each ``cov_spare_group`` (a scan flop, mux2, nand2, nor2, nand4, nor4,
inverter, a21oi and o21ai) is placed as one cluster of two rows on a grid
point and held fixed. Its inputs are moved from the shared tie cells of
synthesis to tie cells of its own, at most eight loads each, so that no tie
net crosses the block.

The grid is laid out per region and centred in it. Along any axis with two
or more points the pitch is at most 90 um outside the band, and every point
of a region must lie within 72 um of a grid point (75 um less 3 um for the
spread of a group). Reach is measured from where each group lands once it
is packed clear of the halos, not from its grid point, because a point next
to a halo can land tens of microns away. Grid points inside a halo are
dropped. Points are then added at the free spot farthest from every group,
until the reach holds everywhere, and added points that later ones made
redundant are taken out again. The rest of the netlist's groups go to the
farthest spots in turn.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - Grid
     - Points
     - Cell of the grid (um)
   * - west strip
     - 3 x 14
     - 42
     - 86.2 x 88.8
   * - east strip
     - 2 x 14
     - 28
     - 81.6 x 88.8
   * - middle gap, each half
     - 2 x 5
     - 10
     - 82.2 x 74.8
   * - each channel
     - 8 x 1
     - 8
     - 87.9 x 100.0
   * - band
     - 16 x 5
     - 75 (5 in halos dropped), and 11 added
     - 98.1 x 99.1

The outline needs 199 groups for the reach and 190 for 3% of the cell area,
so the reach decides. The RTL holds 208, and the last nine go to the
farthest spots. On A0's placed layout of run record 26 the groups hold
3.82% of the cell area, and the farthest cell centre lies 69.3 um from a
group. Before the reach was measured from the packed groups, a group
planned between the mask macros was packed outside the halos, and four
cell centres in the slot between the halos lay up to 79.7 um from every
group.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan record
(``floorplan.json``) and the flow's settings, and fails on any of these:

- a die that differs from the floorplan, or a core aspect off 1.6 by more than 0.05
- a utilization, measured as defined above, more than 0.03 from 0.54
- a missing or unplanned macro, an orientation other than N or FS or other than planned, a macro off its slot or not fixed, a pin edge that does not face its channel
- a macro without its hard halo blockage or Metal4 obstruction, or a cell inside a halo
- a signal pin off its edge or span or on a layer above Metal5, supply pins off TopMetal1, a routing layer setting outside Metal1 to Metal5, signal wiring above Metal5, any use of TopMetal2
- a region above 0.70 density, or a ``cov_rmw`` register outside its channel
- a plain flop, a scan chain that forks, stops or skips a flop, other than eight chains, chains that differ by more than one flop, a chain that ends on the synchronizer's first stage, a shift enable off the ``scan_en`` tree or a net of that tree with more than eight loads

``scripts/spare_check.py`` fails when the spare groups hold less than 3% of
the standard-cell area, when they differ in their gate mix, or when a
standard cell's centre lies more than 75 um from the centre of every group
(the mean of its cells' centres). Both scripts fail on a file they cannot
read or parse.

``tests/cases/bad_floorplan/corrupt.py`` writes four damaged copies of a
placed DEF, and ``make check-negative`` requires each check to fail on
them. On the trial layout with 200 spare groups, which passes both checks,
each copy failed for its own fault:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - Result
   * - counter macro turned to R90
     - macro orientation, halo blockage and Metal4 items fail
   * - ``edge_tdata[0]`` on the south edge
     - pin sides fails
   * - chain 3 cut at its first flop
     - scan chains and scan balance fail
   * - spare group nearest the middle moved to a corner
     - reach fails (113 cell centres beyond 75 um)

On the current layout the last copy no longer fails. The grid now keeps
added points beside the mask macros, near the middle of the core, so the
group that the copy moves is covered by its neighbours (farthest cell
73.1 um). The reach check itself still fails when a group without such
cover is moved: the group nearest a quarter of the core's width at half its
height leaves 26 cell centres beyond 75 um (88.9 um), and one in the
south-west channel 54 (97.0 um). ``make check-negative`` fails until the
copy moves such a group.

Placed layout
-------------

.. figure:: floorplan_place.png
   :width: 100%

   The synthesized netlist with 208 spare groups (46,769 instances with
   taps, ties and repair buffers) after ``make place``: floorplan, scan
   swap and stitching, global placement, repair and detailed placement,
   drawn by ``make place-image`` at 3 um a pixel. Pins are red on the south
   edge and green on the west and east edges.

The same run, timed at the slow corner alone with ideal clocks and the
functional mode of the constraints, met 7.518 ns with a worst setup slack of
+0.707 ns and no failing endpoint.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack (ns)
     - Path
     - Where it runs
   * - +0.707
     - ``read_q`` of a half-1, buffer-1 ``cov_rmw`` to ``u_resolve.pop_odd``
     - South-east channel to the band, 893 um
   * - +0.749
     - ``cov_tready`` to the egress output registers
     - East pins to the north half of the middle gap, 1,184 um

Hold misses by up to 0.639 ns before the clock tree, which the early SRAM
branch and hold repair close (see the clocking description).

Routing
-------

Signals are routed on Metal2 to Metal5. The global router's capacity on
each layer is reduced by the share of its tracks that the detailed router
needs for pin access and that the global router does not see. The router
removes the tracks under the supply straps' via stacks itself: with 18%
fewer straps (pitch 75.6 to 92.64 um) its Metal4 resources rose by 3.2%,
about what the tracks under the removed stacks account for (run record 12),
so the grid's blockage takes no further reduction.

Pin access is taken from the placed layout. The densest region, the west
strip, holds 0.1125 signal pins per um2 of its area (the band 0.105, the
gaps 0.096, the channels 0.085 to 0.091). A row of 3.78 um therefore has
0.425 pins per um of its length, against 2.08 vertical Metal2 tracks per
um (pitch 0.48 um). Each pin is reached by a via from Metal1 and a Metal2
stub that leaves it to a row edge, which hold its track for about a row, so
pin access takes 0.425 / 2.08 = 0.20 of Metal2. A pin that continues on
Metal3 adds a via pad and its spacing, about 0.5 um of one horizontal track
(pitch 0.42 um), which is 0.1125 x 0.5 x 0.42 = 0.024 of Metal3. Metal4 and
Metal5 hold no pins and take vias only where a wire turns. These three keep
the kit's own reduction of 0.05.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layer
     - Reduction
     - Direction
   * - Metal2
     - 0.20
     - vertical
   * - Metal3
     - 0.05
     - horizontal
   * - Metal4
     - 0.05
     - vertical
   * - Metal5
     - 0.05
     - horizontal

With one strap pair in the middle gap and these reductions the first
global route leaves 2 tracks of overflow, the stored routes none, and the
detailed route no violation (run record 26). Placement reads a flat
reduction of 0.3 on every layer, which spreads cells a little more than
routing needs.

The placer is left to place the egress and the BIST controller. The egress
lies in the north half of the middle gap and the BIST controller in its
south half, between the macros that they serve. Fenced by the east pins
and by the BIST pins in the west strip, each raised the global route's
demand by about 6% and left 9 and 8 tracks of overflow, because their
wires to the band and to the east macros then cross the block (run record
12).

Repair before routing sees estimated wires only. After detailed routing,
``flow/route_eco.tcl`` extracts the wires and gives the driver of any macro
input over 0.50 ns of slew (the macros allow 0.595 ns at the slow corner,
and sign-off's extraction with coupling reads about 8% higher) a stronger
twin: drive 4 for a buffer or inverter of drive 1 or 2, drive 8 for one of
drive 4 and drive 16 for one of drive 8. Only the resized cells may move
while they are legalized, and their nets are routed again. On the layouts
of run record 26 it resizes none. On the layout of run record 10 it
resized one hold buffer, whose wire to a counter macro's data pin the
router had lengthened.

Routed layout
-------------

.. figure:: layout.png
   :width: 100%

   The routed layout after ``make final``, drawn by ``make layout-image``
   at 5 um a pixel, supply nets hidden.

The figures below are those of A0's whole sign-off of run record 26.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, fill included
     - 115,794 (48,589 without fill)
   * - Standard-cell area
     - 925,602 um2
   * - Utilization, cells and macros over the core
     - 70.7%
   * - Signal wire
     - 3,652,658 um, 399,909 vias
   * - Router violations
     - 0

C0 and D0 floorplans
--------------------

C0 keeps this outline, core, macro placement and power grid. Its floorplan
is written by the same generator with four options that fix its pins at
A0's places, fence the egress at the east pins, leave the counter channels
unfenced and take the utilization target from C0's netlist in this
outline. The C0 description gives the reason for each.

D0 uses C0's options and two more. ``--clear-mouths`` keeps the spare
groups off the ends of the counter channels and the middle gap, as the D0
description gives. ``--return-fence`` fences the BIST return register
(``u_bist.bist_rdata`` and its clock gate) into a region 200 um wide,
centred on the south-west counter channel and as high as the channel. The
eastern channels' return words enter that channel through its east mouth,
where its own datapath already crowds the wires. Placed there unfenced,
the register left 20 tracks of overflow in the first global route and 13
in the stored routes (run record 25). Fenced, it leaves 7 and 5 (run
record 26).
