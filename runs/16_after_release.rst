After release 1.0: mutant proofs and the exact check of status bit 8
====================================================================

Two verification changes followed release 1.0. The surviving mutants now
all have committed proofs on their own stepping's sources: mutant 106 on A0
and B0, B0's mutant 98, and the reset-pulse case of A0's mutant 98 in the
free-clock model. The B0 testbench gained the exact check of status bit 8
(``make b0-exact``), which is one of B0's own checks in ``make signoff``.
The RTL, the constraints and the layout flow are those of the release.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit, clone
     - Exit
     - Time
     - Result
   * - ``make mutant-proofs``
     - 901db79, fresh clone
     - 0
     - 46 min
     - mutants 98, 30 and 106 proved, 98's and 30's free-clock cases in two parts each, every task that must fail failed
   * - ``make b0-mutant-proofs``
     - 78267a8, fresh clone
     - 0
     - 15 min
     - mutants 10, 98 (with the resolve part of its free-clock case) and 106 proved on B0's sources, every task that must fail failed
   * - ``make signoff``
     - 519719a, fresh clone, empty build folder and ``HOME``
     - 0
     - 110 min
     - SIGNOFF PASS for A0 (29 checks) and B0 (30 checks); every own check passed, seven for A0 and eight for B0, ``b0-exact`` among them
   * - ``make release``
     - 519719a, same clone
     - 0
     - 4 min
     - 30 files of both steppings with their checksums, each view read back
   * - ``make b0-exact-negative``
     - b117d3f, fresh clone
     - 0
     - 7 min
     - each of the four RTL faults failed the exact check with its own message, the late flag passed the windows, and ``+exact`` with no probe failed
   * - ``make release-verdict``
     - 78267a8, fresh clone, empty build folder
     - 0
     - 41 min, layouts included
     - SIGNOFF PASS with ``--release`` for A0 (29 checks) and B0 (30 checks)
   * - ``.ci/run``
     - 519719a, clean clone, empty ``HOME``
     - 0
     - 6 min
     - ``make ci`` passed

Commit 901db79 holds the same A0 formal files and RTL as the later
commits. The proof runs shared the machine with the sign-off run, each on
two cores of its own.

``make b0-exact`` in the sign-off run printed, for the ``saturation`` run::

    status bit 8 exact: 1088 counter updates, 136 saturating, 355 saturated samples (355 by the counters)
    status bit 8 exact: 143 status beats checked, 0 not, 0 updates lost, 0 undecided
    PASS  b0-exact

The final DEF and netlist of both steppings are byte for byte those of the
release run (run record 15), and so are the views of ``make release``
except the GDS and SPEF files, which differ in their time stamps. The
sign-off figures are therefore those of the release. The B0 synthesis is
redone when the B0 testbench patch changes, because both come from one
patched copy of the sources, and it gave the same netlist.
