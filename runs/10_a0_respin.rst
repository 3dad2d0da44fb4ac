A0 layout again: saturation nets, walker fault, scan-in hold, macro slew
=======================================================================

Four faults of the signed-off A0 were found after run record 09, and each
was mended at its cause. The outline, the floorplan and the limits are
unchanged.

Saturation nets removed from the layout
---------------------------------------

Planning the B0 metal change showed that A0's routed database held none of
the 64 saturation nets that B0's status flag reads. Synthesis kept them
(128 mentions in the synthesized netlist), but the flow's dead-logic
removal at the floorplan deleted their drivers, which drive nothing in A0:
the placed DEF held none. The floorplan hook now holds the 64 drivers and
their nets with ``dont_touch``, and the spare check counts them (``64
saturation nets, 64 of them with their driver``); a DEF with one net cut
off its driver fails it.

Walker passing two close records
--------------------------------

The single-edge sweep added to bench run ``test=review`` sent three tiles
back to back, each as an origin, one edge and a close. The RTL assertion
``no_update_unready_bank`` fired in cycle 9,908, and with assertions off
the ports showed the fault:

::

    BENCH FAIL test=review phase=single-edge sweep cycle=9951 time=74815.377 ns: beat 30:
    expected tdata 02800000 (mask ffffffff) tlast 0 tuser 0, got tdata 02800300 tlast 0 tuser 0

Both column walkers had passed the first and the second close record
before the sequencer took the first. ``bank_ready`` names a bank, not a
tile, so the third tile's updates found bank 0 still ready for the first
tile and reached its buffer while it was resolved. A walker now passes a
close record only when it holds no earlier one in the queue and the
sequencer's channel holds no close (``rtl/cov_walker.sv``, commit a9cc926).
All twelve runs then passed in both simulators, with 1.959 updates per
cycle as before, and coverage (100%) and mutants (29 of 30, 18 of 20)
were unchanged. This is the only change to ``rtl/`` since the freeze.

Hold of the scan inputs in shift
--------------------------------

The shift mode's hold at the fast corner met with 9 ps only, at the first
cell of a chain, because the flow's constraints bounded ``scan_in`` with a
maximum delay alone and hold repair never saw it. The flow mode now gives
``scan_in`` a minimum input delay of 0, as the shift mode does. The shift
hold margin rose to +0.102 ns.

Macro input slew after routing
------------------------------

The layout with the walker fix failed sign-off's slew check at one pin:

::

    FAIL  electrical   15 of 19 items passed, 282 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.g_buffer[0].g_half[1].u_rmw.u_sram.u_macro/B_DIN[17] 0.8932 ns (at most 0.5952)

The pin's driver was a hold buffer of drive 1 (``hold17620``) whose wire the
router had lengthened; repair before routing only sees estimated wires. A
hook after detailed routing (``flow/route_eco.tcl``) now extracts the wires
and gives every driver of a macro input over 0.50 ns its drive-4 twin,
legalizing only those cells and routing their nets again. It resized
``hold17620`` (0.828 ns on the extracted wires), and the router finished
with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 09
     - Nets kept, scan-in hold
     - This record
   * - Setup slack, slow (ns)
     - +0.163
     - +0.556
     - +0.498
   * - Hold slack, fast, func / shift (ns)
     - +0.079 / +0.009
     - +0.104 / +0.102
     - +0.049 / +0.091
   * - Slew, capacitance, fanout
     - pass
     - pass
     - pass
   * - Cells placed, cell area (um2)
     - 47,802, 918,484
     - 48,166, 924,134
     - 48,986, 930,785
   * - Power at the workload (mW)
     - 75.3
     - 81.4
     - 81.0
   * - DRC, LVS
     - 0, 0
     - 0, 0
     - 0, 0

Power rose with the bench, not with the layout: the workload run now also
drives the three lane mixes, whose activity the power check reads.

The whole sign-off of the final layout, with the outline held to the one
fixed at the RTL freeze (die 2,012.16 x 1,266.30 um; the walker's fix had
first widened the core by one site, see ``doc/floorplan.rst``), ran on six
cores, ended with DRC after 41 minutes and wrote ``runs/signoff.csv``:

::

    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        39 of 39 items passed, 217 s
    PASS  rtl          7 of 7 items passed, 708 s
    PASS  lvs          11 of 11 items passed, 952 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 2454 s
    SIGNOFF PASS cov_raster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in the run that writes the record. The
project's own checks passed on the same layout: ``make xcheck``,
``make check-floorplan`` (utilization 0.542, core 1,992.00 x 1,243.62 um,
8 chains), ``make check-spares`` (3.79%, farthest cell 68.8 um, 64
saturation nets with their drivers), ``make scan-sim`` on the final netlist
(8 chains of 1,088 flops, no mismatch) and ``make em-check`` (worst 0.238
of the limit, Metal1). In a fresh clone of commit a872dce, ``make final``
rebuilt the same final DEF and netlist byte for byte; its GDS differs in
the date fields and the layer XOR of the two finds no difference on any
layer.

The intermediate layouts were not signed off whole: the run on the layout
with the walker fix was stopped after the slew failure, and the run on the
layout with the slew hook after the widened outline was found, both before
their DRC finished.

