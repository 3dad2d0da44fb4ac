Clocking
========

``cov_raster`` has one clock input, ``clk``, which carries ``core_clk``
(7.518 ns) in functional operation and ``scan_clk`` (40 ns) in shift. It
drives two trees from the south edge of the middle gap: the register tree,
which reaches every flip-flop and clock gate, and the SRAM branch, which
reaches the clock pins of the ten macros. Both are built by the layout flow's
clock tree stage, and neither is described in the RTL.

Register tree
-------------

The register tree reaches 8,729 flip-flops, those of gated registers
through 24 ``sg13g2_slgcp_1`` clock gates. The kit's Liberty sets a fanout limit of 8,
and it binds clock nets too, so leaf clusters hold at most eight sinks. The
tree is bounded to 150 ps of skew. Without that bound the tree builder
trades skew for data-path slack, and the stock settings (a buffer distance of
100 um and no skew bound) gave a tree of 31 levels and 2,485 buffers with
1.17 ns of skew. The run record "Clock tree with an early SRAM branch"
describes the first two trees below, built on the same placement. The
third is the tree of A0's final layout of run record 26, as the tree
builder reports it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Property
     - Stock tree
     - Bounded tree
     - A0, run record 26
   * - Buffers
     - 2,485
     - 1,422
     - 1,461
   * - Levels
     - 19 to 31
     - 9 to 11
     - 8 to 10
   * - Latency as built, slow corner (ns)
     - 1.55 to 2.72
     - 1.61 to 1.70
     - 1.63 to 1.76
   * - Skew as built (ps)
     - 1,165
     - 94
     - 122

The clock gates sit one gated branch above their registers, so their clock
pins are reached about 0.8 ns before the registers. Reports of skew that
include the gates' enable paths therefore read about 1.0 to 1.2 ns. The
skew that matters for port timing is that between registers, and it is
given below.

SRAM branch
-----------

Each counter macro has four clock pins (``A_CLK``, ``B_CLK``,
``A_BIST_CLK``, ``B_BIST_CLK``) and each mask macro two, 36 in all. The
macros need about 1.0 ns of hold on ``B_DIN`` and 0.85 ns on the address
pins at the slow corner, and a write register beside the macro reaches its
pin only about 0.3 ns after its clock edge. The macro clock pins are
therefore clocked 0.9 to 1.15 ns before the registers at the slow corner
(about 0.4 ns at the fast corner), and hold repair adds delay cells for the
remainder. The same lead adds to the read paths out of the macros and takes
from the paths into them, which keep over 1.1 ns of margin.

The lead is the difference between the depths of two trees. The register
tree reaches its flip-flops through eight to ten buffers. The SRAM branch
is built by hand with exactly three, so the macros lead by five to seven
buffer stages whatever the tree builder makes of the register tree:

1. Before the tree is built, the 36 macro clock pins are moved from ``clk``
   to a net of their own, ``sram_clk`` (``flow/sram_clock_detach.tcl``).
2. The register tree is built on ``clk`` alone.
3. ``flow/post_cts.tcl`` then builds the branch from the macros' pin
   positions. The root (``sram_clk_root``, ``sg13g2_buf_16``) stands 20 um
   above the ``clk`` pin and is driven by the port net. It drives two row
   trunks (``sg13g2_buf_16``) in the middle gap, at the height of the
   north and south channels, and a mask trunk (``sg13g2_buf_8``) between
   the root and the mask macros. Each trunk drives the leaves
   (``sg13g2_buf_8``) at the centre of the pins that they serve, one for
   the eight pins of the two macros across each channel and one for the
   four pins of the mask macros.

The tree builder's own branch, used up to run record 10, had six buffers
from the port. Its latency stayed near 0.95 ns while the register tree's
moved with the placement, and the lead fell from 0.809 ns on the first
layout to 0.624 ns on that of run record 10, under the clock report's
0.7 ns (run record 12).

The lead is measured after every layout with ``make clock-report``, which
fails where it is under 0.7 ns at the slow corner or under 0.3 ns at the
fast corner, or where the layout has no clock tree yet. ``make signoff``
runs it on the final database of each stepping.

Timing repair after the tree
----------------------------

The flow's own repair after the tree is skipped, because the port budgets
of the constraints count from the mean clock arrival at the registers and
follow the tree only once the constraints see it built. The post-tree step
therefore sets ``::clock_tree_built``, reads the constraints again (their
path comes in as ``LAYOUT_SDC_FILE``, because the flow unsets ``SDC_FILE``
by then), repairs setup and hold at both corners with a hold margin of
0.1 ns, and legalizes the placement. The margin covers the macro inputs,
whose hold is the largest in the block.

Arrival
-------

Arrival at the clock pins of the routed layout, with the parasitics
extracted by the flow's final stage, one corner a session, in the
functional mode, with the constraints' 5% derates (``make clock-report
CLOCK_STAGE=6_final``). The lead is the difference of the late mean
arrivals.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Pins
     - Corner
     - Early, min / mean / max (ns)
     - Late, min / mean / max (ns)
     - Lead over the registers (ns)
   * - 8,729 register clock pins
     - slow
     - 1.546 / 1.637 / 1.705
     - 1.708 / 1.809 / 1.885
     -
   * - 36 macro clock pins
     - slow
     - 0.595 / 0.616 / 0.640
     - 0.658 / 0.681 / 0.708
     - 1.128
   * - 8,729 register clock pins
     - fast
     - 0.662 / 0.701 / 0.767
     - 0.732 / 0.775 / 0.848
     -
   * - 36 macro clock pins
     - fast
     - 0.260 / 0.281 / 0.301
     - 0.287 / 0.311 / 0.332
     - 0.464

