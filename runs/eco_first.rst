ECO stage on the routed layout
==============================

The last repairs on the routed database now run as a stage of their own,
``flow/eco.tcl``, between detailed routing and fill. ``make eco`` reads
``droute.odb`` and writes ``eco.odb``, which the finishing stage opens. We ran
it on the layouts of commits 0602acb and bf9fe27, each with the stage added,
and on a copy of the first one spoiled by hand.

The stage
---------

The stage extracts the routed wires and writes its own reports of the
database at both corners, with ``scan_en`` free as in the other repairs. It
then reads the violations back from those reports and fixes only them.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
     - Counted as a violation
   * - ``eco_routed_summary.rpt``
     - worst and total slack by corner
     - none, figures only
   * - ``eco_routed_setup.rpt``
     - setup endpoints by corner
     - slack under 0.1 ns (``SETUP_MARGIN``)
   * - ``eco_routed_hold.rpt``
     - hold endpoints by corner
     - slack under 0.02 ns (``ECO_HOLD_MARGIN``)
   * - ``eco_routed_limits.rpt``
     - max slew and max capacitance of every pin by corner
     - over 80 % of the limit (``LIMIT_MARGIN``)

Every report ends with an end line, and each line must match a known form.
A missing report, a foreign line, a missing corner or limit section, or a
report without its end line stops the stage with an error.

The fixes are made inside an incremental global route:

- Nets over a limit margin are repaired by ``repair_design`` while every other
  net is held by ``set_dont_touch``.
- Setup endpoints are repaired by ``repair_timing -setup`` without cell moves,
  buffer removal or changes to the clock tree.
- Hold endpoints are repaired by ``repair_timing -hold -hold_missed_only``.
  An endpoint that is still short gets delay cells placed in front of its pin
  by ``insert_buffer -load_pins``, grown from ``dlygate4sd1`` to
  ``dlygate4sd3`` while its setup slack allows.
- Every cell that was neither added nor resized is ``LOCKED`` during
  ``detailed_placement`` and set back to ``PLACED`` afterwards.
- The wires of nets that meet a changed cell, or whose pins changed, are
  destroyed. The incremental global route is closed and the router runs
  again.

The stage then counts router markers and antenna nets, extracts again and
writes the same reports as ``eco_after_*.rpt``. ``eco_summary.rpt`` holds
both sets of figures side by side and ``eco_changes.rpt`` lists the cells
added, resized and removed and the nets routed again. If the markers or
antenna nets are not 0, the stage fails and saves nothing. With nothing to
fix it writes that and copies ``droute.odb`` to ``eco.odb`` unchanged.

Unspoiled layouts
-----------------

``make route`` ran from synthesis to ``final.odb`` in 73 s on 0602acb and in
84 s on bf9fe27, of which the ECO stage took 6 s and 5 s. It found nothing to
fix either time. On bf9fe27::

  slow setup slack         0.715 ns                0   0.715 ns                0
  slow hold slack          0.158 ns                0   0.158 ns                0
  slow max capacitance     79 % of limit           0   79 % of limit           0
  fast hold slack          0.068 ns                0   0.068 ns                0
  fast max capacitance     79 % of limit           0   79 % of limit           0

  nothing to fix: droute.odb saved unchanged as eco.odb

The layout of 0602acb read +0.274 ns of setup and +0.049 ns of hold at the
fast corner, with nothing past a margin. Each time ``eco.odb`` was byte for
byte equal to ``droute.odb``, and the final figures were those of the flow
without the stage.

A spoiled copy
--------------

We copied the ``droute.odb`` of 0602acb and, in one incremental routing
session, changed four cells with ``replace_cell``. The router then routed
the touched nets again, with 0 markers and 0 antenna nets:

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Aim
   * - ``hold13913``
     - ``dlygate4sd3_1`` to ``buf_1``
     - hold from ``u_pass_seq.wm_a_din[28]`` into ``g_wm[0]`` ``A_DIN[28]``
   * - ``rebuffer9620``
     - ``inv_4`` to ``inv_1``
     - setup on the worst path, from ``u_accum.power_select`` to
       ``u_accum.g_power[3].u_power.real_square[30]``
   * - ``rebuffer10552``
     - ``buf_4`` to ``buf_1``
     - setup on the same path
   * - ``rebuffer3977``
     - ``buf_4`` to ``buf_1``
     - slew and load on ``net3977`` (0.42 pF)

