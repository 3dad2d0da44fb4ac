Release 1.2 runs: the sign-offs and the machine's memory
========================================================

Two fresh clones were run for release 1.2, each into an empty folder with
an empty build folder and an empty ``HOME`` (``env -i`` with ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` alone), as for release 1.1. Neither reached
the end of ``make signoff``, so release 1.2 is still not tagged, though
the second gave SIGNOFF PASS for all four steppings. Both show that ``make signoff`` must not run the four
steppings' sign-offs at once on this machine (15 cores, 47 GB, no swap
space), and the second shows what fewer cores cost.

Layouts
-------

In both clones ``make signoff`` built the four layouts from the sources in
about 9 minutes, each byte for byte the one of release 1.1 (A0, B0, C0) or
of run record 23 (D0):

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
     - b2d9c439c2a172cd, 41976b162e928ba4

First clone: four sign-offs of four cores
-----------------------------------------

Commit 78b352e. ``make signoff`` ran the four sign-offs side by side,
each with ``-j 4``, with nothing else on the machine. 53 minutes in, the
kernel's out-of-memory killer stopped C0's sign-off (its main process held
5.7 GB). At that moment the three other main processes held 4.2 to 5.2 GB
each, and ten of the kit's DRC decks ran at 1.2 to 2.8 GB each. C0's own
checks then ran on its layout; the current-density check failed, since
the sign-off had not written the supply currents that it reads
(``ir/VSS.current.csv``). The run was stopped there. A0's, B0's and D0's
sign-offs had passed 23, 24 and 22 checks with none failed, and gave no
verdict.

Record 22's clone had passed four such sign-offs at once with a peak of
about 44 GB; this run shows that the margin is not there. The machine's
own notes ask for one whole sign-off at a time.

Second clone: four sign-offs of two cores
-----------------------------------------

Commit 57ac938 gave ``make signoff`` and ``make release-verdict`` a
variable for the cores of each of the four sign-offs, set to 2, so that at
most eight tools would run at once. Used memory, sampled every 10 s, peaked
at 42.1 GB, 43 minutes into the sign-offs, with the four main processes at
4.2 to 4.9 GB and seven decks at 1.2 to 3.8 GB. To keep that run from the
killer, a 16 GB swap file was added to the machine 54 minutes into the
sign-offs; no swap space was used (sampled up to 175 minutes in).

At two cores the sign-off runs the kit's extra DRC rules as one deck on one
core, where at four it splits them into six parts that run side by side
(record 23's D0 sign-off at four cores: the longest part 48 minutes, the
whole run 76). The four whole decks started 12 to 39 minutes into the
sign-offs and took about 130 minutes each, so the sign-offs ended 141 to
171 minutes in, against 64 minutes for four sign-offs of four cores in
record 22's clone. Each gave SIGNOFF PASS, the record check included::

    SIGNOFF PASS cov_raster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cov_raster-b0: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS cov_raster_c0: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS cov_raster_d0: 30 passed; not applicable: lock, rebuilt, levels, faults

B0's eight own checks passed. When this record was written, 176 minutes
into the sign-offs, six own checks each of A0, C0 and D0 had passed and
none had failed, and the strict antenna checks, the exact checks and D0's
port traces were still running; the run was stopped there, so ``make
signoff`` gave no exit status, and ``make release``, ``make
release-verdict`` and the hand-off negatives were not run in this clone.

Change
------

Commit 992aded runs ``SIGNOFF_AT_ONCE`` sign-offs side by side (2), each
at four cores, in ``make signoff`` and ``make release-verdict``. Two runs
at four cores hold about half of what four held when one was killed, and
each keeps the split DRC deck, so ``make signoff`` should take about two
single sign-offs' time (about 2.5 hours). It has not been run on a release
clone yet.

What remains
------------

Release 1.2 needs a fresh clone of a commit with this change to run ``make
signoff``, ``make release``, ``make release-verdict`` and the four
steppings' hand-off negatives to exit 0; the README's open list says so.
