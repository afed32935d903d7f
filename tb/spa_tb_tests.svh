// SUSTAINED WORKLOAD
// Four beams in turn at the full sample rate. Each beam is read out in the
// gap after its dwell, which must hold the readout whole.
int readouts_running = 0;

// The specification's 830 cycles at two lanes are the reference model's 810
// plus 20. Four lanes take the model's 627 plus the same 20.
function automatic int readout_end_limit();
  return lanes == 4 ? 647 : 830;
endfunction

task automatic test_workload();
  startup();
  reg_write(ADDR_CLEAR, 1);
  $display("FIGURE load_from_ns %0d", $rtoi($realtime));

  for (int beam = 0; beam < 4; beam++) begin
    for (int pair = 0; pair < 3; pair++)
      send_pair(beam);
    readouts_running++;
    fork
      automatic int dwell_beam = beam;
      automatic longint dwell_end = cycle;
      begin
        readout(dwell_beam);
        note($sformatf("readout of beam %0d ended %0d cycles after the dwell's last sample, last word taken at %0d",
                       dwell_beam, cycle - dwell_end, sink.last_edge - dwell_end));
        if (cycle - dwell_end > readout_end_limit())
          fail($sformatf("readout of beam %0d ended %0d cycles after the dwell's last sample (bin 0 offered after %0d), more than %0d",
                         dwell_beam, cycle - dwell_end, sink.first_offer + 1 - dwell_end, readout_end_limit()));
        readouts_running--;
      end
    join_none
    source.pause(840);
  end
  while (readouts_running != 0)
    cycles(1);
  $display("FIGURE load_to_ns %0d", $rtoi($realtime));

  check_counters("after the workload");
  report_pair_cycles();
  expect_quiet("after the workload");
endtask

// Every pair's busy cycles must meet the requirement of the build
task automatic report_pair_cycles();
  bit [31:0] data;
  reg_read(ADDR_PAIR_CYCLES, data);
  $display("FIGURE pair_cycles %0d", data[31:16]);
  check_pair_cycles("");
endtask

function automatic int pair_issue_cycles();
  return lanes == 4 ? 256 + 192 + 127 : 508 + 381 + 127;
endfunction

// A down job's three passes take 189 cycles fewer with four lanes, so every
// point timed from a down frame's last sample into its commit comes that
// much sooner. Such offsets are written for two lanes.
function automatic int commit_time(input int two_lanes);
  return lanes == 4 ? two_lanes - 189 : two_lanes;
endfunction

// Waits for input and for the start of a fused pass are not busy cycles, so
// no pair may count more than the budget, however long it waited.
task automatic check_pair_cycles(input string when);
  bit [31:0] data;
  string where;
  where = when == "" ? "" : {" ", when};
  reg_read(ADDR_PAIR_CYCLES, data);
  if (data[31:16] > pair_budget())
    fail($sformatf("PAIR_CYCLES maximum %0d exceeds %0d%s", data[31:16], pair_budget(), where));
  if (data[31:16] < pair_issue_cycles())
    fail($sformatf("PAIR_CYCLES maximum %0d is below the %0d issue cycles of a pair%s", data[31:16],
                   pair_issue_cycles(), where));
  if (data[15:0] > data[31:16] || data[15:0] < pair_issue_cycles())
    fail($sformatf("PAIR_CYCLES last %0d out of range (maximum %0d)%s", data[15:0], data[31:16], where));
endtask

