ECO 1.1: READOUT response and ID on the 1.0 layout
====================================================

Release 1.1 changes the register file so that a ``READOUT`` write that the
compute domain cannot take answers SLVERR, reads ``ID`` as 0x5350_4102, and
removes the two dead repair buffers of the 1.0 layout. The change was made
as an ECO on the routed database of release 1.0 (``build/pnr/final.odb``,
DEF SHA-256 9089355c...3601), which ``make signoff`` still rebuilds from the
unchanged 1.0 sources. Commit: see the release record
(``release_1_1.rst``).

The patch
---------

``eco/rtl.patch`` changes four RTL files. In ``spa_regs.sv`` the
``READOUT`` case toggles the request only when ``readout_free`` is high, the
write response is SLVERR when it is low, and the ``ID`` constant is
0x5350_4102. ``spa.sv`` forms ``readout_free`` from the compute domain's
command condition, the readout's pending and active flags and
``bist_en_q``, and resets ``bist_en_q`` and the register-up synchronizer
with the compute registers (late) rather than at once (early), so that every
term changes on an edge of ``clk`` alone (review findings V3 and V4 in
``doc/design_review.rst``). ``spa_status.sv`` exports its command condition,
and ``spa_readout.sv`` gains the assertion ``a_request_taken``: every request
that arrives is taken. No register is added. ``eco/tb.patch`` adds
``test=readout_response`` and changes the ID and one response value in the
existing tests.

Synthesis of the patched copy with the 1.0 script gave 38,684 cells by the
unit table (1.0: 38,773). Synthesis restructured other units too, with no
change of function, so the changed registers were found by function: the
1.0 synthesized netlist against a reference of the patched RTL gave
NOT-EQUIVALENT with every point decided, and these seven failing points::

    clear bist_en_q$_DFF_PP0_ RESET_B
    clear u_register_up_sync.first$_DFF_PP0_ RESET_B
    clear u_register_up_sync.q$_DFF_PP0_ RESET_B
    data u_regs.axi_bresp[1]$_DFFE_PP0P_ D
    data u_regs.axi_rdata[0]$_DFFE_PP0P_ D
    data u_regs.axi_rdata[1]$_DFFE_PP0P_ D
    data u_regs.readout_toggle$_DFFE_PP0P_ D

The patch is the next-state logic of the four data points, copied from the
patched netlist (40 leaf nets), and a move of the three reset pins to the
net that carries the compute domain's late reset beside each register. A
leaf at an input port is taken at the output of that port's buffer in the
layout, as the 1.0 logic takes it (see the first sign-off run below). Its
figures were written before the ECO ran (``build/eco1/patch/counts.txt``)::

    endpoints 7: data 4, clear 3
    leaf nets 40
    cells added 60
    cells removed 23: dead 2, swept 21
    reset pins moved 3
    nets changed 155: new 60, old with changed pins 72, removed 23

The 60 cells are inv_1 9, nor2_1 9, a22oi_1 7, nand3_1 6, or2_1 4,
nand2_1 4, a21oi_1 3, nand2b_1 3, nor3_1 3, o21ai_1 3, buf_2 2, nand4_1 2,
nor2b_1 2, a21o_1 1, buf_1 1 and xor2_1 1.

Goals
-----

The ECO's sign-off configuration (``signoff/spa_eco1.toml``) bounds its
size with goals taken from those figures before the layout ran:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells_added
     - at most 66
     - the 60 patch cells and a tenth more for repair buffers
   * - cells_removed
     - at most 23
     - the 21 swept cells and the 2 dead buffers, known from the 1.0 netlist
   * - cells_resized
     - 0
     - the patch resizes nothing, and every 1.0 cell is locked
   * - cells_moved
     - 0
     - as above
   * - nets_rerouted
     - at most 186
     - the 155 nets with changed pins and a fifth more for the wires of
       untouched nets that the router moves beside them

What the script did
-------------------

