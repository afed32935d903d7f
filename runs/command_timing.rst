Command timing after the handover, and the layouts of the mend
=============================================================

The mend of the cut write (``runs/readout_cut_write.rst``) handed the
register domain's commands to the compute domain one edge of ``aclk`` after
they loaded. That made ``CTRL``, ``READOUT`` and ``CLEAR`` act at the third
edge of ``clk`` after the accepting edge, after the write response could be
taken, where the interface specification had given the first. This record
gives the fault, the mend, the tests that fail before it and pass after it,
and the layouts of both levels.

Fault: two more edges for every command
---------------------------------------

With the handover, on the RTL of 87ed2b2:

- a frame start taken by the port at the first or second edge of ``clk``
  after the edge that accepts a ``CTRL`` write still saw the old
  ``ENABLE``; the second of them is the edge that takes the write response;
- a ``CLEAR`` acted after its response: a drop counted at the edge of the
  response was cleared;
- the word of bin 255 of a readout came 264 cycles after the accepting
  edge, not 262, and up to 395 beside a commit, not 393; ``RO_PENDING`` was
  set at the third edge of ``clk``;
- a read presented one cycle behind a ``READOUT`` or ``CLEAR`` write was
  held one more edge of ``aclk`` (``read_open``).

Mend
----

``spa_regs`` now registers what a write does at the edge that raises the
write ready (``write_ctrl``, ``write_readout``, ``write_clear``,
``write_unmapped`` and two data bits, reset late), and the accepting edge
loads the command registers from these copies, from ``write_ready`` and from
``early_edge_n`` alone. None of them changes between edges of ``aclk``. AXI
has the master hold its valids, address and data from the edge that raised
the ready to the handshake, and drop its valids only in reset, so the live
valids take no part; an assertion of the RTL checks that an accepted write
has the valids and payload that raised the ready. The command copies and
the read wait are gone, and the compute domain takes the command registers
at the next edge of ``clk``, as before the handover.

A fall of ``aresetn`` about the edge that raises the ready can cut only the
copies and ``write_ready``. The compute domain would take such a command at
the third edge of ``clk`` after the fall, when its copy of the register
domain's state (``aclk_up_sync``) has fallen, so it is ignored whole. The
outcome at ``aresetn`` is now one rule: a write accepted at edge N is taken
whole if ``aresetn`` falls after the edge of ``clk`` before N, also when N is
the first edge after the fall and the master has dropped its valids, and
ignored whole if it falls before. The interface specification (AXI4-Lite,
Readout request and response, Where requests meet, Resets), the
specification (Clocks, resets and gating), the integration notes and the
design review (W3 to W5) state it.

Tests
-----

New checks in the bench, each run on the RTL before the mend (87ed2b2 to
aabe76a) with this bench in four-state simulation:

- ``test=axi``, ``ctrl_beside_frame_start``: a frame start at each edge of
  ``clk`` from 6 before to 6 after the edge that accepts a ``CTRL`` write,
  both ways; ``FRAME_DROPS`` tells which value it saw. Before the mend the
  starts 1 and 2 edges after saw the old value (4 failures).
- ``test=axi``, ``drop_beside_clear``: a drop swept across a ``CLEAR``
  write must be kept from the clear's edge on, at the edge of the write
  response too. Before the mend the drops counted 1 and 2 edges after the
  accepting edge were cleared (2 failures).
- ``test=axi``: bin 255 at exactly 262 cycles with the stream ready
  (measured 264 before the mend), and reads one cycle behind ``READOUT``
  and ``CLEAR`` writes accepted one cycle of ``aclk`` after the write (two
  before). ``test=races``: at most 393 cycles beside a commit.
- The reset cases of ``test=resets`` and ``test=readout_response`` expect
  the rule above (16 and 13 failures before the mend). The bench's AXI
  master now counts a write as accepted where the slave's write ready was up
  at the sample point before the edge, with or without the valids that it
  dropped at the fall.
- ``test=cut_write`` (also at the end of ``test=readout_response``) cuts a
  ``READOUT`` write twice, each time with ``aresetn`` falling 20 ps before
  the edge and both valids unknown from then to 20 ps after it: at the edge
  that would raise the ready (no ready, the command ignored, ``READOUT``
  still 1) and at the accepting edge (the readout of beam 2 taken whole).
  ``make bench-cut-write`` runs it in four states on the synthesized
  netlist of both levels: 0 cycles with unknowns at the ports. ``make
  bench-cut-write-fault`` synthesizes the RTL with the live valids back in
  ``write_accept`` (``tests/faults/cut_write_live_valids.patch``) and fails
  with unknowns at the ports, as required.
- The saturation run preloads its drop counters right after the ``CLEAR``
  response again, without the wait that the handover had needed.

A probe, not a test: with the fall 20 ps after the edge that raises the
ready and the valids unknown at it, the four-state netlist run fails
(``axi_awready`` unknown up to the next edge, then the readout's state and
``READOUT`` unknown), since the unknown copies load unknown command
registers and the root clock gate's enable stays unknown. The README lists
it with the reasoning why the circuit settles.

