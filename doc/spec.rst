Spectral accumulator specification
==================================

The spectral accumulator ``spa`` takes the dechirped samples of a coherent
wind lidar, windows each 256-sample chirp, runs a 256-point radix-4 FFT over
it and adds the power spectrum of every good up/down chirp pair into per-beam
bins. The SoC reads the bins of one beam at a time over a 64-bit stream, and
controls the block through an AXI4-Lite register file. It is one flat level on
IHP SG13G2 with a 133 MHz compute clock and eight SRAM macros. Ports,
registers and the outcome of every conflict are given in the interface
specification (``doc/interface.rst``).

Data flow
---------

Samples arrive at 40 MS/s with the two butterfly lanes that the block is
built with (see Sizing and throughput), about 3 cycles in 10 of the 7.52 ns
clock, so one pair of frames (up chirp, then down chirp) takes 1,702 cycles to
arrive. A four-lane build takes the front end's full 80 MS/s.

- The sample input stage registers the port on the ungated clock and opens the
  root clock gate.
- The framer windows I and Q, collects four consecutive samples into a write
  group and writes the group to the four working banks in one cycle, through
  a FIFO of 8 groups.
- Frame control gives each frame a slot of the working memory, checks its
  length and flags, and pairs an up frame only with the down frame directly
  after it on the same beam.
- The FFT engine runs four radix-4 passes in place over a complete frame, one
  butterfly per cycle: port A of each bank reads, the read permutation turns
  bank order into lane order, the butterfly computes, the write permutation
  turns it back and port B writes.
- An up spectrum stays in its slot. The last pass of the matching down frame
  is fused with the commit. Its outputs, and the up words of the same bins read
  on port B, go through four power units into the accumulator, which adds
  them with saturation into the beam's bins.
- A readout reads one beam's 256 bins in order, clears each one and sends it
  on the result stream.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - Sample input
     - ``spa_sample_in``
     - port registers on the ungated clock, wake request
   * - Framer
     - ``spa_framer``, ``spa_hann_rom``
     - window table, two 12 x 16 multipliers, group assembly, 8-group FIFO,
       port choice
   * - Frame control
     - ``spa_frame_ctrl``
     - four slot states, pairing, length and flag checks, job queue, drop
       counters
   * - Pass sequencer
     - ``spa_pass_seq``
     - butterfly order, bank mapping, addresses, twiddle exponents, turnaround
       guard, busy-cycle count
   * - Permutations
     - ``spa_perm`` (two)
     - registered 4 x 4 rotation at 32 bits
   * - Butterfly
     - ``spa_butterfly``, ``spa_cmul`` (three), ``spa_twiddle_rom``
     - 4-point DFT, scale by 1/4, overflow check, three complex multipliers
   * - Power units
     - ``spa_power`` (four)
     - I^2 + Q^2, bits 31:12
   * - Accumulator
     - ``spa_accum``
     - bank schedule, 32-bit saturating read-add-write, clear, readout access
   * - Readout
     - ``spa_readout``
     - request handling, bin order, result stream with skid buffer
   * - Register file
     - ``spa_regs``, ``spa_status``
     - AXI4-Lite slave on ``aclk``; on ``clk`` the command copies, counters
       and sticky flags
   * - BIST access
     - ``spa_bist``
     - registered BIST bus to all eight macros, read-back select
   * - Resets and clocks
     - ``spa_reset_ctrl``, ``spa_reset_sync``, ``spa_sync``,
       ``spa_clock_gate``
     - reset sequencing of both domains, synchronizers, root clock gate
   * - Memories
     - ``spa_wm_ram``, ``spa_acc_ram``
     - one wrapper per macro type

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - Sample I, Q
     - signed 12 bit
     - from the port
   * - Window coefficient
     - unsigned 16 bit
     - ``w[n] = round(65535 * (1 - cos(2 pi n / 256)) / 2)``, rounded half
       up with the cosine taken exactly, so w[0] = 0, w[64] = 32768,
       w[128] = 65535 and w[256 - n] = w[n]
   * - Windowed sample
     - signed 16 bit
     - ``(x * w[n] + 2048) >>> 12``, the top 16 bits of the 28-bit product
       rounded half up. The range is -32767 to 32752, so it never overflows.
   * - Working word
     - {I[15:0], Q[15:0]}
     - I in bits 31:16
   * - Twiddle
     - signed 16 bit, 14 fraction bits
     - ``W^e = round(16384 * cos(2 pi e / 256)) - j round(16384 * sin(2 pi e /
       256))``, so W^0 = 16384 + j0 = +1.0 exactly
   * - Butterfly sums
     - 17 then 18 bit
     - never clipped
   * - Power
     - unsigned 20 bit
     - bits 31:12 of I^2 + Q^2
   * - Bin
     - unsigned 32 bit
     - saturating at 0xFFFF_FFFF

The butterfly of a pass takes the four operands a, b, c, d at positions n,
n+S, n+2S, n+3S (stride S = 64, 16, 4, 1 in passes 0 to 3) and forms:

- first rank (17 bit): t0 = a + c, t1 = a - c, t2 = b + d, t3 = b - d;
- second rank (18 bit): u0 = t0 + t2, u2 = t0 - t2, u1 = t1 - j t3,
  u3 = t1 + j t3, where -j (x + jy) = y - jx;
- scale: ``v = (u + 2) >>> 2`` on each component, formed at 17 bits;
- twiddle: y0 = v0, and y_q = v_q W^(q e) for q = 1, 2, 3, each component
  formed as ``(sum of products + 8192) >>> 14`` at 17 bits.

Overflow can occur only where a value is narrowed to 16 bits: after the scale
(131,070 / 4 rounds to 32,768) and after the twiddle product (a component can
reach 46,340). At these two points the value is kept one bit wider than its
result, and when its top two bits differ it saturates to 32,767 or -32,768,
``STATUS.BF_OVERFLOW`` is set and ``OVERFLOWS`` counts the output. This is the
overflow check by one-bit sign extension of the reference course (Kemnitz,
Entwurf digitaler Schaltungen F2, Handwerkszeug Teil 1, section 4.6,
exercise 4.4: bit n exclusive-or bit n-1 of the widened value shows the
overflow). ``OVERFLOWS`` counts one for each butterfly output (lane) in
which either component saturated at either point. No frame from the sample
port can reach either point (see Saturation bound below), so the check guards
the format, and it is tested at the butterfly's own ports. The
wider adder ranks are still needed, since later passes reach a first-rank sum
of 42,806. The adders and multipliers follow sections 4.1 and 4.3 of the
same course where synthesis needs a structure. The adder ranks
grow instead, so a legal sum (a = c = 20,000 in pass 0, say) is never clipped.
Since W^0 is exactly 16384, a product with it returns v unchanged. y0 takes no
twiddle at all.

