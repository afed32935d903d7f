First routed layout
===================

We took the placed four-lane netlist (43,287 cells from synthesis) through
scan stitching, clock tree, repair, global and detailed routing, fill and a
KLayout merge to GDS. The flow from synthesis to GDS ran in about two minutes
on four threads. Sign-off judged the layout with ``--only timing,layout``.

Setup
-----

- Eight chains stitched by location after placement: six on ``clk``
  (1,025 or 1,026 flops), two on ``aclk`` (27 and 28).
- Root gate moved beside the ``clk`` pin, tree with clusters of 8 and
  ``-max_skew 0.25``.
- Repair at both corners with a hold margin of 0.1 ns, ``scan_en`` left free
  so that the chains get hold repair too.
- Global route with capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and
  0.15 above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, slow, extracted
     - +0.196 / 0 ns
   * - Hold WNS, slow / fast, extracted
     - -0.019 / +0.007 ns
   * - Global route
     - 42 edges over the adjusted capacity, all with free tracks
   * - Router markers, antenna nets
     - 0, 0
   * - Clock insertion, slow
     - 1.14 to 1.58 ns (``aclk`` 0.28 to 0.33 ns)
   * - Hold buffers
     - 1,406
   * - Cells
     - 52,565 (839,744 um2)

Sign-off passed slack (39 items), clocks, routing, antennas, grid, power
and IR drop. Electrical failed::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst _45948_/A1 2.526 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4191/X 304.1 fF (at most 300)
  fail port_buffers: 183 ports meet logic with no buffer or pad between

Diagnosis
---------

- Sign-off reads the slow corner with 1.12 times the extracted capacitance.
  The repairs kept 10 % of each slew and load limit in hand, which a 170 um
  net from an ``xor2_1`` used up.
- The flow put no buffer on the ports.
- The macros' own leaf buffers hung at the same depth as the registers, so
  the macro clock pins ran only 0.1 to 0.2 ns ahead and hold into the SRAMs
  took most of the 1,406 hold buffers. ``aclk`` arrived 1.1 ns before
  ``clk``.

Not checked: DRC, LVS, the scan shift simulation.
