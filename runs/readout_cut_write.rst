A write cut by aresetn, the first edge after the fall, and spa's layout figures
===============================================================================

Three items on the RTL and layout that both levels share: a ``READOUT``
write whose valids change at the edge at which ``aresetn`` falls, the
outcome of a write accepted at the first edge after the fall, and the cell
area and cells added of ``spa``, which the reset mend
(``runs/readout_reset_faults.rst``) had left above the figures listed before
it. This record gives the faults, the mend, the tests that fail before it
and pass after it, and the layouts of both levels.

Fault 1: the valids at the accepting edge
-----------------------------------------

After the reset mend the command registers of ``spa_regs``
(``ctrl_enable``, ``readout_toggle``, ``readout_beam``, ``clear_toggle``)
loaded on ``write_accept``, which holds ``axi_awvalid`` and ``axi_wvalid``.
A master whose AXI registers take the same ``aresetn`` drops its valids as
the reset falls. At the accepting edge N the valids could then change
within the aperture of each command register, and each register could
settle on its own: the toggle flipped with the beam old, or half written.
The compute domain's copy of the register domain's state still read it up
at the next edge of ``clk``, so the readout took the beam that the registers
showed and read and cleared its 256 bins.

Test: ``test=cut_write`` (and the end of ``test=readout_response``) takes a
readout of beam 1, presents ``READOUT`` = 2, and with the write ready up lets
``aresetn`` fall 20 ps before edge N with both valids unknown until 20 ps
after it. It checks every cycle that the result stream's and the AXI ports'
outputs are known, and after the reset that ``READOUT`` reads 1, ``STATUS``
shows no readout and no word comes. The RTL's if statement takes an unknown
enable as false, so only a netlist shows the fault: ``make bench-cut-write``
runs the case in four states on the synthesized netlist. On the netlist of
the RTL before the mend, with this bench, it failed::

    FAIL cycle 632 (4751000 ps): unknown at the ports after the cut write: res_valid x res_last x ...
    FAIL cycle 703 (5285000 ps): READOUT after the cut write (0x08) reads 00000000, expected 00000001 under mask ffffffff
    NOTE cycle 1359: 728 cycles with unknowns at the ports after the cut write

Mend: the compute domain takes the commands from copies
(``command_enable``, ``command_readout``, ``command_beam``,
``command_clear``) that load one edge of ``aclk`` after the command
registers, and only while the early reset as taken at an edge
(``early_edge_n``) is high. If edge N took the early reset, the copies hold
the old command. If it did not, the possibly mixed command reaches the
compute domain at the edge of ``clk`` after edge N + 1, when that domain's
copy of the register domain's state has fallen (two edges of ``clk`` after
the fall at the latest), and the difference is absorbed there without a
command. A command loaded cleanly is handed over whole. After the mend
``bench-cut-write`` passes on both levels' netlists, and
``bench-cut-write-fault``, which synthesizes the RTL with the copies taken
out (``tests/faults/cut_write_handover.patch``), fails with unknowns at the
ports.

The handover costs the compute domain two edges of ``clk``: a command acts at
the third edge after its accepting edge, where it acted at the first. The
readout's last word comes 264 cycles after the accepting edge (measured in
``test=axi``; 262 before), and the workload's readouts end 817 cycles after
their dwell's last sample in ``spa`` and 628 in ``spa4``, within the 830 and
647 that the interface specification allows. Two consequences are kept in
the RTL:

- A read would see a command before it acts if the next edge of ``aclk``
  accepted it. The read ready stays closed for that edge while a ``READOUT``
  or ``CLEAR`` command is on its way (``read_open``), so a read accepted at
  any later edge than the write still sees it. ``test=axi`` presents
  ``STATUS`` and ``FRAME_DROPS`` reads one cycle behind a ``READOUT`` and a
  ``CLEAR`` write and expects them accepted two edges of ``aclk`` after the
  write and showing the command; with the read wait taken out it failed
  four times (accepted after one edge, ``STATUS`` without the readout,
  ``FRAME_DROPS`` not cleared).
- BIST raised between the accepting edge and the request's arrival now
  meets the request in the compute domain. The readout takes the request's
  beam also then, so ``READOUT`` reads the beam of every request that
  answered OKAY, as the interface specification says; the readout's
  assertion that a request finds no readout pending or running no longer
  excludes the BIST flush.

Fault 2: a write accepted at the first edge after the fall
----------------------------------------------------------

The documents said that a write accepted at the first edge after
``aresetn`` falls is taken. With a master that takes ``aresetn`` on
``aclk``, and so holds its valids to its first edge after the fall,
``response_held_valids`` in ``test=readout_response`` lets ``aresetn`` fall a
quarter period of ``clk`` after the edge of ``aclk`` before N, after the
edge of ``clk`` between them, after N and after N + 1. On the RTL before the
mend the write was ignored with the first fall and taken with the second
and third, six failures such as::

    FAIL cycle 41313 (310672000 ps): READOUT write held through the fall of aresetn after edge 41278, accepted at edge 41279: STATUS 00000024, expected no readout

