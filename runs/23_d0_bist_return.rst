D0: BIST return words per channel
=================================

D0's global route of run record 21 ended with 13 tracks of overflow at the
east end of the south-west counter channel, where the BIST controller
gathered the return data of the ten macros: C0's one-hot pick ands each
macro port's 32-bit word with its own pick flop and ors all 18 words into
the return register, and synthesis balanced that or tree freely, so that
it was built at one place beside the register. Every channel sent four
words there, both ports of both macros that face each other across it.

Fix
---

``cov_bist`` now ors the four words of each counter channel (macros 2c and
2c+1, ports A and B) into one kept word, ``channel_return[c]``, and the
return register takes the four channel words and the two mask words. The
``keep`` attribute holds that shape through synthesis. The function is
unchanged: the same flip-flops load the same values in the same cycles, and
``make d0-trace`` gives traces equal to C0's on all twelve locked runs
(``bist``: 17,700 cycles). The AND-OR cells of each channel word now stand
in their channel, and each channel sends one word instead of four.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow, first route (tracks)
     - Overflow of the stored routes after the repairs (tracks)
     - Setup, sign-off (ns)
     - Power (mW)
     - Wire length (m)
   * - D0 of record 21 (ef671bc)
     - 13
     - 6
     - +0.287
     - 65.56
     - 3.826
   * - One word a channel (this record)
     - 2
     - 0
     - +0.226
     - 64.56
     - 3.748

The first overflow column is the final congestion report of the global
route (``Total`` row of ``5_1_grt.log``); the second reads back the routes
that the detailed route takes, after the repairs' incremental updates
(``make d0-grt-overflow``, ``flow/grt_overflow.tcl``)::

    first route, final report: Total          1980198        516015           26.06%             0 /  2 /  2
    stored routes after the repairs: no gcell edge over capacity

A0's stored routes have none and C0's 2, against 0 and 76 in their first
routes. The second measure is new in this record; record 21's 6 tracks
were read from the release 1.2 run's database of that layout.

Two further tries moved the overflow and were left out:

- Joining the two northern channel words in the north gap, so that one
  word crosses the band: 3 tracks in the first route and 3 in the stored
  routes, now at the gap's end on the band under its strap pair and at the
  west end of the south-west channel.
- Fencing the return register beside the BIST pins in the west region, so
  that the north-western word runs west of the mask macros: 69 tracks in
  the first route and 14 in the stored routes, with the south-eastern and
  north-eastern words back in the east end of the south-west channel.

What remains
------------

The global route hands the detailed route no overflow, as in A0, so review
finding R-C0-2 is closed. Its first pass still ends with one track over on
two vertical gcell edges, each under a TopMetal1 strap pair, whose via
stacks take most of Metal2 and Metal4 there (capacity 9 and 13 tracks):
at the south edge of the mask macros (x = 677 um, y = 569 um), where the
north-western channel word comes down to the return register in the
south-west channel beside the mask macros' pins, and in the middle gap
(x = 1,044 um, y = 331 um). The repairs' reroutes clear both. The detailed
route has no violation.

Sign-off
--------

The whole sign-off of this layout gave 30 passing checks and failed the
record check alone, since the wire length fell by 2.0% and the number of
excepted endpoints by five (18,406 for 18,411)::

    PASS  slack        39 of 39 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       20 of 22 items passed
    SIGNOFF FAIL cov_raster_d0 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A second whole run with ``--record``, on the same layout rebuilt from the
