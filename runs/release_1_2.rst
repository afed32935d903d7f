Release 1.2
===========

Release 1.2 is a new layout of the function of release 1.1, in its outline
and with its pins, clocks, modes and port budgets, for lower power and area.
The layouts that led to it are in ``runs/recovery_layouts.rst`` (its layout
is L23 there), and the causes that they answer in
``runs/recovery_causes.rst``. This record gives the release run, its
verdicts and figures against release 1.1, the worst paths, the breakdowns
before and after, and what was not run.

Runs
----

The release run is ``make release`` on a clean checkout of commit 3425979,
with the build folder empty. It rebuilt release 1.1 from its release commit
in ``build/releases/1.1`` (routed DEF SHA-256 a3e87e09...631c, equal to the
release), synthesized and laid out release 1.2, ran the whole sign-off with
the release bars and the own checks, and then wrote and checked the
hand-off views. It took 42 minutes 39 seconds on 4 threads a run, beside a
CI run for 18 minutes of it. The routed DEF has SHA-256
1616600f046761db4507576a725bbe3b00cddc96c3291f7ea1e61315b0261b90.

``make release`` ends with exit 2, because the sign-off is not PASS: under
the release bars the two rows of the pending list count as failures. The
hand-off step ran all the same and passed.

Before it, ``make signoff SIGNOFF_ARGS=--record`` on commit ab7fd63 built
the same layout (routed DEF SHA-256
1616600f046761db4507576a725bbe3b00cddc96c3291f7ea1e61315b0261b90) in 40
minutes 45 seconds on 4 threads, beside CI and layout runs, and wrote
``runs/signoff.csv``. ``make handoff`` on that build took 5 minutes 29
seconds, and ``make breakdown`` and ``make checks-faults`` ran on it too.
The figures below are those of that run unless marked; the release run
judged a layout with the same DEF.

Verdicts
--------

::

    SIGNOFF FAIL spa (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    FAIL  goals        3 of 5 items passed, 0 s
            fail cell_area_um2: 7.5386e+05 (at most 7.4e+05) [open: 753,856 um2 against at most 740,000 ...]
            fail cells_added_after_synthesis: 7772 (at most 4700) [open: 7,772 cells added after synthesis ...]
    PASS  record       21 of 21 items passed, 0 s

Hand-off (``make handoff``, 5 checks and 12 spoiled copies)::

    PASS handoff_lef: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2
    PASS handoff_sdc: every SDC stands alone, and func times as the sign-off did
    PASS handoff_liberty: every corner's func model meets the port budgets and states the clock insertion
    PASS handoff_liberty_shift: every corner's shift model meets the port budgets and states the clock insertion
    PASS handoff_lef_frozen: the LEF equals the reference but for the dropped lines

The two pending rows are the targets of this release that were missed
(see Targets of release 1.2). Every other check of the sign-off passed, 30
of them with ``record`` against ``runs/signoff.csv``, and the frozen check
held ports, pins, pin order and outline to the routed DEF of release 1.1,
rebuilt from its release commit (0 changes in each). Under the release bars
the sign-off ran the DRC deck's 590 main rules only (it skips the extra
rules above 10,000 cells), with 0 markers; the run on ab7fd63 ran all 862
rules, also with 0 markers.

