Release 2.2 folded into the head
================================

The head takes the function of release 2.2 into the RTL of both levels and
starts the second base-layer set at revision 0x10. It is not a release.
This record covers the fold-in, the head's layouts of both levels at 7.52
and 15.04 ns, their sign-off, and the rebuild of every release from its own
commit.

Sources
-------

The RTL and bench parts of the 2.2 patch were applied to the head's
sources as they stood (no offset, no fuzz), and the revision byte of
``ID_VALUE`` became 0x10. ``make diff-2.2`` compares the head with the
patched copy that the 2.2 export makes:

- RTL: the ``ID_VALUE`` line (0x03 to 0x10) and a two-line comment on the
  revision byte above it.
- Bench: one line, ``id_value()`` in ``tb/spa_tb_pkg.sv``, from
  ``32'h5350_4203 : 32'h5350_4103`` to ``32'h5350_4210 : 32'h5350_4110``.

So the bench differs from that of 2.2 in the ``ID`` value alone, and its
twelve runs passed at both lane counts (``make bench``, ``make LEVEL=spa4
bench``). The reference model predicts no register value and is
unchanged. The butterfly test cases are unchanged, and ``signoff lock``
passed (21 of 21 locked files).

First layout of spa4
--------------------

With revision 0x10 the detailed placement of ``spa4`` stopped on six
overlapping revision ties (DPL-0033). Each pair of ties is set firm at the
place that global placement gave its tie, and with the new value six ties
fell on the sites of others. A pair that would overlap one placed before it
now moves right along its row (``flow/spares.tcl``).

The first whole sign-off of the head's ``spa4`` (routed DEF e728dad6...fa9f)
failed two items, both fixed at their cause:

- ``clocks``: 156.37 ps of clock slew at the typical corner at
  ``u_core.u_bist.bist_dout[49]``, against 150 ps (1 of 6,285 pins). The
  tree builder had put that register in a cluster 205 um from its leaf
  buffer (``clkbuf_leaf_307``, a ``buf_16`` with its other seven sinks
  within 30 um). Since the tree stage, a register more than
  ``CTS_STRAY_DISTANCE`` (150 um in ``spa4``) from its leaf buffer moves to
  the nearest leaf of the same clock net that is nearer and has room under
  the fanout limit. 22 registers moved and 5 on the ungated tree beside the
  pins found no nearer leaf. ``spa`` keeps the tree of its release.
- own check ``spares``: ``spare_52_buf4_0`` and ``spare_52_xor2_0`` lay
  7.6 um below ``g_wm[3]``, inside the 10 um that the check keeps clear.
  The cluster's point stood 21.7 um clear, and legalization spread its
  cells up by about 10 um. Cluster points now stand 30 um clear.

The second layout met a third fault in the flow. The post-route ECO
resized seven buffers of the BIST bus for the flow's own slew bound, and
rerouting then detoured an untouched net of the bus (``net4782``, from 394
to 1,546 um), whose macro pins went from within the limit to 139 % of it::

    slow max slew            101 % of limit         21   139 % of limit         10
    ECO refused, limits worse after it: slow slew 139 % (routed 101 %); droute.odb saved unchanged as eco.odb

The ECO stage now refuses a result that leaves a limit past 100 % and
worse than the routed database did, and saves the routed database
unchanged when that meets setup and hold at both corners. The routed
database's 101 % is of the flow's own 1.1 ns bound, against the library's
2.5 ns. A partial sign-off of that layout (clocks, electrical, slack) then
passed, with setup +0.650 ns and the worst clock pin slew 84.1 ps.

Layouts
-------

Both levels build with the flow settings of their releases, ``spa`` as 1.2
(a rebuild with the fixes above gave the same routed DEF, since none of
them acts on ``spa``) and ``spa4`` as 2.1 with the three fixes.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow unless stated)
     - ``spa``, head
     - ``spa4``, head
   * - routed DEF SHA-256
     - 2df0668833745e525a59758986255dc9f990cc6375097a0d718d65ba2ab9e1bf
     - 733559bb1569bfef5eb7b91eab77057e3890805c0e2e29a5912cafc3cb52e6b9
   * - synthesized cells, registers
     - 38,643, 5,945
     - 43,191, 6,210
   * - placed cells, cell area
     - 46,920, 759,334 um2
     - 54,676, 855,814 um2
   * - setup / hold, slow; fast
     - +0.564 / +0.163; +2.227 / +0.058 ns
     - +0.558 / +0.197; +2.259 / +0.052 ns
   * - router markers
     - 0
     - 0

Sign-off
--------

