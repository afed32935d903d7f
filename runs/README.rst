Runs
====

One row for each run of the flow that decided something. Figures are at the
slow corner with the flow's own estimates unless the row says otherwise.
Records of the decisive runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - place_01
     - before 4606dec
     - placement, trial global route
     - +0.572 / 0 (global route -0.46 / -10.6)
     - not run
     - 49 edges (trial)
     - not run
     - 49,891 / 796,431
     - ``place_01_first.rst``
   * - place_02
     - 4606dec
     - placement, trial global route
     - +0.493 / 0 (global route -0.65 / -0.65)
     - not run
     - 14 edges (trial)
     - not run
     - 49,604 / 795,097
     - ``place_02_channel.rst``
   * - route_01
     - before a2455f0
     - GDS, four lanes
     - +0.196 / 0 (sign-off +0.144)
     - -0.019 slow, +0.007 fast (sign-off +0.021)
     - none
     - 0
     - 52,565
     - ``route_first.rst``
   * - route_02
     - before a2455f0
     - GDS, four lanes, clock and port fixes
     - +0.188 / 0 (sign-off +0.065)
     - +0.167 slow, +0.067 fast
     - none
     - 0
     - 52,315
     - ``route_clock_and_ports.rst``
   * - route_03
     - before a2455f0
     - GDS, two lanes
     - +0.465 / 0 (sign-off +0.476)
     - +0.221 slow, +0.084 fast (sign-off +0.091)
     - none
     - 0
     - 47,053 / 766,511
     - ``route_two_lanes.rst``
   * - route_04
     - a2455f0
     - GDS, two lanes, repair after routing, setup margin 0.1 ns
     - +0.227 / 0 (sign-off +0.301)
     - +0.210 slow, +0.079 fast (sign-off +0.078)
     - none
     - 0
     - 46,777 / 763,496
     - ``route_limits_after_routing.rst``
   * - signoff_01
     - 0d109e2
     - GDS and whole sign-off
     - +0.067 / 0 (sign-off, slow)
     - +0.051 fast (sign-off)
     - none
     - 0
     - 38,675 synthesized / 770,880
     - ``signoff_01.rst``
   * - equivalence_01
     - 7ca3b76
     - placement, equivalence, RTL comparison
     - +0.692 / 0
     - not run
     - not run
     - not run
     - 38,773 synthesized
     - ``equivalence_01_array_names.rst``
   * - power_basis
     - 0d109e2 layout, 3bcbfcb scripts
     - own power check and sign-off power on one basis
     - not run
     - not run
     - not run
     - not run
     - as signoff_01
     - ``power_basis.rst``
   * - eco_first
     - 7271266
     - post-route ECO on the head and on a spoiled copy
     - +0.715 / 0 head; spoiled copy -0.196 before, +0.172 after
     - +0.068 fast head; spoiled copy -0.375 before, +0.049 after
     - none
     - 0 markers
     - 48,017
     - ``eco_first.rst``
   * - signoff_02
     - fc8169b
     - GDS and whole sign-off from a clean clone
     - +0.611 / 0 (sign-off, slow)
     - +0.067 fast (sign-off)
     - none
     - 0
     - 38,765 synthesized / 778,405
     - ``signoff_02.rst``
   * - release_1_0
     - af3ceb8
     - GDS, whole sign-off with the release bars, hand-off views
     - +0.611 / 0 (sign-off, slow)
     - +0.067 fast (sign-off)
     - none
     - 0
     - 38,765 synthesized / 778,405
     - ``release_1_0.rst``
   * - eco_1_1
     - 3a81e50, ea51573
     - functional ECO on the 1.0 routed database, sign-off
     - +0.611 / 0 (sign-off, slow)
     - +0.067 fast (sign-off)
     - none
     - 0
     - 61 added, 23 removed / 778,708
     - ``eco_1_1.rst``
   * - release_1_1
     - 05a3fde
     - 1.0 and ECO layouts, whole sign-off of both with the release bars,
       hand-off views of both
     - +0.611 / 0 (sign-off, slow)
     - +0.067 fast (sign-off)
     - none
     - 0
     - 38,676 synthesized / 778,708
     - ``release_1_1.rst``
   * - recovery_causes
     - 99efd8b build
     - breakdown of the 1.1 layout's added cells and clock power
     - +0.611 / 0 (sign-off, slow)
     - +0.067 fast (sign-off)
     - none
     - 0
     - 9,379 added / 778,708
     - ``recovery_causes.rst``
   * - recovery L0 to L23
     - 405ba45 to 44fd46e
     - 24 routed layouts, own power check on 15 of them
     - +0.704 / 0 (L23, flow)
     - +0.098 fast (L23, flow)
     - none
     - 0 (L23)
     - 7,772 added / 753,856 (L23)
     - ``recovery_layouts.rst``
   * - release_1_2
     - 3425979
     - GDS, whole sign-off with the release bars, hand-off views
     - +0.530 / 0 (sign-off, slow)
     - +0.089 fast (sign-off)
     - none
     - 0
     - 38,499 synthesized, 7,772 added / 753,856
     - ``release_1_2.rst``
   * - spa4 layout A
     - f5a3528 (RTL), flow before 7cf383a
     - GDS, four lanes (level ``spa4``), one reset tie cell
     - +0.825 / 0 placed; +0.568 / 0 routed (flow)
     - +0.127 slow, +0.071 fast (flow)
     - none
     - 0 (router)
     - 51,955 / 820,172
     - ``spa4_first_pass.rst``
   * - spa4 layout B, first full pass
     - f5a3528 (RTL), flow of 7cf383a
     - GDS, whole sign-off of ``spa4`` in both modes, own checks
     - +0.334 / 0 (sign-off, slow)
     - +0.084 fast (sign-off)
     - none
     - 0
     - 43,322 synthesized, 50,669 placed / 809,040
     - ``spa4_first_pass.rst``
   * - spa4 record
     - dfc542f
     - whole sign-off of ``spa4`` with ``--record``, own checks (same layout)
     - +0.334 / 0 (sign-off, slow)
     - +0.084 fast (sign-off)
     - none
     - 0
     - 43,322 synthesized, 50,669 placed / 809,043
     - ``spa4_first_pass.rst``
   * - spa4 compared
     - d6d4696
     - whole sign-off of ``spa4`` against its record, own checks (same layout)
     - +0.334 / 0 (sign-off, slow)
     - +0.084 fast (sign-off)
     - none
     - 0
     - 43,322 synthesized, 50,669 placed / 809,043
     - ``spa4_first_pass.rst``
   * - spa4 slew margin
     - a7488d1
     - GDS of ``spa4`` with a 30% slew and load margin in the repairs, whole sign-off against the record, own checks
     - +0.658 / 0 (sign-off +0.404)
     - +0.089 slow, +0.067 fast (sign-off +0.076 fast)
     - none
     - 0
     - 43,322 synthesized, 50,917 placed / 814,152
     - ``spa4_bist_slew.rst``
   * - release 2.0
     - b5cbd03
     - ``make release`` on a clean checkout: ``spa4`` to GDS, whole sign-off with the release bars, own checks, hand-off, breakdowns; ``make signoff`` of both levels beside it
     - +0.404 / 0 (sign-off, slow)
     - +0.076 fast (sign-off)
     - none
     - 0
     - 43,322 synthesized, 50,917 placed / 814,152
     - ``release_2_0.rst``
   * - spa4 sign-off wires
     - c273f2d with the wire setting of 1ee460d
     - GDS of the 2.0 netlist with the sign-off's wire scaling and via resistance, ``--only slack,electrical``
     - +0.314 / 0 (sign-off +0.404)
     - +0.125 slow, +0.042 fast (sign-off +0.047 fast)
     - none
     - 0
     - 43,322 synthesized, 50,944 placed / 814,437
     - ``spa4_worst_path.rst``
   * - spa4 2.1, first spares
     - 1ee460d (flow), before the slew bound
     - GDS with spare cells and sign-off wires, ``--only slack,electrical``
     - +0.189 / 0 (sign-off +0.434)
     - +0.194 slow, +0.060 fast
     - 780 edges at global route, 0 after routing
     - 0
     - 43,277 synthesized, 52,678 placed / 837,349
     - ``spa4_worst_path.rst``
   * - spa4 2.1, slew bound
     - 1ee460d
     - GDS, ``--only slack,electrical`` (fast BIST pin slew 0.382 of 0.38 ns at sign-off)
     - +0.387 / 0 (sign-off +0.438)
     - +0.214 slow, +0.065 fast
     - 280 edges at global route, 0 after routing
     - 0
     - 43,277 synthesized, 53,465 placed / 848,691
     - ``spa4_worst_path.rst``
   * - release 2.1
     - 2e3df4a
     - ``make release`` on a clean checkout: ``spa4`` to GDS, whole sign-off with the release bars and the freeze against 2.0, own checks, hand-off, breakdowns; ``make signoff`` of both levels beside it
     - +0.092 / 0 (sign-off +0.223)
     - +0.236 slow, +0.051 fast (sign-off +0.061 fast)
     - 218 edges at global route, 0 after routing
     - 0
     - 43,277 synthesized, 54,335 placed / 850,950
     - ``release_2_1.rst``
   * - rehearsal 0x03
     - 2e3df4a (record 2a21dff)
     - metal-only ECO on the 2.1 database, sign-off of frozen, DRC, LVS, timing, rtl, equiv, bench, gate-level bench
     - +0.092 / 0 (sign-off +0.223)
     - +0.236 slow, +0.051 fast
     - 1 net rerouted
     - 0
     - 0 cells changed
     - ``rehearsal_revision_0x03.rst``
   * - rebuild of release 1.1
     - c3012b9
     - ``make signoff`` on a fresh clone: release 1.1 from its committed endpoint list, 2.0, both levels to GDS and judged; ``make release-1.0``, ``-1.1``, ``-2.0``, ``-1.2`` each on a fresh clone
     - +0.092 / 0 (sign-off +0.223), as 2.1
     - +0.236 slow, +0.051 fast, as 2.1
     - as 2.1 and 1.2
     - 0
     - as 2.1 and 1.2
     - ``release_1_1_rebuild.rst``
   * - release 2.2
     - 2428fbb (2.1 database of 2e3df4a)
     - metal-only ECO from ``eco/release_2_2_changes.txt`` on the 2.1 database, GDS, whole sign-off with the record and the own checks; ``make release`` on a fresh clone
     - +0.092 / 0 (sign-off +0.224); new logic +5.014
     - +0.237 slow, +0.051 fast (sign-off +0.061 fast); new logic +0.237 fast
     - 24 nets touched, 23 rerouted
     - 0
     - 0 cells changed; 9 spares in use / 850,950
     - ``release_2_2.rst``
   * - head, release 2.2 folded in
     - 5008844 to 16f80ac
     - both levels to GDS at 7.52 ns with revision 0x10; ``make signoff`` on fresh clones; ``make releases``
     - ``spa`` +0.564 / 0, ``spa4`` +0.558 / 0 (sign-off +0.559 and +0.650)
     - ``spa`` +0.163 slow, +0.058 fast; ``spa4`` +0.197 slow, +0.052 fast (sign-off +0.037 and +0.059 fast)
     - 0 after routing
     - 0
     - ``spa`` 38,635 synthesized, 46,920 placed / 759,334; ``spa4`` 43,191, 54,676 / 855,814
     - ``head_fold_2_2.rst``
   * - budget at 150 MHz
     - 2cfed62
     - ``spa4`` synthesized and placed at 6.666 / 13.332 ns; the head's routed layout timed at both periods
     - placed +0.356 / 0; routed at 6.666 ns -0.205 (18 endpoints)
     - not timed
     - not run
     - not run
     - 43,424 synthesized
     - ``budget_150.rst``
   * - head, reset mend
     - 1bed098 to dd17eac
     - both levels to GDS after the mend of the readout and the early reset;
       ``spa`` on the sign-off's wires; ``spa4`` with spares kept clear of the
       macros and an antenna margin; ``make signoff`` and ``make signoff-spa4``
       on fresh clones
     - ``spa`` +0.661 / 0, ``spa4`` +0.742 / 0 (sign-off +0.757 and +0.799)
     - ``spa`` +0.229 slow, +0.061 fast; ``spa4`` +0.237 slow, +0.088 fast
       (sign-off +0.087 and +0.061 fast)
     - 0 after routing
     - 0
     - ``spa`` 38,643 synthesized, 47,294 placed / 762,861; ``spa4`` 43,289, 55,088 / 855,751
     - ``readout_reset_faults.rst``
   * - head, command handover
     - 87ed2b2 to cfb25d6
     - both levels to GDS after the command handover; ``spa`` with nominal
       estimates for its repairs, the tree on the sign-off's wires, macro
       ties by 8 and a sizing ECO against the extracted wires
     - ``spa`` +0.663 / 0, ``spa4`` +0.592 / 0 (sign-off +0.702 and +0.740)
     - ``spa`` +0.316 slow, +0.109 fast; ``spa4`` +0.188 slow, +0.083 fast
       (sign-off +0.087 and +0.074 fast)
     - 0 after routing
     - 0
     - ``spa`` 38,704 synthesized, 45,924 placed / 750,104; ``spa4`` 43,288, 54,343 / 854,249
     - ``readout_cut_write.rst``
   * - head, command timing
     - aec407d to 77db931
     - both levels to GDS after the mend of the command timing; ``spa``
       with its reset pins tied in groups of 8 and 0.4 ns of setup margin
       before routing, six other layouts of ``spa`` compared in the record
     - ``spa`` +0.832 / 0, ``spa4`` +0.229 / 0 (sign-off +0.907 and +0.240)
     - ``spa`` +0.110 fast; ``spa4`` +0.060 fast (sign-off +0.046 and
       +0.063)
     - 0 after routing
     - 0
     - ``spa`` 38,662 synthesized, 45,498 placed / 748,112; ``spa4`` 43,405, 53,774 / 848,911
     - ``command_timing.rst``
