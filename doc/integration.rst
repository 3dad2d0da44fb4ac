Integration
===========

``cov_raster`` is delivered to the chip as a hard block: a routed IHP SG13G2
layout of 2,012.16 x 1,266.30 um with one clock port, one supply pair on
TopMetal1 and signal pins on its west, east and south edges. Steppings A0
and B0 run at 133 MHz (``core_clk``, 7.518 ns), C0 and D0 at 160 MHz (6.25 ns),
and every stepping shifts its scan chains at 25 MHz (``scan_clk``, 40 ns),
both on ``clk``. The figures below are A0's where not stated; C0's and
D0's differences are listed under "C0 stepping" and "D0 stepping". The port, record and ordering rules
are those of the interface description.

Views
-----

``make handoff`` writes A0's views into ``build/handoff/``,
``make b0-handoff`` writes B0's into ``build/handoff_b0/`` and ``make
c0-handoff`` C0's into ``build/handoff_c0/`` and ``make d0-handoff`` D0's
into ``build/handoff_d0/``. Each reads the
final layout of its stepping as it stands and never rebuilds it, and it stops
unless the flow's final DEF equals the one in the final folder. The
parasitics are the sign-off run's own extraction, so the target also stops
when that run is missing (``build/signoff/cov_raster`` for A0,
``build/signoff/cov_raster_b0`` for B0, ``build/signoff/cov_raster_c0`` for C0,
``build/signoff/cov_raster_d0`` for D0)
or did not read this DEF.
``make release`` builds every stepping's views after ``make signoff`` (see
the release notes).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Source
   * - ``cov_raster.gds``
     - Layout, with the SRAM macros' own GDS merged in
     - The flow's final stage
   * - ``cov_raster.odb``
     - Routed database, as the router wrote it
     - The flow's final stage
   * - ``cov_raster.def``
     - Routed layout with fill, the same layout in an open format
     - The flow's final stage
   * - ``cov_raster.v``
     - Netlist without supply pins, and without fill and other physical-only cells
     - The flow's final stage
   * - ``cov_raster_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and a supply connection on every cell and macro
     - Written from the routed database
   * - ``cov_raster_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of every routed net, one extraction corner each
     - The sign-off run's extraction, copied unchanged
   * - ``cov_raster_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of the functional mode, one corner each
     - The routed database with its corner's SPEF, one corner a session
   * - ``cov_raster.lef``
     - Abstract: size, pins with antenna data, one obstruction per layer
     - The routed database
   * - ``cov_raster_func.sdc``, ``cov_raster_shift.sdc``
     - Constraints of the functional and the shift mode, as signed off
     - The constraints, read on the routed layout and written out flat
   * - ``spare_map.csv`` (B0)
     - Every spare cell of A0 with its group, master, place and state, and for the 33 that B0 uses their
       function, inputs and loads
     - The B0 plan on A0's final DEF
   * - ``base_layer_xor.txt`` (B0)
     - Layer XOR of B0's GDS against A0's
     - The layer XOR
   * - ``SHA256SUMS``
     - Checksums of the files above
     -

The sign-off extracts each corner on its own with the kit's rules, the slow
corner at 1.12 times the nominal capacitance and the fast corner at 0.88
times. The three SPEF files are those of the sign-off run, byte for byte, and
the corner stands in each file's name. A net with a single pin (an unused
output, 1,736 nets in A0, 1,646 in B0, 3,625 in C0 and 3,479 in D0) has no
wire and no entry.

Each timing model is written in a session of its own with only its corner's
libraries and its corner's SPEF loaded, because a session with several
corners gives every model the slow corner's clock-to-output. The
constraints are read without their ``set_driving_cell`` lines, which name
the slow library and would add its ``sg13g2_buf_2`` to every arc at every
corner. The arcs carry no on-chip-variation derate, so the chip applies its
own. Every library behind the three models, standard cells and both SRAM
macros, exists at its corner, so the typical model is no estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Model
     - Library
     - Standard cells
     - SRAM macros
     - Extraction
   * - slow
     - ``cov_raster_slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 x nominal C
   * - typ
     - ``cov_raster_typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - ``cov_raster_fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 x nominal C

The cell is ``cov_raster`` in each library. Every input and output with a
functional budget has setup and hold, or clock-to-output, arcs against
``clk``. ``rst_n`` has a setup arc only, and ``scan_en`` and ``scan_mode``
have none, because the functional mode holds them at 0.

