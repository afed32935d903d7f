Channel between the working banks and placement density
========================================================

Global routing of the first placement detoured nets that cross a working row
(see the first placement run). Over the macros only TopMetal1 runs upright,
so a cell placed on the far side of a row from its neighbours costs a wire
round the row end. The timing-driven placer does not see this and, at a
density of 0.60, spread datapath cells over the rows into the accumulator
bands, for example the twiddle multipliers of lane 1::

  _68711_/Y (sg13g2_xnor2_1)   @ 1175.5 1224.7   0.287 pF  1.916 ns
  _68712_/Y (sg13g2_o21ai_1)   @ 1177.0 1387.3

Fix
---

- The channel between the two banks of each working row is 40 um wide and
  kept free of cells by a hard blockage, so the wires between centre and
  bands have Metal2 and Metal4 in the middle of the row.
- Placement density 0.70 keeps the centre logic together, so less of it
  spills into the bands.

We also tried fencing each accumulator bank's read-add-write logic into its
band (exclusive regions). It made things worse (global route WNS -0.8 to
-4.0 ns, 490 to 560 congested edges), because the power hold registers
feed a northern and a southern bank at once and other loads of the capture
registers were pulled across the rows. We dropped it.

Before and after
----------------

Same netlist (43,285 cells), three placer seeds each. Global route is a trial
with the layer adjustments of the later routing stage.

.. list-table::
   :header-rows: 1

   * - Setting
     - Seed
     - Placement WNS (ns)
     - Global route WNS / TNS (ns)
     - Edges over capacity
   * - 20 um channel, 0.60
     - 1
     - +0.231
     - +0.08 / 0
     - 49
   * - 20 um channel, 0.60
     - 2
     - +0.652
     - -8.90 / -75.69
     - 87
   * - 20 um channel, 0.60
     - 3
     - +0.057
     - -0.08 / -0.08
     - 47
   * - 40 um channel, 0.70
     - 1
     - +0.493
     - -0.65 / -0.65
     - 14
   * - 40 um channel, 0.70
     - 2
     - -0.212
     - -0.20 / -0.27
     - 53
   * - 40 um channel, 0.70
     - 3
     - +0.311
     - +0.06 / 0
     - 11

Every edge over its adjusted capacity still had free tracks. The flow keeps
seed 1: die 2084.16 x 1610.28 um, core 2064.00 x 1587.60 um, 49,604 cells
(795,097 um2), utilization 47.4 %, placed WNS +0.493 ns and TNS 0 at the slow
corner with ideal clocks. Its worst path is the power unit's input select
(u_accum.power_select, 128 multiplexer loads) into the squarer of lane 1.
The flow from floorplan to DEF takes 11 s, the placed checks about 15 s.
The placed netlist, with its scan flops, is equivalent to the RTL with scan_en
held at 0, and the early sign-off run on its DEF passes.

Open
----

- The remaining global-route miss (-0.65 ns, one endpoint) is again a
  crossing net. The power hold registers serve banks 0 and 2 (and 1 and 3),
  which sit on opposite edges, and the readout multiplexes all four banks.
  Per-bank hold registers, or a register where these buses enter a band,
  would make the crossings register to register.
- Placement results move by about 0.7 ns between seeds.
- Clock tree, hold and detailed routing are not run yet.
