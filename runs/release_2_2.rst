Release 2.2
===========

Release 2.2 is the first stepping of ``spa4`` made in metal alone. It takes
the routed database of release 2.1 as the head builds it (commit 2e3df4a,
routed DEF 71c1cc35...3bc4), adds the sticky flag ``STATUS.DATA_LOST``
(bit 18) from spare cells and moves revision bit 0 to its spare tie, so
``ID`` reads 0x5350_4203 (interface specification, Registers). The head's
RTL, bench and scripts are those of 2.1. The change is
``eco/release_2_2.patch``, which make applies to a copy of the sources,
``eco/release_2_2_changes.txt``, which the ECO stage ``flow/metal_eco.tcl``
carries out on the 2.1 database, and ``signoff/spa4_2_2.toml``.

The patch
---------

The RTL part adds ``flag_data_lost`` to ``spa_status`` beside the other
sticky flags, ``(flag_data_lost && !clear) || frame_drop || pair_drop`` on
the same reset, puts it at bit 18 of the status word in ``spa.sv`` and sets
the revision byte of ``ID_VALUE`` to 0x03. The reference model predicts no
counter or ``STATUS`` value, so it is unchanged; the bench's scoreboard
models the flag and compares bit 18 on every ``STATUS`` read at the ports.
The new cases are folded into the twelve runs of 2.1, since the design
check allows no more:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - set by a frame drop; held across reads; cleared by ``CLEAR``
     - ``axi``
   * - a drop 0 to 11 cycles after a ``CLEAR`` write: the flag follows the
       side of the clear that ``FRAME_DROPS`` shows, and a drop in the
       clear's cycle leaves it set
     - ``axi``
   * - ``FRAME_DROPS`` saturated at the ports (65,540 drops, one frame
       start a sample), cleared, and set again by one more drop
     - ``axi``
   * - set by a pair drop alone; ``ENABLE`` cleared after a committed pair
       (stays 0); ``ENABLE`` cleared while an up frame waits (sets)
     - ``errors``
   * - 0 after reset, and after a compute reset in mid-run
     - every run, ``resets``
   * - ``PAIR_DROPS`` saturated, and a drop at either counter standing at
       0xFFFF with the flag clear
     - ``make bench-saturation`` of the copy (preloads the counters)

In the sign-off of the patched sources (``make LEVEL=spa4
release-2.2-function``) every STATUS read of every run was compared
(56 of 56 in ``axi``, 1,340 of 1,340 in ``readout_response``)::

    PASS  design    14 of 14 items passed
    PASS  bench     16 of 16 items passed
    PASS  coverage  3 of 3 items passed     lines 99.659 % (1,169 of 1,173), branches 98.378 % (546 of 555)
    PASS  mutants   2 of 2 items passed     all 93.333 % (28 of 30), control 95 % (19 of 20)

One mutant of the draw lies in the new logic (13, the flag's set term
stuck at 1), caught by ``idle``. The survivors are those of 2.0 and 2.1
(0, 22 and 99), settled by the saturation bound and the reset proof. ``make
LEVEL=spa4 release-2.2-bench-fault`` builds nine spoiled copies of the
patch, and each fails its run with the message aimed at::

    clear        +test=axi: BENCH FAIL (11 failures)
    clear_cycle  +test=axi: BENCH FAIL (2 failures)
    enable       +test=errors: BENCH FAIL (7 failures)
    pair_drop    +test=errors: BENCH FAIL (9 failures)
    reset_lost   +test=resets: BENCH FAIL (800 failures)
    reset_value  +test=idle: BENCH FAIL (37 failures)
    revision     +test=axi: BENCH FAIL (5 failures)
    saturated    +test=saturation: BENCH FAIL (6 failures)
    sweep        +test=axi: BENCH FAIL (1 failures)

The sweep fault first passed: the sweep's reach check then asked for a
kept step alone, and now asks for a cleared step before the first kept one.

The change list
---------------

``eco/release_2_2_changes.txt`` has one line a pin, 26 in all, each with
its reason. Its logic:

