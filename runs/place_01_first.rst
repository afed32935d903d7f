First placement of the synthesized netlist
==========================================

We placed the first netlist of the full RTL (43,327 cells, 6,206 registers) to
check the outline, the macro bands and the scan swap before any tuning. The
flow ran from floorplan to DEF in about 10 s.

Setup
-----

- Core sized from the netlist: (748,000 um2 of cells counted with scan flops
  + 757,789 um2 of macros) / 0.46, at 1.3 : 1.
- Macros as in the plan, a 20 um channel without blockage between the two
  banks of each working row, placement density 0.60.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2084.16 x 1610.28 um
   * - Core
     - 2064.00 x 1587.60 um
   * - Cells after repair
     - 49,891 (796,431 um2)
   * - Utilization
     - 47.4 %
   * - Setup WNS / TNS, placement estimate
     - +0.572 / 0 ns
   * - Scan flops
     - every flop swapped, none left plain

The worst path ran from the capture register of accumulator bank 0 through
the saturating adder into its sum register::

  Startpoint: g_acc[0].u_acc_ram.q[0]$_DFF_P_
  Endpoint: u_accum.sum[0][28]$_DFFE_PP_      0.572 slack (MET)

What we saw
-----------

The placement estimate meets the 7.52 ns clock with margin, but a trial global
route of the same setup (not part of the flow) read -0.46 ns WNS and -10.6 ns TNS. The failing
nets crossed a working row: the adders of accumulator bank 2 sat partly above
and partly below the south row, and the router took the wires round the row
ends because only TopMetal1 runs upright over the macros. This led to the
channel and density change in the next run.

Not checked: clock tree, hold, routing beyond the trial global route.
