Power figures on one basis
==========================

The first whole sign-off run (``signoff_01``, commit 0d109e2) gave two
full-load figures for the same routed layout. The own idle check found
37.50 mW of standard-cell power on the workload, and the sign-off's power
check found 52.06 mW in all, or 48.79 mW without the macros. We took both
apart on that layout, its final netlist and the bench of 0d109e2, changing
one input at a time.

Causes
------

Each row changes one input of the row above. Figures are standard-cell power
at the typical corner (1.20 V, 25 C), clock network included.

.. list-table::
   :header-rows: 1

   * - Basis
     - Standard cells (mW)
     - Change (mW)
   * - own check as run in ``signoff_01``
     - 37.502
     -
   * - cell library of the flow platform, which the sign-off reads, in place
       of the kit's later revision
     - 37.513
     - +0.011
   * - the sign-off's typical extraction in place of the check's own
     - 37.251
     - -0.262
   * - port loads and drivers alone, as the sign-off's power run reads them
     - 37.251
     - 0.000
   * - the whole workload run (0 to 181,975 ns) in place of its sustained
       part (2,682 to 181,553 ns)
     - 36.963
     - -0.288
   * - the sign-off's own activity, counted per pin in a two-state run, in
       place of the check's dump
     - 36.967
     - +0.004
   * - the sign-off's timer in place of the check's
     - 48.788
     - +11.821

The last row is the sign-off's figure without macros. The macros gave 3.30 mW
in the check and 3.27 mW in the sign-off, the difference being the window.
Both runs annotated the activity of every pin (169,198 pins with the ports in
the check, 168,773 cell pins in the sign-off), so coverage is no cause. Both
worked at the same corner.

The check's own extraction has 1.8% more capacitance than the sign-off's
(623.9 against 613.2 pF over all nets, 2.3% by the median net) although both
use the kit's rules. The clock network takes 0.23 mW of the 0.26 mW that this
costs. With the same inputs, the clock network is 12.699 mW in both.

Almost the whole gap is in the flip-flops. On identical inputs the sequential
group is 18.76 mW in the check and 30.55 mW in the sign-off, while the
combinational cells differ by 0.04 mW. The scan flip-flop ``sg13g2_sdfrbpq_1``
(5,764 instances) has internal-power tables on ``CLK``, ``D``, ``SCD`` and
``SCE`` under ``when`` conditions, and one more table on each pin without a
condition. Liberty applies that table only to the states that no condition
covers. The sign-off's timer (OpenROAD) weights it by 1 on top of the
conditioned tables, as its power trace for ``u_write_perm.dout[96]`` shows::

  power:        when  act/ns duty  energy    power
  power:  CLK ((D*RESET_B)*!SCE)*Q  0.26  0.23  1.10e-14  6.47e-07 no pg_pin
  power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.26  0.27  1.07e-14  7.41e-07 no pg_pin
  power:  CLK   0.26  1.00  1.09e-14  2.78e-06 no pg_pin

The two conditions hold for half of the time, so the unconditioned table
belongs at a weight of 0.50 and the clock pin at 2.78 uW, not 4.17 uW. Taken
that way on all four pins and the output, the instance comes to 3.94 uW. The
check's timer gives 3.93 uW and the sign-off's 5.81 uW. Over the block the
sign-off's figure overstates the internal power of the flip-flops by two
thirds (29.48 against 17.69 mW), and its IR drop is computed at that higher
power.

Fix
---

- The check reads the flow platform's cell library at the typical corner,
  as the sign-off does.
- After a whole sign-off run the check reads the sign-off's typical
  extraction, so both figures rest on the same parasitics. Elsewhere it
  extracts the layout itself with the same rules, which gives 0.7% more
  power. The extraction is taken only from a sign-off whose report records
  the hash of the same DEF, and the check stops on another layout or a
  missing file.
- The sign-off configuration takes the workload's power between the bench's
  figures ``load_from_ns`` and ``load_to_ns``, the window that the check
  calls full load.
- The check reports logic, clock network, macros and total for both runs,
  and gives the idle ratio on standard cells with the clock network
  included. It fails when a window figure, the power report, the activity
  annotation or the parasitic annotation is missing, when fewer than 95% of
  the pins have activity from the dump, or when a driver is left without
  parasitics.
- The difference of the timers remains. We quote the check's figures as the
  block's power and the sign-off's as its own accounting.

Before and after
----------------

All figures are at the typical corner, in mW, on the layout of 0d109e2.
Macro power comes from the macros' Liberty views at that one corner and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Own check, before
     - Sign-off, ``signoff_01``
     - Sign-off, sustained window
     - Own check, after
   * - window (ns)
     - 2,682 to 181,553
     - 0 to 181,975
     - 2,682 to 181,553
     - 2,682 to 181,553
   * - logic
     - 24.516
     - 36.089
     - 36.370
     - 24.490
   * - clock network
     - 12.986
     - 12.699
     - 12.760
     - 12.760
   * - standard cells
     - 37.502
     - 48.788
     - 49.131
     - 37.251
   * - macros (estimate)
     - 3.304
     - 3.268
     - 3.303
     - 3.303
   * - total
     - 40.805
     - 52.056
     - 52.434
     - 40.554
   * - idle, standard cells
     - 0.541
     - not measured
     - 0.741
     - 0.538
   * - idle ratio (at most 15%)
     - 1.44%
     - not measured
     - 1.51%
     - 1.44%

The columns come from these runs:

- Own check, before: the own check of ``signoff_01``.
- Sign-off, ``signoff_01``: that run's ``report.json``.
- Sign-off, sustained window: ``signoff run --only power`` on the same layout
  with the new power window (``power_mw=52.434``, 4 of 4 items passed, 237 s).
  Its idle figure is not the sign-off's, which runs no idle test. It was
  computed with the sign-off's timer, extraction and port loads from the
  check's idle activity.
- Own check, after: ``make check-idle-power`` with the new scripts and
  ``POWER_SIGNOFF`` naming the sign-off run of ``signoff_01``, so that it read
  that run's typical extraction. Without it the check gives 37.513 mW
  full load and 0.542 mW idle (1.44%).

The check's last lines, after::

  idle_power:                                     idle      full
  idle_power: standard cells, logic              0.210    24.490
  idle_power: standard cells, clock network      0.328    12.760
  idle_power: standard cells                     0.538    37.251
  idle_power: macros (estimate)                  0.001     3.303
  idle_power: total                              0.540    40.554
  PASS idle_power: idle 0.538 mW is 1.44 % of full load 37.251 mW in standard cells at the typical corner (at most 15 %)

The check took 77 s on four threads, for two netlist simulations and two power
runs. With the root clock gate held open as in the check's fault test, idle
rose to 29.777 of 38.487 mW, 77.37%, and the check failed on that figure. Runs
on stand-in inputs with a missing window figure, power report, activity
annotation, parasitic report or extraction file each ended as "cannot run".

Not checked
-----------

- The layout of the current head, which has not been routed yet.
- Power at the slow and fast corners.
- Glitch power, since both simulations run without cell delays.
- Activity inside the macros, which their Liberty views stand for.
