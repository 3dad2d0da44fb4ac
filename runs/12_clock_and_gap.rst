A0 layout again: SRAM clock branch by structure, one strap pair in the middle gap
===============================================================================

The layout of run record 10 passed sign-off with two weaknesses: the SRAM
clock branch led the registers by less than the clock report asks for, and
the global route's overflow in the middle gap had been lowered by cutting
the router's capacity reductions until only 4 tracks were left. Both were
mended at their cause. The RTL, the outline and the limits are unchanged.
Every run below starts from the same synthesized netlist and is repeated
exactly at eight threads.

SRAM clock lead
---------------

``make clock-report`` on the final layout of run record 10:

::

    macros ahead of the registers (late means) 0.624 ns, at least 0.700 ns wanted
    FAIL macro lead 0.624 ns at the slow corner, under 0.7 ns

The register tree reached its flip-flops through seven to nine buffers
(6,322 sinks at eight, 1,806 at seven, 576 at nine). The tree builder's own
SRAM branch had six from the port (the root, ``buf_16``, two ``buf_8`` and
two ``inv_8``), and its latency stayed near 0.95 ns at the slow corner. The
lead was the difference of two trees that the builder balanced separately,
so the register tree's 0.17 ns gain between the first layout and that of
run record 10 took 0.17 ns off the lead (0.809 to 0.624 ns). Hold repair
made up the rest with 343 delay cells and buffers on macro inputs, of 520
hold cells in all, and one of them had caused the ``B_DIN`` slew failure of
run record 10.

``flow/post_cts.tcl`` now builds the branch by hand from the macros' pin
positions, with a fixed number of stages from the port to every macro
clock pin. A first trial with four (root, spine, row trunk, leaf) gave a
lead of 0.758 ns, because each ``buf_16`` stage costs about 0.18 ns at the
slow corner and the wires little. The branch kept has three: the root by
the clock pin drives the two row trunks and the mask trunk, and each trunk
drives the leaves at the centre of the pins that they serve.

.. list-table::
   :header-rows: 1

   * - Layout
     - Buffers to a macro clock pin
     - Macro late arrival, slow (ns)
     - Lead, slow / fast (ns)
     - Hold cells on macro inputs
     - Hold cells in all
   * - Run record 10
     - 6
     - 0.947
     - 0.624 / 0.279
     - 343
     - 520
   * - Four stages
     - 4
     - 0.845
     - 0.758 / 0.333
     - 216
     -
   * - Three stages, run record 10's grid and routing
     - 3
     - 0.692
     - 0.913 / 0.394
     - 96
     - 272
   * - Three stages with the grid and routing below (final)
     - 3
     - 0.715
     - 0.917 / 0.393
     - 25
     - 196

The lead now rests on a difference of four to six buffer stages, about
0.2 ns more than the clock report asks for at the slow corner. The fast
lead (0.393 ns) stays just under the plan's 0.4 ns and above the report's
0.3 ns. B0 keeps this tree, and ``make b0-clock-report`` measures the same
lead on its database. The clock report now runs in ``make signoff`` for both
steppings.

Middle gap
----------

The global route of run record 10's layout, with the reductions of run
record 06 (0.35, 0.50, 0.00 and 0.15 on Metal2 to Metal5), ended with 27
tracks of overflow on 24 edges. Ten of them were on vertical edges in the
south half of the middle gap, nine on horizontal edges at the mouths of the
south channels, and the rest in the east strip and the band.

Two causes were found. The TopMetal1 straps stood in pairs at a 75.6 um
pitch, so two pairs fell in the 164 um gap. Each strap meets the rails of
its net through a via stack from Metal1 every 7.56 um, whose 4.0 um pads on
Metal2 and Metal4 close about ten vertical tracks for the whole height of
the rows, so the gap lost about 40 of its 342 tracks on each vertical
layer. Second, the reductions had been chosen to clear the overflow, not
derived. The egress (260 registers) still stands in the north half of the
gap and the BIST controller and lane 0's update queue in its south half,
between the macros that they serve.

