Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below gives the failing
case, its severity, the change to the plan and the test or run that covers
it. A finding is closed when its test or run passes; the state of each is
kept in the README's table of open items. R12 to R15 come from a second
reading of the plan after A0's first sign-off; each case was run on the
design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An exclusive 8-bit end subscanline cannot reach 256 with 16 rows, so subscanline 255 is never covered and row 15 of a large shape reads 15
     - serious
     - Records carry ``y_first`` and ``y_last``, both inclusive
     - Bench run ``test=review``: a rectangle larger than the tile reads 16 in row 15, and an edge with ``y_first`` = ``y_last``
   * - R2
     - An edge with dx/dy = 2 crosses two even and one odd column per row, so row-aligned pairs issue 3 updates in 2 cycles
     - serious
     - The walker has one column walker per parity, each free to move across rows and edges, feeding per-lane queues; the figure is defined over many random wide edges; the single-edge rate of 1.5 is stated in the interface description
     - Bench run ``test=workload`` prints ``FIGURE updates_per_cycle`` against the goal of 1.95; ``test=review`` prints the rate of the 2:1 parity edge
   * - R3
     - A tile whose only edge lies left of it closes while left-cover rows are still being added, so those rows move into the next tile; a close after an edge entering from the right sends later rows to the wrong buffer
     - serious
     - A tile closes only after every lane update and left-cover change of earlier edges has been handed over and applied; left-cover changes carry their bank
     - Bench run ``test=review``: close right after a wholly-left edge, close right after an edge entering from the right; close latency measured in ``test=workload``
   * - R4
     - A write-stage flop next to a counter macro misses the data-in hold of about 1.0 ns at the slow corner unless the macro clock is about 0.8 ns early
     - serious
     - SRAM clock branch about 0.8 ns early at slow and 0.4 ns at fast, checked at both corners; delay cells for the rest, with room in the channels
     - Hold at slow and fast on every macro input in the sign-off timing run; clock-tree run records with the arrival of the SRAM branch against the registers'; ``make clock-report`` on both steppings' final layouts in ``make signoff`` (run record 12)
   * - R5
     - About 7,500 flip-flops need about 0.69 mm2 of cells, not 0.55 mm2, so the first outline fills the band to about 100%
     - serious
     - Cell area from the flop count, core about 1,835 x 1,147 um, band about 400 um, no region over 70% at the start, left-cover banks allowed into the strips; the trial synthesis replaces the estimate
     - Trial synthesis cell and area count; the floorplan script's density per region at placement
   * - R6
     - Clamp-select nets are high in the resolving buffer's datapaths and while a lane idles on a stale broadcast, so a B0 flag built on them sets without a saturation
     - serious
     - One saturation net per counter for both directions, low unless its datapath applies a valid update of its own buffer (mask zeroed when not valid); status bit 8 reserved
     - Assertion in ``cov_rmw`` that every saturation net is low without a valid saturating update, exercised by ``test=saturation``; B0 gate count in its run record
   * - R7
     - After BIST of a mask macro and a reset, lane 0 reads BIST patterns as masks; the clear sweep writes while a macro is still in BIST or in the forbidden cycles next to its change; scan shift writes random data into the macros
     - serious
     - Mask table undefined after reset, BIST or shift and loaded before use; functional SRAM enables low, and the sweep started, only two cycles after the registered ``bist_en`` falls; enables forced low while ``scan_mode`` is high
     - Bench runs ``test=bist`` and ``test=reset`` (BIST write, reset, traffic, with ``bist_en`` released with ``rst_n`` and later); the scan shift simulation shows every SRAM memory enable, functional and BIST, low in every shift cycle (a write needs the memory enable; the write-select pins are not strobes)
   * - R8
     - Back-to-back tiles leave the east port idle for one or two cycles because the next resolve waits for the previous clear
     - minor
     - Reads of the next resolve start after the previous tile's last read; only the walker's first update into the freed buffer waits for the clear
     - Bench run ``test=workload`` checks one beat every cycle across tile boundaries
   * - R9
     - "Takes effect for the first tile closed after it" and "waits for reads in flight" give a mask write two meanings for an earlier edge of the same tile
     - minor
     - A mask write applies to exactly the edge records after it, once every earlier update has read the table
     - Bench runs ``test=review`` and ``test=mask_writes``: edge, mask write to the entry it uses, edge, close
   * - R10
     - An 8-bit carry wraps a row sum of -256 to 0, which the nonzero rule reads as uncovered
     - minor
     - 9-bit carry; row sums lie in -288 to 255
     - Bench run ``test=review``: left cover -32 and 28 pixels at -8 on one sample
   * - R11
     - A 100 um spare grid leaves cells at the inner edge of a 120 um strip 77 to 86 um from a group
     - minor
     - Grid per region, centred, pitch at most 90 um in strips and channels; distance measured from cell centre to group centre in a straight line
     - The project's spare-cell check on the placed design
   * - R12
     - dxdy holds -256 to just under 256 pixels per row, so an edge rising one pixel in 480 cannot be sent: a clipped slope moves its second crossing by 14 pixels, a wrapped one sends it into left cover
     - serious
     - The sender sends an edge flatter than the field as one record per subscanline (y_first = y_last, dxdy = 0, x rounded down to 1/256); the model's record builder refuses a dxdy outside the field
     - Model test against exact sampling of flat bars, and the same edge with a clipped slope seen to fail it; two tiles of flat bars in bench run ``test=review``
   * - R13
     - Nothing in the plan makes each covered subscanline count exactly once per row: a vertical edge at x = 5.5 either gives pixels 6 to 31 only 8 samples or pixel 5 all 16
     - serious
     - Already defined in the interface description: one table entry per row, and pixel p takes C_p under the entry and C_(p-1) outside it, so every crossing lands in exactly one pixel
     - Bench run ``test=review``: edges at 5.5 and 20.5 read 8, 16 and 8; 54 one-edge even-odd tiles over the field's slope range read the crossed subscanline count in pixel 31
   * - R14
     - A walker that pushes one even and one odd update per cycle from one edge takes max(even, odd) cycles per edge, so lane imbalance caps a random full-width edge at about 1.92 updates per cycle
     - serious
     - Already covered by R2: each lane has its own column walker, up to eight records ahead of the other
     - Bench run ``test=workload``: lane pairs 1.985, full-width edges 1.955, short edges 1.973 updates per cycle
   * - R15
     - The plan states no ready latency, so two free entries may not cover the beats in flight after ``edge_tready`` falls, in A0 or in B0
     - serious
     - The interface description states a ready latency of one cycle (three in B0) and how full the FIFO gets; ready is registered from the next FIFO count, so the FIFO fills to exactly eight in both steppings
     - Proof of the ingress (``make formal``, ``make b0-formal``): no drop at the stated latency, a drop at one more; bench run ``test=overflow``: no loss at lag 1, overflow flagged at lag 2

