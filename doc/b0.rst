B0 metal change
===============

The B0 stepping of ``cov_raster`` raises the west ready threshold from two
to four free FIFO entries and adds a sticky counter saturation flag in
status bit 8. Both changes are made in metal and vias on A0's routed
layout, from spare cells that A0 already holds. No cell is added, moved or
resized, so the active, poly, implant and contact layers of B0 equal A0's.
What the ports show in B0 is given in the interface description, section
"B0 stepping".

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Change
     - Logic
     - Spare cells
     - Groups
   * - Ready threshold
     - ``edge_tready`` next = ``accept_en`` and (c <= 3 or c >= 9), with c the FIFO's next count
     - 5
     - 2
   * - Saturation flag
     - 64 saturation nets, OR in four channels, one register per channel, sticky flag beside the egress
     - 28
     - 19

Each change stays under the limit of 30 gates. The flip-flops are counted
with the gates.

Ready threshold
~~~~~~~~~~~~~~~

A0's ``edge_tready`` register loads ``accept_en`` and 8 - c > 2, where c is
the FIFO count after the cycle's push and pop. B0 needs 8 - c > 4 in the
same four-bit arithmetic, which holds for c from 0 to 3 and, in states the
FIFO never reaches, for c from 9 to 15. The spare logic keeps the second
range too, so that it equals the patched RTL in every state and not only in
reachable ones. The next count is taken from the data inputs of the four
``fifo_count`` registers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cell
     - Function
   * - nor4
     - c[2], c[1], c[0] all low
   * - inv
     - any of c[2], c[1], c[0] high
   * - inv
     - c[2] low
   * - mux2
     - c[3] selects between the two, giving the count condition
   * - mux2
     - the count condition selects ``accept_en`` or 0, into the ``edge_tready`` register

The old comparator stays in place and drives nothing.

Saturation flag
~~~~~~~~~~~~~~~

Each ``cov_rmw`` holds eight saturation nets, one for each counter of its
word, kept through synthesis and layout with their drivers. A net is high
in the cycle in which the datapath applies a valid update that saturates
its counter. The two lanes' datapaths of one buffer half lie in the same
horizontal channel, so their 16 nets are combined where they lie: four nor4
gates take four neighbouring nets each, a nand4 joins them, and a spare
flip-flop beside the nand4 registers the result. The nets sit on the
counter loop, which has the least slack of the design, and the channel
register keeps the wires from there short. The four channel registers feed
a nor4 at their centre, in the middle of the die, and the nor4 feeds the
flag in a spare group beside the egress:

    flag next = any channel register, or (flag and not ``beat_status``)

built from the group's inv and o21ai. ``beat_status`` is high exactly in
the cycle in which the egress builds a status beat, so the flag is read and
cleared in the same cycle, and a saturation arriving then is kept. The
``sg13g2_and2_1`` that held status bit 8 low in A0 takes the flag on both
inputs. The nor4 stands at the registers' centre because a drive-1 output
may load at most 300 fF: beside the flag it would be 1,260 um from the
south-west channel's register, and at the centre each register is 944 to
973 um from it.

A saturation therefore reaches the flag two cycles after the update. The
patched RTL describes the same registers, named after the spare flip-flops
that hold them (``u_spare[168]``, ``u_spare[186]``, ``u_spare[176]`` and
``u_spare[194]`` for the channels of buffer 0 half 0, buffer 0 half 1,
buffer 1 half 0 and buffer 1 half 1, ``u_spare[138]`` for the flag), so
that sign-off pairs them by name.

Wiring
------

.. figure:: b0_wires.png
   :width: 100%

   Metal2 (blue), Metal3 (red), Metal4 (green) and Metal5 (orange) shapes
   that differ between A0 and B0, widened for visibility, over A0's outline
   and macros. Drawn by ``make b0-image`` (``scripts/xor_image.py``) from
   the layouts of run record 26.

The four channel ORs run along the counter channels, their registers send
one net each to the nor4 in the middle of the die, which sends one net on
to the flag beside the egress, and the ready logic sits at the west edge
beside the ingress.

Flow
----

The change is a script on A0's database and is rebuilt by ``make``:

#. ``eco/b0_plan.py`` reads A0's final DEF and picks, for each cell of the
   change, the unused spare of that kind nearest to the nets it serves. It
   writes ``eco/b0_connections.txt``, one load pin and the driver it joins
   per line. The table is committed, and ``make b0-plan-check`` fails when
   A0's layout no longer gives the same table, or when ``eco/b0_rtl.patch``
   names other spare flip-flops than the table.
#. ``eco/b0_route.tcl`` moves each listed pin from its tie net to the
   driver's net, destroys the wires of every net that gained or lost a
   pin, and routes them again with incremental global routing and detailed
   routing on Metal2 to Metal5. The router may move other wires on those
   layers. It inserts no cell.
#. The flow's final stage runs on the result as a variant of its own and
   writes B0's database, DEF, netlist, SPEF and GDS.
#. ``eco/b0_rtl.patch`` is applied to a copy of the RTL and
   ``eco/b0_bench.patch`` to a copy of the testbench. B0's routed netlist
   is proved equal to the patched RTL by a complete proof (verification
   description, section "Equivalence with the RTL"), and the patched RTL is
   synthesized for sign-off's own comparison.
#. ``signoff/cov_raster_b0.toml`` signs B0 off against A0's limits, with a
   ``[frozen]`` table that holds ports, pins, outline, placement, base
   layers, the clock tree and the TopMetal1 grid to A0's final layout.
#. ``scripts/gds_xor.py`` compares every layer of the two GDS files and
   fails when a layer below Metal1 differs.

The make targets are ``b0-route``, ``b0-final``, ``b0-synth``,
``b0-equiv``, ``b0-formal``, ``b0-xor``, ``b0-handoff``, ``b0-exact`` and
``b0-signoff``.
``make signoff`` runs both steppings.
