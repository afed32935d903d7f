Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below was shown by a failing case. The table gives the fix that
went into the specification and the testbench run or flow run that covers
it. Runs are named by their plusargs (``test=NAME``) in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An up frame whose down never comes (down cut short, two ups in a
       row, a beam change inside a pair, samples stopping) held its slot
       for ever. Two stuck slots lose every other pair, four lock the block,
       and the stuck slot kept the root clock gate open.
     - serious
     - Frame control pairs only consecutive frames and frees a waiting up at
       the next frame start that is not its down. The root gate ignores slot
       state.
     - ``test=errors``: each sequence, drop counters checked, a later good
       pair committed exactly
   * - R2
     - A readout of beam b read and cleared a bin that the last commit of
       beam b then wrote back with the old value added, so the bin was sent
       twice and the pair landed in the next dwell.
     - serious
     - A readout starts only when frame control holds no complete pair of
       its beam. Commits of other beams have priority at the banks. The
       interface specification gives the readout's duration.
     - ``test=races``: requests during the last pair and during another
       beam's commit, with random back-pressure
   * - R3
     - ``rst_n`` asserted in mid-traffic changed compute registers that the
       register file reads at the asynchronous edge, and AXI still accepted
       commands whose logic was in reset. The same held for ``aresetn``.
     - serious
     - Two-step reset per domain: the early reset closes the ports and is
       seen by the other domain through a synchronizer; the late reset,
       delayed on the domain's own clock, resets the rest. AXI ready is
       withheld while the logic behind a register is not up.
     - ``test=resets``: each reset alone and both, mid-traffic, at the
       minimum length, from a random start, in both clock phases, with an
       access in the first cycle after each reset
   * - R4
     - The overflow check saturated the first adder rank, so a = c = 20,000
       in pass 0 gave 8,192 instead of 10,000.
     - serious
     - The adder ranks grow to 17 and 18 bits. The one-bit sign-extension
       check applies only where a value is narrowed to 16 bits, after the
       scale and after the twiddle product.
     - ``test=cases``: model cases ``r4_inphase`` and ``r4_diag``
       (no overflow); ``make unit``: the butterfly alone on the model's
       vectors, four of which must saturate, since no frame from the
       sample port can reach a saturation point
   * - R5
     - ``rst_n`` in the middle of a fused pass left half the bins updated,
       and its edge could disturb a macro access.
     - moderate
     - The accumulator banks are treated as undefined after reset and are
       cleared (1,024 words in 256 cycles) before any commit or readout.
     - ``test=resets``: reset in mid-commit, then a readout that holds
       exactly the pairs committed after the clear
   * - R6
     - At one pair every 720 cycles the framer found too few free port-B
       cycles, and the stall budget of the plan was too small.
     - moderate
     - The framer writes on whichever port is free; a full FIFO costs one
       engine issue cycle.
     - reference model schedule; ``test=max_rate``, one pair per lane budget
       with no dropped frame
   * - R7
     - A twiddle format without +1.0 loses an LSB of every value above
       16,384 at W^0, which the last up pass uses throughout.
     - moderate
     - Twiddles have 14 fraction bits, so W^0 is exactly 16,384.
     - ``test=cases``: model case ``r7_w0``
   * - R8
     - Keeping power bits 31:12 zeroes a tone below 8 ADC steps, however many
       pairs are added.
     - moderate
     - Follows the requirement; the threshold is stated in the specification
       and the integration notes.
     - ``test=cases``: model cases ``r8_threshold`` and ``r8_below``
   * - R9
     - The loop's data nets run up to 1.1 mm and the framer's writes up to
       2.1 mm, longer than the plan assumed.
     - moderate
     - Repeaters are planned on those nets, and the macro clock is early.
     - placed timing at the slow corner (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pair of beam b reaching its commit while beam b is read out, with
       the stream stalled, would split the pair across two readouts. A
       waiting up could also hold a readout back.
     - serious
     - Only complete pairs hold a readout back. Once a readout runs, the
       commit of a later pair of its beam waits until bin 255 is cleared;
       frames that find no slot meanwhile are dropped and counted.
     - ``test=races``: readouts of the beam being sampled, started inside
       an up and inside a down frame, and held by the stream while two pairs
       of the beam complete
   * - S2
     - Memory BIST left its pattern in the accumulator banks, and only
       ``rst_n`` started a clear, so the first pairs were added to ones.
     - serious
     - The clear runs whenever ``bist_en`` falls too, and starts again if
       ``bist_en`` rises during it; ``CLEAR_BUSY`` shows it.
     - ``test=bist``: BIST leaves ones in the accumulator banks, also when
       raised during the clear; every bin then reads 0
   * - S3
     - A reset took effect in its own domain before the other domain
       stopped using its signals, so a half-reset register could send a
       false command across.
     - serious
     - As R3: the other domain stops taking the signals before the late
       reset changes them. No register that the early reset leaves alone
       takes its next state from one that it clears between edges (W2).
     - ``test=resets``; ``make reset-crossing``

Review of the landed design
---------------------------

The first whole layout and its sign-off run were read against the
requirements. Each finding below has its failing case, the fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ``bist_en`` pin ran straight into the enable of the root clock
       gate, the worst setup path at the slow corner with 67 ps. Any wiring
       the SoC adds to its 4.1 ns budget would have taken that away.
     - serious
     - ``bist_en`` reaches the gate through a register on the free clock,
       and the BIST unit takes that copy, so the first access comes one
       cycle later (interface specification, BIST port). Worst setup slack
       at the slow corner rose to the figure in the README.
     - ``test=bist``: accesses one cycle early and on time after a rise,
       with the fall, around a one-cycle low glitch and a one-cycle high
       pulse (which must restart the clear), and a bad sample presented with
       the rise and one cycle after it; whole sign-off, slack
   * - F2
     - The own idle check's full load (37.5 mW) and the sign-off's power
       figure (52.06 mW, macros 3.27 mW) were not reconciled.
     - minor
     - Both now read the same netlist, the sign-off's typical extraction,
       the same libraries and the same sustained window of the workload.
       What remains is the flip-flops' state-dependent internal power,
       which the sign-off's power tool counts with the default table on
       top (``runs/power_basis.rst``). Both figures are given.
     - own idle power check in every whole run
   * - F3
     - From random registers, the RTL checks fired at the first clock edge,
       before the late reset had acted (``a_queue_bound`` at 4 ns), so the
       random-start run began from zeros.
     - moderate
     - Each module's checks start one edge after the first edge that
       samples its reset asserted, through a simulation-only flag that
       starts at 0. The random-start runs start from random registers.
     - ``test=resets_random`` with seeds 1 and 2, from random registers,
       resets at their minimum length
   * - F4
     - No port can bring a bin near full scale in a short run, and both the
       reset clear and the BIST clear wipe the banks, so saturation and
       ``ACC_SATURATED`` were never checked at the ports.
     - moderate
     - The saturation bench preloads bins in the macro models after the
       clear. A sum landing exactly on 0xFFFFFFFF does not saturate; larger
       sums read 0xFFFFFFFF and set the flag until CLEAR.
     - ``make bench-saturation`` (``test=saturation``), two-state and
       four-state, in CI. It stays out of the sign-off's runs because it
       reaches inside the block.
   * - F5
     - The mutant draw of seed 1 caught 24 of 30 over all modules, under
       the bar of 26.
     - minor
     - Every survivor of the default draw and of seeds 1 to 3 was worked
       through. One was a real gap: a bad sample reaching frame control in
       the first cycle of a BIST flush was counted by a mutant that ignores
       the flush, and ``test=bist`` now presents a bad sample with the rise
       of ``bist_en`` and one cycle after it. The other survivors change
       nothing at the ports: saturation that no windowed frame reaches, bit
       7 of ``PAIR_CYCLES`` (never set at two lanes), root gate enables held
       open (idle power only), unused macro reads, and registers that the
       late reset, a flush or the next job settles before use. The bench may
       not reach inside the block, so the root gate's enable is checked only
       through the idle power check. Seed 1 still catches 24 of 30.
     - ``test=bist``; the mutant check on the default draw in CI and in the
       whole sign-off; the own idle power check
   * - F6
     - The make targets for equivalence and the four-state bench named
       their tools.
     - minor
     - ``make equivalence`` and ``make bench-four-state``, with the
       recipes in the tool includes.
     - CI runs ``make equivalence``

Review of the 1.1 change
------------------------

The first version of the 1.1 READOUT response and its text in the
interface specification were reviewed in the same way, by working every
boundary of the rule through the RTL edge by edge and by a directed test
with a checker on every READOUT write. No run gave a response that
disagreed with what the compute domain did. The findings were these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The specification let the response wait for the compute domain's
       edge (``axi_bvalid`` two cycles after acceptance) and answered SLVERR
       when ``rst_n`` fell before that edge. The RTL answers in the next
       cycle from the state before the accepting edge, and a write accepted
       up to three cycles after the fall was answered OKAY and taken.
     - serious
     - The specification now decides at the accepting edge, and every write
       accepted around a fall of ``rst_n`` is taken and then cleared by the
       compute reset.
     - ``test=readout_response``: the fall of ``rst_n`` 0 to 15 half cycles
       after a write, and writes 1 to 5 cycles after the fall
   * - V2
     - A readout whose last word was taken at the accepting edge was still
       running just before it, so the write was ignored, where the
       specification said taken.
     - minor
     - The outcome row now takes a readout that ended before the accepting
       edge.
     - ``test=readout_response``: the last word taken 3 edges before to 3
       after the accepting edge
   * - V3
     - The first version let requests through the compute domain's early
       reset. With both resets falling, the register domain's late reset
       returned ``readout_toggle`` to 0 during it, and that counted as a
       request while a readout ran (assertion ``a_request_taken``).
     - serious
     - The early reset no longer clears ``aclk_up_sync`` and ``bist_en_q``;
       they are reset with the compute registers, and requests take the
       plain command condition.
     - ``a_request_taken`` in every run; ``test=readout_response``, both
       resets; ``test=resets``, ``test=resets_random``
   * - V4
     - ``readout_free`` depended on registers that the early reset clears
       at once, so it could change between edges of ``clk`` while the
       response and the toggle registers sampled it apart, and the two could
       disagree.
     - serious
     - As V3: every term of ``readout_free`` now changes on edges of
       ``clk`` alone, and the path is timed as synchronous.
     - the ECO's sign-off timing; the review's directed test saw no change
       between edges after the fix
   * - V5
     - Mutants that drop the command condition from ``readout_free``, or
       the first-cycle term from it, change nothing at the ports: both terms
       hold whenever a ``READOUT`` write can be accepted, because the write
       gets no ready until the compute domain is up.
     - minor
     - None. The terms keep the rule's third condition in the logic; the
       survivors are listed as known weaknesses.
     - reasoning only

Review of the four-lane plan
----------------------------

The plan of the four-lane level ``spa4`` (specification, Four-lane level
spa4) was reviewed against the requirements before its RTL and floorplan
changes. The review worked the outline, band and pin counts, the pass loop
with a butterfly every cycle, the framer and its FIFO at 80 MS/s, slot use,
clock insertion, idle and full-load power and the three causes carried over
from release 1.2, partly on a cycle model of its own. The outline, pass
loop, pair budget, slots, pins and clock cases held, and static IR drop at
the higher activity was not estimated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan would register the BIST bus close to the macros if that
       removed most of its buffers. The bus's 143 bits reach 1,156 macro
       pins spread over the die, so that means one register for each pin,
       about 1,000 more scan flip-flops (58,800 um2) to remove about 10,000
       um2 of buffers. Each would need a delay cell for hold at a macro whose
       clock leads by 0.5 ns, or a second stage would change the BIST
       latency.
     - serious
     - The bus stays registered once, and its buffers stay. The
       specification gives the measured trees of the first full pass.
     - ``test=bist`` on ``spa4``; the first full pass of ``spa4``
       (``runs/spa4_first_pass.rst``)
   * - P2
     - The three changes for ``spa4`` were not confined to it, so a shared
       RTL or script change would move the released layout of ``spa`` and
       fail its equivalence against the RTL.
     - minor
     - All three are settings of ``spa4``'s flow, with no RTL change.
       ``make signoff`` compares the routed DEF of ``spa`` with the SHA-256
       of release 1.2.
     - ``make signoff``; CI's equivalence of ``spa``
   * - P3
     - In ``spa4`` the core is the instance ``u_core``, so a name query of
       the flow that matches nothing, such as the resize of the 256 capture
       registers or the members of the bank regions, would pass silently.
     - minor
     - The scan stage stops unless it resized 256 capture registers, and
       global placement stops on a bank region without members. Synthesis
       writes a flat netlist, so no module ``spa`` stands inside ``spa4``'s.
     - the flow's stages, each seen stopping on a wrong core name
   * - P4
     - The floorplan figures did not reconcile: the band table of ``spa``
       gave 93.5 and 855 um, which sum to 3.86 um less than its core, and the
       die area of ``spa4`` was off by 40 um2.
     - minor
     - Both tables give the script's 93.85 and 858.17 um, and the die area
       is 3,355,308 um2.
     - the placed check of each level's outline
   * - P5
     - The interface specification gave only the two-lane beam-switch
       figures. In ``spa4`` the next beam's first commit comes about 1,208
       cycles after its first sample, not 1,702.
     - minor
     - The interface specification gives the four-lane figures beside
       them, and names both tops.
     - ``test=workload`` on ``spa4``
   * - P6
     - The RTL gives 663 busy cycles per pair at 80 MS/s against the
       model's 652, and the model's FIFO peak equals the FIFO's depth.
     - minor
     - A count of bubbles and FIFO levels on the RTL's workload run shows
       649 cycles plus 7 to 14 bubbles in each pair, 4 cycles above the
       model's count as with two lanes, and a FIFO peak of 8. The
       specification gives this. The FIFO's overflow assertion runs in
       every run.
     - ``a_fifo_no_overflow`` in every run on ``spa4``

Review of the release 2.1 plan
------------------------------

The plan of release 2.1 (spare cells, a revision byte set in metal, the
rehearsal of a metal-only fix and the worst setup path of 2.0) was read
against the requirements and the release 2.0 sources across operation,
modes and budgets before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare scan flip-flops with SCE and SCD tied fail the placed check
       ``scan_enable``. On a chain they stop the shift, and off the chains
       the scan flush count no longer matches the netlist.
     - serious
     - Only D and RESET_B are tied. SCE is on ``scan_en``, SCD takes the
       flop's own Q until the chains are stitched, and the stitching takes
       the spares with the other flops of their domain.
     - the placed checks ``scan_enable`` and ``scan_chains``, the own check
       ``spares`` (chains) and the scan flush of the release run
   * - S2
     - A tied clock stops the scan stitching (no known clock) and leaves
       registers unconstrained. A ``clk`` spare over the register file
       cannot serve a fix there, because the register file answers while
       ``clk`` is gated.
     - serious
     - Each spare flip-flop takes the tree of the domain that its cluster
       serves: ``aclk`` within 180 um of the register file, the gated
       ``clk`` elsewhere. Behind the root gate they draw no idle power.
     - the own checks ``clock_tree``, ``idle_power`` and ``spares``
       (clock of each spare), and the sign-off's ``constrained``
   * - S3
     - The scan stage removes every unloaded ``sg13g2_tiehi`` that is not a
       reset tie, so the spare high tie beside each revision bit that reads
       0 would disappear, and flipping that bit would need a new cell,
       which fails ``base_layers``.
     - serious
     - The spare ties are added after global placement, long after that
       stage, and both ties of every bit are ``dont_touch``.
     - the placed check ``revision_ties`` (16 ties, side by side) with its
       fault, and the rehearsal
   * - S4
     - The configuration of ``spa4`` holds one ``[frozen]`` table, which
       compares with 2.0, so ``base_layers`` against 2.1 never runs. LVS
       compares the layout with the ECO's own netlist, so a wrong bit
       still passes, and the locked bench expects revision 0x02.
     - serious
     - The rehearsal has a configuration of its own with ``[frozen]`` from
       the 2.1 layout keeping ``base_layers``, and a patch that sets
       revision 0x03 in a copy of the RTL and the bench, judged by ``rtl``,
       ``equiv``, the bench and the gate-level bench besides DRC, LVS and
       timing.
     - the rehearsal's run record
   * - S5
     - A fix of the worst path's class in the shared constraints or repair
       settings moves the routed DEF of ``spa`` off release 1.2's SHA-256,
       and its release check fails.
     - serious
     - The change is made in ``spa4``'s settings only (``WIRE_CORNERS``,
       ``FLOW_MAX_SLEW``), which are empty for ``spa``.
     - the own check ``release_def`` in ``make signoff``

