Rehearsal of a metal-only ECO: revision 0x03 of spa4
=====================================================

Release 2.1 of ``spa4`` drives each bit of the revision byte of ``ID`` from
a tie cell of its own (``u_core.u_regs.u_revision.tie_N``) and places a tie
of the other value with no load in the next site of the same row
(``u_core.u_regs.u_revision.spare_N``). Revision 0x03 differs from 0x02 in
bit 0 alone. We made it on the routed database of 2.1 by moving the net of
bit 0 from its tielo to the tiehi beside it, routing only that net, and
judged the result against a copy of the sources with the revision patch
applied. The rehearsal is not a release: the 2.1 layout keeps 0x02.

The rehearsal has since given way to release 2.2 (``release_2_2.rst``),
whose change list holds the same move of bit 0 beside the flag
``DATA_LOST``. Its make target, patch and configuration were removed then,
and the ECO stage now reads a change list. This record keeps the run as it
was made at 2e3df4a.

What was run
------------

``make LEVEL=spa4 rehearsal`` at commit 2e3df4a, on the 2.1 layout of that
commit (routed DEF SHA-256
71c1cc35707b09c9889d800afa7c66fb63ddb0b291615578b06997283e9d3bc4). It copies
the sources, applies ``eco/revision_0x03.patch`` (``ID_VALUE`` ends in
``8'h03``, and the testbench expects 0x5350_4203), synthesizes the copy with
the flow's script and settings, runs ``flow/metal_eco.tcl`` with
``REVISION_FLIP=0`` on ``build/spa4/pnr/final.odb``, streams the GDS as the
flow does and runs the sign-off with ``signoff/spa4_metal_fix.toml``, whose
``[frozen]`` table starts from the 2.1 routed DEF and keeps
``base_layers``, ports, pins and outline::

    signoff run -j 4 signoff/spa4_metal_fix.toml --only frozen,goals,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rtl,equiv,bench,gatesim --out build/spa4/rehearsal/signoff

Synthesis of the patched copy printed ``revision 0x03: 8 tie cells in place
of the box``. The whole target took 46 min 51 s, on 4 threads beside other
runs, almost all of it in the sign-off (DRC ended last, at 2,767 s).

The ECO stage
-------------

The stage reads the routed database at both corners, moves the bit's net,
destroys that net's wire inside an incremental global route and routes in
detail with antenna cures by metal alone. It stops without saving when any
instance, fill included, changed master, place or orientation, or when the
router leaves a marker, an antenna or an open. Its report::

    bit 0  net _04184_  u_core.u_regs.u_revision.tie_0 sg13g2_tielo -> u_core.u_regs.u_revision.spare_0 sg13g2_tiehi
    cells changed   0
    nets rerouted   1
    router markers  0
    antenna nets    0
    wiring faults   0

The flow's slack after the ECO equals that of 2.1: slow setup +0.092 ns,
slow hold +0.236 ns, fast setup +2.094 ns, fast hold +0.051 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
   * - frozen (``base_layers``, ports, pins, outline)
     - pass
     - 4 of 4, 0 changes each
   * - drc
     - pass
     - 3 of 3
   * - lvs
     - pass
     - 11 of 11
   * - rtl (patched RTL)
     - pass
     - 7 of 7
   * - equiv (patched synthesis)
     - pass
     - 6 of 6
   * - bench (patched bench)
     - pass
     - 16 of 16
   * - gatesim
     - pass
     - 24 of 24
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - 12, 3, 39, 16, 19, 21, 19 and 3
   * - goals
     - error
     - 6 of 7: ``die_area_um2`` measured by no check of the run

The verdict line was::

    SIGNOFF FAIL spa4_metal_fix (not signed off): 15 passed; failed: goals; not run: lock, design, coverage, mutants, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, faults, record

The locked limits of ``spa4`` hold the die area as a goal, which only the
placement check measures, and the list of checks left it out. The target
now runs ``placement`` too. The ECO's own goals passed: cells added 1 and
removed 1 (at most 1 each), resized 0, moved 0, nets rerouted 1 (at most
10). The final netlist leaves out a tie without load, so the tiehi that now
drives bit 0 counts as added and the tielo as removed, while
``base_layers`` found no change. Slack read +0.223 ns setup and +0.220 ns
hold at the slow corner, as on the 2.1 layout. A run of ``--only
placement,goals`` on the same ECO layout followed:

``signoff run -j 4 signoff/spa4_metal_fix.toml --only
frozen,placement,bench,goals`` (a separate output folder, 4 min 27 s)::

    PASS  frozen       4 of 4 items passed, 88 s
    PASS  bench        16 of 16 items passed, 264 s
    PASS  placement    3 of 3 items passed, 265 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL spa4_metal_fix (not signed off): 4 passed; not run: ...

with a die area of 3,355,308 um2 (goal 3,355,400 um2) and 663 pair cycles
(goal 720). Every check that the rehearsal asked for has therefore passed
on the ECO's layout, ``frozen`` with ``base_layers`` among them, in one of
the two runs.

LVS alone could not tell a wrong bit, because it compares the layout with
the ECO's own netlist. The bit is shown by ``rtl`` and ``equiv`` against the
patched sources and by the bench and the gate-level bench, which read
0x5350_4203 from ``ID``.

A change of the base layers
---------------------------

On an earlier 2.1 layout (routed DEF a71bd4a4...077c), a scratch copy of the
stage swapped the places of ``tie_0`` and ``spare_0`` after moving the net.
The stage's own check stopped it::

    ECO: 2 cells changed, 0 router markers, 0 antenna nets, 0 wiring faults

With that check taken out of the copy, the layout was saved and the frozen
check alone was run on it. It failed in 93 s::

    fail base_layers: 4 changes: u_core.u_regs.u_revision.spare_0 (sg13g2_tiehi gone from 1866.72 831.6 MX), u_core.u_regs.u_revision.tie_0 (sg13g2_tielo gone from 1864.8 831.6 MX), u_core.u_regs.u_revision.spare_0 (sg13g2_tiehi new at 1864.8 831.6 MX), u_core.u_regs.u_revision.tie_0 (sg13g2_tielo new at 1866.72 831.6 MX)

This fault is not kept as a target.

Not run
-------

Lock, design, coverage, mutants, size, structure, crossings, macros, grid,
routing, antenna, power and IR were not run on the ECO's layout, and
neither were the project's own checks (scan flush, reset states, clock
tree, idle power and the rest).
