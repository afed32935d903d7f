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
