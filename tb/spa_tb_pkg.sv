`timescale 1ns/1ps

package spa_tb_pkg;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ID          = 8'h00;
  localparam bit [7:0] ADDR_CTRL        = 8'h04;
  localparam bit [7:0] ADDR_READOUT     = 8'h08;
  localparam bit [7:0] ADDR_STATUS      = 8'h0C;
  localparam bit [7:0] ADDR_CLEAR       = 8'h10;
  localparam bit [7:0] ADDR_PAIR_CYCLES = 8'h14;
  localparam bit [7:0] ADDR_PAIRS       = 8'h18;
  localparam bit [7:0] ADDR_FRAME_DROPS = 8'h1C;
  localparam bit [7:0] ADDR_PAIR_DROPS  = 8'h20;
  localparam bit [7:0] ADDR_OVERFLOWS   = 8'h24;

  localparam int STATUS_CLEAR_BUSY   = 0;
  localparam int STATUS_RO_PENDING   = 1;
  localparam int STATUS_RO_ACTIVE    = 2;
  localparam int STATUS_ENGINE_BUSY  = 6;
  localparam int STATUS_BIST         = 7;
  localparam int STATUS_BF_OVERFLOW  = 16;
  localparam int STATUS_ACC_SATURATED = 17;
  localparam int STATUS_DATA_LOST    = 18;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef bit [255:0][19:0] spectrum_t;   // power of bins 0 to 255
  typedef bit [23:0] frame_t [256];       // {I, Q} per sample

  // BUILD
  // The two-lane block spa takes 40 MS/s and one pair every 1,440 cycles. The
  // four-lane build spa4, which the bench tests when SPA_LANES is 4, takes
  // 80 MS/s and one pair every 720 cycles.
`ifdef SPA_LANES
  int lanes = `SPA_LANES;
`else
  int lanes = 2;
