Release 1.2 run
===============

Commit 6db379b was cloned into an empty folder and run with an empty build
folder and an empty ``HOME`` (``env -i`` with ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` alone), as for release 1.1.

Layouts
-------

``make signoff`` built the four steppings' layouts from the sources in
8 minutes. A0's, B0's and C0's final DEF and netlist are byte for byte
those of release 1.1 (run record 19), and D0's are those of run record 21:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - A0 final DEF, netlist
     - f5c6259bda43a432, 8b6d9159311b0037
   * - B0 final DEF, netlist
     - 21c2a1d4774e1b73, 3f230e02990f37b7
   * - C0 final DEF, netlist
     - 2d4e70b0ef637e10, ea3a634728e68ab0
   * - D0 final DEF, netlist
     - 2176fb11a811576c, 2b944ad84fee215d

Out of memory
-------------

To save time, ``make release-verdict`` was started in the same clone while
the four sign-offs of ``make signoff`` still ran, so that eight sign-offs
ran at once. The kernel's out-of-memory killer then stopped the sign-offs
of B0, C0 and D0 in ``make signoff`` and C0's in ``make release-verdict``
(each sign-off's main process holds about 5 GB, and its DRC decks up to
2.3 GB each). A0's sign-off of that ``make signoff`` passed. Of
``make release-verdict``, A0, B0 and D0 gave SIGNOFF PASS with
``--release``, nothing open, and C0's was stopped, so the target exited 2.
Four sign-offs alone peak at about 44 of the machine's 47 GB.

``make signoff`` was then run again in the same clone, alone. Every layout
stage was up to date, so it ran only the four sign-offs and their own
checks.

The second ``make signoff`` exited 0 in 64 minutes. Each stepping's whole
sign-off gave SIGNOFF PASS (A0 29 checks, B0, C0 and D0 30), with the
figures of runs/signoff.csv (D0: 65.557 mW, setup +0.287 ns, hold
+0.092 ns), and all 32 own checks passed: A0's seven, B0's eight, C0's
eight and D0's nine, D0's port traces against C0 included.

C0's release sign-off was then run alone (``make release-verdict-c0``,
exit 0 in 19 minutes, SIGNOFF PASS with ``--release``), so each of the
four release sign-offs passed in this clone on these layouts, A0's, B0's
and D0's within the ``make release-verdict`` that exited 2 for C0's
alone. ``make release-verdict`` has not exited 0 in one piece.

``make release`` then exited 0 in 6 minutes: 58 files of the four
steppings, each read back, with one checksum file, each layout the one its
sign-off run read. The hand-off negatives ran on the release's views, each
to exit 0, every damaged copy failing for its own fault: ``make
handoff-negative`` (A0, 25 copies), ``make b0-handoff-negative`` (29),
``make c0-handoff-negative`` (26) and ``make d0-handoff-negative`` (26).

.. list-table::
   :header-rows: 1

   * - Step, in the clone
     - Exit
     - Minutes
   * - ``make signoff`` (first, beside ``make release-verdict``)
     - B0, C0 and D0 sign-offs stopped for want of memory
     - 69
   * - ``make release-verdict`` (beside the first ``make signoff``)
     - 2 (A0, B0, D0 PASS; C0 stopped)
     - 32
   * - ``make signoff`` (second, alone)
     - 0
     - 64
   * - ``make release-verdict-c0`` (alone)
     - 0
     - 19
   * - ``make release``
     - 0
     - 6
   * - hand-off negatives, A0, B0, C0, D0
     - 0 each
     - 9 in all

A third ``make release-verdict``, alone in the same clone with nothing
rebuilt, then exited 0 in 27 minutes, SIGNOFF PASS with ``--release`` for
A0, B0, C0 and D0. By then D0 had changed (run record 23), so release 1.2
was taken from a later commit (run record 24) and this clone's layouts
were not released.
