First full pass of spa4
=======================

The four-lane level ``spa4`` went from its first synthesis to a whole
sign-off run in the outline of its plan (specification, Four-lane level
spa4). The clock was 7.52 ns from the first run. This record gives the
layouts that decided the three causes carried over from release 1.2, the
sign-off run and the own checks, and what was not run.

Runs
----

All runs are ``make LEVEL=spa4`` targets on 4 threads, on the sources of
commit f5a3528 (RTL) with the flow of commit 7cf383a or its parent state.
Synthesis takes 8 s, placement 11 s and the flow to GDS about 80 s.

.. list-table::
   :header-rows: 1

   * - Layout
     - Scan stage
     - Placed cells / area (um2)
     - Setup WNS placed (ns)
     - Routed: setup slow / hold slow / hold fast (ns)
     - Routed cells / area (um2)
   * - A
     - plain swap, one tie cell for all unreset flip-flops
     - 48,862 / 788,810
     - +0.825
     - +0.568 / +0.127 / +0.071
     - 51,955 / 820,172
   * - B
     - size-2 capture registers, a tie cell for each 8 unreset flip-flops
     - 48,262 / 784,146
     - +0.677
     - +0.344 / +0.095 / +0.069
     - 50,669 / 809,043

Placed timing is at the slow corner with ideal clocks, scan flip-flops, the
root gate and the inferred clock gates, 5% OCV and 0.23 ns of uncertainty.
At +0.68 ns (9% of the period) it needed no RTL change. Routed figures are
the flow's own extraction.

Causes from release 1.2
-----------------------

The trees behind three groups of drivers were counted on the routed
databases (buffers and inverters down to the first other cell):

.. list-table::
   :header-rows: 1

   * - Drivers
     - Loads
     - Layout A
     - Layout B
   * - tie cells
     - 5,764 (5,240 reset pins, 524 macro pins)
     - 525 tie cells, 1,010 buffers
     - 1,186 tie cells, 4 buffers
   * - accumulator capture registers (256)
     - 1,402
     - 225 buffers
     - 139 buffers
   * - BIST bus registers (143)
     - 1,305 macro pins and 21 others
     - 1,580 buffers
     - 1,472 buffers (13,500 um2)