sources in a later, empty build folder (final DEF and netlist byte for byte
the same, SHA-256 b2d9c439c2a172cd and 41976b162e928ba4), wrote D0's new
figures into ``runs/signoff.csv`` and ended in ``SIGNOFF PASS
cov_raster_d0: 30 passed; not applicable: rebuilt, levels, faults, record``
(76 minutes on four cores; the record check does not apply to a recording
run). Every own check of D0 passed on the layout, and so did the new port
traces of the BIST edge bench (section below). ``make d0-handoff`` wrote
and read back D0's views (47,881 instances in the routed netlist, the
abstract equal to A0's), and ``make d0-handoff-negative`` failed each of
its 26 damaged copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 21
     - This record
   * - Power at the workload, 160 MHz
     - 65.557 mW
     - 64.557 mW
   * - Setup, slow corner
     - +0.287 ns
     - +0.226 ns
   * - Hold, fast corner, func / shift
     - +0.092 / +0.107 ns
     - +0.101 / +0.101 ns
   * - Static IR drop, VDD / VSS
     - 0.093% / 0.089%
     - 0.074% / 0.093%
   * - SRAM lead on the final layout, slow / fast
     - 0.915 / 0.385 ns
     - 0.926 / 0.396 ns
   * - Cells synthesized, cell area
     - 35,306, 983,958 um2
     - 35,366, 972,573 um2
   * - Spare reach, share
     - 70.5 um, 3.66%
     - 70.0 um, 3.65%
   * - Current density, worst share of the limit
     - 0.24
     - 0.18
   * - Coverage, mutants
     - 100%, 99.7%; 30 of 30, 19 of 20
     - the same

The power fell by 1.0 mW in the clock tree, which the tree builder built
anew on the changed placement (upper buffers 2.50 against 3.10 mW, buffers
behind gates 2.74 against 3.02 mW, ``scripts/power_groups.py``); the BIST
logic draws nothing on the workload. The worst setup endpoint is now the
BIST return register (``u_bist.bist_rdata[1]``, +0.226 ns), whose channel
words cross up to about 1.5 mm of the die; the next are a lane's ``p1``
stage (+0.293 ns) and ``u_egress.count[3]`` (+0.347 ns). The return
register now stands in the south-west channel, away from its pins, and its
clock arrives 0.215 ns after the registers' mean at the slow corner (record
21: 0.088 ns at most for any port register), inside the port budgets and
the clocks check's 0.5 ns. On the sign-off's
worst 100 endpoints, sign-off minus flow (the flow's SPEF read with its
capacitance scaled by 1.12) is -0.039 ns on average, -0.174 ns at the
least and +0.051 ns at the most, inside the route ECO's 0.2 ns margin.

BIST edge bench
---------------

Design review D5 left two BIST cases out of the locked bench: a read
strobed in the last cycle of ``bist_en``, whose return lands after
``bist_en`` has fallen, and a BIST read after a reset that follows a BIST
session. ``tests/bist_edges_tb.sv`` is a bench of the block, written from
the interface description, with four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Cycles
     - Reads checked / traced only
   * - ``edge_reads``
     - every macro and port, a read at each offset from six cycles before the last cycle of ``bist_en`` to two after it, each in its own session
     - 4,737
     - 342 / 144
   * - ``empty_selects``
     - selects 10 to 15 at the same offsets, each after a nonzero word
     - 1,176
     - 96 / 12
   * - ``reset_after_bist``
     - a session ending with a last-cycle read, a reset and its clear sweep, and a second session reading the old words (mask kept, counters zero) and new ones, in six variants
     - 2,744
     - 404 / 16
   * - ``reset_in_bist``
     - a reset asserted inside a session with a read in flight, in eight variants, and a session after it
     - 3,516
     - 559 / 49

Reads whose return the interface leaves undefined (the first cycle of the
macros' BIST enable and the cycle after ``bist_en`` falls, accesses near
the reset's release) are traced but not checked. ``make d0-bist-trace``
runs the four on C0's RTL and on D0's: every run passes its own checks on
both, and the two port traces of each run are the same file. ``make
d0-bist-trace-negative`` gates D0's return register also on
``enable_q[0]`` (``tests/faults/d0_bist_return.patch``), which passes all
twelve locked runs with traces equal to C0's but loses the return of a
read strobed in the last two cycles of ``bist_en``: the ``edge_reads``
trace differs from C0's on line 375 and the bench's own check fails. The
bench ends a failing run with ``$finish`` rather than ``$error``, so that
the trace file is closed. It has not been run in the other simulator.
