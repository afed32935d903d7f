Integration notes
=================

``spa`` is one flat hard block of 2,044.80 x 1,580.04 um on IHP SG13G2. It
has two clocks from one source (``clk`` at 133 MHz and ``aclk`` at half that
rate), two active-low resets, one supply pair (``VDD`` and ``VSS``) and eight
SRAM macros inside. The SoC places it between the front end on its west side,
the result and register masters on its east side and the memory test
controller on its south side. Ports, registers and the outcome of every
conflict are defined in the interface specification. These notes give what
the SoC team needs beyond it.

The current releases are 2.2, the four-lane block ``spa4``, and 1.2, the
two-lane block ``spa`` (commit 3425979). Release 2.2 is a metal-only
stepping of release 2.1 (commit 2e3df4a), which is a new layout of ``spa4``
with the function, ports, pins and outline of release 2.0 (commit b5cbd03).
Release 1.2 is a new layout of the function of release 1.1 (commit 05a3fde)
in the outline and with the pins of 1.1. Figures that change with the
layout come from each release's run (``runs/release_2_2.rst``,
``runs/release_2_1.rst``, ``runs/release_1_2.rst``), from its sign-off
reports, the own checks that ran with it and ``make handoff`` in its
commit. Unless a section names ``spa4``, the sections after Release 2.0
give the figures of ``spa``. Every release is rebuilt from its own commit
(``make releases``) and judged by its routed DEF's SHA-256.

The head
--------

The head is not a release. Its RTL holds the function of release 2.2 at
both lane counts and starts the second base-layer set, which reads revision
0x10: ``ID`` is 0x5350_4210 in ``spa4`` and 0x5350_4110 in ``spa``. Both
levels are laid out at today's clocks to show the sources sound on layout,
``spa4`` in the ports, pins and outline of 2.2 (``runs/head_fold_2_2.rst``).
The next release of ``spa4`` is planned as a 150 MHz speed grade from this
base (``runs/budget_150.rst``).

Reading the revision byte
~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 7:4 of the revision count base-layer sets and bits 3:0 the metal
steppings within a set. A driver trusts ``STATUS.DATA_LOST`` where the
revision is 0x03 or at least 0x10. Elsewhere bit 18 reads 0 and the driver
compares ``FRAME_DROPS`` and ``PAIR_DROPS`` with their last values. A metal
stepping of 2.2 would read 0x04 onwards and one of the second set 0x11
onwards, so no two parts share a revision.

Release 2.2
-----------

Release 2.2 is the first stepping of ``spa4`` made in metal alone. Its base
layers are those of release 2.1, and only Metal1 and the layers above it,
with their vias, change (see How a metal fix is made). It adds one status
flag and reads a revision of its own. Its timing, power and spare figures
come from the release record of 2.2.

What changes at the SoC:

- ``STATUS`` bit 18, ``DATA_LOST``, a sticky flag that every drop counted
  by ``FRAME_DROPS`` or ``PAIR_DROPS`` sets and a ``CLEAR`` write clears
  (interface specification, Registers). Software sees lost data in one
  read of ``STATUS``.
- ``ID`` reads 0x5350_4203 (revision 0x03).
- The Liberty views, through the read path of ``axi_rdata[18]``, which now
  carries the flag. The arc from ``aclk`` to ``axi_rdata[18]`` and the
  setup of the read path may move. The clock tree keeps its cells and nets.
- The netlist, SPEF and GDS, for the changed nets. The scan chains keep the
  flip-flops, order and lengths of 2.1, but the flag's flip-flop now has
  logic in front of it, so test patterns must come from the 2.2 netlist.

Nothing changes at the ports, pins or outline. The LEF equals that of 2.1
but for its release line and possibly the pins' antenna figures, which
count the wire behind each pin and can move with the rerouted nets. The
supplies, clocks, modes, port budgets, reset lengths and test pins are
those of 2.1.

Software tells the steppings apart by ``ID`` bits 7:0, which read 0x02 in
2.1 and 0x03 in 2.2. Bit 18 of ``STATUS`` reads 0 in 2.1 and in ``spa``
1.2 (see Reading the revision byte).

The fix uses one spare flip-flop and seven spare logic cells (three NAND2,
three NOR2, one inverter), and revision bit 0 now takes its high tie, with
the low tie beside it left without load, so every revision bit can still be
flipped. A later stepping finds 73 spare flip-flops (67 on the gated
``clk``, 6 on ``aclk``) and 807 spare logic cells, and every control
register still lies within 196 um of a free spare of each kind. The
release record of 2.2 gives the spares by kind and their distances.

