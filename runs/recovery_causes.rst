Causes of the added cells and the clock power of release 1.1
============================================================

Release 1.2 must hold the function of 1.1 with 10% less standard-cell power
(40.360 mW at typical on the workload, own check), 20% less clock network
power (15.744 mW) and at most 4,700 cells added after synthesis (9,379 now).
Before changing the flow we counted where the added cells and the clock
power come from in the 1.1 layout, with two new scripts that can be run
again on every new layout.

Inputs and runs
---------------

The 1.1 layout is the ECO on the routed database of release 1.0. The runs
read copies of one build of the release steps, made by the 1.1 flow on
commit 99efd8b:

- the 1.0 synthesized netlist, from which the 1.0 layout was built (38,765
  standard cells), and the 1.1 one (38,676);
- every stage database of the 1.0 layout (``build/pnr/*.odb``, routed DEF
  SHA-256 9089355c...3601) with the stage logs;
- the ECO database of 1.1 (``build/eco1/pnr/final.odb``) and its log. Its
  DEF has SHA-256 64f27cb1...838a, which the sign-off report of the same
  build names. The release record gives a3e87e09...631c for the ECO DEF of
  the release run, so this copy comes from another run of the same steps.
  Its cell count (48,055) and its own power figures are those of the
  release;
- the typical extraction of that sign-off run and the log of its own power
  check.

``tools/added_cells.py`` lists the instances of each stage database in
its own layout session (``tools/added_cells.tcl``) and compares
consecutive stages by instance name, with fill and tap cells left out. It
groups the added cells by name and cell type, reads the repair figures of
each stage log, and checks that the step counts add up to the placed count
less the synthesized count. It took 4.9 s for 13 databases::

    ADDED_SYNTH=build/synth/spa.v ADDED_LAYOUT=build/pnr \
    ADDED_AFTER=eco1=build/eco1/pnr/final.odb \
    ADDED_WORK=build/added_cells ADDED_OUT=build/added_cells.txt \
    python3 tools/added_cells.py

For the activity, the workload was simulated again on the 1.1 netlist as the
own power check runs it (the simulator, zero delay, seed 1, 4 threads) with
``+dump=`` to a VCD in the build folder. It took 59 s and printed the same
window as in the check (``load_from_ns 2682``, ``load_to_ns 181553``, 1,090
pair cycles, BENCH PASS). ``scripts/clock_power.py`` then runs
``scripts/clock_power.tcl`` in a layout session at typical with the check's libraries,
the sign-off's typical extraction and that dump. It walks each clock from
its port through buffers, inverters and clock gates to the register and
macro clock pins and reports the power of every cell on the way. A second
session runs the own clock tree script at slow for clock pins, insertion and
slew. It took 35 s::

    CHECK_DEF=build/eco1/pnr/final.def CHECK_SDC=constraints/func.sdc \
    TECH_LEF=... CELL_LEF=... MACRO_LEFS=... RC_FILE=... RCX_RULES=... \
    CLOCK_VCD=build/clock_power/workload.vcd CLOCK_SIM_LOG=build/clock_power/workload.sim.log \
    CLOCK_SPEF=build/eco1/signoff/full/parasitics/typ_1p20V_25C.spef \
    CLOCK_CHECK_LOG=build/eco1/signoff/checks/idle_power.log \
    CLOCK_TYPICAL_LIBS="..." CLOCK_SLOW_LIBS="..." \
    CLOCK_WORK=build/clock_power CLOCK_OUT=build/clock_power.txt \
    python3 scripts/clock_power.py

``make breakdown`` runs both scripts on the layout in ``build/pnr``, with
the workload simulated on its netlist. The slow libraries were the kit's, as
the 1.1 own check read them. Both
scripts stop with "cannot run" and exit 1 on a missing database, log,
netlist, dump, bench figure or Liberty file and on a log or report line
that they cannot parse. Each was seen to do so: a layout folder without
``repair.odb``, a ``groute.log`` whose ``RSZ-0038`` line was reworded, a
missing dump, a bench log without BENCH PASS, and an own check log without
its clock line.

Added cells
-----------

The 1.1 layout has 48,055 cells against 38,765 in the netlist that the
layout was built from, 9,290 more. The 1.1 netlist has 89 cells fewer,
because synthesis of the patched sources restructured other units, and the
ECO took only its 60 patch cells from it. That gives the 9,379 of the
recovery target. By step::

    step       cells before  added  removed  replaced  cells after  area    area change
    scan              38765      0        3      5944        38762  688409        86257
    gpl               38762   8103     2972       555        43893  727467        39059
    place             43893   1044      106       233        44831  734915         7448
    stitch            44831     16       10         0        44837  734977           62
    cts               44837   1340        0         0        46177  759216        24239
    repair            46177    946      146      1929        46977  768112         8896
    groute            46977   1046       19       458        48004  778249        10137
    droute            48004     13        0         9        48017  778405          156
    eco1              48017     61       23         0        48055  778708          303

In the 1.1 layout the 9,290 are 12,438 cells added by the flow less 3,148
synthesized cells removed, 2,972 of them by the timing-driven placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Called for by
     - Cells
     - Area (um2)
   * - ``rebuffer``, global placement
     - slew, load and fanout in the placer's timing-driven repair
     - 7,977
     - 57,946
   * - ``rebuffer``, global routing
     - setup
     - 40
     - 343
   * - ``clkbuf``
     - clock tree
     - 949
     - 21,336
   * - ``fanout``
     - fanout limit of 8 (Liberty)
     - 1,130
     - 8,341
   * - ``load_slew``, ``max_cap``
     - slew and load limits less the 20% margin
     - 677
     - 10,295
   * - ``hold``
     - hold, 0.1 ns margin
     - 552
     - 7,353
   * - ``tie``
     - ties of the macros' mask and delay pins
     - 524
     - 3,803
   * - ``input``, ``output``
     - ports (``buffer_ports``)
     - 382
     - 4,405
   * - ``remap``
     - setup (logic rebuilt)
     - 137
     - 1,413
   * - ``aclk_delay``
     - aclk held to the clk arrival
     - 9
     - 131
   * - ``eco1_*``
     - the 1.1 change and one fanout buffer
     - 61
     - 521
   * - synthesized cells removed
     -
     - -3,148
     -

Every count by name equals the count that the stage log gives for the same
command, but one: global routing added 925 repair buffers by name against
926 in the log, since setup repair removed 7 buffers in the same step. The
placer prints areas and no count. Its own figure (``GPL-1013``, +89,998
um2, +11.30%) is more than twice the cell area that the databases give for
the step (+39,059 um2). We did not trace the difference.

Lines from the logs behind the largest groups::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 97380.665 um^2 (+12.22%)
    [INFO GPL-0106] Timing-driven: worst slack 7.986724e-10
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0051] Resized 1779 instances: 861 up, 0 up match, 918 down, 0 VT
    [INFO RSZ-0035] Found 371 fanout violations.

Hold repair also turned 167 of the 203 input port buffers and 67 rebuffers
into delay cells. Of all hold and delay cells, 423 sit in front of the
macros' data inputs (``A_DIN``, ``B_DIN``), 226 in front of register D pins
(161 of them input port buffers) and about 55 on scan shift paths (SCD).

Clock network power
-------------------

The clock network of the 1.1 layout has 988 cells and takes 15.744 mW at
typical on the workload: 8.187 mW internal, 7.557 mW switching, 0.001 mW
leakage. The cell sum equals the clock group of the same run and the own
check's figure (15.744 mW, difference 0.00%), since both read the same
netlist, extraction, libraries, dump and window.

.. list-table::
   :header-rows: 1

   * - Figure
     - clk
     - aclk
   * - cells (gates)
     - 962 (24)
     - 26 (6)
   * - leaf cells
     - 758
     - 9
   * - clock pins at slow (own check's count)
     - 5,901
     - 55
   * - levels from the port to the leaf cells
     - 6 to 11
     - 11
   * - insertion at slow (ns)
     - 1.735
     - 1.618
   * - largest slew at slow (ns)
     - 0.173 at ``g_wm[1].u_wm_ram.u_macro/B_CLK``
     - 0.122

The walk also meets the 12 BIST clock pins of the macros, which the own
check does not count as clock pins. The 767 leaf cells take 10.867 mW
(69.0%), and levels 9 and 10 alone 11.43 mW. By cell type, ``buf_8`` takes
8.262 mW in 477 cells, ``buf_16`` 4.097 mW in 120 and ``buf_4`` 3.158 mW in
296. Wires carry 39% of the switching power, pins the rest. Of the leaf
cells, 391 ``buf_8``, 48 ``buf_16`` and 277 ``buf_4`` drive 8 clock pins
each, the Liberty fanout limit that ``flow/cts.tcl`` gives the clusters.
The tree builder's log gives 92.5 ps at the registers as the slew that the
leaves aim at.

The root gate carries 97.7% of the clock power (866 cells, 15.381 mW), and
its output toggles at 96.7% of the rate of its input during the workload.
The 29 inferred gates (23 in ``u_bist``, 6 in ``u_regs``) hold 6 registers
each and stayed closed for the whole window, so their subtrees took under
0.1 mW together. The cells ahead of the root gate and the aclk tree take
0.312 mW. The most costly nets are the two ``inv_16`` trunks at level 5,
with 2.1 and 2.0 mm of wire (313 and 256 fF) and 69 and 59 uW.

Causes
------

- Timing-driven global placement removed 2,972 synthesized buffers and
  inverters and put in 8,103 rebuffers, a net 5,131 cells or 55% of the
  9,290. After both of its repair passes it reported +0.799 ns of worst
  slack, and 7,977 of these cells (57,946 um2) are still in the layout.
- The layout holds 1,807 buffers named for limits: 1,130 for fanout and 677
  for slew and load. The fanout limit is the Liberty's 8, with 268
  violations at the repair after the clock tree and 371 on global routes.
  Slew and load are repaired with 20% of each limit kept in hand
  (``LIMIT_MARGIN``). Setup repair names most of its buffers in the same
  way: the logs put 105 of the 378 repair buffers after the clock tree and
  542 of the 926 on global routes under setup repair.
- Setup repair after the clock tree found no failing endpoint (+0.463 ns at
  its start) and still resized 1,779 cells, added 105 buffers and rebuilt 85
  cones (124 cells).
- One tie cell stands for each mask and delay pin of the macros: 512 on
  ``A_BM`` and ``B_BM`` and 12 on ``A_DLY`` and ``B_DLY``.
- Hold repair at a 0.1 ns margin added 552 cells and turned 234 others into
  delay cells. Most sit ahead of the macros' data pins (423), whose hold
  time reaches 1 ns at slow. Scan shift paths take about 55.
- Every switching port has its own buffer (382 cells), and 167 of the input
  buffers became delay cells for hold from ports with 0 ns minimum input
  delay.
- Leaf buffers of sizes 4, 8 and 16 drive 8 clock pins each and take 69% of
  the clock power. The tree aims at 92.5 ps at the registers, while the
  largest slew on the built tree is 0.173 ns at slow, and insertion (1.735
  ns) is 0.97 ns under its limit.
- The clock gates do not gate at full load. The root gate is open 96.7% of
  the window, and the inferred gates cover 172 register bits.

What was tried on these causes, and with what result, is in
``runs/recovery_layouts.rst``.

Not checked
-----------

- The placer's area figure is not reconciled with the databases.
- Power at the slow and fast corners, and glitch power, since the dump
  comes from a simulation without cell delays.
- The logic power (24.617 mW) was not broken down.
- Hold and delay cells were classed by the pins where their paths end, not
  by the endpoint that the repair mended.