The stage read these lines, among others, from its routed reports::

  u_accum.g_power[3].u_power.real_square[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.412    8.609   -0.196 (VIOLATED)
  g_wm[0].u_wm_ram.u_macro/A_DIN[28] (RM_IHPSG13_2P_256x32_c2_bm_bist)    1.024    0.883   -0.141 (VIOLATED)
  rebuffer3977/X                          0.300    0.422   -0.122 (VIOLATED)

It ran in 17 s and changed the following::

  cells added 1
    hold14954 sg13g2_dlygate4sd3_1
  cells resized 6
    _44475_ sg13g2_inv_1 -> sg13g2_inv_2
    _44615_ sg13g2_and2_1 -> sg13g2_and2_2
    _44928_ sg13g2_inv_1 -> sg13g2_inv_2
    rebuffer3977 sg13g2_buf_1 -> sg13g2_buf_2
    rebuffer9620 sg13g2_inv_1 -> sg13g2_inv_2
    rebuffer10552 sg13g2_buf_1 -> sg13g2_buf_2
  cells removed 0
  nets routed again 14

.. list-table::
   :header-rows: 1

   * - Check, flow extraction
     - Before ECO
     - After ECO
   * - Setup WNS, slow (endpoints under 0.1 ns)
     - -0.196 ns (7)
     - +0.172 ns (0)
   * - Hold WNS, slow (endpoints under 0.02 ns)
     - -0.375 ns (1)
     - +0.099 ns (0)
   * - Hold WNS, fast
     - -0.141 ns (1)
     - +0.049 ns (0)
   * - Max slew, slow, share of the limit (pins over 80 %)
     - 105 % (6)
     - 79 % (0)
   * - Max capacitance, slow / fast (pins over 80 %)
     - 141 % / 142 % (1 / 1)
     - 78 % / 79 % (0 / 0)
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0
   * - Cells
     - 47,853
     - 47,854

The hold repair mended the one hold endpoint itself, so the delay cell step
had nothing left. To run that step as well, we ran a copy of the stage with
the hold repair taken out on the same input. It put ``eco_hold14954``
(grown to ``dlygate4sd3_1``) in front of ``A_DIN[28]``, with the same figures
after the ECO.

The finishing stage then ran on both copies, and sign-off judged each of them
with ``--only slack,electrical`` (140 s each). The spoiled copy failed::

  fail hold/func/slow_1p08V_125C: -0.30625 ns (at least 0), u_pass_seq.wm_a_din[28]$_DFFE_PP_/Q to g_wm[0].u_wm_ram.u_macro/A_DIN[28]; 1 of 13705 endpoints miss, by 0.3062 ns in all
  fail slew/func/slow_1p08V_125C: 6 pins over; worst _39600_/A 2.848 ns (at most 2.507), _39601_/A2 2.848 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3977/X 449.8 fF (at most 300)

After the ECO both groups passed::

  PASS  electrical   19 of 19 items passed, 142 s
  PASS  slack        39 of 39 items passed, 142 s
  figures: period_ns=7.52 setup_slack_ns=0.53076 hold_slack_ns=0.076737

Sign-off's worst setup slack on the spoiled copy was +0.147 ns, so the
setup part of the spoil failed only against the flow's own extraction and
margin. Sign-off's placement, routing and antenna groups also passed on the
layout after the ECO (``--only routing,antenna,placement``, 171 s).

Bad reports
-----------

Three copies of the stage each spoiled one of their own routed reports after
writing it. Each stopped with an error and saved no ``eco.odb``::

  ECO: line 17 of .../reports/eco_routed_hold.rpt is not understood: 'Warning: unexpected line'
  ECO: report .../reports/eco_routed_limits.rpt is missing
  ECO: report .../reports/eco_routed_setup.rpt has no end line

Not run and open
-----------------

- DRC and LVS with the kit's decks, and equivalence of the netlist after the
  ECO, were not run on the spoiled copy.
- The limit reports list every pin at both corners, about 15 MB for each
  corner, because they are sorted by slack and not by the share of the limit.
- A router stop on a pin without access, met elsewhere after ECOs, did not
  occur here, and the stage has no retry for it.
- Violations that remain after the ECO are reported but do not stop the
  flow. Sign-off judges them.
