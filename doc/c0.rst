C0 stepping
===========

C0 is an all-layer stepping of ``cov_raster`` for a chip whose GPU runs at
160 MHz, a core period of 6.25 ns at the slow corner (1.08 V, 125 C). It
carries B0's function (west ready at four free FIFO entries, sticky
saturation flag in status bit 8) and takes A0's place in the chip
unchanged: the same die, pins, supply pins and layers, macros, scan
structure and spare-cell rule. What the ports show is B0's, as the
interface description gives it. Only the timing that the chip reads from
C0's views differs (section "What the chip sees").

.. image:: c0_layout.png
   :width: 428

C0's routed layout. The egress (the grey fence at the east edge) stands
beside the east pins; the counter channels are not fenced.

Build
-----

C0's RTL is B0's patched RTL with ``c0/rtl.patch`` applied to a copy in
``build/c0/src`` (``make c0-src``). A0's and B0's sources, constraints and
flow files are unchanged by it. One constraints file serves every
stepping: its core period and the BIST budget of half the period follow
``CORE_PERIOD``, which C0's configuration sets to 6.25 ns and which is
7.518 ns where it is not set. The layout runs A0's flow and stage rules in
``build/c0/pnr`` with ``c0/config.mk``, which includes A0's settings and
changes those listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make c0-synth``
     - Synthesis of C0's RTL at 6.25 ns
   * - ``make c0-place``, ``c0-cts``, ``c0-grt``, ``c0-route``, ``c0-final``
     - The layout stages
   * - ``make c0-signoff``
     - ``signoff run signoff/cov_raster_c0.toml`` and C0's own checks
   * - ``make c0-exact``, ``c0-exact-negative``
     - The exact check of status bit 8 on C0's RTL, and its four faults
   * - ``make c0-bypass-negative``
     - C0's extra bench on two faults that the locked bench passes
   * - ``make c0-mutant-proofs``
     - The proofs of C0's two surviving mutants
   * - ``make c0-clock-report``
     - The SRAM lead against the window of 0.7 to 1.15 ns
   * - ``make c0-handoff``, ``c0-handoff-negative``
     - C0's views, read back and compared with A0's abstract
   * - ``make c0-image``
     - The picture above

RTL changes
-----------

Each change removes the cause of one class of long paths that A0's layout
showed at 6.25 ns (run record 17). None adds a cycle: the bench's
throughput, resolve and close-latency figures and its cycle count equal
B0's, and the lags that the exact check of bit 8 assumes are B0's.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Class
     - Cause
     - Change
   * - ``cov_tready`` to the egress
     - ``cov_tready`` decided the push, so it reached the write enables of all 272 FIFO data flops
     - Every beat is written at the write pointer, which only a push moves; the output register's data select is the registered ``count != 0``, so ``cov_tready`` reaches 46 flops
   * - BIST read select
     - ``sel_d2`` selected one of ten macros' words across the die
     - A one-hot pick, one flop per macro port, registered in the same cycle as ``sel_d2`` was; an AND at each port and an OR tree
   * - Resolve
     - One set of read and sweep registers drove the read selects and bypass compares of all eight ``cov_rmw``
     - Each ``cov_rmw`` registers its own copy from the next-state values; compares precomputed a cycle early where the values are known then; carry-free zero tests and a popcount tree in the pop sums; the left-cover read enable registered
   * - Left-cover row select
     - ``change_row`` fanned out to 12 x 16 x 6 x 2 count flops
     - One copy of the row and bank select per sample slice; the 6-bit step in flip form
   * - Walker
     - Queue reads behind ``q_head``, a 34-bit add behind the fetch pointer, a constant multiply before the crossing columns
     - A registered head entry; the middle point stored in the queue; one-hot pointer copies; crossings as shifted slopes with one carry-save level
   * - Counter loop
     - Bypass select ahead of the saturating add
     - Two saturating adds in parallel (the write register and the other sources) and a select after them; saturation formed per source and selected with the sum
   * - Saturation flag
     - Spare flops at fixed places in B0
     - Ordinary registers, one per counter channel and the sticky flag, with B0's lags
   * - Spare groups
     - B0 wired 33 spare cells into the flag and the ready threshold
     - A0's spare groups, all cells free

The walker's one-hot pointer copies, its copy of the entry after the head
and its last-row flag reset to 1. The kit's flip-flops only clear, so each
such register is held as its XOR with its reset value and clears to 0;
synthesis would otherwise store it as its complement, which the project's
register pairing and the equivalence check's control rule refuse.

The synchronizer of the reset is kept as A0's: duplicating its second stage
would break the reset scheme that the sign-off checks (design review C6).
Its distribution is built by the layout instead (below).

