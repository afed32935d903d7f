Layouts of release 1.2
======================

Release 1.2 is a new layout of the 1.1 function in the outline, pins and
clocks of 1.1. We started from the causes in ``runs/recovery_causes.rst``
and judged each change on a whole layout, since the flow reaches a routed
database in two to three minutes. Every run below is a full flow from the
same synthesized netlist (38,507 cells, the 1.1 sources with the sign-off's
libraries), on 4 threads, each in a work tree of its own.

Figures are the flow's own: worst setup slack at the slow corner and worst
hold slack at the fast corner after routing and the routed ECO, placed
cells less synthesized cells with fill left out, and standard-cell area.
Power is the own power check (``make check-idle-power``) at full load and
typical, on the check's own extraction of the routed layout, which reads
0.6% above the sign-off's: the 1.1 layout gives 40.616 mW (clock network
15.964 mW) on it, against 40.360 mW (15.744 mW) on the sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run it names
     - Setup / hold (ns)
     - Cells added
     - Area (um2)
     - Power / clock (mW)
   * - L0
     - the 1.1 flow with the sign-off's libraries in every stage
     - +0.817 / +0.058
     - 8,044
     - 759,940
     - not run
   * - L1
     - L0, timing-driven placement leaves the netlist alone
     - +0.607 / +0.057
     - 8,287
     - 766,296
     - 37.968 / 13.328
   * - L2
     - L1, repair margins of 0 and 10% in place of 10 and 20%
     - +0.235 / +0.052
     - 7,860
     - 762,418
     - not run
   * - L3
     - L0, placement price of area per period 0.5, slack spent on area
     - +0.133 / +0.072
     - 9,025
     - 764,601
     - not run
   * - L4
     - L0, bank regions
     - +0.820 / +0.086
     - 8,309
     - 767,058
     - not run
   * - L5
     - L4, repairs buffer no net against crosstalk
     - +0.404 / +0.070
     - 8,501
     - 768,576
     - not run
   * - L6
     - L5, placement for clock power
     - +0.601 / +0.084
     - 7,674
     - 757,779
     - 37.478 / 12.763
   * - L7
     - L6, macro clocks 1.0 ns ahead, a tie cell for each load
     - -0.543 / +0.057
     - 8,366
     - 769,126
     - not run
   * - L8
     - L6, a tie cell for each load, tree slew aim 0.2 ns
     - -0.315 / +0.053
     - 7,942
     - 758,025
     - check could not run
   * - L9
     - L6, no non-default rule on the tree
     - +0.602 / +0.066
     - 7,674
     - 757,610
     - 37.485 / 12.772
   * - L10
     - L9, sink clusters of 60 um at most, no size-16 cells in the tree
     - +0.817 / +0.073
     - 8,048
     - 760,145
     - 38.486 / 13.789
   * - L11
     - L6, size-2 buffers for the sink clusters
     - +0.109 / +0.066
     - 7,896
     - 751,902
     - 35.410 / 10.897
   * - L12
     - L6, size-4 leaf buffers that drive registers alone take size 2
     - +0.658 / +0.079
     - 8,120
     - 757,067
     - 35.686 / 11.147
   * - L13
     - L12, with the repairs against crosstalk again
     - +0.836 / +0.036
     - 8,087
     - 759,989
     - 36.656 / 12.051
   * - L14
     - L13, placement density 0.8
     - +0.654 / +0.070
     - 9,320
     - 768,213
     - 35.618 / 11.130
   * - L15
     - L13, aclk's loads split, leaf buffers of every size that drive
       registers alone over up to 120 um take size 2, a tie cell for each
       load, macro ties shared by eight pins
     - +0.683 / +0.048
     - 8,419
     - 763,184
     - 37.262 / 12.577
   * - L16
     - L15, spare slack given to smaller cells
     - +0.685 / +0.045
     - 8,481
     - 760,582
     - 37.043 / 12.569
   * - L17
     - L12, aclk's loads split under two buffers
     - +0.347 / +0.078
     - 7,753
     - 754,745
     - 35.639 / 11.153
   * - L18
     - L17, the accumulator's sum registers in the bank regions
     - +0.620 / +0.029
     - 7,678
     - 752,838
     - 35.287 / 10.939
   * - L19
     - L18, spare slack given to smaller cells
     - +0.621 / +0.078
     - 7,727
     - 752,394
     - 35.246 / 10.949
   * - L20
     - L19, BIST bus nets on Metal4 to TopMetal1
     - +0.276 / +0.058
     - 7,955
     - 749,988
     - 35.746 / 11.503
   * - L21
     - L19, a tie cell for each load
     - +0.287 / +0.031
     - 8,117
     - 758,134
     - not run
   * - L22
     - L19, synthesis puts a buffer behind the tie for each eight loads
     - +0.257 / +0.022
     - 7,789 (39,121 synthesized)
     - 758,604
     - not run

   * - L23
     - L19, every pin placed where release 1.1 has it (release layout)
     - +0.704 / +0.098
     - 7,772
     - 753,856
     - 36.200 / 11.820