- Flip-flop: ``spare_68_flop`` on the gated ``clk`` (leaf
  ``clknet_leaf_478__02369_``), D from the gates below, RESET_B on
  ``net11103``, a leaf of the compute reset that the status flags take (5
  RESET_B loads, 6 after), Q_N to the read path. Its clock, SCE on
  ``scan_en``, SCD and Q keep their nets, so the chain and its order stand.
- Next state ``frame_drop | pair_drop | (data_lost & !clear)``:
  ``spare_68_nor2_0`` on ``frame_drop`` and ``pair_drop`` (``_04772_``,
  ``_04813_``, 3 loads each, 4 after), ``spare_68_nand2_0`` on the flag and
  on ``_04646_`` (clear inverted, as the other sticky flags take it, 6 loads,
  7 after), and ``spare_68_nand2_1`` joining them.
- Read path: ``spare_71_nand2_0`` on the ``STATUS`` address decode
  (``_04308_``, 3 loads, 4 after) and the read load term (Q of
  ``axi_arready``, ``net1692``, 4 loads, 5 after), ``spare_71_nor2_1`` with
  the flag's Q_N, ``spare_69_nor2_1`` with the old next state of
  ``axi_rdata[18]`` (``_04226_``), and ``spare_70_inv_1`` to the D pin of
  ``axi_rdata[18]``.
- Revision: ``u_core.u_regs.u_revision.tie_0`` leaves net ``_04184_`` and
  ``spare_0``, the tiehi beside it, drives it.

Choice of spares. A first choice took the cluster of the flip-flop nearest
the status flags (54) and the clusters beside the register file; it left
328 control registers without their nearest spare of a kind (flip-flop 136,
NAND2 97, inverter 57, NOR2 38). The spares of cluster 68 are the nearest
of no control register, and so is its flip-flop, so it takes the flag and
its next state. The read path takes, in the clusters beside the register
file, the one cell of each kind that is the nearest of the fewest control
registers. Two control registers now lose their nearest NOR2, and each
kind's farthest control register lies where it lay in 2.1. The longer wires
cost little: the new paths keep 5 ns of setup slack.

The ECO stage
-------------

``make LEVEL=spa4 release-2.2-layout`` runs ``flow/metal_eco.tcl`` on the
2.1 database in 9 s: it carries out the list, checks the fanout of every
net that it touched, destroys those nets' wires, routes them with the
router's incremental global route and detailed route, and cures antennas
with metal bridges alone. It stops without saving on any change of
master, place or orientation (fill included), a router marker, an antenna
or an open. Its report::

    changes         26 (eco/release_2_2_changes.txt)
    spare cells used 9
    nets tapped     9
    nets new        8
    nets touched    24
    cells changed   0
    nets rerouted   23
    router markers  0
    antenna nets    0
    wiring faults   0

No touched net has more than 7 loads. ``make LEVEL=spa4
release-2.2-eco-fault`` adds a line to a copy of the list that moves
``spare_70_nor2_1`` by one site, and the stage stops with::

    Error: metal_eco.tcl, 236 ECO: 1 cells changed, 17 router markers, 0 antenna nets, 0 wiring faults

and saves no database or DEF. A stopped stage is what the sign-off's fault
list would count as a crash, so the fault is shown in this form.

Timing of the new logic
-----------------------

The stage times the result on its extracted wires at both corners, with
the flow's margins (slack in ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``spare_68_flop`` to ``axi_rdata[18]`` (``clk`` to ``aclk``, 7.52 ns)
     - +5.014
     - +6.532
     -
     -
   * - ``clear_toggle`` to ``spare_68_flop``
     - +5.042
     - +6.391
     -
     -
   * - ``pair_cycles_max[2]`` to ``axi_rdata[18]`` (old read path)
     -
     -
     - +1.049
     - +0.315
   * - ``spare_68_flop`` to itself
     -
     -
     - +0.656
     - +0.237
   * - whole layout (2.1: +0.092, +2.094, +0.236, +0.051)
     - +0.092
     - +2.094
     - +0.237
     - +0.051

