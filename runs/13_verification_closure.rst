Verification closure: B0 status bit 8, the rtl check's exemption, the surviving mutants
=====================================================================================

Three weaknesses of the verification that run records 10 and 11 left were
closed or narrowed. None of them changed the RTL or the layout.

B0 status bit 8
---------------

The B0 bench compared bit 8 only on the status reads that the reference
model could fix, and no run placed a saturation in the cycle of a status
read. The bench now keeps its own counters from the interface description,
takes the saturating edges from them (and compares them with marks that
the model writes into bit 65 of B0's west words), and holds every status
read to the window of every saturation: reported by exactly one read, never
by a read before the last close that precedes the edge, never after the
first read that follows the close of its own tile. Over the twelve runs the
window check saw 184 status reads and 118 saturations.

A read-gap sweep in the ``saturation`` run sends a saturating edge behind a
status read that waits for a full tile of beats, one cycle later at each gap
from 160 to 191 cycles. The first read reported the saturation at gaps 160
to 174 and the second at 175 to 191, in both simulators, so the flag event
fell in the cycle of the first read's capture at gap 175 and went to the
next read. Three altered copies of the patched RTL failed the ``saturation``
run alone:

.. list-table::
   :header-rows: 1

   * - Change to the sticky flag
     - First failure
   * - Cleared by a read in the cycle of a saturation
     - Read-gap sweep at gap 175: "clears bit 8, and no read from 109 to 110 reported the saturation"
   * - Never cleared
     - Case, status beat 1156: 0x104 for 0x004
   * - Never set
     - Case, status beat 192: 0x004 for 0x104

The window rules were each also seen to fail on a copy of the bench that
alters bit 8 as the check sees it (details in the verification
description, section "B0 stepping").

The rtl check's exemption
-------------------------

``[[retimed]]`` named ``u_walker.*``, so that none of the walker's registers
was paired. Run alone without the entry, the check failed on 298 of 8,497
next states, all in the walker. Synthesis had merged, inverted and
re-encoded no walker register. The failures were the 32 flops of the edge
queue's four one-bit unpacked arrays (``q_rows``, ``q_dir``, ``q_bank``,
``q_flag``) and the registers that read them: synthesis names each flop
after its entry, and the check reads each array as one vector with entry 0
in its top bit, so it pairs entry 0 of the netlist with entry 7 of the RTL.
The entry now lists these four arrays alone. With it the check passes for
A0 and B0, and with ``q_bank`` left out it fails on exactly ``q_bank[0]`` to
``q_bank[7]`` and ``f_bank`` of both lanes. The whole sign-off of run record
12 passed the check with 3 of 28,227 compare points (bits of ``w_runs``)
resting on 20,000 random cycles rather than on the proof.

The equivalence run's log shows a complete proof, not a bounded one: it
leaves the registers unpaired and holds every power-up state of the netlist
to some power-up state of the RTL, with no reset and no depth. The
documents had called it a proof from reset, and now say this.
