D0 stepping
===========

D0 is an all-layer stepping of ``cov_raster`` for the chip that takes C0 at
160 MHz (6.25 ns at the slow corner), drawing no more than A0 draws at
133 MHz: at most 80.8 mW on the locked workload, so that the 160 MHz part
fits the supply, IR-drop and current budgets that the chip already gives the
block. D0 carries C0's function and timing, and takes A0's place in the
chip unchanged: the same die, pins, supply pins and layers, macros, scan
structure (8 chains shifted at 25 MHz) and spare-cell rule. Every port
behaves cycle for cycle as C0's. The saving comes from clock gates in the
RTL.

.. image:: d0_layout.png
   :width: 100%

D0's routed layout at 5 um a pixel.

Build
-----

D0's RTL is C0's with ``d0/rtl.patch`` applied to a copy in
``build/d0/src`` (``make d0-src``). A0's, B0's and C0's sources and
constraints are not changed by it, and every shared flow change that D0
alone uses sits behind a variable or floorplan option that only D0 sets.
D0's rules are C0's, run again
with D0's settings (``tools/d0.mk``): ``make d0-synth``, ``d0-place``,
``d0-cts``, ``d0-grt``, ``d0-final``, ``d0-signoff``, ``d0-handoff`` and
the rest. ``d0/config.mk`` includes C0's settings, and D0 changes these:

.. list-table::
   :header-rows: 1

   * - Setting
     - D0
     - Reason
   * - ``SRAM_BRANCH_DELAY``
     - 3 buffers
     - The gated register tree arrives about 0.2 ns later than C0's, so
       the SRAM branch is delayed to keep the lead in its window
       (section "Clock")
   * - ``--clear-mouths``
     - spare groups off the channel and gap mouths
     - The fixed spare groups stood where the channels' wires fan out
       (review finding R-C0-2; the BIST return words are the RTL's part,
       section "BIST return")
   * - ``--return-fence``
     - BIST return register fenced into the middle of the south-west
       counter channel
     - Unfenced, the placer puts it at the channel's east mouth, where the
       eastern channels' return words enter (section "Layout")

Clock gating
------------

Registers that load together sit behind one instance of the clock gate
wrapper ``cov_clock_gate`` (``sg13g2_slgcp_1``), named after the group
(``u_gate_<group>``). The load condition moved into the gate and the hold
multiplexer went, except where the gate's enable is a shallower superset
of the load condition, in which case the register keeps its own select.
Every enable comes from registers through a few gates, so that it meets
the gate's setup with the gate's clock about 0.8 ns ahead of its registers.
``cov_tready`` and the other inputs drive no enable. Each gate takes
``scan_en`` on its test enable, so every gated flip-flop shifts.

D0 holds 135 new gates beside C0's 24 left-cover row gates. Their load
rates on the workload (``make d0-gates``) are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Load rate
   * - Walker
     - 25
     - queue entries (8), setup stage, head copy, marker and mask-write
       registers, and per lane the fetch pointer, edge fields, row step,
       row, walk and update registers
     - 0.002 to 0.70 (queue entries 0.011)
   * - Lanes
     - 22
     - queue entries (8 per lane), pointers and counts, stages p1 and p2
     - 0.079 (entries), 0.632
   * - Counter channels
     - 56
     - per channel: mouth, s1 and s2 stages, write, older and oldest
       registers, port-B BIST return
     - 0.092 to 0.424; port B 0.001
   * - Ingress
     - 9
     - FIFO entries (8), head registers
     - 0.011, 0.665
   * - Egress
     - 8
     - FIFO slots
     - 0.054
   * - Resolve
     - 6
     - carry (per half), tile registers and their three stage copies
     - 0.002 to 0.572
   * - Left cover
     - 2
     - change and sample registers, read data
     - 0.001, 0.027
   * - Sequencer
     - 3
     - pending close, status word, sweep
     - up to 0.039
   * - BIST
     - 4
     - macro inputs, select, pick and return registers
     - 0 on the workload

These stay on the free-running clock:

- the channels' resolve and sweep address copies, ``sweep_write``,
  ``resolve_hit`` and their read enable, since each channel loads its
  resolve address in the cycle that decodes the close record and the close
  path has no spare cycle (design review D2);
- ``read_q``, which launches the counter loop and the saturation flag's
  paths (D9), and the valid, match and source-select bits of the
  channels, which would keep a stale 1 behind a gate (D7);
- the egress output stage, pointers, count and credit, whose loads depend
  on ``cov_tready`` (D8), and resolve's pop and beat stage, which the
  egress loads in idle cycles (D12);
- the BIST enable pipeline ``enable_q`` and the read strobes, the ingress
  input register (its only enable is ``edge_tvalid``), the reset
  synchronizer and the spare flip-flops.

The port-B return register of each channel loads on the edge after a BIST
cycle and on the first edge after reset, because the macro's output holds
between accesses. Its enable is kept inverted in a flip-flop that clears on
reset, as every flip-flop of the kit does.

BIST return
-----------