``make signoff`` on a fresh clone of e76e274, with an empty build folder
and home, took 70 min 33 s and built both head layouts at the SHA-256
above. ``spa`` came out OPEN on its two pending goals alone. ``spa4``
failed two items, neither in the layout:

- ``record``: ``power_mw`` 63.569 against 61.517 recorded from the first
  layout (3.3%, against 2%). The stray-register move and the tree that
  followed it changed the clock network. The figure was renewed on the
  final layout with ``signoff run --only power --record`` (63.569 again).
- own check ``idle_power``: "cannot run: 3 loaded drivers have no
  parasitics (clkbuf_7_12__f__02360_/X ...)". Three tree buffers had lost
  their only load when the macros' leaves moved up the tree, and the power
  run counted an unloaded net as such only when it was a signal net. Clock
  nets now count too (``scripts/power.tcl``), and the check then passed on
  the same layout and extraction (1.55% idle, 0.663 of 42.618 mW).

The three buffers stay in the layout with nothing to drive.

With both fixed, ``make signoff`` on a fresh clone of 16f80ac (empty
build folder and home) took 69 min 31 s (exit 2, since ``spa`` is not
signed off) and built the same two routed DEFs::

    SIGNOFF OPEN spa (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spa4: 31 passed; not applicable: rebuilt, levels, faults
    1 failures: 1 on the pending list signoff/pending before this run (spa:goals); 0 not on it

Every own check of both levels passed (``spa4``: nothing pending), and the
record check of ``spa4`` passed 20 of 20. ``spa`` keeps the figures of its
first run at the head. The whole sign-off read, at slow, setup +0.559 and
+0.650 ns, and at fast, hold +0.037 and +0.059 ns (``spa`` and ``spa4``), 0
of 862 DRC rules broken and LVS clean on both.

The summary of ``spa4`` in that run (``build/spa4/signoff/summary.txt``)::

    spa4: SIGNED OFF
    sign-off command: SIGNOFF PASS
    build             pass  layout built
    spa4:lock         pass  2 items passed
    spa4:design       pass  14 items passed
    spa4:bench        pass  16 items passed
    spa4:coverage     pass  3 items passed
    spa4:mutants      pass  2 items passed
    spa4:gatesim      pass  24 items passed
    spa4:size         pass  2 items passed
    spa4:equiv        pass  6 items passed
    spa4:rtl          pass  7 items passed
    spa4:structure    pass  7 items passed
    spa4:crossings    pass  4 items passed
    spa4:frozen       pass  4 items passed
    spa4:placement    pass  3 items passed
    spa4:macros       pass  11 items passed
    spa4:grid         pass  7 items passed
    spa4:routing      pass  6 items passed
    spa4:antenna      pass  1 items passed
    spa4:power        pass  4 items passed
    spa4:ir           pass  2 items passed
    spa4:drc          pass  3 items passed
    spa4:lvs          pass  11 items passed
    spa4:corners      pass  12 items passed
    spa4:parasitics   pass  3 items passed
    spa4:slack        pass  39 items passed
    spa4:clocks       pass  16 items passed
    spa4:electrical   pass  19 items passed
    spa4:sdc          pass  21 items passed
    spa4:constrained  pass  19 items passed
    spa4:exceptions   pass  3 items passed
    spa4:rebuilt      n/a   no [[rebuilt]] view is listed
    spa4:levels       n/a   no macro is a hardened block with a gds and no netlist
    spa4:goals        pass  2 items passed
    spa4:faults       n/a   no [[fault]] is listed for this run
    spa4:record       pass  20 items passed
    scan_flush        pass  8 of 8 chains flush, 6285 of 6285 scan flip-flops on them
    reset_x           pass  unknown control output samples after reset: rtl 0, netlist 0
    clock_tree        pass  insertion aclk 1.786 ns, clk 1.756 ns at slow (at most 2.7 ns); no clock-path slew limit in constraints/func.sdc, constraints/shift.sdc
    idle_power        pass  idle 0.663 mW is 1.55 % of full load 42.618 mW in standard cells at the typical corner (at most 15 %)
    utilization       pass  starting 45.89 % (46 % wanted), 49.25 % in the layout, core 1.300 : 1, starting 46.35 % with the spare cells
    topmetal2         pass  0 shapes on TopMetal2 in spa4, 0 TopMetal2 spacing violations (TM2.bR)
    placed            pass  63 items passed, 3 faults caught
    spares            pass  75 flip-flops and 825 logic cells free (1.51 %), 0 in use as listed, every control register within 250.0 um of a free spare of each kind, revision 0x10
    nothing pending

That of ``spa`` differs in ``goals`` (open, on the pending list), the
absence of ``spares``, and its verdict line.

Releases
--------

``make releases release-def-fault diff-2.2`` on a fresh clone of e76e274
took 13 min 27 s (exit 0). Every release was rebuilt in an export of its
own commit and judged by its routed DEF::

    2.1 (in the 2.2 run)  71c1cc35707b09c9889d800afa7c66fb63ddb0b291615578b06997283e9d3bc4  PASS
    2.2  d72a557efca7d225996cd8fb4939876f9f57ab2da4b09a07d4bc12cba76299a7  PASS equal to the release
    2.0  5980a06ee13718d98de9856df76c55fe33c214d2ff537d6b6c0dd40139a12495  PASS equal to the release
    1.2  1616600f046761db4507576a725bbe3b00cddc96c3291f7ea1e61315b0261b90  PASS equal to the release
    1.1  a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c  PASS equal to the release
    1.0  9089355c3971cb43888f1b7c759c1f7fe132d7bf18150ded5e6df3e839cc3601  PASS equal to the release

The release check refused a copy of the 2.1 DEF with one line added
(``FAIL release_def: ... the release has 71c1cc35...``). The sign-off
verdicts of each release stay those of its own record.

Tests of the survivors of spa
-----------------------------

The full sign-off of the two-lane level on the head's RTL (``STATUS.DATA_LOST``,
revision 0x10) left three mutants that the top-level bench does not catch.
The bench stays frozen, so each survivor got a testbench of its own around
the one module that holds it, and its mutation as a patch that make applies
to a copy of that RTL file. ``make mutant-tests`` builds every test twice with
Verilator, once on the RTL and once on the patched copy, and needs a pass on
the first and a failure on the second. ``make mutant-tests-fault`` swaps the
builds and shows the target reporting a survivor and a failure on the RTL.
All three mutants change what their module drives, so none was proved
redundant and no equivalence job was needed.

