Rebuild of release 1.1: the endpoint search and the committed list
====================================================================

``make signoff`` needs release 1.1 rebuilt from its commit (05a3fde): the
sign-off of ``spa`` judges its freeze against the 1.1 layout, and the
hand-off compares the LEF of 1.2 with that of 1.1. In one ``make signoff``
on a fresh clone of 4fd2fd7 the rebuild stopped in the 1.1 ECO's endpoint
search, so ``spa`` was judged on a missing layout::

    eco_endpoints: 14420 points undecided, open: []
    make[5]: *** [tools/eco.mk:58: build/eco1/endpoints/endpoints.txt] Error 1

The equivalence checker's report in that run gave NOT-EQUIVALENT ("the
designs differ at g_wm[0].u_wm_ram.u_macro.A_BIST_EN in frame 21"), 7
failing points and 14,420 points undecided.

How the endpoint search decides
-------------------------------

The search checks the synthesized 1.0 netlist against a reference of the
patched RTL. Its list is taken only from a proved difference with every
point decided (``scripts/eco_endpoints.py`` of 05a3fde). The report of
every run has these parts:

- the hints line reads ``ladder: budget-exhausted: 26378 compare points
  are not decided``, in passing runs too: the guided search that the
  synthesis stages allow stops on its share of the budget every time;
- the verdict comes from the first difference found, the counterexample at
  ``A_BIST_EN`` in frame 21;
- after that, a diagnosis sorts the compare points into failing and
  undecided, and it runs on a share of the wall-clock budget
  (``budget_wall_s: 600`` in the job). What it has not reached when its
  share ends stays undecided.

So the number of undecided points depends on the processor time that the
diagnosis gets, not on the design. The inputs were byte for byte the same
in every build below (synthesized 1.0 netlist SHA-256 32d9f5f1..., the
reference and the synthesis stages alike).

