Own checks
==========

The project's own checks cover targets that the sign-off command does not
measure: a shift simulation through every scan chain of a gate netlist, a
DC current density check of the power grid from the currents that the
sign-off run writes, an antenna check that counts a protection diode only
where it is already on the net, the layer XOR of B0 against A0, a proof of
the ingress's flow control, a structural check of the mask-table write, a
gate-level simulation of a reset inside the window of a table write's edges
and the BIST edge bench. Each fails when it cannot run. A missing input, a line
that cannot be read, or a simulator that exits without its closing line is
a failure, never a pass.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Target
     - Variables
     - Work
   * - ``scan-sim``
     - ``NETLIST`` (the placed netlist by default), ``SCAN_DIR``
     - Traces the chains of ``NETLIST``, writes the testbench and runs it in the four-state simulator
   * - ``scan-negative``
     - ``NETLIST``
     - Runs ``scan-sim`` on four damaged copies of ``NETLIST``, each of which must fail
   * - ``em-check``
     - ``SIGNOFF_RUN`` (``build/signoff/cov_raster``), ``EM_DEF`` (the routed DEF)
     - Current density of every grid segment of the run against the technology LEF
   * - ``em-negative``
     - none
     - The hand-made sample must pass and each damaged copy of it must fail
   * - ``antenna-strict``
     - ``ANTENNA_GDS`` (A0's final GDS)
     - The kit's antenna deck on the GDS, with diodes counted only on the net below each metal
   * - ``antenna-negative``
     - ``ANTENNA_GDS``
     - The same with every limit at 2% of the kit's, which must find violations
   * - ``mask-write-check``
     - ``NETLIST``
     - ``scripts/check_mask_write.py``: the write enable of both mask macros, and their enable, address, data, byte mask and BIST enable while it is high, traced to registers without an asynchronous clear or to allowed sources, and what the write enable, address and data registers load from and their clock gates' enables traced again to such registers (verification description, section "Mask-table write check")
   * - ``mask-write-synth``
     - none
     - The same on the synthesized netlists of A0, C0 and D0, and B0's where it has been synthesized
   * - ``mask-write-negative``
     - none
     - The same on A0 synthesized with ``tests/faults/mask_write_async`` and with ``tests/faults/mask_write_one_stage``, each of which must fail on ``A_WEN``, ``A_ADDR`` and ``A_DIN`` of both mask macros for its own reason
   * - ``reset-window``
     - ``NETLIST``, ``RESET_WINDOW_CPUS`` (``4-7``)
     - ``tests/reset_window_tb.sv``: a reset opened inside the window of every edge around two mask-table writes, every sequential cell taking its input from before or after it, must leave every table word that no record addresses unchanged (verification description, section "Reset-window simulation")
   * - ``reset-window-negative``
     - none
     - The same on A0 synthesized with ``tests/faults/mask_write_one_stage``, which must fail on a word that no record addresses, and with one cell model taken away, which must stop before the simulation
   * - ``bist-edges-a0`` to ``bist-edges-d0`` (all four: ``bist-edges``)
     - ``BIST_EDGES_CPUS`` (``0-1``)
     - The five runs of the BIST edge bench (``tests/bist_edges_tb.sv``) on the stepping's sources at its period (verification description, section "BIST edge bench")
   * - ``bist-edges-negative``
     - none
     - The same bench on a copy of each stepping's sources with ``tests/faults/bist_read_unqualified``; ``ignored_reads``, ``empty_selects`` and ``reset_in_bist`` must fail with ``bist_rdata`` changing, and ``edge_reads``, a listed miss, must pass
   * - ``b0-exact``
     - none
     - B0's twelve bench runs on the patched RTL with the probes of status bit 8 (verification description, section "Exact saturation check")
   * - ``b0-exact-negative``
     - none
     - The ``saturation`` run on copies with each RTL fault of ``tests/faults``, each of which must fail with its own message; the flag one register late must pass the saturation windows
   * - ``c0-exact``, ``c0-exact-negative``
     - none
     - The same on C0's RTL, with the four faults written for it (``tests/faults/c0_*``)
   * - ``c0-bypass-negative``
     - none
     - C0's extra bench (``tests/c0_bypass_tb.sv``) on C0's RTL and on copies with each of its two RTL faults (``tests/faults/c0_step_bit3``, ``c0_head_kind``), each of which the locked bench passes and which must fail with its own message
   * - ``c0-clock-report``
     - ``C0_CLOCK_STAGE`` (``6_final``)
     - The SRAM lead of C0's layout at both corners, held to 0.7 to 1.15 ns at the slow corner and at least 0.3 ns at the fast
   * - ``c0-handoff`` (last step), ``c0-handoff-negative``
     - none
     - ``scripts/compare_abstract.py``: C0's LEF abstract against A0's (size, every pin's direction, use, layer and shapes); it must fail on a copy with one pin moved by a track
   * - ``d0-*``
     - none
     - Every C0 check above on D0's layout, RTL and views (``d0-clock-report`` also after the tree with ``C0_CLOCK_STAGE=4_cts``)
   * - ``d0-trace``
     - ``TRACE_RUNS`` (all twelve runs)
     - The locked bench runs on C0's RTL and on D0's with ``tests/port_trace.sv`` bound in; each run's two port traces must be the same file
   * - ``d0-trace-negative``
     - none
     - The workload run on a copy of D0's RTL with ``tests/faults/d0_gate_enable``, which the locked bench passes; its trace must differ from C0's
   * - ``d0-bist-trace``
     - none
     - The five runs of the BIST edge bench (``tests/bist_edges_tb.sv``) on C0's RTL and on D0's, with the port trace bound in; each run must pass its own checks and its two traces must be the same file
   * - ``d0-bist-trace-negative``
     - none
     - The ``edge_reads`` run on a copy of D0's RTL with ``tests/faults/d0_bist_return``, which the locked bench passes; its trace must differ from C0's
   * - ``d0-grt-overflow`` (also ``grt-overflow``, ``c0-grt-overflow``)
     - none
     - Reads the stored global routes after the repairs back (``flow/grt_overflow.tcl``) and reports their overflow; it fails when the router's answer is not read
   * - ``d0-gates``
     - none
     - Each clock gate's enabled cycles on the workload, from a counter bound into the gate wrapper (``tests/gate_activity.sv``); it fails when no gate reports

Every stepping's sign-off in ``make signoff`` runs ``mask-write-check`` on
its final routed netlist and the BIST edge bench on its own sources
(``bist-edges-a0`` to ``bist-edges-d0``, which C0's and D0's sign-offs
reach through ``c0-bist-edges``). Work goes to ``build/checks``, that of
the BIST edge bench to ``build/bist_edges`` and that of
``mask-write-negative`` to ``build/mask_write``. ``tools/README.rst`` names
the simulator.

Scan shift simulation
---------------------

Chain trace
~~~~~~~~~~~

``scripts/scan_shift.py`` reads the netlist and the Liberty files of the
cells and macros. A scan flop is any instance with ``SCD`` and ``SCE`` pins.
Each chain k is followed from ``scan_in[k]`` through buffers and inverters
(cells whose single output is their single input or its complement in the
Liberty) to the one ``SCD`` pin it reaches, and on from that flop's output
in the same way, until it reaches ``scan_out[k]``. The length of each chain
and any inversion along it come from this trace. Nothing is assumed about
either.

The trace fails when a net forks into two scan inputs, reaches both a scan
input and ``scan_out``, ends at the wrong ``scan_out`` or at nothing, or
reaches a flop a second time. It also fails when a flop's ``SCE`` is not
driven from ``scan_en`` through buffers alone, when a scan flop lies on no
chain, and when the netlist does not hold exactly ten macros. The chain
report (``chains.rpt``) gives the length and the first and last flop of each
chain.

Shift run
~~~~~~~~~

The testbench is generated from the netlist and the trace. It holds
``scan_mode``, ``scan_en`` and ``rst_n`` high and clocks ``clk`` at the scan
period of 40 ns. Every register starts unknown. The kit's cell models run
without timing, and the macro models in their functional form.

Every chain takes the same stream on its ``scan_in``: alternating bits for as
many cycles as the longest chain has flops, then a 31-bit LFSR (x^31 + x^28
+ 1, seeded per chain) for twice as many. The input bit changes 5 ns into the
cycle and the clock rises at 20 ns. At 35 ns ``scan_out[k]`` is compared
with the bit that entered n - 1 cycles earlier, n being the traced length of
chain k, so each bit must appear after exactly n rising edges. The first
comparison is made in the cycle in which the first bit reaches the end of
the chain. The edge, east-ready and BIST inputs take new random values in
every cycle.

The memory enables of every port of the ten macros (``A_MEN``, ``B_MEN``,
``A_BIST_MEN`` and ``B_BIST_MEN``, 36 pins) are sampled at 15 ns and 35 ns of
every cycle and must read 0, so that an unknown value fails as a 1 does.
With both memory enables of a port low the macro makes no access, whatever
its write enables and ``BIST_EN`` show. Those pins are not held to 0 for
that reason, and because ``B_WEN`` of a counter macro is tied high (port B
only writes). The run counts the samples in which each of them is high or
unknown and prints them.

A run passes when the trace passes, the simulator exits with 0, the last
line of its own is ``SCAN PASS`` and the log holds no ``SCAN FAIL`` line.

Results
~~~~~~~

``make scan-sim`` on the final netlist of run record 12:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Chains
     - 8, of 1,088 flops each (8,704 scan flops, none off a chain), none inverting
   * - Bits compared
     - 2,177 per chain, no mismatch
   * - Memory enables
     - 36 pins, 0 in all 6,528 samples
   * - Time
     - 4 to 7 s in all (trace 2.8 s, simulator build and run 1.6 to 2.5 s)

The watched pins behaved as follows in the same run. Each is high or unknown
in some samples, but no memory enable of the same port was ever high, so no
access was made.

.. list-table::
   :header-rows: 1
   :widths: 20 20 24 36

   * - Pin
     - Pins high
     - Most samples high
     - Source
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 10 of 10, 8 of 8
     - 2,866
     - The BIST enable register, which takes scan data
   * - ``A_BIST_WEN``, ``B_BIST_WEN``
     - 10 of 10, 8 of 8
     - 3,095
     - The BIST write register, which takes scan data
   * - ``A_WEN``
     - 2 of 10 (the mask macros)
     - 3,128
     - The mask macros' write strobe
   * - ``B_WEN``
     - 8 of 8
     - 6,528
     - Tied high in the counter macro wrapper

Fault checks
~~~~~~~~~~~~

``make scan-negative`` damages the placed netlist in four ways
(``tests/cases/bad_scan``). Each copy failed, with these first lines:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Fault
     - Stage
     - First failure
   * - ``SCD`` of the 501st scan flop tied to 0
     - Trace
     - chain 0, flop 375 (...) reaches no scan input and no scan_out
   * - ``SCD`` of the 1,001st scan flop moved to the net of the 2,001st
     - Trace
     - chain 0, flop 836 (...) forks into 2 scan inputs
   * - ``RESET_B`` of the 3,001st scan flop tied to 0
     - Simulation
     - chain 0 cycle 1087: scan_out 0, expected bit 1 of the stream, 1
   * - ``B_MEN`` of one counter macro moved to ``scan_mode``
     - Simulation
     - macro enable ...u_macro/B_MEN is 1 in cycle 0 (before the edge)

The four runs take about 14 s together.

Limits
~~~~~~

- The run has no delays, so it says nothing about hold or setup on the shift
  paths, which static timing covers in the shift mode. A race between clock
  branches in a zero-delay run would make a bit pass two flops in one cycle.
  That shows as a mismatch, never as a false pass.
- Only shift is simulated. Capture cycles (``scan_en`` low with
  ``scan_mode`` high), reset during shift and the change back to functional
  mode are not exercised.
- The trace follows buffers and inverters only. A chain through a lockup
  latch or a multiplexer would fail the trace although it may shift
  correctly.
- The enables are sampled twice per cycle. Glitches between the samples
  cannot occur in a run without delays, and are not looked for.
- ``BIST_EN`` and the write strobes of every macro toggle during shift, as
  the table above shows. This is harmless only while every memory enable of
  the port stays low, which the check holds. It also switches each macro's
  clock between its functional and BIST clock pins, which carry the same
  clock here.

Current density
---------------

``scripts/em_check.py`` reads ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of a sign-off run. Each row is one connection of the
grid analysis, between two nodes, with its current in amperes:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Column
     - Use
   * - ``Node0 Layer``, ``Node1 Layer``
     - The same layer for a wire segment, neighbouring metals for a via
   * - ``Node0 X location``, ``Node0 Y location``, ``Node1 X location``, ``Node1 Y location``
     - End points in um
   * - ``Current``
     - Current in A, taken as its magnitude

The file holds no width, so the widths and cut counts are taken from the
layout that the run analysed (``EM_DEF``). The shapes of a net are its
special wires and rectangles in the DEF, and the supply pin shapes of every
cell and macro on it, placed from their LEF, because the grid analysis
treats those pins as wires too.

- A wire segment takes the width across it of the widest shape that holds
  both its ends. A segment that joins two overlapping shapes, such as a rail
  and the pin of a cell on it, takes the narrower of the two.
- A via connection belongs to the nearest via of its cut layer whose cut
  array lies within 1 um of either end, because the analysis hangs the ends
  on the nearest nodes of the wires above and below. Its cuts come from the
  via's rows and columns, or from its cut rectangles. A via that the analysis
  splits into several connections shares its cuts equally among them.

Current density is the current over the width (mA per um) for a wire and
over the cuts (mA per cut) for a via. The limits are the
``DCCURRENTDENSITY AVERAGE`` values of the technology LEF:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layers
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1, TopVia2
     - 1.4, 10 mA per cut

The script prints, for each layer, the worst ratio of density to limit with
its current, width or cuts, net and place, and writes the same table to
``build/checks/em/em.rpt``. It fails when any ratio exceeds 1.0. It also
fails on a missing file or column, an empty file, a line that cannot be
read, a connection that no shape or via of the layout accounts for, a layer
without a limit, and DEF or LEF forms that it does not read (wire styles,
via arrays, turned vias, cut patterns, polygons).

Results
~~~~~~~

On the whole sign-off runs of run record 12, the worst segment uses 0.308
of its limit in both steppings, a Metal1 rail of VDD at (1326.108, 204.455)
um, up from 0.238 on those of run records 10 and 11, because the wider
strap pitch lengthens the rails' runs to a strap. The vias next to the
TopMetal1 pins follow at 0.025.
The check reads a run in about 15 s.

Fault checks
~~~~~~~~~~~~

``make em-negative`` runs the hand-made sample in ``tests/cases/em_sample``
(one cell, two rails, two Metal2 straps and two vias of two cuts), which
passes at a worst ratio of 0.455, and three damaged copies of its currents:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - First failure
   * - ``bad_em_over`` (0.6 mA on a Metal1 rail, 1 mA through a two-cut Via1)
     - EM FAIL Metal1: 1.3636 mA/um at (5.730, 3.780) on VDD, 1.364 of the limit (Via1 follows at 1.250)
   * - ``bad_em_column`` (``Current`` renamed)
     - column 'Current' missing
   * - ``bad_em_shape`` (a Metal1 segment where the layout has no wire)
     - 1 of 3 segments not found in the layout

Limits
~~~~~~

- The LEF gives a cut layer's limit without a unit. It is read per cut, as
  the sign-off command's notes on closing give it (section Power). The LEF standard's unit for a cut layer is mA
  per um2 of cut area, under which a Via1 cut (0.19 um square) would carry
  0.014 mA instead of 0.4 mA, and the check would be 28 times stricter.
- The limits are used as the LEF gives them, for average DC current. There
  is no correction for temperature, and no check of peak or RMS current.
- Signal nets and the grid inside the macros are not checked.
- A via split by the analysis is assumed to share its current evenly among
  its cuts. The junction rule for overlapping shapes is an estimate of the
  width at the joint.

Layer XOR of B0
---------------

``make b0-xor`` runs ``scripts/gds_xor.py`` (KLayout) on A0's and B0's GDS.
It reads every layer of either file, flattens each into a region, and
counts the polygons of their XOR. A layer of the metal stack (Metal1 to
TopMetal2 and their vias, in every datatype) may differ. Any other layer
that differs, including one found in only one file, fails the check. The
report, ``build/eco/xor.txt``, lists each layer with its polygon counts in
both files and the XOR count, and goes into B0's views as
``base_layer_xor.txt``. On the layouts of run record 12 every base layer is
equal and 8 metal and via layers differ. It takes about 4 minutes.

``make b0-xor-negative`` adds one Activ rectangle to a copy of B0's GDS
(``tests/cases/bad_xor/plant.py``), and the check must fail on it. It
failed with ``XOR FAIL (1 base layers differ)``.

Strict antenna check
--------------------

The kit's antenna deck takes a gate as protected when a diode joins its net
on any layer, so a gate whose diode only a higher metal reaches passes it,
and the sign-off command's antenna check does not flag such a gate either.
``scripts/antenna_strict.py`` writes a copy of the kit's deck into the build
folder with two changes: the ratio of each metal and via layer ignores the
net's diodes unless a diode larger than 0.16 um2 is already on the net, and
no net counts as protected by a diode elsewhere. It then runs the copy in
KLayout on the final GDS and counts the items of every rule in the report.
A missing deck or GDS, a KLayout error, a report with no rule, or a change
of the deck's text that the edits do not find fails the check. ``make
signoff`` runs it on A0's and B0's GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Rules
     - Result
   * - A0, final GDS of run record 12
     - 31
     - no violation (18 minutes)
   * - B0, final GDS of run record 12
     - 31
     - no violation
   * - A0, every limit at 2% of the kit's (``make antenna-negative``)
     - 31
     - 1,387,376 violations on 15 rules, as it must

The deck's limits stand as the kit gives them (a ratio of 200 for each metal
without a diode). The edited rule is stricter than the kit's, so a gate that
it flags may still pass the kit's deck and the foundry's.

Ingress proof
-------------

``make formal`` (in ``make ci``) and ``make b0-formal`` prove with
SymbiYosys that the ingress drops no beat while ``accept_en`` is high, from
a sender that keeps the interface's ready latency (one cycle in A0, three
in B0), for any pattern of beats, record-register stalls and ``accept_en``.
The harness is ``formal/ingress_flow.sv``. A second task of each run gives
the sender one cycle more latency and must find a drop; it is marked to
fail in the ``.sby`` file, so that ``sby`` exits with 0 only when the proof
holds and the late sender fails. With the proof's latency set one cycle too
high, ``sby`` exited with 4 (the proof no longer held).

