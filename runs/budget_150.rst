Timing budget of spa4 at 150 MHz
================================

A 150 MHz speed grade of ``spa4`` runs ``clk`` at 6.666 ns and ``aclk`` at
exactly twice that, 13.332 ns, with the port budgets, uncertainty and
derates of the functional mode unchanged. This record measures where the
RTL of the head stands against that clock before any change is made for
speed. It answers U1 and U5 of the design review (Review of the release 3.0
plan).

We synthesized and placed the head's RTL (commit 2cfed62, revision 0x10
with ``STATUS.DATA_LOST``) with the flow of ``make LEVEL=spa4 place`` and a
budget SDC, and timed every endpoint at the slow corner with the
placement stage's wires and ideal clocks. Nothing fails there. To see what
the clock tree and the routed wires take, we also timed the head's routed
layout of ``spa4`` at both periods with the slow extraction of its
sign-off. That layout holds the spare clusters 30 um clear of the macros,
moves a register farther than 150 um from its leaf buffer to a nearer
leaf, and refuses a post-route ECO that would leave a limit worse than
routing did. At 6.666 ns 18 endpoints fail there: 8 in the port paths of
``res_*``, 2 in those of ``bist_*`` and 8 in the accumulator add.
Projected onto the 150 MHz synthesis, two ``bist_*`` endpoints and one
``res_*`` endpoint still fail.

Constraints
-----------

The budget SDC is written by ``tools/budget.mk`` from
``constraints/func.sdc``. Three lines change, and the rule stops if any of
them is not found exactly once or if 7.52 or 15.04 is left anywhere:

.. list-table::
   :header-rows: 1

   * - Line
     - Release
     - 150 MHz
   * - ``create_clock -name clk``
     - 7.52 ns
     - 6.666 ns
   * - ``create_clock -name aclk``
     - 15.04 ns, waveform {0 7.52}
     - 13.332 ns, waveform {0 6.666}
   * - ``set_max_delay`` from ``rst_n`` and ``aresetn``
     - 7.52 ns
     - 6.666 ns

The reset pins keep their bound of one cycle of ``clk``, as the SDC's own
comment states it, so the bound follows the period. Their paths keep
+4.88 ns at 6.666 ns in the placement and +5.71 ns in the routed layout, so
the tighter bound costs nothing.

Runs
----

Each figure below names one of these databases. Every one was timed by
``scripts/budget_timing.tcl`` (the endpoints), ``scripts/budget_classes.py``
(the classes) and ``scripts/budget_paths.tcl`` (the worst path of each
class).

.. list-table::
   :header-rows: 1

   * - Name
     - Database
     - Wires and clocks
     - Command
   * - A, 150 MHz placement
     - the head's RTL synthesized and placed with the budget SDC,
       ``build/spa4_150/pnr/place.odb``
     - placement estimate, ideal clocks
     - ``make LEVEL=spa4 budget-150``
   * - B, 7.52 ns placement
     - the head's RTL placed by ``make LEVEL=spa4 place`` in
       ``build/spa4_150/base_7.52`` (SHA-256 610478d0...69ca), byte for
       byte the placed database of the head's routed layout
       ``build/spa4/pnr/place.odb``
     - placement estimate, ideal clocks
     - ``make LEVEL=spa4 budget-150``
   * - C and D, the head's routed layout
     - ``pnr/final.odb`` of the head (routed DEF SHA-256
       733559bb1569bfef5eb7b91eab77057e3890805c0e2e29a5912cafc3cb52e6b9),
       timed at 7.52 ns (C) and at 6.666 ns (D)
     - the slow SPEF of ``make signoff`` on a fresh clone of e76e274, the
       built tree
     - ``make LEVEL=spa4 budget-150-routed
       BUDGET_ROUTED=build/spa4_150/routed_head``
   * - E, projection
     - no database: A plus what the stages after placement did to B,
       E = A + (C - B)
     - arithmetic on A, B and C
     - ``make LEVEL=spa4 budget-150-routed``

