`timescale 1ns/1ps

module spa_tb_scoreboard (
  input  logic        clk,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_frame_start,
  input  logic [1:0]  smp_beam,
  input  logic        smp_down,
  input  logic        smp_bad,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic [31:0] axi_rdata
);

  import spa_tb_pkg::*;

  // Cycles before an AXI acceptance in which a completed pair may still be
  // unseen by frame control (sample input register and toggle copy).
  localparam int SEEN_SLACK = 8;

  // Cycles from the sample that causes a drop to the edge from which
  // STATUS.DATA_LOST must show it (input register, drop pulse, flag).
  localparam int LOST_SLACK = 8;

  // CONTROL FROM THE TEST
  bit listening = 0;                     // frame starts are taken by the block
  bit enabled = 1;                       // CTRL.ENABLE
  bit verbose = 0;
  int no_slot = 0;                       // frame starts that will find no free slot

  // EXPECTED COUNTERS (unsaturated)
  longint pairs = 0;
  longint frame_drops = 0;
  longint pair_drops = 0;
  longint overflows = 0;

  // EXPECTED DATA_LOST
  bit     data_lost = 0;
  longint lost_from = 0;                 // reads accepted before this edge may show the previous value
  bit     lost_known = 1;                // 0 while the test cannot tell which drops were counted

  // FRAME BEING FILLED
  bit        filling = 0;
  bit        dropped;
  bit        down;
  bit [1:0]  beam;
  int        count;
  frame_t    samples;
  bit        has_partner;
  spectrum_t partner;

  // UP FRAME WAITING FOR ITS DOWN
  bit        up_waiting = 0;
  bit [1:0]  up_beam;
  spectrum_t up_power;

  // COMPLETE PAIRS NOT YET READ OUT
  spectrum_t pending_up[$];
  spectrum_t pending_down[$];
  int        pending_beam[$];
  longint    pending_done[$];

  initial
    verbose = $test$plusargs("verbose");

  always begin
    @(posedge clk);
    #(3 * quarter);
    if (listening && smp_valid === 1'b1)
      take_sample();
  end

  function automatic void take_sample();
    if (smp_frame_start && !enabled)
      ignored_start();
    else if (smp_frame_start)
      frame_start();
    else if (filling)
      add_sample();
  endfunction

  // A frame start with ENABLE low still ends the frame before it and frees
  // a waiting up frame
  function automatic void ignored_start();
    if (filling && !dropped)
      drop_current();
    filling = 0;
    if (up_waiting)
      count_pair_drop();
    up_waiting = 0;
  endfunction

  function automatic void drop_current();
    count_frame_drop();
    dropped = 1;
    if (down && has_partner)
      count_pair_drop();
  endfunction

  // Every counted drop sets DATA_LOST, a drop at a saturated counter too
  function automatic void count_frame_drop();
    frame_drops++;
    lost_set();
  endfunction

  function automatic void count_pair_drop();
    pair_drops++;
    lost_set();
  endfunction

  function automatic void lost_set();
    if (!data_lost) begin
      data_lost = 1;
      lost_from = cycle + LOST_SLACK;
    end
  endfunction

  function automatic void frame_start();
    bit partner_found;

    // frame cut short
    if (filling && !dropped)
      drop_current();
    filling = 0;

    // pairing with the previous frame start
    partner_found = up_waiting && smp_down && up_beam == smp_beam;
    if (up_waiting && !partner_found)
      count_pair_drop();
    up_waiting = 0;
    if (smp_down && !partner_found) begin
      count_frame_drop();
      return;
    end

    // slot
    if (no_slot > 0) begin
      no_slot--;
      count_frame_drop();
      if (partner_found)
        count_pair_drop();
      return;
    end

    filling = 1;
    dropped = 0;
    down = smp_down;
    beam = smp_beam;
    count = 0;
    has_partner = partner_found;
    if (partner_found)
      partner = up_power;
    add_sample();
  endfunction

  function automatic void add_sample();
    samples[count] = {smp_i, smp_q};
    if (smp_bad && !dropped)
      drop_current();
    count++;
    if (count == 256) begin
      filling = 0;
      if (!dropped)
        complete();
    end
  endfunction

  function automatic void complete();
    spectrum_t power;
    int saturated;
    saturated = 0;
    frame_power(samples, power, saturated);
    overflows += saturated;
    if (verbose) begin
      bit [31:0] sum;
      sum = 0;
      foreach (samples[n])
        sum = sum * 31 + samples[n];
      note($sformatf("frame of beam %0d complete (down %b), samples hash %h", beam, down, sum));
    end
    if (!down) begin
      up_waiting = 1;
      up_beam = beam;
      up_power = power;
      return;
    end
    pending_up.push_back(partner);
    pending_down.push_back(power);
    pending_beam.push_back(beam);
    pending_done.push_back(cycle);
    pairs++;
  endfunction

  // EVENTS
  // BIST frees every slot and leaves the bins to be cleared
  function automatic void bist_flush();
    forget_frames();
    pending_up.delete();
    pending_down.delete();
    pending_beam.delete();
    pending_done.delete();
  endfunction

  // rst_n loses every frame, bin and counter
  function automatic void reset_compute();
    bist_flush();
    clear_counters();
  endfunction

  function automatic void forget_frames();
    filling = 0;
    up_waiting = 0;
    no_slot = 0;
  endfunction

  // CLEAR takes effect before its response, and the compute reset at once
  function automatic void clear_counters();
    pairs = 0;
    frame_drops = 0;
    pair_drops = 0;
    overflows = 0;
    lost_settle(0);
  endfunction

  // While the test cannot tell which drops are counted
  function automatic void lost_unknown();
    lost_known = 0;
  endfunction

  function automatic void lost_settle(input bit value);
    data_lost = value;
    lost_from = cycle;
    lost_known = 1;
  endfunction

  // STATUS READS
  // DATA_LOST of every STATUS read is compared with the flag as predicted at
  // the edge that accepts the read. Address bits 1:0 are ignored.
  bit     status_owed = 0;
  bit     lost_compared;
  bit     lost_expected;
  longint status_accepted;
  int     status_reads = 0;
  int     status_open = 0;               // reads inside a window, not compared

  always begin
    @(posedge aclk);
    #(7 * quarter);
    if (!aresetn)
      status_owed = 0;
    else begin
      if (status_owed && axi_rvalid && axi_rready) begin
        status_owed = 0;
        status_reads++;
        if (!lost_compared)
          status_open++;
        else if (axi_rdata[STATUS_DATA_LOST] !== lost_expected)
          fail_kind("DATA_LOST", $sformatf("STATUS read accepted at edge %0d gives %h, DATA_LOST expected %b",
                                           status_accepted, axi_rdata, lost_expected));
      end
      if (axi_arvalid && axi_arready) begin
        status_owed = axi_araddr[7:2] == ADDR_STATUS[7:2];
        status_accepted = cycle + 1;
        lost_expected = data_lost;
        lost_compared = lost_known && status_accepted >= lost_from;
      end
    end
  end

  // READOUT CHECK
  // Callers queue a finished readout and wait, so the check has one caller.
  typedef struct {
    int               beam;
    bit [255:0][63:0] words;
    longint           accepted;
    longint           first_word;
  } readout_t;

  readout_t readout_queue[$];
  int       readout_tickets = 0;
  int       readouts_checked = 0;
  event     readout_queued;
  event     readout_checked;

  task automatic submit_readout(input int which_beam, input bit [255:0][63:0] words, input longint accepted,
                                input longint first_word);
    int ticket;
    ticket = readout_tickets++;
    readout_queue.push_back('{which_beam, words, accepted, first_word});
    -> readout_queued;
    while (readouts_checked <= ticket)
      @(readout_checked);
  endtask

  initial forever begin
    readout_t job;
    while (readout_queue.size() == 0)
      @(readout_queued);
    job = readout_queue.pop_front();
    check_readout(job.beam, job.words, job.accepted, job.first_word);
    readouts_checked++;
    -> readout_checked;
  end

  // Pairs done before the request was accepted must be in the readout, pairs
  // done after its first word must not. Between the two, either is legal,
  // but a pair is always in it whole and the order of commits is kept.
  function automatic void check_readout(int which_beam, bit [255:0][63:0] words, longint accepted, longint first_word);
    int members[$];
    int least, most, chosen;
    foreach (pending_beam[p])
      if (pending_beam[p] == which_beam)
        members.push_back(p);
    least = 0;
    most = 0;
    foreach (members[m]) begin
      if (pending_done[members[m]] < accepted - SEEN_SLACK)
        least = m + 1;
      if (pending_done[members[m]] < first_word)
        most = m + 1;
    end

    chosen = -1;
    for (int candidate = least; candidate <= most && chosen < 0; candidate++) begin
      bit agrees;
      agrees = 1;
      for (int k = 0; k < 256 && agrees; k++)
        if (words[k] !== expected_word(members, candidate, k))
          agrees = 0;
      if (agrees)
        chosen = candidate;
    end

    if (chosen < 0) begin
      int shown;
      shown = 0;
      fail($sformatf("readout of beam %0d agrees none of its pair sums (%0d to %0d of %0d pending pairs)",
                     which_beam, least, most, members.size()));
      for (int k = 0; k < 256 && shown < 6; k++) begin
        bit [63:0] wanted;
        wanted = expected_word(members, least, k);
        if (words[k] !== wanted) begin
          $display("      bin %3d: got down %h up %h, expected down %h up %h", k,
                   words[k][63:32], words[k][31:0], wanted[63:32], wanted[31:0]);
          shown++;
        end
      end
      chosen = least;
    end
    else if (most > least)
      note($sformatf("readout of beam %0d holds %0d pairs (%0d to %0d allowed)", which_beam, chosen, least, most));
    if (verbose) begin
      int nonzero;
      nonzero = 0;
      for (int k = 0; k < 256; k++)
        nonzero += words[k] != 0;
      note($sformatf("readout of beam %0d: %0d pairs, %0d nonzero words", which_beam, chosen, nonzero));
    end

    for (int m = chosen - 1; m >= 0; m--) begin
      pending_up.delete(members[m]);
      pending_down.delete(members[m]);
      pending_beam.delete(members[m]);
      pending_done.delete(members[m]);
    end
  endfunction

  function automatic bit [63:0] expected_word(int members[$], int included, int k);
    longint up_sum, down_sum;
    up_sum = 0;
    down_sum = 0;
    for (int m = 0; m < included; m++) begin
      up_sum += pending_up[members[m]][k];
      down_sum += pending_down[members[m]][k];
    end
    return {saturate(down_sum), saturate(up_sum)};
  endfunction

endmodule