Mutant 10, ``u_bist.ren`` stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the read enable of the BIST bus stuck high, every BIST write with
``bist_ren`` low becomes a write with read-through at the macro, and an
enable without write or read becomes a read. The macro's DOUT then holds the
written word instead of the last one read. ``bist_dout`` loads only on a
read taken with the pin's ``bist_ren``, two edges after that read has set
DOUT again, so the block's ports never show the change. No functional path
uses a macro's read data without a read of its own either. The change stays
at the macro pins and in the read power of BIST writes, which is why the top
bench, which checks ``bist_dout``, cannot see it.

``bist_bus_tb`` drives ``spa_bist`` with all eight macro wrappers on the
kit's models, with 600 random accesses after a fill and a read on every
port. It checks that the bus registers give the macros each access exactly
as presented, that each macro port's read data hold the last word read, and
that ``bist_dout`` gives every read at the latency of the interface
specification. On the mutant the first two checks fail and the third does
not, which confirms that the block's ports are unaffected.

Mutant 91, readout ``busy`` without ``credit_count``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``credit_count`` counts words read from the accumulator and not yet taken.
In normal operation a word in flight always comes with ``active``, a FIFO
entry or ``res_valid``, so the term adds nothing, and the top bench never
sees the root gate close early. We found one sequence in which it matters:

1. A readout stops at BIST with its bin 255 word held on the port
   (``res_ready`` low), so ``res_last`` stays set.
2. A later readout starts after the accumulator clear.
3. The held word is taken in that readout's first cycle. Its ``res_last``
   ends the new readout at once, while the read of its bin 0 is still in the
   three-stage read pipeline.

From then on only ``credit_count`` keeps ``busy`` high. Without it, the
root gate closes with the word in the pipeline and the bin not yet cleared,
and both wait for the next wake of the clock (a sample, a command or BIST).
``readout_busy_tb`` runs ``spa_readout`` on the kit's gate cell model,
enabled by ``busy`` and by the wakes of the block, with a model of the
accumulator banks at the block's read latency. It checks every word and
clear against the reads and fails when the gate closes with work in flight.

The sequence exposes a fault of the RTL itself, outside this task: the
readout that starts after step 2 ends when the stale bin 255 word of the
earlier readout is taken. A scratch run of the whole two-lane block (AXI
requests of beams 1 and 2, ``bist_en`` for 10 cycles with the last word of
beam 1 held) gave::

    after readout 2: 5 words taken (the held one first), 1 with res_last; STATUS 00000020

so the readout of beam 2 was answered OKAY, sent four bins, ended with
``RO_ACTIVE`` low, and left 252 bins of the beam neither sent nor cleared.
The interface specification (Where requests meet, ``bist_en`` and
functional use) says that ``res_last`` is not sent after BIST. If the RTL
is changed so that a held word no longer ends the next readout, mutant 91
may become redundant and this test may stop catching it. It must then be
revisited.

