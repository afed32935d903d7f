Worst setup path of spa4, flow against sign-off
===============================================

In release 2.0 the sign-off read the worst setup slack of ``spa4`` at the
slow corner as +0.404 ns, where the flow's last report read +0.658 ns. The
0.25 ns between them is more than the repairs' setup margin of 0.1 ns, so
the flow could pass a layout that the sign-off fails. On that path a
``buf_1`` drives 181 fF with 1.14 ns of slew, from the quasi-static
``bist_active`` into ``acc_addr[22]``. This record gives the cause, the fix
in ``spa4``'s settings and the figures of the 2.1 layouts.

Cause
-----

With the sign-off's slow SPEF read into the router's timer on the 2.0
layout, the router gave +0.403 ns against the sign-off's +0.404 ns. Delay
calculation, libraries and constraints therefore agree, and the gap lies in
the parasitics:

- The sign-off extracts with the kit's rules, which are nominal, and scales
  the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
  flow timed both corners on nominal wires. Per net, the flow's nominal
  capacitance equals the sign-off's typical one (median ratio 0.997 on nets
  over 20 fF).
- The sign-off takes the via resistance from the technology LEF (20 ohm for
  Via1 to Via4). The flow took the platform's estimate table, a tenth of
  that, so its net resistance came out 4.05 times lower (median).
- On the 2.0 path the 0.30 ns gap sits in six stages where a cell of size 1
  or 2 drives 46 to 181 fF. There the delay follows the load almost in
  proportion, so the 12% shows in full. Fast stages hardly move.

The class is every small driver on a large load with a slow edge. In 2.0,
counted from the sign-off's slow SPEF, 2,308 nets have a driver of size 1 or
2, at least 40 fF and a slew over 0.5 ns, 398 of them over 1 ns. The gap in
slew between flow and sign-off grows from 1% on edges under 0.2 ns to 12%
above 0.8 ns.

Fix
---

Both changes are settings of ``spa4`` (``tools/pnr.mk``), empty for
``spa``, whose routed DEF stays that of release 1.2:

- ``WIRE_CORNERS = slow 1.12 fast 0.88``. From the clock tree on, the
  estimates before routing and the extraction after it use the LEF's via
  resistance and the sign-off's corner scaling (``flow/wires.tcl``).
- ``FLOW_MAX_SLEW = 1.1``. Every net is held to 1.1 ns of slew in the
  repairs, 0.77 ns with their 30% margin, so that no small cell drives a
  long net with a slow edge, where a few percent of capacitance move the
  delay most.

The first alone was tried on the 2.0 layout. On the first 2.1 layouts it
left paths through a ``nand2_1`` and an ``a21oi_1`` at 1.3 and 1.6 ns of
slew, which the flow read 0.25 ns below the sign-off, because it then read
those nets a few percent heavier. The slew bound took those edges away.

Figures
-------

Slow corner, functional mode, worst setup slack. The sign-off runs were
``signoff run signoff/spa4.toml --only slack,electrical`` on each layout,
and the whole sign-off for the 2.1 layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Sign-off
     - Flow minus sign-off
     - Cells, area (flow)
   * - 2.0 (5980a06e...2495)
     - +0.658
     - +0.404
     - +0.254
     - 50,917, 814,152 um2
   * - 2.0 netlist, sign-off wires
     - +0.314
     - +0.404
     - -0.090
     - 50,944, 814,437 um2
   * - 2.1 netlist, spares, sign-off wires
     - +0.189
     - +0.434
     - -0.245
     - 52,678, 837,349 um2
   * - the same with the slew bound
     - +0.387
     - +0.438
     - -0.051
     - 53,465, 848,691 um2
   * - 2.1 layout (71c1cc35...3bc4), spare flip-flops on their own Q before stitching
     - +0.092
     - +0.223
     - -0.131
     - 54,335, 850,950 um2

In the 2.1 layout the flow's worst path runs from
``u_butterfly.g_four.sin_part[0][51]`` into the lane 3 multiplier
(``g_multiply[3].u_cmul.sum_vector[0][6]``). With the sign-off's SPEF read in,
the router times it at +0.257 ns. Its four longest nets (98 to 238 fF) run
over the SRAMs, where the router's extraction reads 2 to 9% more
capacitance than the sign-off's (sign-off over flow, nets over 50 fF
that cross a macro: median 0.998, tenth percentile 0.943). The flow is then
on the safe side, by 0.131 ns, which is more than the 0.1 ns aimed at.
No setting of the router's extraction changes its treatment of the
macros, and the flow's worst path is by its nature the one that it reads
most pessimistically.

Not run or open
---------------

- The gap of the 2.1 layout, 0.131 ns with the flow below the sign-off, is
  over the 0.1 ns aimed at. It stays open, in the README's known
  weaknesses.
- The 30% slew and load margin of ``spa4`` stays. With the wires matched it
  partly counts the same gap twice; a lower margin was not tried.
