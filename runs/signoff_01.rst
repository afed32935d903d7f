First whole sign-off run
========================

``make signoff`` on a clean clone of commit 0d109e2 (RTL frozen at 6dbfd29,
synthesis with array bits named for the RTL comparison) rebuilt the block to
GDS and ran the whole sign-off and the project's own checks in 53 minutes on
four threads. The figures were recorded into ``runs/signoff.csv``.

Verdict
-------

::

  SIGNOFF FAIL spa (not signed off): 27 passed; failed: mutants, goals;
  not applicable: frozen, rebuilt, levels, faults, record
  FAIL  mutants   control: 65 % (at least 70), 13 of 20 caught
  FAIL  goals     bench_pair_cycles: 1090 (at most 720)

The mutant draw was answered by sharper testbench checks in commit f2b0f27,
after this run started; the CI run of that commit passes the mutant check
(2 of 2 items). The goal stands in ``signoff/pending``: the locked limit of
720 cycles is the four-lane budget, and the two-lane build may take 1,440.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.067 / +1.202 / +1.872
   * - hold slack, func, slow / typical / fast (ns)
     - +0.241 / +0.125 / +0.051
   * - setup slack, shift, slow (ns)
     - +15.246
   * - DRC (kit deck, extra rules), LVS, router violations
     - 0, clean, 0
   * - static IR drop, VDD / VSS
     - 0.103% / 0.039% (at most 3%)
   * - power on the workload, typical corner
     - 52.06 mW, of which macros 3.27 mW
   * - die, synthesized cells, placed cell area
     - 2,044.80 x 1,580.04 um, 38,675, 770,880 um2

Own checks::

  scan_flush   pass  8 of 8 chains flush, 5943 of 5943 scan flip-flops on them
  reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
  clock_tree   pass  insertion aclk 1.903 ns, clk 2.227 ns at slow (at most 2.7 ns)
  idle_power   pass  idle 0.541 mW is 1.44 % of full load 37.502 mW at the typical corner
  utilization  pass  starting 45.84 % (46 % wanted), 48.48 % in the layout, core 1.300 : 1
  topmetal2    pass  0 shapes on TopMetal2 in spa, 0 TopMetal2 spacing violations (TM2.bR)

Worst paths
-----------

The worst setup path at the slow corner runs from the ``bist_en`` pin into
the enable of the root clock gate, which must see it within the cycle so
that the BIST input registers take the first access::

  Startpoint: bist_en (input port clocked by clk)
  Endpoint: u_root_gate.u_gate
     1   19.7981    0.0461    0.0236    6.0391 v bist_en (in)
                    0.0527    0.0098    7.0614 v u_root_gate.u_gate/GATE (sg13g2_slgcp_1)
                                        7.1283   data required time
                                        0.0669   slack (MET)

The fast-corner hold minimum is 51 ps on a scan path, and the worst recovery
path (the compute domain's late reset to the working-bank address registers)
has 2.65 ns.

The own power check reads one nominal extraction at the typical corner, and
its full-load figure (37.5 mW) is lower than the sign-off's (52.1 mW). The two
were not reconciled; the idle ratio is the own check's figure.