Review of the release 2.2 plan
------------------------------

The plan of release 2.2 (``STATUS.DATA_LOST`` and revision 0x03, made in
metal alone on the 2.1 layout) was read against the requirements and the
release 2.1 sources across operation, modes and budgets before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The placed checks read the flow's placed database, which a metal-only
       stage never writes. Pointed at the routed database of the ECO, their
       scan item fails because every flip-flop is already stitched, and a
       placed database built from the changed RTL is not the released
       layout.
     - serious
     - The placed checks judge the placed database of 2.1, and the frozen
       ``base_layers`` shows that the ECO changed no cell of it. The release
       record of 2.2 says so.
     - the own checks of the release run, with the frozen check
       (``base_layers``)
   * - T2
     - Once revision bit 0 moves to its spare tie, the own check ``spares``
       finds a revision tie that drives nothing and a spare tie that drives
       the bit, and the placed check ``revision_ties`` a spare tie in use, so
       both fail the release run.
     - serious
     - Both checks accept exactly one live tie of each pair, the other
       without load, and compare the live value with the revision of the
       sources judged (0x02 for 2.1, 0x03 for 2.2).
     - the own checks of 2.1 and of 2.2 in ``make signoff``
   * - T3
     - The plan changed the RTL and bench at the head. The head then no
       longer rebuilds the 2.1 database that the ECO starts from, the
       netlist of ``spa`` leaves release 1.2, and the locked 2.1 bench fails
       the lock check in CI.
     - serious
     - The flag, the reference model, the bench and the revision go in
       ``eco/`` as a patch of a copy of the sources. Release 2.2 has a sign-off
       configuration of its own with the locked limits and ``[frozen]``
       against the 2.1 layout built at the head, and the bench at the head
       stays locked.
     - the sign-off's ``lock`` check, and the SHA-256 of the routed DEFs of
       2.1 and 1.2 in ``make signoff``
   * - T4
     - The design file of ``spa4`` lists 12 bench runs, the most that the
       design check takes, so a new run fails it.
     - moderate
     - The new cases go into existing runs, and the scoreboard compares bit
       18 with the model on every read of ``STATUS``. ``PAIR_DROPS`` at
       saturation goes into ``make bench-saturation``.
     - the design and bench checks on the patched copy
   * - T5
     - The plan left the flag clear while ``ENABLE`` is 0. An up frame
       waits, ``ENABLE`` is cleared, and the next frame start, though
       refused, frees the up frame, which ``PAIR_DROPS`` counts. The flag
       then disagrees with the counter, and a bench written from that rule
       fails correct RTL.
     - serious
     - Every counted drop sets the flag, one at a refused frame start
       included (interface specification, Frame counting). Two cases clear
       ``ENABLE``, one after a committed pair (the flag stays 0) and one
       while an up frame waits (the flag sets).
     - the bench on the patched copy
   * - T6
     - Spares taken without regard to their neighbours can leave control
       registers without a near spare of a kind for a later stepping.
     - minor
     - The fix takes the spares whose loss leaves the fewest control
       registers without their nearest spare of a kind, and the release
       record of 2.2 gives the distances after the fix.
     - the own check ``spares`` on the 2.2 layout
   * - T7
     - The new read path changes the Liberty views at ``axi_rdata[18]``, and
       the rerouted nets may change the pins' antenna figures in the LEF, so
       views taken as those of 2.1 would mislead the SoC.
     - minor
     - The hand-off of 2.2 writes its own views and compares them with
       those of 2.1, and the integration notes say what may differ.
     - the hand-off's comparison of the Liberty views and the LEF with 2.1
   * - T8
     - The ECO stage stops without saving when a cell changes. A stopped
       stage counts as a crash, so a fault that shows only the stop cannot
       tell the stage's own check from a crash.
     - minor
     - The stage's fault is shown as the command and the message with
       which the stage stops.
     - the fault target of the ECO stage

