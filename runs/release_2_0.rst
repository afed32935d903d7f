Release 2.0
===========

Release 2.0 is the four-lane block ``spa4``, the RTL frozen at f5a3528 in
its outline of 2,083.68 x 1,610.28 um, laid out by the flow of a7488d1,
which keeps a 30% slew and load margin in ``spa4``'s repairs
(``runs/spa4_bist_slew.rst``). This record gives the release run, its
verdicts, the figures against every limit and goal, the worst paths, the
breakdowns and the run times, with what was not run.

Runs
----

The release run is ``make release`` on a clean checkout of commit b5cbd03,
with the build folder empty, on 4 threads a run beside the run of ``make
signoff`` below and a CI run. It synthesized and laid out ``spa4``, ran the
whole sign-off with the release bars and the own checks, wrote and checked
the hand-off views and wrote the breakdowns. The routed DEF has SHA-256
5980a06ee13718d98de9856df76c55fe33c214d2ff537d6b6c0dd40139a12495, the
same as the layout of ``runs/spa4_bist_slew.rst``.

.. list-table::
   :header-rows: 1

   * - Step of ``make release``
     - Time
   * - synthesis
     - 14 s
   * - flow to GDS
     - 2 min 44 s
   * - ``signoff run signoff/spa4.toml --release``
     - 42 min 34 s
   * - own checks
     - 1 min 42 s
   * - ``make handoff LEVEL=spa4``, views, checks and spoiled copies
     - 6 min 47 s
   * - ``make breakdown LEVEL=spa4``
     - 2 min 40 s
   * - whole run
     - 56 min 41 s (3,401 s), exit 0

