Slew margin after detailed routing
==================================

A repeat of the two-lane layout with a setup margin of 0.1 ns in the repairs
failed sign-off's slew check on two pins, although every repair had kept 20 %
of each limit in hand::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst _41061_/A2 2.53 ns (at most 2.507), _41060_/Y 2.528 ns (at most 2.507)

The net from ``_41060_`` (``o21ai_1``) carries 163 fF after detailed routing.
Its global route had promised a slew near 2.0 ns, the flow's extraction read
2.424 ns, and sign-off, with 12 % more capacitance, 2.528 ns.
``repair_routed_timing`` left it alone, because it repairs only limits that
are broken.

Fix
---

The detailed route stage now extracts the routed wires, runs
``repair_design`` with the same 20 % margin inside an incremental global
route, and routes the touched nets again. On this layout that added five
buffers and resized one cell, and cost 15 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slew of ``_41060_/Y``, flow extraction (ns)
     - 2.424
     - 0.136
   * - Sign-off electrical
     - 17 of 19
     - 19 of 19
   * - Sign-off setup / hold slack (ns)
     - +0.301 / +0.078
     - +0.301 / +0.078
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0
   * - Cells
     - 46,772
     - 46,777

The setup margin moved the flow's own extracted WNS from +0.465 to +0.227 ns,
and sign-off's from +0.476 to +0.301 ns. At this slack the repairs' choices
weigh more than the margin, so the margin is kept for the later, tighter
netlists.

The full sign-off of layout and timing (``--only timing,layout,decks``, 35
minutes on four cores) then passed all 17 groups that it ran, DRC with the
extra rules and LVS included::

  figures: die_area_um2=3.2156e+06 core_area_um2=3.138e+06 cell_area_um2=7.635e+05 wire_length_um=3.9373e+06 power_mw=54.183 period_ns=7.52 setup_slack_ns=0.30144 hold_slack_ns=0.07821
  SIGNOFF PARTIAL spa (not signed off): 17 passed

The routed netlist is equal to the RTL (equivalence with the scan outputs
removed and ``scan_en`` and ``test_mode`` at 0). Not run here: the groups that
judge the sources (bench, coverage, mutants, equivalence, crossings) and the
scan shift simulation.
