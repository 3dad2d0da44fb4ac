Integration
===========

``cov_raster`` is delivered to the chip as a hard block: a routed IHP SG13G2
layout of 2,012.16 x 1,266.30 um with one clock port, one supply pair on
TopMetal1 and signal pins on its west, east and south edges. It runs at
133 MHz (``core_clk``, 7.518 ns) and shifts its scan chains at 25 MHz
(``scan_clk``, 40 ns), both on ``clk``. The port, record and ordering rules
are those of the interface description.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
layout of ``make final``, which it reads as it stands and never rebuilds. It
stops unless the flow's final DEF equals the one in ``build/pnr/final/``, so
that the database it reads is the layout it delivers. It took 15 s on eight
cores.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Contents
     - Source
   * - ``cov_raster.gds``
     - Layout, with the SRAM macros' own GDS merged in
     - The flow's final stage
   * - ``cov_raster.def``
     - Routed layout with fill
     - The flow's final stage
   * - ``cov_raster.v``
     - Final netlist, without fill and other physical-only cells
     - The flow's final stage
   * - ``cov_raster.spef``
     - Parasitics of every net, nominal wires
     - The flow's final stage, one extraction with the kit's rules
   * - ``cov_raster.sdc``
     - Constraints of the functional mode (``func``), as signed off
     - The constraints, read on the routed layout and written out flat
   * - ``cov_raster_shift.sdc``
     - Constraints of the shift mode (``shift``), as signed off
     - As above
   * - ``cov_raster.lef``
     - Abstract: size, pins with antenna data, one obstruction per layer
     - The routed database
   * - ``cov_raster_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models of the functional mode, one corner each
     - The routed database with the SPEF, one corner a session
   * - ``cov_raster.odb``
     - Routed database, as the router wrote it (the DEF holds the same layout in an open format)
     - The flow's final stage
   * - ``SHA256SUMS``
     - Checksums of the files above
     -

The GDS and the DEF are the files that the whole sign-off judged (run record
"Whole sign-off"), and their checksums equal the ones in that run's report.

The flow extracts once, at nominal wire capacitance, so there is one SPEF,
and all three timing models use it. The sign-off extracts each corner on its
own (the slow corner with about 1.12 times the nominal capacitance), so the
slow model is a little faster than the block's signed-off timing.

The constraints files are those that the sign-off reads from
``constraints/cov_raster.sdc``, with the mode selected and the clock tree
built. The port budgets in them count from the clock pin of one register,
``u_left_cover.g_bank[0].g_row[2].count_q[1]$_DFF_PN0_/CLK``, whose arrival
stays nearest the mean of the block's registers over all three corners. The
sign-off chooses this register afresh in each corner's session. The files
serve to time the block flat, with the netlist and the SPEF.

Each timing model is written in a session of its own with only its corner's
libraries loaded, because a session with several corners gives every model
the slow corner's clock-to-output. The constraints are read without their
``set_driving_cell`` lines, which name the slow library and would add its
``sg13g2_buf_2`` to every arc at every corner. The arcs carry no
on-chip-variation derate, so the chip applies its own.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Model
     - Library
     - Standard cells
     - SRAM macros
   * - slow
     - ``cov_raster_slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - ``cov_raster_typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - ``cov_raster_fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The cell is ``cov_raster`` in each library. Every input and output with a