On the same clean checkout, ``make signoff`` without the release bars then
judged the same layout (nothing was rebuilt) and gave::

    SIGNOFF OPEN spa (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

with all 862 DRC rules and 0 markers, and every own check passing again.

Own checks::

    scan_flush   pass  8 of 8 chains flush, 5944 of 5944 scan flip-flops on them
    reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree   pass  insertion aclk 1.553 ns, clk 1.574 ns at slow (at most 2.7 ns)
    idle_power   pass  idle 0.547 mW is 1.52 % of full load 35.938 mW in standard cells at the
                       typical corner (at most 15 %), standard cells 35.938 mW at full load (at
                       most 36.3 mW), clock network 11.585 mW at full load (at most 12.6 mW)
    utilization  pass  starting 45.81 % (46 % wanted), 47.94 % in the layout, core 1.300 : 1
    topmetal2    pass  0 shapes on TopMetal2 in spa, 0 TopMetal2 spacing violations (TM2.bR)
    placed       pass  62 items passed, 2 faults caught

``make checks-faults`` on the same layout, at commit f990db7 (after the
release commit only the fault for the power limits changed, see below),
caught every bad input, each with a figure::

    fault scan_flush caught: FAIL scan_flush: 7 of 8 chains flush, 4963 of 5944 scan flip-flops on them
    fault reset_x caught: FAIL reset_x: unknown control output samples after reset: rtl 0, netlist 401, in netlist
    fault clock_tree caught: FAIL clock_tree: insertion aclk 1.553 ns, clk 1.574 ns at slow (at most 2.7 ns); clock-path slew 0.277 ns at most (func slow clk); 6 misses, ...
    fault idle_power caught: FAIL idle_power: idle 28.384 mW is 76.45 % of full load 37.127 mW in standard cells ...
    fault clock_power caught: FAIL idle_power: ... standard cells 53.720 mW at full load (at most 36.3 mW), clock network 28.981 mW at full load (at most 12.6 mW)
    fault utilization caught: FAIL utilization: starting 68.63 % (46 % wanted), 71.83 % in the layout, core 1.948 : 1; ...
    fault topmetal2 caught: FAIL topmetal2: 4 shapes on TopMetal2 in spa, 1 TopMetal2 spacing violations (TM2.bR)

The fault for the new full-load limits (``clock_power``) widens every clock
tree cell to size 16. Its first form found no tree cell in the indented
DEF and stopped, and its second kept the routed wires, which the wider
cells short, so the check could not extract and the fault was missed. In
its third form the signal routing is left out and the check estimates the
wires. The release commit holds the second form; commits bc88a4f and
f990db7 hold the third.

Targets of release 1.2
----------------------

Measured as for 1.1, on the same workload, corner and basis. The own power
check reads the sign-off's typical extraction of the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Target
     - Release 1.2
     - Met
   * - standard-cell power, full load, typical (own check)
     - 40.360 mW
     - at most 36.3 mW
     - 35.938 mW (-11.0%)
     - yes
   * - clock network power (same check)
     - 15.744 mW
     - at most 12.6 mW
     - 11.585 mW (-26.4%)
     - yes
   * - cells added after synthesis (placed less synthesized)
     - 9,379
     - at most 4,700
     - 7,772 (46,271 placed, 38,499 synthesized)
     - no, pending
   * - standard-cell area
     - 778,708 um2
     - at most 740,000 um2
     - 753,856 um2 (-3.2%)
     - no, pending
   * - worst setup slack, functional, slow corner
     - +0.611 ns
     - at least +0.376 ns
     - +0.530 ns
     - yes
   * - power on the workload, typical (sign-off, recorded)
     - 55.53 mW
     - none
     - 50.98 mW (-8.2%)
     - recorded

Targets of the specification
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - setup slack, func, slow / typical / fast (ns)
     - 0
     - +0.611 / +1.761 / +2.286
     - +0.530 / +1.656 / +2.285
   * - hold slack, func, slow / typical / fast (ns)
     - 0
     - +0.219 / +0.131 / +0.067
     - +0.262 / +0.181 / +0.089
   * - setup slack, shift, slow / fast (ns)
     - 0
     - +13.548 / +17.501
     - +13.549 / +17.609
   * - hold slack, shift, slow / fast (ns)
     - 0
     - +0.219 / +0.067
     - +0.262 / +0.089
   * - clock insertion at slow, clk / aclk (ns, own check)
     - 2.7
     - 1.735 / 1.618
     - 1.574 / 1.553
   * - clock pin slew at typical (sign-off)
     - 150 ps
     - 76.1 ps
     - 82.0 ps
   * - port register skew at slow, clk (sign-off)
     - 0.5 ns
     - 0.086 ns
     - 0.289 ns
   * - synthesized cells
     - 64,000
     - 38,676
     - 38,499
   * - pair cycles (testbench workload)
     - 1,440
     - 1,090
     - 1,090
   * - die area (um2)
     - 3,231,000
     - 3,230,866
     - 3,230,866
   * - idle against full-load standard-cell power (own check)
     - 15%
     - 1.20% (0.486 mW)
     - 1.52% (0.547 mW)
   * - macros (estimate) and total, full load (own check, mW)
     - none
     - 3.299, 43.659
     - 3.300, 39.238
   * - static IR drop, VDD / VSS (% of 1.2 V)
     - 3%
     - 0.067% / 0.046%
     - 0.068% / 0.050%
   * - coverage, lines / branches
     - 90%
     - 99.66% / 98.22%
     - 99.66% / 98.22%
   * - mutants, all / control
     - 85% / 70%
     - 96.7% / 90%
     - 96.7% / 90%
   * - DRC, LVS, routing, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - utilization, start / routed (own check)
     - 46%
     - 45.84% / 48.73%
     - 45.81% / 47.94%
   * - wire length (um)
     - none
     - 4,021,614
     - 3,992,951

The synthesized netlist of 1.2 comes from the 1.1 sources with the
sign-off's libraries (38,499 cells without the macros; 1.1's patched copy
had 38,676 with the kit's). Insertion is 0.16 ns shorter, and the port
registers of ``clk`` spread over 0.289 ns about the mean at slow against
0.086 ns in 1.1, within the 0.5 ns that the block with macros is allowed.

Worst paths
-----------

The worst setup path at the slow corner in functional mode (+0.530 ns)
runs from an accumulator capture register to the sum register of the same
bank, through the 64-bit add of the read-add-write loop. Both registers
stand in the bank's region, but the capture register drives 222 fF with
1.40 ns of slew across it::

    Startpoint: g_acc[3].u_acc_ram.q[5]$_DFF_P_
    Endpoint: u_accum.sum[3][24]$_DFFE_PP_
         5  222.2747    1.3992    1.3101    2.9151 ^ g_acc[3].u_acc_ram.q[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                            8.0161   data arrival time
                                            8.5457   data required time
                                            0.5296   slack (MET)

The worst hold path at the fast corner (+0.089 ns) ends at a working
macro's write data, behind one hold buffer, against the macro's 0.372 ns
hold time::

    Startpoint: u_write_perm.dout[15]$_DFF_P_
    Endpoint: g_wm[0].u_wm_ram.u_macro
                        0.0429    0.0003    0.9509 ^ g_wm[0].u_wm_ram.u_macro/B_DIN[15] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.3717    0.8617   library hold time
                                            0.0892   slack (MET)

Breakdowns before and after
---------------------------

Added cells, counted by ``make breakdown`` in the final database (the cells
that each step added and are still there), against the 1.1 layout of
``runs/recovery_causes.rst``:

.. list-table::
   :header-rows: 1

   * - Group
     - Called for by
     - 1.1 cells
     - 1.2 cells
     - 1.2 area (um2)
   * - ``rebuffer``, global placement
     - slew, load and fanout in timing-driven placement
     - 7,977
     - 6,315
     - 45,819
   * - ``rebuffer``, ``remap``, after placement
     - setup
     - 177
     - 1,388
     - 10,759
   * - ``clkbuf``, ``aclk_delay``, ``aclk_split``
     - clock tree
     - 958
     - 1,115
     - 14,452
   * - ``fanout``
     - fanout limit of 8
     - 1,130
     - 487
     - 3,583
   * - ``load_slew``, ``max_cap``
     - slew and load limits
     - 677
     - 96
     - 1,265
   * - ``hold``
     - hold, 0.1 ns margin
     - 552
     - 662
     - 9,565
   * - ties
     - macro mask and delay pins
     - 524
     - 524
     - 3,803
   * - ``input``, ``output``
     - ports
     - 382
     - 382
     - 4,097
   * - antenna diodes
     - antennas
     - 0
     - 2
     - 11
   * - ``eco1_*``
     - the 1.1 change on the 1.0 layout
     - 61
     - 0
     -
   * - synthesized cells removed
     -
     - -3,148
     - -3,199
     -
   * - net
     -
     - 9,290 (9,379 against the 1.1 netlist)
     - 7,772
     -

By step, timing-driven placement added 7,517 cells and removed 2,764
synthesized buffers (+35,263 um2), the tree step 1,497 (+17,224 um2), and
repair after the tree 2,192 while removing 1,628 (+7,448 um2). Of the hold
and delay cells, 487 end at the macros' write data (``A_DIN``, ``B_DIN``)
and 137 input port buffers became delay cells.

Clock network power at typical on the workload, counted by
``scripts/clock_power.py`` on the sign-off's extraction (equal to the own
check's figure in both releases):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - clock network power (mW)
     - 15.744
     - 11.585
   * - internal / switching (mW)
     - 8.187 / 7.557
     - 4.387 / 7.197
   * - clock cells (gates)
     - 988 (30)
     - 1,151 (36)
   * - leaf cells and their power (mW)
     - 767, 10.867 (69.0%)
     - 855, 7.302 (63.0%)
   * - leaf buffers by size
     - 391 size 8, 48 size 16, 277 size 4
     - 776 size 2, 18 size 16, 21 size 8
   * - power by cell type (mW)
     - buf_8 8.262, buf_16 4.097, buf_4 3.158
     - buf_2 6.395, buf_8 2.620, inv_16 1.395, buf_16 0.837
   * - clock wire (um)
     - 130,062
     - 128,608
   * - wire share of the switching power
     - 39%
     - 40%

The saving is in the leaves: their internal power fell from about 5.6 to
2.6 mW once they drive the eight register clock pins from size 2, while
the switching of the pins and the leaf wires stayed near 4.7 mW. The tree
has 163 more cells than in 1.1, mostly ``inv_16`` and ``buf_8`` at levels
8 and 9 above the leaves.

LEF against release 1.1
-----------------------

``make release-1.1`` rebuilt release 1.1 from commit 05a3fde in
``build/releases/1.1`` (routed DEF SHA-256 a3e87e09...631c, equal to the
release) and its LEF. ``check-handoff-lef-frozen`` compares the 1.2 LEF
with it::

    handoff_lef_frozen: 3905 lines of build/handoff/spa.lef against 3905 of build/releases/1.1/build/eco1/handoff/spa.lef
    handoff_lef_frozen: dropped 2358 lines of the reference and 2360 of the LEF, of which 2184 and 2186 differ
    PASS lef_frozen: equal line by line beyond the dropped lines

The dropped lines are the release comment and the pins' antenna figures
(gate and diffusion area and partial metal and cut areas behind each pin),
which follow the wiring inside the block, so a new layout changes them.
Every other line (pins, their layers and shapes, supply straps and
obstructions) is equal. The requirement of equality but for the release line is
therefore not met for the antenna lines.

Missed targets
--------------

- Cells added after synthesis: 7,772 against at most 4,700. The Liberty
  fanout limit of 8, which the sign-off holds on every net, calls for about
  1,100 buffers on ``scan_en`` (5,944 loads) and about 980 behind the one
  tie that holds the reset pins of the 4,995 unreset flip-flops high, and
  the tree for about 1,100 clock cells. The BIST bus registers drive a pin
  of all eight macros across the die into the macros' 0.6 ns slew limit,
  which takes about 1,400 buffers. With 662 hold cells, 382 port buffers and
  524 macro mask ties, that leaves under 1,000 cells for the slew, load and
  setup needs of the rest of the logic. Three attempts are in
  ``runs/recovery_layouts.rst``.
- Cell area: 753,856 um2 against at most 740,000 um2. The scan flip-flops
  and the synthesized logic take 686,574 um2 before layout, so the target
  leaves 53,400 um2 for everything the layout adds, and the trees above,
  the clock tree (14,452 um2), hold cells (9,565 um2) and port buffers take
  about 67,000 um2. The best layout reached 749,988 um2 (L20) at +0.276 ns
  of setup in the flow.

Not run
-------

- No density check and no metal fill; the DRC deck treats the macros as
  black boxes.
- No dynamic IR drop, no crosstalk analysis and no power at the slow and
  fast corners. Power comes from activity without cell delays, which
  leaves glitch power out.
- No timing view of the capture cycle, and no gate-level simulation with
  delays. The sign-off's gate-level runs of the bench (24 of 24) are
  functional.
- The hand-off views of releases 1.0 and 1.1 were not rebuilt; only the
  1.1 layout and LEF were, for the freeze and the LEF comparison.
- The added-cell and clock power breakdowns come from the project's own
  scripts, not from the sign-off.