``flow/eco1.tcl`` read the 1.0 routed database with the sign-off's
libraries and its slow and fast extraction, added the 60 cells under
``eco1_`` names, reconnected the four data pins and three reset pins,
removed the 21 cells left without load and the two dead buffers
(``rebuffer8264``, ``rebuffer8527``), and placed the new cells in free
sites with every other cell locked. Repair added one buffer
(``eco1_fanout15392``): the late reset net beside the synchronizer went to 9
loads against the fanout limit of 8. Incremental global routing, with the
wires of 133 nets destroyed, and detailed routing followed, then fill. The
router reported 0 markers and 0 antenna nets. The scan chains kept their
lengths (981, 982, 981, 982, 981, 982, 27, 28). The whole chain from
synthesis takes about 2 minutes, 19 s of it in the ECO script. The release
layout's DEF has SHA-256 a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c, the same in two clean checkouts.

The script's timing, with the sign-off's libraries and extraction and the
flow's extraction only for nets whose wires changed (``eco1_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 layout
     - patched, before repair
     - after the ECO
   * - slow setup WNS / TNS (ns)
     - 0.600 / 0
     - 0.600 / 0
     - 0.600 / 0
   * - slow hold WNS / TNS (ns)
     - 0.219 / 0
     - 0.219 / 0
     - 0.219 / 0
   * - fast setup WNS / TNS (ns)
     - 2.286 / 0
     - 2.286 / 0
     - 2.286 / 0
   * - fast hold WNS / TNS (ns)
     - 0.067 / 0
     - 0.067 / 0
     - 0.067 / 0
   * - slew over limit, slow / fast
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - load over limit, slow / fast (macro pins apart)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - fanout over limit, slow / fast
     - 0 / 0
     - 1 / 1
     - 0 / 0

The 256 macro read-data pins (``A_DOUT``) exceed their load limit before
and after alike: the accumulator macro's Liberty gives them a limit of
6.4e-14 pF, which any load breaks, and the sign-off judges them apart. The
worst slack into the seven changed registers was +3.36 ns setup at slow and
+0.168 ns hold at fast for the data pins, and +4.595 / +1.872 ns recovery
and removal at slow for the reset pins.

The script's slow setup (0.600 ns) lies 11 ps under the sign-off's 0.611 ns
on the same 1.0 layout, which is the difference in a macro output slew
between the two timers noted in ``tools/README.rst``.

Counts
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch, before the ECO
     - ECO script
     - Goal
   * - cells added
     - 60
     - 61
     - 66
   * - cells removed
     - 23
     - 23
     - 23
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 155
     - 176
     - 186

The 21 nets beyond the patch's figure are the repair buffer's new net and 22
old nets whose pins did not change but whose wires the router moved, less
the two output nets of the dead buffers, which had no wires. None of the
moved nets is a clock net, and the clock tree's cells, places and sinks are
unchanged. 156 fill cells were replaced.

Equivalence
-----------

The ECO's routed netlist against a reference of the patched RTL, with
``scan_en`` and ``test_mode`` at 0: EQUIVALENT (exit 0).
``make eco-equivalence-fault`` gave NOT-EQUIVALENT (exit 1) for the 1.0
routed netlist against the same reference, and the endpoint and patch
scripts refused a passing report and the 1.0 netlist.

First sign-off run
------------------

The first whole run of ``signoff/spa_eco1.toml`` with ``--record``, on the
layout of commit 3a81e50 (before the input-buffer rule above), passed 29
checks and failed one item::

    FAIL  electrical   18 of 19 items passed, 834 s
            fail port_buffers: 15 ports meet logic with no buffer or pad
            between: axi_araddr[2], axi_araddr[3], axi_araddr[4],
            axi_araddr[5], axi_araddr[6] and 10 more

The patch had joined the cones' address leaves to the port nets themselves,
in front of the input buffers. Commit ea51573 takes each port leaf at its
buffer's output instead, and refuses a port with other than one buffer.
Frozen (7 of 7), equivalence, structure, crossings, slack (39 of 39), DRC,
LVS, routing, antennas, grid, IR, power, gate-level simulation (24 of 24),
the RTL comparison, bench, coverage, mutants and the goals passed in that
run, and every own check passed on its layout. The figures it recorded in
``runs/signoff.csv`` lie within the record's 2% of those of the release run.
The patch figures and every count above are those after the fix; they did
not change with it.