Before the bench changes, the mended RTL passed every run of the bench in
four states except those that expected the handover's timing; after them,
all twelve runs pass in both simulators on both levels, and the sign-off's
lock, design, bench, coverage and mutant checks pass on both levels. The
mutant draw of ``spa`` keeps two survivors, 11 and 103 (``frame_written``,
102 in the draw before), both caught by ``make mutant-tests``; that of
``spa4`` keeps 0, 22 and 98, as before.

Synthesis gives ``spa`` 38,662 cells and 601,387 um2 of standard cells
(38,704 and 602,145 before the mend), ``spa4`` 43,405 cells.

Layouts
-------

Both levels were laid out again from synthesis. Flow figures are the
finish stage's, at the slow corner for setup and the fast one for hold;
sign-off figures come from ``signoff run --only`` with slack on the same
DEF. Cells added are the sign-off's count, placed less synthesized.

.. list-table::
   :header-rows: 1

   * - Layout of ``spa``
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Cells, area (um2), cells added
   * - A: flow as before the mend
     - +0.456 / +0.111
     - +0.544 / +0.090
     - 45,818, 750,185, 7,156
   * - B: A, the repair's setup pass limited to few cells at a time
     - +0.493 / +0.102
     - not run
     - 46,531, 753,440
   * - C: A, the root gate locked beside the clk pin before global
       placement
     - +0.545 / +0.108
     - not run
     - 46,086, 752,802
   * - D: A, the root gate's enable net buffered alone at the tree stage,
       no wire over 400 um
     - +0.129 / +0.028
     - not run
     - 46,572, 756,690
   * - E: A, reset pins tied in groups of 8
     - +0.193 / +0.111
     - +0.248 / +0.044
     - 45,262, 743,541, 6,600
   * - F: E with C
     - -0.179 / +0.112
     - not run
     - 46,156, 756,666
   * - G: E, setup margin 0.4 ns before routing (final)
     - +0.832 / +0.110
     - +0.907 / +0.046
     - 45,498, 748,112, 6,836

What the runs showed:

- A missed the cell area listed for ``spa`` (750,104 um2) by 81 um2,
  although synthesis gave 758 um2 less. Its repair stage found one setup
  miss after the tree, the root clock gate's enable at -0.085 ns, and for
  it sized every cell together: 4,038 cells up, 9,094 um2 in the stage
  against 3,534 in the layout before, where nothing missed and the power
  recovery then gave 1,698 cells a smaller size. The enable net runs from
  an or4_1 placed by the gate's place in global placement, about 1.6 mm
  from the clk pin, to the gate, which the tree stage moves beside the pin;
  it crossed the die in the layout before as well, and met there.
- B, C and D went at that net. The repair limited to few cells left the
  miss and gave more area; locking the gate early and buffering the net
  took the miss away or nearly so, but each placement came out with more
  area elsewhere (2,000 to 6,500 um2 more in global placement or the tree).
  None is kept.
- E ties the reset pins of the 5,000 flip-flops without a reset in groups
  of 8, each group from a tie cell of its own, as ``spa4`` does since 2.0:
  622 tie cells (4,514 um2) in place of the tree of about 980 buffers that
  one tie for all had needed; against A, global placement added 927 fewer
  buffers and the tree 221 fewer cells. Its setup at sign-off, +0.248 ns, missed
  the goal of 0.376 ns on accumulator sum paths, which the post-route ECO's
  sizing did not reach.
- G keeps 0.4 ns of setup in the repairs before routing in ``spa`` (0.1 in
  ``spa4``): 4,571 um2 more than E, and setup at sign-off +0.907 ns.

G is the head's ``spa`` layout: cell area 748,112 um2 and 6,836 cells
added, both below the figures listed before (750,104 and 7,220) and still
above the goals (740,000 and 4,700); setup +0.907 ns against +0.702 before;
hold +0.046 ns against +0.087. ``make breakdown``'s count of G: 622 reset
ties, 953 clock tree cells, 742 hold cells, 382 port buffers and 84 macro
ties.

``spa4`` keeps its settings. Its layout on the new netlist has 53,774
cells and 848,911 um2 (54,343 and 854,249 before), setup +0.229 / hold
+0.060 ns in the flow and +0.240 / +0.063 ns at sign-off (+0.740 and +0.074
before). The layout before had met the same kind of single miss at the
root gate's enable (-0.141 ns) at its repair and sized every cell together
for it, +0.8% of area, which raised setup everywhere; on the new netlist
nothing missed there. The worst path now runs from
``u_accum.stage_index[4]`` through a chain of repair inverters into
``u_accum.power_pair[1][142]``. It was not changed.

Whole sign-off
--------------

Before it the records of both levels were renewed from the same DEFs
(``signoff run --only size,placement,routing,power,slack,constrained,exceptions,goals
--record``): sign-off power 50.39 mW for ``spa`` (50.93 before) and 62.13 mW
for ``spa4`` (62.92). ``make signoff`` on a fresh clone of 8487e5c, with
empty build and home folders, took 95 min beside ``.ci/run`` on another
clone. It built both levels to the DEFs above (``spa`` e9a93fd3...,
``spa4`` e2ea79d3..., the same as the working layouts) and gave SIGNOFF
OPEN ``spa`` (30 passed; open: goals, both on the pending list) and SIGNOFF
PASS ``spa4`` (31 passed), with every own check passing on both and the
record 21 of 21 and 20 of 20. ``.ci/run`` on a clean clone of 8487e5c passed
every step in 1,402 s.