The worst setup path through the new logic at slow::

    spare_68_flop/Q_N (sg13g2_sdfrbp_1)   cap 0.072 pF  slew 0.387  delay 0.636
    spare_71_nor2_1/Y (sg13g2_nor2_1)     cap 0.045 pF  slew 0.602  delay 0.665
    spare_69_nor2_1/Y (sg13g2_nor2_1)     cap 0.021 pF  slew 0.270  delay 0.371
    spare_70_inv_1/Y (sg13g2_inv_1)       cap 0.024 pF  slew 0.196  delay 0.276
    axi_rdata[18]$_DFFE_PP0P_/D           arrival 11.018, required 16.032, slack 5.014

The worst hold path through the new logic at fast is the old read path of
bit 18, which now passes two spare gates::

    pair_cycles_max[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)  delay 0.166
    _42089_/Y (sg13g2_a22oi_1)                         delay 0.047
    _42090_/Y (sg13g2_inv_1)                           delay 0.070
    spare_69_nor2_1/Y (sg13g2_nor2_1)                  delay 0.071
    spare_70_inv_1/Y (sg13g2_inv_1)                    delay 0.064
    axi_rdata[18]$_DFFE_PP0P_/D                        arrival 0.991, required 0.676, slack 0.315

No hold fix was needed.

Spares after the fix
--------------------

The own check ``spares`` on the 2.2 layout counts the spares in use apart,
holds them to the change list, keeps the bounds on the free ones and
measures each kind's farthest control register from a free spare (run at
the head on the layout of ``make LEVEL=spa4 release-2.2-layout``)::

    spares control registers whose nearest spare of a kind is in use: 2 (nor2 2)
    spares inv     147 cells, farthest control register  186.4 um (u_regs.axi_rdata\[11\]$_DFFE_PP0P_)
    spares nand2   145 cells, farthest control register  187.1 um (u_regs.axi_rdata\[11\]$_DFFE_PP0P_)
    spares nor2    145 cells, farthest control register  185.3 um (u_regs.axi_rdata\[28\]$_DFFE_PP0P_)
    spares a21oi    74 cells, farthest control register  191.7 um (u_regs.axi_rdata\[28\]$_DFFE_PP0P_)
    spares o21ai    74 cells, farthest control register  195.9 um (u_regs.axi_rdata\[28\]$_DFFE_PP0P_)
    spares xor2     74 cells, farthest control register  177.9 um (u_regs.axi_rdata\[11\]$_DFFE_PP0P_)
    spares mux2     74 cells, farthest control register  173.6 um (u_regs.axi_rdata\[11\]$_DFFE_PP0P_)
    spares buf4     74 cells, farthest control register  182.2 um (u_regs.axi_rdata\[11\]$_DFFE_PP0P_)
    spares flop     73 cells, farthest control register  185.9 um (u_pass_seq.tail_slot\[5\]$_DFF_PP0_)
    spares logic 807 of 54331 standard cells (1.49 %), flip-flops 73 (clk 67, aclk 6), 596 control registers
    spares in use: 8 (flop 1, inv 1, nand2 3, nor2 3)
    spares revision ties: 8 of 8 bits with both ties within 10.0 um, live revision 0x03, sources 0x03
    PASS spares: 73 flip-flops and 807 logic cells free (1.49 %), 8 in use as listed, every control register within 250.0 um of a free spare of each kind, revision 0x03

.. list-table::
   :header-rows: 1

   * - Kind
     - Free in 2.1
     - Free in 2.2
     - Farthest control register, 2.1 / 2.2 (um)
   * - flip-flop
     - 74 (clk 68, aclk 6)
     - 73 (clk 67, aclk 6)
     - 185.9 / 185.9
   * - NAND2
     - 148
     - 145
     - 187.1 / 187.1
   * - NOR2
     - 148
     - 145
     - 185.3 / 185.3
   * - inverter
     - 148
     - 147
     - 186.4 / 186.4
   * - AOI21, OAI21, XOR2, MUX2, buffer
     - 74 each
     - 74 each
     - 191.7, 195.9, 177.9, 173.6, 182.2 (unchanged)

Free logic cells are 807 (1.49% of the placed cells, bound 1%), and free
flip-flops 73 (bound 32). Every control register lies within 250 um of a
free spare of each kind, so no register stands over the bound. The check
failed on the 2.2 layout when told of no change list and of revision 0x02,
and on the 2.1 layout when told of revision 0x03 (``make LEVEL=spa4
checks-faults`` holds the last as the fault ``spares_revision``)::

    spares spares in use (spare_68_flop, ...) are not those of the change list ()
    spares revision ties give 0x03, the sources 0x02
    FAIL spares: 1 faults, such as revision ties give 0x02, the sources 0x03