Layout B has 1,286 cells fewer than layout A after routing. The tie groups
(655 tie cells for 5,240 reset pins) remove the reset tie's buffer tree. The
size-2 capture registers take 86 buffers fewer on their nets. The worst
setup path moved into the power units (``u_power.imag_square``, from the
butterfly's multiplier output) in both layouts, and B's +0.344 ns is
placement noise on that path, not a capture register path. The BIST bus
keeps its single register stage (design review, P1): its trees hold 1.13
drivers for each macro pin, which registers near the macros would only
replace with about 1,000 scan flip-flops.

A wrong core name stops the flow where a name query finds nothing
(design review, P3), seen on a copy with ``CORE=u_wrong``::

    Error: scan.tcl, 105 0 capture registers found, 256 expected
    Error: global_place.tcl, 59 0 bank regions made, 8 expected

Sign-off
--------

``signoff run -j 4 signoff/spa4.toml`` on layout B took 47 minutes 35
seconds beside other runs::

    SIGNOFF FAIL spa4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for spa4: run once with --record, and commit it

Every other check passed in both modes. ``record`` had no row of ``spa4``
to compare with. ``make signoff-spa4 SIGNOFF_ARGS=--record`` on commit
dfc542f (the bench below, the same layout, routed DEF SHA-256
91a2c926964e55359a775a77aa3179968d44ecde87dc086418b2616c76468b58) wrote the
18 figures of ``spa4`` into ``runs/signoff.csv`` in 47 minutes 34 seconds::

    SIGNOFF PASS spa4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        2 of 2 items passed, 0 s

with every own check passing again. That run wrote the record and did not
compare it. ``make signoff-spa4`` on commit d6d4696 judged the same layout
against it in 55 minutes, beside a CI run::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spa4: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - slow
     - typical
     - fast
   * - setup, func
     - +0.334
     - +1.782
     - +2.302
   * - hold, func
     - +0.159
     - +0.151
     - +0.084
   * - setup, shift
     - +15.699
     - +17.423
     - +18.391
   * - hold, shift
     - +0.159
     - +0.151
     - +0.084

The worst setup path at the slow corner runs from
``u_butterfly.g_four.g_multiply[3].u_cmul.result[5]`` to
``u_accum.g_power[3].u_power.imag_square[30]``. The worst hold path at the
fast corner ends at ``A_BIST_DIN[17]`` of ACC3. Other figures of the run:
pair cycles 663 (goal at most 720), power 60.09 mW on the workload at the
typical corner, IR drop 0.077% (VDD) and 0.054% (VSS), port register skew
0.174 ns (clk, slow), clock slew at the register pins 84.8 ps (typical),
worst slew 0.578 ns against 0.595 ns at an ACC BIST mask pin, DRC 0 of 862
rules, LVS clean, 0 router violations and antennas, 40,453 cells with
buffers and ties aside, 809,040 um2 of standard cells. Coverage 99.66% of
lines and 98.38% of branches; mutants 26 of 30 and 17 of 20.

Bench after the first pass
--------------------------

The first pass ran the bench of commit 088d3cf, which drove every test at
four lanes but kept two-lane timing in some of them. The bench of commit
dfc542f times each test by the lane count (readout end at most 647 cycles
after a dwell, commit offsets 189 cycles sooner, a pair-cycle sweep with
dense down frames), and adds tests for three survivors of the first pass:
slot freeing behind a held pair (mutant 24), a pair held at its fused start
(25) and a result port that changes while idle (91). On the same RTL,
``signoff run --only lock,design,bench,coverage,mutants`` in CI on dfc542f
gave::

    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    coverage lines 99.658 % (at least 90), 1167 of 1171 covered
    coverage branches 98.378 % (at least 90), 546 of 555 covered

Mutants 0 and 22 (the saturated imaginary part of butterfly lanes 3 and 2)
survive, since no windowed frame saturates. Two new vectors of the butterfly
unit test, now built for both lane counts, catch both on mutated copies of
the butterfly, but the sign-off does not count the unit test. Mutant 99
(``issue_gap`` never reset) survives because the flag is loaded with 0 on
the first edge after the reset and read only while a job is active, at
least 256 cycles later. That is reasoning, not a proof.

Own checks
----------

The own checks ran on the same layout with the sign-off's typical
extraction (``make checks LEVEL=spa4``)::

    PASS scan_flush: 8 of 8 chains flush, 6209 of 6209 scan flip-flops on them
    PASS reset_x: unknown control output samples after reset: rtl 0, netlist 0
    PASS clock_tree: insertion aclk 1.572 ns, clk 1.595 ns at slow (at most 2.7 ns); no clock-path slew limit in constraints/func.sdc, constraints/shift.sdc
    PASS idle_power: idle 0.579 mW is 1.47 % of full load 39.451 mW in standard cells at the typical corner (at most 15 %)
    PASS utilization: starting 45.95 % (46 % wanted), 47.83 % in the layout, core 1.300 : 1
    PASS topmetal2: 0 shapes on TopMetal2 in spa4, 0 TopMetal2 spacing violations (TM2.bR)
    PASS placed: 62 items passed, 2 faults caught

Full-load power in standard cells is 39.45 mW against 35.94 mW for ``spa``
(release 1.2), with the butterfly busy in 77% of cycles against 64%.

``make checks-faults LEVEL=spa4`` on the same layout caught every fault of
the own checks::

    fault scan_flush caught: FAIL scan_flush: 7 of 8 chains flush, 5183 of 6209 scan flip-flops on them
    fault reset_x caught: FAIL reset_x: unknown control output samples after reset: rtl 0, netlist 401, in netlist
    fault clock_tree caught: FAIL clock_tree: insertion aclk 1.572 ns, clk 1.595 ns at slow (at most 2.7 ns); clock-path slew 0.159 ns at most (func slow clk); 6 misses, first: func slow aclk slew 0.099 ns at clkbuf_0__04171_/A over 0.02
    fault idle_power caught: FAIL idle_power: idle 29.311 mW is 70.52 % of full load 41.566 mW in standard cells at the typical corner (at most 15 %)
    fault utilization caught: FAIL utilization: starting 68.93 % (46 % wanted), 71.74 % in the layout, core 1.950 : 1; starting utilization 68.93 %, wants 46 %; core aspect 1.950 : 1, wants 1.3 : 1
    fault topmetal2 caught: FAIL topmetal2: 4 shapes on TopMetal2 in spa, 1 TopMetal2 spacing violations (TM2.bR)

The first try also planted the clock power fault, which ``spa4`` passed,
since only ``spa`` has a clock network power limit (a target of release
1.2). That fault now runs on ``spa`` alone.

Not run
-------

No hand-off views, breakdown of clock power or ECO were made for ``spa4``.
Static IR drop is the only drop computed, as for ``spa``.