These figures are those of A0's final layout of run record 26, from the
clock report that ``make signoff`` runs. B0 keeps the tree, and its report
gives a lead of 1.129 ns slow and 0.465 ns fast. The macros' own arrivals spread over 50 ps at the slow corner, because
every pin is three buffers from the port. The fast lead is above the plan's
0.4 ns and the report's 0.3 ns.

On the layout of run record 12, with a lead of 0.917 ns, hold repair put
25 cells on macro inputs, 196 in the whole block. The tree builder's branch
of run record 10 (lead 0.624 ns) needed 343 and 520.

Sign-off of the routed layout found:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slow
     - Fast
   * - Worst hold at a macro input, functional mode (ns)
     - +0.363 (``B_DIN[31]``)
     - +0.122 (``B_DIN[31]``)
   * - Macro hold requirement at that pin (ns)
     - 0.952
     - 0.363
   * - Macro ``B_CLK`` arrival on that path (ns)
     - 0.711
     - 0.312
   * - Mean register arrival, sign-off's figure (ns)
     - 1.826
     - 0.762

The sign-off's clocks check passed, with a register skew of 228 ps, a
port-register skew of 69 ps and a clock pin slew of 67 ps. These figures
come from A0's whole sign-off of run record 26.

C0 lead window
--------------

C0 keeps A0's SRAM branch, but at 6.25 ns its lead over the registers is
bounded on both sides at the slow corner.

- At least 0.7 ns, for hold into the macros, as for A0: below that, hold
  repair grows on the macro inputs (343 cells at 0.624 ns in run record 12).
- At most 1.15 ns, for setup into the macro pins. The lead takes its whole
  value from these paths, which are launched by the registers and
  captured by the macros' earlier clock. On A0's layout of run record 12
  the worst of them kept +1.537 ns at 7.518 ns with a lead of 0.917 ns, so
  +0.269 ns at 6.25 ns, and the lead may grow by that much at most
  (1.186 ns). The report stops 0.036 ns short of it for the derates on the
  extra lead.

At the fast corner the bound stays 0.3 ns: the worst macro input hold of
A0's layout of run record 12 (+0.081 ns at a lead of 0.371 ns) keeps about
+0.01 ns there. The
read paths out of the macros gain what the lead adds and set no bound.
``make c0-clock-report`` holds C0's final layout to both slow bounds and
to the fast one.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Pins
     - Corner
     - Early, min / mean / max (ns)
     - Late, min / mean / max (ns)
     - Lead over the registers (ns)
   * - 9,082 register clock pins
     - slow
     - 1.534 / 1.607 / 1.707
     - 1.696 / 1.776 / 1.887
     -
   * - 36 macro clock pins
     - slow
     - 0.624 / 0.645 / 0.663
     - 0.690 / 0.713 / 0.733
     - 1.063
   * - 9,082 register clock pins
     - fast
     - 0.682 / 0.706 / 0.746
     - 0.753 / 0.780 / 0.825
     -
   * - 36 macro clock pins
     - fast
     - 0.272 / 0.294 / 0.314
     - 0.301 / 0.325 / 0.347
     - 0.456

These figures are those of C0's final layout of run record 26 (``make
c0-clock-report``). C0's register tree arrives 0.03 ns before A0's at the
slow corner, and the lead of 1.063 ns lies inside the window with 0.087 ns
to spare. At the sign-off's slow corner the paths into the macro pins keep
+0.729 ns (a BIST enable) and the reads out of them +0.176 ns (a counter
macro's BIST read into ``bist_port_b_data``).

D0 lead
-------

D0 has C0's period, so C0's window holds: at least 0.7 ns and at most
1.15 ns at the slow corner, at least 0.3 ns at the fast. D0's 136 clock
gates each hang below a leaf buffer of the register tree with a subtree of
their own, and the registers behind them arrive about 0.2 ns later than
C0's at the slow corner. With C0's three-buffer SRAM branch the lead was
1.240 ns after the tree (design review D1). Three ``sg13g2_buf_8`` ahead
of the branch's root (``SRAM_BRANCH_DELAY`` in ``d0/config.mk``) delay the
macros by about 0.27 ns at the slow corner and 0.11 ns at the fast, which
puts the lead inside the window.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Pins
     - Corner
     - Early, min / mean / max (ns)
     - Late, min / mean / max (ns)
     - Lead over the registers (ns)
   * - 9,093 register clock pins
     - slow
     - 1.527 / 1.644 / 1.752
     - 1.687 / 1.817 / 1.936
     -
   * - 36 macro clock pins
     - slow
     - 0.911 / 0.935 / 0.960
     - 1.006 / 1.033 / 1.061
     - 0.784
   * - 9,093 register clock pins
     - fast
     - 0.673 / 0.725 / 0.771
     - 0.743 / 0.801 / 0.853
     -
   * - 36 macro clock pins
     - fast
     - 0.394 / 0.415 / 0.433
     - 0.435 / 0.458 / 0.479
     - 0.343

The figures are those of D0's final layout of run record 26 (``make
d0-clock-report``). The lead after the tree (``make d0-clock-report
C0_CLOCK_STAGE=4_cts``) was not taken on this layout. On the layouts of
run records 21 and 23 it was 0.924 and 0.975 ns slow and 0.404 and
0.449 ns fast.
