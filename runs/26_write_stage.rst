Second mask-table write stage in every stepping
===============================================

The mask macros of every stepping took their write from one register stage
that loads the head entry of the walker's queue, and so from registers that
the reset clears asynchronously. A reset arriving inside the setup or hold
window of the edge at which that stage loads a write could leave each of its
bits with the new write or the one it held, and the next edge wrote the mix
(design review, finding F3). In A0's sources and in the C0 and D0 patches
the macros now take the write from a second stage that loads only from the
first. Its enable clears synchronously, its address and data have no reset,
and in D0 its clock gate is enabled by the first stage's enable. A write
reaches the macros one cycle later, and the locked bench, the BIST edge
bench on all four steppings and D0's port traces against C0 pass unchanged.

Checks
------

The mask-table write check now also traces what the write registers load
from, and the enables of their clock gates, with ``scan_en`` and
``scan_mode`` held low. On A0 synthesized with the single stage
(``tests/faults/mask_write_one_stage.patch``) it fails on ``A_WEN``,
``A_ADDR`` and ``A_DIN`` of both macros:

::

    g_lane[0].u_lane.u_mask.u_macro A_WEN stage FAIL: u_walker.mask_we loads from g_lane[0].u_lane.mask_busy,
    g_lane[1].u_lane.mask_busy, u_walker.g_lane[0].f_valid, ..., u_walker.q_head[0..3], ..., which clears
    asynchronously (RESET_B from u_reset_sync.u_bypass)

The synthesized netlist of D0's sources before the second stage also fails
there for the clock gate of the address and data, enabled from
``head_flag``, ``head_kind`` and ``q_count``.

The reset-window simulation (verification description, section
"Reset-window simulation") drops ``rst_n`` a quarter period before each of
16 edges around two consecutive table writes, with every flip-flop and
clock-gate latch of the gate netlist taking its input from before or after
the reset, in 12 patterns, and reads both mask macros through BIST after
each. On the synthesized netlists, 192 scenarios each:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Writes at edges
     - Result
     - Simulation
   * - A0, one stage (``make reset-window-negative``)
     - 5, 8
     - 10 scenarios fail, all at edge 4; 0x5B reads 0x2E88 and 0x0EA0 for 0x4FC1, 0x58 reads 0x6ECA and 0xCE80 for 0x4CC2
     - 108 s
   * - C0 before the second stage
     - 5, 8
     - fails in the same scenarios as A0
     - 103 s
   * - D0 before the second stage
     - 5, 8
     - 6 scenarios fail at edge 4, on 0x5B and 0x58
     - 22 s
   * - A0, B0, C0, D0
     - 6, 9
     - 192 pass
     - 22 to 199 s

With the model of ``sg13g2_dfrbpq_1`` taken away the run stops before the
simulation, as it must. Both checks are own checks of every stepping, and
the simulation of A0's synthesized netlist runs in ``make ci``.

Layouts
-------

Every layout was built again by a new run. Four faults were found on the
way and mended at their cause:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Where
     - Found
     - Mend
   * - A0
     - The route's macro-slew repair stopped: a nand2 of drive 2, which has no stronger twin, drove a counter macro's ``A_ADDR[7]`` at 0.533 ns.
     - The repair buffers such a pin with a drive-4 buffer instead (placed 88 um from the pin, the nearest free place); the other steppings have no such driver and are unchanged by it.
   * - B0
     - ``make b0-plan-check`` failed: on the rebuilt A0 the spare plan picks flops 176, 194 and 138 where the patch named 175, 195 and 134.
     - The connection table, the RTL patch and the late-flag fault name the new flops; the change is still 5 flops and 28 gates, the nor4 944 to 973 um from the channel registers.
   * - Mask-table write check
     - A0's own check failed ``A_ADDR``: on the routed netlist the write registers are scan flip-flops, and the second trace followed ``mask_addr[0]``'s scan data to ``lc_valid``, its neighbour on the chain.
     - The trace follows only the inputs that can change what a flip-flop loads with ``scan_en`` low; all four routed netlists pass, both faults still fail.
   * - Reset-window simulation
     - It stopped on the routed netlists for want of a model of ``sg13g2_sdfrbpq_2`` (215 to 258 instances).
     - A drive-2 model instantiates the drive-1 one.

