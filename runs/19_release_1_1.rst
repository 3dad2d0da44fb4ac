Release 1.1 run
===============

Commit 46b1b25 was cloned into an empty folder and run with an empty build
folder and an empty ``HOME``, at the default settings (layout on eight
threads of cores 7 to 14, each sign-off on four)::

    make signoff      exit 0 after 3,472 s
    make release      exit 0 after 236 s

``make signoff`` rebuilt A0, B0 and C0 from the sources, ran the three
whole sign-offs side by side and then each stepping's own checks::

    SIGNOFF PASS cov_raster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cov_raster-b0: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS cov_raster_c0: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  xcheck, check-floorplan, check-spares, scan-sim, em-check, clock-report, antenna-strict
    PASS  b0-xcheck, b0-scan-sim, b0-em-check, b0-clock-report, b0-antenna-strict, b0-xor, b0-equiv, b0-exact
    PASS  c0-xcheck, c0-check-floorplan, c0-check-spares, c0-scan-sim, c0-em-check, c0-clock-report,
          c0-antenna-strict, c0-exact

The lock check is not applicable in a clone outside the project's work
area. ``make release`` wrote and read back 44 files of the three
steppings with one checksum file::

    PASS release: 44 files of a0, b0, c0 with their checksums, each layout the one that its sign-off run read

Layouts
-------

The final DEF and netlist of A0 and of B0 are byte for byte those of
release 1.0 (run record 15), so A0's and B0's figures are unchanged. C0's
final DEF is byte for byte the one of run record 18, whose figures the C0
description gives. The pin table written from the release's summary equals
``doc/pins.csv``, from which C0's floorplan places its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
   * - Core period
     - 7.518 ns
     - 7.518 ns
     - 6.25 ns
   * - Setup slack, slow corner
     - +0.659 ns
     - +0.652 ns
     - +0.052 ns
   * - Hold slack, fast corner
     - +0.080 ns
     - +0.077 ns
     - +0.113 ns
   * - Mean register clock arrival, slow / typ / fast
     - 1.659 / 1.064 / 0.722 ns
     - 1.661 / 1.065 / 0.722 ns
     - 1.836 / 1.181 / 0.801 ns
   * - Timing model clock tree arcs, slow (min, max)
     - 0.511, 1.536 ns
     - 0.516, 1.544 ns
     - 0.503, 1.755 ns
   * - Power at the workload
     - 80.8 mW
     - 80.8 mW
     - 101.4 mW
   * - Placed utilization, spare share
     - 0.542, 3.79%
     - as A0
     - 0.583, 3.53%

C0's placed utilization of 0.583 counts the 2,179 buffers of its reset
tree; C0's layouts before the tree read 0.572. Its target is 0.568 +- 0.03.

Not run
-------

``make release-verdict`` (the sign-off with ``--release``), ``make
handoff-negative``, ``make b0-handoff-negative``, ``make
c0-handoff-negative`` and the mutant proofs were not run on this clone.
``make c0-handoff-negative`` passed on the same C0 layout in the working
build (26 damaged copies, each failing for its own fault). The commits after
commit 46b1b25 add the negative target of C0's extra bench (``make
c0-bypass-negative``), which neither ``make signoff`` nor ``make release``
runs, and documents.

Tag commit
----------

A fresh clone of the tagged commit b1627e5, with an empty build folder and
an empty ``HOME``, ran ``make signoff`` to exit 0 after 3,380 s, with
SIGNOFF PASS for A0, B0 and C0 and every own check passing, and ``make
release`` to exit 0 after 259 s. Its final DEF and netlist of every
stepping are byte for byte those of the run above.