C0's BIST controller ands each macro port's word with its own pick flop
and ors the 18 words into the return register. Synthesis balanced that or
tree as one, next to the register, so every counter channel sent the words
of both ports of both its macros there, and the global route overflowed at
the end of the south-west channel (run record 21). D0 ors the four words of
each channel (macros 2c and 2c+1, which face each other across channel c)
into one word, ``channel_return[c]``, which the ``keep`` attribute holds
through synthesis, and the return register takes the four channel words
and the two mask words. The registers and their loads are C0's, so the
return is the same word in the same cycle.

Checks
------

``make d0-trace`` runs all twelve locked bench runs on C0's RTL and on
D0's with a port trace bound into the block (``tests/port_trace.sv``), and
requires the two traces of each run to be the same file: every port's
value at every clock edge, the egress payload included while
``cov_tvalid`` is low. ``make d0-trace-negative`` shows it failing on a
gating fault that the locked bench passes (resolve's pop counts behind the
carry gate). ``make d0-bist-trace`` does the same with the BIST edge bench
(``tests/bist_edges_tb.sv``), which reads every macro port at each offset
around the end of ``bist_en``, across resets after and inside BIST
sessions and with strobes that the port ignores, checking each return that
the interface description defines. ``make d0-bist-trace-negative`` shows it
failing on a return gate that also waits for the registered ``bist_en``,
which the locked bench passes. C0's own checks run on D0 as on C0, among
them C0's extra bench, the exact check of status bit 8 with its four
faults, the BIST edge bench on D0's sources and the mask-table write check
of D0's final netlist, which traces the enable of the clock gate of the
second write stage to the first stage's enable (verification description,
section "Mask-table write check").

Clock
-----

The tree builder hangs each gate below a leaf buffer of the register tree
and builds a subtree under it. With C0's SRAM branch alone, that deeper
tree put the SRAM lead at 1.24 ns after the tree, over the window's top of
1.15 ns (design review D1). Three buffers ahead of the SRAM branch's root
(``SRAM_BRANCH_DELAY``) delay the macros instead. On the layouts of run
record 26 the registers' late mean arrival at the slow corner is 1.82 ns
against C0's 1.78 ns, the macros' 1.03 ns against C0's 0.71 ns, and D0's
lead is 0.784 ns. The lead window is derived in the clocking description.

Layout
------

D0 keeps C0's floorplan and flow: A0's pins placed from ``doc/pins.csv``,
the egress fenced at the east pins, the counter channels unfenced,
placement density 0.56, the reset's own tree, and every stage timed with
the wire capacitance that the sign-off's extraction gives each corner
(``flow/layer_rc.tcl`` for placement, the tree and global routing, the
scaled SPEF in the repair after routing, with a 0.2 ns setup margin). On
D0's final layout of run record 26 the repair leaves +0.249 ns of setup
and +0.110 ns of hold in the flow, and the sign-off reads +0.297 ns of
setup at the slow corner and +0.106 ns of hold at the fast. The endpoint
by endpoint comparison of the flow with the sign-off was not made on this
layout.

Two things change.

- The BIST return register (``u_bist.bist_rdata`` and its clock gate) is
  fenced into a region 200 um wide in the middle of the south-west
  counter channel (``--return-fence``). The eastern channels' return
  words enter that channel through its east mouth, where its own datapath
  already crowds the wires. With the register placed at the mouth, the
  global route overflowed by 20 tracks in the first route and 13 in the
  stored routes (run record 25). Fenced, it overflows by 7 and 5.
- The spare groups are placed anew with the ends of the counter channels
  and the middle gaps' ends on the band kept clear (``--clear-mouths``).
  The generator drops grid points there and adds points where the reach is
  least, so every cell stays within 75 um of a group (farthest 69.8 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - C0
     - D0
   * - Sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow corner, 6.25 ns
     - +0.176 ns
     - +0.297 ns
   * - Hold, fast corner (func, shift)
     - +0.116, +0.116 ns
     - +0.106, +0.111 ns
   * - Power at the workload, 160 MHz, typical corner
     - 101.7 mW
     - 64.0 mW (limit 80.8 mW)
   * - Static IR drop, worst rail
     - 0.153%
     - 0.120%
   * - SRAM lead, slow / fast
     - 1.063 / 0.456 ns
     - 0.784 / 0.343 ns
   * - Global-route overflow, first route / stored routes after the repairs
     - 41 / 28 tracks
     - 7 / 5 tracks
   * - Cells, synthesized / placed
     - 40,265 / 51,808
     - 35,315 / 47,995
   * - Registers, clock gates
     - 9,082, 24
     - 9,093, 160
   * - Coverage (lines, branches), mutants (all, control)
     - 100%, 100%; 30 of 30, 18 of 20
     - 100%, 99.7%; 30 of 30, 19 of 20

The figures come from the whole sign-offs and own checks of C0 and D0 on
the layouts that ``make signoff`` built at commit 6aa04b8 (run record 26).
D0's coverage is 1,007 of 1,007 lines and 394 of 395 branches. The one
uncovered branch is the hold of the walker's first mask-write stage, whose
gate opens on a superset of its load. D0's surviving mutant, 102, is a channel's
sweep-write copy without reset, as C0's mutant 101, and is proved on D0's
sources (``make d0-mutant-proofs``).