The routed layout, its placed database and its SPEF were copied to
``build/spa4_150/routed_head`` and read there. The SPEF
(``signoff/full/parasitics/slow_1p08V_125C.spef``, SHA-256
f0973750...4a82) is that of ``make signoff`` on a fresh clone of e76e274.
That commit lays out the same ``spa4`` as the head, and the clone's routed
DEF has the SHA-256 above. That sign-off read the worst setup slack of the
layout at +0.650 ns (func, slow), where C reads +0.649 ns, so the timing
sessions agree with it.

``budget-150`` found both syntheses up to date and placed both netlists
again, since the spares stage had changed, in 35 s. The routed timing took
10 s and the fault target 3 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 150 MHz
     - B, 7.52 ns
   * - synthesized cells, area with macros
     - 43,424, 1,415,808 um2
     - 43,192, 1,412,783 um2
   * - cell area with scan flip-flops (floorplan)
     - 748,471 um2
     - 745,455 um2
   * - starting utilization
     - 45.98 %
     - 45.89 %
   * - placed cells, area, utilization
     - 51,028, 811,632 um2, 47.9 %
     - 50,692, 808,749 um2, 47.8 %
   * - setup WNS, TNS (placement stage)
     - +0.356, 0 ns
     - +0.725, 0 ns

Synthesis for 6.666 ns costs 3,016 um2 of cell area with scan flip-flops,
a sixth of the 19,000 um2 that the utilization band leaves.

Setup by class
--------------

The classifier takes each endpoint's worst path and sorts it by start and
end name. Port classes come first (a path from or to a port of the group),
then the macro reads, recovery, scan data inputs, clock gate enables and
the BIST bus, then the datapath stages by their capture register, and
control last. An endpoint that fits no rule is counted as unclassified.
The classifier stops unless its failing endpoints add up to the timer's
own count and its worst slack to the timer's.

Worst setup slack in ns at the slow corner, with the number of failing
endpoints where there are any. The endpoint count is that of A. E is a
projection, not a run. Its slack is A + C - B of the class's worst
endpoints, and its failing count is that of the endpoints whose own A + C
- B is negative (15,454 endpoints are timed in all three). The two can
disagree where a class's worst endpoint differs between A, B and C. In
``res_*`` the class reads +0.183 ns while ``res_data[49]`` alone projects
to -0.009 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - A, 6.666
     - B, 7.52
     - C, 7.52
     - D, 6.666
     - E, 6.666
   * - ports: ``rst_n``, ``aresetn``
     - 8
     - +4.878
     - +6.289
     - +6.566
     - +5.712
     - +5.155
   * - ports: ``smp_*``
     - 30
     - +2.014
     - +2.952
     - +2.857
     - +2.003
     - +1.919
   * - ports: ``res_*``
     - 144
     - +0.577
     - +1.068
     - +0.674
     - -0.180 (8)
     - +0.183 (1)
   * - ports: ``axi_*``
     - 83
     - +3.848
     - +4.949
     - +4.481
     - +2.773
     - +3.380
   * - ports: ``bist_*``
     - 248
     - +0.356
     - +1.408
     - +0.662
     - -0.192 (2)
     - -0.390 (2)
   * - ports: ``scan_*``, ``test_mode``
     - 0
     - none
     - none
     - +1.319
     - +0.465
     - none
   * - working-bank read to DOUT capture
     - 256
     - +0.565
     - +1.408
     - +1.657
     - +0.803
     - +0.814
   * - accumulator-bank read to capture
     - 256
     - +0.495
     - +1.092
     - +1.529
     - +0.675
     - +0.932
   * - reset release (recovery)
     - 969
     - +1.964
     - +2.322
     - +2.249
     - +1.395
     - +1.891
   * - scan data inputs (SCD)
     - 6,284
     - +3.684
     - +4.944
     - +5.246
     - +4.392
     - +3.986
   * - clock gate enables
     - 1
     - +2.773
     - +3.190
     - +1.622
     - +0.768
     - +1.205
   * - BIST bus into the macros
     - 1,156
     - +3.337
     - +3.825
     - +3.498
     - +2.644
     - +3.010
   * - read permutation
     - 128
     - +2.092
     - +2.995
     - +2.762
     - +1.908
     - +1.859
   * - butterfly adder ranks
     - 276
     - +1.080
     - +1.580
     - +1.503
     - +0.649
     - +1.003
   * - twiddle table
     - 96
     - +1.182
     - +1.548
     - +1.226
     - +0.372
     - +0.860
   * - twiddle multiply, lane 1
     - 104
     - +0.855
     - +1.554
     - +1.167
     - +0.313
     - +0.468
   * - twiddle multiply, lane 2
     - 104
     - +1.026
     - +1.443
     - +1.245
     - +0.391
     - +0.828
   * - twiddle multiply, lane 3
     - 104
     - +0.979
     - +1.514
     - +1.211
     - +0.357
     - +0.676
   * - product sums, rounding, saturation
     - 171
     - +0.698
     - +1.159
     - +1.187
     - +0.333
     - +0.726
   * - write permutation
     - 128
     - +1.287
     - +0.830
     - +0.954
     - +0.100
     - +1.411
   * - working-bank address, data, enables
     - 344
     - +5.348
     - +6.234
     - +5.551
     - +4.697
     - +4.665
   * - power units
     - 1,232
     - +0.509
     - +0.725
     - +0.938
     - +0.084
     - +0.722
   * - accumulator add and write
     - 816
     - +0.779
     - +0.829
     - +0.649
     - -0.205 (8)
     - +0.599
   * - framer window multiply
     - 128
     - +0.755
     - +1.202
     - +1.183
     - +0.329
     - +0.736
   * - control
     - 2,392
     - +1.072
     - +1.623
     - +1.282
     - +0.428
     - +0.731
   * - unclassified
     - 0
     - none
     - none
     - none
     - none
     - none
   * - all
     - 15,458
     - +0.356
     - +0.725
     - +0.649
     - -0.205 (18)
     - -0.390 (3)

