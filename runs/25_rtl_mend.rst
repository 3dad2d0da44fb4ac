Mend of two RTL faults in every stepping
========================================

Two faults of the RTL that A0, B0, C0 and D0 share were mended in A0's
sources and in the B0, C0 and D0 patches on them (design review, findings
F1 and F2), and every layout was built again from the mended sources and
signed off.

- F1: a BIST read strobe that the port ignores still loaded ``bist_rdata``.
  ``cov_bist`` masked the macro enables with ``access_allowed`` but loaded
  the return pipeline from the strobe alone, so a strobe in the first cycle
  of the macros' BIST enable, or in any cycle with ``bist_en`` low, made
  ``bist_rdata`` take the last output of the selected port four cycles
  later. ``read_d1`` now takes ``read_q && access_allowed``.
- F2: a reset asserted during a mask-table write cleared the walker's
  ``mask_we``, ``mask_addr`` and ``mask_wdata`` and the lane's queue
  asynchronously, each at its own wire delay, so that the mask macro could
  take a clock edge inside that window as a write at a mixed address.
  ``mask_we`` now clears synchronously and the write address and data have
  no reset.

Checks
------

The BIST edge bench runs on all four steppings (``make bist-edges``). It
treats a read strobe that the rule ignores as no read and keeps its hold
check armed through it, and its new ``ignored_reads`` run checks
``bist_rdata`` after strobes in the first cycle of the macros' enable, in
the first cycle of ``bist_en`` low and after 21 cycles of it low. With the
mend undone on each stepping's sources (``make bist-edges-negative``):

::

    a0: bist_read_unqualified fails ignored_reads empty_selects reset_in_bist with bist_rdata changing, and the
    listed miss edge_reads passes it. ignored_reads, strobe in E+1 with bist_en rising in E: bist_rdata changed
    from 33333333 to 11111111, 4 cycles after the ignored read strobe

and the same for B0, C0 and D0. ``edge_reads`` passes the fault, since each
of its ignored reads selects the port whose last word ``bist_rdata`` already
holds.

``scripts/check_mask_write.py`` traces the write enable of each mask macro,
and its enable, address and data while that enable is high, to registers
without an asynchronous clear (verification description, section
"Mask-table write check"). It passes on the synthesized and the routed
netlists of all four steppings, and on A0 synthesized with the asynchronous
clear restored (``make mask-write-negative``) it fails:

::

    g_lane[0].u_lane.u_mask.u_macro A_WEN FAIL: u_walker.mask_we clears asynchronously (RESET_B from u_reset_sync.u_bypass)
    g_lane[0].u_lane.u_mask.u_macro A_ADDR FAIL: u_walker.mask_addr[0..7] clears asynchronously (RESET_B from u_reset_sync.u_bypass)
    g_lane[0].u_lane.u_mask.u_macro A_DIN FAIL: u_walker.mask_wdata[0..15] clears asynchronously (RESET_B from u_reset_sync.u_bypass)

and the same for lane 1. Both checks are own checks of every stepping's
sign-off and run in ``make ci``.

Layouts
-------