The twiddle exponent of a butterfly is e = j 4^p, where j is its position n
modulo S in pass p. Pass 3 has j = 0, so the up frame's last pass multiplies by
W^0 throughout, as does every butterfly with j = 0.

The FFT scales by 1/4 in each pass, 1/256 in all. A complex tone of amplitude A
ADC steps, windowed (coherent gain 0.5, scale 16), gives a bin of about 8 A,
and a power of 64 A^2. Bits 31:12 of the power are kept, so a tone below
A = 8 steps (power below 4096) adds 0 to its bin however many pairs are added.
At A = 8 the result depends on bin and phase (the model gives 0 in 30 of 768
cases); from A = 9 a tone always adds to its bin.
This weak-tone threshold follows the requirement and is stated in the
integration notes.

Saturation bound
~~~~~~~~~~~~~~~~

Up to a 16-bit point, every output of a pass is a linear function of the 512
sample components plus a rounding term. The window, the butterfly sums, the
1/4 scale of each pass and the twiddles of the earlier passes compose to one
exact coefficient from each sample component to each output component. The
largest value of an output over all frames therefore takes every sample
component at +2047 or -2048, whichever matches the sign of its coefficient.
Each rounding (window product, scale, and every twiddle product other than
W^0 and the other quarter turns) adds at most 1/2, and an earlier error
reaches later passes through their gains (1/4 of a sum of four operands,
``|cos| + |sin|`` for a product). The linear part plus this bound limits every
output, and because no point of a pass saturates, the next pass again sees
the linear values.

``make saturation-bound`` (``model/saturation_bound.py``) computes the bound
with the model's tables and arithmetic, in integers and fractions, for every
pass, lane and component at both points. It then drives each worst frame
through the model, which comes within the rounding bound of the linear value
(at most 0.99 apart). The two lane counts compute the same butterfly, lane q
being output q in both, so one table holds for ``spa`` and ``spa4``. The
figures are the largest magnitudes over lanes and components, rounded down,
since every output is an integer.

.. list-table::
   :header-rows: 1

   * - Pass
     - After the scale
     - After the twiddle product
     - Saturates beyond
   * - 0
     - 16,384
     - 23,167
     - 32,767 or -32,768
   * - 1
     - 21,403
     - 23,166
     - 32,767 or -32,768
   * - 2
     - 21,404
     - 23,167
     - 32,767 or -32,768
   * - 3
     - 20,862
     - 20,862 (W^0 only)
     - 32,767 or -32,768

No frame from the sample port saturates, so the saturated values of the
butterfly are reached only at its own ports. The survivors of the sign-off's
mutant draw that change those values (the imaginary part after the scale in
lanes 2 and 3 of ``spa4``) change nothing at the block's ports. ``make unit``
catches both at the butterfly's ports.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Organization
   * - Working bank (WM)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 4 slots x 64 words of {I, Q}
   * - Accumulator bank (ACC)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - 4 beams x 64 bins of {down[31:0], up[31:0]}