// ONE PAIR PER BUDGET
// 512 samples in 1,440 cycles, or in 720 with four lanes
task automatic test_max_rate();
  startup();
  source.set_rate(512, pair_budget());
  for (int pair = 0; pair < 8; pair++)
    send_pair(pair % 4);
  source.pause(600);
  readout_all();
  check_counters("at one pair per budget");
  expect_reg(ADDR_FRAME_DROPS, 0, '1, "FRAME_DROPS at one pair per budget");
  expect_reg(ADDR_PAIR_DROPS, 0, '1, "PAIR_DROPS at one pair per budget");
  expect_reg(ADDR_PAIRS, 8, '1, "PAIRS at one pair per budget");
  report_pair_cycles();
  reg_write(ADDR_CLEAR, 1);
  board.clear_counters();
  expect_reg(ADDR_PAIR_CYCLES, 0, '1, "PAIR_CYCLES after CLEAR");
  expect_quiet("after the run at one pair per budget");

  // an up frame alone commits nothing
  send_up(0);
  source.pause(700);
  expect_reg(ADDR_PAIR_CYCLES, 0, '1, "PAIR_CYCLES after an up frame alone");
  send_down(0);
  source.pause(600);
  readout(0);
  pair_cycles_elapsed();
  held_fused_start();
endtask

// Single pairs at the front end's full rate, with a gap before the down
// frame that moves the down job's start from right after the up job's last
// issue, through its drain, to a wait for input. A readout requested behind
// the pair starts only after the commit, so the busy cycles of the pair can
// never exceed the cycles from the up frame's last sample to the first
// result word. One pair at a time fits the slots at any rate. A last pair
// has a sample in every cycle. With four lanes the up job ends before a down
// frame at the full rate can, so the down frames of the sweep come with a
// sample in every cycle. Their last groups then wait in the framer FIFO
// until the up job's last issue, and the earliest down job starts 8 cycles
// after it, inside the drain.
task automatic pair_cycles_elapsed();
  source.set_rate(6016, 10000);
  if (lanes == 4)
    for (int gap = 28; gap < 62; gap++)
      elapsed_pair(gap % 4, gap, 1);
  else
    for (int gap = 104; gap < 118; gap++)
      elapsed_pair(gap % 4, gap);
  source.set_rate(1, 1);
  elapsed_pair(1, 0);
  source.set_rate(sample_rate(), 10000);
  check_pair_cycles("after single pairs at the full rate");
  check_counters("after single pairs at the full rate");
endtask

task automatic elapsed_pair(input int beam, input int gap, input bit dense_down = 0);
  bit [31:0] data;
  longint up_end;
  longint elapsed;
  send_up(beam);
  up_end = cycle;
  source.pause(gap);
  if (dense_down)
    source.set_rate(1, 1);
  send_down(beam);
  if (dense_down)
    source.set_rate(6016, 10000);
  source.pause(20);
  readout(beam);
  elapsed = sink.first_offer - up_end;
  reg_read(ADDR_PAIR_CYCLES, data);
  if (data[15:0] > elapsed || data[15:0] < pair_issue_cycles())
    fail($sformatf("PAIR_CYCLES last %0d with a gap of %0d cycles before the down frame, expected %0d to %0d",
                   data[15:0], gap, pair_issue_cycles(), elapsed));
endtask

// A fused pass held back by a readout of its beam waits without counting.
// Run straight through, the pair's fused pass issues first in the cycle of
// the last write of pass 2. Held, that write is a busy cycle of its own, so
// the held pair counts exactly one cycle more than the same pair unheld.
task automatic held_fused_start();
  bit [31:0] data;
  int straight;
  source.set_rate(sample_rate(), 10000);
  send_pair(2);
  source.pause(600);
  readout(2);
  reg_read(ADDR_PAIR_CYCLES, data);
  straight = data[15:0];

  sink.hold = 1;
  request_readout(2);
  wait_status_bit(STATUS_RO_ACTIVE, 1, 50, "RO_ACTIVE");
  source.set_rate(sample_rate(), 10000);
  send_pair(2);
  source.pause(600);
  sink.hold = 0;
  collect_readout(2, readout_accepted);
  source.pause(300);
  readout(2);
  reg_read(ADDR_PAIR_CYCLES, data);
  if (data[15:0] != straight + 1)
    fail($sformatf("PAIR_CYCLES last %0d for a pair held at its fused start, expected %0d, one more than unheld",
                   data[15:0], straight + 1));
  check_counters("after a pair held at its fused start");
endtask

// IDLE
// Samples stopped and the bus quiet, for the idle power window
task automatic test_idle();
  source.noise = 0;
  source.idle();
  startup();
  cycles(50);
  $display("FIGURE idle_from_ns %0d", $rtoi($realtime));
  cycles(3000);
  $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
  expect_quiet("after the idle time");
  check_counters("after the idle time");
  if (sink.taken != 0)
    fail("result words were sent while idle");
endtask

// DIRECTED VECTORS
// Each case is one pair into cleared bins with its expected words and
// overflow count. The model's arithmetic is checked against them as well.
task automatic test_cases();
  string names[6];
  names = '{"r4_inphase", "r4_diag", "r7_w0", "r8_threshold", "r8_below", "random"};
  startup();
  foreach (names[c])
    run_case(names[c], c % 4);
  expect_quiet("after the cases");
endtask

task automatic run_case(input string name, input int beam);
  frame_t up_samples, down_samples;
  bit [63:0] expected[256];
  int overflows;
  bit [63:0] words[256];
  spectrum_t up_power, down_power;
  int model_overflows;
  bit [31:0] data;
  bit ok;
  int shown;

  ok = load_case(name, up_samples, down_samples, expected, overflows);
  if (!ok)
    return;

  // model against the vectors
  model_overflows = 0;
  frame_power(up_samples, up_power, model_overflows);
  frame_power(down_samples, down_power, model_overflows);
  for (int k = 0; k < 256; k++)
    if ({12'b0, down_power[k], 12'b0, up_power[k]} !== expected[k]) begin
      fail($sformatf("case %s: bench model gives %h%h for bin %0d, vectors %h", name,
                     32'(down_power[k]), 32'(up_power[k]), k, expected[k]));
      break;
    end
  if (model_overflows != overflows)
    fail($sformatf("case %s: bench model counts %0d overflows, vectors %0d", name, model_overflows, overflows));

  // block against the vectors
  reg_write(ADDR_CLEAR, 1);
  board.clear_counters();
  source.send_frame(beam, 0, up_samples);
  source.send_frame(beam, 1, down_samples);
  source.pause(20);
  request_readout(beam);
  while (sink.words.size() < 256)
    cycles(1);
  for (int k = 0; k < 256; k++)
    words[k] = sink.words[k];
  shown = 0;
  for (int k = 0; k < 256 && shown < 4; k++)
    if (words[k] !== expected[k]) begin
      fail($sformatf("case %s: bin %0d reads down %h up %h, vectors give down %h up %h", name, k,
                     words[k][63:32], words[k][31:0], expected[k][63:32], expected[k][31:0]));
      shown++;
    end
  collect_readout(beam, readout_accepted);

  reg_read(ADDR_OVERFLOWS, data);
  if (data !== 32'(overflows))
    fail($sformatf("case %s: OVERFLOWS reads %0d, vectors give %0d", name, data, overflows));
  check_counters($sformatf("case %s", name));
  reg_write(ADDR_CLEAR, 1);
  board.clear_counters();
  reg_read(ADDR_STATUS, data);
  if (data[STATUS_BF_OVERFLOW] || data[STATUS_ACC_SATURATED])
    fail($sformatf("case %s: STATUS %h keeps a sticky flag after CLEAR", name, data));
endtask

// Reads tests/cases/NAME.smp, .exp and .ovf; lines that start with # or //
// and empty lines are skipped
function automatic bit load_case(input string name, output frame_t up_samples, output frame_t down_samples,
                                 output bit [63:0] expected[256], output int overflows);
  int file;
  string line;
  int count;
  bit [11:0] i_value, q_value;
  bit [63:0] word;

  file = $fopen({"tests/cases/", name, ".smp"}, "r");
  if (file == 0) begin
    fail($sformatf("case %s: cannot open tests/cases/%s.smp", name, name));
    return 0;
  end
  count = 0;
  while (count < 512 && $fgets(line, file)) begin
    if (skipped(line))
      continue;
    if ($sscanf(line, "%h %h", i_value, q_value) != 2) begin
      fail($sformatf("case %s: unreadable sample line '%s'", name, line));
      break;
    end
    if (count < 256)
      up_samples[count] = {i_value, q_value};
    else
      down_samples[count - 256] = {i_value, q_value};
    count++;
  end
  $fclose(file);
  if (count != 512) begin
    fail($sformatf("case %s: %0d samples instead of 512", name, count));
    return 0;
  end

  file = $fopen({"tests/cases/", name, ".exp"}, "r");
  if (file == 0) begin
    fail($sformatf("case %s: cannot open tests/cases/%s.exp", name, name));
    return 0;
  end
  count = 0;
  while (count < 256 && $fgets(line, file)) begin
    if (skipped(line))
      continue;
    if ($sscanf(line, "%h", word) != 1) begin
      fail($sformatf("case %s: unreadable bin line '%s'", name, line));
      break;
    end
    expected[count] = word;
    count++;
  end
  $fclose(file);
  if (count != 256) begin
    fail($sformatf("case %s: %0d bins instead of 256", name, count));
    return 0;
  end

  file = $fopen({"tests/cases/", name, ".ovf"}, "r");
  if (file == 0) begin
    fail($sformatf("case %s: cannot open tests/cases/%s.ovf", name, name));
    return 0;
  end
  overflows = -1;
  while (overflows < 0 && $fgets(line, file))
    if (!skipped(line))
      void'($sscanf(line, "%d", overflows));
  $fclose(file);
  if (overflows < 0) begin
    fail($sformatf("case %s: no overflow count", name));
    return 0;
  end
  return 1;
endfunction

function automatic bit skipped(input string line);
  for (int c = 0; c < line.len(); c++) begin
    if (line[c] == " " || line[c] == "\t" || line[c] == "\n" || line[c] == "\r")
      continue;
    return line[c] == "#" || (line[c] == "/" && c + 1 < line.len() && line[c + 1] == "/");
  end
  return 1;
endfunction

// REGISTER FILE
task automatic test_axi();
  bit [31:0] data;
  bit [31:0] read_data;
  bit [1:0] resp;
  bit [1:0] read_resp;
  bit done;
  bit read_done;

  axi.ready_delay = 3;
  startup();

  // identifier and address bits 1:0
  expect_reg(ADDR_ID, id_value(), '1, "ID");
  expect_reg(8'h01, id_value(), '1, "ID at 0x01");
  expect_reg(8'h03, id_value(), '1, "ID at 0x03");
  reg_write(ADDR_ID, 32'h0);
  expect_reg(ADDR_ID, id_value(), '1, "ID after a write");

  // CTRL
  reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after writing all ones");
  axi.write(ADDR_CTRL, 32'h0, resp, done, 0, 0, 4'h0);
  if (resp !== RESP_OKAY)
    fail("CTRL write with no strobes did not answer OKAY");
  expect_reg(ADDR_CTRL, 32'h0, '1, "CTRL after a write with no strobes");
  reg_write(8'h06, 32'h1);
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL written at 0x06");

  // write address before data and data before address
  axi.write(ADDR_CTRL, 32'h0, resp, done, 3, 0);
  expect_reg(ADDR_CTRL, 32'h0, '1, "CTRL after a write with late address");
  axi.write(ADDR_CTRL, 32'h1, resp, done, 0, 4);
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after a write with late data");

  // read and write accepted together: the read returns the old value
  begin
    bit checked;
    longint write_cycle, read_cycle;
    checked = 0;
    for (int lag = 0; lag < 3 && !checked; lag++) begin
      reg_write(ADDR_CTRL, 32'h0);
      fork
        axi.write_timed(ADDR_CTRL, 32'h1, resp, done, write_cycle);
        begin
          repeat (lag)
            aclk_point();
          axi.read_timed(ADDR_CTRL, read_data, read_resp, read_done, read_cycle);
        end
      join
      if (write_cycle == read_cycle) begin
        checked = 1;
        if (read_data !== 32'h0)
          fail($sformatf("CTRL read in the cycle of its write returned %h, expected the old value 0", read_data));
      end
    end
    if (!checked)
      note("no write and read of CTRL were accepted in the same cycle, so that case went unchecked");
  end
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after the joint access");

  // a write presented while the last response waits gets no ready until
  // that response is taken
  begin
    int early_ready;
    bit [1:0] first_resp, second_resp;
    axi.write_behind_response(ADDR_CTRL, 32'h0, 32'h1, 8, early_ready, first_resp, second_resp, done);
    if (early_ready != 0)
      fail($sformatf("write ready high at %0d sample points while a write response waited", early_ready));
    if (!done || first_resp !== RESP_OKAY || second_resp !== RESP_OKAY)
      fail($sformatf("writes behind a held response answered %b and %b (done %b)", first_resp, second_resp, done));
    expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after a write behind a held response");
  end

  // read-only registers ignore writes
  for (bit [7:0] addr = ADDR_STATUS; addr <= ADDR_OVERFLOWS; addr += 4)
    if (addr != ADDR_CLEAR)
      reg_write(addr, 32'hFFFF_FFFF);
  expect_quiet("after writes to read-only registers");
  check_counters("after writes to read-only registers");
  expect_reg(ADDR_PAIR_CYCLES, 32'h0, '1, "PAIR_CYCLES after reset");
  expect_reg(ADDR_CLEAR, 32'h0, '1, "CLEAR");
  expect_reg(ADDR_READOUT, 32'h0, '1, "READOUT after reset");

  // unmapped addresses
  for (int addr = 8'h28; addr < 256; addr += (addr < 8'h40 ? 4 : 28)) begin
    axi.read(addr, data, resp, done);
    if (resp !== RESP_SLVERR || data !== 32'h0)
      fail($sformatf("read of unmapped 0x%02h gave %h with response %b", addr, data, resp));
    axi.write(addr, 32'hFFFF_FFFF, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write to unmapped 0x%02h gave response %b", addr, resp));
  end
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after unmapped writes");

  // counters and DATA_LOST, then CLEAR with bit 0 low and high
  expect_lost(0, "before any drop");
  make_drops(5);
  source.pause(20);
  check_counters("after five dropped frames");
  expect_lost(1, "after five dropped frames");
  expect_lost(1, "at a second read after five dropped frames");
  reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
  check_counters("after CLEAR with bit 0 low");
  expect_lost(1, "after CLEAR with bit 0 low");
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  check_counters("after CLEAR");
  expect_lost(0, "after CLEAR");
  drop_beside_clear();
  ctrl_beside_frame_start();

  // a readout takes effect before the write response
  request_readout(32'hFFFF_FFF2);
  reg_read(ADDR_STATUS, data);
  if (!(data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE]) || data[5:4] !== 2'd2)
    fail($sformatf("STATUS %h just after the READOUT response shows no readout of beam 2", data));
  expect_reg(ADDR_READOUT, 32'h2, '1, "READOUT after a request of beam 2");

  // a second request while the first runs is ignored
  axi.write(ADDR_READOUT, 32'h3, resp, done);
  if (resp !== RESP_SLVERR)
    fail($sformatf("READOUT write while a readout runs gave response %b, expected SLVERR", resp));
  expect_reg(ADDR_READOUT, 32'h2, '1, "READOUT after an ignored request");
  collect_readout(2, readout_accepted);
  source.pause(400);
  if (sink.taken != 256)
    fail($sformatf("%0d result words for one readout", sink.taken));

  // readout length with the stream ready and nothing else running
  begin
    longint start;
    request_readout(1);
    start = readout_accepted;
    collect_readout(1, readout_accepted);
    note($sformatf("readout with the stream ready: last word taken %0d cycles of clk after the accepting edge",
                   sink.last_edge - (start + 1)));
    // interface specification, Readout: 262 cycles with res_ready high
    if (sink.last_edge - (start + 1) != 262)
      fail($sformatf("readout with the stream ready: the word of bin 255 was taken %0d cycles of clk after the accepting edge, expected 262",
                     sink.last_edge - (start + 1)));
  end

  // CLEAR takes effect before its response
  make_drops(2);
  source.pause(20);
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  expect_reg(ADDR_FRAME_DROPS, 32'h0, '1, "FRAME_DROPS read right after CLEAR");

  // A read presented one cycle of aclk behind a READOUT or a CLEAR write is
  // accepted at the edge after the write's, one cycle after its valid, and
  // sees the command, which the compute domain took at the edge of clk
  // between.
  begin
    longint write_cycle, read_cycle;
    bit write_accepted, read_accepted;
    sink.expect_readout();
    fork
      axi.write_timed(ADDR_READOUT, 32'h3, resp, write_accepted, write_cycle);
      begin
        aclk_point();
        aclk_point();
        axi.read_timed(ADDR_STATUS, read_data, read_resp, read_accepted, read_cycle, 1);
      end
    join
    if (!write_accepted || resp !== RESP_OKAY)
      fail($sformatf("READOUT write of beam 3 gave response %b", resp));
    if (read_cycle - write_cycle != 2)
      fail($sformatf("STATUS read presented one cycle behind a READOUT write accepted %0d cycles of clk after it, expected 2",
                     read_cycle - write_cycle));
    if (!(read_data[STATUS_RO_PENDING] || read_data[STATUS_RO_ACTIVE]) || read_data[5:4] !== 2'd3)
      fail($sformatf("STATUS read behind a READOUT write of beam 3 gives %h", read_data));
    collect_readout(3, write_cycle);

    make_drops(2);
    source.pause(20);
    fork
      axi.write_timed(ADDR_CLEAR, 32'h1, resp, write_accepted, write_cycle);
      begin
        aclk_point();
        aclk_point();
        axi.read_timed(ADDR_FRAME_DROPS, read_data, read_resp, read_accepted, read_cycle, 1);
      end
    join
    board.clear_counters();
    if (read_cycle - write_cycle != 2)
      fail($sformatf("FRAME_DROPS read presented one cycle behind a CLEAR write accepted %0d cycles of clk after it, expected 2",
                     read_cycle - write_cycle));
    if (read_data !== 32'h0)
      fail($sformatf("FRAME_DROPS read behind a CLEAR write gives %h, expected 0", read_data));
    check_counters("after a read behind CLEAR");
  end

  // saturation of a counter, with a frame start on every sample, and a
  // drop after the CLEAR that follows
  source.set_rate(1, 1);
  make_drops(65540);
  source.pause(20);
  check_counters("after 65540 dropped frames");
  expect_lost(1, "with FRAME_DROPS saturated");
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  expect_lost(0, "after CLEAR of a saturated FRAME_DROPS");
  make_drops(1);
  source.pause(20);
  check_counters("after a drop behind the CLEAR of a saturated FRAME_DROPS");
  expect_lost(1, "after a drop behind the CLEAR of a saturated FRAME_DROPS");
  source.set_rate(sample_rate(), 10000);
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  expect_quiet("at the end");
endtask

// A drop counted in the cycle of a clear stays counted, and DATA_LOST stays
// set. A one-sample down frame, which is dropped, is presented a swept
// number of cycles after a CLEAR write, so that the drop is counted before,
// in and after the cycle in which the clear acts. Each step starts with the
// flag set by an earlier drop. The counter tells which side the drop fell
// on, and the sweep must see both sides.
//
// The write's valids come at the drive point after aclk edge A, so it is
// accepted at edge c = A + 4 of clk, and its response is taken at c + 2. A
// drop presented delay cycles on is taken by the port at edge A + delay + 1
// and counted two edges later, at c + delay - 1. The clear acts at the
// first edge of clk after c, so the drops of delays 0 and 1 are cleared and
// those from delay 2 on are kept: delay 2 is counted in the clear's cycle,
// delay 3 at the edge that takes the write response.
task automatic drop_beside_clear();
  frame_t samples;
  bit [31:0] drops;
  bit [1:0] resp;
  bit done;
  bit cleared;
  int kept_from;
  foreach (samples[n])
    samples[n] = 0;
  cleared = 0;
  kept_from = -1;
  source.set_rate(1, 1);
  for (int delay = 0; delay < 12; delay++) begin
    make_drops(1);
    source.pause(20);
    aclk_point();
    board.lost_unknown();
    fork
      axi.write(ADDR_CLEAR, 32'h1, resp, done, 0, 0, 4'hF, 1);
      begin
        cycles(delay);
        board.listening = 0;
        source.send_frame(0, 1, samples, 1);
        board.listening = 1;
      end
    join
    source.pause(20);
    reg_read(ADDR_FRAME_DROPS, drops);
    board.clear_counters();
    board.frame_drops = drops;
    board.lost_settle(drops != 0);
    expect_lost(drops != 0, $sformatf("with FRAME_DROPS %0d after a drop %0d cycles behind a CLEAR", drops, delay));
    if (drops == 0 && kept_from < 0)
      cleared = 1;
    if (drops != 0 && kept_from < 0)
      kept_from = delay;
    if ((drops != 0) != (delay >= 2))
      fail($sformatf("a drop presented %0d cycles behind a CLEAR write, counted %0d edges of clk after its accepting edge, was %s",
                     delay, delay - 1, drops != 0 ? "kept, expected cleared" : "cleared, expected kept"));
  end
  if (!cleared || kept_from < 0)
    fail($sformatf("no drop fell before the clear's cycle and one in it (first kept at a delay of %0d)", kept_from));
  else
    note($sformatf("a drop presented %0d cycles behind a CLEAR write is counted in the clear's cycle", kept_from));
  source.set_rate(sample_rate(), 10000);
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
endtask

// A frame start taken by the port at edge c + d of clk, c being the edge
// that accepts a CTRL write, sees the new ENABLE for d >= 1 and the old one
// for d <= 0 (interface specification, Where requests meet); d = 2 is the
// edge that takes the write response. The start opens an up frame of 10
// samples, and a one-sample down frame of another beam follows at once,
// which ENABLE high drops and which cuts the up frame if that was taken, so
// FRAME_DROPS tells which value the first start saw: with ENABLE going low,
// 1 if it saw the old value and 0 if the new; going high, 1 and 2.
task automatic ctrl_beside_frame_start();
  frame_t samples;
  bit [31:0] drops;
  bit [1:0] resp;
  bit accepted;
  longint accept_cycle;
  longint start_edge;
  foreach (samples[n])
    samples[n] = 0;
  source.set_rate(1, 1);
  for (int to_value = 0; to_value <= 1; to_value++) begin
    for (int d = -6; d <= 6; d++) begin
      int expected;
      string what;
      reg_write(ADDR_CTRL, !to_value);
      reg_write(ADDR_CLEAR, 32'h1);
      board.clear_counters();
      board.lost_unknown();
      board.listening = 0;
      aclk_point();
      // the write's valids at the drive point after aclk edge A + 8, so it
      // is accepted at c = A + 12; the start at edge A + 12 + d
      fork
        begin
          cycles(8);
          axi.write_timed(ADDR_CTRL, to_value, resp, accepted, accept_cycle, 1);
        end
        begin
          cycles(11 + d);
          start_edge = cycle + 1;
          source.send_frame(1, 0, samples, 10);
          source.send_frame(2, 1, samples, 1);
        end
      join
      source.pause(20);
      reg_read(ADDR_FRAME_DROPS, drops);
      what = $sformatf("frame start %0d edges of clk after a CTRL write of %0d", start_edge - (accept_cycle + 1),
                       to_value);
      if (!accepted || resp !== RESP_OKAY) begin
        fail($sformatf("%s: the write gave response %b", what, resp));
        continue;
      end
      if (start_edge - (accept_cycle + 1) != d)
        fail($sformatf("%s: expected the start %0d edges after the accepting edge", what, d));
      expected = (d >= 1 ? to_value : !to_value) + to_value;
      if (drops !== expected)
        fail($sformatf("%s: FRAME_DROPS %0d, expected %0d (the start sees ENABLE %0d)", what, drops, expected,
                       d >= 1 ? to_value : !to_value));
    end
  end
  reg_write(ADDR_CTRL, 1);
  board.enabled = 1;
  reg_write(ADDR_CLEAR, 32'h1);
  board.clear_counters();
  board.listening = 1;
  source.set_rate(sample_rate(), 10000);
endtask

// Down frames with no up frame before them, one sample each
task automatic make_drops(input int count);
  frame_t samples;
  foreach (samples[n])
    samples[n] = 0;
  for (int drop = 0; drop < count; drop++)
    source.send_frame(drop % 4, 1, samples, 1);
endtask

// FRAME ERRORS
// Each broken sequence is followed by a good pair, and the counters are
// checked once the engine has drained.
task automatic test_errors();
  bit [31:0] data;
  amplitude = 1000;
  startup();

  // a pair in the engine holds two slots
  send_pair(2);
  wait_status_bit(STATUS_ENGINE_BUSY, 1, 6, "ENGINE_BUSY");
  reg_read(ADDR_STATUS, data);
  if ($countones(data[11:8]) != 2)
    fail($sformatf("STATUS.SLOT_USED is %b while a pair runs, expected two slots", data[11:8]));
  drain("one pair");
  expect_lost(0, "after a committed pair");

  // two up frames, then the down of the second: a pair drop alone sets
  // DATA_LOST, which holds over reads
  send_up(0);
  send_up(0);
  send_down(0);
  drain("up, up, down");
  expect_reg(ADDR_FRAME_DROPS, 0, '1, "FRAME_DROPS after up, up, down");
  expect_lost(1, "after an up frame freed by the next up frame");
  expect_lost(1, "at a second read after an up frame freed by the next up frame");

  // beam change inside a pair, then a down with no up before it
  send_up(1);
  send_down(2);
  send_down(2);
  send_pair(1);
  drain("beam change and lone down");

  // short up cut by its down, short down cut by the next up
  send_up(3, 100);
  send_down(3);
  send_up(3);
  send_down(3, 200);
  send_pair(3);
  drain("short frames");

  // bad samples: in an up, first and last sample of a down, and on
  // ignored samples after the 256th
  send_up(1, 256, 200);
  send_down(1);
  send_up(1);
  send_down(1, 256, 0);
  send_up(1);
  send_down(1, 256, 255);
  send_up(2, 256, 270, 30);
  send_down(2, 256, -1, 12);
  drain("bad samples");

  // a down frame bad from its first sample while the job of its up frame runs
  send_up(0);
  source.pause(30);
  send_down(0, 256, 0);
  drain("down frame bad from its first sample");

  // samples stop after a complete up, and in the middle of one
  send_up(3);
  source.pause(1500);
  send_pair(0);
  send_up(1, 120);
  source.pause(1500);
  send_pair(1);
  drain("stopped samples");
  readout_all();

  // ENABLE low after a committed pair: no up frame waits, so the frames
  // then are ignored, nothing is counted and DATA_LOST stays 0
  reg_write(ADDR_CLEAR, 1);
  board.clear_counters();
  send_pair(2);
  drain("a pair before ENABLE low");
  reg_write(ADDR_CTRL, 0);
  board.enabled = 0;
  send_up(2);
  send_pair(3);
  reg_write(ADDR_CTRL, 1);
  board.enabled = 1;
  drain("frames with ENABLE low after a committed pair");
  expect_lost(0, "after frames with ENABLE low behind a committed pair");
  readout(2);

  // frames with ENABLE low are ignored and not counted, but a frame start
  // still frees a waiting up frame, which PAIR_DROPS counts and which sets
  // DATA_LOST, and cuts a short frame
  send_up(2);
  reg_write(ADDR_CTRL, 0);
  board.enabled = 0;
  expect_lost(0, "with an up frame waiting and ENABLE low");
  send_up(2, 256, 10);
  source.pause(20);
  expect_reg(ADDR_PAIR_DROPS, 1, '1, "PAIR_DROPS after a refused frame start freed the waiting up frame");
  expect_reg(ADDR_FRAME_DROPS, 0, '1, "FRAME_DROPS after a refused frame start freed the waiting up frame");
  expect_lost(1, "after a refused frame start freed the waiting up frame");
  send_pair(2);
  reg_write(ADDR_CTRL, 1);
  board.enabled = 1;
  send_up(3, 100);
  reg_write(ADDR_CTRL, 0);
  board.enabled = 0;
  send_down(3, 50);
  reg_write(ADDR_CTRL, 1);
  board.enabled = 1;
  send_pair(2);
  drain("ENABLE low");
  readout(2);

  // no free slot: two complete pairs of beam 3 wait behind a stalled readout
  sink.hold = 1;
  request_readout(3);
  wait_status_bit(STATUS_RO_ACTIVE, 1, 50, "RO_ACTIVE");
  send_pair(3);
  send_pair(3);
  source.pause(200);
  expect_reg(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0F00, "STATUS.SLOT_USED with two pairs waiting");
  board.no_slot = 2;
  send_up(3, 40);
  send_down(3, 40);
  send_up(0, 40);
  send_down(0, 40);
  source.pause(20);
  if (board.no_slot != 0)
    fail("bench: no-slot frames were not all seen");
  sink.hold = 0;
  collect_readout(3, readout_accepted);
  drain("no free slot");
  readout(3);
  readout(0);

  // Up frames freed while their jobs wait are released when the jobs end.
  // A pair of beam 1 waits for its fused pass behind a held readout, up
  // frames of beams 0 and 2 take slots 2 and 3, and the down frame of beam 2
  // finds no slot, which frees its up. The pauses let each up frame become a
  // job first. Commits, job ends and a new frame come while the job in slot
  // 3 still waits.
  sink.hold = 1;
  request_readout(1);
  wait_status_bit(STATUS_RO_ACTIVE, 1, 50, "RO_ACTIVE");
  send_pair(1);
  send_up(0);
  source.pause(30);
  send_up(2);
  source.pause(30);
  board.no_slot = 1;
  send_down(2, 40);
  source.pause(20);
  expect_reg(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0F00, "STATUS.SLOT_USED with two freed up frames waiting");
  sink.hold = 0;
  collect_readout(1, readout_accepted);
  source.pause(250);
  send_pair(3);
  drain("up frames freed while their jobs wait");
  readout(1);
  readout(3);
  check_pair_cycles("after pairs held behind a readout");

  // A frame takes the lowest free slot, and a job freed while it waits frees
  // its slot when it ends. Behind a pair of beam 1 held at its fused start,
  // up frames of beams 0 and 2 take slots 2 and 3, the second freeing the
  // first. Once the pair commits, two up frames with a sample in every cycle
  // take slots 0 and 1, the second freeing the first, so the job of slot 1
  // starts right behind the freed job of slot 0, whose slot is released a
  // few cycles later. The pauses let each up frame become a job first.
  sink.hold = 1;
  request_readout(1);
  wait_status_bit(STATUS_RO_ACTIVE, 1, 50, "RO_ACTIVE");
  send_pair(1);
  send_up(0);
  source.pause(20);
  expect_reg(ADDR_STATUS, 32'h0000_0700, 32'h0000_0F00, "STATUS.SLOT_USED with an up frame behind a held pair");
  send_up(2);
  source.pause(20);
  expect_reg(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0F00, "STATUS.SLOT_USED with two up frames behind a held pair");
  sink.hold = 0;
  collect_readout(1, readout_accepted);
  source.pause(200);
  source.set_rate(1, 1);
  send_up(3);
  source.pause(100);
  send_up(0);
  source.set_rate(sample_rate(), 10000);
  drain("up frames freed while their jobs wait");
  expect_reg(ADDR_STATUS, 32'h0000_0200, 32'h0000_0F00, "STATUS.SLOT_USED with the last up frame waiting in slot 1");
  send_down(0);
  drain("the down frame of beam 0");
  readout(1);
  readout(0);
  expect_quiet("after the error sequences");
endtask

// Waits for the engine to finish every queued job, then compares the counters
task automatic drain(input string what);
  bit [31:0] data;
  int idle_reads;
  int polls;
  source.pause(600);
  idle_reads = 0;
  polls = 0;
  while (idle_reads < 2 && polls < 400) begin
    reg_read(ADDR_STATUS, data);
    idle_reads = data[STATUS_ENGINE_BUSY] ? 0 : idle_reads + 1;
    polls++;
    cycles(20);
  end
  if (idle_reads < 2)
    fail($sformatf("%s: STATUS.ENGINE_BUSY still set after %0d polls", what, polls));
  check_counters(what);
endtask

// READOUT RACES
task automatic test_races();
  int offsets[7];
  int commit_offsets[5];
  sink.ready_percent = 70;
  startup();

  // request near the end of the beam's last pair, from well before its
  // last sample to well after it; a pair left out must come whole in the
  // next readout of the beam
  offsets = '{-60, -6, 0, 6, 60, 220, 420};
  if (lanes == 4)
    offsets = '{-60, -6, 0, 6, 60, 120, commit_time(420)};
  foreach (offsets[o]) begin
    send_up(1);
    fork
      send_down(1);
      begin
        cycles(source.span(256) + offsets[o]);
        request_readout(1);
        // well after the last sample the complete pair holds the request back
        if (offsets[o] >= 60 && offsets[o] <= 220) begin
          bit [31:0] data;
          reg_read(ADDR_STATUS, data);
          if (!data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE] || data[5:4] != 1)
            fail($sformatf("STATUS %h while beam 1's last pair waits for its commit, expected a pending readout of beam 1",
                           data));
        end
      end
    join
    collect_readout(1, readout_accepted);
  end
  source.pause(600);
  readout(1);

  // request while another beam commits: beam 2 holds a pair and is read out
  // with the stream ready during the commit of a pair of beam 0
  sink.ready_percent = 100;
  commit_offsets = '{0, 300, 420, 470, 520};
  foreach (commit_offsets[o])
    commit_offsets[o] = commit_time(commit_offsets[o]);
  foreach (commit_offsets[o]) begin
    send_pair(2);
    send_up(0);
    fork
      send_down(0);
      begin
        longint start;
        cycles(source.span(256) + commit_offsets[o]);
        request_readout(2);
        start = readout_accepted;
        collect_readout(2, readout_accepted);
        if (cycle - start > 390 + 8)
          fail($sformatf("readout of beam 2 beside a commit took %0d cycles from its request, more than 390",
                         cycle - start));
        // interface specification, Readout: up to 393 cycles beside a commit
        if (sink.last_edge - (start + 1) > 393)
          fail($sformatf("readout of beam 2 beside a commit: the word of bin 255 was taken %0d cycles of clk after the accepting edge, more than 393",
                         sink.last_edge - (start + 1)));
      end
    join
  end
  source.pause(600);
  readout(0);
  readout(2);
  sink.ready_percent = 70;

  // readout of the beam being sampled: started inside an up frame, inside
  // a down frame, and held by the stream while a pair completes
  send_up(3);
  fork
    send_down(3);
    begin
      cycles(source.span(100));
      request_readout(3);
      collect_readout(3, readout_accepted);
    end
  join
  fork
    send_pair(3);
    begin
      cycles(source.span(60));
      request_readout(3);
      collect_readout(3, readout_accepted);
    end
  join
  fork
    begin
      send_pair(3);
      send_pair(3);
    end
    begin
      cycles(source.span(512) - 300);
      sink.hold = 1;
      request_readout(3);
      cycles(600);
      sink.hold = 0;
      collect_readout(3, readout_accepted);
    end
  join
  source.pause(600);
  readout(3);
  commit_beside_held_readout();
  check_counters("after the readout races");
  check_pair_cycles("after the readout races");
  expect_quiet("after the readout races");
endtask

// A commit of another beam can take bank 3 in the cycle after the readout
// read a bin there, and the bin's clear then waits for the whole commit. The
// readout is held with bin 7 next, and one word is taken at a cycle swept
// across the start of the commit. The readout must still clear exactly the
// bins it sent. Beams 0 and 2 take turns, and noise frames give every bin a
// large sum.
task automatic commit_beside_held_readout();
  int reading;
  int committing;
  committing = 2;
  send_noise(committing, 0);
  send_noise(committing, 1);
  source.pause(600);
  for (int offset = commit_time(416); offset < commit_time(436); offset++) begin
    longint down_end;
    reading = committing;
    committing = 2 - committing;
    send_noise(committing, 0);
    fork
      send_noise(committing, 1);
      begin
        cycles(source.span(128));
        sink.hold = 1;
        request_readout(reading);
        sink.release_from = 0;
        sink.release_words = 2;
      end
    join
    down_end = cycle;
    sink.release_from = down_end + offset;
    sink.release_words = 1;
    cycles(offset + 200);
    sink.hold = 0;
    collect_readout(reading, readout_accepted);
  end
  source.pause(600);
  readout(committing);
endtask

task automatic send_noise(input int beam, input bit down);
  frame_t samples;
  noise_frame(samples, STREAM_TEST);
  source.send_frame(beam, down, samples);
endtask

// BIST
// An access presented before edge N is done by the macro at N+1, and its
// read data show after edge N+3.
bit [63:0] bist_last_read;
bit        bist_last_known = 0;

function automatic void bist_idle();
  bist_men = 0;
  bist_wen = 0;
  bist_ren = 0;
  bist_sel = random32();
  bist_addr = random32();
  bist_din = random64();
  bist_bm = random64();
endfunction

task automatic bist_write(input int sel, input int addr, input bit [63:0] data, input bit [63:0] mask);
  bist_sel = sel;
  bist_men = 1;
  bist_wen = 1;
  bist_ren = 0;
  bist_addr = addr;
  bist_din = data;
  bist_bm = mask;
  cycles(1);
  bist_idle();
endtask

task automatic bist_stage(input int sel, input int addr, input bit [63:0] data);
  bist_sel = sel;
  bist_men = 0;
  bist_wen = 1;
  bist_ren = 0;
  bist_addr = addr;
  bist_din = data;
  bist_bm = '1;
  cycles(1);
endtask

task automatic bist_read(input int sel, input int addr, input bit [63:0] expected);
  bist_sel = sel;
  bist_men = 1;
  bist_wen = 0;
  bist_ren = 1;
  bist_addr = addr;
  bist_din = random64();
  bist_bm = random64();
  fork
    automatic bit [63:0] previous = bist_last_read;
    automatic bit known = bist_last_known;
    check_bist_read(sel, addr, expected, previous, known);
  join_none
  bist_last_read = expected;
  bist_last_known = 1;
  cycles(1);
  bist_idle();
endtask

task automatic check_bist_read(input int sel, input int addr, input bit [63:0] expected,
                               input bit [63:0] previous, input bit known);
  // sample point ahead of edge N+3, then of edge N+4
  #(2 * quarter);
  cycles(3);
  #(2 * quarter);
  if (known && bist_dout !== previous)
    fail($sformatf("BIST read of sel %0d address %0d: bist_dout %h changed before edge N+3 (previous data %h)",
                   sel, addr, bist_dout, previous));
  #(4 * quarter);
  if (bist_dout !== expected)
    fail($sformatf("BIST read of sel %0d address %0d: bist_dout %h after edge N+3, expected %h",
                   sel, addr, bist_dout, expected));
endtask

task automatic test_bist();
  bit [63:0] contents[8][256];           // by macro: working banks, then accumulator banks
  bit [63:0] width;
  bit [31:0] data;
  startup();

  // a pair, then BIST with the first access two cycles later
  bist_idle();
  pair_contents();
  bist_write(0, 7, 64'h0123_4567, '1);
  bist_read(0, 7, 64'h0123_4567);
  reg_read(ADDR_STATUS, data);
  if (!data[STATUS_BIST] || !data[STATUS_CLEAR_BUSY])
    fail($sformatf("STATUS %h in BIST, expected BIST and CLEAR_BUSY set", data));

  // every macro through every port: full words, masked words, other port
  for (int sel = 0; sel < 12; sel++) begin
    int macro;
    int addresses[6];
    macro = sel >= 8 ? sel - 8 : sel;
    width = sel >= 4 && sel < 8 ? '1 : 64'hFFFF_FFFF;
    addresses = '{0, 1, 85, 170, 255, 0};
    addresses[5] = random_range(2, 254);
    foreach (addresses[a]) begin
      bit [63:0] value;
      value = random64() & width;
      bist_write(sel, addresses[a], value, '1);
      contents[macro][addresses[a]] = value;
    end
    foreach (addresses[a])
      bist_read(sel, addresses[a], contents[macro][addresses[a]]);
    foreach (addresses[a]) begin
      bit [63:0] value, mask;
      value = random64() & width;
      mask = random64();
      bist_write(sel, addresses[a], value, mask);
      contents[macro][addresses[a]] = (contents[macro][addresses[a]] & ~mask) | (value & mask & width);
    end
    foreach (addresses[a])
      bist_read(sel < 4 ? sel + 8 : (sel >= 8 ? sel - 8 : sel), addresses[a], contents[macro][addresses[a]]);
  end
  cycles(6);
  bist_march(contents);
  bist_edges(contents);

  // select 12 to 15 reaches no macro, and bist_dout keeps the last read
  for (int sel = 12; sel < 16; sel++)
    bist_write(sel, 85, '0, '1);
  cycles(4);
  if (bist_dout !== bist_last_read)
    fail($sformatf("bist_dout %h did not keep the last read data %h over writes", bist_dout, bist_last_read));
  for (int sel = 0; sel < 8; sel++)
    bist_read(sel, 85, contents[sel][85]);
  cycles(6);

  // leave ones in every accumulator word
  for (int sel = 4; sel < 8; sel++)
    for (int addr = 0; addr < 256; addr++)
      bist_write(sel, addr, '1, '1);
  cycles(4);
  reg_read(ADDR_STATUS, data);
  if (!data[STATUS_BIST] || !data[STATUS_CLEAR_BUSY])
    fail($sformatf("STATUS %h late in BIST, expected BIST and CLEAR_BUSY set", data));
  bist_en = 0;
  cycles(2);
  reg_read(ADDR_STATUS, data);
  if (!data[STATUS_CLEAR_BUSY])
    fail($sformatf("STATUS %h after BIST, expected CLEAR_BUSY set", data));
  wait_clear_done("after BIST");
  expect_quiet("after BIST");
  readout_all();

  // BIST raised during the clear: the clear runs again whole
  bist_en = 1;
  cycles(2);
  for (int addr = 0; addr < 256; addr++)
    bist_write(5, addr, '1, '1);
  bist_en = 0;
  cycles(100);
  bist_en = 1;
  cycles(2);
  for (int addr = 0; addr < 256; addr++)
    bist_write(6, addr, '1, '1);
  bist_en = 0;
  cycles(2);
  wait_clear_done("after BIST during the clear");
  readout_all();

  // BIST stops a running readout: the word on res_data is kept, no more
  send_pair(1);
  source.pause(900);
  sink.hold = 1;
  request_readout(1);
  wait_status_bit(STATUS_RO_ACTIVE, 1, 50, "RO_ACTIVE");
  cycles(20);
  bist_en = 1;
  board.bist_flush();
  cycles(20);
  reg_read(ADDR_STATUS, data);
  if (data[STATUS_RO_ACTIVE] || data[STATUS_RO_PENDING])
    fail($sformatf("STATUS %h: readout still shown after bist_en rose", data));
  sink.expected = 1;
  sink.hold = 0;
  cycles(40);
  if (sink.words.size() > 1)
    fail($sformatf("%0d result words sent after bist_en rose", sink.words.size()));
  sink.abandon();
  bist_en = 0;
  cycles(2);
  wait_clear_done("after BIST stopped a readout");
  readout(1);
  bist_held_last();

  // BIST cancels a pending readout and drops frames without counting them
  send_up(2);
  fork
    send_down(2);
    begin
      cycles(source.span(256) + 2);
      reg_write(ADDR_READOUT, 2);
      reg_read(ADDR_STATUS, data);
      if (!data[STATUS_RO_PENDING])
        note($sformatf("STATUS %h: readout of beam 2 not pending behind its pair", data));
    end
  join
  // the pair is lost before its commit, so PAIRS does not count it
  bist_en = 1;
  board.bist_flush();
  board.pairs--;
  cycles(4);
  board.listening = 0;
  send_up(3);
  board.listening = 1;
  reg_read(ADDR_STATUS, data);
  if (data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE] || data[11:8] != 0)
    fail($sformatf("STATUS %h in BIST: readout or slots still shown", data));
  bist_en = 0;
  cycles(2);
  wait_clear_done("after BIST cancelled a readout");
  check_counters("after BIST cancelled a readout");
  if (sink.taken != 0 && sink.words.size() != 0)
    fail("result words of a cancelled readout");
  readout_all();

  // Functional use stops one edge after bist_en is first sampled high. A bad
  // sample presented with the rise still drops the down frame and frees its
  // up. One presented a cycle later falls in BIST, which frees both without
  // counting them.
  source.set_rate(1, 1);
  for (int lead = 0; lead < 2; lead++) begin
    send_up(0);
    fork
      send_down(0, 256, 100);
      begin
        wait (source.presented == 100 - lead);
        bist_en = 1;
        if (lead == 0)
          cycles(1);
        board.listening = 0;
        board.bist_flush();
      end
    join
    cycles(4);
    bist_en = 0;
    cycles(2);
    wait_clear_done("after BIST rose near a bad sample");
    board.listening = 1;
    check_counters($sformatf("after BIST rose %0d cycles before a bad sample", lead));
  end
  source.set_rate(sample_rate(), 10000);
  bist_in_commit_tail();
  expect_quiet("after BIST");
endtask

// BIST stops a readout whose bin 255 word waits on the port. The word stays
// there, with res_last, and is sent first once the SoC takes words again; it
// ends no later readout, so the next readout sends all 256 words of its beam
// and clears them.
task automatic bist_held_last();
  bit [31:0] data;
  bit [63:0] held;
  int waited;
  send_pair(1);
  send_pair(2);
  drain("before a readout held at bin 255");
  sink.hold = 1;
  sink.release_words = 255;
  sink.release_from = cycle;
  request_readout(1);
  waited = 0;
  while (!(res_valid && res_last && sink.words.size() == 255) && waited < 6000) begin
    cycles(1);
    waited++;
  end
  if (waited == 6000)
    fail($sformatf("the word of bin 255 of beam 1 not held on the port (%0d words taken)", sink.words.size()));
  held = res_data;
  bist_en = 1;
  board.bist_flush();
  cycles(50);
  bist_en = 0;
  cycles(2);
  wait_clear_done("after BIST stopped a readout at bin 255");
  if (!res_valid || !res_last || res_data !== held)
    fail($sformatf("held word of bin 255 not kept over BIST: res_valid %b res_last %b res_data %h, held %h",
                   res_valid, res_last, res_data, held));
  // the held word is owed before the next readout
  sink.abandon();
  sink.expected = 1;
  sink.index = 255;
  send_pair(2);
  drain("after a pair behind a held bin 255");
  request_readout(2);
  cycles(10);
  sink.hold = 0;
  waited = 0;
  while (sink.words.size() == 0 && waited < 6000) begin
    cycles(1);
    waited++;
  end
  if (sink.words.size() == 0 || sink.words[0] !== held) begin
    fail("the held word of bin 255 was not the first word sent after BIST");
    sink.abandon();
    return;
  end
  void'(sink.words.pop_front());
  collect_readout(2, readout_accepted);
  readout(2);
  expect_quiet("after the readout behind a held bin 255");
endtask

// A one-cycle BIST pulse swept across the last fused issue of a pair and the
// drain behind it. Stopped before its last write, the pair is not committed,
// so PAIRS does not count it and PAIR_CYCLES, cleared before, stays 0.
// Committed, it shows in both.
task automatic bist_in_commit_tail();
  bit [31:0] pairs;
  bit [31:0] data;
  for (int offset = commit_time(532); offset < commit_time(560); offset++) begin
    reg_write(ADDR_CLEAR, 1);
    board.clear_counters();
    send_up(2);
    send_down(2);
    cycles(offset);
    bist_en = 1;
    board.bist_flush();
    cycles(1);
    bist_en = 0;
    cycles(2);
    wait_clear_done("after a BIST pulse in a commit");
    reg_read(ADDR_PAIRS, pairs);
    reg_read(ADDR_PAIR_CYCLES, data);
    if (pairs == 0) begin
      board.pairs--;
      if (data != 0)
        fail($sformatf("PAIR_CYCLES reads %h with no pair committed since CLEAR (BIST %0d cycles after the down frame)",
                       data, offset));
    end
    else if (data[15:0] < pair_issue_cycles() || data[15:0] > pair_budget())
      fail($sformatf("PAIR_CYCLES last %0d for a pair committed before BIST", data[15:0]));
    check_counters($sformatf("after a BIST pulse %0d cycles after the last sample", offset));
  end
endtask

// A pair into empty slots leaves the up frame in slot 0 and the down frame
// in slot 1. Read through BIST, the up slot holds the up spectrum after pass
// 3 and the down slot the words of pass 2, since the fused pass writes
// nothing back, and bin k of the beam sits in accumulator bank k mod 4 at
// {beam, k[7:2]}. Ends in BIST.
task automatic pair_contents();
  frame_t up_samples, down_samples;
  bit [31:0] up_words[256], down_words[256];
  spectrum_t up_power, down_power;
  int overflows;
  noise_frame(up_samples, STREAM_TEST);
  noise_frame(down_samples, STREAM_TEST);
  source.send_frame(1, 0, up_samples);
  source.send_frame(1, 1, down_samples);
  drain("pair for the BIST contents");
  frame_words(up_samples, 4, up_words);
  frame_words(down_samples, 3, down_words);
  overflows = 0;
  frame_power(up_samples, up_power, overflows);
  frame_power(down_samples, down_power, overflows);

  bist_en = 1;
  board.bist_flush();
  cycles(2);
  for (int n = 0; n < 256; n++)
    bist_read(working_bank(n), {2'd0, 6'(n >> 2)}, {32'd0, up_words[n]});
  for (int n = 0; n < 256; n++)
    bist_read(8 + working_bank(n), {2'd1, 6'(n >> 2)}, {32'd0, down_words[n]});
  for (int k = 0; k < 256; k++)
    bist_read(4 + k % 4, {2'd1, 6'(k >> 2)}, {12'd0, down_power[k], 12'd0, up_power[k]});
  cycles(6);
endtask

// Every word of every macro written with its own value through one port and
// read through the other, so each write must land at exactly its address. A
// macro enabled with neither read nor write leaves bist_dout as it is.
task automatic bist_march(ref bit [63:0] contents[8][256]);
  bit [63:0] words[256];
  for (int bank = 0; bank < 4; bank++) begin
    for (int pass = 0; pass < 2; pass++) begin
      int write_sel, read_sel;
      write_sel = pass == 0 ? bank : bank + 8;
      read_sel = pass == 0 ? bank + 8 : bank;
      for (int addr = 0; addr < 256; addr++) begin
        words[addr] = {32'd0, 24'(random32()), 8'(addr)};
        bist_write(write_sel, addr, words[addr], '1);
      end
      for (int addr = 0; addr < 256; addr++)
        bist_read(read_sel, addr, words[addr]);
    end
    contents[bank] = words;
    for (int addr = 0; addr < 256; addr++) begin
      words[addr] = {56'(random64()), 8'(addr)};
      bist_write(4 + bank, addr, words[addr], '1);
    end
    for (int addr = 0; addr < 256; addr++)
      bist_read(4 + bank, addr, words[addr]);
    contents[4 + bank] = words;
  end
  cycles(6);
  for (int sel = 0; sel < 12; sel++) begin
    bist_sel = sel;
    bist_men = 1;
    bist_addr = random32();
    cycles(1);
    bist_idle();
  end
  cycles(4);
  if (bist_dout !== bist_last_read)
    fail($sformatf("bist_dout %h did not keep the last read data %h over accesses with neither read nor write",
                   bist_dout, bist_last_read));
endtask

// An access is taken at edge N only if bist_en was sampled high at N, N-1
// and N-2, so the first access after a rise, and after a one-cycle low
// glitch, is the one presented after the second edge. A one-cycle high pulse
// takes no access but still stops functional use and restarts the clear,
// with the root gate closed. Probes go to working bank 0, which no clear
// touches, and are read back at the end. Starts and ends in BIST, with every
// accumulator word cleared.
task automatic bist_edges(ref bit [63:0] contents[8][256]);
  bit [63:0] probes[9];
  bit        landed[9];
  bit [31:0] data;
  landed = '{0, 0, 1, 0, 0, 0, 1, 0, 0};
  foreach (probes[p])
    probes[p] = ~contents[0][16 + p] & 64'hFFFF_FFFF;

  // fall, then rise. The bus registers load only while the pin is high, so
  // each access presented with the pin low is staged a cycle ahead with the
  // memory enable low, and would land if it were taken.
  bist_stage(0, 16, probes[0]);
  bist_en = 0;
  bist_write(0, 16, probes[0], '1);
  cycles(20);
  bist_en = 1;
  cycles(1);
  bist_write(0, 17, probes[1], '1);
  bist_write(0, 18, probes[2], '1);

  // low for one cycle
  cycles(4);
  bist_stage(0, 19, probes[3]);
  bist_en = 0;
  bist_write(0, 19, probes[3], '1);
  bist_en = 1;
  bist_write(0, 20, probes[4], '1);
  bist_write(0, 21, probes[5], '1);
  bist_write(0, 22, probes[6], '1);

  // high for one cycle, after the clear has ended
  cycles(4);
  bist_en = 0;
  cycles(2);
  wait_clear_done("before a one-cycle BIST pulse");
  cycles(10);
  bist_en = 1;
  bist_write(0, 23, probes[7], '1);
  bist_en = 0;
  bist_write(0, 24, probes[8], '1);
  reg_read(ADDR_STATUS, data);
  if (!data[STATUS_CLEAR_BUSY])
    fail($sformatf("STATUS %h after a one-cycle BIST pulse, expected CLEAR_BUSY set", data));

  bist_en = 1;
  cycles(2);
  for (int bank = 4; bank < 8; bank++)
    for (int addr = 0; addr < 256; addr++)
      contents[bank][addr] = 0;
  foreach (probes[p]) begin
    if (landed[p])
      contents[0][16 + p] = probes[p];
    bist_read(0, 16 + p, contents[0][16 + p]);
  end
  cycles(6);
endtask

// RESETS
// Both at their minimum length. The first access after each release is
// presented in the first cycle and must be taken within the stated delay.
task automatic pulse_rst_n();
  bit [31:0] data;
  bit [1:0] resp;
  bit accepted;
  bit register_up;
  longint accept_cycle;
  rst_n = 0;
  board.listening = 0;
  board.reset_compute();
  sink.abandon();
  repeat (16)
    @(posedge clk);
  #(quarter);
  rst_n = 1;
  register_up = aresetn && cycle - aresetn_rose > 20;
  axi.read_timed(ADDR_STATUS, data, resp, accepted, accept_cycle, 1);
  if (!accepted || !register_up || !aresetn)
    return;
  // compute registers leave reset 10 cycles after the release and answer
  // 4 to 5 aclk cycles later; one clk cycle is added for the phase of aclk
  if (accept_cycle + 1 - rst_n_rose < 10 + 2 * 4 || accept_cycle + 1 - rst_n_rose > 10 + 1 + 2 * 5)
    fail_kind("register access after rst_n", $sformatf("STATUS read presented at the release of rst_n taken at clk edge %0d after it",
                   accept_cycle + 1 - rst_n_rose));
  if (resp !== RESP_OKAY || !data[STATUS_CLEAR_BUSY])
    fail($sformatf("first STATUS read after rst_n gave %h (response %b), expected CLEAR_BUSY", data, resp));
endtask

task automatic pulse_aresetn();
  bit [31:0] data;
  bit [1:0] resp;
  bit [1:0] write_resp;
  bit accepted;
  bit write_accepted;
  bit read_free;
  longint accept_cycle;
  longint write_accept_cycle;
  aresetn = 0;
  repeat (8)
    @(posedge aclk);
  #(quarter);
  aresetn = 1;
  read_free = axi.read_idle();
  fork
    axi.read_timed(ADDR_CTRL, data, resp, accepted, accept_cycle, 1);
    axi.write_timed(ADDR_CTRL, 1, write_resp, write_accepted, write_accept_cycle, 1);
  join
  // the first access is taken at the 9th rising edge of aclk after the release
  if (write_accept_cycle + 1 - aresetn_rose != 2 * 9)
    fail_kind("register access after aresetn", $sformatf("CTRL write presented at the release of aresetn taken at aclk edge %0d after it",
                   (write_accept_cycle + 1 - aresetn_rose) / 2));
  if (read_free && accept_cycle + 1 - aresetn_rose != 2 * 9)
    fail_kind("register access after aresetn", $sformatf("CTRL read presented at the release of aresetn taken at aclk edge %0d after it",
                   (accept_cycle + 1 - aresetn_rose) / 2));
  if (resp !== RESP_OKAY || data !== 32'h1)
    fail($sformatf("first CTRL read after aresetn gave %h (response %b), expected the reset value 1", data, resp));
  if (write_resp !== RESP_OKAY)
    fail($sformatf("first CTRL write after aresetn gave response %b", write_resp));
endtask

task automatic pulse_both(input int rst_n_delay, input int aresetn_delay);
  fork
    begin
      cycles(rst_n_delay);
      pulse_rst_n();
    end
    begin
      cycles(aresetn_delay);
      pulse_aresetn();
    end
  join
endtask

// A READOUT or CLEAR write with a reset asserted offset half periods of clk
// after its valids rose, which puts the edge at every point of the crossing.
// The extra eighth of a period keeps the edge off the bench's drive and
// sample points, so that no check races with it.
task automatic reset_during_command(input bit register_reset, input bit clear_command, input int offset);
  bit [1:0] resp;
  bit accepted;
  longint accept_cycle;
  longint reset_cycle;
  string what;
  int beam;
  beam = offset % 4;
  what = $sformatf("%s %0d.%0d clk cycles after the valids of a %s write", register_reset ? "aresetn" : "rst_n",
                   offset / 2, offset % 2 ? 5 : 0, clear_command ? "CLEAR" : "READOUT");
  if (clear_command) begin
    make_drops(1);
    source.pause(10);
  end
  else
    sink.expect_readout();

  fork
    axi.write_timed(clear_command ? ADDR_CLEAR : ADDR_READOUT, clear_command ? 1 : beam, resp, accepted, accept_cycle);
    begin
      aclk_point();
      #(offset * 2 * quarter + quarter / 2);
      reset_cycle = cycle;
      if (register_reset)
        pulse_aresetn();
      else
        pulse_rst_n();
    end
  join
  if (accepted)
    what = {what, $sformatf(" (accepted at cycle %0d, reset at cycle %0d)", accept_cycle, reset_cycle)};
  else
    what = {what, $sformatf(" (not accepted, reset at cycle %0d)", reset_cycle)};

  if (!register_reset) begin
    // a command taken before the compute reset is lost with it
    if (!clear_command && accepted && accept_cycle > rst_n_rose) begin
      sink.expect_readout();
      readout_accepted = accept_cycle;
    end
    wait_clear_done("after rst_n");
    board.listening = 1;
    if (sink.expected != 0)
      collect_readout(beam, readout_accepted);
  end
  // A command accepted at edge N is taken whole if aresetn fell after the
  // edge of clk before N, and ignored whole if it fell before. accept_cycle
  // is N - 1, and the fall came after edge reset_cycle.
  else if (clear_command) begin
    if (accepted && reset_cycle >= accept_cycle)
      board.clear_counters();
  end
  else if (accepted && reset_cycle >= accept_cycle) begin
    // an accepted request completes although its response was dropped
    int waited;
    waited = 0;
    while (sink.words.size() < 256 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (sink.words.size() < 256) begin
      fail($sformatf("%s: the accepted READOUT of beam %0d gave %0d words", what, beam, sink.words.size()));
      sink.abandon();
    end
    else
      collect_readout(beam, accept_cycle);
  end
  else
    sink.abandon();

  source.pause(300);
  if (sink.expected != 0 || sink.words.size() != 0)
    fail($sformatf("%s: readout words left over", what));
  check_counters(what);
  expect_quiet(what);
endtask

task automatic test_resets();
  bit [31:0] data;
  bit [1:0] resp;
  bit done;
  longint accept_cycle;
  longint release_cycle;
  startup();

  // rst_n alone in mid-traffic with a readout running: register domain
  // answers for ID and CTRL, compute registers wait for the release. A
  // dropped frame sets DATA_LOST first, which the reset must clear.
  send_pair(0);
  make_drops(1);
  source.pause(900);
  expect_lost(1, "before rst_n in mid-traffic");
  sink.ready_percent = 30;
  request_readout(0);
  cycles(150);
  fork
    send_up(1);
    begin
      cycles(100);
      fork
        pulse_rst_n();
        begin
          repeat (3)
            aclk_point();
          expect_reg(ADDR_ID, id_value(), '1, "ID during rst_n");
          reg_write(ADDR_CTRL, 1);
          axi.read_timed(ADDR_PAIRS, data, resp, done, accept_cycle);
          if (accept_cycle <= rst_n_rose)
            fail("PAIRS read accepted while the compute domain was in reset");
          if (data !== 0)
            fail($sformatf("PAIRS reads %0d after rst_n", data));
        end
      join
    end
  join
  sink.ready_percent = 100;
  board.listening = 1;
  source.pause(10);
  send_pair(2);
  wait_clear_done("after rst_n in mid-traffic");
  expect_lost(0, "after rst_n in mid-traffic");
  source.pause(600);
  readout_all();
  check_counters("after rst_n in mid-traffic");

  // rst_n in the middle of a commit, twice
  for (int attempt = 0; attempt < 2; attempt++) begin
    send_pair(1);
    cycles(commit_time(440) + 60 * attempt);
    pulse_rst_n();
    wait_clear_done("after rst_n in a commit");
    board.listening = 1;
    readout_all();
    check_counters("after rst_n in a commit");
  end

  // aresetn alone in mid-traffic: the compute domain carries on
  fork
    send_pair(3);
    begin
      cycles(300);
      pulse_aresetn();
    end
    begin
      for (int poll = 0; poll < 8; poll++)
        axi.read(ADDR_STATUS, data, resp, done);
    end
  join
  source.pause(600);
  readout(3);
  check_counters("after aresetn in mid-traffic");

  // ENABLE low is kept by the compute domain during aresetn, and the reset
  // value 1 is taken after it
  reg_write(ADDR_CTRL, 0);
  fork
    begin
      aresetn = 0;
      cycles(4);
      board.listening = 0;
      send_up(0, 6);
      board.listening = 1;
    end
  join
  repeat (8)
    @(posedge aclk);
  #(quarter);
  aresetn = 1;
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after aresetn");
  source.pause(10);
  send_pair(0);
  source.pause(600);
  readout(0);
  check_counters("after aresetn with ENABLE low");

  // a compute command in the first cycle after aresetn
  aresetn = 0;
  repeat (8)
    @(posedge aclk);
  #(quarter);
  aresetn = 1;
  request_readout(1, 1);
  if (readout_accepted + 1 - aresetn_rose != 2 * 9)
    fail($sformatf("READOUT presented at the release of aresetn taken at aclk edge %0d after it",
                   (readout_accepted + 1 - aresetn_rose) / 2));
  collect_readout(1, readout_accepted);

  // samples in the first cycles after rst_n are ignored: a lone down
  // frame there would be counted
  fork
    pulse_rst_n();
    begin
      @(posedge rst_n);
      cycles(2);
      source.send_random(3, 1, amplitude, 3);
    end
  join
  wait_clear_done("after a frame start just after rst_n");
  board.listening = 1;
  check_counters("after a frame start just after rst_n");

  // both together, and overlapping in each order
  send_up(2);
  pulse_both(0, 0);
  wait_clear_done("after both resets");
  board.listening = 1;
  send_pair(2);
  pulse_both(0, 5);
  wait_clear_done("after rst_n then aresetn");
  board.listening = 1;
  send_pair(2);
  pulse_both(7, 0);
  wait_clear_done("after aresetn then rst_n");
  board.listening = 1;
  check_counters("after both resets");
  send_pair(2);
  source.pause(600);
  readout_all();

  // Within 3 aclk cycles of the fall of rst_n, compute-domain registers
  // give no ready, so a read presented then is taken only after the release.
  rst_n = 0;
  board.listening = 0;
  board.reset_compute();
  fork
    begin
      repeat (16)
        @(posedge clk);
      #(quarter);
      rst_n = 1;
      release_cycle = cycle;
    end
    begin
      repeat (3)
        @(posedge aclk);
      #(quarter);
      axi.read_timed(ADDR_STATUS, data, resp, done, accept_cycle);
    end
  join
  if (done && accept_cycle <= release_cycle)
    fail($sformatf("STATUS read presented 3 aclk cycles after rst_n fell was taken at cycle %0d, before the release at %0d",
                   accept_cycle, release_cycle));
  wait_clear_done("after a read in rst_n");
  board.listening = 1;

  // rst_n resets the compute copy of ENABLE, also while aresetn holds the
  // register domain in reset, so a pair sent then is taken
  reg_write(ADDR_CTRL, 0);
  aresetn = 0;
  cycles(10);
  rst_n = 0;
  board.listening = 0;
  board.reset_compute();
  repeat (16)
    @(posedge clk);
  #(quarter);
  rst_n = 1;
  cycles(10 + 256 + 10);
  board.enabled = 1;
  board.listening = 1;
  send_pair(1);
  source.pause(600);
  aresetn = 1;
  cycles(40);
  expect_reg(ADDR_CTRL, 32'h1, '1, "CTRL after aresetn");
  check_counters("after a pair sent with the register domain in reset");
  readout(1);

  // each cycle of a command crossing between the clocks
  for (int offset = 0; offset < 16; offset++)
    reset_during_command(0, 0, offset);
  for (int offset = 0; offset < 16; offset += 2)
    reset_during_command(0, 1, offset);
  for (int offset = 0; offset < 16; offset++)
    reset_during_command(1, 0, offset);
  for (int offset = 0; offset < 16; offset++)
    reset_during_command(1, 1, offset);

  check_counters("after the resets");
  expect_quiet("after the resets");
endtask

// From a random state: random traffic and commands, then resets at random
// points in random order; afterwards the bins hold only later pairs.
task automatic test_resets_random();
  bit [31:0] data;
  bit [1:0] resp;
  bit done;
  startup();
  for (int round = 0; round < 4; round++) begin
    int length;
    int order;
    int delay;
    length = random_range(200, 2500);
    order = random_range(0, 2);
    delay = random_range(0, 12);
    sink.ready_percent = random_range(20, 100);
    board.listening = 0;
    board.lost_unknown();
    sink.accept_all = 1;
    fork
      begin
        cycles(length);
        case (order)
          0: pulse_rst_n();
          1: pulse_both(0, delay);
          default: pulse_both(delay, 0);
        endcase
      end
      begin
        longint started;
        started = cycle;
        while (cycle - started < length) begin
          int choice;
          choice = random_range(0, 9);
          if (choice < 6)
            send_frame_random();
          else if (choice < 8)
            axi.write(ADDR_READOUT, random32(), resp, done);
          else if (choice < 9)
            axi.write(ADDR_CLEAR, random32(), resp, done);
          else
            axi.write(ADDR_CTRL, random_range(0, 3) != 0, resp, done);
        end
      end
    join

    // let a readout requested around the reset finish unchecked
    sink.ready_percent = 100;
    wait_clear_done("after a random reset");
    wait_status_bit(STATUS_RO_PENDING, 0, 20, "RO_PENDING");
    wait_status_bit(STATUS_RO_ACTIVE, 0, 150, "RO_ACTIVE");
    cycles(4);
    sink.accept_all = 0;
    sink.abandon();
    reg_write(ADDR_CTRL, 1);
    board.reset_compute();
    board.listening = 1;
    sink.ready_percent = 80;
    check_counters("after a random reset");
    send_pair(random_range(0, 3));
    source.pause(600);
    readout_all();
    check_counters("after a random reset and one pair");
  end
  expect_quiet("after random resets");
endtask

task automatic send_frame_random();
  int beam;
  bit down;
  int length;
  int bad_index;
  beam = random_range(0, 3);
  down = random32() % 2;
  length = 256;
  if (random_range(0, 3) == 0)
    length = random_range(1, 255);
  bad_index = -1;
  if (random_range(0, 20) == 0)
    bad_index = random_range(0, 255);
  source.send_random(beam, down, 2047, length, bad_index);
endtask

// READOUT REQUEST AND RESPONSE
// A READOUT write accepted at aclk edge N is decided at clk edge N + 1 on
// the state just before it. Each case reads N and the edge of the event it
// meets from the ports and takes the expected response from the two. Edges
// are counted in cycles of clk.
int write_latency;                       // from valids at a drive point to the accepting edge
int last_beam = 0;                       // beam of the last taken request

task automatic readout_write(input int beam, input bit immediate, output bit [1:0] resp, output bit done,
                             output bit accepted, output longint accept_edge);
  longint accept_cycle;
  axi.write_traced(ADDR_READOUT, beam, immediate, resp, done, accepted, accept_cycle);
  accept_edge = accepted ? accept_cycle + 1 : -1;
endtask

function automatic void expect_response(input string what, input bit done, input bit [1:0] resp, input bit taken);
  string wanted;
  wanted = "SLVERR";
  if (taken)
    wanted = "OKAY";
  if (!done)
    fail($sformatf("%s: no write response", what));
  else if (resp !== (taken ? RESP_OKAY : RESP_SLVERR))
    fail($sformatf("%s: response %b, expected %s", what, resp, wanted));
endfunction

// STATUS and READOUT after a request: busy is a readout pending or running
task automatic expect_readout_state(input string what, input bit busy, input int beam);
  bit [31:0] data;
  reg_read(ADDR_STATUS, data);
  if ((data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE]) !== busy && busy)
    fail($sformatf("%s: STATUS %h, expected a readout pending or running", what, data));
  else if ((data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE]) !== busy)
    fail($sformatf("%s: STATUS %h, expected no readout", what, data));
  else if (busy && data[5:4] !== 2'(beam))
    fail($sformatf("%s: STATUS.RO_BEAM is %0d, expected %0d", what, data[5:4], beam));
  expect_reg(ADDR_READOUT, beam, '1, {what, ": READOUT"});
endtask

task automatic expect_no_stream(input string what, input int length);
  longint taken_before;
  taken_before = sink.taken;
  cycles(length);
  if (sink.taken != taken_before || res_valid)
    fail($sformatf("%s: %0d result words sent for an ignored request", what, sink.taken - taken_before));
endtask

task automatic taken_request(input int beam, output longint accept_edge);
  bit [1:0] resp;
  bit done;
  bit accepted;
  sink.expect_readout();
  readout_write(beam, 0, resp, done, accepted, accept_edge);
  expect_response($sformatf("READOUT write of beam %0d with no readout", beam), done, resp, 1);
  last_beam = beam;
endtask

task automatic test_readout_response();
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint start;
  startup();

  // valids presented at a drive point after aclk edge A are accepted at A + write_latency
  aclk_point();
  start = cycle;
  axi.write_traced(ADDR_CTRL, 1, 1, resp, done, accepted, accept_edge);
  write_latency = accept_edge + 1 - start;
  note($sformatf("a write presented after aclk edge A is accepted at edge A + %0d", write_latency));

  response_pending();
  response_running();
  response_readout_end();
  response_bist_rise();
  response_bist_fall();
  for (int offset = 0; offset < 16; offset++)
    response_rst_n(offset, 0);
  for (int delay = 1; delay <= 5; delay++)
    response_rst_n(0, delay);
  for (int offset = 0; offset < 16; offset++)
    response_register_reset(offset, 0);
  response_held_valids();
  response_first_access(1, 0);
  response_first_access(0, 1);
  response_first_access(1, 1);
  for (int offset = 0; offset < 16; offset++)
    response_register_reset(offset, 1);
  cut_write();

  check_counters("after the READOUT responses");
  expect_quiet("after the READOUT responses");
endtask

// A request waits behind the clear that follows BIST. Requests for another
// beam are written back to back, one every 8 cycles of clk, until the
// readout runs. The eight sweeps shift them against the start of the
// readout by one cycle each, so that one is accepted at the edge at which
// it starts. With res_ready high the readout starts 259 cycles before its
// last word is taken.
task automatic response_pending();
  bit covered[int];
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint request_edge;
  longint readout_start;

  for (int shift = 0; shift < 8; shift++) begin
    int beam;
    longint edges[$];
    beam = (shift + 1) % 4;
    bist_en = 1;
    board.bist_flush();
    cycles(4 + shift % 2);
    bist_en = 0;
    cycles(2);
    taken_request(beam, request_edge);
    expect_readout_state("READOUT write during the clear", 1, beam);
    reg_write(ADDR_CTRL, 1);
    cycles(2 * (shift / 2));
    while (sink.words.size() < 4) begin
      readout_write((beam + 1) % 4, 0, resp, done, accepted, accept_edge);
      expect_response($sformatf("READOUT write at edge %0d while beam %0d waits or runs", accept_edge, beam),
                      done, resp, 0);
      edges.push_back(accept_edge);
    end
    expect_readout_state("after READOUT writes to a pending readout", 1, beam);
    collect_readout(beam, request_edge - 1);
    readout_start = sink.last_edge - 259;
      foreach (edges[e])
      covered[edges[e] - readout_start] = 1;
    expect_readout_state("after a pending readout", 0, beam);
  end
  for (int offset = -2; offset <= 2; offset++)
    if (!covered.exists(offset))
      fail($sformatf("no READOUT write was accepted %0d edges from the start of a pending readout", offset));

  // pending behind a complete pair of its beam, with another command taken meanwhile
  send_pair(2);
  taken_request(2, request_edge);
  expect_readout_state("READOUT write behind a complete pair", 1, 2);
  readout_write(0, 0, resp, done, accepted, accept_edge);
  expect_response("READOUT write while beam 2 waits for its pair", done, resp, 0);
  reg_write(ADDR_CLEAR, 1);
  board.clear_counters();
  collect_readout(2, request_edge - 1);
  expect_readout_state("after the readout behind a pair", 0, 2);
  expect_no_stream("READOUT write while beam 2 waits for its pair", 400);
endtask

// In the middle of a readout with the stream held and with it ready
task automatic response_running();
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint request_edge;
  send_pair(1);
  source.pause(900);
  sink.ready_percent = 50;
  taken_request(1, request_edge);
  while (sink.words.size() < 100)
    cycles(1);
  readout_write(3, 0, resp, done, accepted, accept_edge);
  expect_response("READOUT write while a readout runs", done, resp, 0);
  sink.hold = 1;
  cycles(20);
  readout_write(3, 0, resp, done, accepted, accept_edge);
  expect_response("READOUT write while a held readout runs", done, resp, 0);
  expect_readout_state("after READOUT writes to a running readout", 1, 1);
  sink.hold = 0;
  collect_readout(1, request_edge - 1);
  sink.ready_percent = 100;
  expect_no_stream("READOUT writes while a readout runs", 400);
  expect_readout_state("after the running readout", 0, 1);
endtask

// The last word waits on the port and is taken lead edges after the
// accepting edge N. The request is taken if the readout ended before N.
task automatic response_readout_end();
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint request_edge;
  longint start;
  for (int lead = -3; lead <= 3; lead++) begin
    int beam;
    int other;
    bit taken;
    string what;
    beam = (lead + 4) % 4;
    other = (beam + 2) % 4;
    sink.hold = 1;
    sink.release_from = 0;
    sink.release_words = 255;
    taken_request(beam, request_edge);
    while (sink.words.size() < 255)
      cycles(1);
    cycles(8);
    if (res_valid !== 1'b1 || res_last !== 1'b1)
      fail("the last word of a held readout is not waiting on the port");

    aclk_point();
    start = cycle;
    sink.release_from = start + write_latency + lead - 1;
    sink.release_words = 1;
    readout_write(other, 1, resp, done, accepted, accept_edge);
    cycles(4);
    taken = sink.last_edge < accept_edge;
    what = $sformatf("READOUT write accepted at edge %0d, last word of the readout taken at edge %0d", accept_edge,
                     sink.last_edge);
    expect_response(what, done, resp, taken);
    expect_readout_state(what, taken, taken ? other : beam);
    collect_readout(beam, request_edge - 1);
    if (taken) begin
      sink.expect_readout();
      sink.hold = 0;
      collect_readout(other, accept_edge - 1);
      last_beam = other;
    end
    else begin
      sink.hold = 0;
      expect_no_stream(what, 400);
    end
  end
endtask

// bist_en rises lead edges after the accepting edge N. The request is taken
// if bist_en was first sampled high at N or later, and BIST then cancels it.
// Each case starts in the clear after the previous one, so a taken request
// is still pending when BIST comes.
task automatic response_bist_rise();
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint start;
  longint rise_edge;
  bit [31:0] data;
  bist_en = 1;
  board.bist_flush();
  cycles(4);
  for (int lead = -3; lead <= 2; lead++) begin
    int beam;
    bit taken;
    string what;
    beam = (last_beam + 1) % 4;
    bist_en = 0;
    cycles(20);
    aclk_point();
    start = cycle;
    fork
      readout_write(beam, 1, resp, done, accepted, accept_edge);
      begin
        repeat (write_latency + lead - 1)
          cycles(1);
        bist_en = 1;
        rise_edge = cycle + 1;
      end
    join
    board.bist_flush();
    taken = rise_edge >= accept_edge;
    what = $sformatf("READOUT write accepted at edge %0d, bist_en first sampled high at edge %0d", accept_edge, rise_edge);
    expect_response(what, done, resp, taken);
    if (taken)
      last_beam = beam;
    cycles(4);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_BIST] || data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE])
      fail($sformatf("%s: STATUS %h in BIST, expected BIST and no readout", what, data));
    expect_reg(ADDR_READOUT, last_beam, '1, {what, ": READOUT"});
  end
  bist_en = 0;
  cycles(2);
  wait_clear_done("after BIST rose near a READOUT write");
  expect_no_stream("READOUT writes as bist_en rose", 400);
endtask

// bist_en falls lead edges after the accepting edge N. The request is taken
// if bist_en was sampled low at N - 1, and runs after the clear.
task automatic response_bist_fall();
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint start;
  longint fall_edge;
  for (int lead = -3; lead <= 2; lead++) begin
    int beam;
    bit taken;
    string what;
    beam = (last_beam + 1) % 4;
    bist_en = 1;
    board.bist_flush();
    cycles(8);
    aclk_point();
    start = cycle;
    fork
      readout_write(beam, 1, resp, done, accepted, accept_edge);
      begin
        repeat (write_latency + lead - 1)
          cycles(1);
        bist_en = 0;
        fall_edge = cycle + 1;
      end
    join
    taken = fall_edge <= accept_edge - 1;
    what = $sformatf("READOUT write accepted at edge %0d, bist_en first sampled low at edge %0d", accept_edge, fall_edge);
    expect_response(what, done, resp, taken);
    if (taken) begin
      expect_readout_state(what, 1, beam);
      sink.expect_readout();
      collect_readout(beam, accept_edge - 1);
      last_beam = beam;
    end
    else begin
      expect_readout_state(what, 0, last_beam);
      wait_clear_done(what);
      expect_no_stream(what, 400);
    end
  end
endtask

// rst_n falls offset half periods of clk after a READOUT write is presented,
// or the write is presented delay aclk cycles after the fall. Every accepted
// request is taken, and the compute reset then clears it. A write that gets
// no ready until the release is a first access.
task automatic response_rst_n(input int offset, input int delay);
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint fall;
  longint release_edge;
  int beam;
  bit after_release;
  bit taken;
  string what;
  beam = 1 + (offset + delay) % 3;
  sink.expect_readout();
  aclk_point();
  fork
    begin
      repeat (delay)
        aclk_point();
      readout_write(beam, 1, resp, done, accepted, accept_edge);
    end
    begin
      #(offset * 2 * quarter + quarter / 2);
      fall = cycle;
      rst_n = 0;
      board.listening = 0;
      board.reset_compute();
      sink.abandon();
      repeat (16)
        @(posedge clk);
      #(quarter);
      rst_n = 1;
      release_edge = cycle + 1;
    end
  join
  what = $sformatf("READOUT write accepted at edge %0d, rst_n fell after edge %0d", accept_edge, fall);
  if (!accepted) begin
    fail($sformatf("READOUT write presented around the fall of rst_n after edge %0d was not accepted", fall));
    return;
  end
  after_release = accept_edge > release_edge;
  taken = 1;
  expect_response(what, done, resp, taken);
  if (after_release) begin
    expect_readout_state(what, 1, beam);
    sink.expect_readout();
    collect_readout(beam, accept_edge - 1);
    last_beam = beam;
  end
  else begin
    wait_clear_done(what);
    expect_readout_state(what, 0, 0);
    last_beam = 0;
    expect_no_stream(what, 400);
  end
  board.listening = 1;
endtask

// aresetn, alone or with rst_n, falls offset half periods of clk after a
// READOUT write is presented. Its response is dropped. An accepted request
// is taken if aresetn fell after the edge of clk before the accepting edge,
// and ignored if it fell before. With rst_n the compute reset stops it.
task automatic response_register_reset(input int offset, input bit with_compute);
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint fall;
  int beam;
  string what;
  beam = (last_beam + 1) % 4;
  sink.expect_readout();
  aclk_point();
  fork
    readout_write(beam, 1, resp, done, accepted, accept_edge);
    begin
      #(offset * 2 * quarter + quarter / 2);
      fall = cycle;
      aresetn = 0;
      if (with_compute) begin
        rst_n = 0;
        board.listening = 0;
        board.reset_compute();
        sink.abandon();
      end
      repeat (16)
        @(posedge clk);
      #(quarter);
      aresetn = 1;
      rst_n = 1;
    end
  join
  what = $sformatf("READOUT write accepted at edge %0d, aresetn fell after edge %0d", accept_edge, fall);
  if (with_compute)
    what = $sformatf("READOUT write accepted at edge %0d, aresetn and rst_n fell after edge %0d", accept_edge, fall);
  if (done)
    expect_response(what, done, resp, 1);
  if (with_compute) begin
    if (done && accept_edge + 1 > fall)
      fail($sformatf("%s: the response was given after the fall", what));
    wait_clear_done(what);
    expect_readout_state(what, 0, 0);
    last_beam = 0;
    expect_no_stream(what, 400);
    board.listening = 1;
  end
  else if (accepted && fall >= accept_edge - 1) begin
    collect_readout(beam, accept_edge - 1);
    expect_readout_state(what, 0, beam);
    last_beam = beam;
  end
  else begin
    sink.abandon();
    expect_readout_state(what, 0, last_beam);
    expect_no_stream(what, 400);
  end
  expect_reg(ADDR_CTRL, 32'h1, '1, {what, ": CTRL"});
endtask

// A master that takes aresetn on aclk holds its valids up to its first edge
// of aclk after the fall, so the slave's write ready, which closes at that
// edge, accepts the write there. aresetn falls a quarter period of clk after
// edge N + lead of clk, N being the accepting edge: lead -2 is the edge of
// aclk before N, which raised the ready, -1 the edge of clk between them. A
// request accepted at the first edge after the fall is ignored if aresetn
// fell before the edge of clk between (lead -2) and taken whole if it fell
// after it (lead -1); one accepted at the last edge before the fall is taken
// whole (leads 0 and 1).
task automatic response_held_valids();
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  longint start;
  longint fall;
  for (int lead = -2; lead <= 1; lead++) begin
    int beam;
    bit taken;
    string what;
    beam = (last_beam + 1) % 4;
    sink.expect_readout();
    axi.hold_through_reset = 1;
    aclk_point();
    start = cycle;
    fork
      readout_write(beam, 1, resp, done, accepted, accept_edge);
      begin
        repeat (write_latency + lead)
          cycles(1);
        fall = cycle;
        aresetn = 0;
        repeat (16)
          @(posedge clk);
        #(quarter);
        aresetn = 1;
      end
    join
    axi.hold_through_reset = 0;
    what = $sformatf("READOUT write held through the fall of aresetn after edge %0d, accepted at edge %0d", fall,
                     accept_edge);
    if (!accepted || accept_edge != start + write_latency) begin
      fail($sformatf("%s: expected acceptance at edge %0d", what, start + write_latency));
      sink.abandon();
      continue;
    end
    if (done)
      fail($sformatf("%s: a write response was given", what));
    taken = fall >= accept_edge - 1;
    if (taken != (lead >= -1))
      fail($sformatf("%s: the fall came %0d edges of clk from the accepting edge, expected %0d", what,
                     fall - accept_edge, lead));
    wait (aresetn);
    if (taken) begin
      collect_readout(beam, accept_edge - 1);
      expect_readout_state(what, 0, beam);
      last_beam = beam;
    end
    else begin
      sink.abandon();
      expect_readout_state(what, 0, last_beam);
      expect_no_stream(what, 400);
    end
    expect_reg(ADDR_CTRL, 32'h1, '1, {what, ": CTRL"});
  end
endtask

// A READOUT write presented at the release of rst_n, aresetn or both
task automatic response_first_access(input bit compute, input bit register);
  bit [1:0] resp;
  bit done;
  bit accepted;
  longint accept_edge;
  int beam;
  string what;
  beam = (last_beam + 1) % 4;
  what = "first READOUT write after rst_n";
  if (register)
    what = compute ? "first READOUT write after both resets" : "first READOUT write after aresetn";
  aclk_point();
  if (compute) begin
    rst_n = 0;
    board.listening = 0;
    board.reset_compute();
    sink.abandon();
  end
  if (register)
    aresetn = 0;
  repeat (8)
    @(posedge aclk);
  #(quarter);
  rst_n = 1;
  aresetn = 1;
  sink.expect_readout();
  readout_write(beam, 1, resp, done, accepted, accept_edge);
  expect_response(what, done, resp, 1);
  if (register && !compute && accept_edge - aresetn_rose != 2 * 9)
    fail($sformatf("%s: accepted at aclk edge %0d after the release", what, (accept_edge - aresetn_rose) / 2));
  if (compute)
    expect_reg(ADDR_STATUS, 32'h1 << STATUS_CLEAR_BUSY | 32'h1 << STATUS_RO_PENDING,
               32'h1 << STATUS_CLEAR_BUSY | 32'h1 << STATUS_RO_PENDING, {what, ": STATUS"});
  expect_readout_state(what, 1, beam);
  collect_readout(beam, accept_edge - 1);
  last_beam = beam;
  board.listening = 1;
  expect_no_stream(what, 400);
endtask

// A READOUT WRITE CUT BY ARESETN
// A master reset by the same aresetn drops its valids as aresetn falls, so
// at an edge the valids can change within the edge's aperture. The slave
// registers the write at the edge that raises its ready, R, and accepts it
// at the next edge of aclk, N, from those copies alone. Two cases, each
// with aresetn falling 20 ps before the edge and both valids unknown from
// then to 20 ps after it:
// - at R, with READOUT = 3: the ready that R raises is closed by the early
//   reset as R takes it, so nothing is accepted and the command is ignored
//   whole: READOUT still reads 1 and no readout starts;
// - at N, with READOUT = 2 and the valids held high through R: N accepts
//   the write as R registered it, and the compute domain, which sees the
//   register domain up until two edges of clk after the fall, takes it at
//   the next edge of clk: the readout of beam 2 runs whole and READOUT
//   reads 2.
// The result stream and the AXI outputs must stay known throughout. Only
// four-state simulation of a netlist gives the unknown registers that the
// valids leave behind. The case ends test=readout_response, and
// test=cut_write runs it alone, on a netlist too.
bit watch_unknown = 0;
int unknown_samples = 0;

always begin
  @(posedge clk);
  #(quarter);
  if (watch_unknown && ($isunknown({res_valid, res_last, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})
                        || res_valid === 1'b1 && $isunknown(res_data)
                        || axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp}))) begin
    if (unknown_samples == 0)
      fail($sformatf("unknown at the ports after the cut write: res_valid %b res_last %b awready %b wready %b bvalid %b arready %b rvalid %b rdata %h",
                     res_valid, res_last, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_rdata));
    unknown_samples++;
  end
end

task automatic test_cut_write();
  startup();
  cut_write();
endtask

task automatic cut_write();
  longint request_edge;
  bit [31:0] data;
  taken_request(1, request_edge);
  collect_readout(1, request_edge - 1);
  expect_reg(ADDR_READOUT, 32'h1, '1, "READOUT after the readout of beam 1");
  watch_unknown = 1;

  // edge R is the next rising edge of aclk after the drive point, 7
  // quarters of a clk period on
  aclk_point();
  axi.axi_awaddr = ADDR_READOUT;
  axi.axi_wdata = 32'h3;
  axi.axi_wstrb = 4'hF;
  axi.axi_awvalid = 1;
  axi.axi_wvalid = 1;
  #(7 * quarter - 0.020);
  aresetn = 0;
  axi.axi_awvalid = 1'bx;
  axi.axi_wvalid = 1'bx;
  #(0.040);
  axi.axi_awvalid = 0;
  axi.axi_wvalid = 0;
  #(5 * quarter);
  if (axi_awready !== 1'b0 || axi_wready !== 1'b0)
    fail($sformatf("the write ready after aresetn fell at the edge that would raise it: awready %b wready %b",
                   axi_awready, axi_wready));
  repeat (16)
    @(posedge clk);
  #(quarter);
  aresetn = 1;
  repeat (24)
    aclk_point();
  expect_reg(ADDR_READOUT, 32'h1, '1, "READOUT after the write cut at the edge that raises the ready");
  reg_read(ADDR_STATUS, data);
  if (data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE])
    fail($sformatf("STATUS %h after the write cut at the edge that raises the ready shows a readout", data));
  expect_no_stream("READOUT write cut by aresetn at the edge that raises the ready", 600);

  // the valids at a drive point; the ready rises at the next edge of aclk, R
  sink.expect_readout();
  aclk_point();
  axi.axi_awaddr = ADDR_READOUT;
  axi.axi_wdata = 32'h2;
  axi.axi_wstrb = 4'hF;
  axi.axi_awvalid = 1;
  axi.axi_wvalid = 1;
  aclk_point();
  if (axi_awready !== 1'b1 || axi_wready !== 1'b1)
    fail("the write ready did not rise one cycle of aclk after the valids");

  // edge N is the next rising edge of aclk, 7 quarters of a clk period on
  request_edge = cycle + 2;
  #(7 * quarter - 0.020);
  aresetn = 0;
  axi.axi_awvalid = 1'bx;
  axi.axi_wvalid = 1'bx;
  #(0.040);
  axi.axi_awvalid = 0;
  axi.axi_wvalid = 0;
  repeat (16)
    @(posedge clk);
  #(quarter);
  aresetn = 1;
  collect_readout(2, request_edge - 1);
  last_beam = 2;
  repeat (24)
    aclk_point();
  expect_reg(ADDR_READOUT, 32'h2, '1, "READOUT after the write cut at its accepting edge");
  reg_read(ADDR_STATUS, data);
  if (data[STATUS_RO_PENDING] || data[STATUS_RO_ACTIVE])
    fail($sformatf("STATUS %h after the readout of the write cut at its accepting edge shows a readout", data));
  expect_no_stream("after the readout of the write cut at its accepting edge", 600);
  expect_quiet("after the cut write");
  check_counters("after the cut write");
  watch_unknown = 0;
  note($sformatf("%0d cycles with unknowns at the ports after the cut write", unknown_samples));
endtask