Review of the release 3.0 plan
------------------------------

The plan of a 150 MHz speed grade of ``spa4``, pin-compatible with 2.2 and
with the function of 2.2 in its RTL, was read against the requirements and
the released sources across operation, modes and budgets. Its first step
folds 2.2 into the head and measures the timing budget. The speed work
follows and is covered by release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``clk`` at 6.667 ns and ``aclk`` at 13.333 ns put the ``aclk`` edge
       at 13.333 ns and the second ``clk`` edge at 13.334 ns. The timer
       treats them as separate edges, so every path from ``aclk`` to ``clk``
       gets a 1 ps window and fails.
     - serious
     - ``clk`` at 6.666 ns and ``aclk`` at exactly twice that, 13.332 ns,
       with the goals on those values.
     - the budget run's timing (``runs/budget_150.rst``); in release 3.0,
       the sign-off's timing of the release
   * - U2
     - The sign-off takes the bench's period from the first clock of the
       design file (7.52 ns), and the own power and reset-X benches take a
       fixed 7.52 ns, so the power figures of a 150 MHz part would come from
       133 MHz activity, about 13% low.
     - serious
     - The design file's clocks, the simulation period of each level and
       the reset-X bench follow the level's period. The figures that follow
       from 7.52 ns are listed in the specification (Figures that follow
       from the clock period).
     - release 3.0: the release run's power figures against the period
   * - U3
     - ``spa4`` is ``spa`` with four lanes, so the 2.2 RTL at the head
       changes ``spa`` too. A bench that expects the new function fails
       every run on the 1.2 netlist, and an export of 1.2 has no lock to
       compare.
     - serious
     - Every released layout, 1.2 included, is rebuilt from its commit and
       judged by its routed DEF's SHA-256. The head's ``spa`` is laid out
       to GDS and judged by ``make signoff`` as a level of the head.
     - ``make signoff`` on a clean checkout and ``make releases``
       (``runs/head_fold_2_2.rst``)
   * - U4
     - With ``ID`` 0x5350_4203 on both, software cannot tell the base-layer
       sets apart, and a metal stepping of each would move to 0x04.
     - serious
     - The new base-layer set reads revision 0x10 (bits 7:4 the set, bits
       3:0 the metal stepping): 0x5350_4210 for ``spa4`` and 0x5350_4110
       for ``spa``. The fold-in therefore changes the bench, which stays
       unlocked for it and is locked before the speed work.
     - the bench's ``ID`` check at both levels, and the diff of the bench
       against that of 2.2 in ``runs/head_fold_2_2.rst``
   * - U5
     - The port budgets are in ns, so every port path loses the whole
       0.854 ns. The inside time falls to about 3.44 ns (smp), 2.64 (res),
       2.34 (bist) and 6.30 (axi). Today's worst path, ``bist_en`` into a
       BIST enable register, uses 2.97 ns and would fail by 0.63 ns. The
       interface fixes the BIST latency, so a register on ``bist_*`` is not
       a fix.
     - serious
     - The budget table names the port paths and the lane-3 multiplier
       stage as the floor. ``bist_en`` is to be fixed by a low-fanout branch
       from its pin buffer to enable registers at the south pins, with no
       register on a BIST port.
     - the budget table in ``runs/budget_150.rst``; in release 3.0, the
       release's worst paths
   * - U6
     - The area room of about 19,000 um2 is 2.5% of the synthesized cell
       area with scan flip-flops. The 2.2 rebuild lays out 2.1 itself, and
       the spares' 250 um reach, the reset minimum length and the readout
       gaps are derived from 7.52 ns.
     - minor
     - 2.1's SHA-256 is checked inside the 2.2 rebuild. The figures from
       7.52 ns are restated for the new period in release 3.0.
     - ``make release-2.2``; the specification's list of figures that
       follow from the clock period