Release 2.1
-----------

Release 2.1 carries spare cells over the core of ``spa4`` and a revision
byte that a change of metal and vias can set, so that a defect found after
the base layers are made can be fixed in metal alone, and software can tell
the steppings apart. The function is that of 2.0.

What changes at the SoC:

- Nothing at the ports and pins. The LEF equals that of 2.0 but for its
  release line and the pins' antenna figures (``check-handoff-lef-frozen``
  in the release run), and the sign-off's freeze against the 2.0 layout
  found no change of ports, pins, pin order or outline.
- ``ID`` still reads 0x5350_4202.
- The timing views, since the block is laid out anew. The clock insertion
  at the slow corner with derates grows to 1.841 ns (``clk``) and 1.754 ns
  (``aclk``) from 1.567 and 1.574 ns, so the SoC balances the clocks of
  ``spa4`` again from the 2.1 Liberty models. Their insertion ranges without
  derates are 1.080 to 1.821 ns (``clk``) and 1.663 to 1.674 ns (``aclk``) at
  slow, 0.690 to 1.168 and 1.039 to 1.049 ns at typical, and 0.465 to 0.793
  and 0.699 to 0.710 ns at fast. The BIST inputs keep at least 0.307 ns of
  their 4.1 ns budget at slow (at ``bist_en``), and the outputs 1.423 ns.
- The scan chains also hold the 74 spare flip-flops: 1,037 flops on each of
  chains 0 to 5, 30 and 31 on chains 6 and 7 (6,283), so a full load takes
  1,037 shift cycles (1,026 in 2.0).
- Power and area:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - standard-cell power, full load / idle (own check, typical)
     - 39.65 / 0.576 mW
     - 40.12 / 0.547 mW (1.36%)
   * - of which spare cells, full load / idle
     - none
     - 0.202 / 0.009 mW
   * - power on the workload, typical (sign-off)
     - 60.29 mW
     - 60.92 mW
   * - standard-cell area
     - 814,152 um2
     - 850,950 um2, of which 15,100 um2 spare cells
   * - die
     - 2,083.68 x 1,610.28 um
     - unchanged

How a metal fix is made
~~~~~~~~~~~~~~~~~~~~~~~

The fix is first made in the RTL as a patch, on a copy of the sources, and
shown by the testbench and synthesis of the patched copy. Its logic change
is then mapped onto spare cells. Every register of the register file, pass
sequencer, accumulator control and readout has a spare of each kind within
250 um (specification, Spare cells), and each cluster holds inverters,
NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, a buffer of drive 4 and a scan
flip-flop with reset, on ``aclk`` over the register file and on the gated
``clk`` elsewhere. The ECO stage (``flow/metal_eco.tcl`` in the commit of
release 2.2, 2428fbb) works on the
routed database of the release. It reconnects pins, routes only the nets
that it touched, cures antennas with metal alone, and stops if any cell or
fill cell changed its master, place or orientation. The result is judged by
a sign-off configuration of its own, whose ``[frozen]`` table starts from
the release's routed layout and keeps ``base_layers``, ports, pins and
outline, with ``rtl`` and ``equiv`` against the patched sources and the
bench and gate-level bench on the patched bench. Only Metal1 and the layers
above it, with their vias, change. The stage takes a change list, one line
a pin with its reason (``eco/release_2_2_changes.txt`` for release 2.2), and
``make release`` in that commit runs the whole sequence for 2.2. The first run of the stage
was a rehearsal of the revision change alone
(``runs/rehearsal_revision_0x03.rst``), which release 2.2 now contains.