Floorplan and layout
--------------------

The die, core, macro places and power grid are A0's. The floorplan
generator takes four options for C0.

- ``--pins doc/pins.csv`` places every pin where A0's layout has it, from
  the release's pin table, so that pins do not follow the placement.
- ``--port-fences`` fences the whole egress in a region 110 um wide and
  400 um high beside the east pins, 10 um clear of the edge for port
  buffers.
- ``--open-channels`` leaves the read-modify-write datapaths unfenced. A0's
  fences held only their registers, so C0's larger loop logic was placed
  outside the channels and routed round their crowded mouths; without
  them the worst slack after routing rose from -0.495 to -0.271 ns.

- ``--planned-target`` holds the floorplan check to the utilization that
  C0's netlist gives A0's outline (0.569; placed, 0.587), not to A0's 0.54,
  since C0 may not change the outline.

The placement density target is 0.56 in place of 0.62, which spreads the
channel mouths.

Every stage times each corner with the wire capacitance that the
sign-off's extraction gives it, 1.12 of nominal at the slow corner and
0.88 at the fast (``CORNER_C_SCALE``): ``flow/layer_rc.tcl`` scales the
layer parasitics for placement, the tree and global routing, and the
repair after routing reads the extracted wires scaled the same way. After
detailed routing, that repair of setup and hold, with a 0.2 ns setup
margin (``TIMING_ECO_SETUP_MARGIN``), followed by a reroute of the nets
that it touched (``flow/timing_eco.tcl``), takes the last misses out. The
margin covers only what the scaling leaves between the flow and the
sign-off. Timed on the nominal extraction, C0's layout leaves +0.34 ns
after the repair in the flow and misses the sign-off's slow corner by
0.052 ns on the BIST address wires to the far macros
(``u_bist.macro_bist_addr[0]`` to ``A_BIST_ADDR[0]`` of the north-east
macro, 8 endpoints, run record 25).

On C0's final layout of run record 26 the repair leaves +0.172 ns of setup
and +0.113 ns of hold in the flow, and the sign-off reads +0.176 ns of
setup at the slow corner and +0.116 ns of hold at the fast.

The macro-input slew repair after routing (floorplan description, section
"Routing") gives a driver of drive 4 its drive-8 twin where a macro input
needs it. With an inverter of drive 4, a BIST enable net of C0 reaches
0.558 ns at its macro pins (run record 25).

The synchronized reset reaches 9,031 reset pins. Repair strung it into a
chain of buffers whose shift-mode recovery moved between -0.334 and +0.307 ns
from one layout to the next, so ``flow/reset_tree.tcl`` removes those
buffers after detailed placement and builds a tree from the reset bypass
mux: clusters of at most eight pins, halved along their longer side, a
``sg13g2_buf_4`` at the centre of each leaf cluster and a ``sg13g2_buf_8``
above, four levels in all, kept from later repair. Recovery is then
+2.07 ns in the functional mode and +1.93 ns in shift at the slow corner
(run record 26).

The SRAM branch is A0's. Its lead over the registers is 1.063 ns at the
slow corner and 0.456 ns at the fast (run record 26), inside the window of
0.7 to 1.15 ns that the clocking description derives.

Results
-------

Figures of C0's whole sign-off and own checks on the layout that ``make
signoff`` built at commit 6aa04b8 (run record 26).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - C0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - Setup slack, slow corner, functional mode
     - not negative at 6.25 ns
     - +0.176 ns
   * - Hold slack, fast corner (func, shift)
     - not negative
     - +0.116 ns, +0.116 ns
   * - Recovery, slow corner (func, shift)
     - not negative
     - +2.065 ns, +1.925 ns
   * - SRAM lead (slow, fast)
     - 0.7 to 1.15 ns, at least 0.3 ns
     - 1.063 ns, 0.456 ns
   * - Updates per cycle (workload; lane pairs, full width, short edges)
     - at least 1.95
     - 1.961; 1.985, 1.955, 1.973
   * - Resolve cycles, close latency
     - at most 256, at most 8
     - 192, 8
   * - Die
     - A0's, 2,012.16 x 1,266.30 um
     - A0's; pins, pin order and outline equal to A0's final layout
   * - Power at the workload, 160 MHz
     - none
     - 101.7 mW
   * - Static IR drop (VDD, VSS)
     - at most 3%
     - 0.120%, 0.153%
   * - Cells
     - at most 62,000
     - 40,265 synthesized, 51,808 placed
   * - Global route overflow, first route / stored routes
     - none
     - 41 / 28 tracks, the stored ones over the adjusted capacity on edges with free tracks; no router violation
