Two faults of the shared RTL: the readout after BIST, and the early reset
=========================================================================

Both faults lie in the RTL that ``spa`` and ``spa4`` share. This record
gives each fault, the mend, the tests that fail before it and pass after it,
and the new layouts of both levels with their sign-off.

Fault 1: a readout after a BIST-stopped bin 255 word
----------------------------------------------------

The unit test of mutant 91 (``runs/head_fold_2_2.rst``) had shown it on the
two-lane block. BIST stopped a readout with the word of bin 255 held on the
result port (``res_ready`` low). The word stayed there with ``res_last``, as
the interface specification says. When the SoC took it after the next
readout had started, ``last_taken`` and ``finish`` in ``spa_readout`` took
its ``res_last`` for the end of that readout, which ended after the four
bins whose reads the held word's credit had let through. The other 252 bins
were neither sent nor cleared.

Mend: ``word_stale`` is set at the BIST flush while a word is held and
cleared when that word is taken, and a word so marked ends no readout.

Test: ``bist_held_last`` in ``test=bist`` takes 255 words of a readout of
beam 1, raises ``bist_en`` with the bin 255 word held, lets the accumulator
clear run, sends and commits a new pair of beam 2, requests its readout and
raises ``res_ready`` ten cycles later. It expects the held word first, with
``res_last``, then all 256 words of beam 2 against the scoreboard, then a
second readout of beam 2 with every bin 0, and no readout shown in
``STATUS``. On the RTL before the mend (the head's sources with this bench)
it failed::

    FAIL cycle 31031 (233351000 ps): readout of beam 2 gave 4 of 256 words in 6000 cycles

and after it ``test=bist`` passed at both lane counts.

Fault 2: the early reset in the aperture of a register that it leaves alone
---------------------------------------------------------------------------

In ``spa_regs`` the early reset cleared ``write_ready`` between edges of
``aclk``. ``write_accept``, built from it, loads ``readout_toggle``,
``readout_beam``, ``clear_toggle`` and ``ctrl_enable``, which only the late
reset clears, four edges later. With ``aresetn`` falling in the aperture of
the accepting edge, each of those bits could settle on its own, for example
with the toggle flipped and the beam half written. The compute domain's copy
of the register domain's state still read it up for two or three edges of
``clk``, so a readout of a beam that was never written could start. Two-state
simulation cannot show this, since it needs a reset edge inside a
flip-flop's aperture.

The rule that the fault breaks is structural: no register that the early
reset leaves alone may take its next state from one that the early reset
clears asynchronously, in the same clock domain. ``scripts/reset_crossing.py``
reads the RTL with Yosys, flattens it and follows every data input of every
register, macro and clock gate that the early reset leaves alone back to
registers and ports. On the head's RTL before the mend it found 37 such
registers, in both domains:

- ``u_regs.readout_toggle``, ``readout_beam``, ``clear_toggle`` and
  ``ctrl_enable`` from ``u_regs.write_ready`` (the fault above);
- the frame control's registers (26) from the sample port's control fields
  in ``u_sample_in``, which the early reset of the compute domain cleared;
- ``u_readout.active``, ``credit_count``, ``fifo_count``, ``fifo_read``,
  ``fifo_write`` and ``last_taken`` from the result port's ``res_valid``
  and ``res_last``;
- the root clock gate's enable from ``res_valid`` and ``sample_valid``.

Mend, in both domains:

- The early reset clears only port registers and the domains' up flags.
- The write channel decides on ``write_ready`` and on ``write_waiting``, a
  copy of ``axi_bvalid``, both reset late. The first stage of the delay
  line, the early reset as taken at the next edge, closes the write ready
  (``axi_awready = write_ready && early_edge_n``), so a write accepted at
  the first edge after the fall is taken whole, without a response. The
  domain ready is reset late, and the register domain's synchronizer of the
  compute domain's state has no reset.
- The result stream runs on ``word_valid`` and ``word_last``, copies of
  ``res_valid`` and ``res_last`` that the late reset clears; the port
  registers keep the early reset.
- The sample port's control fields are reset late, and the early reset as
  taken at the next edge clears them synchronously.

After the mend the check passes at both levels (``make reset-crossing``),
and ``make reset-crossing-fault`` shows it failing on two spoiled copies of
the RTL: the write ready back on the early reset (4 registers, among them
``u_regs.readout_toggle``) and the stream's handshake taken from
``res_valid`` again (9 registers, among them ``u_readout.credit_count``).

Two first versions of the mend failed the bench, and were changed:

- With the register domain's synchronizer of the compute domain's state on
  the late reset, the first access after ``aresetn`` was accepted at the
  10th edge of ``aclk``, one later than the interface specification gives
  (``test=resets``). It has no reset now.
- With the ports showing copies that the early reset cleared at once, a
  write could still be taken at the edge after the fall although the port
  had shown no ready there (``test=resets``, ``test=readout_response``: a
  ``CLEAR`` and a ``READOUT`` taken that the bench had seen refused). The
  write ready now closes at that edge, so the port and the block agree, and
  the interface specification (Resets) and the bench's AXI model say so.

Benches
-------

On the mended RTL the twelve runs of the bench passed at both levels in
Verilator (the sign-off's ``bench`` check) and in four states (``make
bench-four-state`` at both levels, seed 1), as did ``make
bench-saturation``, ``make unit``, ``make mutant-tests`` and the proofs, each
with its fault, in ``make ci`` on a clean clone of c1048c0 (1,358 s).

Mutants on the mended RTL
-------------------------

The sign-off's draws on the mended RTL (``signoff run --only
lock,design,bench,coverage,mutants`` at both levels, before the test below)
left the survivors of the fold-in under new numbers (``spa`` 11 and 102,
``spa4`` 0, 22 and 98) and two new ones, both in ``write_waiting``, the copy
of ``axi_bvalid`` that keeps the write ready low while a response waits:

- ``spa`` 103: ``axi_bready`` inverted as its clear;
- ``spa4`` 28: never set.

The bench's AXI master takes each response before it presents the next
write, so nothing could tell. ``test=axi`` now presents a second ``CTRL``
write with the first one's acceptance and holds ``bready`` low for 8 cycles.
On the RTL it passes; on copies with either mutation it failed at once::

    FAIL cycle 590 (4439000 ps): write ready high while a write response waits      (spa, 103)
    FAIL cycle 588 (4424000 ps): write ready high while a write response waits      (spa4, 28)

Mutant 91 of the fold-in's draw (``busy`` without ``credit_count != 0``) is
not drawn any more. Its unit test passed on it after the mend, because a
held word no longer ends the next readout. ``make
equivalence-readout-busy`` proves the mutated readout equal to
``spa_readout`` at its ports from reset (EQUIVALENT in 40 s); the same job
on the RTL before the mend gave NOT-EQUIVALENT, and its fault target (the
term ``active`` dropped) gives NOT-EQUIVALENT.

Layouts
-------

Both levels were laid out again from synthesis. The flow's figures are at
the slow corner with its own extraction; the sign-off's come from
``signoff run --only slack,electrical`` on the same DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Cells, cell area (um2)
   * - ``spa``, wires of release 1.2 (first RTL of the mend)
     - +0.145 / +0.217
     - -0.058 / +0.058 (fail)
     - 46,712, 752,833
   * - ``spa``, sign-off's wires and 1.1 ns slew bound
     - +0.322 / +0.247
     - +0.407 / +0.067
     - 48,518, 784,307
   * - ``spa``, sign-off's wires (first RTL of the mend)
     - +0.513 / +0.178
     - +0.563 / +0.055
     - 47,712, 768,745
   * - ``spa``, sign-off's wires, final RTL
     - +0.661 / +0.229
     - +0.757 / +0.087
     - 47,294, 762,861
   * - ``spa4``, settings of 2.1, final RTL
     - +0.469 / +0.212
     - +0.533 / +0.064
     - 54,469, 855,176
   * - ``spa4``, with the antenna margin and the spares kept clear
     - +0.742 / +0.237
     - +0.799 / +0.061
     - 55,088, 855,751