D is C less exactly 0.854 ns in every class but ``axi_*``, where the
period of ``aclk`` loses twice that. The scan ports have no timed path
before the chains are stitched. The scan data inputs are timed although
``scan_en`` is held low, and keep over 3.6 ns everywhere.

In A the inside times of the review hold: 3.44 ns (smp), 2.64 ns (res),
2.34 ns (bist) and 6.30 ns (axi) after the 0.23 ns of uncertainty. The
placement reads every port class with room, because with ideal clocks a
port path loses only the 0.854 ns and nothing on the clock side. The port
budgets stay as they are at 150 MHz, so a port path always loses the whole
0.854 ns.

Against the earlier layout
--------------------------

The first version of this record timed the layout of commit 93ae8ed (routed
DEF e728dad6...fa9f), before the spare clearance and the stray-register
move. The figures moved as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 93ae8ed
     - Head's layout
   * - A, B, worst slack
     - +0.329, +0.665
     - +0.356, +0.725
   * - C, worst slack
     - +0.512
     - +0.649
   * - D, worst slack (failing)
     - -0.342 (27)
     - -0.205 (18)
   * - D, failing by class
     - ``bist_*`` 1, accumulator add 26
     - ``res_*`` 8, ``bist_*`` 2, accumulator add 8
   * - E, failing endpoints
     - 2, down to -0.285 (``bist_*``)
     - 3, down to -0.215 (``bist_*`` 2, ``res_*`` 1)
   * - macro clock lead, working and accumulator bank
     - 0.43, 0.50
     - 0.31, 0.35

In C the accumulator add gained 0.14 ns, ``res_*`` lost 0.48 ns, and the
port paths of ``bist_*`` and the macro reads lost 0.12 to 0.15 ns. The
causes below are those of the head's layout. The earlier layout's reports
were not kept, so the moves were not traced path by path.

Causes and fixes
----------------

The routed layout at 6.666 ns (D) shows the failures. Its repairs stopped
at the flow's margin over 7.52 ns, so a class that fails in D can be a
repair left undone rather than a limit, and E shows what the 150 MHz
synthesis gives back.

``res_*`` (8 endpoints in D, -0.180 ns, 1 in E, -0.009 ns at
``res_data[49]``). The 64 result registers load while the stream is free
(``!res_valid`` or ``res_valid && res_ready``). The pin of ``res_ready``
stands at (2083, 691) um with its input buffer, the enable logic 190 um
west at (1887, 609), and the result registers between y = 420 and
540 um. The repair built the enable net as a chain of seven buffers, each
of which drives up to eight loads and the next buffer, so the last
registers see the enable 1.35 ns after the ``and3`` that forms it::

     4    0.013    0.082    0.298    6.118 ^ _42433_/X (sg13g2_and3_2)
     6    0.026    0.096    0.174    6.452 ^ fanout16543/X (sg13g2_buf_2)
     8    0.036    0.129    0.229    6.898 ^ rebuffer13082/X (sg13g2_buf_2)
     8    0.031    0.115    0.226    7.469 ^ rebuffer13084/X (sg13g2_buf_2)
                   0.069    0.000    7.758 ^ u_core.u_readout.res_data[49]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)