Working-bank mapping: a frame position n (0 to 255) has base-4 digits d3 d2 d1
d0. It lies in bank (d0 + d1 + d2 + d3) mod 4 at address {slot[1:0], n[7:2]}.
The four operands of a butterfly differ in one digit only, and so do the four
samples of a write group, so each touches every bank once. With r =
(digit sum of the butterfly's first position) mod 4, operand q lies in bank
(r + q) mod 4. The read permutation gives lane q the word of bank (r + q)
mod 4, and the write permutation gives bank b the result of lane (b - r) mod 4.

Accumulator mapping: bin k of beam b lies in bank k mod 4 at address {b[1:0],
k[7:2]}. The FFT output is digit-reversed: position n = d3 d2 d1 d0 holds bin k
= d0 d1 d2 d3.

Macro pins: BM and the DLY pins are tied high, functional access uses port A
and port B of the working banks and the single port of the accumulator banks,
and the BIST pins carry the registered BIST bus. Every DOUT bit is captured by
a register beside the macro with no logic ahead of it, since clock to DOUT is
5.25 to 5.5 ns at the slow corner.

Pass sequencing
---------------

A job is one complete frame in its slot. An up frame runs passes 0 to 3. A
down frame runs passes 0 to 2 and then the fused pass, which is pass 3 with the
commit. Jobs run in the order in which their frames became complete.

Within passes 0 to 2, butterfly i (0 to 63) takes the first position formed by
inserting a 0 digit at digit 3 - p of i. Pass 3 takes position 4i. The fused
pass takes i = 0, 16, 32, 48, 1, 17, 33, 49, 2, and so on (i = 16 (t mod 4) +
t div 4 for step t), so that consecutive butterflies feed accumulator banks 0,
1, 2, 3 in turn.

Pass loop:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - read address register loaded (port A)
   * - 1
     - working banks read
   * - 2
     - DOUT captured beside the macros
   * - 3
     - read permutation register, at the butterfly
   * - 4
     - first adder rank
   * - 5
     - second adder rank, -j rotation, scale by 1/4
   * - 6
     - twiddle products
   * - 7
     - product sums, rounding and saturation
   * - 8
     - write permutation register (port B)
   * - 9
     - working banks written

A pass starts only when the previous pass of the same frame has written its
last word, so every read finds the last write to its word. The first issue of a
pass is therefore 9 cycles after the last issue of the one before, with 8 idle
cycles between. The model shows that passes 0 to 2 would need less, but the
fused pass needs the whole gap, since its port-B reads would otherwise meet the
last writes of pass 2. The
next job may start right after the last issue of the previous one, since it
uses another slot. An assertion in the sequencer checks that no read meets a
pending write to its word.

The sequencer's ``issue_gap`` skips the cycle after each issue of the fused
pass, and with two lanes after every issue. It is loaded at every edge out
of reset and read only while ``active`` is set. The late reset clears ``active``, which
can then be set only at an edge that also loads ``issue_gap`` with 0, since
nothing issues while ``active`` is clear. Its own reset therefore changes
nothing at the ports. ``make equivalence-issue-gap`` proves the sequencer
without that reset equal to the sequencer at its ports from reset, at both
lane counts, with the register either held or loaded while the reset is low
(about 25 s). The proof takes the reset to end between clock edges, as the
late reset does, because it comes from a register without clear. Where the
end of a clear met an edge, the register could keep a value from before the
reset in the cycle in which ``active`` rises. This is the surviving mutant of
the sign-off's draw on the sequencer, which is therefore equivalent.

Framer writes and stalls
~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle the framer writes the oldest group of its FIFO on port A if the
engine issues no read in that cycle, else on port B if no engine write is due.
In passes 0 to 3 both ports are busy in steady state. When the FIFO holds 8
groups, the sequencer issues nothing for one cycle, which gives port A to the
framer. Such a skipped cycle is a bubble that moves down the pipeline, so no
read or write of the pass is reordered. In the fused pass port A reads on even
cycles and port B on odd cycles, so the framer always finds a port and the
fused pass is never interrupted.

A frame becomes a job only after its last write group has been written to the
banks.

Fused pass and commit
~~~~~~~~~~~~~~~~~~~~~

The fused pass issues one butterfly every second cycle. In the issue cycle
port A reads the down operands; in the next cycle port B reads the up words at
the same addresses in the up frame's slot. Both pass the read permutation, one
cycle apart. The up words are delayed to meet the butterfly outputs of the same
bins, and each of the four power units takes the down word of its lane in one
cycle and the up word in the next.

Butterfly i of pass 3 gives bins k = 64 q + 16 i0 + 4 i1 + i2 for lanes q =
0 to 3, where i = 16 i2 + 4 i1 + i0. All four lie in bank i2 at addresses
{beam, q, i0, i1}. In the fused order, each bank gets four bins every 8 cycles
and reads them in four cycles, then writes the four sums in the next four, so
the commit uses every bank cycle. A sum saturates at 0xFFFF_FFFF and sets
``STATUS.ACC_SATURATED``.

A fused pass starts only when the accumulator clear is finished and no readout
of the pair's beam is running; while it waits, the engine waits.

Accumulator clear
~~~~~~~~~~~~~~~~~

The accumulator banks are undefined after power-up, after ``rst_n`` and after
BIST. After ``rst_n`` is released, and whenever ``bist_en`` falls, the block
writes 0 to all 1,024 bin words, four banks at a time, in 256 cycles.
``STATUS.CLEAR_BUSY`` is high from reset, or from the rise of ``bist_en``,
until the clear is done. No commit or readout starts before then.

Sizing and throughput
---------------------

The number of butterfly lanes, the top parameter ``LANES`` of ``spa`` (2, and
4 in ``spa4``), sets the size. With four lanes a butterfly enters every cycle
and has three twiddle multipliers; with two it enters every second cycle and
has two, which take lanes 1 and 3 in turn. The working and accumulator banks,
the permutations and the four power units are the same for both. The
requirement accepts two to four lanes and plans 32,000 cells; with two lanes a
pair may take 1,440 cycles and the sample rate is halved to 40 MS/s. The RTL
builds 4 and 2, and 3 is not a legal value, since a radix-4 butterfly has four
operands.

The first synthesis, with four lanes, gave these counts (slow corner, 7.52 ns,
registers kept, clock gating):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, LANES = 4
     - Cells, LANES = 2
   * - butterfly (``u_butterfly``)
     - 16,781
     - 12,132
   * - accumulator and power units (``u_accum``)
     - 11,075
     - 10,957
   * - framer (``u_framer``)
     - 6,623
     - 6,647
   * - readout, pass sequencer, permutations
     - 4,924
     - 4,950
   * - BIST, frame control, register file, top level
     - 3,212
     - 3,163
   * - wrappers, resets, sample input, root gate
     - 672
     - 673
   * - total
     - 43,287
     - 38,522

From the four-lane counts we estimated two lanes at 39,550 cells: the
butterfly alone, synthesized in both forms, shrinks by 3,737 cells, and no
other unit depends on the lane count. Two lanes lie nearer 32,000 (7,550
over against 11,287), so we set ``LANES = 2``. The second column is the
synthesis of that choice.

.. list-table::
   :header-rows: 1

   * - Per pair, LANES = 2
     - Cycles
   * - up frame, 4 passes of 64 butterflies every second cycle
     - 508
   * - up frame, 3 turnarounds of 8 idle cycles and the drain of the last
       pass
     - 32
   * - down frame, 3 passes of 64 butterflies every second cycle
     - 381
   * - down frame, 3 turnarounds, the fused pass's last issue and the drain
       through the power units and the accumulator
     - 38
   * - fused pass, one butterfly every second cycle
     - 127
   * - framer bubbles
     - 0
   * - total in the model
     - 1,086

The requirement for two lanes is one pair every 1,440 cycles or fewer, against
1,702 cycles of input at 40 MS/s; the model's 1,086 leaves a margin of 25%.
Since port A is free in every other cycle of a pass, the framer never fills
its FIFO, and the engine never inserts a bubble. With four lanes the model
gives 652 cycles at 80 MS/s and 659 at one pair every 720 cycles, against the
four-lane requirement of 720.

The engine counts its busy cycles for each pair (issue cycles, bubbles,
turnarounds and drain, from the up job's first issue to the down job's last
write, not waits for input or for a readout of the pair's beam) into
``PAIR_CYCLES``. The testbench's sustained
workload prints ``FIGURE pair_cycles N`` with the largest value of the run.
The reference model (``model/``) gives the cycles per pair at both rates and
lane counts, and the FIFO's peak.

Frame control
-------------

Each slot is free, filling, ready (complete, waiting for the engine), running
or held (an up spectrum waiting for its down). At a frame start:

- a down frame is taken only if the previous frame start was a complete, good
  up frame of the same beam, which is then its partner;
- any other frame start frees a waiting up frame and counts it in
  ``PAIR_DROPS``;
- an up frame, or a down frame with a partner, takes the lowest free slot, or
  is dropped whole if none is free.

A frame is complete at its 256th sample. A frame cut short by a frame start, or
with ``smp_bad`` on any of its samples, is dropped when that is known; a down
frame's partner is then freed too. A good complete up frame becomes a job; a
good complete down frame becomes a job with its partner. A slot is freed when
its frame is dropped and no job of it is queued or running (a frame becomes a
job once its last write group is in the banks), when an up frame's partner is
freed, or after a commit (both slots). So no slot is held for ever. In the
model at most three slots are in use with two lanes.

Clocks, resets and gating
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``clk``
     - 7.52 ns
     - 40 ns
   * - ``aclk``
     - 15.04 ns, rising with every second rising edge of ``clk``
     - 40 ns

``aclk`` comes from the same source as ``clk`` and is timed as synchronous,
with no clock groups and no data synchronizers between the two. Values cross
as levels or as toggles: a command written on ``aclk`` flips a toggle register,
and the compute domain acts when its copy differs.

Each reset is applied in two steps (``spa_reset_ctrl``). A reset synchronizer
(asynchronous assertion, release after two stages) gives the early reset, which
closes the domain's ports, at once or at the next edge, and is seen by the
other domain through a two-stage synchronizer. A shift register on the domain's own clock delays it by
8 cycles of ``clk`` (4 of ``aclk``) into the late reset, which resets every
other register of the domain on an edge. On release the late reset follows
the early one by the same delay.

The early reset clears only the port registers (the result stream's output
register, the AXI read ready and the response and read data registers) and
the domain's up flag, and it clears them between edges. No other register
takes its next state from them or from the early reset net. The result
stream and the write channel run on copies of their port registers that only
the late reset clears. The first stage of the delay line gives the early
reset as taken at the next edge: it closes the write ready and clears the
sample port's control fields there. ``make reset-crossing`` checks this rule
on the RTL of each level. Every register whose output crosses is reset late,
on its own clock, and the register domain's copy of the compute domain's
state has no reset. The other domain sees the early reset two or three of
its edges later. The register domain's command registers (``CTRL``,
``READOUT`` and ``CLEAR``) load at the accepting edge only from terms that
change on edges of ``aclk``: the write ready, the early reset as taken at
the edge before, and the write's address and data as registered at the edge
that raised the ready, which AXI has the master hold to the handshake. The
compute domain acts on them at the next edge of ``clk``, before the write
response can be taken. A master reset by the same ``aresetn`` can drop its
valids about the fall, so only the registered copies can be cut, at the
edge that raises the ready; the compute domain would take such a command
at the third edge of ``clk`` after the fall, when it has seen the register
domain in reset, and ignores it whole. A command accepted at edge N is
taken whole when ``aresetn`` falls after the edge of ``clk`` before N, also
when N is the first edge after the fall, and ignored whole when it falls
before. ``make bench-cut-write`` checks a write cut at either edge in
four-state simulation of the synthesized netlist. A domain that sees the other in reset holds its copies of the
other's commands and configuration, and resynchronizes its toggle copies on
the other's release without acting on them. The interface specification gives
what each port does and the minimum length of each reset.

Release 1.1 decides a ``READOUT`` write in the register domain, from the
compute domain's state just before the accepting edge, and sends only taken
requests. So that every term of that decision changes on an edge of ``clk``,
the compute domain's synchronizer of the register domain's state and its
registered copy of ``bist_en`` are reset with the late reset in 1.1, not the
early one. Commands and ``bist_en`` then act until the compute registers are
reset.

A root clock gate (``spa_clock_gate`` on sg13g2_slgcp_1) sits beside the
``clk`` pin. It stops the compute datapath, macros included, when the engine,
framer, accumulator, readout and BIST bus are idle, the write FIFO is empty,
and no command is waiting. A waiting up spectrum or a frame cut off by stopped
samples does not hold it open, since their state is held in registers. The
sample input stage and the reset logic stay on the ungated clock. A command
waiting in the register domain opens the gate, so the compute domain's copy
of its toggle follows it at the next gated edge. Synthesis adds enable-based gates below the root, in the
register file too. Every gate is forced on by ``test_mode``.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 7.52 ns, ``aclk`` 15.04 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both 40 ns

Every flip-flop is a scan flip-flop, in 8 chains, each within one clock domain
(chains 0 to 5 on ``clk``, 6 and 7 on ``aclk``). The scan ports stand in the
RTL, with ``scan_out`` tied low until the flow stitches the chains.
``test_mode`` forces the clock gates on and makes the reset logic follow the
reset pins.

BIST reaches each macro through its own BIST pins, whose multiplexer the macro
holds. The block registers the BIST bus once in each direction, so the memory
test controller sees the fixed latency that the interface specification
gives.

Floorplan
---------

The outline was derived from the synthesized netlist at the RTL freeze: the
standard-cell area counted with scan flip-flops (687,541 um2 at two lanes)
and the macro area (757,789 um2), divided by the starting utilization of 46%,
gives a core of 3.15 mm2. At 1.3:1 that is 2,024.64 x 1,557.36 um (412 rows
of 3.78 um, 4,218 sites of 0.48 um), in a die of 2,044.80 x 1,580.04 um
(3,230,866 um2) with margins of 10.08 um east and west and 11.34 um north and
south. The floorplan sets these numbers as they stand, so a new synthesis
does not move the outline, and the placed check fails on any other die or
core.

.. list-table::
   :header-rows: 1

   * - Band, from the north edge
     - Height (um)
     - Contents
   * - north accumulator row
     - 118.78
     - ACC0 and ACC1, R0, pins facing south
   * - north accumulator band
     - 93.85
     - capture and read-add-write logic of ACC0 and ACC1
   * - north working row
     - 136.97
     - WM0 and WM1, R0, pins facing south, 40 um free channel between
   * - centre band
     - 858.17
     - permutations, butterfly, power units, sequencer, framer, readout,
       register file
   * - south working row
     - 136.97
     - WM2 and WM3, MX, pins facing north
   * - south accumulator band
     - 93.85
     - as the north band, for ACC2 and ACC3
   * - south accumulator row
     - 118.78
     - ACC2 and ACC3, MX, pins facing north

From release 1.2 each macro has a placement region in front of its pin
edge, 15 um from the macro (the pin keep-out) and as wide as the macro. It
holds the registers that capture the macro's read data, the registers that
drive its write data and address, and for an accumulator bank the 64 sum
registers of its read-add-write loop. The regions are 30 um deep at the
working banks and 40 um at the accumulator banks, and other cells may be
placed in them too. Placement pulls the logic between these registers
after them, so the accumulator loop stays in its band.

The working rows face each other across the centre band, so the loop's 256
data bits each way stay inside it. Their data pins span each macro's 703 um,
so the farthest loop nets are about 1.1 mm long, and the framer's writes to
the far banks about 2 mm. The channel between the two banks of a working row
is kept free of cells, because only TopMetal1 runs north to south over the
macros and wires from the accumulator bands to the centre would otherwise go
round the row ends.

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
   * - south, between ACC2 and ACC3 (450 um)
     - ``bist_*``, ``scan_*``, ``test_mode``
     - 226
     - Metal2, Metal4

The pins stand where the floorplan of release 1.0 placed them. From release
1.2 the floorplan places each pin from a table (``flow/pins.tcl``, written
by ``make pins`` from the routed DEF of release 1.1), so that a new netlist
does not move them.

Power: Metal1 rails, Metal5 straps that cross the macros' Metal4 supply pins,
and TopMetal1 straps that carry the block's supply pins. Nothing is drawn on
TopMetal2. Signals use Metal2 to TopMetal1.

Clock: the root gate sits beside the ``clk`` pin. Insertion must stay at or
under 2.7 ns at the slow corner, and the slew at the register clock pins at
or under 150 ps at the typical corner. The tree drives at most eight pins
from each cell, the Liberty fanout limit. The macros' clock pins are fed
from an earlier branch of the tree, about 0.4 ns ahead of the registers,
because hold on DIN and BM is 0.72 to 1.05 ns at the slow corner; the rest
is hold buffering. ``aclk`` gets a delay chain at its pin that matches the
mean arrival of ``clk``, so the paths between the clocks see little skew.
Where the ``aclk`` pin has more than eight loads, two buffers of one size
share them ahead of the chain.

The tree of release 1.2 is laid out for power. Placement draws the
registers of a leaf together, and a size-4 leaf buffer that drives register
clock pins alone is replaced by a size-2 one after the tree is built, which
halves its internal power. The leaves take about two thirds of the clock
network's power (63% in release 1.2), and two thirds of theirs is the
switching of the register clock pins and the leaf wires.

RTL freeze
----------

The RTL is frozen at commit 6dbfd29. Its synthesis has 38,522 cells and 5,943
registers, 598,800 um2 of standard cells and 757,789 um2 of macros, and the
outline above (starting utilization 46% at 1.3:1). The outline figures come
from a synthesis with the bits of unpacked arrays named by bit (38,683 cells,
687,541 um2 with scan flip-flops).
A later RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

One change followed. Commit 9201947 registers ``bist_en`` ahead of the root
clock gate, because the pin ran straight into the gate's enable with 67 ps of
setup slack at the slow corner (review finding F1). It adds one register, and
the first BIST access comes one cycle later.

Four-lane level spa4
--------------------

``spa4`` is the block built with four butterfly lanes at the front end's full
80 MS/s. It comes from the same RTL as ``spa``: the top parameter ``LANES`` of
``spa`` is 4, and the top module ``spa4`` (``rtl/spa4.sv``) holds that core as
the instance ``u_core`` with the ports of ``spa``. The netlist, GDS and LEF
carry the name ``spa4``, so that both builds can stand in one library.
Clocks, resets, modes, ports and pin edges are those of ``spa``. ``ID`` reads
0x5350_4202 (see the interface specification). A butterfly enters every
cycle, and the butterfly has three twiddle multipliers. No other unit depends
on the lane count.

Sizing and throughput
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of ``spa4`` (slow corner, 7.52 ns, registers kept, clock
gating) gave these counts beside those of ``spa`` from the same sources.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, spa4
     - Area, spa4 (um2)
     - Cells, spa
     - Area, spa (um2)
   * - butterfly
     - 16,888
     - 200,456
     - 12,166
     - 144,087
   * - accumulator and power units
     - 11,014
     - 180,568
     - 10,886
     - 179,408
   * - framer
     - 6,622
     - 110,799
     - 6,633
     - 110,928
   * - readout, pass sequencer, permutations
     - 4,901
     - 87,617
     - 4,930
     - 87,753
   * - BIST, frame control, status, register file, top level
     - 3,231
     - 49,407
     - 3,220
     - 49,469
   * - memory wrappers, resets, sample input, root gate
     - 674
     - 786,245
     - 675
     - 786,226
   * - total
     - 43,330
     - 1,415,093
     - 38,507
     - 1,357,870

The memory wrapper row holds the eight macros (757,789 um2). ``spa4`` has
6,209 registers, 265 more than ``spa``, all in the butterfly. Its standard
cells take 657,304 um2, and 747,687 um2 once every flip-flop is counted at the
size of its scan twin. The requirement plans 32,000 cells for four lanes; the
sign-off's ceiling for ``spa4`` is 64,000 placed cells.

The model gives these figures for four lanes (120 pairs of random full-range
samples at each rate).

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MS/s
     - one pair every 720 cycles
   * - ``PAIR_CYCLES``, largest
     - 652
     - 659
   * - bubbles per pair, largest
     - 7
     - 14
   * - write FIFO peak (groups)
     - 8
     - 8
   * - slots in use, peak
     - 3
     - 4

With four lanes both ports of every working bank are busy in passes 0 to 3,
so the framer takes port A only through bubbles, when its FIFO is full. Each
bubble costs one cycle, and the model's 652 leaves 68 cycles (9%) of the
720-cycle budget, against 851 cycles of input per pair. At one pair every 720
cycles all four slots are in use at times, and none is ever short. The RTL
gives 663 on the testbench's workload at 80 MS/s. A count of the RTL's
bubbles and FIFO levels in that run shows 649 cycles plus the pair's bubbles
in every pair, and 7 to 14 bubbles. The RTL's count runs 4 cycles longer than
the model's, as with two lanes (1,090 against 1,086 with no bubble), and the
workload's pairs meet as many bubbles as the model's pairs at one pair every
720 cycles, because a readout or a commit of another beam holds the engine
back while the FIFO fills. The FIFO reaches its 8 groups and never more.

Outline
~~~~~~~

The cell area with scan twins and the macro area (1,505,476 um2 together),
at a starting utilization of 46%, ask for a core of 3,272,774 um2. At 1.3:1
that is 2,063.52 x 1,587.60 um (420 rows of 3.78 um, 4,299 sites of 0.48 um,
3,276,044 um2 and 45.95%). With the margins of ``spa`` (10.08 um east and
west, 11.34 um north and south) the die is 2,083.68 x 1,610.28 um
(3,355,308 um2), 3.9% larger in area than that of ``spa``.

Floorplan
~~~~~~~~~

The data flow is that of ``spa``, and it fixes the order of the rows. Every
macro has its pins on one edge, so each faces the logic that it serves. In
passes 0 to 3 the engine reads all four working banks and writes all four in
every cycle, so the working rows face each other across the centre band,
where the read permutation, the butterfly and the write permutation meet
about 770 data bits. The accumulator banks are read and written only by the
fused pass, the clear and the readout, once for each bin of a pair, so they
stand at the north and south edges, with their own band of capture and
read-add-write logic in front of them.

.. list-table::
   :header-rows: 1

   * - Band, from the north edge
     - Height (um)
     - Contents
   * - north accumulator row
     - 118.78
     - ACC0 and ACC1, R0, pins facing south, at the west and east core edges
   * - north accumulator band
     - 93.85
     - capture and read-add-write logic of ACC0 and ACC1
   * - north working row
     - 136.97
     - WM0 and WM1, R0, pins facing south, 40.32 um free channel between
   * - centre band
     - 888.40
     - permutations, butterfly, power units, sequencer, framer, readout,
       register file
   * - south working row
     - 136.97
     - WM2 and WM3, MX, pins facing north
   * - south accumulator band
     - 93.85
     - as the north band, for ACC2 and ACC3
   * - south accumulator row
     - 118.78
     - ACC2 and ACC3, MX, pins facing north

The accumulator logic is the same for both lane counts (180,568 against
179,408 um2), so the bands keep the depth that they have in ``spa``, and the
centre band takes all the growth of the die's height. It is 30.2 um taller and
38.9 um wider than in ``spa``, 95,700 um2 more, for the butterfly's 56,369
um2 more cells. The working rows stay centred with their 40.32 um channel,
kept free of cells for the wires between the bands and the centre, and the
accumulator macros stand at the core's west and east edges, which leaves
494 um between ACC2 and ACC3 for the south pins.

Each macro has the placement region of release 1.2 in front of its pin edge,
15 um from the macro and as wide as it: 40 um deep at the accumulator banks,
for the capture, sum, write-data and address registers, and 30 um deep at
the working banks, for the capture, write-data and address registers.

The pins keep the order and edges of ``spa``. Their table
(``flow/pins_spa4.tcl``) is the table of ``spa`` moved to the larger die by
``make pins``: west and east pins 15.12 um north, south pins 19.20 um east,
each on whole tracks, so that every pin keeps its distance from the centre of
its edge and the south pins stay between ACC2 and ACC3.

Power and clock follow ``spa``: Metal1 rails, Metal5 straps across the
macros' Metal4 supply columns, TopMetal1 straps of 4 um at a pitch of 60 um
that carry the block's supply pins, and nothing on TopMetal2. The root gate
stands beside the ``clk`` pin, the macros' clock pins lead the registers by
about 0.5 ns, and ``aclk`` gets its delay chain at the pin. The die is 2%
wider and taller than that of ``spa``, whose insertion was 1.574 ns (clk) at
the slow corner against the limit of 2.7 ns, so we expect about 1.6 ns. The
scan chains are stitched by placement, 8 chains as in ``spa``.

Causes carried over from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three findings of the 1.2 layout are settled at their cause in ``spa4``, and
``spa`` keeps its released layout.

- The worst setup path of 1.2 (+0.530 ns) starts at an accumulator capture
  register (``sg13g2_sdfrbpq_1``) that drives 222 fF with 1.40 ns of slew. Each
  capture register feeds the read-add-write adder beside it, and also the
  readout's bank multiplexer and the BIST read-back, both far away. In
  ``spa4`` the 256 capture registers take the size-2 scan flip-flop when the
  scan flip-flops are swapped in. The repairs then put 139 buffers on their
  nets, where the same layout with size-1 registers had 225.
- The reset pins of the unreset flip-flops (about 5,000, every kit flip-flop
  has one) hang on one tie cell through about 980 buffers, which the fanout
  limit of 8 calls for. In ``spa4`` each group of at most eight such pins, in
  name order so that the bits of a register stay together, gets a tie cell of
  its own when the scan flip-flops are swapped in, and placement puts it
  among them. The first full pass has 655 such tie cells and 4 buffers behind
  all tie cells, where the same layout without them had 1,010.
- The BIST bus to all eight macros takes about 1,400 buffers against the
  macros' 0.6 ns slew limit, about one for each of the 1,156 BIST input pins.
  The bus stays registered once, beside the BIST pins, and the buffers stay.
  In the first full pass of ``spa4`` the trees behind the bus registers hold
  1,472 buffers and inverters (13,500 um2) for 1,305 macro pins, 1.13 for
  each pin, because the pins are spread along the macros' edges and each
  needs its own driver for the slew limit. Registers close to the macros
  would take one scan flip-flop for each pin, about 1,000 more (58,800 um2),
  need delay cells for hold at the macros whose clock leads, and change the
  BIST latency of the interface specification (design review, P1). The
  buffers serve BIST nets only, which have no functional timing. The
  sign-off read the worst of these pins 22% above the flow, because the
  stage ahead of the last one also gives it a slower edge, so from release
  2.0 the repairs of ``spa4`` keep 30% of each slew and load limit in hand
  in place of 20% (worst pin 0.458 ns against 0.595 ns).

All three are settings of ``spa4``'s flow, with no RTL change, so the
synthesis and layout of ``spa`` stay those of release 1.2.

RTL freeze of spa4
~~~~~~~~~~~~~~~~~~

The four-lane RTL is frozen at commit f5a3528, the commit that made the lane
count a top parameter, after a first full pass of ``spa4`` through sign-off
(``runs/spa4_first_pass.rst``). The pass called for no RTL change. Placed
timing at the slow corner, with scan flip-flops, clock gates, OCV and
uncertainty in, had +0.68 ns of setup slack, and the routed layout passed
every check of the sign-off in both modes with +0.334 ns of setup slack at
the slow corner. The synthesis of the frozen RTL has 43,322 standard cells beside
the eight macros, 6,209
registers, 657,304 um2 of standard cells (747,687 um2 with scan flip-flops)
and 757,789 um2 of macros.

The outline is frozen with it: die 2,083.68 x 1,610.28 um (3,355,308 um2),
core 2,063.52 x 1,587.60 um at (10.08, 11.34), 1.3:1 at 45.95% starting
utilization. The locked limits of ``spa4`` bound the die area at 3,355,400
um2 as a goal of the outline, and the placed check
holds the die and core to these numbers. A later RTL change of ``spa4``
needs a reason from a report, a review or a failing test, named in its
commit message.

Spare cells
~~~~~~~~~~~

From release 2.1 ``spa4`` carries spare cells, so that a defect found after
its base layers are made can be fixed by a change of metal and vias alone.
They serve fixes to control logic, which change a decode, an enable or a
state bit, rather than the datapath. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_1``
     - 2
     - a missing or wrong inversion
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any small function, with the inverters
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - one more term in an AND-OR or OR-AND, in a single stage
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity that depends on a signal, a parity
   * - ``sg13g2_mux2_1``
     - 1
     - a choice between an old and a new value
   * - ``sg13g2_buf_4``
     - 1
     - the load that a fix adds on a long net
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a missing pipeline stage or state bit, with reset and scan

That is 11 logic cells and one flip-flop in a cluster. Their inputs are tied
low by tie cells of the cluster, at most eight pins on a tie as the fanout
limit asks. The outputs of the logic cells are left open, and the logic
cells and ties are ``dont_touch``, so that no repair removes or resizes them.
The flip-flop has D tied low and RESET_B tied high. Its SCE is on
``scan_en`` and it sits on a scan chain, so that the shift and the scan flush
cover it and every register stays on a clock. Flip-flops of clusters within
180 um of the register file's registers take ``aclk``, because the register
file answers while ``clk`` is gated. All others take the gated ``clk``
behind the root gate, so they draw no idle power. The clock tree builder
treats them as any other register.

The clusters are placed after global placement, on a coarse grid of 360 um
over the standard-cell area and a fine grid of 180 um over the box of the
control registers (register file, pass sequencer, accumulator control and
readout, without their data buses), which covers most of the middle of the
die. A grid point inside a macro, within 30 um of one or of a halo, or inside
a bank strip in front of the macro pins moves to the nearest free place
within 90 um, and legalization spreads the cells of a cluster around it. A
spare cell that legalization leaves within 12 um of a macro moves straight
away from it onto the nearest row and stays there, firm. No cluster lies in
a macro strip or a halo.

A fix that takes a spare L um away adds about 2L of wire, and each half is
driven by a cell of size 1. At the slow corner such a cell adds 4.3 ps for
each fF of load (``sg13g2_nand2_1``, 108 to 180 fF), and a signal wire has
0.173 fF/um, so each um of L costs about 1.5 ps. With 30% more for the
sign-off's slow capacitance (1.12 times the nominal) and the slower edges
behind the wire, a fix can afford 0.5 ns of the 7.52 ns period for wire at
L = 250 um. Every register of the control units must therefore lie within
250 um (Manhattan) of a spare of each kind. The own check ``spares`` measures
this on the routed layout, together with the counts, ties, clocks, chains and
placement above: at least 1% of the placed standard cells as spare logic
cells and at least 32 spare flip-flops.

Revision byte
~~~~~~~~~~~~~

Bits 7:0 of ``ID`` are the revision. Bits 7:4 count base-layer sets and
bits 3:0 the steppings made in metal within a set. Releases 1.1 to 2.1 read
0x02 and release 2.2 0x03, all of the first set. The head starts the second
set at 0x10, so ``ID`` reads 0x5350_4210 in ``spa4`` and 0x5350_4110 in
``spa``. No released part reads 0x10 or more, and a metal stepping of 2.2
(0x04 onwards) can never read the value of one of the second set (0x11
onwards).

From release 2.1 the revision reaches the read logic from the module
``spa_revision`` (``rtl/spa_revision.sv``), which holds the low byte of
``ID_VALUE``. Synthesis of ``spa4`` keeps it as a box, so that the read
logic takes the eight bits as signals, and then drives each bit from a tie
cell of its own (``u_core.u_regs.u_revision.tie_N``). Placement sets a tie
of the other value (``u_core.u_regs.u_revision.spare_N``) beside it in the
same row, moved along the row where two pairs would overlap. Both ties of
every bit are ``dont_touch``. A later stepping flips a bit by moving its net
from one tie to the other, in metal and vias only, and software tells the
steppings apart by the revision. In ``spa`` the module is folded into the
read logic.

Release 2.2 in metal
~~~~~~~~~~~~~~~~~~~~

Release 2.2 is the first stepping of ``spa4`` made in metal alone, on the
routed layout of release 2.1. It adds the sticky flag ``STATUS.DATA_LOST``
(bit 18), which every drop that ``FRAME_DROPS`` or ``PAIR_DROPS`` counts
sets (interface specification, Registers and Frame counting), and its
revision is 0x03. In the RTL the flag stands in ``spa_status`` beside
``flag_bf_overflow`` and ``flag_acc_saturated``, on the same reset, as
``flag_data_lost <= (flag_data_lost && !clear) || frame_drop || pair_drop``,
and the status word of ``spa`` takes it at bit 18. The commit of 2.2
(2428fbb) kept the RTL, bench and scripts of 2.1, so that make rebuilt the
2.1 database there. The flag, the bench and the revision were applied from
``eco/`` to a copy of the sources, and the sign-off of 2.2 judged that
copy. The scripts, change list and configuration named below stand in that
commit.

The change is mapped onto spare cells of the 2.1 layout:

- The flag takes a spare scan flip-flop on the gated ``clk`` behind the
  root gate, the clock of the counters and of the other sticky flags. A
  spare on ``aclk`` beside the register file would see every second edge of
  ``clk`` only, and miss a drop that lasts one cycle. The flip-flop keeps
  its clock, its SCE on ``scan_en`` and its place on its scan chain. Its D
  moves from its low tie to the next-state logic, and its RESET_B from its
  high tie to the late compute reset that the other sticky flags take.
- The next-state logic is made of spare inverters, NAND2 and NOR2 gates.
- Bit 18 of the read data takes the flag, when ``STATUS`` is read, through
  spare gates joined to the read logic of that bit. The path runs from
  ``clk`` to ``aclk`` and is timed as synchronous, as for the other sticky
  flags.
- Revision bit 0 moves to the spare tie beside it, as rehearsed (see
  Revision byte), so ``ID`` reads 0x5350_4203.

The ECO stage reconnects only these pins and routes only the nets that
changed, and antennas are cured by metal alone. Every cell and fill cell
keeps its master, place and orientation. Every net keeps to the Liberty
fanout limit of 8, the drop and clear nets that gain a load included. The
change list in ``eco/`` names each spare taken and each pin and net moved.

Of the spares within reach, the fix takes those whose loss leaves the
fewest control registers without their nearest spare of a kind, so that a
later stepping still finds spares within 250 um. The own check ``spares``
runs on the 2.2 layout, and the release record of 2.2 gives the spares
left and the distances after the fix, with the slack of the changed paths.

The sign-off configuration of 2.2 (``signoff/spa4_2_2.toml``) takes the
locked limits of ``spa4``. Its ``[frozen]`` table starts from the 2.1 routed
layout and keeps the base layers, the clock tree, ports,
pins, pin order and outline. The placed checks judge the placed database of
2.1, which stands for 2.2 because the frozen base layers show every cell
unchanged. The checks of the revision ties accept exactly one live tie of
each pair, the other without load, and compare the live value with the
revision of the sources judged (0x02 for 2.1, 0x03 for 2.2).

Second base-layer set
~~~~~~~~~~~~~~~~~~~~~

The head folds release 2.2 into the RTL, as every layout on all layers does
with the metal fixes before it. ``spa_status`` holds ``flag_data_lost`` and
the status word takes it at bit 18 at both lane counts, exactly as in the
patch of 2.2, and the revision is 0x10 (Revision byte). The bench changed by
the bench part of that patch and the ``ID`` value alone. The reference model
predicts no register value and is unchanged.

The head's layouts are not releases. ``spa`` is laid out with the flow
settings of release 1.2 and ``spa4`` with those of 2.1, spare cells and
revision ties included, both at the clocks above. ``spa4`` keeps the ports,
pins, pin order and outline of 2.2. Every release is rebuilt from its own
commit and judged by its routed DEF's SHA-256.


Speed grade of 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

The next release of ``spa4`` is planned as a 150 MHz speed grade in the
ports, pins and outline of 2.2, with ``clk`` at 6.666 ns and ``aclk`` at
exactly twice that, 13.332 ns. Any other pair of values splits their edges
by a picosecond, and the timer then gives every path from ``aclk`` to
``clk`` a 1 ps window. The port budgets stand in ns, so each port path
loses the whole 0.854 ns and keeps about 3.44 ns (``smp``), 2.64 (``res``),
2.34 (``bist``) and 6.30 (``axi``) inside the block after the uncertainty.
The interface fixes the BIST latency, so no register may be added on a
``bist_*`` path, and the pass loop keeps its nine edges. The budget run
(``runs/budget_150.rst``) measures each class of path against the new
period with the RTL unchanged.

Macro read budget at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every DOUT bit of the eight macros is captured by a register beside its
macro with no logic ahead of it, so a read takes one whole cycle of ``clk``
for the macro's clock-to-DOUT, the wire to the capture register, its setup
and the uncertainty. At 6.666 ns this is the tightest fixed path of the
block, since no synthesis or repair shortens the macro's own delay.

The figures are those of the worst read of each macro type at the slow
corner (Timing budget of spa4 at 150 MHz, section Macro read budget).
Clock-to-DOUT is read from the macro's slow Liberty view at the clock pin
slew and the effective DOUT load that the timer used for that arc, and the
timer's delay equals it times 1.05 within 3 ps. The first column of each
macro is the placed 150 MHz netlist of commit 2cfed62 with ideal clocks.
The second is the routed layout of that commit (routed DEF SHA-256
733559bb1569bfef5eb7b91eab77057e3890805c0e2e29a5912cafc3cb52e6b9) with
its built tree and the slow extraction of its sign-off.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Working bank, no skew
     - Working bank, with the tree
     - Accumulator bank, no skew
     - Accumulator bank, with the tree
   * - clock pin slew
     - 0
     - 0.176
     - 0
     - 0.097
   * - DOUT effective load (pF)
     - 0.008
     - 0.011
     - 0.014
     - 0.009
   * - clock to DOUT, Liberty, slow corner
     - 5.273
     - 5.343
     - 5.183
     - 5.210
   * - late derate, 5%
     - 0.263
     - 0.267
     - 0.259
     - 0.261
   * - DOUT to capture D, wire
     - 0.001
     - 0.001
     - 0.167
     - 0.265
   * - capture flop setup
     - 0.334
     - 0.328
     - 0.332
     - 0.378
   * - setup uncertainty
     - 0.230
     - 0.230
     - 0.230
     - 0.230
   * - macro clock minus capture clock
     - 0
     - -0.307
     - 0
     - -0.353
   * - total
     - 6.101
     - 5.862
     - 6.171
     - 5.991
   * - slack at 6.666 ns
     - +0.565
     - +0.804
     - +0.495
     - +0.675

With no skew a read leaves about 0.5 ns of the 6.666 ns period. The
macros' Liberty gives 5.18 to 5.34 ns over the slews and loads seen, and
the 5% derate adds 0.26 to 0.27 ns to it.

The floorplan keeps the wire out of the budget. Every macro faces its pin
edge to its logic, and its capture registers stand in a strip 15 um in
front of that edge. At a working bank the capture wire carries 8 to 11 fF
and costs nothing. At an accumulator bank the 64 DOUT pins spread along a
longer edge and placement does not put each capture register in front of
its own pin. The wire then costs 0.17 ns at 14 fF in the 150 MHz
placement. In the routed layout the repair put a ``buf_1`` on the worst
DOUT net, which drives the 240 um to its register in 0.26 ns and adds
about 0.05 ns of setup with its slow edge. A register placed at its own
pin would recover most of that.

The clock tree adds to the budget. The macros' clock pins are fed from an
earlier branch of the tree, asked to lead the mean arrival of the
registers by 0.5 ns because hold into the macros needs it. The tree stage
moves each macro leaf up to the net whose arrival is nearest the lead on
either side, and in the routed layout the macros' clock pins lead the mean
arrival by 0.38 ns. After the 5% derates of the two branches and the
credit for their common part, the lead is 0.31 ns at the working banks and
0.35 ns at the accumulator banks. A tree built for 150 MHz must take the
nearest net whose lead is at least 0.5 ns, which gives the reads up to
0.12 ns back. The paths into the macros lose that lead and keep at least
+2.6 ns at 6.666 ns in the routed layout.

Figures that follow from the clock period
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These figures follow from 7.52 ns and must be restated for 150 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - Today
     - Where it stands
     - At 6.666 ns
   * - reach of a spare cell from a control register
     - 250 um, from 0.5 ns of wire in a 7.52 ns period
     - Spare cells, and the own check ``spares``
     - 222 um at the same share of the period
   * - minimum length of ``rst_n`` and ``aresetn``
     - 16 cycles of ``clk`` and 8 of ``aclk``, 120.3 ns
     - interface specification, Resets
     - the same cycles, 106.7 ns
   * - beam-switch readout gaps
     - 840 cycles (6.24 us) for ``spa``, 650 cycles (4.87 us) for ``spa4``
     - interface specification, Readout
     - the model's cycle counts again at the new ratio of clock to sample
       rate, then in us
   * - pair budget and input per pair
     - 720 cycles a pair, 851 cycles of input at 80 MS/s
     - Sizing and throughput, the bench's pair budget
     - 960 cycles of input at 80 MS/s; the budget from the requirement's
       rate
   * - bound on the reset inputs
     - ``set_max_delay`` 7.52 ns from ``rst_n`` and ``aresetn``
     - the functional SDC
     - one cycle of ``clk``, 6.666 ns
   * - clocks of the design file and simulation period of the benches
     - 7.52 and 15.04 ns in each level's design file, 7.52 ns in the
       bench, the simulation settings and the reset-X bench
     - the design files, the bench package, the own checks
     - the level's period, so that the bench, the power activity and the
       sign-off's bench period follow it
