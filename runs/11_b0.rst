B0 metal change
===============

B0 was built three times on A0's routed database, each time by
``make b0-final`` from the committed scripts (``doc/b0.rst``). The first two
builds stood on the A0 layout of the middle column of run record 10, the
last on the final A0 layout.

First plan
----------

The first plan took the ready threshold as a nor2 of the next count's two
top bits and a mux2 with ``accept_en``, which holds for every count the FIFO
reaches. The equivalence checker gave no answer after 11 minutes and named
the cells:

::

    Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
    diagnosis: suspect: u_spare[11].u_group.u_spare_nor2 (sg13g2_nor2_1) net _28511_, should be the golden's _3358_

The patched RTL compares 8 - c > 4 in four bits, which also holds for
counts of 9 to 15 that the FIFO never reaches. The plan now builds that
exactly from five cells, so that the two agree in every state and not only
in reachable ones, and the proof passed in 2 minutes.

The same plan placed each channel's four nor4 gates at the middle of their
four nets and the nand4 at the middle of the channel. Sign-off's electrical
check failed:

::

    FAIL  electrical   11 of 19 items passed, 259 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_spare[194].u_group.u_spare_nand4/A 2.762 ns (at most 2.507), u_spare[189].u_group.u_spare_nor4/Y 2.761 ns (at most 2.507)
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_resolve.beat_status$_DFF_PN0_/Q 9 (at most 8)

A nor4 of drive 1 rises slowly, and the outer one of the south-east channel
drove 440 um to its nand4. Each nor4 now sits halfway between its nets and
the channel's middle, which puts the length on the nets' own drivers, and
the longest nor4 wire is 260 um. ``beat_status`` and every buffered copy of
it but a few already drove eight loads, the kit's fanout limit, so the flag
takes the nearest copy of the same polarity with room (an inverter pair
behind ``beat_status``). The second build passed the electrical check.

Result
------

The third build stood on the final A0 layout. It moved 106 pins of 33
spare cells, routed 135 nets again with no router violation and 2 antenna
jumpers, and ``make b0-equiv`` proved B0's routed netlist equal to the
patched RTL from reset in 2 minutes. The whole sign-off with
``signoff/cov_raster_b0.toml`` ran on six cores and ended with DRC after
44 minutes:

::

    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        39 of 39 items passed, 235 s
    PASS  frozen       9 of 9 items passed, 332 s
    PASS  rtl          7 of 7 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 2626 s
    SIGNOFF PASS cov_raster-b0: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found no change of ports, pins, outline, placement, base layers,
clock tree or the TopMetal1 grid against A0's final DEF (cells added,
removed, resized and moved: 0; nets rerouted: 150). The own checks passed:
``make xcheck`` and ``make scan-sim`` on B0, ``make em-check`` (worst 0.238
of the limit), ``make b0-formal`` (no drop at a ready latency of three, a
drop at four), and ``make b0-xor``:

::

        1/0                2769153   2769153       0  base
        5/0                2341980   2341980       0  base
        6/0                6804309   6804309       0  base
       10/0   Metal2       2577210   2577728    2872  metal
    34 layers compared, 8 metal or via layers differ
    XOR PASS

The XOR fails, as it must, on a copy of B0 with one Activ rectangle added
(``make b0-xor-negative``). In a fresh clone of commit a872dce,
``make b0-final`` rebuilt the same B0 DEF and netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup slack, slow (ns)
     - +0.498
     - +0.490
   * - Hold slack, fast, func / shift (ns)
     - +0.049 / +0.091
     - +0.051 / +0.092
   * - Register skew, port-register skew (ps)
     - 129, 64
     - 129, 66
   * - Power at the workload, static drop
     - 81.0 mW, 0.087%
     - 81.1 mW, 0.087%
   * - Updates per cycle, workload
     - 1.959
     - 1.961
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

B0's mutant draw differs from A0's, since its RTL differs. Its survivors
are mutants 98 and 106, as in A0, and mutant 10, which takes the reset off
the egress's skid FIFO (``doc/verification.rst``).

``make signoff`` then ran in a fresh clone of commit 8eb2be5 with an empty
build folder and eight sign-off cores. It rebuilt A0 and B0, and ended with
exit 0 after 96 minutes:

::

    SIGNOFF PASS cov_raster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  xcheck
    PASS  check-floorplan
    PASS  check-spares
    PASS  scan-sim
    PASS  em-check
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cov_raster-b0: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  b0-xcheck
    PASS  b0-scan-sim
    PASS  b0-em-check
    PASS  b0-xor
    PASS  b0-equiv

The lock check is not applicable there only because the clone has no
locked copy beside it to compare with.