The constraints files are those that the sign-off reads from
``constraints/cov_raster.sdc``, with the mode selected, the clock tree built
and all three corners' parasitics loaded. The port budgets in them count from
the clock pin of one register, whose arrival stays nearest the mean of the
block's registers over the three corners. The sign-off chooses
this register afresh in each corner's session. The files serve to time the block flat, with the netlist
and the SPEF.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Every view is read back before the checksums are written, and
``make handoff`` fails unless each check passes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Check
   * - Netlists
     - Both parse and hold the same instances of the same masters with the same signal connections.
       ``VDD`` and ``VSS`` reach every instance of ``cov_raster_pg.v`` and none of ``cov_raster.v``.
       OpenSTA links both, with no warning but the supply pins of the second.
   * - DEF
     - The same cells as the netlist (fill and antenna cells aside), the same nets and ports, every
       cell placed, and the planned die
   * - Database
     - The same cell, net and port counts as the netlist, and the planned die
   * - GDS
     - One top cell, ``cov_raster``, whose extent is the die. Only layers of the kit, Metal1 to
       TopMetal1 present and TopMetal2 and TopVia2 empty. Each SRAM macro placed as planned (8 and 2) with
       its own active and poly shapes, and no placed cell empty.
   * - SPEF
     - Every net of two or more pins has parasitics at each corner. Each file is the sign-off run's
       extraction of the corner it is named for, that run read this layout's DEF, and the total capacitance
       falls from slow to typ to fast.
   * - Constraints
     - OpenSTA reads each file against ``cov_raster.v`` with no unmatched object. The functional file has
       ``core_clk`` at 7.518 ns and the shift file ``scan_clk`` at 40 ns, and case analysis holds
       ``scan_en`` and ``scan_mode`` at 0 and at 1.
   * - Abstract
     - Size equal to the die. Every signal pin on the edge, layer and span that the floorplan planned
       (at its centre). ``VDD`` and ``VSS`` on TopMetal1 only, Metal1 to TopMetal1 each obstructed and
       TopMetal2 not.
   * - Timing models
     - Each gives every port with a functional budget its arcs against ``clk``. The typ and fast models
       have the same ports and arc counts as the slow one, and a smaller clock-to-output at ``cov_tvalid``.
   * - Spare-cell map (B0)
     - A row for every spare cell of the layout, with its master and place. Each used cell's listed inputs
       sit on its drivers' nets in B0's DEF and its loads on its output, and every other data input is
       tied, as are all inputs of the free cells.
   * - Layer XOR (B0)
     - Every layer below Metal1 equal to A0's

The clock-to-output is measured with an ideal edge at ``clk`` and the east
load of 25 fF. The timer adds the capacitance that the model gives the pin
itself, which at the slow corner is 104.0 fF at ``cov_tvalid`` in A0 and B0,
5.3 fF in C0 and 13.5 fF in D0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typ
     - fast
   * - ``clk`` to ``cov_tvalid``, A0 (ns)
     - 2.831
     - 1.747
     - 1.132
   * - ``clk`` to ``cov_tvalid``, B0 (ns)
     - 2.831
     - 1.747
     - 1.132
   * - ``clk`` to ``cov_tvalid``, C0 (ns)
     - 2.348
     - 1.484
     - 1.001
   * - ``clk`` to ``cov_tvalid``, D0 (ns)
     - 2.417
     - 1.571
     - 1.085
   * - SPEF total capacitance, A0 (pF)
     - 657.7
     - 587.2
     - 516.8
   * - SPEF total capacitance, B0 (pF)
     - 662.6
     - 591.6
     - 520.6
   * - SPEF total capacitance, C0 (pF)
     - 728.6
     - 650.6
     - 572.5
   * - SPEF total capacitance, D0 (pF)
     - 661.3
     - 590.5
     - 519.6
   * - Ports with arcs, of 204 (every stepping)
     - 200
     - 200
     - 200

These figures are those of the views that ``make release`` wrote from the
layouts of run record 26 into ``build/release``, in the working copy and not
in a fresh clone, and read back with every check passing. The abstracts of
C0 and D0 compared equal to A0's, in size and in all 204 pins with their
246 shapes.

