`timescale 1ns/1ps

module spa_tb_source (
  input  logic        clk,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_frame_start,
  output logic [1:0]  smp_beam,
  output logic        smp_down,
  output logic        smp_bad
);

  import spa_tb_pkg::*;

  // RATE
  // numerator / denominator samples per cycle, spread evenly
  int unsigned numerator = 3008;
  int unsigned denominator = 10000;
  int unsigned accumulator = 0;
  bit noise = 1;                         // random values on ignored inputs
  longint sent = 0;
  int presented = -1;                    // index of the frame sample now on the port

  // REQUESTS
  // Callers queue frames and pauses and wait for them, so the sending code
  // has a single caller. Queued work follows on without a gap.
  typedef enum {FRAME, RANDOM_FRAME, LOOSE, PAUSE} kind_t;

  typedef struct {
    kind_t                 kind;
    bit [1:0]              beam;
    bit                    down;
    bit [255:0][23:0]      samples;
    int                    amplitude;
    int                    length;
    int                    bad_index;
    int                    extra;
  } work_t;

  work_t work_queue[$];
  int    tickets = 0;
  int    finished = 0;
  event  queued;
  event  served;

  initial begin
    smp_valid = 0;
    smp_frame_start = 0;
    smp_i = 0;
    smp_q = 0;
    smp_beam = 0;
    smp_down = 0;
    smp_bad = 0;
  end

  task automatic set_rate(int unsigned top, int unsigned bottom);
    numerator = top;
    denominator = bottom;
    accumulator = 0;
  endtask

  // Cycles that the given number of samples take
  function automatic int span(int samples);
    return samples * denominator / numerator;
  endfunction

  // Samples from index length on are sent as ignored extras, and bad_index
  // marks one sample (extras included) bad.
  task automatic send_frame(input bit [1:0] beam, input bit down, input frame_t samples,
                            input int length = 256, input int bad_index = -1, input int extra = 0);
    work_t work;
    work.kind = FRAME;
    work.beam = beam;
    work.down = down;
    foreach (samples[n])
      work.samples[n] = samples[n];
    work.length = length;
    work.bad_index = bad_index;
    work.extra = extra;
    run(work);
  endtask

  task automatic send_random(input bit [1:0] beam, input bit down, input int amplitude,
                             input int length = 256, input int bad_index = -1, input int extra = 0);
    work_t work;
    work.kind = RANDOM_FRAME;
    work.beam = beam;
    work.down = down;
    work.amplitude = amplitude;
    work.length = length;
    work.bad_index = bad_index;
    work.extra = extra;
    run(work);
  endtask

  // Valid samples with no frame start, as after a frame cut off by stopped samples
  task automatic send_loose(input int count);
    work_t work;
    work.kind = LOOSE;
    work.length = count;
    run(work);
  endtask

  task automatic pause(input int cycles);
    work_t work;
    work.kind = PAUSE;
    work.length = cycles;
    run(work);
  endtask

  task automatic run(input work_t work);
    int ticket;
    ticket = tickets++;
    work_queue.push_back(work);
    -> queued;
    while (finished <= ticket)
      @(served);
  endtask

  initial forever begin
    work_t work;
    while (work_queue.size() == 0)
      @(queued);
    work = work_queue.pop_front();
    serve(work);
    finished++;
    -> served;
  end

  // SENDING
  function automatic void idle();
    smp_valid = 0;
    smp_frame_start = noise ? random32(STREAM_SOURCE) % 2 : 0;
    smp_i = noise ? random32(STREAM_SOURCE) : 0;
    smp_q = noise ? random32(STREAM_SOURCE) : 0;
    smp_beam = noise ? random32(STREAM_SOURCE) : 0;
    smp_down = noise ? random32(STREAM_SOURCE) : 0;
    smp_bad = noise ? random32(STREAM_SOURCE) : 0;
  endfunction

  function automatic bit slot_due();
    accumulator += numerator;
    if (accumulator >= denominator) begin
      accumulator -= denominator;
      return 1;
    end
    return 0;
  endfunction

  // Starts at a drive point and returns at the drive point after the last sample
  task automatic serve(input work_t work);
    int index;
    bit framed;
    if (work.kind == RANDOM_FRAME) begin
      frame_t samples;
      random_frame(samples, work.amplitude, STREAM_SOURCE);
      foreach (samples[n])
        work.samples[n] = samples[n];
    end
    framed = work.kind == FRAME || work.kind == RANDOM_FRAME;

    index = 0;
    presented = -1;
    while (index < work.length + work.extra) begin
      if (work.kind != PAUSE && slot_due()) begin
        smp_valid = 1;
        smp_frame_start = framed && index == 0;
        smp_beam = (framed && index == 0) || !noise ? work.beam : 2'(random32(STREAM_SOURCE));
        smp_down = (framed && index == 0) || !noise ? work.down : random32(STREAM_SOURCE) % 2;
        smp_bad = framed && index == work.bad_index;
        if (framed && index < work.length)
          {smp_i, smp_q} = work.samples[index];
        else
          {smp_i, smp_q} = random32(STREAM_SOURCE);
        presented = framed ? index : -1;
        index++;
        sent++;
      end
      else begin
        idle();
        presented = -1;
        if (work.kind == PAUSE)
          index++;
      end
      @(posedge clk);
      #(quarter);
    end
    idle();
    presented = -1;
  endtask

endmodule