With the mend the outcome is one rule: a command accepted at edge N is
taken whole if ``aresetn`` falls after the edge of ``clk`` that follows N,
and ignored whole if it falls before, so a write accepted at the first edge
after the fall is always ignored. The test expects that at all four points,
and ``response_register_reset`` and ``reset_during_command`` (``test=resets``)
expect it for the master that drops its valids at the fall. The interface
specification (AXI4-Lite, Readout request and response, Resets), the
specification (Clocks, resets and gating) and the integration notes state
it.

Item 3: spa's cell area and cells added
---------------------------------------

Before the reset mend ``spa`` stood at 759,330 um2 of cell area and 8,285
cells added after synthesis, on release 1.2's wire settings. The mend's
layout timed its wires as sign-off does from the clock tree on and came to
762,861 um2 and 8,651. Two causes, read in ``make breakdown`` of the first
layout of this change:

- Estimates: repairing against the sign-off's wires before routing sizes
  up more of the logic. ``spa`` now repairs on nominal estimates
  (``ESTIMATE_CORNERS`` empty) and still extracts its routed wires as
  sign-off does (``WIRE_CORNERS``), and the post-route ECO repairs what they
  show, with its own margins for ``spa``: setup below 0.85 ns and hold below
  0.11 ns in the flow, which reads about 0.06 ns more setup and 0.02 ns more
  hold than sign-off. Alone this gave 761,660 um2 and 8,531 cells added.
- Ties: the repair gives each constant macro pin a tie cell of its own, 524
  of them for the mask pins of the eight macros and their delay pins. The
  placement stage now drives each group of up to 8 such pins along a
  macro's edge, the Liberty fanout limit, from one tie cell, whose net is
  kept whole by dont_touch: 72 tie cells.

Layouts
-------

Both levels were laid out again from synthesis. The flow's figures are at
the slow corner for setup and the fast one for hold, on the extracted wires
as sign-off takes them; the sign-off's come from ``signoff run --only`` with
slack, electrical and power on the same DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns), power
     - Cells, cell area (um2)
   * - ``spa``, nominal estimates for the repairs and the tree, ties as
       before, ECO at 0.1 ns (first RTL of this change)
     - +0.131 / +0.023
     - not run
     - 47,219, 761,660
   * - ``spa``, nominal estimates for the tree too, ties by 8, ECO at 0.85
       and 0.11 ns
     - +0.690 / +0.115
     - +0.755 / +0.076, 53.11 mW (clock 13.24)
     - 46,604, 757,951
   * - ``spa``, tree on the sign-off's wires, ties by 8, ECO sizing only
       (final)
     - +0.663 / +0.109
     - +0.702 / +0.087, 50.93 mW (clock 11.35)
     - 45,924, 750,104
   * - ``spa4``, settings of 2.1, final RTL
     - +0.592 / +0.083
     - +0.740 / +0.074, 62.92 mW
     - 54,343, 854,249

The tree on nominal estimates took 1,563 buffers, mostly buf_2, against
1,068, mostly buf_4, on the sign-off's wires, and 1.9 mW more clock power;
the tree is now built on the sign-off's wires in both levels. With that tree
the ECO's setup repair below 0.85 ns first added 995 buffers, whose
rerouted nets broke the slew and load limits, and the ECO was refused; it
now sizes and swaps cells only. In the final ``spa`` layout it sized 71
cells and added 39 hold cells: setup rose from +0.493 to +0.663 ns and fast
hold from +0.041 to +0.109 ns in the flow, and the rest of the setup stands
on framer paths of about 30 cells. ``make breakdown``'s count of the final
layout: 7,220 cells added after synthesis (72 macro ties, 1,068 clock tree
cells, 617 hold cells, 382 port buffers), and 688,547 um2 of scan flip-flops
and synthesized logic before layout. ``spa4``'s settings are those of its
layout before; its DEF is the same under both flow changes.

Against the layout that it replaces, ``spa``'s sign-off setup fell from
+0.757 to +0.702 ns, within the record's 2 % of the period and above the
goal of 0.376 ns and the +0.559 ns listed before the reset mend; hold is
+0.087 ns, as before, and power 50.93 mW against 51.09.
A setting of the layout tool's own that weighs area less in the ECO's
repair was tried once and changed nothing, so it is not kept.

Whole sign-off
--------------

``make signoff`` on a fresh clone of 745ba8a, with empty build and home
folders, took 118 min beside ``make ci`` on another clone. It built both
levels to the DEFs above (``spa`` 661cca45..., ``spa4`` 4b300e58...) and
gave SIGNOFF OPEN ``spa`` (30 passed; open: goals, both on the pending list)
and SIGNOFF PASS ``spa4`` (31 passed), with every own check passing on both
and the record 21 of 21 and 20 of 20. ``make ci`` on that commit failed the
saturation bench of both levels: the run preloads its drop counters right
after a ``CLEAR`` response, and the clear, which now acts two edges of
``clk`` after the response, cleared them. With a wait before the preload
(d718c21) ``make ci`` on a clean clone passed every step in 1,857 s.
