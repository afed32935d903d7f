`timescale 1ns/1ps

module spa_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic        res_last
);

  import spa_tb_pkg::*;

  // BACK-PRESSURE
  int ready_percent = 100;
  bit hold = 0;                          // res_ready low whatever the percentage
  int release_words = 0;                 // words still taken while held
  longint release_from = 0;              // first cycle of that release

  // RECEIVED WORDS
  bit [63:0] words[$];
  int expected = 0;                      // words still owed by requested readouts
  bit accept_all = 0;                    // count words of unchecked readouts
  int index = 0;                         // bin of the next word
  longint taken = 0;
  longint first_offer;                   // cycle in which bin 0 was first offered
  longint last_edge = -1;                // clk edge that took the last word with res_last
  bit stray_reported = 0;

  // previous sample point
  bit        was_waiting = 0;
  bit        was_idle = 0;
  bit [63:0] held_data;
  bit        held_last;

  initial res_ready = 0;

  function automatic void expect_readout();
    expected += 256;
    stray_reported = 0;
  endfunction

  // A readout cut short by BIST or reset
  function automatic void abandon();
    expected = 0;
    index = 0;
    words.delete();
  endfunction

  always begin
    @(posedge clk);
    #(quarter);
    res_ready = !hold && random_range(1, 100, STREAM_SINK) <= ready_percent;
    if (hold && release_words > 0 && cycle >= release_from)
      res_ready = 1;
    #(2 * quarter);
    check();
  end

  // Values here are those at the coming rising edge
  function automatic void check();
    if (!rst_n) begin
      if (res_valid)
        fail("res_valid high while rst_n is low");
      was_waiting = 0;
      was_idle = 0;
      return;
    end

    // between words the port keeps the last word and its res_last
    if (was_idle && !res_valid && (res_data !== held_data || res_last !== held_last))
      fail_kind("idle result port", $sformatf("res_data or res_last changed with res_valid low: %h %b then %h %b",
                                             held_data, held_last, res_data, res_last));

    if (was_waiting) begin
      if (!res_valid)
        fail($sformatf("res_valid fell before its word was taken (bin %0d)", index));
      else if (res_data !== held_data || res_last !== held_last)
        fail($sformatf("res_data changed while waiting for res_ready (bin %0d): %h then %h",
                       index, held_data, res_data));
    end

    if (res_valid && !was_waiting && index == 0)
      first_offer = cycle;
    was_waiting = res_valid && !res_ready;
    was_idle = !res_valid;
    held_data = res_data;
    held_last = res_last;

    if (res_valid && res_ready) begin
      taken++;
      if (res_last)
        last_edge = cycle + 1;
      if (hold && release_words > 0)
        release_words--;
      if (accept_all) begin
        if (res_last !== (index == 255))
          fail($sformatf("res_last is %b with the word of bin %0d", res_last, index));
        index = (index + 1) % 256;
        return;
      end
      if (expected == 0) begin
        if (!stray_reported)
          fail($sformatf("result word %h sent with no readout requested", res_data));
        stray_reported = 1;
        return;
      end
      if (res_last !== (index == 255))
        fail($sformatf("res_last is %b with the word of bin %0d", res_last, index));
      words.push_back(res_data);
      expected--;
      index = (index + 1) % 256;
    end
  endfunction

endmodule
