Release 2.1
===========

Release 2.1 is the four-lane block ``spa4`` laid out again at commit
2e3df4a with the function, ports, pins and outline of release 2.0, spare
cells over its core and a revision byte set by tie cells that metal alone
can change (``doc/spec.rst``, Spare cells and Revision byte). This record
gives the release run, its verdicts, the figures against every limit and
goal, the worst paths, the spare plan, the breakdowns and the run times,
with what was not run.

Runs
----

The release run is ``make release`` on a clean checkout of commit 2e3df4a,
with the build folder empty, on 4 threads a run beside the run of ``make
signoff`` below. It rebuilt release 2.0 from b5cbd03 in a folder of its own
(``make release-2.0``, routed DEF 5980a06e...2495, the released SHA-256),
synthesized and laid out ``spa4``, ran the whole sign-off with the release
bars, its freeze against 2.0 among the checks, and the own checks, wrote
and checked the hand-off views and wrote the breakdowns. It took 59 min 25
s (3,565 s) and ended with exit 0. The sign-off's last check ended at
2,517 s, and the layout flow took 90 s of stage time. The routed DEF has
SHA-256 71c1cc35707b09c9889d800afa7c66fb63ddb0b291615578b06997283e9d3bc4,
the same as the layout of the earlier whole sign-off that renewed the
record (``runs/spa4_worst_path.rst``).

