D0: gated RTL, layout and sign-off
==================================

D0's RTL is C0's with 135 clock gates (``d0/rtl.patch``, D0 description).
Its layout runs C0's flow with D0's settings: each corner's wire
capacitance scaled as the sign-off reads it, a 0.2 ns setup margin in the
repair after routing, spare groups off the mouths, and three buffers ahead
of the SRAM branch. The figures are those of commit ef671bc's layout, built
at 8 threads; the D0 description lists the settings.

Steps
-----

Each step was judged by the sign-off's power and slack on the routed
layout (``signoff run signoff/cov_raster_d0.toml --only slack,power``, about
3.5 minutes), since the flow reaches its final stage in under 3 minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Global-route overflow
     - Lead after the tree, slow (ns)
   * - C0's RTL in D0's flow (scaled corners, margin 0.2, mouths cleared)
     - 101.92
     - +0.291
     - +0.092
     - 21
     -
   * - Walker gated
     - 91.75
     - +0.328
     - +0.089
     - 9
     - 0.954
   * - Walker, ingress, egress, resolve, left cover, sequencer and BIST gated
     - 81.44
     - +0.258
     - +0.103
     -
     -
   * - All units gated (commit 5c79bc2)
     - 65.39
     - +0.431
     - +0.088
     - 4
     - 1.240
   * - Three buffers ahead of the SRAM branch (commit ef671bc)
     - 65.56
     - +0.287
     - +0.092
     - 13
     - 0.924

The placed layout of the last row meets 6.25 ns at the slow corner with
ideal clocks (``3_place_slow.rpt``: setup worst +0.027 ns), inside the 5%
of the period that the placement may miss by before the tree and repair.

With C0's RTL, D0's flow alone took the sign-off's worst setup from
C0's +0.052 to +0.291 ns: the repair now sees the slow corner's wires at
every stage. Clearing the mouths of spare groups took the global route's
overflow from 40 to 21 tracks on the same netlist.

With every unit gated, the registers' insertion delay at the slow corner
rose by about 0.2 ns, and the lead of the SRAM branch reached 1.240 ns
after the tree and 1.212 ns on the final layout, over the window's top of
1.15 ns, as design review D1 foresaw. The tree builder hangs each gate
below a leaf buffer and builds a subtree under it, so the gates add to
the registers' depth instead of replacing a level. Three ``sg13g2_buf_8``
ahead of the SRAM branch's root delay the macros by 0.27 ns slow and
0.11 ns fast, which puts the lead at 0.915 ns slow and 0.385 ns fast on
the final layout.

Power
-----

``scripts/power_groups.py`` on the sign-off's instance report, against
C0's of run record 20 (typical corner, 160 MHz, the locked workload):

.. list-table::
   :header-rows: 1

   * - Group
     - C0 (mW)
     - D0 (mW)
   * - Flip-flops on the free-running clock
     - 44.26
     - 5.85
   * - Flip-flops behind gates
     - 0.02
     - 9.91
   * - Clock tree, leaf buffers
     - 12.39
     - 4.02
   * - Clock tree, upper buffers
     - 4.74
     - 3.10
   * - Clock tree, buffers behind gates
     - 0.01
     - 3.02
   * - Clock gates
     - 0.06
     - 0.56
   * - SRAM branch
     - 0.33
     - 0.38
   * - Counter and mask macros
     - 33.90
     - 33.79
   * - Logic
     - 2.32
     - 1.89
   * - Repair and port buffers
     - 1.98
     - 1.62
   * - Spare flip-flops
     - 1.43
     - 1.44
   * - Total
     - 101.44
     - 65.56

The tree builder hangs each of the 159 gates below a leaf buffer of the
register tree, at levels 6 to 9, and builds 1,714 buffers beneath them
(3.02 mW); 234 leaf and 181 upper buffers of the free-running tree remain
(7.12 mW). Of D0's 9,068 flip-flops outside the spares, 8,095 sit behind gates and
765 stay on the free-running clock (456 of them in the channels). The gated
flip-flops draw 1.2 uW each on average against 7.6 uW free-running. The
saving splits into 28.5 mW of flip-flops and 7.0 mW of clock tree, less
0.5 mW of gates. The ingress input register (64 flip-flops) now draws more
than the whole gated ingress FIFO.

The locked workload never opens the left-cover row gates (2,304
flip-flops), so every power figure here is for scenes with no edge left of
a tile.

Timing correlation
------------------

``flow/endpoint_slack.tcl`` on D0's final database with the flow's SPEF
scaled by 1.12, against the sign-off's worst 100 setup endpoints
(``scripts/slack_correlation.py``): sign-off minus flow is -0.011 ns on
average, -0.178 ns at the least and +0.075 ns at the most. The 0.2 ns
margin of the repair after routing covers the least. The worst endpoint is
``u_egress.count[3]`` (+0.287 ns, the ``cov_tready`` class), then
``channel_saturation_q[1]`` (+0.291 ns).

Sign-off
--------

The whole sign-off of commit ef671bc's layout, run once with ``--record``
so that ``runs/signoff.csv`` holds D0's figures, ended::

    PASS  slack        39 of 39 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=65.557 period_ns=6.25 setup_slack_ns=0.28749 hold_slack_ns=0.092237
    SIGNOFF PASS cov_raster_d0: 30 passed; not applicable: rebuilt, levels, faults, record

The run before it, on the same layout without a row in
``runs/signoff.csv``, had failed the record check alone. Every own check of
C0 passed on D0 (``make signoff-d0``): xcheck, floorplan, spares (farthest
cell 70.5 um, 3.66% of cell area), scan shift through 8 chains of 1,133 or
1,134, current density (worst 0.24 of the limit), clock report (lead
0.915 ns slow, 0.385 ns fast), strict antenna, the exact check of status bit
8, and the port traces of all twelve locked runs against C0's. Coverage is
100% of lines and 99.7% of branches; 30 of 30 and 19 of 20 mutants are
caught, and the survivor is proved (``make d0-mutant-proofs``). ``make
d0-handoff`` wrote and read back D0's views and found its abstract equal to
A0's, and ``make d0-handoff-negative`` failed each of its 26 damaged copies
for its own fault.

Open
----

- The global route ends with 13 tracks of overflow (C0: 76). The detailed
  route has no violation. The overflow moves between 4 and 13 tracks with
  the clock tree, at the east end of the south-west counter channel
  (horizontal, Metal5) and in the middle gap beside the south-east macros.
  The nets over the south-west channel's east end are mostly the BIST
  return buses (``bist_port_b_data`` of the channels, 41 of the named nets
  crossing x = 960 um there) and ``read_q``: the BIST controller, whose
  median cell stands at (955, 189) um, gathers the ten macros' return data
  between the BIST pins at the south-west corner and the channels. Three
  tries made it worse and were left out: a cell density of 60% over the
  channels' ends (8 tracks in place of 4), clearing only the channel ends
  but not the gaps' (29 in place of 4), and a fence for the BIST
  controller in the middle gap at channel height (82, at 6 threads).
