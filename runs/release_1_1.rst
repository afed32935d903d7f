Release 1.1
===========

Release 1.1 is the functional ECO of ``runs/eco_1_1.rst`` on the routed
layout of release 1.0. This record gives the release run, its verdicts and
figures against release 1.0, and what was not run.

Runs
----

The release run is ``make release`` on a clean checkout of 05a3fde, with
the build folder empty: it rebuilt release 1.0 from its sources, signed it
off with the release bars and ran its own checks, built the ECO on that
routed database, signed it off with the release bars and ran the same own
checks on the ECO layout, then wrote and checked the hand-off views of both.
It took 84 minutes 43 seconds on 4 threads a run, beside other runs.

Two earlier runs led to it. ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of ea51573 gave SIGNOFF PASS for 1.0 with every own check
passing, and SIGNOFF PASS for the ECO, whose own reset and idle power
simulations could not run: make had expanded the list of patched files
before the patched copy existed, so they got no RTL. ``make release`` on a
clean checkout of 393e1a3 stopped at the same two checks after SIGNOFF PASS
for both levels. Commit 3a22de7 lets the checks read the patched copy's
design description when they start. On the build of 393e1a3, whose layouts
are those of the release, the two checks then passed and the hand-off views
of both releases passed their checks. The release run on 05a3fde then passed
everything in one command, as below.

The 1.0 routed DEF of every run has SHA-256
9089355c3971cb43888f1b7c759c1f7fe132d7bf18150ded5e6df3e839cc3601, as at
fb208d4, and the ECO's routed DEF
a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c in all
three.

Verdicts
--------

::

    SIGNOFF PASS spa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spa-eco1: 31 passed; not applicable: rebuilt, levels, faults

Own checks, release 1.0 layout::

    scan_flush   pass  8 of 8 chains flush, 5944 of 5944 scan flip-flops on them
    reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree   pass  insertion aclk 1.616 ns, clk 1.735 ns at slow (at most 2.7 ns)
    idle_power   pass  idle 0.486 mW is 1.20 % of full load 40.361 mW in standard cells
    utilization  pass  starting 45.87 % (46 % wanted), 48.72 % in the layout, core 1.300 : 1
    topmetal2    pass  0 shapes on TopMetal2 in spa, 0 TopMetal2 spacing violations (TM2.bR)
    placed       pass  62 items passed, 2 faults caught

Own checks, release 1.1 layout, with the patched RTL and testbench for the
reset and power simulations and the routed-layout form of the placed checks
(chains stitched, fill left out of the utilization)::

    scan_flush   pass  8 of 8 chains flush, 5944 of 5944 scan flip-flops on them
    reset_x      pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree   pass  insertion aclk 1.618 ns, clk 1.735 ns at slow (at most 2.7 ns)
    idle_power   pass  idle 0.486 mW is 1.20 % of full load 40.360 mW in standard cells
    utilization  pass  starting 45.84 % (46 % wanted), 48.73 % in the layout, core 1.300 : 1
    topmetal2    pass  0 shapes on TopMetal2 in spa, 0 TopMetal2 spacing violations (TM2.bR)
    placed       pass  62 items passed, 1 faults caught

Figures against release 1.0
---------------------------