The mend changes synthesis, so each layout was built again from the
sources with the flow of the earlier releases. Six faults of the rebuilt
layouts were found, by the flow, by early sign-off runs or by a whole
sign-off, and mended at their cause before the runs whose results follow:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stepping
     - Found
     - Mend
   * - A0
     - The pin placer moved 153 south pins, so C0's and D0's ``[frozen]`` pins and pin order no longer matched A0's layout.
     - A0 is placed from the pin table of its release (``--pins doc/pins.csv``), as C0 and D0 are.
   * - A0
     - Setup at sign-off's slow corner +0.004 ns, on the BIST read multiplexer from ``port_d2`` into ``bist_rdata[0]``, which no stage after placement repairs in A0's flow.
     - A0's route stage runs C0's and D0's repair on the extracted wires, timed with the sign-off's corner scaling and a 0.2 ns setup margin (flow: +0.307 ns).
   * - B0
     - The sign-off's register comparison failed on four spare flops and ``cov_tdata[8]``: the connection table of the rebuilt A0 uses other spare flops than the ones the RTL patch names.
     - The patch names the table's flops, and ``make b0-plan-check`` now fails when the two differ (seen with the earlier patch: 167 186 175 194 132 against 168 186 175 195 134).
   * - B0
     - ``u_spare[175]`` drove 1,359 um of wire from the south-west channel register to the flag's nor4, 301.2 fF against the 300 fF limit. Registers halfway to the flag left the nand4 gates driving up to 650 um instead (slew 3.9 ns, setup -2.38 ns on four endpoints), and two spare inverters as repeaters would have made the change 30 cells, against the limit of under 30.
     - ``eco/b0_plan.py`` keeps each register beside its nand4 and puts the nor4 that joins the four at their centre, 944 to 1,061 um from each register and 304 um from the flag; the change keeps its 28 cells.
   * - C0
     - The route's macro-slew repair stopped on a BIST enable net at 0.558 ns from a drive-4 inverter, which had no stronger twin in its table. With that mended, the repair after routing, timed at nominal, left sign-off's slow corner at -0.052 ns on BIST address wires to the far macros (8 endpoints).
     - The repair may upsize drive-4 inverters and buffers to drive 8, and C0 times every stage with the sign-off's scaling, as D0 does.
   * - D0
     - The BIST return register stood at the east mouth of the south-west channel, where the first global route overflowed by 20 tracks and the stored routes by 13.
     - ``--return-fence`` holds it in the middle of that channel: 8 and 4 tracks.

The final layouts (SHA-256, first 16 digits), built by ``make signoff`` in
the working copy and by ``make signoff-b0`` after B0's last mend (commit
83f3b8d). A fresh clone of 83f3b8d, with an empty build folder and an
empty ``HOME``, rebuilt all four byte for byte in 5 minutes:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Final DEF
     - Final netlist
   * - A0
     - c802811c1df9f744
     - 4b4b089fcc8337f4
   * - B0
     - 7b0f3ab553e02404
     - 9c7f27f8f9424d06
   * - C0
     - 4c8ab3db660e5bcf
     - 2aa5f64af377f390
   * - D0
     - 9c52bd5237a689b1
     - badae07bfa319f63

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off of each
stepping, two at a time at four cores, each followed by its own checks;
``runs/signoff.csv`` takes the figures. B0's run there failed the
capacitance check of the table above, so B0 was mended and signed off again
by ``make signoff-b0 SIGNOFF_FLAGS=--record`` on commit 83f3b8d. Every
sign-off gives SIGNOFF PASS (A0 29 checks; B0, C0 and D0 30 each), D0's
power goal included, and every own check passes on every stepping, the
mask-table write check and the BIST edge bench included.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
     - D0
   * - Setup, slow corner (ns), release layouts
     - +0.659
     - +0.652
     - +0.052
     - +0.226
   * - Setup, slow corner (ns), this record
     - +0.341
     - +0.336
     - +0.243
     - +0.277
   * - Hold, fast corner, func (ns), release layouts
     - +0.080
     - +0.077
     - +0.113
     - +0.101
   * - Hold, fast corner, func (ns), this record
     - +0.099
     - +0.094
     - +0.111
     - +0.113
   * - Power at the workload (mW), release layouts
     - 80.8
     - 80.8
     - 101.4
     - 64.6
   * - Power at the workload (mW), this record
     - 81.1
     - 81.1
     - 101.2
     - 64.2
   * - Wire length (m), release layouts
     - 3.554
     - 3.571
     - 3.990
     - 3.748
   * - Wire length (m), this record
     - 3.669
     - 3.686
     - 3.915
     - 3.685
   * - Cells synthesized, release layouts
     - 37,935
     - 37,987
     - 40,215
     - 35,366
   * - Cells synthesized, this record
     - 37,641
     - 37,789
     - 40,260
     - 35,407
   * - Global route overflow, first route and stored routes (tracks), this record
     - 0, 0
     - ECO
     - 4, 6
     - 8, 4
   * - Macro clock lead, slow and fast (ns), this record
     - 1.077, 0.455
     - 1.072, 0.452
     - 1.031, 0.446
     - 0.938, 0.382

