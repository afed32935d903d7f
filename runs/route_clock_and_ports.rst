Macro clock lead, aclk balance and port buffers
===============================================

The first routed layout failed sign-off on slew, load and port buffers, and
its hold repair spent 1,406 buffers, most of them at the SRAM inputs (see the
first routed layout). Same four-lane netlist, same placement.

Fixes
-----

- The tree builder gives the macros leaf buffers of their own. After the tree
  is built, each of them is taken up the tree to the net whose arrival comes
  nearest 0.5 ns ahead of the registers' mean, keeping polarity and a fanout
  of 8. The leads reached 0.39 to 0.47 ns.
- ``aclk`` gets a chain of ten ``buf_4`` at its pin until its mean arrival
  meets that of ``clk`` (1.506 against 1.500 ns, slow corner).
- ``buffer_ports`` on every input and output before the tree.
- Repairs keep 20 % of each slew and load limit in hand, because sign-off
  reads 12 % more wire capacitance at the slow corner than the flow's
  extraction.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - This run
   * - Setup WNS, slow, extracted (ns)
     - +0.196
     - +0.188
   * - Hold WNS, slow / fast, extracted (ns)
     - -0.019 / +0.007
     - +0.167 / +0.067
   * - Hold buffers
     - 1,406
     - 591
   * - Cells
     - 52,565
     - 52,315
   * - Edges over adjusted capacity after repair
     - 575
     - 77
   * - Router markers, antenna nets
     - 0, 0
     - 0, 0
   * - Register insertion, slow (ns)
     - 1.58 max
     - 1.66 max
   * - Sign-off electrical
     - 14 of 19
     - 19 of 19

Sign-off (``--only timing,layout,decks``, 41 minutes on four cores) passed
every group that it ran: placement, grid, antennas, parasitics, electrical,
slack (39 items), corners, clocks, constrained, exceptions, sdc, routing,
macros, power, IR drop, DRC with the extra rules (3 items) and LVS (11 items;
the SRAMs are the kit's black boxes)::

  figures: ... power_mw=74.233 period_ns=7.52 setup_slack_ns=0.065489 hold_slack_ns=0.064517
  SIGNOFF PARTIAL spa (not signed off): 17 passed

Sign-off's setup slack (+0.065 ns) is 0.12 ns below the flow's own extracted
figure, most likely because it reads the slow corner with 12 % more wire
capacitance. Each
stage from synthesis to GDS took under 35 s, and the whole flow 1 min 45 s on
four threads.

Not checked here: the scan shift simulation, and the groups that judge the
sources (bench, equivalence, crossings).
