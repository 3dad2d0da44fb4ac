Releases
========

Release 1.2
-----------

Release 1.2 adds the D0 stepping, C0's function at 160 MHz with clock
gating, which draws 64.0 mW at the workload against A0's 81.5 mW at
133 MHz. It also carries the mend of faults F1 to F3 (design review,
Findings after release) in all four steppings. A0, B0 and C0 are rebuilt
from the mended sources, so their final DEF and netlist are no longer
those of release 1.1. A0 keeps its released die and pins, placed from the
pin table of its release, and C0 and D0 keep A0's. ``make signoff`` runs
the four steppings' sign-offs, ``make release`` writes all four steppings'
views into ``build/release``, for D0 with ``make d0-handoff`` into
``build/release/d0``, which also compares D0's abstract with A0's, and
``make release-verdict`` runs the four sign-offs with ``--release``. Both
sign-off targets run two sign-offs at a time (``SIGNOFF_AT_ONCE``), each at
four cores.

The layouts of run record 26 passed their whole sign-offs with SIGNOFF PASS
for A0 (29 checks), B0 (30 checks), C0 (30 checks) and D0 (30 checks), and
every own check of the four steppings passed. ``make release`` then wrote
the views of the four layouts into ``build/release`` in the working copy,
not in a fresh clone, and read every view back. It exited 0 with 58 files
and their checksums, each layout the one that its sign-off run read, and
with the abstracts of C0 and D0 equal to A0's. The four hand-off negatives
exited 0 on these views, every damaged copy failing for its own fault (25
copies for A0, 29 for B0, 26 each for C0 and D0). The integration
description gives the figures of these views.

Release 1.2 is not tagged. No sign-off of these layouts has run with
``--release``. What remains is the release run from a fresh clone, ``make
signoff``, ``make release``, ``make release-verdict`` and the hand-off
negatives, and then the tag. The table gives the state of each deliverable
on the layouts of run record 26.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Deliverable
     - Target
     - State on the layouts of run record 26 (working copy)
   * - D0 GDS, macros merged
     - ``make d0-final``, ``make release``
     - Built and signed off at 6.25 ns with its power goal (SIGNOFF PASS, 30 checks), written by
       ``make release`` and read back by the GDS check
   * - D0 netlists, with and without supply pins
     - ``make release``
     - Written from the routed database, read back by the parser and the timer
   * - D0 routed database and DEF
     - ``make release``
     - Copied from the flow's final stage, read back against the netlist and the die
   * - D0 LEF abstract
     - ``make d0-handoff``, ``make release``
     - Checked against the floorplan and compared with A0's abstract: size and 204 pins with their 246
       shapes equal. The sign-off's frozen check finds D0's pins, pin order and outline equal to A0's
       layout.
   * - D0 Liberty, slow, typ and fast
     - ``make release``
     - One corner a session from that corner's sign-off extraction, at 6.25 ns, 200 of 204 ports with
       arcs at each corner
   * - D0 SPEF, slow, typ and fast
     - ``make release``
     - The sign-off run's own extraction of each corner, copied unchanged
   * - D0 SDC, functional and shift modes
     - ``make release``
     - Read against the netlist with no unmatched object; the functional clock at 6.25 ns
   * - A0, B0 and C0 layouts
     - ``make final``, ``make b0-final``, ``make c0-final``
     - Rebuilt from the mended sources; final DEF and netlist differ from those of release 1.1
   * - A0, B0 and C0 views
     - ``make release``
     - Written from the rebuilt layouts and read back, C0's abstract equal to A0's, B0's spare-cell map
       and base-layer XOR passing
   * - Hand-off negatives
     - ``make handoff-negative``, ``make b0-handoff-negative``, ``make c0-handoff-negative``,
       ``make d0-handoff-negative``
     - Exited 0 on the views above, with 25, 29, 26 and 26 damaged copies each failing for its own fault
   * - Sign-off of every stepping
     - ``make signoff``, ``make release-verdict``
     - SIGNOFF PASS for A0, B0, C0 and D0, every own check passing; ``make release-verdict`` still to be run
   * - Release run from a fresh clone
     - ``make signoff``, ``make release``, ``make release-verdict``, the hand-off negatives
     - Not made, so release 1.2 is not tagged