``make signoff`` on another clean checkout of 2e3df4a judged both levels
side by side at the same time, in 66 minutes 44 seconds (4,004 s),
with all 862 rules of the DRC deck (0 markers) and every own check passing on both levels. It built ``spa4`` to the
same routed DEF and ``spa`` to the routed DEF of release 1.2 (SHA-256
1616600f...1b90, own check ``release_def``)::

    SIGNOFF PASS spa4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN spa (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

``spa`` stays open on its two pending goals of release 1.2, so the target
ends with exit 2, as in releases 1.2 and 2.0.

Verdicts
--------

Release run::

    SIGNOFF PASS spa4: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 364 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

The freeze against the 2.0 layout found 0 changes of ports, pins, pin order
and outline. Under the release bars the sign-off ran the DRC deck's main
rules (its note: the kit's extra rules are not run on a release of over
10,000 cells), with 0 markers; ``make signoff`` ran all 862 rules on the
same layout. The record's cell area and wire length had been renewed for
2.1 (809,043 to 850,950 um2, 4.20 to 4.40 m), and every recorded figure lay
within 2% of ``runs/signoff.csv``.

Own checks::

    scan_flush   pass  8 of 8 chains flush, 6283 of 6283 scan flip-flops on them
    reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree   pass  insertion aclk 1.754 ns, clk 1.841 ns at slow (at most 2.7 ns)
    idle_power   pass  idle 0.547 mW is 1.36 % of full load 40.124 mW in standard cells
                       at the typical corner (at most 15 %)
    utilization  pass  starting 45.92 % (46 % wanted), 49.11 % in the layout, core 1.300 : 1,
                       starting 46.39 % with the spare cells
    topmetal2    pass  0 shapes on TopMetal2 in spa4, 0 TopMetal2 spacing violations (TM2.bR)
    placed       pass  63 items passed, 3 faults caught
    spares       pass  74 flip-flops and 814 logic cells (1.50 %), every control register
                       within 250.0 um of each kind, 16 revision ties

Hand-off (5 checks, 12 spoiled copies, all caught)::

    PASS handoff_lef: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2
    PASS handoff_sdc: every SDC stands alone, and func times as the sign-off did
    PASS handoff_liberty: every corner's func model meets the port budgets and states the clock insertion
    PASS handoff_liberty_shift: every corner's shift model meets the port budgets and states the clock insertion
    PASS handoff_lef_frozen: the LEF equals the reference but for the dropped lines
    fault lef_frozen caught: FAIL lef_frozen: 1 lines of the reference and 1 of the LEF differ beyond the dropped lines

The LEF equals that of release 2.0, written by ``make release-2.0``, but
for its release line and the pins' antenna figures. The functional SDC
timed the sign-off's worst slack to within 1.1 ps at slow in setup and to
0.0 ps in hold.

Figures against the limits and goals
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or goal
     - Release 2.0
     - Release 2.1
   * - cells, buffers and ties aside (sign-off size)
     - 96,000 (64,000 planned)
     - 40,453 (43,322 synthesized, 50,917 placed)
     - 40,444 (43,277 synthesized, 54,335 placed)
   * - pair cycles at 80 MS/s, testbench workload (goal)
     - 720
     - 663
     - 663
   * - die area (goal of the frozen outline)
     - 3,355,400 um2
     - 3,355,308 um2
     - 3,355,308 um2
   * - ports, pins, pin order, outline against 2.0 (frozen)
     - unchanged
     - not applicable
     - 0 changes
   * - setup slack, func, slow / typical / fast
     - 0 ns
     - +0.404 / +1.626 / +2.203 ns
     - +0.223 / +1.448 / +2.104 ns
   * - hold slack, func, slow / typical / fast
     - 0 ns
     - +0.157 / +0.133 / +0.076 ns
     - +0.220 / +0.127 / +0.061 ns
   * - setup slack, shift, slow / typical / fast
     - 0 ns
     - +15.534 / +17.371 / +18.405 ns
     - +14.464 / +16.694 / +17.934 ns
   * - recovery / removal, func, slow
     - 0 ns
     - +1.445 / +0.734 ns
     - +2.456 / +0.640 ns
   * - port budgets (``output_setup``, ``output_hold`` at slow)
     - met
     - +0.999 / +0.464 ns
     - +1.337 / +0.395 ns
   * - port register skew, func, slow, ``clk`` / ``aclk``
     - 0.5 ns
     - 0.185 / 0.023 ns
     - 0.249 / 0.005 ns
   * - clock pin slew, typical
     - 150 ps
     - 83.6 ps
     - 104.6 ps
   * - slew, worst macro pin, slow / fast
     - 0.595 / 0.38 ns
     - 0.458 ns at slow
     - 0.523 / 0.352 ns
   * - capacitance, fanout
     - Liberty limits, fanout 8
     - 35.3 of 64 fF, 8 of 8
     - 41.0 of 64 fF, 8 of 8
   * - static IR drop, VDD / VSS
     - 3%
     - 0.076% / 0.050%
     - 0.045% / 0.055%
   * - power on the workload, typical (sign-off)
     - none
     - 60.29 mW
     - 60.92 mW
   * - DRC, LVS, routing, antennas
     - none allowed
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - coverage, lines / branches
     - 90%
     - 99.66% / 98.38%
     - 99.66% / 98.38%
   * - mutants, all / control
     - 85% / 70%
     - 93.3% / 95%
     - 93.3% / 95%
   * - clock insertion, slow, with derates (own check)
     - 2.7 ns
     - 1.567 ns ``clk``, 1.574 ns ``aclk``
     - 1.841 ns ``clk``, 1.754 ns ``aclk``
   * - idle against full-load standard-cell power, typical (own check)
     - 15%
     - 1.45% (0.576 of 39.651 mW)
     - 1.36% (0.547 of 40.124 mW)
   * - starting utilization, outline (own check)
     - 46%, 1.3:1
     - 45.95%, 1.300:1 (47.98% routed)
     - 45.92%, 46.39% with the spares, 1.300:1 (49.11% routed)
   * - scan chains flushed (own check)
     - all
     - 8 of 8, 6,209 flip-flops
     - 8 of 8, 6,283 flip-flops
   * - spare logic cells, spare flip-flops (own check)
     - 1% of the placed cells, 32
     - none
     - 814 (1.50%), 74
   * - farthest control register from a spare of each kind (own check)
     - 250 um
     - none
     - 195.9 um

The mutant draw is the same as that of 2.0 (survivors 0, 22 and 99,
settled by ``make saturation-bound`` and ``make LEVEL=spa4
equivalence-issue-gap``; 19 set aside by the draw's rule for scan mode).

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
     - +0.223
     - ``bist_en``
     - ``u_core.u_bist.wm_b_men[1]$_DFF_PP0_/D``
   * - func
     - setup
     - typical
     - +1.448
     - ``bist_en``
     - ``u_core.u_bist.wm_b_men[1]$_DFF_PP0_/D``
   * - func
     - setup
     - fast
     - +2.104
     - ``bist_en``
     - ``u_core.u_bist.wm_b_men[1]$_DFF_PP0_/D``
   * - func
     - hold
     - slow
     - +0.220
     - ``u_core.u_accum.acc_din[254]$_DFF_P_/Q``
     - ``u_core.g_acc[3].u_acc_ram.u_macro/A_DIN[62]``
   * - func
     - hold
     - typical
     - +0.127
     - ``u_core.u_accum.acc_din[254]$_DFF_P_/Q``
     - ``u_core.g_acc[3].u_acc_ram.u_macro/A_DIN[62]``
   * - func
     - hold
     - fast
     - +0.061
     - ``u_core.u_bist.din[56]$_DFFE_PP_/Q``
     - ``u_core.g_acc[2].u_acc_ram.u_macro/A_BIST_DIN[56]``
   * - shift
     - setup
     - slow
     - +14.464
     - ``rst_n``
     - ``u_core.u_root_gate.u_gate/GATE``
   * - shift
     - setup
     - typical
     - +16.694
     - ``rst_n``
     - ``u_core.u_root_gate.u_gate/GATE``
   * - shift
     - setup
     - fast
     - +17.934
     - ``rst_n``
     - ``u_core.u_root_gate.u_gate/GATE``
   * - shift
     - hold
     - slow
     - +0.220
     - ``u_core.u_accum.acc_din[254]$_DFF_P_/Q``
     - ``u_core.g_acc[3].u_acc_ram.u_macro/A_DIN[62]``
   * - shift
     - hold
     - typical
     - +0.127
     - ``u_core.u_accum.acc_din[254]$_DFF_P_/Q``
     - ``u_core.g_acc[3].u_acc_ram.u_macro/A_DIN[62]``
   * - shift
     - hold
     - fast
     - +0.061
     - ``u_core.u_bist.din[56]$_DFFE_PP_/Q``
     - ``u_core.g_acc[2].u_acc_ram.u_macro/A_BIST_DIN[56]``

The worst setup path at slow (+0.223 ns) runs from the port ``bist_en``
into the BIST's enable register of a working bank; its port budget leaves
the rest. The flow read its own worst path, from ``sin_part[0][51]`` into
the lane 3 multiplier, at +0.092 ns, which the sign-off reads above
+0.223 ns (+0.257 ns with the sign-off's SPEF in the router's timer): the
flow is 0.131 ns below the sign-off, on the safe side and over the 0.1 ns
aimed at (``runs/spa4_worst_path.rst``). The path of 2.0 through the
``buf_1`` on 181 fF is gone: no net of ``spa4`` keeps a slew over 1.1 ns in
the flow.

Spare plan
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clusters
     - 74 (coarse grid 360 um, fine grid 180 um over the control registers)
   * - logic cells
     - 814: 148 ``inv_1``, 148 ``nand2_1``, 148 ``nor2_1``, 74 each of
       ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1`` and ``buf_4``
   * - flip-flops (``sg13g2_sdfrbp_1``)
     - 74: 68 on the gated ``clk``, 6 on ``aclk`` over the register file
   * - ties of the clusters
     - 296 (3 low and 1 high in each, at most 8 pins a tie)
   * - revision ties
     - 16 (8 live, 8 spare of the other value, side by side)
   * - all spare cells
     - 1,192 cells, 15,096 um2 (1.8% of the standard-cell area)
   * - share of the placed cells
     - 1.50% logic (at least 1%)
   * - farthest control register, by kind
     - ``inv`` 186.4, ``nand2`` 187.1, ``nor2`` 185.3, ``a21oi`` 191.7,
       ``o21ai`` 195.9, ``xor2`` 177.9, ``mux2`` 173.6, ``buf4`` 182.2, flip-flop
       185.9 um (bound 250 um), over 596 control registers
   * - power, full load / idle (typical)
     - 0.202 / 0.009 mW

Breakdowns
----------

``make breakdown LEVEL=spa4`` in the release run, on the sign-off's typical
extraction.

Cells added after synthesis, by step (43,277 synthesized, 54,335 in the
layout, 11,058 more): scan 655 reset ties; global placement 8,088 rebuffers
(3,172 synthesized buffers removed); the spare stage 1,192 spare cells;
detailed placement 818 (530 macro ties, 271 fanout); the clock tree 1,392
(1,005 clock buffers, 376 port buffers, 10 ``aclk`` delay cells); repair
1,510 (653 hold, 513 setup rebuffers, 344 for slew, load and fanout);
global route 1,299 (950 fanout, 213 slew and load, 136 hold); detailed
route 46 (42 slew and load, 4 antenna diodes); ECO 1. The spare cells are
a group of their own and match the stage's count (1,192 by name and in the
log).

Clock network power on the workload at typical: 11.297 mW in 1,051 clock
cells (internal 4.263 mW, switching 7.033 mW), equal to the own check's
figure. The 816 leaf cells take 7.473 mW (66.2%), and level 9 of the tree
61.3%.

Standard-cell power by unit, typical, equal to the own check's totals
(40.124 and 0.547 mW): clock tree 11.232, butterfly 7.732, accumulator
4.666, framer 4.448, repair buffers 3.102, permutations 1.828, pass
sequencer 1.598, power units 1.124, working memory wrappers 1.095, readout
1.050, spare cells 0.202 mW, the rest under 0.7 mW each.

Not run
-------

- The kit's extra DRC rules were not run in the release run (the
  sign-off's release bars leave them out at this size); ``make signoff``
  ran them.
- No crosstalk, density, dynamic IR or capture-cycle timing.
- The rehearsal is not part of the release run (``runs/rehearsal_revision_0x03.rst``).