The placed check ``revision_ties`` was taught the same rule. On the placed
database of 2.1 it passes with revision 0x02 and fails when told 0x03
("live ties give 0x02, the sources 0x03"), and its fault (the spare tie of
bit 0 removed) is still caught.

Sign-off
--------

Record run. ``make LEVEL=spa4 signoff-release-2.2 SIGNOFF_ARGS=--record``
at the head on the layout above (routed DEF SHA-256
d72a557efca7d225996cd8fb4939876f9f57ab2da4b09a07d4bc12cba76299a7) ran the
whole sign-off, all 862 rules of the DRC deck among it, and wrote the first
record row of ``spa4_2_2`` in ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  drc          3 of 3 items passed    (862 KLayout rules, 0 markers)
    PASS  equiv        6 of 6 items passed    (the ECO netlist against the patched copy's synthesis)
    PASS  rtl          7 of 7 items passed    (against the patched RTL)
    SIGNOFF PASS spa4_2_2: 30 passed; not applicable: rebuilt, levels, faults, record

``[frozen]`` against the 2.1 routed DEF built at the head found 0 changes
of base layers, clock tree, ports, pins, pin order and outline. The own
checks of that run first failed on ``idle_power``: the make target gave the
check an empty list of bench files, so the simulator found no testbench
("cannot run"). With the list given (commit 6b5f371) the check passed on
the same layout, and the run's summary then read ``nothing pending``::

    scan_flush   pass  8 of 8 chains flush, 6283 of 6283 scan flip-flops on them
    reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree   pass  insertion aclk 1.754 ns, clk 1.841 ns at slow (at most 2.7 ns)
    idle_power   pass  idle 0.547 mW is 1.36 % of full load 40.125 mW in standard cells at the typical corner (at most 15 %)
    utilization  pass  starting 45.89 % (46 % wanted), 49.11 % in the layout, core 1.300 : 1, starting 46.35 % with the spare cells
    topmetal2    pass  0 shapes on TopMetal2 in spa4, 0 TopMetal2 spacing violations (TM2.bR)
    placed       pass  63 items passed, 3 faults caught
    spares       pass  73 flip-flops and 807 logic cells free (1.49 %), 8 in use as listed, every control register within 250.0 um of a free spare of each kind, revision 0x03

The placed checks judge the placed database of 2.1 (``build/spa4/pnr/place.odb``),
which stands for 2.2 since ``frozen`` shows its base layers unchanged; the
other own checks judge the 2.2 layout with the patched sources.

Goals of the ECO (``signoff/spa4_2_2.toml``, with their reasons there):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 2.2
   * - cells added, removed
     - at most 1, 1
     - 1, 1 (the revision ties of bit 0)
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 30
     - 24
   * - pair cycles, die area (locked goals)
     - 720, 3,355,400 um2
     - 663, 3,355,308 um2

Figures against 2.1. Both columns come from whole sign-off runs of this
session with the same sign-off version: 2.1 from ``make signoff`` on a fresh
clone of c3012b9 (``runs/release_1_1_rebuild.rst``), 2.2 from the record
run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 2.1
     - 2.2
   * - setup slack, func, slow / typical / fast (ns)
     - 0
     - +0.223 / +1.448 / +2.104
     - +0.224 / +1.448 / +2.104
   * - hold slack, func, slow / typical / fast (ns)
     - 0
     - +0.220 / +0.127 / +0.061
     - +0.221 / +0.127 / +0.061
   * - setup slack, shift, slow / typical / fast (ns)
     - 0
     - +13.913 / +16.393 / +17.744
     - +13.913 / +16.393 / +17.744
   * - port skew, clock pin slew
     - 0.5 ns, 150 ps
     - 0.249 ns, 104.6 ps
     - 0.249 ns, 104.6 ps
   * - worst macro pin slew, slow / fast (ns)
     - 0.595 / 0.38
     - 0.523 / 0.352
     - 0.523 / 0.352
   * - power on the workload, typical (mW)
     - none
     - 60.92
     - 60.92
   * - static IR drop
     - 3%
     - 0.055%
     - 0.055%
   * - DRC, routing, antennas, LVS
     - none allowed
     - 0 of 862 rules, 0, 0, clean
     - 0 of 862 rules, 0, 0, clean
   * - registers, placed cells, cell area
     - none
     - 6209, 54,335, 850,950 um2
     - 6210, 54,335, 850,950 um2
   * - wire length, vias
     - none
     - 4.3962 m, 418,940
     - 4.3998 m, 419,013
   * - coverage lines / branches, mutants all / control
     - 90% / 90%, 85% / 70%
     - 99.66% / 98.38%, 93.3% / 95%
     - 99.66% / 98.38%, 93.3% / 95%
   * - clock insertion, slow (own check), idle power (own check)
     - 2.7 ns, 15%
     - 1.841 ns ``clk``, 1.754 ns ``aclk``; 1.36%
     - 1.841 ns ``clk``, 1.754 ns ``aclk``; 1.36%

Registers grow by one (the flag). The sign-off reads the same worst paths
as in 2.1, none through the new logic: setup at slow from ``bist_en`` to
``u_bist.wm_b_men[1]``, hold at fast into the BIST data pin of accumulator
macro 2. The shift setup slack at slow reads +13.913 ns in both runs of
this session, where the release record of 2.1 gave +14.464 ns for the same
routed DEF; the cause of that difference was not traced. Its synthesis figure is that of the
patched copy (43,191 cells against 43,277 at the head), which only the
``equiv`` check reads; the layout is the 2.1 layout.

Hand-off. The LEF of 2.2 (``make LEVEL=spa4 release-2.2-handoff``) differs
from that of 2.1 in its release line alone: no pin's antenna figure moved,
since no net that the list touched reaches a pin. The Liberty views change
at ``axi_rdata[18]`` (its read path) and the netlist and SPEF at the
touched nets.

Release run
-----------

``make release`` on a fresh clone of 2428fbb, with an empty build folder
and an empty HOME, beside the run of ``make signoff`` on another, took
70 min 1 s (4,201 s) and ended with exit 0. It built the 2.1 database at
the head (routed DEF 71c1cc35...3bc4), the patched copy and its synthesis,
ran the ECO stage (the same report as above) and gave the routed DEF of
2.2 with SHA-256
d72a557efca7d225996cd8fb4939876f9f57ab2da4b09a07d4bc12cba76299a7, equal to
that of the record run. Under the release bars (the DRC deck's 590 main
rules)::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS spa4_2_2: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed as in the record run (summary: ``nothing
pending``), and the record's figures lay within 2% of the row written by
the record run. The hand-off views of 2.2 passed their five checks, and all
twelve spoiled copies were caught::

    PASS handoff_lef: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2
    PASS handoff_sdc: every SDC stands alone, and func times as the sign-off did
    PASS handoff_liberty: every corner's func model meets the port budgets and states the clock insertion
    PASS handoff_liberty_shift: every corner's shift model meets the port budgets and states the clock insertion
    PASS handoff_lef_frozen: the LEF equals the reference but for the dropped lines

The LEF of 2.2 differs from that of 2.1, built at the head, in the release
line alone (``diff`` of the two files).

``make signoff`` on another fresh clone of 2428fbb, with an empty build
folder, judged ``spa`` (1.2), ``spa4`` (2.1) and then 2.2 in 154 min 15 s (exit
2: ``spa`` stays open on its two pending goals)::

    SIGNOFF OPEN spa (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spa4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spa4_2_2: 31 passed; not applicable: rebuilt, levels, faults

Every own check of 2.2 passed in that run (summary: nothing pending), and
its routed DEFs of 2.2, 2.1 and 1.2 had the SHA-256 given above.

Run times: ECO stage 9 s, record run of the sign-off 70 min 22 s (4,222 s,
beside other runs, all 862 DRC rules), release run 70 min 1 s.

Not run
-------

- The copy's bench was not run in four-state simulation, its saturation
  run included.
- No crosstalk, dynamic IR drop or capture-cycle timing, as in 2.1.
