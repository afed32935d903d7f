Integration notes
=================

These notes are for the SoC team that places ``spa`` on the chip. Ports,
registers and timing at the pins are in the interface specification.

Clocks and resets
-----------------

- ``aclk`` must be ``clk`` divided by two from the same source, with its
  rising edges on every second rising edge of ``clk``. The block times the two
  as synchronous and has no data synchronizers between them.
- Both clocks must run while either reset is asserted. ``rst_n`` must stay
  low for at least 16 cycles of ``clk``, and ``aresetn`` for at least 8 cycles
  of ``aclk``.
- After ``rst_n`` is released the block clears its accumulator for 256
  cycles. Poll ``STATUS.CLEAR_BUSY`` before the first readout.

Operation
---------

- Issue a readout of a beam during the gap after its dwell. It waits for
  the beam's last complete pair and then sends 256 words. Hold ``res_ready``
  high where possible: a stalled readout also holds back the next commit of
  the same beam.
- Bits 31:12 of each power value are accumulated, as the requirements say. A
  tone below about 8 ADC steps of amplitude gives a power below 4096 and adds
  nothing to its bin, however many pairs are summed.
- The block is built with two butterfly lanes, so the sample port takes
  40 MS/s (one pair of frames every 1,702 cycles of ``clk``); the front end's
  80 MS/s needs the four-lane build. ``PAIR_CYCLES`` shows the engine's busy
  cycles per pair against the two-lane budget of 1,440.

Memory test
-----------

Raise ``bist_en`` only with no readout running; BIST stops functional use and
frees every frame slot. When ``bist_en`` falls, the accumulator is cleared
before the block takes commits or readouts again. The BIST latency is in the
interface specification.

Physical
--------

- Pins: the sample port, ``clk`` and ``rst_n`` on the west edge; the result
  stream, AXI, ``aclk`` and ``aresetn`` on the east edge; BIST, scan and
  ``test_mode`` on the south edge between the two southern accumulator banks.
- The block draws Metal1 to TopMetal1. Its supply pins are TopMetal1 straps,
  and the SoC's TopMetal2 grid connects to them where the straps cross. Nothing
  of the block is drawn on TopMetal2.
- Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are built by the
  Makefile; their state is given in the README.
