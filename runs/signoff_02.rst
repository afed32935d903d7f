Second whole sign-off run
=========================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit fc8169b,
with an empty build folder, rebuilt the block from the RTL to GDS and ran the
whole sign-off and the project's own checks in 42 minutes on four threads.
Its figures are in ``runs/signoff.csv``.

The sign-off passed every check. One own check, idle power, stopped as
"cannot run": two repair buffers of this layout (``rebuffer8264`` and
``rebuffer8527``) drive nets with no load, which carry no wire and so no
parasitics, and the check took them for a gap in the extraction. Commit
b859cf8 lets the check accept drivers without load, while a loaded driver
without parasitics still stops it (a copy of the power script that lists no
unloaded driver showed that). The check was then run again on the same build
and passed. The two buffers are dead cells of the layout and stay listed in
the README.

Verdict
-------

::

  SIGNOFF PASS spa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  scan_flush   pass  8 of 8 chains flush, 5944 of 5944 scan flip-flops on them
  reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
  clock_tree   pass  insertion aclk 1.616 ns, clk 1.735 ns at slow (at most 2.7 ns)
  idle_power   FAIL  cannot run: 2 drivers have no parasitics and 0 have them in part in the power run of idle
  utilization  pass  starting 45.87 % (46 % wanted), 48.72 % in the layout, core 1.300 : 1
  topmetal2    pass  0 shapes on TopMetal2 in spa, 0 TopMetal2 spacing violations (TM2.bR)
  placed       pass  62 items passed, 2 faults caught

Idle power, run again with the check of b859cf8 on the same build::

  idle_power:                                     idle      full
  idle_power: standard cells, logic              0.165    24.617
  idle_power: standard cells, clock network      0.321    15.744
  idle_power: standard cells                     0.486    40.361
  idle_power: macros (estimate)                  0.001     3.299
  idle_power: total                              0.487    43.660
  PASS idle_power: idle 0.486 mW is 1.20 % of full load 40.361 mW in standard cells at the typical corner (at most 15 %)

``record`` was not compared, because the run wrote the figures. The
hand-off views were built from this run afterwards (``make handoff``), and
their checks passed once the SDC and Liberty checks timed in OpenSTA
(commit 1f287d0).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_01 (0d109e2)
     - signoff_02 (fc8169b)
   * - verdict
     - FAIL (mutants, goals)
     - PASS
   * - setup slack, func, slow / typical / fast (ns)
     - +0.067 / +1.202 / +1.872
     - +0.611 / +1.761 / +2.286
   * - hold slack, func, slow / typical / fast (ns)
     - +0.241 / +0.125 / +0.051
     - +0.219 / +0.131 / +0.067
   * - setup / hold slack, shift, slow (ns)
     - +15.246 / +0.051
     - +13.548 / +0.219
   * - clock insertion at slow, clk / aclk (ns)
     - 2.227 / 1.903
     - 1.735 / 1.616
   * - static IR drop, VDD / VSS
     - 0.103% / 0.039%
     - 0.067% / 0.046%
   * - sign-off power on the workload, typical (mW)
     - 52.06, whole run
     - 55.53, sustained window 2,682 to 181,553 ns
   * - own idle power check
     - 1.44% (0.541 of 37.50 mW)
     - 1.20% (0.486 of 40.36 mW)
   * - mutants, default draw, all / control
     - 65% control (13 of 20)
     - 29 of 30, 18 of 20
   * - pair cycles (at most 1,440)
     - 1,090 (limit then 720)
     - 1,090
   * - synthesized cells, placed cells, cell area (um2)
     - 38,675, not recorded, 770,880
     - 38,765, 48,017, 778,405
   * - DRC, LVS, router violations, antenna nets
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The worst setup path moved from the ``bist_en`` pin into the root clock
gate (now behind a register) to the accumulator macros' read data. Their
outputs drive a buffer that repair put in for the load of the long net to the
capture register, and the net's slew there is 1.24 ns.

Worst paths
-----------

Functional mode, from the sign-off's reports::

  setup, slow
    +0.611  g_acc[3].u_acc_ram.u_macro -> g_acc[3].u_acc_ram.q[1]
    +0.669  g_acc[2].u_acc_ram.u_macro -> g_acc[2].u_acc_ram.q[35]
    +0.701  g_acc[1].u_acc_ram.u_macro -> g_acc[1].u_acc_ram.q[2]
    +0.769  g_acc[1].u_acc_ram.u_macro -> g_acc[1].u_acc_ram.q[0]
    +0.789  g_acc[2].u_acc_ram.u_macro -> g_acc[2].u_acc_ram.q[33]
  hold, slow
    +0.219  u_accum.acc_din[72] -> g_acc[1].u_acc_ram.u_macro
    +0.219  u_write_perm.dout[2] -> g_wm[0].u_wm_ram.u_macro
    +0.223  u_write_perm.dout[115] -> g_wm[3].u_wm_ram.u_macro
    +0.225  u_accum.acc_din[74] -> g_acc[1].u_acc_ram.u_macro
    +0.227  u_accum.acc_din[71] -> g_acc[1].u_acc_ram.u_macro
  setup, fast
    +2.285  bist_sel[2] -> u_bist.read_delay[0]
    +2.288  bist_sel[2] -> u_bist.wm_a_men[0]
    +2.301  bist_sel[2] -> u_bist.acc_men[0]
    +2.315  bist_sel[2] -> u_bist.wm_a_men[2]
    +2.318  bist_sel[2] -> u_bist.wm_b_men[0]
  hold, fast
    +0.067  u_bist.bm[58] -> g_acc[2].u_acc_ram.u_macro
    +0.073  u_bist.din[59] -> g_acc[2].u_acc_ram.u_macro
    +0.077  u_write_perm.dout[2] -> g_wm[0].u_wm_ram.u_macro
    +0.078  u_bist.bm[11] -> g_acc[3].u_acc_ram.u_macro
    +0.083  u_write_perm.dout[111] -> g_wm[3].u_wm_ram.u_macro

The worst recovery path (the compute domain's late reset into the framer)
has 1.905 ns at the slow corner, and removal 0.238 ns at the fast one.

Not run or not judged
---------------------

- ``record`` compared nothing in this run, since the run wrote the file.
- No ``[[fault]]`` is listed, so the sign-off planted none; the own checks'
  faults ran with the placed check only (``make checks-faults`` was not part
  of the run).
- The sign-off's DRC treats the SRAM macros as black boxes, and density was
  not checked. IR drop is static. Power comes from zero-delay activity.
- The saturation bench and the butterfly unit test run in CI, not in this
  run.
