// ACCUMULATOR SATURATION
// No port can bring a bin near full scale in a short run, and the clear after
// reset and after BIST wipes every word, so the bins of a beam are preloaded
// in the macro models once the clear has ended. This reaches inside the
// block, so it is built only with PRELOAD_BINS and never runs on a netlist.

// the four-lane top holds the block as u_core
`ifdef SPA_LANES
  `define SPA_CORE dut.u_core
`else
  `define SPA_CORE dut
`endif

task automatic preload_bin(input int beam, input int k, input bit [63:0] word);
  bit [7:0] address;
  address = {2'(beam), 6'(k >> 2)};
  case (k % 4)
    0: `SPA_CORE.g_acc[0].u_acc_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    1: `SPA_CORE.g_acc[1].u_acc_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    2: `SPA_CORE.g_acc[2].u_acc_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    default: `SPA_CORE.g_acc[3].u_acc_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
  endcase
endtask

// Start value of one half of a bin that takes power p: far below full scale,
// exactly 0xFFFF_FFFF after the add, or past it by 0 to p - 1
typedef enum int {BIN_FAR, BIN_EXACT, BIN_OVER} bin_start_t;

function automatic bit [31:0] start_value(input bin_start_t kind, input bit [19:0] p);
  case (kind)
    BIN_EXACT: return 32'hFFFF_FFFF - p;
    BIN_OVER:  return 32'hFFFF_FFFF - p + 1 + random32() % p;
    default:   return random32() >> 1;
  endcase
endfunction

// One pair into preloaded bins of a beam, then a readout of exact words.
// Only the halves named may be preloaded past full scale.
task automatic saturating_pair(input int beam, input bit up_over, input bit down_over, output int saturated_bins);
  frame_t up_samples, down_samples;
  spectrum_t up_power, down_power;
  int overflows;
  bit [63:0] expected[256];
  bit [63:0] words[256];
  int shown;

  noise_frame(up_samples, STREAM_TEST);
  noise_frame(down_samples, STREAM_TEST);
  overflows = 0;
  frame_power(up_samples, up_power, overflows);
  frame_power(down_samples, down_power, overflows);

  saturated_bins = 0;
  for (int k = 0; k < 256; k++) begin
    bin_start_t up_kind, down_kind;
    bit [31:0] up_start, down_start;
    up_kind = bin_start_t'(random_range(0, up_over ? 2 : 1));
    down_kind = bin_start_t'(random_range(0, down_over ? 2 : 1));
    if (up_power[k] == 0)
      up_kind = BIN_FAR;
    if (down_power[k] == 0)
      down_kind = BIN_FAR;
    up_start = start_value(up_kind, up_power[k]);
    down_start = start_value(down_kind, down_power[k]);
    preload_bin(beam, k, {down_start, up_start});
    expected[k] = {saturate(longint'(down_start) + down_power[k]), saturate(longint'(up_start) + up_power[k])};
    saturated_bins += up_kind == BIN_OVER || down_kind == BIN_OVER;
  end

  board.listening = 0;
  source.send_frame(beam, 0, up_samples);
  source.send_frame(beam, 1, down_samples);
  source.pause(20);
  board.listening = 1;
  request_readout(beam);
  while (sink.words.size() < 256)
    cycles(1);
  for (int k = 0; k < 256; k++)
    words[k] = sink.words[k];
  sink.abandon();

  shown = 0;
  for (int k = 0; k < 256; k++)
    if (words[k] !== expected[k]) begin
      if (shown < 4)
        fail($sformatf("saturation: bin %0d of beam %0d reads down %h up %h, expected down %h up %h", k, beam,
                       words[k][63:32], words[k][31:0], expected[k][63:32], expected[k][31:0]));
      shown++;
    end
  if (shown > 4)
    fail($sformatf("saturation: %0d bins of beam %0d wrong in all", shown, beam));
endtask

task automatic test_saturation();
  bit [31:0] data;
  int saturated_bins;
  startup();

  // sums that end exactly at full scale do not saturate
  saturating_pair(2, 0, 0, saturated_bins);
  reg_read(ADDR_STATUS, data);
  if (data[STATUS_ACC_SATURATED])
    fail($sformatf("STATUS %h sets ACC_SATURATED with every sum at or below 0xFFFF_FFFF", data));

  // sums past full scale read 0xFFFF_FFFF and set the sticky flag, in the
  // up halves alone and then in the down halves alone
  for (int half = 0; half < 2; half++) begin
    string where;
    where = half == 0 ? "up" : "down";
    saturating_pair(3 - half, half == 0, half == 1, saturated_bins);
    note($sformatf("saturation: %0d %s halves of 256 saturated", saturated_bins, where));
    if (saturated_bins == 0)
      fail($sformatf("saturation: no %s half was preloaded to saturate", where));
    cycles(300);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_ACC_SATURATED])
      fail($sformatf("STATUS %h after saturated %s halves, expected ACC_SATURATED set", data, where));

    // CLEAR with bit 0 low keeps the flag, with bit 0 high clears it
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_ACC_SATURATED])
      fail($sformatf("STATUS %h after CLEAR with bit 0 low, expected ACC_SATURATED still set", data));
    reg_write(ADDR_CLEAR, 32'h1);
    board.clear_counters();
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_ACC_SATURATED])
      fail($sformatf("STATUS %h after CLEAR, expected ACC_SATURATED clear", data));
  end
  check_counters("after the saturation pairs and CLEAR");
  counter_saturation();
  expect_quiet("after the saturation pairs");
endtask

// COUNTER SATURATION
// Each count of PAIR_DROPS takes a complete up frame, so the drop counters
// are preloaded in their registers. Both at full scale with DATA_LOST clear
// is a state that no port reaches, since every count sets the flag. It shows
// that a drop at a saturated counter still sets the flag.
task automatic preload_drops(input bit [15:0] frame_drops, input bit [15:0] pair_drops);
  `SPA_CORE.u_status.frame_drops = frame_drops;
  `SPA_CORE.u_status.pair_drops = pair_drops;
  board.frame_drops = frame_drops;
  board.pair_drops = pair_drops;
endtask

task automatic counter_saturation();
  // PAIR_DROPS counts up to 0xFFFF and stays there
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  preload_drops(0, 16'hFFFD);
  expect_lost(0, "with PAIR_DROPS preloaded three below full scale");
  for (int up = 0; up < 4; up++)
    send_up(1);
  send_down(1);
  source.pause(600);
  check_counters("after four pair drops from three below full scale");
  expect_reg(ADDR_PAIR_DROPS, 32'hFFFF, '1, "PAIR_DROPS after four pair drops from three below full scale");
  expect_lost(1, "with PAIR_DROPS saturated");
  readout(1);

  // a pair drop at a saturated PAIR_DROPS
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  preload_drops(16'hFFFF, 16'hFFFF);
  expect_lost(0, "with both drop counters preloaded at full scale");
  send_up(2);
  send_up(2);
  source.pause(20);
  check_counters("after a pair drop at full scale");
  expect_lost(1, "after a pair drop with PAIR_DROPS at full scale");
  send_down(2);
  source.pause(600);
  readout(2);

  // a frame drop at a saturated FRAME_DROPS
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  preload_drops(16'hFFFF, 0);
  expect_lost(0, "with FRAME_DROPS preloaded at full scale");
  make_drops(1);
  source.pause(20);
  check_counters("after a frame drop at full scale");
  expect_reg(ADDR_FRAME_DROPS, 32'hFFFF, '1, "FRAME_DROPS after a frame drop at full scale");
  expect_lost(1, "after a frame drop with FRAME_DROPS at full scale");
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
endtask
