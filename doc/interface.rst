Interface of the spectral accumulator
=====================================

The block ``spa`` has two clocks, two resets and five port groups. Every
input is sampled and every output is driven on the rising edge of its
clock. Signal names are those of the RTL top ``rtl/spa.sv``, which the
four-lane top ``spa4`` (``rtl/spa4.sv``) shares.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``
     - in
     - west
     - compute clock, 7.52 ns (133 MHz) in function, 40 ns in scan shift
   * - ``rst_n``
     - in
     - west
     - compute reset, active low, asynchronous assertion
   * - ``aclk``
     - in
     - east
     - register clock, 15.04 ns, rising edges on every second rising edge
       of ``clk`` (same source, timed as synchronous)
   * - ``aresetn``
     - in
     - east
     - register reset, active low, asynchronous assertion

Sample port (``clk``, west)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``smp_valid``
     - 1
     - a sample is presented in this cycle
   * - ``smp_i``, ``smp_q``
     - 12 each
     - two's-complement I and Q
   * - ``smp_frame_start``
     - 1
     - this sample is sample 0 of a new frame
   * - ``smp_beam``
     - 2
     - beam of the frame, read with ``smp_frame_start``
   * - ``smp_down``
     - 1
     - chirp direction of the frame (1 = down), read with
       ``smp_frame_start``
   * - ``smp_bad``
     - 1
     - this sample is flagged bad by the front end

There is no back-pressure. Samples come at the rated rate (40 MS/s in
``spa``, 80 MS/s in ``spa4``), at most one a cycle and each within one cycle
of the regular pattern. The other sample inputs are ignored when
``smp_valid`` is low, and ``smp_beam`` and ``smp_down`` are ignored on
samples without ``smp_frame_start``. A frame is the sample with
``smp_frame_start`` and the next 255 valid samples. Valid samples after the
256th and before the next frame start are ignored.

Result stream (``clk``, east)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a bin word
   * - ``res_ready``
     - in
     - 1
     - the SoC takes the word in this cycle if ``res_valid`` is high
   * - ``res_data``
     - out
     - 64
     - bin word: down-chirp sum in bits 63:32, up-chirp sum in bits 31:0
   * - ``res_last``
     - out
     - 1
     - high with the word of bin 255

A readout sends the 256 bin words of one beam in bin order 0 to 255. A word
is transferred in a cycle in which ``res_valid`` and ``res_ready`` are both
high. Once ``res_valid`` is high it stays high, with ``res_data`` and
``res_last`` unchanged, until the word is taken. While ``res_valid`` is low,
``res_data`` and ``res_last`` keep the last word sent and its flag, and are
0 after the compute reset.
``res_ready`` may be held low for any time, and may be high without
``res_valid``.

AXI4-Lite (``aclk``, east)
--------------------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``