Release 1.1
-----------

Release 1.1 adds the C0 stepping, B0's function at 160 MHz in A0's place,
to A0 and B0 of release 1.0, which it leaves as they were: their sources,
constraints as they read them, flow and layouts are those of release 1.0,
and ``make signoff`` rebuilds their final DEF and netlist byte for byte.
``make signoff`` runs the three steppings' sign-offs side by side, and
``make release`` writes all three steppings' views into ``build/release``
with one checksum file; for C0 it runs ``make c0-handoff`` into
``build/release/c0``, which also compares C0's abstract with A0's, and it
stops unless C0's sign-off run ended in SIGNOFF PASS. The release run (run
record 19) cloned commit 46b1b25 into an empty folder and ran ``make
signoff`` to exit 0 in 58 minutes, with SIGNOFF PASS for the three
steppings and every own check passing, and then ``make release`` to exit 0.
The commits after it add ``make c0-bypass-negative``, which neither target
runs, and documents; a fresh clone of the tagged commit ran both targets
to exit 0 as well, with the same layouts. The release is tagged ``v1.1``.
Its tagged layouts carry faults F1 to F3 (design review, Findings after
release), which the present sources mend.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Deliverable
     - Target
     - State in release 1.1
   * - C0 GDS, macros merged
     - ``make c0-final``, ``make release``
     - Built, signed off at 6.25 ns (SIGNOFF PASS, 30 checks), read back by the GDS check
   * - C0 netlists, with and without supply pins
     - ``make release``
     - Written from the routed database, read back by the parser and the timer
   * - C0 routed database and DEF
     - ``make release``
     - Copied from the flow's final stage, read back against the netlist and the die
   * - C0 LEF abstract
     - ``make c0-handoff``, ``make release``
     - Checked against the floorplan and compared with A0's abstract: size, pins, layers and shapes equal
   * - C0 Liberty, slow, typ and fast
     - ``make release``
     - One corner a session from that corner's sign-off extraction, at 6.25 ns
   * - C0 SPEF, slow, typ and fast
     - ``make release``
     - The sign-off run's own extraction of each corner
   * - C0 SDC, functional and shift modes
     - ``make release``
     - Read against the netlist with no unmatched object; the functional clock at 6.25 ns
   * - Sign-off of every stepping
     - ``make signoff``
     - SIGNOFF PASS for A0, B0 and C0, every own check passing, ``signoff/pending`` empty
   * - A0 and B0
     - as in release 1.0
     - Unchanged: final DEF and netlist byte for byte those of release 1.0

Release 1.0
-----------

Release 1.0 hands ``cov_raster`` to chip integration in two steppings: A0,
and B0, its metal-only change. Each is delivered as the final layout that
its whole sign-off passed, with the views that the chip loads. The release
is tagged ``v1.0``. The release run of run record 15 cloned commit
0e729ba, which differs from the tagged commit in documents and run records
only, and ran ``make signoff`` to exit 0, with SIGNOFF PASS for both
steppings and every own check passing, and then ``make release``, which
exited 0. The sign-off command also gave SIGNOFF PASS with ``--release``
for each stepping on the same layouts (the commands of ``make
release-verdict``, a target added after the release). The tagged layouts
carry faults F1 to F3 (design review, Findings after release), which the
present sources mend.

Deliverables
~~~~~~~~~~~~