The floorplan generator now places one strap pair at the centre of the gap
and the neighbouring pairs over the macros (pitch 92.64 um, derived in the
floorplan description), and the reductions are derived from the pins per
um2 of the placed layout (0.20 on Metal2, 0.05 above). The egress and the
BIST controller were also tried in fences by their pins, as the placement
cause that run record 06 named.

.. list-table::
   :header-rows: 1

   * - Run
     - Straps
     - Reductions
     - Fences
     - Demand (edges)
     - Overflow (tracks)
   * - Run record 10
     - 75.6 um
     - 0.35, 0.50, 0.00, 0.15
     - none
     - 496,400
     - 27
   * - Straps
     - 92.64 um
     - 0.35, 0.50, 0.00, 0.15
     - none
     - 490,484
     - 43
   * - Egress fence
     - 75.6 um
     - 0.35, 0.50, 0.00, 0.15
     - egress in the east strip's band part
     - 525,542
     - 658
   * - Straps and egress fence
     - 92.64 um
     - 0.35, 0.50, 0.00, 0.15
     - egress
     - 521,931
     - 252
   * - Straps and both fences
     - 92.64 um
     - 0.35, 0.50, 0.00, 0.15
     - egress, BIST in the west strip's south end
     - 552,785
     - 1,630
   * - Final
     - 92.64 um
     - 0.20, 0.05, 0.05, 0.05
     - none
     - 487,284
     - 0
   * - Final and egress fence
     - 92.64 um
     - 0.20, 0.05, 0.05, 0.05
     - egress
     - 518,564
     - 9
   * - Final and BIST fence
     - 92.64 um
     - 0.20, 0.05, 0.05, 0.05
     - BIST
     - 519,013
     - 8

With the new straps the gap's vertical overflow went (none of the 43
tracks is vertical in the gap), and the router's Metal4 resources rose by
3.2%, about what the tracks under the removed stacks account for, so the
router counts the stacks itself. The fences raised the demand by 6% and
overflowed: the egress's inputs come from the resolve stage in the band's
centre, and the BIST controller's data goes to all ten macros, so both
wires then cross the block. They were left out.

The final global route:

::

    Metal2          354133         80964           22.86%             0 /  0 /  0
    Metal3          519109        122484           23.60%             0 /  0 /  0
    Metal4          410535        123197           30.01%             0 /  0 /  0
    Metal5          696421        160639           23.07%             0 /  0 /  0
    Total          1980198        487284           24.61%             0 /  0 /  0

Detailed routing ended with no violation and 3,554,055 um of wire (run
record 10: 3,625,388 um).

Sign-off
--------

Both steppings were signed off on the new layout with ``--record``, and the
project's own checks passed on both, the clock report included.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, run record 10
     - A0
     - B0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow (ns)
     - +0.498
     - +0.659
     - +0.652
   * - Hold, fast, func / shift (ns)
     - +0.049 / +0.091
     - +0.080 / +0.088
     - +0.077 / +0.088
   * - Register skew, port skew (ps)
     - 129, 64
     - 157, 62
     - 165, 69
   * - Cells placed, cell area (um2)
     - 48,986, 930,785
     - 47,782, 922,163
     - 47,782, 922,163
   * - Signal wire (um)
     - 3,625,388
     - 3,554,056
     - 3,571,315
   * - Static IR drop
     - 0.087%
     - 0.135% (1.62 mV)
     - 0.136% (1.63 mV)
   * - Power at the workload (mW)
     - 81.0
     - 80.8
     - 80.8
   * - Worst current density, share of the limit
     - 0.24
     - 0.31
     - 0.31
   * - Macro clock lead, slow / fast (ns)
     - 0.624 / 0.279
     - 0.917 / 0.393
     - 0.913 / 0.391

The static drop rose with the strap pitch, since a rail now runs up to
46.3 um to a strap of its net instead of 37.8 um, and stays far under the
specification's 3%. The register skew grew from 129 to 157 ps. The sign-off
bounds the skew of the port registers from the mean (at most 0.5 ns), where
it is 62 ps. B0 was rebuilt from this layout with its own
script. The spare cells that ``eco/b0_plan.py`` picks changed only among the
saturation flag's NOR gates, and the RTL patch, which names the five spare
flip-flops, did not change. B0's frozen checks, equivalence with the
patched RTL and base-layer XOR passed.