``make signoff`` on another clean checkout of b5cbd03 judged both levels
side by side at the same time, in 65 minutes 12 seconds (3,912 s). It built
``spa4`` to the same routed DEF as the release run, rebuilt the 1.1 layout
and LEF from the 1.1 release commit in 7 minutes, and built ``spa`` to the
routed DEF of release 1.2 (SHA-256 1616600f...1b90, own check
``release_def``)::

    SIGNOFF PASS spa4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN spa (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Every own check passed on both levels. ``spa`` stays open on its two
pending goals of release 1.2 (cell area 753,856 um2 against 740,000, and
7,772 cells added after synthesis against 4,700), so the target ends with
exit 2, as in release 1.2.

Verdicts
--------

Release run::

    SIGNOFF PASS spa4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

Under the release bars the sign-off ran the DRC deck's 590 main rules
(its note: the kit's extra rules are not run on a release of over 10,000
cells), with 0 markers. ``make signoff`` ran all 862 rules on the same
layout, also with 0 markers. Every recorded figure lay within 2% of
``runs/signoff.csv``, and nothing stands on the pending list for ``spa4``.

Own checks::

    scan_flush   pass  8 of 8 chains flush, 6209 of 6209 scan flip-flops on them
    reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree   pass  insertion aclk 1.574 ns, clk 1.567 ns at slow (at most 2.7 ns)
    idle_power   pass  idle 0.576 mW is 1.45 % of full load 39.651 mW in standard cells
                       at the typical corner (at most 15 %)
    utilization  pass  starting 45.95 % (46 % wanted), 47.98 % in the layout, core 1.300 : 1
    topmetal2    pass  0 shapes on TopMetal2 in spa4, 0 TopMetal2 spacing violations (TM2.bR)
    placed       pass  62 items passed, 2 faults caught

Hand-off (4 checks, 11 spoiled copies, all caught)::

    PASS handoff_lef: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2
    PASS handoff_sdc: every SDC stands alone, and func times as the sign-off did
    PASS handoff_liberty: every corner's func model meets the port budgets and states the clock insertion
    PASS handoff_liberty_shift: every corner's shift model meets the port budgets and states the clock insertion
    fault lef_size caught: FAIL lef_size: class BLOCK, size 2093.68 x 1610.28 um, origin (0, 0), die 2083.68 x 1610.28 um
    fault lef_pins caught: FAIL lef_pins: west 32, east 167, south 226 ports, 2 off their edge or layer
    fault lef_supply caught: FAIL lef_supply: 69 supply shapes on TopMetal1 against the layout's straps, 4 faults
    fault lef_obstructions caught: FAIL lef_obstructions: ... 1 faults ['Metal4 open over 1086.97 um2 ...
    fault lef_topmetal2 caught: FAIL lef_topmetal2: 1 shapes on TopMetal2, TopVia2
    fault sdc_standalone caught: FAIL sdc_standalone: func ..., 838 port delays, 2 faults
    fault sdc_slack caught: FAIL sdc_slack: func worst slack within 10 ps of the sign-off, 4 misses
    fault liberty_budgets caught: FAIL liberty_budgets: 1 misses ['slow smp_valid -1.621 ns']
    fault liberty_insertion caught: FAIL liberty_insertion: within 10 ps, 1 faults ['slow clk states no max insertion']
    fault liberty_shift_budgets caught: FAIL liberty_shift_budgets: 1 misses ['slow scan_in[4] -1.563 ns']
    fault liberty_two_corners caught: ... view shift_fast must be written with one corner loaded ...

The functional SDC timed the sign-off's worst slack to 0.0 ps at every
corner in hold and at slow in setup (typical and fast setup, which the
check does not judge, within 4.5 ps). The LEF reads 2,083.68 x 1,610.28 um
with 32 pins on the west edge, 167 on the east and 226 on the south, and
69 supply straps on TopMetal1. ``spa4`` has no earlier release, so its LEF
was checked against its own layout and not compared with another LEF.

Figures against the limits and goals
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - Release 2.0
   * - cells, buffers and ties aside (sign-off size)
     - 96,000 (64,000 planned)
     - 40,453 (43,322 synthesized, 50,917 placed)
   * - pair cycles at 80 MS/s, testbench workload (goal)
     - 720
     - 663
   * - die area (goal of the frozen outline)
     - 3,355,400 um2
     - 3,355,308 um2
   * - setup slack, func, slow / typical / fast
     - 0 ns
     - +0.404 / +1.626 / +2.203 ns
   * - hold slack, func, slow / typical / fast
     - 0 ns
     - +0.157 / +0.133 / +0.076 ns
   * - setup slack, shift, slow / typical / fast
     - 0 ns
     - +15.534 / +17.371 / +18.405 ns
   * - hold slack, shift, slow / typical / fast
     - 0 ns
     - +0.157 / +0.133 / +0.076 ns
   * - recovery / removal, func, slow
     - 0 ns
     - +1.445 / +0.734 ns
   * - port budgets, func and shift (``output_setup``, ``output_hold`` at slow)
     - met
     - +0.999 / +0.464 ns
   * - port register skew, func, slow, ``clk`` / ``aclk``
     - 0.5 ns
     - 0.185 / 0.023 ns
   * - clock pin slew, typical
     - 150 ps
     - 83.6 ps
   * - slew, slow (worst pin, ``g_acc[1]`` ``A_BIST_DIN[17]``)
     - 0.595 ns
     - 0.458 ns
   * - capacitance, fanout
     - Liberty limits, fanout 8
     - 35.3 of 64 fF, 8 of 8
   * - static IR drop, VDD / VSS
     - 3%
     - 0.076% / 0.050%
   * - power on the workload, typical (sign-off)
     - none
     - 60.29 mW
   * - DRC, LVS, routing, antennas
     - none allowed
     - 0 of 590 rules (862 in ``make signoff``), clean, 0, 0
   * - top routing and supply layer
     - TopMetal1
     - TopMetal1, 0 shapes on TopMetal2
   * - coverage, lines / branches
     - 90%
     - 99.66% / 98.38%
   * - mutants, all / control
     - 85% / 70%
     - 93.3% / 95%
   * - clock insertion, slow, with derates (own check)
     - 2.7 ns
     - 1.567 ns ``clk``, 1.574 ns ``aclk``
   * - idle against full-load standard-cell power, typical (own check)
     - 15%
     - 1.45% (0.576 of 39.651 mW)
   * - starting utilization, outline (own check)
     - 46%, 1.3:1
     - 45.95%, 1.300:1 (47.98% routed)
   * - scan chains flushed (own check)
     - all
     - 8 of 8, 6,209 flip-flops
   * - unknown control outputs after reset (own check)
     - none
     - 0 in RTL and netlist

Worst paths
-----------

The worst path of each kind, corner and mode, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Slack (ns)
     - From
     - To
   * - func
     - setup
     - slow
     - +0.404
     - ``u_core.u_bist.bist_active$_DFF_PP0_/Q``
     - ``u_core.u_accum.acc_addr[22]$_DFFE_PP0P_/D``
   * - func
     - setup
     - typical
     - +1.626
     - ``bist_en``
     - ``u_core.u_bist.acc_men[0]$_DFF_PP0_/D``
   * - func
     - setup
     - fast
     - +2.203
     - ``bist_en``
     - ``u_core.u_bist.acc_men[0]$_DFF_PP0_/D``
   * - func
     - hold
     - slow
     - +0.157
     - ``u_core.u_bist.bm[10]$_DFFE_PP_/Q``
     - ``u_core.g_wm[3].u_wm_ram.u_macro/B_BIST_BM[10]``
   * - func
     - hold
     - typical
     - +0.133
     - ``u_core.u_accum.acc_din[4]$_DFF_P_/Q``
     - ``u_core.g_acc[0].u_acc_ram.u_macro/A_DIN[4]``
   * - func
     - hold
     - fast
     - +0.076
     - ``u_core.u_compute_reset.u_reset_sync.first$_DFF_PN0_/Q``
     - ``u_core.u_accum.up_delay[0][51]$_DFFE_PP_/SCD``
   * - shift
     - setup
     - slow
     - +15.534
     - ``rst_n``
     - ``u_core.u_root_gate.u_gate/GATE``
   * - shift
     - setup
     - typical
     - +17.371
     - ``rst_n``
     - ``u_core.u_root_gate.u_gate/GATE``
   * - shift
     - setup
     - fast
     - +18.405
     - ``rst_n``
     - ``u_core.u_root_gate.u_gate/GATE``
   * - shift
     - hold
     - slow
     - +0.157
     - ``u_core.u_bist.bm[10]$_DFFE_PP_/Q``
     - ``u_core.g_wm[3].u_wm_ram.u_macro/B_BIST_BM[10]``
   * - shift
     - hold
     - typical
     - +0.133
     - ``u_core.u_accum.acc_din[4]$_DFF_P_/Q``
     - ``u_core.g_acc[0].u_acc_ram.u_macro/A_DIN[4]``
   * - shift
     - hold
     - fast
     - +0.076
     - ``u_core.u_compute_reset.u_reset_sync.first$_DFF_PN0_/Q``
     - ``u_core.u_accum.up_delay[0][51]$_DFFE_PP_/SCD``

The worst setup path at slow in functional mode (+0.404 ns) runs from the
BIST flag ``bist_active``, which selects the accumulator's address, through
the address multiplexers of the accumulator bank into ``acc_addr[22]``. Its
last repair buffer drives 181 fF across the die with 1.14 ns of slew::

    4   24.3453    0.1433    0.4649    2.0453 v u_core.u_bist.bist_active$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    1  180.6200    1.1416    1.1070    7.7870 ^ rebuffer8126/X (sg13g2_buf_1)
                   1.1456    0.0588    7.8458 ^ u_core.u_accum.acc_addr[22]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                       8.2500   data required time
                                       0.4043   slack (MET)

The flow read this layout's worst setup slack as +0.658 ns, so the
sign-off is 0.25 ns below the flow here, more than the 0.1 ns setup margin
of the repairs. The worst hold path at fast (+0.076 ns) runs from the first
stage of the compute reset synchronizer to the scan input of the next
flip-flop on its chain, which the functional mode times too.

Breakdowns
----------

``make breakdown LEVEL=spa4`` in the release run, on the sign-off's typical
extraction.

Cells added after synthesis, by the limit behind them (43,322 synthesized,
50,917 in the layout, 7,595 more):

.. list-table::
   :header-rows: 1

   * - Group
     - Called for by
     - Cells
     - Area (um2)
   * - ``rebuffer``, global placement
     - slew, load and fanout in timing-driven placement
     - 5,997
     - 45,320
   * - ``rebuffer``, ``remap``, after the tree
     - setup
     - 1,346
     - 11,180
   * - ``clkbuf``, ``aclk_delay``, ``aclk_split``
     - clock tree
     - 1,126
     - 14,404
   * - reset ties
     - reset pins of flip-flops without a reset, up to 8 on each tie
     - 655
     - 4,754
   * - ``fanout``
     - fanout limit of 8
     - 664
     - 4,856
   * - ``load_slew``, ``max_cap``, ``wire``
     - slew, load and wire length limits (30% margin)
     - 217
     - 3,006
   * - ``hold``
     - hold, 0.1 ns margin
     - 604
     - 8,526
   * - ties
     - macro mask and delay pins
     - 530
     - 3,847
   * - ``input``, ``output``
     - ports
     - 382
     - 4,057
   * - antenna diodes
     - antennas
     - 2
     - 11
   * - synthesized cells removed
     -
     - -3,928
     -

The scan swap put the 256 accumulator capture registers on
``sg13g2_sdfrbpq_2`` and the other 5,953 flip-flops on their scan twins.

Clock network power on the workload at typical: 11.375 mW in 1,162 clock
cells (internal 4.302 mW, switching 7.073 mW), equal to the own check's
figure. The 887 leaf cells take 7.318 mW (64.3%), level 10 of the tree
61.8%, and the subtree of the root clock gate 96.0%. By cell type,
``buf_2`` takes 6.419 mW (814 cells), ``buf_8`` 2.741, ``inv_16`` 1.085
and ``buf_16`` 0.918 mW. Insertion at slow is 1.567 ns on ``clk`` and
1.574 ns on ``aclk``.

Standard-cell power by unit, typical, equal to the own check's totals
(39.651 and 0.576 mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load (mW)
     - Idle (mW)
   * - clock tree buffers (layout)
     - 11.311
     - 0.402
   * - butterfly
     - 7.685
     - 0.002
   * - accumulator
     - 4.720
     - 0.002
   * - framer
     - 4.464
     - 0.001
   * - repair buffers (layout)
     - 2.367
     - 0.001
   * - permutations
     - 1.927
     - 0.001
   * - pass sequencer
     - 1.652
     - 0.000
   * - working memory wrappers
     - 1.243
     - 0.000
   * - power units
     - 1.126
     - 0.001
   * - readout
     - 1.055
     - 0.000
   * - other units, hold cells and port buffers
     - 2.101
     - 0.166
   * - total
     - 39.651
     - 0.576

At idle the clock tree above the root gate, the sample input, the resets
and the AXI side of the register file take 97.6% of the power.

Not run
-------

- No density check and no metal fill; the DRC deck treats the macros as
  black boxes.
- No dynamic IR drop, no crosstalk analysis and no power at the slow and
  fast corners. Power comes from activity without cell delays.
- No timing view of the capture cycle, and no gate-level simulation with
  delays. The sign-off's gate-level runs of the bench (24 of 24) are
  functional.
- The breakdowns come from the project's own scripts, not from the
  sign-off.