The hand-off sheet asks for the items below. Each is built by the make
target named, from committed files only.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Deliverable
     - Target
     - State in release 1.0
   * - A0 GDS, macros merged
     - ``make final``, ``make release``
     - Built, signed off (SIGNOFF PASS, 29 checks), read back by the GDS check
   * - B0 GDS
     - ``make b0-final``, ``make release``
     - Built, signed off (SIGNOFF PASS, 30 checks), read back by the GDS check
   * - A0 and B0 netlists, with and without supply pins
     - ``make release``
     - Written from each routed database, read back by the parser and the timer
   * - A0 and B0 routed databases
     - ``make release``
     - Copied from the flow's final stage, read back against the netlist and the die
   * - Spare-cell map
     - ``make b0-handoff``, ``make release``
     - Every cell of the 208 groups, used or free, and what B0 made of the 33 it uses; read back against B0's DEF
   * - Base-layer XOR of B0 against A0
     - ``make b0-xor``, ``make release``
     - Empty below Metal1 (34 layers compared, 8 metal and via layers differ)
   * - LEF abstract
     - ``make release``
     - Both steppings, checked against the floorplan
   * - Liberty, slow, typ and fast
     - ``make release``
     - Both steppings, one corner a session from that corner's sign-off extraction
   * - SPEF, slow, typ and fast
     - ``make release``
     - The sign-off run's own extraction of each corner
   * - SDC, functional and shift modes
     - ``make release``
     - Both steppings, read against the netlist with no unmatched object
   * - Sign-off of both revisions
     - ``make signoff``
     - SIGNOFF PASS for A0 and B0, also with ``--release``, every own check passing, ``signoff/pending`` empty

Contents
~~~~~~~~

``make release`` runs after ``make signoff`` and builds no layout. It stops
before writing anything unless both final layouts and both sign-off runs
(``build/signoff/cov_raster`` and ``build/signoff/cov_raster_b0``) are
present and both runs ended in SIGNOFF PASS. It then runs ``make handoff``
into ``build/release/a0`` and ``make b0-handoff`` into ``build/release/b0``,
so that every view passes its read-back check (integration description,
section "Checks of the views").

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - File
     - A0
     - B0
     - Use
   * - ``cov_raster.gds``
     - yes
     - yes
     - Tape-out, with the macros merged
   * - ``cov_raster.odb``
     - yes
     - yes
     - The routed database
   * - ``cov_raster.def``
     - yes
     - yes
     - Placement and routing for the chip's own extraction and checks
   * - ``cov_raster.v``
     - yes
     - yes
     - Timing and equivalence at the chip
   * - ``cov_raster_pg.v``
     - yes
     - yes
     - Layout-versus-schematic and power analysis at the chip
   * - ``cov_raster_{slow,typ,fast}.spef``
     - yes
     - yes
     - Flat timing of the block inside the chip, one corner each
   * - ``cov_raster_{slow,typ,fast}.lib``
     - yes
     - yes
     - Timing of the chip with the block as one cell
   * - ``cov_raster.lef``
     - yes
     - yes
     - Floorplan and routing of the chip
   * - ``cov_raster_func.sdc``, ``cov_raster_shift.sdc``
     - yes
     - yes
     - Flat timing of the block in each mode
   * - ``spare_map.csv``
     -
     - yes
     - Spare cells left for a later metal change
   * - ``base_layer_xor.txt``
     -
     - yes
     - Evidence that B0 changes no base layer
   * - ``SHA256SUMS``
     - yes
     - yes
     - Checksums of the stepping's files

``build/release/SHA256SUMS`` lists every file of both steppings by its path
below ``build/release``. ``scripts/check_release.py`` then requires the
checksum file to list exactly the files of both steppings, every file to
match its checksum, and each stepping's DEF to be the one that its sign-off
run read, and it writes ``build/release/summary.json`` with the figures that
the integration description quotes (clock insertion per corner, supplies,
and every signal pin with its direction, side, layer and centre).

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

The README lists what stays open. None of it stops the sign-off of either
stepping.