The first layout of ``spa`` failed sign-off by 0.058 ns on one path, from
accumulator bank 2's read register to ``u_accum.sum[2][48]``: an
``a21o_2`` drove 157 fF and an ``xnor2_1`` 149 fF with 2.06 ns of slew, which
the flow, on nominal wires with a tenth of the via resistance, read 0.20 ns
faster. ``spa4`` has timed its wires as the sign-off does since 2.1 (+0.613
in its flow against +0.602 at sign-off on its first layout after the mend),
so ``spa`` takes the same wire settings. With ``spa4``'s slew bound too it
gained no slack and 15,600 um2 of cell area more, so ``spa`` keeps none.
The final RTL's ``spa`` DEF came out with the same SHA-256 from two runs.

In ``spa4`` routing left one net at 2.6 ns of slew; the post-route ECO
repaired it (3 cells added, 8 resized, 21 nets routed again, no router
marker or antenna), ending at 93% of the flow's 1.1 ns bound.

First whole sign-off, and two faults of spa4's layout
-----------------------------------------------------

``make signoff`` on a fresh clone of 6a6ef02 (107 min, beside ``make ci`` on
another clone) gave SIGNOFF OPEN ``spa`` on its two pending goals alone and
SIGNOFF FAIL ``spa4`` on two items:

- ``antenna``: ``net14710`` on Metal3 at
  ``u_core.g_acc[2].u_acc_ram.u_macro/A_BIST_ADDR[2]``, cumulative ratio
  211.47 against 200. The router's own check read the same net at 195.84:
  it leaves out the metal that the macro pin holds inside the macro (the
  LEF's partial metal area on Metal2, 23.44 of the sign-off's ratio against
  2.36), so it cured the net only to its own limit. spa4's global routing
  now keeps a 15% margin below the antenna limits (``ANTENNA_MARGIN``,
  ``flow/groute.tcl``): 112 nets came within it and got a diode or a
  repair before detailed routing.
- own check ``spares``: ``spare_42_flop`` lay 7.6 um below working bank 3,
  inside the 10 um that the check keeps clear. Its cluster point stood
  30 um clear, and legalization in the crowded channel between accumulator
  bank 3 and working bank 3 pushed the flop 16.6 um up. A clearance of 40 um
  for the points dropped 14 clusters from the narrow channels and left a
  control register 341 um from a spare, against 250 um, so the points keep
  30 um; instead the placement stage moves a spare cell that legalization
  left within 12 um of a macro straight away from it onto the nearest row,
  sets it firm and legalizes the rest around it (``flow/detail_place.tcl``).
  In the new layout three cells of cluster 42 moved (the flop and a tie
  by 7.56 um, a tie by 3.78 um), and the spares check passed with every
  control register within 213.2 um of a free spare of each kind.

Neither change touches ``spa``: it has no spare cells, and its routing keeps
no antenna margin, so its layout was built again with the same DEF.

In the final ``spa4`` layout the post-route ECO was refused: rerouting
detoured a net that it had not touched (230% of the flow's 1.1 ns slew
bound), so the routed database stands, at 83% of the bound with 9 pins past
the repairs' 30% margin. Its sign-off record was renewed before the last
run (``signoff run --only ... --record``: setup +0.533 to +0.799 ns, power
64.54 to 62.76 mW).

``make signoff-spa4`` on a fresh clone of 3520b1c gave::

    SIGNOFF PASS spa4: 31 passed; not applicable: rebuilt, levels, faults
    nothing pending (every own check passed: scan flush, reset X, clock tree,
    idle power, utilization, TopMetal2, placed checks, spares; record 20 of 20)

and the same clone laid ``spa`` out again to DEF 5741ad36..., the one that
the first run judged.
