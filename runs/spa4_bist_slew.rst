BIST bus slew of spa4
=====================

On the layout of the first full pass (routed DEF SHA-256 91a2c926...8b58)
the sign-off read the worst slew of ``spa4`` at a BIST pin of an
accumulator macro, 0.578 ns against the macros' 0.595 ns at the slow
corner. The flow had read 0.475 ns on the same pin, just inside its own
margin. This record gives the net and its tree, the cause of the gap and
the decision, and the sign-off of the layout that followed.

The net and its tree
--------------------

Every BIST pin of the eight macros other than ``*_BIST_EN`` and
``*_BIST_CLK`` (1,156 pins) is driven from a register of ``u_bist`` through
a tree of buffers and inverters that timing-driven placement and the
repairs built. It has 1,463 cells, most of them small (463 ``inv_1``, 263
``inv_2``, 248 ``buf_1``), and a pin lies up to 10 stages from its register
(median 4). Only the slew at the macro pin has a tight limit; inside the
tree the cells' own limit is 2.5 ns, so many stages run slow edges.

The worst pin, ``u_core.g_acc[1].u_acc_ram.u_macro/A_BIST_BM[21]``, six
stages from ``u_bist.bm[21]``, read as follows (scratch OpenROAD sessions on
the routed database, the flow's extraction and the sign-off's slow SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off's extraction
   * - wire capacitance of the last net (``rebuffer4235``, ``inv_4``, 3 macro pins)
     - 0.127 pF
     - 0.143 pF (+12%)
   * - slew at the input of the last stage, driven by ``rebuffer4236`` (``inv_1``)
     - 0.767 ns
     - 0.847 ns (+10%)
   * - slew at the macro pin
     - 0.475 ns
     - 0.578 ns (+22%)

The flow's repairs keep 20% of each limit in hand, because the sign-off
reads about 12% more wire capacitance at the slow corner. That covers the
last net alone. The last stage here is driven by an ``inv_1`` on a long wire,
and the slower input edge that the sign-off reads there adds to the gap at
the pin. Over all 1,156 pins the sign-off read a median of 11% more slew
than the flow, and up to 22% on the pins above 0.40 ns. In the sign-off's
extraction 742 of them have a stage in their path whose input edge is
slower than 0.6 ns.

Decision
--------

We keep the tree and have the flow's repairs hold a wider margin in
``spa4``: 30% of each slew and load limit in place of 20% (``LIMIT_MARGIN``).
With the largest gap seen, 22%, a pin repaired to 70% of the limit in the
flow reads at most 86% in the sign-off.

Building the tree differently was weighed and not taken:

- Sharper edges at every stage would need a slew limit on the tree's nets
  alone. The repairs take limits from the libraries or for the whole design,
  and a design-wide limit of 0.6 ns reaches 3,837 pins in the flow's
  extraction, most of them outside the bus.
- Registering the bus again near the macros costs about 1,000 scan
  flip-flops, as the review of the four-lane plan found
  (``doc/design_review.rst``, P1).

The margin acts on every net, so it also adds drivers outside the bus.

Result
------

The layout with the 30% margin is built by the flow of commit a7488d1 with
the RTL unchanged (routed DEF SHA-256 5980a06e...2495). Sign-off figures are
from its whole sign-off run (``make signoff-level LEVEL=spa4
``), the flow's from its final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 20% (first pass)
     - Margin 30%
   * - worst BIST macro pin slew, slow, flow's extraction
     - 0.475 ns
     - 0.412 ns
   * - worst macro pin slew, slow, sign-off
     - 0.578 ns (97% of 0.595)
     - 0.458 ns (77%)
   * - setup slack, func slow, flow / sign-off
     - +0.344 / +0.334 ns
     - +0.658 / +0.404 ns
   * - hold slack, fast, flow / sign-off
     - +0.069 / +0.084 ns
     - +0.067 / +0.076 ns
   * - routed cells / cell area
     - 50,669 / 809,043 um2
     - 50,917 / 814,152 um2
   * - BIST tree cells
     - 1,463
     - 1,472
   * - power on the workload, typical (sign-off)
     - 60.09 mW
     - 60.29 mW
   * - standard-cell power, full load / idle (own check)
     - 39.451 / 0.579 mW
     - 39.651 / 0.576 mW

The worst pin is now ``u_core.g_acc[1].u_acc_ram.u_macro/A_BIST_DIN[17]``,
read 19% higher by the sign-off than by the flow. Across the pins above
0.35 ns in the flow the largest gap is 20%. The tree kept its shape: the
repairs gave the last stages stronger drivers (97 ``inv_16`` and 16
``buf_16`` where there were 36 and 7) and left the small stages inside.

Sign-off with the record
------------------------

``make signoff-level LEVEL=spa4`` judged the new layout against the record
of the first pass in ``runs/signoff.csv``::

    SIGNOFF PASS spa4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every one of the 20 recorded figures stayed within its 2% (for slacks, 2%
of the period, 0.15 ns). The largest moves are the worst setup slack at slow
(+0.334 to +0.404 ns), since the wider margin also strengthens drivers on
the worst paths, and the worst hold slack at fast (+0.084 to +0.076 ns, on
another path, from ``u_compute_reset.u_reset_sync.first`` to a scan input
of ``u_accum.up_delay``). Cell area, power and wire length moved by 0.6%,
0.3% and 0.1%. Nothing had to be recorded again, so the record stays that
of the first pass. A run with ``--record`` beside it on the same layout gave
the same figures (``SIGNOFF PASS spa4: 28 passed``, record written, not
compared) and was not taken into the record.

Both runs were made in a scratch copy of the checkout, where the lock check
has no locked files to compare with, so ``lock`` was not applicable there.
Every own check passed on this layout (scan flush 8 of 8 chains, reset X,
clock tree 1.567 ns on ``clk`` and 1.574 ns on ``aclk``, idle power 1.45%,
utilization 47.98% routed, TopMetal2 0 shapes, placed checks). The release
run judges this layout again on a clean checkout (``runs/release_2_0.rst``).