The final layouts (SHA-256, first 16 digits). A fresh clone of commit
6aa04b8 with an empty ``HOME`` rebuilt all four byte for byte in 11
minutes, and the later commits change no input of the layouts:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Final DEF
     - Final netlist
   * - A0
     - 23b46e68faf8f408
     - 830857318b263ee8
   * - B0
     - 25b4c275615bce52
     - 01c2118980d88ea6
   * - C0
     - 34ac797cff816c46
     - e29a1f51aad3dadb
   * - D0
     - 35ba622d62556401
     - a77ca26ef0b24ba3

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran A0's and B0's whole sign-offs
side by side, each with its own checks. C0's and D0's ran from ``make
signoff-c0`` and ``make signoff-d0`` with the same flag, started beside
A0's and B0's own checks instead of after them. Every sign-off gives
SIGNOFF PASS (A0 29 checks; B0, C0 and D0 30 each), D0's power goal
included. ``runs/signoff.csv`` takes the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
     - D0
   * - Setup, slow corner (ns), run record 25
     - +0.341
     - +0.336
     - +0.243
     - +0.277
   * - Setup, slow corner (ns), this record
     - +0.504
     - +0.499
     - +0.176
     - +0.297
   * - Setup after the route repair, flow's estimate (ns)
     - +0.451
     -
     - +0.172
     - +0.249
   * - Hold, fast corner, func and shift (ns)
     - +0.116, +0.116
     - +0.114, +0.114
     - +0.116, +0.116
     - +0.106, +0.111
   * - Power at the workload (mW), run record 25
     - 81.1
     - 81.1
     - 101.2
     - 64.2
   * - Power at the workload (mW), this record
     - 81.5
     - 81.5
     - 101.7
     - 64.0
   * - Static IR drop, worst rail
     - 0.125%
     - 0.127%
     - 0.153%
     - 0.120%
   * - Cells synthesized, placed
     - 37,684; 48,589
     - 37,722; 48,589
     - 40,265; 51,808
     - 35,315; 47,995
   * - Global route overflow, first route and stored routes (tracks)
     - 2, 0
     - ECO
     - 41, 28
     - 7, 5
   * - Macro clock lead, slow and fast (ns)
     - 1.128, 0.464
     - 1.129, 0.465
     - 1.063, 0.456
     - 0.784, 0.343
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The survivors are A0's 30, 97 and 105, B0's 97 and 105, C0's 101 and 109
and D0's 102, the same mutants as in run record 25. Their proofs read no
module that the second stage changes and were not run again. B0's draw no
longer holds record 25's mutant 12 (an inverted clock on a channel
register's spare flop); its mutant 12 is now a stuck scan enable on the
flag's flop, which the saturation run catches. D0's one uncovered branch is
the hold of the first write stage (``cov_walker.sv`` line 460 of D0's
sources), whose gate opens on a superset of its load.

A0's and B0's own checks in that first ``make signoff`` were those listed
when it started, before the reset-window simulation joined the lists, and
A0's mask-table write check failed there for the trace fault above. After
the mend of the trace, ``make mask-write-check`` passed on all four routed
netlists, and ``make reset-window`` on A0's and B0's routed netlists passed
192 of 192 scenarios (355 s for A0).

The whole run was then made again in one target at commit 3c7003d, on a new
machine with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_AT_ONCE=3``. It rebuilt the four layouts with the checksums above
in 11 minutes and ran the four sign-offs, three at a time, each followed by
its whole list of own checks, the reset-window simulation of its routed
netlist included. It exited 0 after 88 minutes with SIGNOFF PASS for every
stepping, every own check passing and the figures of the table unchanged.

::

    SIGNOFF PASS cov_raster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cov_raster-b0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cov_raster_c0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cov_raster_d0: 30 passed; not applicable: rebuilt, levels, faults, record

``make release`` then wrote and read back the 58 files of the four
steppings' views in ``build/release``, with C0's and D0's abstracts equal
to A0's, and the four hand-off negatives exited 0 on those views, with 25,
29, 26 and 26 damaged copies each failing for its own fault.

What remains
------------

- C0's global route overflows more than in run record 25 (41 and 28
  tracks, one or two on each edge, all with free tracks), at the east mouth
  of the south-west counter channel, as D0's does. Both detailed routes
  are clean.
- D0's macro clock lead is 0.784 ns at the slow corner, 0.084 ns above the
  window's floor, against 0.938 ns in run record 25.
- The reset-window simulation finds a mixed write by chance draws, never
  puts the macros' own inputs in the window, and models no value that
  resolves late.
- No sign-off of these layouts has run with ``--release``, and the release
  run from a fresh clone has not been made.
- The integration notes and the other descriptions still quote figures of
  run record 25's layouts where they name that record.