Faults of the head's RTL
------------------------

Faults of the RTL that both levels share, found at the head after the
fold-in of 2.2 (W1, W2: ``runs/readout_reset_faults.rst``; W3, W4:
``runs/readout_cut_write.rst``; W5: ``runs/command_timing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - BIST stopped a readout with its bin 255 word held on the port. When
       that word was taken after the next readout had started, its
       ``res_last`` ended that readout after four words, and 252 bins were
       neither sent nor cleared.
     - serious
     - A flag marks the word held across the BIST flush until it is taken,
       and such a word ends no readout.
     - ``test=bist`` at both lane counts (the held bin 255, then a whole
       readout of another beam and its clear)
   * - W2
     - ``aresetn`` falling in the aperture of the edge that accepts a
       ``READOUT`` write cleared the write ready between edges, so the
       command registers, reset only late, could each settle apart: a
       flipped toggle with beam 3 read out a beam that was never written.
       The result stream's and the sample port's registers had the same
       pattern in the compute domain.
     - serious
     - The early reset clears only port registers and the up flags. The
       write channel and the result stream run on copies that the late
       reset clears, and the early reset as taken at the next edge closes
       the write ready and clears the sample port's control fields.
     - ``make reset-crossing`` on the RTL of both levels, with its fault
       on two spoiled copies
   * - W3
     - After W2, the write channel's valids still loaded the command
       registers. A master reset by the same ``aresetn`` drops them as it
       falls, so at the edge that accepts a ``READOUT`` write they could
       change within its aperture, and the compute domain, which sees the
       register domain in reset only two edges of ``clk`` later, read out
       the beam that the registers settled on; in four-state simulation of
       the netlist the readout state and the stream became unknown.
     - serious
     - The edge that raises the write ready registers the write's address
       and data, and the accepting edge loads the command registers from
       those copies, the ready and the early reset as taken at the edge
       before, none of which changes between edges. A fall about the edge
       that raises the ready can cut only the copies, and the compute
       domain sees the register domain in reset before it would take such
       a command.
     - ``make bench-cut-write`` (``test=cut_write`` on the synthesized
       netlist in four states, both levels: the valids unknown at the
       edge that raises the ready and at the accepting edge) with its
       fault, a netlist whose accepting edge takes the live valids
   * - W4
     - A write accepted at the first edge of ``aclk`` after ``aresetn``
       fell was ignored or taken depending on where between the edges the
       fall came, while the documents said that it was taken.
     - minor
     - With W3 and W5 a write accepted at edge N is taken whole if
       ``aresetn`` falls after the edge of ``clk`` before N, also when N is
       the first edge after the fall, and ignored whole if it falls
       before; the interface specification, the specification and the
       integration notes say so.
     - ``test=readout_response`` (a master that holds its valids to its
       first edge after the fall, the fall at four points around the
       accepting edge); ``test=resets``
   * - W5
     - The first fix of W3 handed the commands over one edge of ``aclk``
       after they loaded, so ``CTRL``, ``READOUT`` and ``CLEAR`` acted at
       the third edge of ``clk`` after the accepting edge, after the write
       response could be taken, where the interface specification had
       given the first: frame starts at the next two edges still saw the
       old ``ENABLE``, a count at the edge of the response was cleared,
       the readout's last word came at 264 cycles, not 262, and a read
       behind a ``READOUT`` or ``CLEAR`` write waited one more edge.
     - serious
     - The accepting edge takes the write from registered copies (W3), so
       the compute domain acts at the first edge of ``clk`` after it and no
       read waits, as the interface specification gives.
     - ``test=axi`` (frame starts from 6 edges before to 6 after a
       ``CTRL`` write both ways, drops swept across a ``CLEAR``, bin 255 at
       262 cycles, reads one cycle behind ``READOUT`` and ``CLEAR``
       writes), ``test=races`` (at most 393 cycles beside a commit)