functional budget has setup and hold, or clock-to-output, arcs against
``clk``. ``rst_n`` has a setup arc only, and ``scan_en`` and ``scan_mode``
have none, because the functional mode holds them at 0.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` fails unless these hold:

- the abstract's size equals the planned die, every signal pin lies on the
  edge, layer and span that the floorplan planned (at its centre), ``VDD``
  and ``VSS`` have shapes on TopMetal1 only, Metal1 to TopMetal1 are each
  obstructed and TopMetal2 is not
- each Liberty model, read back in OpenSTA, gives every port with a
  functional budget its arcs against ``clk``
- the typ and fast models have the same ports and arc counts as the slow one,
  and a smaller clock-to-output at ``cov_tvalid``

The clock-to-output is measured with an ideal edge at ``clk`` and the east
load of 25 fF. In the ``make handoff`` run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typ
     - fast
   * - ``clk`` to ``cov_tvalid`` (ns)
     - 2.710
     - 1.733
     - 1.166
   * - Ports with arcs, of 204
     - 200
     - 200
     - 200

``make handoff-check`` repeats the checks on the written views.
``make handoff-negative`` requires each check to fail on a damaged copy. In
its run every copy failed for its own fault: an abstract 3.78 um too tall, an
abstract with ``edge_tvalid`` on Metal4, an abstract with an obstruction on
TopMetal2, the slow model given as the fast one, and a missing model.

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
ratios) for the chip's antenna check.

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
     - y 841.26 to 880.74
   * - ``clk``, ``rst_n``
     - south
     - Metal2
     - x 971.63 to 1,136.05
     - x 972.00 (``clk``), 1,052.64 (``rst_n``)
   * - ``bist_*``
     - south
     - Metal2
     - x 15.00 to 268.80
     - x 192.48 to 268.32
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 1,838.88 to 1,997.16
     - x 1,838.88 to 1,988.64

The pin centres are read from the abstract of the ``make handoff`` run. The
edge binner abuts the west edge, and the paint stage sits across a channel
from the east edge.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, with no other domain.
The SRAM arrays' supply (``VDDARRAY!``) is tied to ``VDD`` inside. Both nets
are pins on TopMetal1, with 28 shapes each: 27 straps 4.0 um wide over the
core's height (y 10.7 to 1,255.6 um), and one 133 um piece between the mask
macros. The straps stand in pairs at a 75.6 um pitch, ``VSS`` first at
x = 21.68 um and ``VDD`` 8.0 um east of it. The chip joins them from
TopMetal2.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop on each rail of the block. The
whole sign-off measured the block's own drop at the power of its workload
(81.0 mW at the typical corner, 1.20 V, about 68 mA), with the supplies held
ideal at the TopMetal1 pins:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Worst drop
     - Share of 1.20 V
     - Where
   * - ``VDD``
     - 1.04 mV
     - 0.09%
     - x 603.6, y 203.8 um
   * - ``VSS``
     - 0.71 mV
     - 0.06%
     - x 1,576.1, y 1,069.4 um

The chip's own drop, from its bumps to the block's TopMetal1 pins, adds to
these figures.

Clock
-----

``clk`` is the only clock port, and it drives two trees inside the block.
The register tree reaches 8,704 flip-flops, those of gated registers through
24 clock gates. The SRAM branch reaches the 36 clock pins of the ten macros
through a root buffer of its own, 20 um north of the pin, and arrives ahead
of the registers so that the macros' input hold is met (see the clocking
description). No clock leaves the block, and no clock is generated inside
it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ns unless stated)
     - slow
     - typ
     - fast
   * - Mean register clock arrival
     - 1.758
     - 1.120
     - 0.755
   * - Macro clock pins, late mean arrival
     - 0.931
     -
     - 0.403
   * - Register skew (ps)
     - 159
     -
     -
   * - Skew of the port registers from the mean (ps)
     - 68
     - 62
     - 53
   * - Clock pin slew, largest (ps)
     -
     - 64
     -

The register figures come from the whole sign-off run (run record "Whole
sign-off"), with ``clk`` driven by an ``sg13g2_buf_2`` and the 5% derates of
the constraints. The macro arrivals come from
``make clock-report CLOCK_STAGE=6_final`` on the same layout. In the shift
mode the port registers of the scan chains lie within 78 ps of the mean at
the slow corner.

In the timing models the clock tree arcs of ``clk`` span both trees. Their
minimum is the SRAM branch and their maximum the register tree (0.711 ns and
1.571 ns in the slow model at zero input transition, ``make handoff``). The
port budgets count from the registers, so the chip balances its own
registers against the maximum.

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
saturation. ``make b0-handoff`` writes B0's views into
``build/handoff_b0/`` exactly as ``make handoff`` does for A0, and adds
``spare_map.csv``: every spare cell of A0 with its group, master and place,
and the inputs that B0 connects, and ``base_layer_xor.txt``, the layer XOR
of B0's GDS against A0's. After B0, 187 of the 208 spare groups are
untouched and the other 21 keep five to eight of their nine cells. The XOR of B0's GDS
against A0's (``make b0-xor``) lists every layer, and every layer below
Metal1 is equal.

Reset
-----

``rst_n`` is active low. It clears every register asynchronously, and its
release passes a two-flop synchronizer inside the block, so the chip may
release it at any time. After release the block writes zero into every word
of the eight counter macros, which takes 256 cycles, and ``edge_tready`` and
``cov_tvalid`` stay low until the sweep ends. The mask table keeps its
contents through reset and must be loaded before the first edge.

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

The block holds eight chains of 1,088 scan flops each, 8,704 in all, the
208 spare flops included. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The macros are on no chain and are tested through the BIST
port. ``make scan-sim`` on the final netlist traced all eight chains at
their full length, shifted through them and compared 2,177 bits at each
chain's output with no mismatch. The chains are stitched by placement, and
their order is given in the flow's ``scan_chains.rpt``.

During shift ``scan_mode`` and ``scan_en`` are held high. ``scan_en`` opens
every clock gate and selects every flop's scan input, ``scan_mode`` bypasses
the reset synchronizer, and every functional SRAM enable is held low so that
shifting writes nothing into the macros. The mask table is undefined after a
shift and must be loaded again before functional use.

The worst hold of the shift mode is +0.091 ns, at the fast corner between
two spare flops of one chain (whole sign-off of run record 10). The scan
inputs are held to the budget's minimum input delay of 0.0 ns, so the chip
must not let ``scan_in`` change before the mean register clock arrival.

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
     - Mask macro of lane 0, lane 1 (port A only, ``bist_wdata[15:0]``)
   * - 10 to 15
     - None, and reads return 0

The bus is registered. ``bist_en`` must be high for two cycles before the
first strobe, and strobes in the first and last cycle of the macros' BIST
enable are ignored. A write strobe in cycle t writes its word at the
selected port. A read strobe in cycle t returns its word on ``bist_rdata`` in
cycle t + 4, where it holds until the next read returns. The functional
SRAM enables stay low while BIST is enabled and for two cycles after.
Functional traffic during BIST is not supported, and a reset must follow
BIST before functional use.

Not covered
-----------

- The whole sign-off has not yet passed in one run (see the README's open
  items). Every layout check of its last run passed on the layout that these
  views come from.
- The SPEF and the timing models are at nominal wire capacitance, and no
  model was compared with the sign-off's flat timing of the block.
- The timing models cover the functional mode only. Shift timing of the
  scan ports is available from ``cov_raster_shift.sdc`` with the netlist
  and the SPEF.
- The timing models hold no power data. The block's power at its workload
  is the 81.0 mW given above.
- The views have not yet been read into a chip, so neither the chip's
  antenna check at the block's pins nor its timing against the models has
  been run.
