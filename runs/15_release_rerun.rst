Release 1.0: make signoff in one piece from a fresh clone
=========================================================

The release run of run record 14 ended with exit 2, because A0's strict
antenna check could not write its report from a build-relative path. Commit
0e729ba holds the fix (6f225be) and differs from 6f225be in documents and
run records only. It was cloned into an empty folder, and ``make signoff``
and then ``make release`` ran there with an empty build folder and an empty
``HOME``, at the default settings (layout on eight threads of cores 7 to 14,
the sign-off command with ``-j 4``).

Beside them, in the same clone and on its layouts, the sign-off command ran
once more for each stepping with ``--release``, each into its own folder
(``build/signoff/release_a0`` and ``build/signoff/release_b0``), and
``make mutant-proofs`` ran on cores 13 and 14. ``make handoff-negative`` and
``make b0-handoff-negative`` ran on the release's views after ``make
release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 0
     - 105 min
     - SIGNOFF PASS for A0 (29 checks) and B0 (30 checks); every own check passed, seven for A0 and seven for B0
   * - ``make release``
     - 0
     - 4 min
     - 30 files of both steppings with their checksums, each view read back, each layout the one that its sign-off run read
   * - ``signoff run signoff/cov_raster.toml --release``
     - 0
     - 19 min
     - SIGNOFF PASS, 29 checks, nothing open
   * - ``signoff run signoff/cov_raster_b0.toml --release``
     - 0
     - 18 min
     - SIGNOFF PASS, 30 checks, nothing open
   * - ``make mutant-proofs``
     - 0
     - 37 min
     - mutants 98 and 30 proved, every task that must fail failed
   * - ``make handoff-negative``, ``make b0-handoff-negative`` on the release's views
     - 0
     - 6 min
     - every damaged copy failed for its own fault (25 copies for A0, 29 for B0)

The own checks' lines from the end of the log::

    SIGNOFF PASS cov_raster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  xcheck
    PASS  check-floorplan
    PASS  check-spares
    PASS  scan-sim
    PASS  em-check
    PASS  clock-report
    PASS  antenna-strict
    SIGNOFF PASS cov_raster-b0: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  b0-xcheck
    PASS  b0-scan-sim
    PASS  b0-em-check
    PASS  b0-clock-report
    PASS  b0-antenna-strict
    PASS  b0-xor
    PASS  b0-equiv

The lock check is not applicable in a clone outside the project's work
area, as in CI. A release run leaves the kit's extra DRC rules out for a
design of over 10,000 cells, and says so in a note. The runs of ``make
signoff`` ran them, and passed. Neither configuration lists a fault for
release runs only, and neither has an extra testbench, so the release runs
judged the same items as the plain ones less the extra rules.

The final DEF and netlist of both steppings are byte for byte those of run
records 12 and 14, and so are the release's views except the GDS files and
the SPEF files, which differ only in their time stamps. The sign-off
figures therefore equal those of run record 12:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup slack, slow corner
     - +0.659 ns
     - +0.652 ns
   * - Hold slack, fast corner, functional mode
     - +0.080 ns
     - +0.077 ns
   * - Power at the workload
     - 80.8 mW
     - 80.8 mW
   * - Wire length
     - 3,554,056 um
     - 3,571,315 um
   * - Synthesized cells
     - 37,935
     - 37,987

``make signoff`` took 105 minutes, against 125 minutes in run record 14,
where the mutant proofs and a CI run shared the machine with it. Here the
two release runs and two other jobs of two and three cores ran beside it.