``make handoff-check`` repeats the checks on written views.
``make handoff-negative`` for A0, ``make b0-handoff-negative``, ``make
c0-handoff-negative`` and ``make d0-handoff-negative`` require each check
to fail on a damaged copy of a good view, for the fault put into it. On the
views of the layouts of run record 26 each target exited 0, and every copy
failed for its own fault:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Views
     - Damaged copies
     - Time (s)
   * - ``make handoff-negative``
     - A0
     - 25
     - 77
   * - ``make b0-handoff-negative``
     - B0
     - 29
     - 188
   * - ``make c0-handoff-negative``
     - C0
     - 26
     - 77
   * - ``make d0-handoff-negative``
     - D0
     - 26
     - 69

The damaged copies are listed below. B0's run also damages its spare-cell
map and layer XOR, and the runs of C0 and D0 also move a pin of the
abstract.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Damaged copies
   * - Netlists
     - An instance left out of ``cov_raster.v``, ``VDD`` taken off one cell of ``cov_raster_pg.v``,
       ``VDD`` added to one cell of ``cov_raster.v`` (parser and OpenSTA), an inverter pin renamed
       (OpenSTA)
   * - DEF
     - A cell removed, a net removed, the die 3.78 um taller
   * - Database
     - A cell removed, the die 3.78 um taller
   * - GDS
     - A second top cell, a Metal1 shape beyond the die, a TopMetal2 shape, the 1P macro's layout
       replaced by its outline
   * - SPEF
     - A routed net left out of the typ file, another design name in the fast file, the slow and typ
       files swapped
   * - Constraints
     - A load on a port that does not exist, the shift file without its case analysis, the shift file
       checked as the functional one
   * - Abstract
     - 3.78 um too tall, ``edge_tvalid`` on Metal4, an obstruction on TopMetal2, and for C0 and D0
       ``edge_tvalid`` moved 0.42 um along the west edge, against A0's abstract
   * - Timing models
     - The slow model given as the fast one, a missing model
   * - Spare-cell map (B0)
     - A row removed, a used cell marked free, a used input given another driver
   * - Layer XOR (B0)
     - B0's GDS with one added Activ rectangle