Sign-off figures are from the two sign-off reports of the release run; own
checks as marked. The ECO's goals and the frozen items are its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - setup slack, func, slow / typical / fast (ns)
     - 0
     - +0.611 / +1.761 / +2.286
     - +0.611 / +1.761 / +2.286
   * - hold slack, func, slow / typical / fast (ns)
     - 0
     - +0.219 / +0.131 / +0.067
     - +0.219 / +0.131 / +0.067
   * - setup slack, shift, slow / fast (ns)
     - 0
     - +13.548 / +17.501
     - +13.548 / +17.501
   * - hold slack, shift, slow / fast (ns)
     - 0
     - +0.219 / +0.067
     - +0.219 / +0.067
   * - clock insertion at slow, clk / aclk (ns, own check)
     - 2.7
     - 1.735 / 1.616
     - 1.735 / 1.618
   * - synthesized cells
     - 64,000
     - 38,765
     - 38,676 (patched copy)
   * - placed cells (fill left out)
     - none
     - 48,017
     - 48,055
   * - standard-cell area (um2)
     - none
     - 778,405
     - 778,708
   * - wire length (um)
     - none
     - 4,018,171
     - 4,021,614
   * - pair cycles (testbench workload)
     - 1,440
     - 1,090
     - 1,090
   * - die area (um2)
     - 3,231,000
     - 3,230,866
     - 3,230,866
   * - power on the workload, typical (sign-off, mW)
     - none
     - 55.53
     - 55.53
   * - standard cells full load / clock network / idle (own check, mW)
     - idle at most 15% of full load
     - 40.361 / 15.744 / 0.486 (1.20%)
     - 40.360 / 15.744 / 0.486 (1.20%)
   * - macros (estimate) and total (own check, mW)
     - none
     - 3.299, 43.660
     - 3.299, 43.659
   * - static IR drop, VDD / VSS (% of 1.2 V)
     - 3%
     - 0.067% / 0.046%
     - 0.067% / 0.046%
   * - coverage, lines / branches
     - 90%
     - 99.66% / 98.22%
     - 99.66% / 98.22%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - utilization, start / routed (own check)
     - 46%
     - 45.87% / 48.72%
     - 45.84% / 48.73%
   * - TopMetal2 shapes (own check)
     - 0
     - 0
     - 0
   * - mutants, all / control
     - 85% / 70%
     - 96.7% / 90%
     - 96.7% / 90%
   * - cells added / removed / resized / moved
     - 66 / 23 / 0 / 0
     - 
     - 61 / 23 / 0 / 0
   * - nets rerouted
     - 186
     - 
     - 176

The ECO's utilization at the start is that of the patched netlist, which
synthesis made 89 cells smaller. The sign-off reads the same worst paths in
both releases:

- setup, slow: ``g_acc[3].u_acc_ram.u_macro`` to
  ``g_acc[3].u_acc_ram.q[1]``, +0.611 ns (the accumulator macro's read data
  into its capture register);
- hold, fast: ``u_bist.bm[58]`` to ``g_acc[2].u_acc_ram.u_macro``,
  +0.067 ns;
- hold, slow: ``u_write_perm.dout[2]`` to ``g_wm[0].u_wm_ram.u_macro``,
  +0.219 ns;
- setup, fast: ``bist_sel[2]`` to ``u_bist.read_delay[0]``, +2.286 ns.

The seven changed registers have at least 3.36 ns of setup and 0.168 ns of
hold on their data pins, and 4.595 / 1.872 ns of recovery and removal at
slow on their reset pins (the ECO script's timing).

Hand-off
--------

``make handoff-1.0`` and ``make handoff`` wrote the views of both releases
and checked them. For each, the LEF, SDC, functional Liberty and shift
Liberty checks passed; 11 spoiled copies were caught for 1.0 and 12 for
1.1, the twelfth being the LEF comparison::

    PASS handoff_lef: size, pin edges and layers, supply pins, obstructions, nothing on TopMetal2
    PASS handoff_sdc: every SDC stands alone, and func times as the sign-off did
    PASS handoff_liberty: every corner's func model meets the port budgets and states the clock insertion
    PASS handoff_liberty_shift: every corner's shift model meets the port budgets and states the clock insertion
    PASS handoff_lef_frozen: the LEF equals the reference but for its release lines

The 1.1 functional SDC, read alone with the netlist and SPEF in OpenSTA,
gave 0.6111 ns of setup at slow and 0.0673 ns of hold at fast, equal to the
sign-off's. The 1.1 LEF differs from the 1.0 LEF in one line, the comment
``# spa release 1.1``; ``diff`` of the two without it is empty. The shift
models are new in 1.1 (``spa_shift_slow.lib``, ``spa_shift_fast.lib``).

What was not run
----------------

- The sign-off's record check compared the ECO against the figures that
  the first ECO sign-off recorded on the layout before the input-buffer rule
  (``runs/eco_1_1.rst``), and passed (20 of 20 items). The rows were then
  refreshed from the run on ea51573, whose ECO layout is the release's; two
  figures moved, by under 0.01%.
- Release 1.0's hand-off views were rebuilt and checked again in the same
  run. Their bytes were not compared with the 1.0 release's files here; the
  hand-off work before this release found them equal but for GDS dates.
- Density, dynamic IR drop and glitch power are unchecked, as for 1.0. The
  DRC ran the deck's main rules, and the macros are black boxes to DRC and
  LVS.
- Two checks of the ECO scripts were not seen to fail on a bad input: the
  refusal of a reset net whose source differs from synthesis, and the
  refusal of an input port with other than one buffer.
