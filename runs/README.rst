Runs
====

Each layout run that decided something has a record in this folder.
``signoff.csv`` holds the sign-off figures of the layout, written by the
sign-off command's ``--record`` option; the record check holds later runs
to it. Setup
and hold are the worst slack in ns at the stage's own estimate (ideal
clocks at placement, placement estimates after the tree, global-route
estimates, extraction at the end), or sign-off's where stated. Area is the
standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow (tracks)
     - Router violations
     - Cell area (um2)
   * - First placements, 208 groups
     - placement
     - +0.477
     - 0
     - -0.651
     -
     -
     - 889,464
   * - Spare reach
     - placement
     - +0.355
     - 0
     - -0.670
     -
     -
     - 891,342
   * - Clock tree with an early SRAM branch
     - clock tree
     - +0.790
     - 0
     - +0.100
     -
     -
     - 881,846
   * - Global route, run 1
     - global route
     - +0.73
     - 0
     - +0.10
     - 2,982
     -
     -
   * - Global route, runs 2 to 4
     - global route
     -
     -
     -
     - 4,980, 374, 5
     -
     -
   * - Global route, run 5
     - global route
     - +0.69
     - 0
     - +0.10
     - 4
     -
     -
   * - Routing and the layout sign-off
     - final, GDS
     - +0.163 (sign-off)
     - 0
     - +0.009 (sign-off)
     -
     - 0
     - 918,484
   * - Whole sign-off
     - sign-off (fails rtl, crossings, record)
     - +0.163
     - 0
     - +0.009
     -
     - 0 (DRC 0)
     - 918,484
   * - Whole sign-off after the configuration changes
     - SIGNOFF PASS
     - +0.163
     - 0
     - +0.009
     -
     - 0 (DRC 0)
     - 918,484
   * - A0 again: saturation nets kept, scan-in hold (record 10)
     - sign-off (fails record only)
     - +0.556
     - 0
     - +0.102
     -
     - 0 (DRC 0)
     - 924,134
   * - A0 again: walker fix (record 10)
     - sign-off stopped at the slew failure
     -
     -
     -
     -
     - 0
     -
   * - A0 again: post-route slew hook (record 10)
     - sign-off stopped, core one site too wide
     -
     -
     -
     -
     - 0
     -
   * - A0 final, frozen outline (record 10)
     - SIGNOFF PASS
     - +0.498
     - 0
     - +0.049
     -
     - 0 (DRC 0)
     - 930,785
   * - B0, first plan (record 11)
     - sign-off without bench and DRC, fails electrical
     - +0.375
     - 0
     - +0.101
     -
     - 0
     - 924,134
   * - B0 final (record 11)
     - SIGNOFF PASS
     - +0.490
     - 0
     - +0.051
     -
     - 0 (DRC 0)
     - 930,785
   * - A0 SRAM branch of four stages (record 12)
     - final
     -
     -
     -
     - 27
     - 0
     -
   * - A0 straps at 92.64 um, run 10's reductions (record 12)
     - global route
     -
     -
     -
     - 43
     -
     -
   * - A0 with the egress and BIST fenced (record 12)
     - global route
     -
     -
     -
     - 9 to 1,630
     -
     -
   * - A0 final: three-stage SRAM branch, one strap pair in the gap, derived reductions (record 12)
     - SIGNOFF PASS
     - +0.659
     - 0
     - +0.080
     - 0
     - 0 (DRC 0)
     - 922,163
   * - B0 rebuilt on it (record 12)
     - SIGNOFF PASS
     - +0.652
     - 0
     - +0.077
     - 0
     - 0 (DRC 0)
     - 922,163
   * - Release run, fresh clone of 19f6bd9 (record 14)
     - SIGNOFF PASS both; make signoff exit 2 (one own check could not run)
     - +0.659
     - 0
     - +0.080
     - 0
     - 0 (DRC 0)
     - 922,163
   * - Release run, fresh clone of 0e729ba (record 15)
     - SIGNOFF PASS both, also with ``--release``; make signoff exit 0
     - +0.659
     - 0
     - +0.080
     - 0
     - 0 (DRC 0)
     - 922,163
   * - After the release, fresh clone of 519719a (record 16)
     - SIGNOFF PASS both; make signoff exit 0 with the exact check of bit 8
     - +0.659
     - 0
     - +0.080
     - 0
     - 0 (DRC 0)
     - 922,163
   * - A0's release layout timed at 6.25 ns for C0 (record 17)
     - slack at 6.25 ns
     - -0.609
     - -70.09
     - +0.080
     - 0
     - 0 (DRC 0)
     - 922,163
   * - C0, B0's RTL in A0's flow at 6.25 ns (record 18)
     - slack
     - -1.129
     - not kept
     - +0.039
     - not kept
     - 0
     -
   * - C0, all RTL changes, channels fenced (record 18)
     - slack
     - -0.495
     - not kept
     - +0.073
     - 100
     - 0
     -
   * - C0, channels unfenced, density 0.56, repair after routing (record 18)
     - slack
     - +0.257
     - 0
     - +0.111
     - 71
     - 0
     -
   * - C0 final: reset tree, walker registers clearing to 0 (record 18)
     - SIGNOFF PASS
     - +0.052
     - 0
     - +0.113
     - 76
     - 0 (DRC 0)
     - 994,422
   * - Release 1.1 run, fresh clone of 46b1b25 (record 19)
     - SIGNOFF PASS for A0, B0 and C0; make signoff and make release exit 0
     - +0.659, +0.652, +0.052
     - 0
     - +0.080, +0.077, +0.113
     - 0, 0, 76
     - 0 (DRC 0)
     - 922,163; 994,422
   * - C0's released layout read for power and correlation (record 20)
     - no build; sign-off of record 19
     - +0.052 (flow, nominal +0.339; scaled +0.116)
     - 0
     - +0.113
     - 76
     - 0 (DRC 0)
     - 994,422
   * - D0 final: 135 clock gates, scaled corners, SRAM branch delayed (record 21)
     - SIGNOFF PASS, 65.6 mW
     - +0.287
     - 0
     - +0.092
     - 13
     - 0 (DRC 0)
     - 983,960
   * - Release 1.2 run, fresh clone of 6db379b (record 22)
     - SIGNOFF PASS for A0, B0, C0 and D0; make signoff (second) and make release exit 0
     - +0.659, +0.652, +0.052, +0.287
     - 0
     - +0.080, +0.077, +0.113, +0.092
     - 0, 0, 76, 13
     - 0 (DRC 0)
     - 922,163; 994,422; 983,960
   * - D0, one BIST return word per channel (record 23)
     - SIGNOFF PASS, 64.6 mW
     - +0.226
     - 0
     - +0.101
     - 2 (stored routes 0)
     - 0 (DRC 0)
     - 972,573
   * - Release 1.2 runs, fresh clones of 78b352e and 57ac938 (record 24)
     - first: C0's sign-off stopped for want of memory; second: SIGNOFF PASS for A0, B0, C0 and D0, stopped before make signoff ended
     - +0.659, +0.652, +0.052, +0.226
     - 0
     - +0.080, +0.077, +0.113, +0.101
     - 0, 0, 76, 2
     - 0 (DRC 0)
     - 922,163; 994,422; 972,573
   * - Mend of two RTL faults, every stepping rebuilt and signed off (record 25)
     - SIGNOFF PASS for A0, B0, C0 and D0, every own check passing; D0 64.2 mW
     - +0.341, +0.336, +0.243, +0.277
     - 0
     - +0.099, +0.094, +0.111, +0.113
     - 0, 0, 4, 8 (stored routes 0, ECO, 6, 4)
     - 0 (DRC 0)
     - 921,519; 1,006,058; 968,650
   * - Second mask-table write stage, every stepping rebuilt and signed off (record 26)
     - SIGNOFF PASS for A0, B0, C0 and D0, every own check passing; D0 64.0 mW
     - +0.504, +0.499, +0.176, +0.297
     - 0
     - +0.116, +0.114, +0.116, +0.106
     - 2, 0, 41, 7 (stored routes 0, ECO, 28, 5)
     - 0 (DRC 0)
     - 925,602; 999,308; 978,531