The release layouts are those of release 1.1 for A0, B0 and C0 and of run
record 23 for D0. During D0's sign-off a read-back of its global routes
(``make d0-grt-overflow``) made the flow rebuild D0's synthesis and stages
up to global routing, since the source copies had been written again; the
rebuilt files are byte for byte those of the fresh clone, and the final
files that the sign-off read were not touched. The flow's estimate after the route repair agreed with
the sign-off's slow corner within 0.034 ns on A0 (+0.307 against +0.341),
0.005 ns on C0 (+0.248 against +0.243) and 0.019 ns on D0 (+0.258
against +0.277). A0's slack is lower than in the releases because its
worst path is now the BIST read multiplexer, which the repair holds to its
margin.

Views
-----

After the sign-offs, ``make release`` in the working copy wrote the views
of all four layouts and read each back, exit 0 in 4 minutes::

    PASS abstract: size 2012.16 x 1266.3 um and 204 pins (246 shapes) equal to build/release/d0/work/a0.lef
    PASS release: 58 files of a0, b0, c0, d0 with their checksums, each layout the one that its sign-off run read

The hand-off negatives on those views each exited 0, every damaged copy
failing for its own fault: ``make handoff-negative`` (A0, 25 copies),
``make b0-handoff-negative`` (29), ``make c0-handoff-negative`` (26) and
``make d0-handoff-negative`` (26).

Mutants and proofs
------------------

The mend moves the sign-off's mutant draws. The survivors are A0's 30, 97
and 105, B0's 97 and 105, C0's 101 and 109, and D0's 102; 97 and 105 are
A0's earlier 98 and 106, 101 and 102 are C0's and D0's earlier 102 and
103, and C0's 109 is the sequencer's ``bank_ready`` mutant of A0, now drawn
in C0 too. The sign-off's own run proves B0's earlier survivor 10
equivalent. B0 has one new survivor, mutant 12, which inverts the clock of
the spare flip-flop that now holds the south-east channel's saturation
register. It brings such a saturation to the flag one cycle early, so it
changes bit 8 of a status read only when the flag would be set in the cycle
that builds a status beat. The saturation windows allow that, and the
exact check on all twelve bench runs passes it too
(``tests/faults/b0_flag_clock.patch``); no test kills it yet. The proofs of A0 and B0 read only ``cov_resolve``,
``cov_left_cover``, ``cov_egress`` and ``cov_sequencer``, which the mend
does not touch, and were not run again. ``make c0-mutant-proofs`` and
``make d0-mutant-proofs`` pass on the mended RTL, each task that must fail
failing, and C0's target now also runs A0's miter of mutant 105 on C0's
sources (cycle and pulse proved by k-induction, the free report failing as
it must).

What remains
------------

- D0's global route has 8 tracks over in its first pass and 4 gcell edges
  one track over their adjusted capacity in the stored routes, at the east
  mouth of the south-west channel, against 2 and 0 in run record 23. The
  fence of the return register took 20 and 13 down to these. The detailed
  route has no violation.
- A reset inside a clock edge's setup or hold window can still leave the
  mask-table write enable metastable while the write register loads a
  mixture of two entries; closing that window would take a pipeline
  stage, which adds a cycle to table writes. D0's clock gate of the write
  registers takes an enable from registers that reset clears.
- Ignored BIST writes are not checked by the bench.
- B0's mutant 12 survives with no test that kills it.
- In A0's and B0's views ``cov_tvalid`` carries 85.9 fF at the slow corner
  (C0 11.0 fF, D0 8.5 fF), a long wire from the unfenced egress to the east
  pin, which adds about 0.38 ns to its clock-to-output; the port budget
  holds.
- The release run of release 1.2 on these layouts (fresh clone, ``make
  signoff``, ``make release``, ``make release-verdict`` and the hand-off
  negatives) has not been made.