Size and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Die (the abstract's size)
     - 2,012.16 x 1,266.30 um, 2.548 mm2
   * - Core
     - 1,992.00 x 1,243.62 um, 10.08 um inside the die at the sides and 11.34 um at top and bottom
   * - Signal routing
     - Metal2 to Metal5
   * - Supply
     - Metal5 over the macros, TopMetal1 straps over the whole core
   * - Free for the chip
     - TopMetal2

The abstract obstructs every layer from Metal1 to TopMetal1 over the whole
die, apart from the pins, so chip wires may cross the block on TopMetal2
only.

Pins
----

Signal pins are 0.20 x 0.72 um on Metal2 on the south edge and
0.72 x 0.20 um on Metal3 on the west and east edges. Each signal pin carries
its antenna data (gate or diffusion area and the block's partial areas and
ratios) for the chip's antenna check. The edge binner abuts the west edge,
and the paint stage sits across a channel from the east edge.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 24 24

   * - Ports
     - Edge
     - Layer
     - Planned span (um)
     - Pin centres (um)
   * - ``edge_tvalid``, ``edge_tready``, ``edge_tdata``
     - west
     - Metal3
     - y 385.28 to 881.02
     - y 669.90 to 880.74
   * - ``cov_tvalid``, ``cov_tready``, ``cov_tdata``, ``cov_tlast``, ``cov_tuser``
     - east
     - Metal3
     - y 385.28 to 881.02
     - y 847.98 to 880.74
   * - ``clk``, ``rst_n``
     - south
     - Metal2
     - x 971.63 to 1,136.05
     - x 972.00 (``clk``), 1,058.40 (``rst_n``)
   * - ``bist_*``
     - south
     - Metal2
     - x 15.00 to 268.80
     - x 192.48 to 268.32
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 1,838.88 to 1,997.16
     - x 1,838.88 to 1,989.60

Every pin with its direction, side, layer and centre is listed below. The
table (``doc/pins.csv``) is written by ``scripts/pin_table.py`` from the
summary that ``make release`` leaves. It is the same for all four
steppings, and the summary of the views of run record 26 gives every pin
as listed.

.. csv-table::
   :file: pins.csv
   :header-rows: 1
   :widths: 34 14 12 12 14 14

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, with no other domain.
The SRAM arrays' supply (``VDDARRAY!``) is tied to ``VDD`` inside. Both nets
are pins on TopMetal1, with 22 straps each, 4.0 um wide, over the core's
height. The straps stand in pairs at a 92.64 um pitch, ``VSS`` first at
x = 30.80 um (centre) and ``VDD`` 8.0 um east of it, and one pair stands at
the centre of the middle gap (x 1,049.84 and 1,057.84 um). The chip joins
them from TopMetal2.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop on each rail of the block. The
whole sign-off of run record 26 measured the block's own drop at the power
of its workload (81.5 mW at the typical corner, 1.20 V, about 68 mA), with
the supplies held ideal at the TopMetal1 pins. The workload never opens the
left-cover row gates (2,304 flip-flops), so this and every power figure
below are for scenes with no edge left of a tile; such edges load those
registers on top:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Worst drop
     - Share of 1.20 V
     - Where
   * - ``VDD``
     - 1.50 mV
     - 0.125%
     - x 981.8, y 22.2 um
   * - ``VSS``
     - 1.46 mV
     - 0.121%
     - x 981.1, y 979.3 um

The block thus takes 0.13 of the 3% that the specification allows each
rail, and the chip's own drop, from its bumps to the block's TopMetal1
pins, adds to these figures. B0 reads 0.125% on ``VDD``, as A0 does, and
0.127% on ``VSS``.

Clock
-----

``clk`` is the only clock port, and it drives two trees inside the block.
The register tree reaches 8,729 flip-flops, those of gated registers through
24 clock gates, through eight to ten buffers. The SRAM branch reaches the 36
clock pins of the ten macros through exactly three buffers of its own, the
first 20 um north of the pin, and arrives ahead of the registers so that the
macros' input hold is met (see the clocking description). No clock leaves
the block, and no clock is generated inside it.

The insertion delay that the chip balances against is the mean clock
arrival at the block's registers, because every port budget counts from it.
The chip's clock tree should reach ``clk`` that much earlier than the
registers that exchange data with the block, at each corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ns unless stated)
     - slow
     - typ
     - fast
   * - Mean register clock arrival, the latency to use at the chip
     - 1.826
     - 1.151
     - 0.762
   * - Macro clock pins, late mean arrival
     - 0.681
     -
     - 0.311
   * - Register skew (ps)
     - 228
     -
     -
   * - Skew of the port registers from the mean (ps)
     - 69
     - 50
     - 47
   * - Clock pin slew, largest (ps)
     -
     - 67
     -

The register figures come from the whole sign-off of run record 26, with
``clk`` driven by an ``sg13g2_buf_2`` and the 5% derates of the
constraints. B0's differ by 6 ps at most. The macro arrivals come from
``make clock-report CLOCK_STAGE=6_final`` on the same layout. In the shift
mode the port registers of the scan chains lie within 59 ps of the mean at
the slow corner.

In the timing models the clock tree arcs of ``clk`` span both trees. Their
minimum is the SRAM branch and their maximum the register tree. At zero
input transition the models that ``make release`` wrote from A0's layout of
run record 26 give 0.514 and 1.784 ns slow, 0.336 and 1.154 ns typ, 0.235
and 0.794 ns fast, and B0's are at most 6 ps later. The port budgets count
from the registers, so the chip balances its own registers against the
sign-off's mean arrival above.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. An input budget is the time that the
driving side may take from that edge to the pin, and an output budget is the
time that the receiving side needs from the pin to its next edge. The
minimum of 0.0 ns is the hold side: an input must not change before that
edge, and the receiver of an output may need no hold time beyond it.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 16 14

   * - Ports
     - Mode
     - Input, max / min (ns)
     - Output, max / min (ns)
     - Driver
     - Load (fF)
   * - ``edge_*`` (west)
     - func
     - 3.0 / 0.0
     - 3.0 / 0.0
     - ``sg13g2_buf_2``
     - 10
   * - ``cov_*`` (east)
     - func
     - 3.8 / 0.0
     - 3.8 / 0.0
     - ``sg13g2_buf_2``
     - 25
   * - ``bist_*`` (south)
     - func
     - 3.759 / 0.0
     - 3.759 / 0.0
     - ``sg13g2_buf_2``
     - 10
   * - ``scan_in``, ``scan_out`` (south)
     - shift
     - 16.0 / 0.0
     - 16.0 / 0.0
     - ``sg13g2_buf_2``
     - 10
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - all
     - none
     - none
     - ``sg13g2_buf_2``
     - 10