`endif

  // ID bits 11:8 hold log2 of the lane count
  function automatic bit [31:0] id_value();
    return lanes == 4 ? 32'h5350_4210 : 32'h5350_4110;
  endfunction

  function automatic int pair_budget();
    return lanes == 4 ? 720 : 1440;
  endfunction

  // samples per 10,000 cycles of 7.52 ns
  function automatic int sample_rate();
    return lanes == 4 ? 6016 : 3008;
  endfunction

  // RUN STATE
  int unsigned errors = 0;
  longint cycle = 0;                      // rising edges of clk so far
  real period = 7.52;                     // clk period in ns
  real quarter = 1.88;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("FAIL cycle %0d (%0t ps): %s", cycle, $time, text);
    else if (errors == 61)
      $display("FAIL further failures are counted but not shown");
  endfunction

  // Shows the first three failures of a kind and counts the rest
  int unsigned repeats[string];

  function automatic void fail_kind(string kind, string text);
    if (!repeats.exists(kind))
      repeats[kind] = 0;
    repeats[kind]++;
    if (repeats[kind] <= 3)
      fail(text);
    else
      errors++;
  endfunction

  function automatic void report_repeats();
    foreach (repeats[kind])
      if (repeats[kind] > 3)
        $display("FAIL %s: %0d times in all", kind, repeats[kind]);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps runs identical in every simulator. Each process
  // that draws numbers at the same time as another has its own stream, so
  // the order in which a simulator runs them does not matter.
  typedef enum int {STREAM_TEST, STREAM_SOURCE, STREAM_SINK, STREAM_WRITE, STREAM_READ} stream_t;

  bit [63:0] streams[5];

  function automatic void seed(int unsigned value);
    foreach (streams[s]) begin
      streams[s] = {32'h9e37_79b9 ^ value, 32'h7f4a_7c15 ^ (value * 5 + s)};
      repeat (8)
        void'(random32(stream_t'(s)));
    end
  endfunction

  function automatic bit [31:0] random32(stream_t stream = STREAM_TEST);
    bit [63:0] state;
    state = streams[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    streams[stream] = state;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic bit [63:0] random64(stream_t stream = STREAM_TEST);
    bit [63:0] value;
    value[63:32] = random32(stream);
    value[31:0] = random32(stream);
    return value;
  endfunction

  // Draws are taken one per statement, since the order in which a simulator
  // evaluates the operands of one expression is free.
  function automatic int random_range(int low, int high, stream_t stream = STREAM_TEST);
    bit [31:0] span;
    span = high - low + 1;
    return low + int'(random32(stream) % span);
  endfunction

  // WINDOW AND TWIDDLES
  function automatic int hann(int n);
    real value;
    // cos is exactly 0 at n = 64 and 192, so the value is 32767.5, which
    // double precision computes as 32767.4999...
    if (n % 128 == 64)
      return 32768;
    value = 65535.0 * (1.0 - $cos(2.0 * 3.141592653589793 * n / 256.0)) / 2.0;
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0)
      return $rtoi($floor(value + 0.5));
    return -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic int twiddle_cos(int e);
    return round_away(16384.0 * $cos(2.0 * 3.141592653589793 * e / 256.0));
  endfunction

  function automatic int twiddle_sin(int e);
    return round_away(16384.0 * $sin(2.0 * 3.141592653589793 * e / 256.0));
  endfunction

  function automatic int windowed(bit [11:0] x, int n);
    int product;
    product = $signed(x) * hann(n);
    return (product + 2048) >>> 12;
  endfunction

  // BUTTERFLY ARITHMETIC
  function automatic int narrow(int value, inout bit overflow);
    if (value > 32767) begin
      overflow = 1;
      return 32767;
    end
    if (value < -32768) begin
      overflow = 1;
      return -32768;
    end
    return value;
  endfunction

  // In-place radix-4 DIF over 256 points, overflow counted per output. It
  // may stop early, since a down frame keeps the words of pass 2 in its slot.
  function automatic void fft(inout int re[256], inout int im[256], inout int overflows, input int passes = 4);
    for (int pass = 0; pass < passes; pass++) begin
      int stride;
      stride = 1 << (2 * (3 - pass));
      for (int n = 0; n < 256; n++) begin
        if ((n / stride) % 4 == 0) begin
          int e;
          int xr[4], xi[4];
          int tr[4], ti[4];
          int ur[4], ui[4];
          bit flag[4];
          e = (n % stride) << (2 * pass);
          for (int q = 0; q < 4; q++) begin
            xr[q] = re[n + q * stride];
            xi[q] = im[n + q * stride];
            flag[q] = 0;
          end

          // first rank
          tr[0] = xr[0] + xr[2];
          ti[0] = xi[0] + xi[2];
          tr[1] = xr[0] - xr[2];
          ti[1] = xi[0] - xi[2];
          tr[2] = xr[1] + xr[3];
          ti[2] = xi[1] + xi[3];
          tr[3] = xr[1] - xr[3];
          ti[3] = xi[1] - xi[3];

          // second rank with the -j rotation
          ur[0] = tr[0] + tr[2];
          ui[0] = ti[0] + ti[2];
          ur[2] = tr[0] - tr[2];
          ui[2] = ti[0] - ti[2];
          ur[1] = tr[1] + ti[3];
          ui[1] = ti[1] - tr[3];
          ur[3] = tr[1] - ti[3];
          ui[3] = ti[1] + tr[3];

          // scale, then twiddle lanes 1 to 3
          for (int q = 0; q < 4; q++) begin
            int vr, vi;
            vr = narrow((ur[q] + 2) >>> 2, flag[q]);
            vi = narrow((ui[q] + 2) >>> 2, flag[q]);
            if (q != 0) begin
              int c, s;
              c = twiddle_cos(q * e);
              s = twiddle_sin(q * e);
              re[n + q * stride] = narrow((vr * c + vi * s + 8192) >>> 14, flag[q]);
              im[n + q * stride] = narrow((vi * c - vr * s + 8192) >>> 14, flag[q]);
            end
            else begin
              re[n] = vr;
              im[n] = vi;
            end
            if (flag[q])
              overflows++;
          end
        end
      end
    end
  endfunction

  // Working words of a frame after the given passes, by position
  function automatic void frame_words(input frame_t samples, input int passes, output bit [31:0] words[256]);
    int re[256], im[256];
    int overflows;
    overflows = 0;
    for (int n = 0; n < 256; n++) begin
      re[n] = windowed(samples[n][23:12], n);
      im[n] = windowed(samples[n][11:0], n);
    end
    fft(re, im, overflows, passes);
    for (int n = 0; n < 256; n++)
      words[n] = {16'(re[n]), 16'(im[n])};
  endfunction

  // bank of position n in a slot
  function automatic int working_bank(int n);
    return ((n & 3) + ((n >> 2) & 3) + ((n >> 4) & 3) + ((n >> 6) & 3)) % 4;
  endfunction

  function automatic int digit_reverse(int k);
    return ((k & 3) << 6) | (((k >> 2) & 3) << 4) | (((k >> 4) & 3) << 2) | ((k >> 6) & 3);
  endfunction

  // Power of one frame in bin order
  function automatic void frame_power(input frame_t samples, output spectrum_t power, inout int overflows);
    int re[256], im[256];
    for (int n = 0; n < 256; n++) begin
      re[n] = windowed(samples[n][23:12], n);
      im[n] = windowed(samples[n][11:0], n);
    end
    fft(re, im, overflows);
    for (int k = 0; k < 256; k++) begin
      longint sum;
      int n;
      n = digit_reverse(k);
      sum = longint'(re[n]) * re[n] + longint'(im[n]) * im[n];
      power[k] = sum[31:12];
    end
  endfunction

  function automatic bit [31:0] saturate(longint value);
    if (value > 64'hFFFF_FFFF)
      return 32'hFFFF_FFFF;
    return value[31:0];
  endfunction

  // TEST FRAMES
  function automatic bit [11:0] clip12(int value);
    if (value > 2047)
      return 12'h7FF;
    if (value < -2048)
      return 12'h800;
    return value[11:0];
  endfunction

  // Complex tone plus uniform noise
  function automatic void make_frame(output frame_t samples, input int amplitude, input real bin, input int noise,
                                     input stream_t stream);
    real phase;
    phase = (random32(stream) % 1000) * 2.0 * 3.141592653589793 / 1000.0;
    for (int n = 0; n < 256; n++) begin
      real angle;
      int i, q;
      angle = phase + 2.0 * 3.141592653589793 * bin * n / 256.0;
      i = $rtoi($floor(amplitude * $cos(angle) + 0.5));
      q = $rtoi($floor(amplitude * $sin(angle) + 0.5));
      if (noise > 0) begin
        i += random_range(-noise, noise, stream);
        q += random_range(-noise, noise, stream);
      end
      samples[n] = {clip12(i), clip12(q)};
    end
  endfunction

  function automatic void noise_frame(output frame_t samples, input stream_t stream);
    foreach (samples[n])
      samples[n] = random32(stream);
  endfunction

  function automatic void random_frame(output frame_t samples, input int amplitude, input stream_t stream);
    real bin;
    int size;
    int noise;
    bin = random_range(0, 2559, stream) / 10.0;
    size = random_range(amplitude / 4, amplitude, stream);
    noise = random_range(0, amplitude / 8, stream);
    make_frame(samples, size, bin, noise, stream);
  endfunction

endpackage
