Release 1.0: make signoff and make release from a fresh clone
=============================================================

Release 1.0 was built the way an integrator would rebuild it. Commit
19f6bd9 was cloned into an empty folder, and ``make signoff`` and then
``make release`` ran there with an empty build folder and an empty ``HOME``,
at the default settings (layout on eight threads of cores 7 to 14, the
sign-off command with ``-j 4``). ``make mutant-proofs`` ran beside them on
cores 0 and 1, and ``make b0-mutant-proofs`` after ``make release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 2
     - 125 min
     - SIGNOFF PASS for A0 (29 checks) and B0 (30 checks); own checks all passed but A0's ``antenna-strict``
   * - ``make antenna-strict`` on A0's GDS, with the fix
     - 0
     - 18 min
     - 31 rules, no violation
   * - ``make release``
     - 0
     - 4 min
     - 30 files of both steppings with their checksums, each view read back, each layout the one that its sign-off run read
   * - ``make handoff-negative``, ``make b0-handoff-negative`` on the release's views
     - 0
     - 4 min
     - every damaged copy failed for its own fault
   * - ``make mutant-proofs``
     - 0
     - 42 min
     - mutants 98 and 30 proved, every task that must fail failed
   * - ``make b0-mutant-proofs``
     - 0
     - 6 s
     - mutant 10 proved, its failing task failed

The synthesized netlists and the final DEF and netlist of both steppings
were byte for byte those of run record 12, which an earlier fresh clone of
commit 5cc5d4d had also rebuilt (``make signoff``, exit 0 in 84 minutes,
without the strict antenna check). Only the GDS files differ between builds,
in their time stamps, so the figures of run record 12 stand for this run.

A0's strict antenna check failed in ``make signoff``:

::

    ANTENNA FAIL KLayout ended with 0; see build/checks/antenna/antenna_strict.log
    ERROR: RuntimeError: Unable to open file: /var/cache/cov_raster/release_run/build/pnr/final//build/checks/antenna/antenna_strict.lyrdb

The kit's deck resolves a relative report path from the GDS's folder, and
the check had been tried only with absolute paths. It failed as a check that
cannot run must, and ``make signoff`` exited with 2 at its end. The check
now passes absolute paths (commit 6f225be). The fix was pulled into the
clone while B0's sign-off ran, so B0's own checks, the strict antenna check
included, ran with it and passed, and the check was then run alone on A0's
GDS in the same build. A whole ``make signoff`` of the fixed commit was not
run again within the session, so its exit 0 in one piece is still open.

The run took longer than that of commit 5cc5d4d (84 minutes) because of the
strict antenna check (18 minutes a stepping) and because the mutant proofs
and a CI run shared the machine with it.