The clock uncertainty is 0.22 ns for setup and 0.05 ns for hold in both
modes, and cells and nets are derated by 5% early and late. A port without a
budget in a mode (the scan ports in ``func``, the functional ports in
``shift``) is bounded to 7.518 ns from the pin to its first register and has
no hold check, because the tester drives and strobes it only in its own
mode.

Every input is registered before use except ``clk``, ``rst_n``,
``scan_en``, ``scan_mode`` and ``cov_tready``, which loads the east output
register directly. Every output comes from a register. The west link has a
ready latency of one cycle in A0 and three in B0, and its sender rule is
given in the interface description.

Steppings
---------

A0 and B0 share every base layer, so a chip taped out with A0 takes B0 as a
metal change. B0 differs at the ports in two points (interface description,
"B0 stepping"): the binner's B0 must keep a ready latency of three cycles,
which its added registers give, and status bit 8 reports counter
saturation. ``make b0-handoff`` writes B0's views exactly as ``make
handoff`` does for A0, and adds ``spare_map.csv`` and
``base_layer_xor.txt``, the layer XOR of B0's GDS against A0's. The XOR
lists every layer, and every layer below Metal1 is equal.

C0 stepping
~~~~~~~~~~~

C0 runs the core clock at 160 MHz (6.25 ns) with B0's behaviour at every
port, and is an all-layer stepping that takes A0's place in the chip's
floorplan (C0 description). ``make c0-handoff`` writes its views into
``build/handoff_c0/`` exactly as ``make handoff`` does for A0, and compares
its LEF abstract with A0's: the size and every pin's direction, use, layer
and shapes must be equal. What the chip sees of C0, against A0 and B0
(the layout figures of that column are A0's):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0 and B0
     - C0
   * - Die, pins, supply pins and grid, macro places
     - 2,012.16 x 1,266.30 um
     - The same: pins placed from A0's table and compared with A0's layout and abstract
   * - Core clock (``core_clk``)
     - 7.518 ns
     - 6.25 ns
   * - BIST budgets, each side
     - 3.759 ns
     - 3.125 ns
   * - West and east budgets
     - 3.0 / 3.0 ns, 3.8 / 3.8 ns
     - unchanged in ns
   * - Bound of ports without a budget in a mode, and of ``rst_n``
     - 7.518 ns
     - 6.25 ns
   * - Mean register clock arrival, slow / typ / fast
     - 1.826 / 1.151 / 0.762 ns
     - 1.806 / 1.165 / 0.795 ns
   * - Skew of the port registers from the mean, slow / typ / fast
     - 69 / 50 / 47 ps
     - 62 / 42 / 34 ps
   * - Macro clock pins, late mean arrival, slow / fast
     - 0.681 / 0.311 ns
     - 0.713 / 0.325 ns
   * - Power at the workload (typical corner), no left-cover row gate open
     - 81.5 mW at 133 MHz
     - 101.7 mW at 160 MHz
   * - Static IR drop, VDD / VSS
     - 0.125% / 0.121%
     - 0.120% / 0.153%
   * - Registers, scan chains
     - 8,729, eight of 1,091 or 1,092
     - 9,082, eight of 1,135 or 1,136
   * - Status bit 8, west ready latency
     - A0: reserved, one cycle; B0: saturation, three cycles
     - as B0
   * - Spare cells
     - 208 groups; B0 uses 33 cells
     - 208 groups, all cells free

C0's registers see the clock 0.02 ns before A0's at the slow corner, so
the chip's clock tree may reach ``clk`` that much later than for A0. The
timing models that ``make release`` wrote from C0's layout of run record 26
give the clock tree arcs of ``clk`` as 0.521 and 1.721 ns slow, 0.342 and
1.115 ns typ, 0.242 and 0.776 ns fast (minimum the SRAM branch, maximum the
register tree, at zero input transition). The block takes 0.15 of the 3% of static drop that the
specification allows each rail, at its workload at 160 MHz. C0's
``cov_raster_func.sdc`` and timing models carry 6.25 ns, and its shift
constraints are A0's. The layout figures come from C0's whole sign-off and
own checks of run record 26.

D0 stepping
~~~~~~~~~~~

D0 has C0's function and clock at every port, and draws less power at
160 MHz than C0 (D0 description). It is an all-layer stepping that takes
A0's place in the chip's floorplan. ``make d0-handoff`` writes its views
into ``build/handoff_d0/`` exactly as ``make c0-handoff`` does for C0,
and compares its LEF abstract with A0's. What the chip sees of D0 against
C0:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - C0
     - D0
   * - Die, pins, supply pins and grid, macro places
     - A0's
     - A0's; pins, pin order and outline compared with A0's layout, abstract equal to A0's
   * - Core clock, port budgets, constraints
     - 6.25 ns
     - the same
   * - Mean register clock arrival, slow / typ / fast
     - 1.806 / 1.165 / 0.795 ns
     - 1.850 / 1.191 / 0.808 ns
   * - Skew of the port registers from the mean, slow
     - 62 ps
     - 123 ps (``u_bist.bist_rdata[28]``)
   * - Macro clock pins, late mean arrival, slow / fast
     - 0.713 / 0.325 ns
     - 1.033 / 0.458 ns
   * - Power at the workload (typical corner, 160 MHz), no left-cover row gate open
     - 101.7 mW
     - 64.0 mW (about 53.3 mA at 1.20 V, 0.79 of A0's 67.9 mA)
   * - Static IR drop, VDD / VSS
     - 0.120% / 0.153%
     - 0.113% / 0.120%
   * - Registers, clock gates, scan chains
     - 9,082, 24 gates, eight of 1,135 or 1,136
     - 9,093, 160 gates, eight of 1,136 or 1,137
   * - Spare cells
     - 208 groups, all cells free
     - 208 groups, all cells free, placed off the channel mouths

D0's registers see the clock about 0.04 ns after C0's at the slow corner,
so the chip's clock tree must reach ``clk`` that much earlier than for C0.
The SRAM branch leads the registers by 0.784 ns at the slow corner and
0.343 ns at the fast, inside C0's window (clocking description). D0 draws
64.0 mW at 160 MHz against A0's 81.5 mW at 133 MHz, so it fits the supply,
IR-drop and current budgets that the chip gives A0. The BIST return register is
fenced in the middle of the south-west counter channel, and its clock
arrives 0.11 to 0.12 ns after the registers' mean at the slow corner. The
port register that the clock reaches last is bit 28 of that register
(``u_bist.bist_rdata[28]``), 0.123 ns after the mean, inside the port
budgets of the constraints and the clocks check's 0.5 ns. The timing
models that ``make release`` wrote from D0's layout of run record 26 give
the clock tree arcs of ``clk`` as 0.790 and 1.759 ns slow, 0.510 and
1.150 ns typ, 0.355 and 0.811 ns fast. D0's shift constraints are A0's, and every gate's test enable is
``scan_en``, so every gated flip-flop shifts. The layout figures come from
D0's whole sign-off and own checks of run record 26.

Spare cells after B0
~~~~~~~~~~~~~~~~~~~~

A0 holds 208 spare groups of nine cells each, every cell within 75 um of a
group (the floorplan description gives their placement). B0 uses 33 cells
in 21 groups, so 187 groups are untouched and 1,839 of the 1,872 cells are
free for a later metal change. ``spare_map.csv`` lists every cell with its
group, instance, master, place and state, and for the cells that B0 uses
their function, inputs and loads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Master
     - In A0
     - Free after B0
   * - Scan flip-flop (clocked, on a chain)
     - ``sg13g2_sdfrbpq_1``
     - 208
     - 203
   * - 4-input NOR
     - ``sg13g2_nor4_1``
     - 208
     - 190
   * - 4-input NAND
     - ``sg13g2_nand4_1``
     - 208
     - 204
   * - Inverter
     - ``sg13g2_inv_1``
     - 208
     - 205
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 208
     - 206
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 208
     - 207
   * - AND-OR-invert, 2-input NAND, 2-input NOR
     - ``sg13g2_a21oi_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 208 each
     - 208 each

Reset
-----

``rst_n`` is active low. It clears every register asynchronously, apart
from the mask-table write registers (interface description, Reset), and its
release passes a two-flop synchronizer inside the block, so the chip may
release it at any time. After release the block writes zero into every word
of the eight counter macros, which takes 256 cycles, and ``edge_tready`` and
``cov_tvalid`` stay low until the sweep ends. The mask table keeps its
contents through reset and must be loaded before the first edge. A reset
asserted at any time, also during a mask-table write, leaves every table
word unchanged except the one that a write in flight targets, which may or
may not be written.

The wire from ``rst_n`` to the registers is bounded to one core period, and
hold and removal from it are not timed. The timing models carry this bound
as the setup arc of ``rst_n``. In the shift mode ``scan_mode`` bypasses the
synchronizer and the tester holds ``rst_n`` high.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 24 24

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_en``
     - Clock on ``clk``
     - Timed by the sign-off
   * - Functional
     - 0
     - 0
     - 0
     - ``core_clk``, 7.518 ns
     - yes (``func``)
   * - BIST
     - 0
     - 0
     - 1
     - ``core_clk``, 7.518 ns
     - yes (``func``)
   * - Shift
     - 1
     - 1
     - 0
     - ``scan_clk``, 40 ns
     - yes (``shift``)
   * - Capture
     - 1
     - 0
     - 0
     - not specified
     - no

``scan_mode`` is a static control, held for the whole of a test. The
capture cycle between shifts is not a timed mode, so a capture at the core
period is not covered by the sign-off.

Scan
----

The block holds eight chains of 1,091 or 1,092 scan flops, 8,729 in all,
the 208 spare flops included. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The macros are on no chain and are tested through the BIST
port. ``make scan-sim`` on the final netlist traced all eight chains at
their full length, shifted through them and compared 2,185 or 2,186 bits
at each chain's output with no mismatch. The chains are stitched by placement, and
their order is given in the flow's ``scan_chains.rpt``.

During shift ``scan_mode`` and ``scan_en`` are held high. ``scan_en`` opens
every clock gate and selects every flop's scan input, ``scan_mode`` bypasses
the reset synchronizer, and every functional SRAM enable is held low so that
shifting writes nothing into the macros. The mask table is undefined after a
shift and must be loaded again before functional use.

The worst hold of the shift mode from a scan input is +0.170 ns, at the
fast corner from ``scan_in[2]`` to the first flop of its chain, and the
worst between two flops of a chain +0.116 ns (whole sign-off of run record
26). The scan inputs are held to the budget's minimum input delay of
0.0 ns, so the chip must not let ``scan_in`` change before the mean
register clock arrival.

BIST access
-----------

The BIST bus reaches every macro port for the chip's memory test. Its pins
lie at the south-west corner, and its budgets are half a core period on each
side (3.759 ns).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``bist_sel``
     - Macro
   * - 0 to 7
     - Counter macro of lane l, half h and buffer b, with ``bist_sel`` = 4b + 2h + l (``bist_port`` 0 selects port A, 1 port B)
   * - 8, 9
     - Mask macro of lane 0, lane 1 (port A only, ``bist_wdata[15:0]``, a read returns the entry in bits 15:0 and 0 in bits 31:16)
   * - 10 to 15
     - None, and reads return 0

The bus is registered. ``bist_en`` must be high for two cycles before the
first strobe. A strobe in cycle t acts only when ``bist_en`` is high in
cycles t - 2, t - 1 and t. Any other strobe is ignored and changes neither
a macro nor ``bist_rdata``. After a reset, strobes act from the one sampled
at the fifth rising edge of ``clk`` with ``rst_n`` high. A write strobe in
cycle t writes its word at the selected port. A read strobe in cycle t
returns its word on ``bist_rdata`` in cycle t + 4, where it holds until the
next read returns. The functional SRAM enables stay low while BIST is
enabled and for two cycles after. Functional traffic during BIST is not
supported, and a reset must follow BIST before functional use.

Not covered
-----------

- Metal fill and the density rules after fill. The block has no fill of its
  own and leaves it to the chip, whose fill covers the block's area too, so
  the kit's density check was not run on the block.
- The timing models hold no on-chip-variation derate and no power data. The
  block's power at its workload is the 81.5 mW given above (C0 101.7 mW,
  D0 64.0 mW), with no left-cover row gate open.
- The timing models cover the functional mode only. Shift timing of the
  scan ports is available from ``cov_raster_shift.sdc`` with the netlist
  and the SPEF.
- No timing model was compared with the sign-off's flat timing of the
  block, and the views have not been read into a chip, so neither the chip's
  antenna check at the block's pins nor its timing against the models has
  been run.
- Capture at the core period with ``scan_mode`` high is not a timed mode
  (see Modes).