Runs that change one thing move the cell count by up to 400 either way
through the placement alone (L6 against L12, L17 against L18), so only the
larger moves are read as effects. L8's power check stopped on a clock net
without parasitics.

What decided
------------

- Libraries. With the sign-off's libraries in every stage (L0) the worst
  setup path moved from the accumulator's read path to the 64-bit add that
  follows it, from the capture registers ``g_acc[2].u_acc_ram.q[33]`` to
  ``u_accum.sum[2][*]``, and the tree builder already took size-4 leaf
  buffers where 1.1 had sizes 8 and 16.
- Timing-driven placement. Leaving the netlist alone there (L1) moved the
  same buffering into the repair after placement, which found 639 slew and
  373 load violations, and cost setup. Lower repair margins (L2) saved 430
  cells for 0.37 ns of setup, and a lower price of area (L3) added cells.
  The placement's own repair stays as it was.
- Bank regions. A strip at each macro's pin edge holds its capture,
  write-data and address registers (L4), and from L18 the accumulator's
  sum registers too, so that the add sits between the macro and its
  registers. L18 gave +0.620 ns against +0.347 ns for L17 without them.
- Crosstalk repair. The sign-off has no crosstalk check. With the repairs
  against crosstalk off, the L12 layout takes 35.686 mW and 11.147 mW in
  its clock network, against 36.656 and 12.051 mW with them on (L13), so
  they stay off.
- Placement for clock power (L6), which draws the registers of a leaf
  together, saved 830 cells and won back 0.2 ns of the 0.42 ns of setup
  lost in L5.
- Leaf buffers. After the tree is built, a size-4 leaf buffer that drives
  register clock pins alone takes size 2 (L12). That cut the clock network
  from 12.763 to 11.147 mW at the same setup. Size-2 sink buffers in the
  tree builder itself (L11) cut more but lost 0.5 ns of setup, and a slew
  aim of 0.2 ns (L8) broke the port timing and added 500 hold cells. A
  tree without non-default rules (L9) changed nothing, and smaller sink
  clusters without size-16 cells (L10) added 300 tree cells and 1 mW.
- Ties and macro clocks. A tie cell for each constant load (L7, L15, L21),
  which would take the place of the buffers behind the one tie of the
  unreset flip-flops' reset pins, gave more cells once placed. Sharing one
  tie among eight macro mask pins was undone by the later repairs, which
  give each macro pin a tie of its own. Macro clocks 1.0 ns ahead of the
  registers (L7) missed setup and added 800 hold cells at the capture
  registers, so the lead stays at 0.5 ns.
- Density 0.8 (L14) added 1,200 cells and 8,000 um2.
- Spare slack for smaller cells (L16, L19) saved up to 2,600 um2 and 0.2 mW
  and fixed hold at the fast corner from +0.029 to +0.078 ns in L19.
- aclk. The aclk pin has nine loads, and the balance chain drove all nine
  from its last buffer, over the fanout limit, in a sign-off of L12's
  layout (``electrical``: ``aclk_delay11671/X`` 9, at most 8). From L17 two
  buffers of one size share them ahead of the chain.
- BIST bus on the upper layers (L20) saved 2,400 um2 but lost 0.35 ns of
  setup and added 230 cells. A buffer behind the tie for each eight loads
  in synthesis (L22) was taken out again by placement.
- Pins. From L19 on the pins were placed anew, which moved them with the
  netlist, so L23 places each pin where 1.1 has it from a table written from
  the 1.1 routed DEF. L23 is the release layout.

The targets for power are met by L23 (own extraction 36.200 mW in standard
cells, 11.820 mW in the clock network; the release record gives the
figures on the sign-off's extraction). Those for added cells (at most
4,700) and cell area (at most 740,000 um2) are missed by every run, and
stand on the pending list with the best figures: 7,674 cells (L6) and
749,988 um2 (L20), or 7,772 cells and 753,856 um2 for the release layout.
What limits both is in ``runs/release_1_2.rst``.

Not checked
-----------

- Power was measured on the layouts that came near the targets. The others
  were judged by cells, area and setup alone.
- The flow's slack was not compared with the sign-off's on every run. The
  sign-off read L12's layout at +0.526 ns setup and +0.064 ns hold, against
  the flow's +0.658 and +0.079 ns.
- Synthesis with clock gates for power was tried and gave gates for 138
  register bits, as the present script does for 172, so it was not pursued.
