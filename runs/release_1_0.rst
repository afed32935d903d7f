Release 1.0
===========

``make release`` on a clean clone of commit af3ceb8, with an empty build
folder, rebuilt the block from the RTL to GDS, ran the whole sign-off with
the release bars (``signoff run signoff/spa.toml --release``) and the own
checks, and then built the hand-off views and ran their checks. It took
30 minutes on four threads. The routed DEF is the one of run signoff_02 (same
SHA-256), and every figure of the sign-off report equals that run's, so
``runs/signoff.csv`` holds this run's figures too; the record check compared
all 18 of them and passed.

Verdict
-------

::

  SIGNOFF PASS spa: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS scan_flush: 8 of 8 chains flush, 5944 of 5944 scan flip-flops on them
  PASS reset_x: unknown control output samples after reset: rtl 0, netlist 0
  PASS clock_tree: insertion aclk 1.616 ns, clk 1.735 ns at slow (at most 2.7 ns)
  PASS idle_power: idle 0.486 mW is 1.20 % of full load 40.361 mW in standard cells at the typical corner (at most 15 %)
  PASS utilization: starting 45.87 % (46 % wanted), 48.72 % in the layout, core 1.300 : 1
  PASS topmetal2: 0 shapes on TopMetal2 in spa, 0 TopMetal2 spacing violations (TM2.bR)
  PASS placed: 62 items passed, 2 faults caught
  spa: SIGNED OFF
  PASS handoff_lef: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2
  PASS handoff_sdc: every SDC stands alone, and func times as the sign-off did
  PASS handoff_liberty: every corner's model meets the port budgets and states the clock insertion

All nine spoiled copies of the hand-off views were caught by their own item.
The same verdict with the release bars stands for plain ``make signoff``,
whose checks are a subset, so it was not run separately on this commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.611 / +1.761 / +2.286
   * - hold slack, func, slow / typical / fast (ns)
     - +0.219 / +0.131 / +0.067
   * - setup / hold slack, shift, slow / fast (ns)
     - +13.548 / +0.219, +17.501 / +0.067
   * - clock insertion at slow, clk / aclk (own check)
     - 1.735 / 1.616 ns
   * - clock skew, port skew, clock slew (sign-off)
     - 0.235 ns, 0.086 ns, 76 ps
   * - static IR drop, VDD / VSS
     - 0.067% (0.80 mV) / 0.046% (0.55 mV)
   * - power, typical, sustained workload (own check)
     - standard cells 40.361 mW (clock network 15.744), macros 3.299 mW
       (estimate), total 43.660 mW
   * - idle power, typical (own check)
     - standard cells 0.486 mW (clock network 0.321), total 0.487 mW,
       1.20% of full load
   * - power on the same window by the sign-off
     - 55.53 mW, macros 3.30 mW, clock network 15.74 mW
   * - DRC, LVS, router violations, antenna nets
     - 0, clean, 0, 0
   * - die, cells, cell area
     - 2,044.80 x 1,580.04 um, 38,765 synthesized, 48,017 placed,
       778,405 um2
   * - pair cycles, coverage, mutants
     - 1,090 of 1,440; lines 99.66%, branches 98.22%; 29 of 30, control 18
       of 20
   * - hand-off SDC against the sign-off, func
     - setup slow 0.6111 ns (equal), hold fast 0.0673 ns (equal)

The worst paths are those of ``runs/signoff_02.rst``: setup at slow from the
accumulator macros' read data to their capture registers (+0.611 ns), hold at
fast into the accumulator macros' BIST mask and data pins (+0.067 ns).

Post-route ECO
--------------

The ECO stage read the routed reports at both corners and found nothing to
fix, so the routed database was saved unchanged as its own::

  check                    routed              count   after ECO           count
  slow setup slack         0.715 ns                0   0.715 ns                0
  slow hold slack          0.158 ns                0   0.158 ns                0
  slow max slew            77 % of limit           0   77 % of limit           0
  slow max capacitance     79 % of limit           0   79 % of limit           0
  fast setup slack         2.243 ns                0   2.243 ns                0
  fast hold slack          0.068 ns                0   0.068 ns                0
  nothing to fix: droute.odb saved unchanged as eco.odb

These are the flow's own figures on its extraction, against margins of
0.1 ns setup, 0.02 ns hold and 20% of the slew and load limits.

Not run
-------

- With the release bars over 10,000 cells the sign-off runs the kit's main
  DRC rules (590) and leaves out the extra ones. Run signoff_02 ran all 862
  rules on the same GDS and found none broken.
- No ``[[fault]]`` is listed, so the sign-off planted none. The own checks'
  faults (``make checks-faults``) were not part of the run; the placed
  check's and the hand-off checks' faults were.
- Density, dynamic IR drop and glitch power are not checked. Macros are
  black boxes to DRC and LVS.
