Array register names in synthesis and equivalence
=================================================

Two checks compare the netlist with the RTL register by register: the
sign-off's RTL comparison, which reads the synthesized netlist, and the
flow's equivalence proof of the placed netlist, which reads a reference
netlist written from the RTL. Both must find the partner of every register
held in an unpacked array (``bank_beam``, ``power_pair``, ``fifo_data`` and
the others).

The sign-off's RTL reader counts the bits of such an array over the whole
array (``bank_beam[7]``). With synthesis naming them by element
(``bank_beam[3][1]``), the RTL comparison paired none of them and 2,932 of
5,381 registers differed. Commit e9a5ca3 switched synthesis to bit names, and
the RTL comparison passed, but the equivalence proof then ended without an
answer after 22 minutes. Its reference netlist was still written with
element names, so the two sides of the proof were named differently.

Fix
---

We named the array bits the same way in all three places. Synthesis counts
them over the whole array again, and the reference netlist of the equivalence
proof is now written with the same bit names. The placed netlist is then
proved equal to the RTL in 10 s, and the RTL comparison passes.

Nothing else was needed, so two fallbacks were not tried. One would take
the register correspondence from the synthesis register record and pass it
to the checker. The other would turn the arrays into packed vectors in the
RTL.

Runs
----

Every run below used the working tree of commit 0602acb with the settings of
this fix, on four threads. The RTL was unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist / reference names
     - Result
     - Wall time
   * - synthesis
     - bits
     - 38,773 cells, 5,944 registers
     - 9 s
   * - placement
     - bits
     - 44,831 cells, setup WNS +0.692 ns (flow estimate)
     - 11 s
   * - equivalence, placed netlist
     - bits / elements, budget 240 s
     - no answer, 755 registers without partner
     - 3 min 50 s
   * - equivalence, placed netlist
     - bits / bits
     - equivalent, 2,542 compare points
     - 10 s
   * - equivalence, one AND of the placed netlist turned OR
     - bits / bits
     - not equivalent, the changed cell named as the suspect
     - 48 s
   * - sign-off RTL comparison (``--only rtl``)
     - bits
     - 7 of 7 items
     - 3 min 50 s

The first equivalence run repeats the failure of e9a5ca3 with a shorter
budget. It confirms that the naming alone keeps the checker from pairing the
registers. The faulty copy changes the first two-input AND of the placed
netlist (``_36494_``) into an OR, and the checker names exactly that cell.
This run is ``make equivalence-fault``.

The sign-off needs a routed layout for this check. It was routed in the same
tree in 71 s, and its layout was not judged. The RTL comparison printed::

  PASS  rtl          7 of 7 items passed, 227 s
          note: compared only with scan_en = 0, test_mode = 0
          note: not a full proof: 315 of 20364 compare points rest on 20000 random cycles (u_accum.g_power[0].u_power.imag_square[10], ...)
          note: nothing fails under the pending row spa:rtl in signoff 1.6d: remove the row if its fault is mended

The 315 points that rest on random cycles are 187 bits of the squares in
the power stage and the 128 bits of ``group_word`` in the framer. The
equivalence proof covers them in full.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Element names (head)
     - Bit names on both sides
   * - sign-off RTL comparison
     - 2,932 of 5,381 registers differ
     - 7 of 7 items
   * - equivalence of the placed netlist
     - equivalent
     - equivalent in 10 s
   * - synthesized cells / registers
     - 38,740 / 5,944
     - 38,773 / 5,944
   * - synthesis slack estimate (ns)
     - +0.12
     - +0.16
   * - placed cells, setup WNS (ns)
     - 45,084, +0.376
     - 44,831, +0.692

Bit names cost 33 cells at synthesis. The layout figures of the whole
sign-off run (signoff_01) came from a synthesis with bit names, so they now
match the head's naming again.

The checker's wall budget is now 600 s. A pass takes 10 s and the faulty
copy 48 s, so the limit only bounds a run that finds no answer. Not run
here: the whole sign-off, and the sign-off's own equivalence and layout
checks on this netlist.