The path takes 2.29 ns inside, 0.32 ns of setup and 0.20 ns on the clock
side, 2.82 ns against 2.64 ns. The clock side is the difference between
the reference register's clock read late (1.664 ns) and the capture
register's read early (1.467 ns). Their mean arrivals are 1.584 and
1.544 ns, so almost all of it is the 5% derates, which no placement of the
leaf removes. A two-level tree on the enable (one ``buf_8`` driving eight
``buf_2``, each with eight registers) in place of the chain reaches every
register in about 0.4 ns. No register is added on ``res_ready``, so the
stream's protocol and latency stay those of the interface specification.

``bist_*`` (2 endpoints in D, -0.192 ns at ``acc_men[3]``, 2 in E, down to
-0.215 ns at ``acc_men[1]``). ``bist_men`` reaches the access decode
registers (``wm_a_men``, ``wm_b_men``, ``acc_men``) through the decode of
``taken``. The pin stands at (1208, 0) um. The decode (``and3``,
``nand4``, ``nor2``) is placed about 415 um north of it, at y = 416 to
424 um. ``acc_men[3]`` stands 210 um back south at (1271, 208) and
``acc_men[1]`` 285 um east of the decode at (1567, 423). Small cells drive the long
nets::

     1    0.102    0.332    0.322    6.092 ^ input11681/X (sg13g2_buf_2)
     4    0.096    0.256    0.351    6.981 v rebuffer6495/X (sg13g2_buf_2)
     1    0.103    0.676    0.643    7.634 ^ _52781_/Y (sg13g2_nor2_2)
                   0.677    0.025    7.659 ^ u_core.u_bist.acc_men[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)

The path takes 1.90 ns inside, 0.50 ns of setup at the slow input edge and
0.14 ns on the clock side, 2.53 ns against 2.34 ns. The clock side is the
derates again, since ``acc_men[3]`` is clocked 0.02 ns after the mean
arrival. The 150 MHz placement puts these registers about 570 um from the
pins as well (``acc_men[1]`` at 1389, 408). A decode and its registers in
a placement region in front of the south pins, fed from each pin buffer by
a branch that carries the decode alone, shortens the inside path to about
0.7 ns (input buffer, ``and3``, ``nand4``, ``nor2`` and short wires) and
the setup to about 0.33 ns. The registers' paths on to the macros' BIST
enable pins grow by up to 600 um, against at least +3.98 ns of slack at
6.666 ns in D. No register is added on a BIST port, so the latency stays
that of the interface specification.

Accumulator add and write (8 endpoints in D, -0.205 ns, none in E). Every
failing path starts at ``power_pair[1][120]``, the low bit of the addend
register that banks 1 and 3 share. It stands in the middle of the die at
(1329, 767) um, between the two banks, whose macros sit at the north and
south edges. Its ``buf_16`` drives 349 fF to both adders and reaches the
first gate of bank 3's adder 555 um south, 0.25 ns after the register's
output. That adder is split between rows at y = 212 and y = 408 to
427 um, and its carry chain crosses between them twice, on 170 fF and
182 fF::

     6    0.349    0.160    0.209    2.305 ^ rebuffer13722/X (sg13g2_buf_16)
     2    0.170    0.138    0.202    2.943 v rebuffer12852/X (sg13g2_buf_8)
                   0.200    0.079    3.022 v _45554_/A2 (sg13g2_o21ai_1)
     1    0.182    0.162    0.200    4.573 ^ load_slew15724/X (sg13g2_buf_8)
                   0.213    0.075    4.647 ^ remap13574/A1 (sg13g2_a21oi_2)
                   0.049    0.000    7.877 v u_core.u_accum.sum[3][26]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)

