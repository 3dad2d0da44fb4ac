C0 layout at 6.25 ns
====================

C0's layout was closed in steps, each judged by the sign-off's slack check
on a routed layout (``signoff run signoff/cov_raster_c0.toml --only slack``,
extracted, every corner and mode), since a whole layout takes two to three
minutes on eight threads. The RTL changes came from three parts worked on
side by side and were measured together and one after another. Every run
below is at eight threads and repeats exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 12 10

   * - Run
     - Setup WNS, func (ns)
     - Setup misses
     - Hold, fast (ns)
     - Recovery, shift (ns)
     - Overflow (tracks)
   * - A0's release layout at 6.25 ns (run record 17)
     - -0.609
     - 488
     - +0.080
     - +0.244
     -
   * - B0's RTL in A0's flow at 6.25 ns, pins from A0's table
     - -1.129
     - 29
     - +0.039
     - -0.030
     - not kept
   * - Egress fenced at the east pins
     - -1.253
     - 46
     - +0.072
     - -0.310
     - not kept
   * - Resolve, left cover and counter loop changes
     - -0.461
     - 20
     - +0.076
     - -0.117
     - not kept
   * - Egress, BIST and flag changes added
     - -0.805
     - 39
     - +0.069
     - +0.014
     - 64
   * - Walker changes added (all RTL changes)
     - -0.495
     - 81
     - +0.073
     - +0.104
     - 100
   * - Counter channels unfenced
     - -0.271
     - 3
     - +0.068
     - -0.183
     - 68
   * - Placement density 0.56
     - -0.058
     - 1
     - +0.073
     - +0.210
     - 71
   * - Repair after routing, setup margin 0.05 ns
     - -0.058
     - 1
     - +0.116
     - +0.210
     - 71
   * - The same, slew held to 0.75 ns first
     - -0.527
     - 6
     - +0.113
     - -0.074
     - 71
   * - Repair after routing, setup margin 0.4 ns
     - +0.257
     - 0
     - +0.111
     - +0.307
     - 71
   * - Walker registers that reset to 1 held as XOR
     - +0.293
     - 0
     - +0.110
     - -0.334 (169 pins)
     - 0
   * - Reset distribution built as a tree (kept)
     - +0.052
     - 0
     - +0.113
     - +1.363
     - 76

Flow alone
----------

B0's RTL in A0's flow at 6.25 ns closed most of run record 17's classes by
placement and repair alone: the left cover, the walker and the reset's
functional recovery passed. Three classes stayed: the saturation flag into
B0's spare flops (-1.129 ns, the flops stand where A0 put its spares),
resolve's read selects into the eight ``cov_rmw`` (-0.882 ns) and the BIST
read select (-0.554 ns). Fencing the egress at the east pins alone did not
close ``cov_tready`` (-0.064 ns), because it still reached the FIFO's 272
write enables.

RTL changes
-----------