The slave handles one write and one read at a time, independently. A write
is accepted in the cycle in which ``axi_awready`` and ``axi_wready`` are
high together, which happens only when both ``axi_awvalid`` and
``axi_wvalid`` are high and no write response is waiting. ``axi_bvalid``
rises in the next cycle. A read is accepted when ``axi_arvalid`` and
``axi_arready`` are high, and ``axi_rvalid`` rises in the next cycle.
``axi_awready`` and ``axi_wready`` rise together one cycle of ``aclk`` after
both valids are high, and ``axi_arready`` one cycle after ``axi_arvalid``,
when no response waits and the register's domain is up. The edge that
raises ``axi_awready`` and ``axi_wready`` registers the write's address and
data, and the accepting edge takes the write as registered there: AXI has
the master hold its valids, address and data from that edge to the
handshake.
Address bits 1:0 are ignored. ``axi_wstrb`` is ignored: every write is a full
word. An address outside the register map gives the response SLVERR (2'b10)
and reads 0, and so does a write to ``READOUT`` that is not taken. Every
other access gives OKAY (2'b00).

A register write takes effect in the compute domain before its write
response is given, so a read accepted at any later edge of ``aclk`` than the
write sees the effect.

Registers
---------

The ``Domain`` column gives the clock domain of the logic behind each
register. ``RW`` fields read back what was written. ``CMD`` registers act
on a write and read as stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - aclk
     - RO
     - 0x5350_4110 (``spa``), 0x5350_4210 (``spa4``) at the head; see
       the table below for each release
     - block identifier. Bits 11:8 are log2 of the butterfly lanes: 1 in the
       two-lane block ``spa``, 2 in the four-lane block ``spa4``. Bits 7:0 are
       the revision. Bits 7:4 count base-layer sets and bits 3:0 the
       steppings made in metal within a set. In ``spa4`` from release 2.1
       each revision bit is set in metal, so a stepping made in metal alone
       reads a revision of its own.
   * - 0x04
     - ``CTRL``
     - aclk
     - RW
     - 0x0000_0001
     - bit 0 ``ENABLE``: frames are accepted. Other bits read 0.
   * - 0x08
     - ``READOUT``
     - clk
     - CMD
     - 0
     - write: bits 1:0 ``BEAM``, request a readout of that beam; the
       response is OKAY if the request is taken and SLVERR if it is
       ignored. Read: bits 1:0 the beam of the last taken request.
   * - 0x0C
     - ``STATUS``
     - clk
     - RO
     - see below
     - live state and sticky flags
   * - 0x10
     - ``CLEAR``
     - clk
     - CMD
     - 0
     - write with bit 0 set: clear the counters of 0x14 to 0x24 and the
       sticky flags of ``STATUS``. Reads 0.
   * - 0x14
     - ``PAIR_CYCLES``
     - clk
     - RO
     - 0
     - bits 15:0 busy cycles of the last committed pair (not waits for
       input or for a readout of the pair's beam), bits 31:16 the largest
       value since reset or ``CLEAR``
   * - 0x18
     - ``PAIRS``
     - clk
     - RO
     - 0
     - bits 15:0 pairs committed, saturating
   * - 0x1C
     - ``FRAME_DROPS``
     - clk
     - RO
     - 0
     - bits 15:0 frames dropped, saturating
   * - 0x20
     - ``PAIR_DROPS``
     - clk
     - RO
     - 0
     - bits 15:0 complete up frames freed without their down frame,
       saturating
   * - 0x24
     - ``OVERFLOWS``
     - clk
     - RO
     - 0
     - bits 15:0 butterfly outputs that saturated, saturating

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``CLEAR_BUSY``
     - the accumulator clear is running (1 after reset)
   * - 1
     - ``RO_PENDING``
     - a readout request waits for its start condition
   * - 2
     - ``RO_ACTIVE``
     - a readout is running
   * - 5:4
     - ``RO_BEAM``
     - beam of the pending or running readout
   * - 6
     - ``ENGINE_BUSY``
     - the FFT engine runs a frame
   * - 7
     - ``BIST``
     - ``bist_en`` is high (registered)
   * - 11:8
     - ``SLOT_USED``
     - working-memory slots in use, one bit each
   * - 16
     - ``BF_OVERFLOW``
     - sticky: a butterfly output saturated
   * - 17
     - ``ACC_SATURATED``
     - sticky: an accumulator bin saturated
   * - 18
     - ``DATA_LOST``
     - sticky: ``FRAME_DROPS`` or ``PAIR_DROPS`` counted a drop (not in
       every release, see ``ID`` by release)

Bits not listed read 0. ``DATA_LOST`` came with release 2.2 of ``spa4``,
in metal, and is in the RTL of both levels from the second base-layer set
(revision 0x10). Releases without it read 0 at bit 18, and software tells
them apart by ``ID`` (table below). The flag lets software see lost data in
one read of ``STATUS``:

- It is set at the edge of ``clk`` at which ``FRAME_DROPS`` or
  ``PAIR_DROPS`` counts a drop, including a drop at a frame start refused
  while ``ENABLE`` is 0 (see Frame counting) and one that finds its counter
  at 0xFFFF, where the counter stays.
- A ``CLEAR`` write clears it, as it clears ``BF_OVERFLOW`` and
  ``ACC_SATURATED``. A drop in the cycle of ``clk`` in which the clear acts
  leaves it set.
- It is 0 after the compute reset, as the counters are.

``ID`` by release:

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Base-layer set
     - ``DATA_LOST``
   * - ``spa`` 1.0
     - 0x5350_4101
     - first
     - no
   * - ``spa`` 1.1, 1.2
     - 0x5350_4102
     - first
     - no
   * - ``spa4`` 2.0, 2.1
     - 0x5350_4202
     - first
     - no
   * - ``spa4`` 2.2 (metal stepping of 2.1)
     - 0x5350_4203
     - first
     - yes
   * - head, ``spa`` (not released)
     - 0x5350_4110
     - second
     - yes
   * - head, ``spa4`` (not released)
     - 0x5350_4210
     - second
     - yes

No released part reads a revision from 0x10 upwards. A metal stepping of
2.2 counts on from 0x04 and one of the second set from 0x11, so the two can
never read the same value.

Frame counting
~~~~~~~~~~~~~~

A frame that starts while ``ENABLE`` is 0, or while the compute domain is
in reset or in BIST, is ignored and not counted. A frame start refused
because ``ENABLE`` is 0 still ends the frame before it (cut short, and
counted, if it had fewer than 256 samples) and frees a waiting up frame,
which is counted too, so no up frame is held while frames are disabled.
Every other frame start is counted exactly once: as a frame of a committed
pair (``PAIRS`` counts the pair), in ``PAIR_DROPS`` or in ``FRAME_DROPS``,
so frames counted = 2 ``PAIRS`` + ``PAIR_DROPS`` + ``FRAME_DROPS`` once the
engine is idle. Frames whose slots BIST frees are not counted. ``ENABLE`` is
read only at a frame start, so a frame taken while it was 1 completes and
pairs as usual.

``FRAME_DROPS`` counts:

- a frame that finds no free slot (dropped whole);
- a down frame whose previous frame start was not a complete, good up
  frame of the same beam; an up frame dropped whole is no partner, so its
  down frame is counted here;
- a frame cut short by a frame start before its 256th sample;
- a frame with ``smp_bad`` on any of its 256 samples.

``PAIR_DROPS`` counts good complete up frames that are freed because the
next frame start was not their down frame, or because that down frame was
dropped. ``PAIRS`` counts committed pairs.

Two frame drops at one frame start are counted in consecutive cycles, and a
pair drop with the first. A slot freed
at a frame start can be taken by the frame that starts.

Where the block has ``STATUS.DATA_LOST``, every drop counted here also sets it. A
committed pair leaves the flag as it is, and so does a frame start ignored
while ``ENABLE`` is 0 that cuts no frame and frees no up frame.

BIST port (``clk``, south)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bist_en``
     - in
     - 1
     - the macros are under test; functional use stops
   * - ``bist_sel``
     - in
     - 4
     - macro and port: 0 to 3 working bank 0 to 3 port A, 4 to 7
       accumulator bank 0 to 3, 8 to 11 working bank 0 to 3 port B, 12 to 15
       none
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - memory enable, write and read, as the macro's pins
   * - ``bist_addr``
     - in
     - 8
     - word address
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - write data and bit mask; a working bank uses bits 31:0
   * - ``bist_dout``
     - out
     - 64
     - read data; bits 63:32 read 0 for a working bank

Every BIST input is registered once in the block, and ``bist_dout`` is
driven from a register. An access presented before rising edge N is done
by the macro at edge N+1, and read data appear on ``bist_dout`` after edge
N+3, where they stay until the next read completes or the compute reset
clears them to 0. Accesses are taken
only in cycles in which the registered ``bist_en`` is high. ``bist_en``
reaches the root clock gate through a register of its own, so the BIST unit
registers it one edge later than the pin: if ``bist_en`` is first sampled
high at edge N, the first access may be presented after edge N+1 and is
taken at edge N+2. The stop of functional use and the ``BIST`` status bit
follow the pin by the same two edges, for a pulse of one cycle too. A frame
start sampled at the edge after the first edge that samples ``bist_en`` high
is ignored, and one sampled at the edge after the first edge that samples it
low is taken. An
access is taken only at an edge that samples ``bist_en`` high and that
sampled it high at the two edges before, so a one-cycle low glitch also
drops the accesses presented in the two cycles after it.

Scan and test (south)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - shift enable of the scan chains
   * - ``test_mode``
     - in
     - forces every clock gate on, and makes the synchronized resets follow
       ``rst_n`` and ``aresetn`` directly
   * - ``scan_in[7:0]``
     - in
     - chain inputs; chains 0 to 5 on ``clk``, 6 and 7 on ``aclk``
   * - ``scan_out[7:0]``
     - out
     - chain outputs, tied low in the RTL and connected by the flow

Both ``scan_en`` and ``test_mode`` are 0 in functional use.

Readout
-------

A write to ``READOUT`` requests a readout of beam ``BEAM``. The request is
taken only when no readout is pending or running, the compute registers
are out of reset and ``bist_en`` is low. A taken request answers OKAY. Any
other request is ignored and answers SLVERR, so the driver learns at once
that the beam was not read out (release 1.0 answered OKAY to both). The
exact rule follows under Readout request and response. A taken request is
pending until both of these hold:

- the accumulator clear is finished;
- frame control holds no complete pair of that beam, that is no down
  frame of the beam that has all 256 samples and waits for, or runs, its
  commit.

A waiting up frame, or a down frame still arriving, does not hold the
readout back. Once the readout starts, the commit of every later pair of
the same beam waits until bin 255 has been read and cleared. Frames that
find no free slot meanwhile are dropped whole and counted.

The readout reads each bin word, clears it to 0 and sends it. The commits
of other beams have priority at the accumulator banks, so the stream can
pause during their commits. The readout ends when the word of bin 255 has
been taken and every bin is cleared. A commit of another beam can delay the
last clears by up to 128 cycles after that word. With ``res_ready`` held
high, the word of bin 255 is taken 262 cycles of ``clk`` from the edge of
``aclk`` that accepts the ``READOUT`` write when nothing holds it pending,
and up to 393 when a commit of another beam overlaps it.

Beam-switch gap: the last pair of a dwell is committed at most 570 cycles
after the dwell's last sample, and a readout requested by then ends at most
830 cycles (6.24 us) after that sample with ``res_ready`` high. A gap of 840
cycles between dwells keeps the readout inside the gap. A shorter gap loses
nothing, since the next beam's first commit comes at least 1,702 cycles after
its first sample. The reference model gives 550 and 810 cycles for these two
figures. The testbench's workload run on the RTL measured 817 cycles from a
dwell's last sample to the end of its readout (628 in ``spa4``).

In the four-lane block ``spa4``, at 80 MS/s, the reference model gives 367
cycles from the dwell's last sample to the end of its last commit and 627
cycles to the end of the readout. With the same 20 cycles of allowance, a
readout requested by then ends at most 647 cycles (4.87 us) after the
dwell's last sample, so a gap of 650 cycles keeps the readout inside it. A
shorter gap loses nothing, since the next beam's first commit comes at least
1,208 cycles after its first sample (851 cycles of input for the pair and
357 for the down frame's passes).

Readout request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register domain decides on a ``READOUT`` write at the edge of ``aclk``
that accepts it (edge N), from the compute domain's state just before that
edge. It answers in the next cycle, as for every write, and sends a taken
request to the compute domain, which takes it at the next edge of ``clk``.
Only a taken request can make a readout pending, so nothing that happens
between edge N and that edge of ``clk`` changes the outcome. The request is
taken, and answers OKAY, when all of these hold just before edge N:

- no readout is pending or running (``RO_PENDING`` and ``RO_ACTIVE`` are 0);
- ``bist_en`` was sampled low at the edge of ``clk`` before edge N;
- the compute registers are out of reset, and the compute domain has seen
  the register domain up.

Otherwise the request is ignored and answers SLVERR. A taken request sets
``RO_PENDING`` at the next edge of ``clk``, and ``READOUT`` then reads its
beam. An ignored one changes no state: no readout starts and ``READOUT``
keeps the beam of the last taken request. The third condition never
refuses a write in practice, because a ``READOUT`` write gets no ready
while the compute registers are in reset. The outcomes where the two
domains meet are these:

.. list-table::
   :header-rows: 1

   * - Write accepted at aclk edge N
     - Response and outcome
   * - while a readout is pending
     - SLVERR, ignored, also at the edge at which the pending readout starts
   * - while a readout runs
     - SLVERR, ignored, also when its last word is taken at edge N. OKAY
       and taken when the readout ended at an edge of ``clk`` before N
   * - ``bist_en`` rises
     - SLVERR if ``bist_en`` was sampled high at the edge of ``clk`` before
       N. OKAY and taken if it was first sampled high at edge N or later;
       BIST then cancels the request at a later edge, as it cancels any
       pending readout
   * - ``bist_en`` falls
     - SLVERR while ``bist_en`` was sampled high at the edge of ``clk``
       before N. OKAY and taken once it was sampled low there; the readout
       starts after the accumulator clear that follows BIST
   * - ``rst_n`` falls
     - OKAY and taken, also for the writes that are accepted in the three
       cycles of ``aclk`` after the fall. The compute registers are reset 8
       cycles of ``clk`` after the fall, which clears the request. Later
       writes get no ready until the compute domain is up again
   * - ``aresetn`` falls
     - the write response is dropped, as for every write in flight at this
       reset. Edge N accepts the write as the edge of ``aclk`` before it
       registered it, whether or not the master still holds its valids. If
       the conditions above hold, the request is taken whole when
       ``aresetn`` falls after the edge of ``clk`` between the two edges of
       ``aclk``, also when edge N is the first after the fall, and ignored
       whole when it falls before that edge of ``clk``, also when the
       valids change at the edge before N. A fall at that edge of ``clk``
       gives one of the two. A write whose ready the first edge after the
       fall would raise gets none
   * - both resets fall
     - as for ``aresetn``, and the compute reset then clears the request
   * - first access after either reset, or both, ends
     - OKAY and taken, with the readout pending until the accumulator clear
       that follows a compute reset is finished

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - framer write and engine access to one working bank
     - never the same word, since a frame being written owns its slot. The
       framer uses whichever port the engine leaves free; if neither is free
       and its FIFO is full, the engine skips one issue cycle.
   * - commit and readout of another beam
     - the commit takes the bank; the readout waits for a free bank cycle
   * - commit and readout of the same beam
     - a readout starts only with no complete pair of the beam; a commit
       that becomes due while it runs waits until bin 255 is cleared
   * - readout and ``res_ready`` low
     - the stream holds its word; the readout pauses, and so does the
       commit of a later pair of that beam
   * - two readout requests
     - the second is ignored, and answers SLVERR, while the first is
       pending or running
   * - ``READOUT`` write and the end of a readout, the start of a pending
       one, an edge of ``bist_en`` or a reset
     - see Readout request and response
   * - ``CLEAR`` and a counter increment in the same cycle of ``clk``
     - the clear wins and the increment is counted after it (the counter
       reads 1)
   * - ``CLEAR`` and a sticky flag set in the same cycle
     - the flag is set
   * - ``CLEAR`` and a pair's commit
     - ``PAIR_CYCLES`` takes a pair one edge of ``clk`` before ``PAIRS``
       counts it, so a ``CLEAR`` that acts between them leaves ``PAIRS`` at
       1 and ``PAIR_CYCLES`` at 0
   * - write to ``CTRL`` and a frame start in the same cycle of ``clk``
     - the frame sees the old value; a frame start sampled at any later
       edge of ``clk`` sees the new one
   * - AXI read and write in the same cycle
     - independent; a read of a register written in the same cycle returns
       the old value
   * - ``bist_en`` and functional use
     - BIST wins. Raising ``bist_en`` frees every slot without counting,
       stops the engine, cancels a pending readout and stops a running one.
       A word already on ``res_data`` is still held until taken, with its
       ``res_last``; no further word is sent, and the held word ends no
       later readout. When ``bist_en`` falls, the
       accumulator clear runs before any commit or readout.
   * - ``bist_en`` during the accumulator clear
     - the clear stops and runs again, whole, when ``bist_en`` falls

Resets
------

Each reset is asserted asynchronously at its pin. Inside the block it is
applied in two steps. First the ports of its domain close and the other
domain stops using its signals. Then, a fixed number of its own clock
cycles later, its registers are reset, on its own clock. Both clocks must
run during a reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Compute domain (``clk``)
     - Register domain (``aclk``)
   * - ``rst_n`` falls
     - at once: ``res_valid`` low. Samples from the second edge of ``clk``
       on are ignored, and every frame is lost. Commands from the register
       domain, ``bist_en`` and BIST accesses still act until, after 8
       cycles of ``clk``, all compute registers are reset: readout and
       frames lost, counters 0.
     - within 3 cycles of ``aclk``: accesses to compute-domain registers
       get no ready; ``ID`` and ``CTRL`` still answer
   * - ``rst_n`` rises
     - 10 cycles of ``clk`` later the compute registers leave reset and the
       accumulator clear starts (256 cycles, ``CLEAR_BUSY`` high). Samples
       up to then are ignored; frames that start during the clear are
       taken, and their commit waits for the clear.
     - compute-domain registers answer again 4 to 5 cycles of ``aclk``
       after that
   * - ``aresetn`` falls
     - within 3 cycles of ``clk``: commands and ``CTRL`` are no longer taken
       from the register domain; ``ENABLE`` keeps its last value
     - at once: ``axi_arready`` low, no response starts. At the next edge
       of ``aclk``: ``axi_awready`` and ``axi_wready`` low; a write that
       this edge accepts gets no response, and is taken if ``aresetn`` fell
       after the edge of ``clk`` before it. After 4 cycles of ``aclk``:
       register-domain registers reset (``CTRL.ENABLE`` = 1)
   * - ``aresetn`` rises
     - at the third edge of ``clk`` after the 7th rising edge of ``aclk``
       after ``aresetn`` rises, commands and ``CTRL`` are taken again
     - 6 cycles of ``aclk`` later the registers leave reset. The slave
       accepts its first access at the 9th rising edge of ``aclk`` after
       ``aresetn`` rises.

An access accepted before its domain's registers are reset completes
normally, except a write that ``aresetn`` cuts: where ``aresetn`` falls
before the edge of ``clk`` before the accepting edge, the command is
ignored whole (Readout request and response). A response or read data in
flight at the reset are dropped.
A readout request taken before the compute registers are reset may start;
the reset then stops it. The compute copy of ``ENABLE`` takes ``CTRL``
again at the third edge of ``clk`` after the compute registers leave reset,
so a frame that starts at one of the two edges before it sees its reset
value, 1 (release 1.0 took ``CTRL`` at the first edge).

Minimum lengths: ``rst_n`` must stay low for at least 16 cycles of
``clk`` (120.3 ns), and ``aresetn`` for at least 8 cycles of ``aclk``
(120.3 ns). This covers the 8-cycle step before the compute registers are
reset, the 4-cycle step in the register domain, the three-cycle view of each
domain's reset by the other, and the write-group FIFO, engine pipeline,
stream and AXI handshakes, all of which are cleared by the register reset.
Both resets may be asserted and released in any order and at any time.