Runs of the same job on this machine (each the job of a fresh export of
05a3fde; the report's ``verdict``, ``diagnosis.failing_found``,
``diagnosis.undecided`` and ``resources``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failing
     - Undecided
     - Wall / CPU (s)
   * - alone, 4 threads (eleven runs: four exports, and copies of one
       export's job in other paths, with HOME empty or unset, and with
       smaller disk budgets)
     - NOT-EQUIVALENT
     - 7
     - 0
     - 34 to 37 / 61
   * - alone, one core (``taskset``)
     - NOT-EQUIVALENT
     - 7
     - 0
     - 55
   * - one core shared with three busy loops (a quarter of a core)
     - NOT-EQUIVALENT
     - 7
     - 14,420
     - 229 / 61
   * - wall budget cut to 30 s
     - NOT-EQUIVALENT
     - 7
     - 0
     - 17
   * - wall budget cut to 20 s
     - NOT-EQUIVALENT
     - 7
     - 1,467
     - 17
   * - wall budget cut to 10 s
     - INCONCLUSIVE
     - --
     - --
     - 10
   * - ``make -j 2 LEVEL=spa`` of the 1.1 LEF beside the layout of
       ``spa``, fresh clone of 4fd2fd7, empty HOME
     - NOT-EQUIVALENT
     - 7
     - 0
     - 34

The starved run gives the failing run's figures exactly. Its report
(kept with the run, not committed)::

    why: the designs differ at g_wm[0].u_wm_ram.u_macro.A_BIST_EN in frame 21
    hints: data only. With them: ladder: budget-exhausted: 26378 compare
      points are not decided: axi_arready, axi_awready, axi_bresp[0], ...
    diagnosis: failing_found 7, undecided 14420, open []
    resources: wall_s 229.4, cpu_s 61.2, peak_rss_mb 700, hardware_threads 1
    budgets: wall_s 600

Cause
-----

``make signoff`` builds and judges both levels side by side: two
sign-off runs of four threads, the rebuilds of 1.1 and 2.0, and the
layouts of both levels. On a loaded machine the diagnosis gets too little
processor time in its share of the budget and leaves points undecided,
and the endpoint stage of 05a3fde then rightly refuses to write a list.
The ``make signoff`` of 2e3df4a passed, its search deciding every point. Here the copied job run alone always decided
every point; only a cut processor share or a cut wall budget left points
undecided.

Fix
---

The rebuild no longer runs the search. ``eco/release_1_1_endpoints.txt``
holds the seven endpoints as a committed input::

    clear bist_en_q$_DFF_PP0_ RESET_B
    clear u_register_up_sync.first$_DFF_PP0_ RESET_B
    clear u_register_up_sync.q$_DFF_PP0_ RESET_B
    data u_regs.axi_bresp[1]$_DFFE_PP0P_ D
    data u_regs.axi_rdata[0]$_DFFE_PP0P_ D
    data u_regs.axi_rdata[1]$_DFFE_PP0P_ D
    data u_regs.readout_toggle$_DFFE_PP0P_ D

These are the lines that ``runs/eco_1_1.rst`` records for the release.
``make release-1.1`` exports 05a3fde unchanged, builds the 1.0 layout and
its extraction, writes the list into the export and runs the ECO and the
LEF with make's ``-o build/eco1/endpoints/endpoints.txt``, so that the
commit's rule for the list does not run. The routed DEF's SHA-256 then
shows the list right: any other list gives another patch and another DEF.

Its generator is ``make release-1.1-endpoints``: the commit's own endpoint
search in an export of its own, whose report ``scripts/endpoint_list.py``
turns into the file, with a header naming the commit, the checker version
and the report's figures, only for NOT-EQUIVALENT with every point decided.
``make release-1.1-endpoints-fault`` gives it a copy of the report with
14,420 points undecided, and it refuses to write a list
("endpoint_list: 14420 points undecided").

Rebuilds after the fix
----------------------

Each on a fresh clone of c3012b9 with an empty build folder and an empty
HOME, side by side on the machine:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Routed DEF SHA-256
     - Result
   * - ``make release-1.1``
     - 332 s
     - a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c
     - PASS equal to the release; no search run
   * - ``make release-1.0``
     - 125 s
     - 9089355c3971cb43888f1b7c759c1f7fe132d7bf18150ded5e6df3e839cc3601
     - PASS equal to the release
   * - ``make release-2.0``
     - 131 s
     - 5980a06ee13718d98de9856df76c55fe33c214d2ff537d6b6c0dd40139a12495
     - PASS equal to the release
   * - ``make release-1.2``
     - 58 min 44 s
     - 1616600f046761db4507576a725bbe3b00cddc96c3291f7ea1e61315b0261b90
     - own check ``release_def`` PASS; hand-off 5 checks PASS and 12 of 12
       spoiled copies caught; the sign-off under the release bars gives
       SIGNOFF FAIL spa on its two pending goals alone (exit 2), as in 1.2

make signoff on a fresh clone
-----------------------------

``make signoff`` on a fresh clone of c3012b9, with an empty build folder
that no earlier run had filled and an empty HOME, took 75 min 28 s (exit 2,
since ``spa`` is not signed off). It rebuilt release 1.1 from the committed
list and release 2.0, built both levels to GDS, and judged them side by
side::

    SIGNOFF PASS spa4: 31 passed; not applicable: rebuilt, levels, faults
    spa4: SIGNED OFF
    nothing pending
    SIGNOFF OPEN spa (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    spa: NOT SIGNED OFF
    1 failures: 1 on the pending list signoff/pending before this run (spa:goals); 0 not on it

Every own check of both levels passed (``spa4``: scan flush, reset X,
clock tree, idle power, utilization, TopMetal2, placed with 3 faults
caught, spares; ``spa``: the same but spares, and ``release_def``).
``spa`` is open only on its two pending goals of 1.2 (cell area 753,856
um2, cells added after synthesis 7,772).

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF SHA-256
   * - ``spa``, release 1.2
     - 1616600f046761db4507576a725bbe3b00cddc96c3291f7ea1e61315b0261b90
   * - ``spa4``, release 2.1
     - 71c1cc35707b09c9889d800afa7c66fb63ddb0b291615578b06997283e9d3bc4
   * - release 1.1, rebuilt
     - a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c
   * - release 2.0, rebuilt
     - 5980a06ee13718d98de9856df76c55fe33c214d2ff537d6b6c0dd40139a12495

What is still open
------------------

- The project's other equivalence runs (the placed netlists of both levels
  in ``make ci``) still rest on one search deciding
  every point. On a loaded machine they can end with no answer, which
  fails them: the safe side, but a failure that says nothing of the
  design.
- The committed list is checked only through the SHA-256 of the 1.1 DEF.
  The generator was run once, on an idle machine (7 points, 0 undecided,
  35 s).