The changes of ``c0/rtl.patch`` (C0's description gives each) took the
flag, BIST, resolve-select and ``cov_tready`` classes out of the misses.
After them the misses were in the counter loop (-0.805 ns at one point)
and in resolve's pop sums, each through a gate of drive 1 on a net of 100
to 200 fF. Such nets were routed round the crowded mouths of the counter
channels::

    1  102.2959    1.5471    1.4735    7.8176 ^ _39167_/Y (sg13g2_o21ai_1)

The counter-channel fences of A0 hold only registers: of 3,687 cells that
their names seed, the neighbour rule adds 7 logic cells. C0's loop logic,
about twice A0's with the parallel adds, therefore stood outside the
channels. Leaving the channels unfenced lets the timing-driven placer
keep that logic beside its registers: the misses fell from 81 to 3. A
placement density of 0.56 in place of 0.62 spread the mouths and left one
miss of -0.058 ns, a lane pointer path.

Repair after routing
--------------------

``flow/timing_eco.tcl`` runs on the routed layout within the route stage:
it extracts, repairs setup and hold, legalizes, and routes again every net
whose pins, cells or cell places changed. With a setup margin of 0.05 ns
it found nothing to repair, because the flow's nominal extraction gave the
lane pointer path more than 0.25 ns. The sign-off's slow corner reads the
extraction rules 11% high, and on that path (a ``nand4_1`` driving
127 fF) the difference was 0.3 ns. Holding every net to a slew of 0.75 ns
first rebuilt 1,148 nets, rerouted 2,220 and made timing worse (-0.527
ns), so it was dropped. A setup margin of 0.4 ns repaired the paths that
the flow sees within 0.4 ns, rerouted 2,072 nets and gave +0.257 ns at the
sign-off, with hold at +0.111 ns::

    timing_eco: before, setup 0.135 hold 0.089
    timing_eco: 2072 nets routed again
    timing_eco: after, setup 0.261 hold 0.108

Registers that reset to 1
-------------------------

The equivalence check of CI stopped on C0's placed netlist with no answer::

    Verdict: INCONCLUSIVE (exit 2): control-hazard u_walker.after_head[1]$_DFFE_PN1P_ has no partner of
    its own in the golden

Seven of the walker's new registers reset to 1 (the one-hot pointer copies,
the entry after the head, the last-row flag). The kit's flip-flops only
clear, so synthesis stored each as its complement, against the
``-same_polarity`` rule that A0 and B0 keep with no such register. Each is
now held as its XOR with its reset value and clears to 0; the bench's
figures are unchanged and the check proves the netlists equal. In the
layout that followed, the functional mode closed, but the shift-mode
recovery from ``rst_n`` fell to -0.334 ns on 169 pins: a layout of the same
kind had given +0.307 ns.

Reset tree
----------

That recovery runs from ``rst_n`` through the synchronizer's bypass mux and
the distribution to 9,055 reset pins, bounded to one core period in shift.
Repair had built the distribution as a chain: 1,959 buffers, about 36 from
the mux to the farthest flop. ``flow/reset_tree.tcl`` removes them after
detailed placement and builds a tree of four levels (2,179 buffers, at most
eight pins each, clustered by place) that repair may not change::

    reset tree: 9055 loads of _02141_, 1959 buffers removed, 2179 added in 4 levels
    timing_eco: before, setup 0.208 hold 0.087
    timing_eco: 163 nets routed again
    timing_eco: after, setup 0.319 hold 0.108

Recovery went to +1.938 ns (func) and +1.363 ns (shift) at the slow corner,
and removal at the fast corner stays +0.791 ns.

Sign-off
--------

The whole sign-off of this layout (commit 95c7719), run with ``--record``,
gave SIGNOFF PASS with 30 checks and wrote C0's rows of
``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  goals        7 of 7 items passed
    PASS  frozen       3 of 3 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cov_raster_c0: 30 passed; not applicable: rebuilt, levels, faults, record

Worst slack by class at the slow corner (``scripts/path_classes.py``)::

    saturation flag           +0.052  u_rmw.read_q[6] -> channel_saturation_q[1]
    macro pins                +0.179  u_bist.enable_q[3] -> A_MEN
    walker                    +0.223  u_walker.s1_low_part[26] -> u_walker.q_middle[3][31]
    cov_tready to egress      +0.307  cov_tready -> u_egress.count[2]
    resolve                   +0.326  u_rmw.read_q[26] -> u_resolve.pop_odd[6]
    BIST read, left cover, counter loop, reset recovery: no endpoint under 0.5 ns

The worst path is again a gate of drive 1 on a routed net of 109 fF
(``nor3_1``, 1.68 ns), which the flow's nominal extraction places over the
repair's margin.

Not closed
----------

- The global route keeps 76 tracks of overflow, 3.6% of the die over its
  capacity, the worst at the east mouth of the south-west counter channel
  (122%). The detailed router ends with no violation. Partial placement
  blockages at the mouths could not be tried, because the fixed spare
  groups stand there and the legalizer refuses fixed cells under a
  blockage.
- C0's setup margin is 0.052 ns, on the saturation flag's path from a
  counter channel's read register. The repair after routing works from the
  flow's nominal extraction, and a slow edge on a long wire reads up to
  0.3 ns worse at the sign-off.
