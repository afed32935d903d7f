Two-lane netlist through the same flow
======================================

The RTL moved to two butterfly lanes (``LANES = 2``) while the back end was
being built. We ran the unchanged flow on the new netlist (38,522 cells from
synthesis, 5,943 registers) to see that no script depends on the lane count.

The outline shrank with the netlist to a core of 2,019.84 x 1,553.58 um.
The chains came out at 981 or 982 flops on ``clk`` and 27 and 28 on ``aclk``.
The equivalence check proved the routed netlist (scan outputs removed,
``scan_en`` and ``test_mode`` at 0) equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS before repair at global route, slow (ns)
     - -0.153
   * - Setup WNS / TNS, slow, extracted (ns)
     - +0.465 / 0
   * - Hold WNS, slow / fast, extracted (ns)
     - +0.221 / +0.084
   * - Sign-off setup / hold slack (ns)
     - +0.476 / +0.091
   * - Edges over adjusted capacity after repair
     - 223, all with free tracks
   * - Router markers, antenna nets
     - 0, 0
   * - Macro clock lead (ns)
     - 0.41 to 0.44
   * - Register insertion, slow (ns)
     - 1.66 max
   * - Hold buffers
     - 521
   * - Cells
     - 47,053 (766,511 um2)
   * - Runtime, synthesis to GDS
     - 1 min 22 s

Sign-off (``--only timing,layout``) passed every timing and layout check but
power and IR drop. Both stopped because the workload failed on the routed
netlist::

  FAIL cycle 11885 (89373000 ps): after the workload: PAIRS reads 10, expected 12
  FIGURE pair_cycles 1082
  FAIL cycle 11925 (89674000 ps): PAIR_CYCLES maximum 1082 exceeds 720

That run used the testbench of the four-lane design, whose workload feeds
80 MS/s and expects 720 cycles a pair. The testbench has since followed the
two-lane schedule, and its workload passes on the RTL (``pair_cycles`` 1090).
Power and drop were run again on this layout with it (see below).

Not checked: DRC and LVS of this layout, the scan shift simulation.