How the revision tells the steppings apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` are the revision. Each bit is driven by a tie cell of its
own, and a tie of the other value stands in the next site of the same row.
A metal fix moves the net of each bit that must change to the other tie, so
software reads the stepping from ``ID``. Release 2.1 reads 0x02. The first
metal stepping would read 0x03, which flips bit 0, as rehearsed.

Release 2.0
-----------

``spa4`` is the four-lane build of the same RTL, for the front end's full
80 MS/s. It is a block of its own beside ``spa``, with the cell name
``spa4``, so both can stand in one library. Its views come from ``make
release`` (``build/spa4/handoff/``, those of release 2.1 since then) and are
described under Hand-off views, with ``spa4`` in place of ``spa`` in each
file name. The figures of this section are those of release 2.0, and
Release 2.1 gives what moved since.

What stays the same as in ``spa``:

- the ports, their widths and directions, the registers and their fields,
  the modes, the resets and their lengths, and the outcome of every
  conflict (interface specification);
- the clocks (``clk`` at 7.52 ns, ``aclk`` at twice that from the same
  source, edges aligned at the pins), the port budgets with their driver
  and load, and the 0.5 ns allowed between the port registers of a clock;
- the pin edges and pin order, the layers (Metal1 to TopMetal1, nothing on
  TopMetal2) and the supply straps on TopMetal1;
- the BIST protocol and its cycle table (Memory test), and the scan
  protocol with 8 chains on the same ports.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - ``spa`` (release 1.2)
     - ``spa4`` (release 2.0)
   * - die, LEF size
     - 2,044.80 x 1,580.04 um
     - 2,083.68 x 1,610.28 um (3,355,308 um2)
   * - pin positions
     - as in 1.1
     - each pin keeps its distance from the centre of its edge, so the west
       and east pins stand 15.12 um further north and the south pins
       19.20 um further east
   * - supply straps
     - 33 ``VDD`` and 34 ``VSS`` on TopMetal1, y = 11.12 to 1,568.92 um
     - 34 ``VDD`` and 35 ``VSS`` on TopMetal1, y = 11.12 to 1,599.16 um
   * - ``ID``
     - 0x5350_4102
     - 0x5350_4202 (bits 11:8 give log2 of the lane count)
   * - sample rate, pair budget
     - 40 MS/s, one pair every 1,702 cycles (1,440 budget)
     - 80 MS/s, one pair every 851 cycles (720 budget)
   * - pair cycles on the workload (``PAIR_CYCLES``)
     - 1,090
     - 663 (model 652)
   * - readout after a dwell's last sample (beam switch)
     - at most 830 cycles (6.24 us), gap of 840 cycles
     - at most 647 cycles (4.87 us), gap of 650 cycles
   * - standard-cell power, full load / idle (own check, typical)
     - 35.94 / 0.547 mW
     - 39.65 / 0.576 mW (1.45%)
   * - of which clock network, full load
     - 11.59 mW
     - 11.38 mW
   * - macros, full load (estimate)
     - 3.30 mW
     - 8.57 mW
   * - power on the workload, typical (sign-off)
     - 50.98 mW
     - 60.29 mW (about 50 mA at 1.20 V)
   * - latest clock arrival, slow, 5% late derate (own check)
     - 1.574 ns ``clk``, 1.553 ns ``aclk``
     - 1.567 ns ``clk``, 1.574 ns ``aclk``
   * - scan chains
     - 981, 982, 981, 982, 981, 982, 27 and 28 flops (5,944)
     - 1,025, 1,026, 1,026, 1,025, 1,026, 1,026, 27 and 28 flops (6,209), so a
       full load takes 1,026 shift cycles (982 in ``spa``)
   * - static IR drop, VDD / VSS
     - 0.068% / 0.050%
     - 0.076% / 0.050%

The sample port must deliver one sample every 1.66 cycles of ``clk`` on
average (80 MS/s), and ``PAIR_CYCLES`` shows the engine's busy cycles per
pair against the four-lane budget of 720. The workload's pairs took 663,
so the engine keeps up with 57 cycles per pair to spare. The front end's
sample registers have 2.7 ns of insertion at the slow corner, and both
clocks of ``spa4`` reach their registers by 1.574 ns with derates, so the
SoC balances them with delay ahead of the pins as for ``spa``. The insertion
ranges that the ``spa4`` Liberty models state are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``aclk`` (ns)
   * - slow
     - 0.930 to 1.574
     - 1.465 to 1.506
   * - typical
     - 0.602 to 1.014
     - 0.912 to 0.937
   * - fast
     - 0.416 to 0.699
     - 0.617 to 0.632

These are without derates. The low end of the ``clk`` range is that of the
macro clock pins, which are fed ahead of the registers because the macros'
input hold times are long.

The BIST pins keep their 4.1 ns budgets both ways. In the ``spa4`` models
(``check-handoff-liberty`` in the release run) the 144 BIST input bits
leave at least 0.653 ns of the budget at slow (at ``bist_en``), 1.675 ns at
typical and 2.237 ns at fast, and the 64 outputs at least 1.100, 1.955 and
2.447 ns (at ``bist_dout[38]``). The cycle table of Memory test holds for
``spa4`` too. Inside the block the BIST bus reaches all eight macros from one
register stage. Its worst macro pin slew is 0.458 ns against the macros'
0.595 ns at the slow corner (``runs/spa4_bist_slew.rst``).

Release 1.2
-----------

What changes for the SoC:

- The GDS, the netlist, the SPEF files and the timing models of both modes,
  since every cell is placed and routed anew. The netlist has the registers
  of 1.1 under the same names, but its other cells and nets are new.
- The scan chains keep their count, lengths (981, 982, 981, 982, 981, 982,
  27 and 28 flops), ports and clocks, but are stitched anew by placement, so
  the order of the flip-flops in each chain differs from 1.1 and test
  patterns must be generated from the 1.2 netlist.
- Power and clock figures. At full load on the workload the standard cells
  take 35.94 mW (40.36 mW in 1.1) and the clock network 11.59 mW (15.74 mW)
  by the own check, and the sign-off's figure is 50.98 mW (55.53 mW). Clock
  insertion at slow is 1.574 ns on ``clk`` and 1.553 ns on ``aclk`` (1.735
  and 1.618 ns). The port registers of ``clk`` lie within 0.289 ns of the
  mean arrival at slow (0.086 ns in 1.1), inside the 0.5 ns allowed. The
  Power, Clocks, Port budgets and supply sections give the 1.2 figures.
- The flow and the sign-off now time with one set of libraries, the flow
  platform's standard-cell Liberty and the kit's macro views, so the
  hand-off models and the flow agree.
- The accumulator's capture registers, which the 1.1 notes below found far
  from their macros, now stand in a strip at each macro's pins with the sum
  registers that they feed. The worst setup path (+0.530 ns at slow) runs
  from one of them through the 64-bit add of the accumulator loop.

What does not change: the function and the registers, ``ID`` (0x5350_4102),
the pins, their order, layers and shapes, the outline, the supplies and
straps, the clocks and modes, the port budgets, the reset lengths and the
test pins. The sign-off's freeze check holds ports, pins, pin order and
outline to the routed DEF of release 1.1, rebuilt from its release commit,
and the LEF of 1.2 equals that of 1.1 line by line but for the comment that
names the release and the pins' antenna figures (``make handoff``, item
``lef_frozen``). The antenna figures count the gate and diffusion area and
the wire on each layer behind each pin in the layout, so a new layout
changes them. A parent that checks antennas across the block's edge must
read them from the 1.2 LEF.

Release 1.1
-----------

What changed for the SoC:

- A ``READOUT`` write that the compute domain does not take answers SLVERR
  (2'b10) and is ignored; a taken one answers OKAY. The response comes in
  the cycle after acceptance, as before, and agrees with what the compute
  domain does at every boundary (interface specification, Readout request
  and response). A driver that gets SLVERR knows at once that its beam was
  not read out, and can write again once ``RO_PENDING`` and ``RO_ACTIVE``
  are 0.
- ``ID`` reads 0x5350_4102. Bits 7:0 are the revision (0x01 in 1.0).
- While ``rst_n`` is low, commands from the register domain and ``bist_en``
  still act until the compute registers are reset, 8 cycles of ``clk``
  later. The compute copy of ``ENABLE`` follows ``CTRL`` again from the
  third edge of ``clk`` after that reset ends.
- The hand-off adds shift-mode Liberty models at the slow and fast corners
  (``spa_shift_slow.lib``, ``spa_shift_fast.lib``), so the SoC can time scan
  shift at the top.

What did not change: the pins and their order, the outline, the supplies and
straps, the clocks and their tree, the port budgets, the reset lengths, the
scan chains (8 chains of 981, 982, 981, 982, 981, 982, 27 and 28 flops) and
the test pins. The LEF of 1.1 equals that of 1.0 line by line except for
the comment that names the release (``make handoff``, item ``lef_frozen``).
No cell of 1.0 moved: the ECO added 61 cells, removed 23 and
rerouted 176 nets (``runs/eco_1_1.rst``).

Libraries of the sign-off. The sign-off stands on the flow platform's
standard-cell Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``) and its view
of the 256x64 accumulator macro, with the kit's view of the 256x32 working
macro. The 1.0 flow read the kit's newer standard-cell Liberty, which read
up to 77 ps more pessimistic; the 1.1 ECO and the hand-off views time with
the sign-off's set. The next full-flow release will read the sign-off's set
in every stage.

For the next full-flow release. The worst setup paths of 1.0 and 1.1 end at
the read-data capture registers of the accumulator macros. In the release
run's slow setup report the worst (+0.611 ns) runs from
``g_acc[3].u_acc_ram.u_macro`` pin ``A_DOUT[1]`` through a repair buffer
(``max_cap11624``, sg13g2_buf_1) that drives 197 fF with 1.24 ns of slew to
``g_acc[3].u_acc_ram.q[1]``: the capture register sits far from its macro.
The 1.0 placement is kept in 1.1. The next full-flow release should either place those capture
registers at the macro pins (a region or a placement bound per bank), or
register the macro read data at the bank, which adds a cycle to the read
loop and needs the readout and commit timing of the specification
reworked.

Views
-----

``make handoff`` writes the views of the head's ``spa`` into
``build/spa/handoff/`` and ``make handoff LEVEL=spa4`` those of its
``spa4`` into ``build/spa4/handoff/``. Their LEF names no release. The
views of a release are built the same way in that release's export under
``build/releases``, after its own sign-off run.
It needs a whole sign-off run of the same layout first (``make signoff``,
which leaves it in ``build/spa/signoff/full``), because the SPEF files are that
run's extraction and the port budgets in the written SDC files are resolved
against its clock arrivals. The build stops if that run judged a different
DEF than the layout's ``final.def``. A single view is built by naming its
file.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
     - Contents
   * - GDS
     - ``spa.gds``
     - ``make gds``, with the kit's cell and macro layouts merged in
     - no metal fill
   * - LEF abstract
     - ``spa.lef``
     - ``make route``
     - pins, supply straps and obstructions
   * - Netlist
     - ``spa.v``
     - ``make route``
     - routed, scan chains stitched, fill cells left out
   * - Liberty
     - ``spa_slow.lib``, ``spa_typical.lib``, ``spa_fast.lib``
     - routed netlist, its corner's libraries and SPEF
     - functional mode (``scan_en`` and ``test_mode`` at 0), one file per
       corner
   * - Liberty, shift
     - ``spa_shift_slow.lib``, ``spa_shift_fast.lib``
     - routed netlist, its corner's libraries and SPEF
     - shift mode (``scan_en`` and ``test_mode`` at 1), one file per corner
   * - SPEF
     - ``spa_slow.spef``, ``spa_typical.spef``, ``spa_fast.spef``
     - copied from the sign-off run
     - one file per corner
   * - SDC
     - ``spa_func.sdc``, ``spa_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, timed on the
       slow SPEF
     - one file per mode, budgets resolved at the slow corner

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C). The macros' fast Liberty is the kit's -55 C view, the only fast one it
has. Each Liberty model, of either mode, is written in a session of its own
with the libraries of its corner alone, and that session stops if it finds a
second scene, a library it was not given or a cell in two libraries. With
several corners loaded, the fast model would carry slow clock-to-output arcs
and hide hold misses at the parent. The models are written without input
drivers, because the driver of the clock port would otherwise be counted into
each arc. The written SDC files need no helper script and read alone with the
netlist and a SPEF.

Each model's library is named after its mode and corner (``spa_slow``,
``spa_shift_slow``), and its cell is ``spa`` in both modes, so the parent's
instance binds to the model of whichever mode it times. The two libraries of
one corner read together into one OpenSTA session, which warns that a few
timing groups of the reset pins differ between them. The shift models are written from
``constraints/shift.sdc``, with both clocks at 40 ns and the port budgets of
the port budget table below.

The LEF of release 1.2 carries the comment ``# spa release 1.2`` as its second
line, below the writer's own, as that of 1.1 carries ``# spa release 1.1``.
A LEF of the head carries ``# spa build of the head, not a release`` there.
The pins and outline are frozen, so the LEF of ``spa`` must equal that of
1.1 in every other line but the pins' antenna figures, and that of ``spa4``
the LEF of 2.0. The comparison reads the LEF that ``make release-1.1`` or
``make release-2.0`` builds from the release commit.

After the views are written, ``make handoff`` runs ``make handoff-checks``.
Each check reads the views as the SoC gets them.

.. list-table::
   :header-rows: 1

   * - Target
     - Items
     - Passes when
   * - ``check-handoff-lef``
     - ``lef_size``, ``lef_pins``, ``lef_supply``, ``lef_obstructions``,
       ``lef_topmetal2``
     - the macro is a BLOCK of the die's size at the origin, every signal pin
       sits on its floorplan edge and layer, the supply pins are exactly the
       TopMetal1 straps, Metal1 to TopMetal1 are blocked except a
       spacing round the pins, and nothing lies on TopMetal2 or TopVia2
   * - ``check-handoff-sdc``
     - ``sdc_standalone``, ``sdc_slack``
     - each SDC holds only SDC commands with numeric delays, and the
       functional SDC with the netlist and SPEF gives the sign-off's worst
       setup slack at slow and worst hold slack at every corner within 10 ps
   * - ``check-handoff-liberty``
     - ``liberty_budgets``, ``liberty_insertion``
     - each functional model, timed with propagated clocks, meets every port
       budget counted from the sign-off's functional clock arrival at its
       corner, and its clock tree paths match the routed netlist's earliest
       and latest register clock within 10 ps
   * - ``check-handoff-liberty-shift``
     - ``liberty_shift_budgets``, ``liberty_shift_insertion``
     - the same for the shift models at slow and fast, against the
       sign-off's shift-mode clock arrivals and the netlist timed with the
       shift SDC
   * - ``check-handoff-lef-frozen``
     - ``lef_frozen``
     - the LEF equals the 1.1 LEF line by line once each file's
       ``# spa release`` line and antenna lines are dropped; the dropped
       lines that differ are counted in the log
   * - ``handoff-faults``
     - one spoiled copy per item above, except ``liberty_shift_insertion``,
       and a shift view's session given the slow and fast libraries together
     - each copy fails its own item and no other, and the session stops
       before it writes a view

On release 1.2 (release run on a clean checkout of 3425979) every item
passed and all twelve spoiled copies were caught. The functional SDC gave
the sign-off's worst setup slack at slow and hold slack at every corner
within 10 ps, and the LEF equalled that of 1.1, rebuilt from its release
commit, in every line but the release comment and the pins' antenna
figures. On release 2.0 (release run on a clean checkout of b5cbd03) every
item passed and all eleven spoiled copies were caught. The functional SDC
gave the sign-off's worst slack at every judged corner to 0.0 ps. The LEF of
``spa4`` carries ``# spa4 release 2.0`` as its second line, and it was
checked against its own layout only, since ``spa4`` has no earlier release.

KLayout writes the date into the library and every cell of the GDS, so a
GDS streamed again from the same DEF differs from the released file in
those dates alone.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``smp_*``, ``clk``, ``rst_n``
     - 32
     - Metal3, Metal5
   * - east
     - ``res_*``, ``axi_*``, ``aclk``, ``aresetn``
     - 167
     - Metal3, Metal5
   * - south, between the two southern accumulator banks (450 um)
     - ``bist_*``, ``scan_*``, ``test_mode``
     - 226
     - Metal2, Metal4

The block uses Metal1 to TopMetal1. The abstract blocks each of these layers
over the whole die except a clearance round the pins, so the SoC can route
across the block on TopMetal2 only.

Supplies
--------

The block has one supply domain. The macros' periphery and array supplies
are joined to ``VDD`` inside. The supply pins are vertical TopMetal1 straps,
4 um wide, with ``VDD`` and ``VSS`` in turn every 30 um (33 ``VDD`` and
34 ``VSS`` straps from y = 11.12 to 1,568.92 um). The SoC's grid on TopMetal2
must connect to each strap that it crosses, because the drop below assumes
all straps held at their supply. Nothing of the block is drawn on TopMetal2.

The static drop inside the block was computed with ideal supplies at the
straps, at 1.20 V with the workload's power at the typical corner (release
1.2).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Left to the SoC of the 3% limit
   * - ``VDD``
     - 0.82 mV (0.068%)
     - 2.932% (35.2 mV at 1.20 V)
   * - ``VSS``
     - 0.60 mV (0.050%)
     - 2.950% (35.4 mV at 1.20 V)

The drops of the two levels add, so the SoC's grid, from its supply to the
straps, must stay within the last column.

Clocks
------

``aclk`` is ``clk`` divided by two from the same source. Its rising edges must
coincide with every second rising edge of ``clk`` at the block's pins. The
block times the two clocks as synchronous, with no clock groups and no data
synchronizers between them. The paths from one clock to the other inside the
block assume that the edges arrive together. These paths do not appear in
the Liberty models. The SoC therefore cannot time them, and must drive both
pins from one tree with matched delay.

The parent must read the Liberty models with propagated clocks
(``set_propagated_clock``). A model's port arcs count from its clock pin, and
its clock tree paths state the insertion. With ideal clocks the insertion is
subtracted and the budgets read wrongly. On the layout of commit 0d109e2 at
slow, ``bist_en`` read -1.009 ns and ``res_ready`` -0.153 ns that way,
against +0.156 ns and +1.019 ns with propagated clocks.

The table gives the insertion from each clock pin to the register and macro
clock pins of release 1.2, without derates. The whole ranges are those
that the Liberty models state and ``check-handoff-liberty`` compared with the
netlist.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``aclk`` (ns)
   * - slow
     - 0.959 to 1.590
     - 1.449 to 1.479
   * - typical
     - 0.619 to 1.019
     - 0.903 to 0.919
   * - fast
     - 0.430 to 0.711
     - 0.612 to 0.621

The specification limits the insertion to 2.7 ns at the slow corner, the
insertion of the front end's sample registers. With the 5% late derate the
clock tree check of release 1.2 gives a latest arrival of 1.574 ns on
``clk`` and 1.553 ns on ``aclk``, under the front end's 2.7 ns. The SoC
balances the two with delay ahead of the ``clk`` pin. The macro clock pins are fed
about 0.4 ns ahead of the registers, because the macros' input hold times are
long. ``aclk`` has a delay chain at its pin that brings its registers to the
mean arrival of ``clk``.

Resets
------

Each reset is asserted asynchronously at its pin and released through a
synchronizer in its domain. Both clocks must run while either reset is
low. The resets may be asserted and released in any order. The interface
specification gives each step in cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect alone
     - First access after release
   * - ``rst_n``
     - 16 cycles of ``clk`` (120.3 ns)
     - The result stream closes at once, and samples from the second edge
       of ``clk`` on are ignored. After 8 cycles the
       compute registers are reset, and frames, readouts and counters are lost.
       AXI accesses to the compute-domain registers get no ready, while
       ``ID`` and ``CTRL`` still answer.
     - The compute registers leave reset 10 cycles of ``clk`` after the rise,
       and the 256-cycle accumulator clear starts. Samples up to then are
       ignored. An AXI access to a compute-domain register waits without
       ready until 4 to 5 cycles of ``aclk`` after that.
   * - ``aresetn``
     - 8 cycles of ``aclk`` (120.3 ns)
     - The read ready drops at once, and no response starts. The write
       ready drops at the next edge of ``aclk``; a write accepted there gets
       no response, and is taken whole if ``aresetn`` fell after the edge of
       ``clk`` before it and ignored whole otherwise, whether or not the
       master still holds its valids. After 4 cycles
       the register domain is reset (``CTRL.ENABLE`` = 1). The compute
       domain keeps running with its last ``ENABLE`` and takes no commands.
     - The slave takes its first access at the 9th rising edge of ``aclk``
       after the rise. An access presented earlier waits without ready.

An access accepted before its domain's registers are reset completes, except
a write that ``aresetn`` cuts as above, and a response or read data in
flight at the reset are dropped. A command written over AXI acts in the
compute domain at the first edge of ``clk`` after the edge that accepts it,
before its write response can be taken; a read accepted at a later edge
sees it.

Port budgets
------------

The budgets assume an ``sg13g2_buf_4`` driver at each input and 20 fF on
each output. Each budget is the external delay, counted from the mean register
clock arrival inside the block, with a minimum of 0 ns. The written SDC files
resolve this against a register clock pin near the mean arrival at the slow
corner (mean arrivals of 1.536 ns for ``clk`` and 1.473 ns for ``aclk`` in
release 1.2).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Worst slack left in the slow model (ns)
   * - ``smp_*``
     - ``clk``
     - 3.0
     - none
     - 1.769 in
   * - ``res_*``
     - ``clk``
     - 3.8
     - 3.8
     - 1.207 in (``res_ready``), 2.379 out
   * - ``axi_*``
     - ``aclk``
     - 6.8
     - 6.8
     - 4.602 in, 6.805 out
   * - ``bist_*``
     - ``clk``
     - 4.1
     - 4.1
     - 0.610 in (``bist_sel[2]``), 1.207 out
   * - ``scan_in``, ``scan_out``
     - ``clk`` (bits 0 to 5), ``aclk`` (bits 6 and 7)
     - 4.1, shift 10.0
     - 4.1, shift 10.0
     - 1.887 in, 1.787 out

The functional ports keep their budgets in the shift mode. The last column
comes from ``check-handoff-liberty`` on release 1.2. The 38
AXI inputs that the block
never reads (address bits 1:0, ``axi_wstrb`` and write data bits 31:2) have no
arc in the models.

``rst_n`` and ``aresetn`` have no hold or removal check. Their paths to the
reset synchronizers are bounded to 7.52 ns in the functional mode and to
20 ns in the shift mode, where ``test_mode`` takes them straight to the
registers.

Operation
---------

- A readout of a beam is requested during the gap after its dwell. It waits
  for the beam's last complete pair and then sends 256 words. A gap of 840
  cycles of ``clk`` keeps the readout inside it with ``res_ready`` held high.
  A stalled readout also holds back the next commit of the same beam.
- Bits 31:12 of each power value are accumulated, as the requirements say. A
  tone below about 8 ADC steps of amplitude gives a power below 4096 and adds
  nothing to its bin, however many pairs are summed.
- The block is built with two butterfly lanes, so the sample port takes
  40 MS/s (one pair of frames every 1,702 cycles of ``clk``). The front end's
  80 MS/s needs the four-lane build. ``PAIR_CYCLES`` shows the engine's busy
  cycles per pair against the two-lane budget of 1,440.
- ``scan_en`` and ``test_mode`` must be held low in functional use.

Memory test
-----------

The BIST pins run to the SoC's memory test controller on ``clk``. Raising
``bist_en`` stops functional use, frees all frame slots and stops a running
readout without ``res_last``. It should therefore be raised only with no
readout running. ``bist_en`` is registered once ahead of the root clock
gate, so the first access comes two cycles after the rise.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle of ``clk``
   * - ``bist_en`` first sampled high
     - edge N
   * - first access presented
     - after edge N+1, taken at edge N+2
   * - any access presented before edge M
     - done by the macro at edge M+1
   * - read data on ``bist_dout``
     - after edge M+3, held until the next read completes

An access is taken only at an edge that samples ``bist_en`` high and that
sampled it high at the two edges before. ``bist_sel`` chooses the macro and port as the
interface specification lists. When ``bist_en`` falls, the block clears the
accumulator banks in 256 cycles (``STATUS.CLEAR_BUSY``) before it takes
commits or readouts again.

Scan
----

Every flip-flop is a scan flip-flop on one of 8 chains, each within one clock
domain. The chain lengths of release 1.2, the same as in 1.0 and 1.1, are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``clk``
     - 981, 982, 981, 982, 981, 982
   * - 6 and 7
     - ``aclk``
     - 27, 28

The tester shifts both clocks at 25 MHz (40 ns) with ``scan_en`` and
``test_mode`` high. A full load takes 982 shift cycles (39.3 us). The
tester drives ``scan_in`` and samples ``scan_out`` a quarter period from the
edge. ``test_mode`` holds the clock gates open and takes ``rst_n`` and
``aresetn`` straight to the registers, so both must be held high and still
while shifting. No test patterns are generated here, and patterns must come
from the 1.2 netlist, whose chains hold the flip-flops in another order than
1.1. The scan flush simulation of release 1.2 shifted through all 8 chains
and their 5,944 flip-flops.

Power
-----

The figures below are at the typical corner (1.20 V, 25 C), from the idle
power check of release 1.2, with those of 1.1 beside them. It reads the sign-off's typical extraction of the same layout and the same
libraries as the sign-off. Activity comes from the testbench on the
routed netlist without cell delays. The idle window runs from 2,998 to
25,558 ns with samples stopped (22.6 us), and the full-load window from 2,682
to 181,553 ns of the sustained workload (178.9 us).

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Full load (mW)
     - Full load in 1.1 (mW)
   * - standard cells
     - 0.547
     - 35.938
     - 40.360
   * - of which clock network
     - 0.383
     - 11.585
     - 15.744
   * - macros (estimate, from the macros' Liberty tables alone)
     - 0.001
     - 3.300
     - 3.299
   * - total
     - 0.549
     - 39.238
     - 43.659
   * - idle standard cells against full load (at most 15%)
     - 1.52%
     -
     - 1.20%

The sign-off's power figure for the same window, corner and extraction is
50.98 mW (about 42 mA at 1.20 V; 55.53 mW in 1.1), of which macros 3.30 mW
and clock network 11.59 mW. Its tool adds the flip-flops' default internal-power table on top
of their state-dependent tables, which Liberty applies only where no state
matches, and that accounts for the difference (``runs/power_basis.rst``). A
supply budget should take the sign-off's higher figure.

Open items
----------

- The shift-mode models cover the slow and fast corners only. No mode times
  the capture cycle with ``test_mode`` high and ``scan_en`` low. Both pins
  are constants in both modes, so their switching is not timed.
- No metal fill is drawn, and the sign-off did not check density. The DRC
  deck treated the macros as black boxes.
- The IR drop is static, with ideal supplies at the straps. No dynamic drop
  was computed.
- Power rests on activity without cell delays, which leaves glitch power
  out, and on the typical corner alone.