Mutant 104, ``frame_written`` on every FIFO pop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame control acts on ``frame_written`` only for a slot in ``WRITING``,
which is after the frame's last sample. The extra pulses of the mutant
matter only when a group of that frame leaves the FIFO after its last sample
has been accepted. The job is then queued while the rest of the frame's
groups are still in the FIFO, and the next pulse for that slot, now
``QUEUED`` or ``RUNNING``, trips frame control's ``a_written_order``. At
two lanes the engine leaves port A free in every second cycle, so the FIFO
drains at least one group in two cycles, and in the top bench no group of a
frame was left in it once the frame's last sample was accepted.
``framer_written_tb`` feeds five frames at three samples in five cycles and
holds both engine ports busy around the end of two of them. It checks that
``frame_written`` comes once per frame, in the cycle after the last group
leaves the FIFO, and counts early pulses for a complete slot apart from
those that frame control would ignore.

At four lanes both ports are busy in every issue cycle and the FIFO backs
up routinely. A scratch build of the top bench on ``spa4`` with this mutant
passed ``test=workload`` and failed ``test=max_rate`` on
``a_written_order``, so at ``spa4`` the top bench catches it.

Results of the tests
~~~~~~~~~~~~~~~~~~~~

``make mutant-tests`` on the head's RTL took 48.6 s from an empty folder, almost all of it
in six Verilator builds at 4 jobs, and 0.8 s with the builds in place. Each
test simulates in 2 ms or less::

    PASS mutant 10 (u_bist.ren stuck at 1), bist_bus_tb: passes on the RTL, fails on the mutant: cycle 7: macro pins wen 0 ren 1 addr 00 for an access presented with wen 0 ren 0 addr 00 (macro pins wrong in 382 cycles, macro read data disturbed in 3713 port cycles, bist_dout wrong in 0 of 216 reads)
    PASS mutant 91 (u_readout.busy without its term credit_count != 0), readout_busy_tb: passes on the RTL, fails on the mutant: cycle 302: busy low, so the gate closes, with 1 word(s) read and not taken, 1 bin(s) read and not cleared (the gate closed in 63 cycles with work in flight; other errors: 1)
    PASS mutant 104 (u_framer.frame_written set by every FIFO pop), framer_written_tb: passes on the RTL, fails on the mutant: cycle 881: frame_written for complete slot 1 after group 58, 5 groups not yet written (frame_written 4 times at the last group (4 expected), 6 times early for a complete slot, 271 times for a slot still filling, 0 missed)

``make mutant-tests-fault`` (0.8 s) gave three ``FAIL ... passes on the mutant,
which survives`` lines and three ``FAIL ... fails on the RTL`` lines, each
set with status 1, as intended.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Top bench (sign-off run)
     - Own test
   * - 10, ``u_bist.ren`` stuck at 1
     - survived
     - caught by ``bist_bus_tb`` at the macro pins, not visible at the ports
   * - 91, ``busy`` without ``credit_count``
     - survived
     - caught by ``readout_busy_tb``
   * - 104, ``frame_written`` on every pop
     - survived (caught at ``spa4`` by ``test=max_rate``)
     - caught by ``framer_written_tb``

What these tests leave open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off does not count unit benches, so its mutant figures for
  ``spa`` stay as they were. The sign-off was not run again.
- None of the three modules has the ``LANES`` parameter, so each test runs
  once. The framer test holds the engine ports as the four-lane engine
  does.
- Outside the make target, every test passed on the RTL and failed on its
  mutant from six random start states (``+verilator+rand+reset+2``, seeds 1
  to 6), and the BIST test did so for stimulus seeds 1 to 10, always with
  ``bist_dout`` right on the mutant.
- Only the unit test of mutant 91 was run. Its effect at the block's ports
  (a delayed word and a delayed clear) was reasoned, not simulated.
- The fault of the RTL under mutant 91 is reported here and not fixed.

In the draw of ``spa4`` the survivors are 0, 22 and 99, as in 2.0 to 2.2,
and their own tests stand as before (the butterfly unit test and the
saturation bound for 0 and 22, the reset proof of ``issue_gap`` for 99).

Not run and open
----------------

- The hand-off views of the head were not built, since the head is not a
  release.
- The fault of the readout found by the unit test of mutant 91 is not fixed
  (above).
- The first layout's sign-off failure on clock slew was a single pin. The
  rule that cured it moves registers by distance alone, and five registers
  on the ungated tree stay 151 to 283 um from their leaves.
- The post-route ECO of the final ``spa4`` layout was refused, so 21 pins
  stay past the flow's own slew bound (1.1 ns) by up to 1%, far inside the
  library's 2.5 ns.