The two crossings take 0.56 ns. The launch clock arrives 0.18 ns after the
capture clock, 0.11 ns after the credit for their common part. The same
operand limits the class in both placements, and the 150 MHz synthesis
gains 0.80 ns there, so E leaves +0.60 ns. A region that holds each bank's
adder beside its sum registers removes the crossings (about 0.4 ns). A
copy of the addend register at each bank would take the long net off the
path as well (about 0.2 ns), at about 5,100 um2 for 80 scan flip-flops,
and is kept for the case that the region falls short. The capture
registers of the banks, which limited the class in the earlier layout, no
longer lead it.

Two classes pass in D with less than the flow's repair margin of 0.1 ns
(power units +0.084 ns, write permutation +0.100 ns). Their repairs aimed
at 7.52 ns, and E keeps +0.72 and +1.41 ns in them. None of the changes
adds a pipeline stage, so the pass loop keeps its nine edges.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Change
     - Expected gain (ns)
     - Area (um2)
   * - ``res_*``
     - enable of the 64 result registers buffered as a chain of seven
     - a two-level buffer tree on the enable
     - about 0.9
     - about 35 (nine buffers for seven)
   * - ``bist_*``
     - decode 415 um and its registers up to 780 um from the south pins,
       small cells on the long nets
     - decode and its registers in a region at the south pins, on a
       branch of the pin buffers of its own
     - about 1.3
     - about 30 (two buffers)
   * - accumulator add and write
     - synthesis for 7.52 ns
     - synthesis for 6.666 ns (this run)
     - 0.80
     - 3,016 for the whole synthesis
   * - accumulator add and write
     - bank 3's adder split between two rows, carry chain crossing twice
     - a region of each bank's adder beside its sum registers
     - about 0.4
     - none
   * - accumulator add and write
     - addend register shared by banks 1 and 3, 555 um from bank 3's adder
     - a copy of the addend register at each bank, if still needed
     - about 0.2
     - about 5,100 (80 flip-flops)

The first four changes take about 3,100 um2, a sixth of the room, and
with the copy of the addend register about 8,200 um2. With the first two
the worst endpoints of E move from -0.215 ns (``bist_*``) and -0.009 ns
(``res_*``) to about +1.1 and +0.9 ns. The first version of this record also
proposed a leaf of the port registers at the mean arrival. It is dropped,
since the clock side of the port paths is the derates: such a leaf would
gain 0.04 ns at ``res_data[49]`` and nothing at ``acc_men[3]``.

Macro read budget
-----------------

The capture register of every DOUT bit stands beside its macro with no
logic ahead of it, so the read is the macro's clock-to-DOUT, the wire, the
setup and the uncertainty, against the period and the clock difference.
``scripts/budget_macro.py`` takes the worst read of each macro type from
the path reports, reads the clock-to-DOUT table of the macro's slow
Liberty view at the clock slew and effective load that the timer used for
that arc, and stops unless the table times 1.05 equals the timer's delay
within 3 ps and the budget adds up to the timer's slack within 3 ps.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Working bank, A
     - Working bank, D
     - Accumulator bank, A
     - Accumulator bank, D
   * - clock pin slew
     - 0 (ideal)
     - 0.176
     - 0 (ideal)
     - 0.097
   * - DOUT effective load (pF)
     - 0.008
     - 0.011
     - 0.014
     - 0.009
   * - clock to DOUT, Liberty, slow
     - 5.273
     - 5.343
     - 5.183
     - 5.210
   * - late derate, 5%
     - 0.263
     - 0.267
     - 0.259
     - 0.261
   * - DOUT to capture D, wire
     - 0.001
     - 0.001
     - 0.167
     - 0.265
   * - capture flop setup
     - 0.334
     - 0.328
     - 0.332
     - 0.378
   * - setup uncertainty
     - 0.230
     - 0.230
     - 0.230
     - 0.230
   * - macro clock minus capture clock
     - 0
     - -0.307
     - 0
     - -0.353
   * - total
     - 6.101
     - 5.862
     - 6.171
     - 5.991
   * - slack at 6.666 ns
     - +0.565
     - +0.804
     - +0.495
     - +0.675

