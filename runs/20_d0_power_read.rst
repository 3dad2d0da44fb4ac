D0: C0's released power and timing correlation
==============================================

Before any change for the D0 stepping, C0's released layout was read as it
stands: where its power goes, how often its registers change on the
workload, and how far the flow's own timing of it lies from the sign-off's.
The inputs are the sign-off run of release 1.1 (run record 19, fresh clone
of b1627e5), whose C0 final DEF is that of run record 18. Nothing was built
for this record.

Power by group
--------------

``scripts/power_groups.py`` sums the sign-off's ``power/instances.tsv`` by
group. It traces the clock network from the ``clk`` port through the final
DEF's nets, so that a flip-flop counts as free-running or gated by what
actually clocks it, and a clock buffer as leaf or upper by what it drives::

    python3 scripts/power_groups.py --instances SIGNOFF/power/instances.tsv \
        --def build/c0/pnr/final/cov_raster.def --activity SIGNOFF/activity/activity.tcl --total 101.4436

The groups add up to the sign-off's 101.44 mW (typical corner, 160 MHz, the
locked workload).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Flip-flops on the free-running clock
     - 6,545
     - 44.26
   * - Counter macros
     - 8
     - 31.96
   * - Clock tree, leaf buffers (drive registers or gates)
     - 872
     - 12.39
   * - Clock tree, upper buffers
     - 222
     - 4.74
   * - Logic
     - 30,289
     - 2.32
   * - Repair and port buffers, delay cells
     - 8,347
     - 1.98
   * - Mask macros
     - 2
     - 1.94
   * - Spare flip-flops (free-running by rule)
     - 208
     - 1.43
   * - SRAM clock branch
     - 9
     - 0.33
   * - Left-cover row gates
     - 24
     - 0.06
   * - Flip-flops behind the row gates
     - 2,304
     - 0.02
   * - Clock buffers behind the row gates
     - 470
     - 0.01
   * - Spare logic, fill, taps and diodes
     - 66,555
     - 0.00

The clock tree has ten levels. Levels 9 and 10 hold 960 buffers and draw
13.8 mW. Levels 1 to 8 hold 143 buffers and draw 3.6 mW, and the SRAM
branch draws 0.33 mW. What the workload's own activity sets, the macros,
the spares, the upper tree and the logic with its repair, comes to about
43 mW. The free-running registers and their leaf buffers, 56.7 mW, are
what gating can reduce.

Free-running registers by unit
------------------------------

The toggle rate is the mean number of changes of a register's output per
cycle on the workload. It is a lower bound of the load rate, since a
register that loads its own value does not toggle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - mW
     - Toggle rate
   * - Counter channels (``cov_rmw``, eight)
     - 2,040
     - 15.30
     - 0.079
   * - Walker
     - 1,766
     - 11.14
     - 0.046
   * - Lanes (queues and stages)
     - 1,052
     - 6.79
     - 0.057
   * - Ingress
     - 673
     - 4.38
     - 0.051
   * - Egress
     - 318
     - 2.14
     - 0.003
   * - Resolve
     - 292
     - 1.82
     - 0.024
   * - Left cover
     - 204
     - 1.34
     - 0.034
   * - BIST
     - 127
     - 0.87
     - 0.000
   * - Sequencer
     - 66
     - 0.43
     - 0.001

A free-running flip-flop draws about 6.4 uW at 160 MHz, whatever its
load rate, and none of the units changes more than a tenth of its
registers in a cycle. The largest register groups are the lane queues (800
flops, 4.80 mW), the ingress FIFO (512, 2.95 mW), the five 256-flop data
registers of the channels (1.76 to 2.00 mW each), the egress FIFO (272,
1.85 mW) and the walker's edge queue (600, 3.64 mW).

Timing correlation
------------------

``flow/endpoint_slack.tcl`` times C0's routed database with the flow's own
SPEF (nominal extraction) at the slow corner, and
``scripts/slack_correlation.py`` compares it with the sign-off's
``sta.tsv`` on the sign-off's worst 100 setup endpoints. The same SPEF read
with its capacitance scaled by 1.12, the sign-off's slow-corner scaling
(its slow SPEF has ``*C_UNIT 1.12 PF`` and the typical one ``1 PF``, with
equal values and resistances), was compared too.

.. list-table::
   :header-rows: 1

   * - Flow's parasitics
     - Flow worst setup (ns)
     - Sign-off minus flow, mean (ns)
     - Least (ns)
     - Most (ns)
   * - Nominal (C0's flow)
     - +0.339
     - -0.175
     - -0.637
     - +0.019
   * - Capacitance x 1.12
     - +0.116
     - -0.008
     - -0.164
     - +0.057

The worst endpoint, ``channel_saturation_q[1]``, reads +0.464 ns in the
nominal flow against +0.052 ns at the sign-off, and +0.116 ns when scaled.
C0's 0.4 ns repair margin stood in for the missing scaling. It was too
little for the worst endpoints and upsized cells on every path within
0.4 ns of the period.

D0's flow therefore times each corner with the sign-off's scaling at every
stage: ``d0/layer_rc.tcl`` sets each corner's wire capacitance from the
platform's values (slow 1.12, fast 0.88) for placement, the clock tree and
global routing, and the repair after routing reads the extraction so scaled
(``CORNER_C_SCALE`` in ``flow/timing_eco.tcl``). What remains on the worst
100 endpoints is at most 0.164 ns, so the repair margin after routing is
0.2 ns in place of 0.4. D0's own correlation is in its layout record.

Both scripts fail rather than guess: ``power_groups.py`` when the groups do
not add up to the sign-off's figure within 0.1% (seen with a wrong
``--total``), when a flip-flop's clock does not trace back to the port, or
on a DEF it cannot read (seen on a cut copy); ``slack_correlation.py`` when
one of the sign-off's worst endpoints is missing from the flow's report
(seen on a first report of 400 paths a group, which left out four macro
pins).