C0 stepping
-----------

The plan's section on the C0 stepping (160 MHz) was reviewed before its
RTL changes: C1 to C5 against the plan, and C6 to C12 against the list of
changes, with A0's released layout timed at 6.25 ns (run record 17) as the
worked case. The reviewer had no part in either.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The close latency is exactly 8 cycles, the limit; a skid stage in series behind the egress output register puts the first beat at cycle 9, and registering ``cov_tready`` alone changes a beat while ready is low
     - serious
     - No register in series on the close path: the egress FIFO is written on every beat and ``cov_tready`` drives only the output stage's load enable, pointers, count and credit; the whole egress is fenced at the east pins
     - Locked bench on C0's RTL and gates (sign-off bench and gatesim): close latency 8, back-pressure run passing; ``cov_tready`` class at +0.307 ns (run record 18)
   * - C2
     - The full-width mix issues 3,194 updates in 1,634 cycles (1.955); a fourth added cycle on the update path gives 1.9499
     - serious
     - At most three added cycles on the update path; C0 adds none
     - Locked bench on C0's RTL: 1.961 updates per cycle, full width 1.955, the same cycle count as B0 (13,391)
   * - C3
     - B0's exact check of status bit 8 assumes B0's lags, and the flag's own path is synthesized logic in C0 that the class table lacked
     - serious
     - C0 keeps B0's lags (read one cycle after an update reaches ``cov_rmw``, write four after, flag two registers after), so B0's bench and probe binding apply unchanged; the flag path is a class of its own
     - ``make c0-exact`` and ``make c0-exact-negative`` (four faults) on C0's RTL; flag class at +0.052 ns, C0's worst path (run record 18)
   * - C4
     - The only outline bound was die area, which a 2,100 x 1,213.3 um die passes, and A0's flow places pins by region, so their positions follow the placement
     - serious
     - Die width and height bound to A0's; C0's pins are placed from A0's pin table, and C0's configuration compares pins, pin order and outline with A0's final DEF
     - The sign-off's goals and frozen check on C0; the comparison of C0's abstract with A0's (``make c0-handoff``), seen to fail on a pin moved by one track (``make c0-handoff-negative``)
   * - C5
     - The paths into the macro pins keep only about 0.27 ns at 6.25 ns on A0's layout, so the SRAM lead may grow by that much at most
     - minor
     - Lead window of 0.7 to 1.15 ns at the slow corner, at least 0.3 ns at the fast, derived in the clocking description
     - ``make c0-clock-report`` on C0's final layout: 1.108 ns slow, 0.474 ns fast
   * - C6
     - A second synchronizer stage duplicated four times breaks the sign-off's reset scheme (its first stage must feed one flop), and one shared bypass would merge the trees again
     - serious
     - The synchronizer is kept as it is; the recovery miss came from a buffer chain that repair built, so C0's layout builds the reset's distribution as a tree of its own (``flow/reset_tree.tcl``)
     - Crossings check on C0; recovery at +1.938 ns (func) and +1.363 ns (shift) at the slow corner
   * - C7
     - Fencing only the output stage at the east pins leaves ``count``, the pointers and ``cov_tvalid`` 900 to 1,000 um from ``cov_tready``, at -0.19 to +0.11 ns
     - serious
     - The whole egress (319 cells) is fenced beside the east pins
     - ``cov_tready`` class at +0.307 ns and the east outputs at +1.310 ns (from +0.105 ns on A0's layout at 6.25 ns) in C0's sign-off (run record 18)
   * - C8
     - With the egress moved east, the paths from resolve and the sequencer into the FIFO and output data are a class of their own
     - serious
     - Added to the classes; the paths are register to register across the band
     - Resolve class (to the egress included) at +0.326 ns in C0's sign-off
   * - C9
     - The saturation nets are formed after the counter loop's bypass select, so the flag path sits on the loop; the synthesis script stops unless it finds 64 ``sat_hit`` nets
     - serious
     - Saturation is formed per bypass source and selected with the sum; the 64 nets keep their names, so A0's synthesis script serves C0 unchanged
     - Flag class at +0.052 ns; ``make c0-synth`` passes the script's net count; the exact check on C0
   * - C10
     - The constraints bound ``rst_n`` by one core period in shift too, so the shift-mode reset path is a class at 6.25 ns
     - minor
     - Listed; the reset tree of C6 closes it
     - Recovery in shift mode at the slow corner: +1.363 ns
   * - C11
     - A plain register on the walker's update handshake loses an update when the lane queue holds seven
     - minor
     - No register was added on the update path
     - Locked bench's hazard and review runs on C0's RTL; workload figures equal to B0's
   * - C12
     - ``u_bist.read_d2`` enables all 32 ``bist_rdata`` flops and was not covered by the BIST change
     - minor
     - Left to placement; the one-hot pick removed the select path
     - BIST read class in C0's sign-off: no endpoint under 0.5 ns

D0 stepping
-----------

The plan's section on the D0 stepping (power recovery at 160 MHz) was
reviewed before its RTL changes: D1 to D4 against the plan, and D5 to D12
against the list of changes, with C0's sign-off power report, its endpoint
slacks and its workload activity as the worked case (run record 20). The
reviewer had no part in either.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - C0's SRAM lead is 1.108 ns against the window's top of 1.15 ns, and a clock gate in series adds 0.11 to 0.29 ns at the slow corner to every register behind it, which would take the lead over the window
     - serious
     - The gates stand in the tree at a buffer's place, so that the registers' insertion delay stays C0's, or the SRAM branch is derived again with them
     - ``make d0-clock-report`` after the tree and on the final layout: 1.240 ns after the tree with C0's branch; with three buffers ahead of the branch 0.924 ns after the tree, 0.915 ns slow and 0.385 ns fast on the final layout (run record 21); with one BIST return word per channel 0.975 ns after the tree and 0.926 / 0.396 ns on the final layout (run record 23)
   * - D2
     - Each ``cov_rmw`` loads its copy of the resolve address in the cycle that decodes the close record; behind a phase gate, the gate's enable is the swap decision itself with 0.8 ns less time, and registering it first puts the first beat at cycle 9
     - serious
     - The resolve and sweep address, sweep write and read enable registers of every channel stay on the free-running clock
     - Locked bench on D0's RTL and on its gate-level netlists in the sign-off: close latency 8; the port traces of all twelve locked runs equal C0's (``make d0-trace``); D0's sign-off setup +0.226 ns at the slow corner (run record 23)
   * - D3
     - The plan counted macro enables, operand isolation and repair upsizing as sources of about 1 mW each at most; 43.7 mW stays whatever is done, so gating must net about 20 mW on its own
     - serious
     - Budget on gating alone: the registers outside the channels, the channels' stage and data registers, and the leaf buffers beneath closed gates
     - D0's sign-off power by group against C0's (run record 21): 65.56 mW against 101.44, free-running flip-flops 44.26 to 5.85 mW, leaf buffers 12.39 to 4.02 mW; 64.56 mW on the layout of run record 23
   * - D4
     - The plan's power table was not C0's by instance name; the 204 left-cover flops on the free-running clock had no gating entry, and registers with no enable were not counted apart
     - minor
     - Table rebuilt from C0's report by instance name (run record 20)
     - Run record 20 and D0's power report by unit
   * - D5
     - BIST reads through held registers: ``read_q`` is also the port-A return that ``cov_bist`` reads, ``p2_table`` is the mask macros' BIST data, and a BIST return strobed in the last cycle of ``bist_en`` lands three cycles after it; a gate on the registered BIST enable drops it, and gating ``enable_q`` would leave the SRAM hold set
     - serious
     - ``read_q`` and ``enable_q`` stay free-running; the BIST return registers load while the SRAM hold is set, which lasts three cycles after ``bist_en`` falls
     - Port traces of the locked ``bist`` and ``reset`` runs equal C0's, and so do those of the BIST edge bench (``make d0-bist-trace``), which reads every macro port at each offset around the end of ``bist_en``, after a reset that follows a BIST session and across a reset inside one (run record 23)
   * - D6
     - The channel's write register also carries the resolve clears and the clear sweep (41 to 44% of cycles); a phase gate closed while its buffer resolves loses the clears, and phase alone closes the channels' registers only about 27% of the time
     - serious
     - No phase gates in the channels: the write register loads on its next valid (sweep, resolve clear or update, all registers), the older and oldest registers on the valid before them, and each stage's data on its own valid
     - Port traces of the locked workload (several tiles a buffer), ``bist`` and ``reset`` runs equal C0's; the write gate's load rate is 0.424 (``make d0-gates``)
   * - D7
     - A valid or match register gated by the valid that loads it keeps a stale 1 through an idle gap: ``s2_match`` would bypass a later update from the wrong word, and a stale ``s2_valid`` would rewrite the counters and raise the saturation nets with no valid update
     - serious
     - Valid, match and source-select registers of the channels stay free-running, and the mouth mask keeps its zeroing
     - Exact check of status bit 8 with its four faults on D0's RTL; the locked ``hazard`` run and every other trace equal to C0's
   * - D8
     - Enables too deep for a gate clocked 0.8 ns early: the egress entries' push depends on ``cov_tready``, the channel mouth's take runs through the update mask, and the walker's stage enables form a chain from ``upd_ready``
     - serious
     - The egress FIFO entries load on ``beat_valid`` and the write pointer's select, and the egress pointers, count and credit stay free-running; the mouth registers are gated on the lane stage's valid and bank; the walker's gates take its stage enables, timed as logic
     - No enable has an input port in its fan-in (``cov_tready`` reaches the egress output stage, pointers, count and credit only); D0's sign-off setup +0.287 ns, the worst endpoint ``u_egress.count[3]`` in the ``cov_tready`` class
   * - D9
     - Gating moves the launch of C0's tightest paths: ``read_q`` into the saturation flag (+0.052 ns), ``enable_q`` into the macro enables (+0.179 ns), ``s1_low_part`` into ``q_middle``, and shift-mode hold where chain neighbours sit under different gates
     - serious
     - ``read_q`` and ``enable_q`` stay free-running; each gate group's insertion delay and the lead are reported after the tree, and hold is repaired with the fast corner's scaling
     - D0's sign-off: setup +0.287 ns at slow (``channel_saturation_q[1]`` +0.291 ns), hold +0.092 ns (func) and +0.107 ns (shift) at fast; scan shift through all eight chains (``make d0-scan-sim``)
   * - D10
     - Spare groups cleared from the channel ends leave the channel corners out of the 75 um reach unless other groups take their place
     - serious
     - The floorplan generator drops grid points in the mouths and adds points where the reach is least, until every free point is within reach
     - ``make check-spares`` on D0's placed and final layouts: farthest cell 70.5 um from a group; global-route overflow 13 tracks against C0's 76, listed as open
   * - D11
     - Low-value gates at higher risk (lane stage registers, walker update registers, resolve origins, ``read_q``, the valid bits) and rarely loaded registers left out
     - minor
     - The storage arrays, BIST data, the channels' data by valid, the walker's stages, the left cover and the rarely loaded registers are gated first; the rest stays free-running
     - D0's sign-off power by group against C0's (run record 21): 65.56 mW against 101.44, free-running flip-flops 44.26 to 5.85 mW, leaf buffers 12.39 to 4.02 mW; 64.56 mW on the layout of run record 23
   * - D12
     - The port trace compares the egress payload in every cycle, also while ``cov_tvalid`` is low, when C0 loads it from resolve's stage registers every cycle; gating ``pop_even`` or ``pop_odd`` would change it
     - minor
     - Resolve's pop and beat stage registers stay free-running, so that the trace stays exact; the trace is seen to fail with ``pop_even`` gated
     - ``make d0-trace`` on every locked run, and ``make d0-trace-negative``: pop counts behind the carry gate pass the locked bench and change the workload trace at line 1,341

Findings after release
----------------------

F1 to F3 were found after release in the RTL that every stepping shares.
The fix of each is in A0's RTL, so every stepping carries it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A BIST read strobe that the port ignores still enters the read return, so ``bist_rdata`` takes the last output of the selected port. A strobe in the first cycle of the macros' BIST enable, or in the first cycle of ``bist_en`` low or later, changes ``bist_rdata``, which the interface description forbids for an ignored strobe
     - minor
     - ``read_d1`` of ``cov_bist`` takes the strobe only while the macros' access is allowed
     - The ``ignored_reads`` run of the BIST edge bench on every stepping (``make bist-edges``, and each stepping's own checks); ``make bist-edges-negative`` undoes the fix, and ``ignored_reads``, ``empty_selects`` and ``reset_in_bist`` fail with ``bist_rdata`` changing, while ``edge_reads`` passes it as a listed miss
   * - F2
     - A reset asserted during a mask-table write clears the walker's write enable, address and data asynchronously, so ``A_WEN``, ``A_ADDR`` and ``A_DIN`` of the mask macro move between clock edges. With the address multiplexer's other input from the lane's queue, the macro can write at a mixed address and corrupt a word that the interface description keeps through reset
     - serious
     - ``mask_we`` clears synchronously, and ``mask_addr`` and ``mask_wdata`` have no reset
     - The mask-table write check on every stepping's final routed netlist (``make mask-write-check``) and on the synthesized netlists in ``make ci`` (``make mask-write-synth``); ``make mask-write-negative`` fails it on A0 synthesized with the asynchronous clear, on ``A_WEN``, ``A_ADDR`` and ``A_DIN`` of both mask macros
   * - F3
     - A reset that arrives inside the setup or hold window of the edge at which the write register loads a table write leaves each of its bits with either the new write or the held one, because that register loads from registers that the reset clears asynchronously (and, in D0, is clocked through a gate enabled by them). The next edge then writes a mix of two writes at a mixed address, a word that no write targets
     - serious
     - The macros take the write from a second register stage that loads only from the first; its enable clears synchronously, its address and data have no reset, and in D0 its clock gate is enabled by the first stage's enable
     - The mask-table write check's second trace, of what the write registers and their clock gates load from, on every stepping (``make mask-write-check``, ``make mask-write-synth``); the reset-window simulation of every stepping's routed netlist (``make reset-window``); ``make mask-write-negative`` and ``make reset-window-negative`` fail both on A0 with one write stage, the simulation on words 0x5B and 0x58 at the edge that loads the second write