With no skew the read keeps about +0.5 ns at 6.666 ns, as the review
expected. The floorplan serves it by facing every macro's pin edge to its
logic, with the capture registers in a strip 15 um in front of it. At the
working banks the DOUT wire costs nothing (8 to 11 fF). At the accumulator
banks the 64 DOUT pins spread along a longer edge and the capture
registers are not placed in front of their own pins. The wire costs
0.17 ns at 14 fF in A and 0.38 ns at 35 fF in B. In D the repair put a
``buf_1`` near the pin of ``g_acc[0]`` ``A_DOUT[1]``, so the macro sees
9 fF, and the buffer drives the 240 um on to ``q[1]`` in 0.26 ns. Its slow
edge (0.23 ns) adds about 0.05 ns to the setup.

The clock tree serves the read by clocking the macros from an earlier
branch, asked to lead the mean arrival of the registers by 0.5 ns
(``MACRO_CLOCK_LEAD``), which hold into the macros needs in any case. The
tree stage moves each macro leaf up to the net whose arrival comes nearest
the lead on either side, and here it took nets short of it. The stage
logs leads of 0.38 to 0.46 ns at the working banks, and in the routed
layout the clock pins of ``g_wm[2]`` and ``g_acc[0]`` lead the mean
arrival (1.584 ns) by 0.38 ns. After the 5% derates of the two branches
and the credit of 0.09 ns for their common part, the working bank's clock
leads its capture registers by 0.31 ns and the accumulator bank's by
0.35 ns. Taking the nearest net whose lead is at least 0.5 ns gives the
reads up to 0.12 ns back. The paths into the macros, which lose that
lead, keep at least +2.6 ns in D.

With routed parasitics the timer reads the clock-to-DOUT table at the
effective load of the DOUT net, which is below the total load in the path
report. In the earlier layout the table read at the total load gave 3.3 ps
more than the timer (32.5 fF against 31.7 fF at ``g_acc[2]``
``A_DOUT[32]``), so the budget takes the slew and load from the timer's
own calculation of that arc.

Faults
------

``make LEVEL=spa4 budget-150-fault`` spoils copies of the inputs, and each
check must stop::

    budget_classes: build/spa4_150/faults/unparsed.rpt:9: cannot parse: 'u_core.u_framer.group_word[2][29]$_DFFE_PP_/D (sg13g2_sdfrbpq_1) VIOLATED'
    budget_classes: 0 failing endpoints sorted, the timer counts 1
    budget_macro: build/spa4_150/faults/no_arc.rpt: no clock-to-DOUT arc of class wm_read
    budget_macro: class wm_read: /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib gives 5.4736 ns, x 1.05 = 5.7473 ns, the timer 5.536 ns
    SDC rule stopped at: test "$(grep -c '^create_clock -name aclk -period 15\.04 -waveform {0 7\.52} \[get_ports aclk\]$' build/spa4_150/faults/func_spoiled.sdc)" -eq 1

Rebuilding
----------

The Makefile includes ``tools/budget.mk``. From a clean checkout::

    make signoff
    make LEVEL=spa4 budget-150 budget-150-routed
    make LEVEL=spa4 budget-150-fault

``budget-150-routed`` reads the routed layout in ``BUDGET_ROUTED``, which
defaults to the level's own build folder (``build/spa4``), and the slow
SPEF of its sign-off, and writes nothing there. This record gave it the
copy in ``build/spa4_150/routed_head``. The target needs the placed
reports of ``budget-150`` and stops unless B equals the placed database of
the routed layout, since the projection holds only then. The reports
stand in ``build/spa4_150/budget``, one folder a database
(``placed_6.666``, ``placed_7.52``, ``routed_7.52``, ``routed_6.666``),
each with the endpoint report, the class table, the failing endpoints,
the worst path of each class and the macro budget.

Not run or open
---------------

- No clock tree, repair or routing was run at 6.666 ns, and no sign-off.
  The routed figures are those of the head's layout, whose repairs aimed
  at 7.52 ns, and column E is arithmetic on three runs.
- The early sign-off (``signoff run --early``) was not run on the budget
  placement, so its SDC check of the new periods is still to come.
- Hold and the fast corner were not timed.
- The gains and areas of the fixes are estimates from the path reports and
  the cell areas of the library. None of the changes was tried.
- Only the worst path of each endpoint is classified, so an endpoint's
  other failing paths are counted with it.
