// Framer: Hann window, write groups in bank order and the write FIFO.
module spa_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [11:0]  sample_i,
  input  logic [11:0]  sample_q,
  input  logic         accept_valid,
  input  logic [1:0]   accept_slot,
  input  logic [7:0]   accept_index,
  input  logic         accept_last,
  input  logic         engine_a_busy,
  input  logic         engine_b_busy,
  output logic         group_valid,
  output logic         group_port,
  output logic [7:0]   group_addr,
  output logic [127:0] group_data,
  output logic         fifo_full,
  output logic         busy,
  output logic         frame_written,
  output logic [1:0]   frame_written_slot
);

  localparam int DEPTH = 8;

  // SAMPLE ALIGNMENT
  logic [11:0] held_i;
  logic [11:0] held_q;

  always_ff @(posedge clk) begin
    held_i <= sample_i;
    held_q <= sample_q;
  end

  // WINDOW LOOKUP
  logic [15:0] coefficient;
  logic [15:0] window_coefficient;
  logic [11:0] window_i;
  logic [11:0] window_q;
  logic [1:0]  window_slot;
  logic [7:0]  window_index;
  logic        window_last;
  logic        window_valid;

  spa_hann_rom u_hann_rom (
    .index       (accept_index),
    .coefficient (coefficient)
  );

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      window_coefficient <= coefficient;
      window_i <= held_i;
      window_q <= held_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_slot <= 2'd0;
      window_index <= 8'd0;
      window_last <= 1'b0;
    end else begin
      window_valid <= accept_valid && !flush;
      if (accept_valid) begin
        window_slot <= accept_slot;
        window_index <= accept_index;
        window_last <= accept_last;
      end
    end
  end

  // WINDOW MULTIPLY
  // Bits 27:12 of the rounded product cannot overflow because it spans -32767 to 32751 after the shift.
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [28:0] rounded_i;
  logic signed [28:0] rounded_q;
  logic [31:0]        windowed;
  logic [1:0]         bank;

  assign product_i = $signed(window_i) * $signed({1'b0, window_coefficient});
  assign product_q = $signed(window_q) * $signed({1'b0, window_coefficient});
  assign rounded_i = product_i + 29'sd2048;
  assign rounded_q = product_q + 29'sd2048;
  assign windowed = {rounded_i[27:12], rounded_q[27:12]};

  // bank of sample n is its base-4 digit sum mod 4
  assign bank = window_index[7:6] + window_index[5:4] + window_index[3:2] + window_index[1:0];

  // GROUP ASSEMBLY
  logic [31:0] group_word [4];
  logic        group_ready;
  logic [7:0]  group_address;
  logic        group_last;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (window_valid && bank == 2'(b)) begin
        group_word[b] <= windowed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ready <= 1'b0;
      group_address <= 8'd0;
      group_last <= 1'b0;
    end else begin
      group_ready <= window_valid && (window_index[1:0] == 2'd3) && !flush;
      if (window_valid) begin
        group_address <= {window_slot, window_index[7:2]};
        group_last <= window_last;
      end
    end
  end

  // WRITE FIFO
  logic [127:0] fifo_data [DEPTH];
  logic [7:0]   fifo_address [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fifo_count;
  logic         fifo_empty;
  logic         push;
  logic         pop;

  assign push = group_ready && !flush;
  assign pop = group_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= {group_word[3], group_word[2], group_word[1], group_word[0]};
      fifo_address[write_pointer] <= group_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_last <= '0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else if (flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        fifo_last[write_pointer] <= group_last;
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  assign fifo_empty = (fifo_count == 4'd0);
  assign fifo_full = (fifo_count == 4'(DEPTH));

  // PORT CHOICE
  assign group_valid = !fifo_empty && !flush && (!engine_a_busy || !engine_b_busy);
  assign group_port = engine_a_busy;
  assign group_addr = fifo_address[read_pointer];
  assign group_data = fifo_data[read_pointer];

  // FRAME WRITTEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_written <= 1'b0;
      frame_written_slot <= 2'd0;
    end else begin
      frame_written <= pop && fifo_last[read_pointer];
      if (pop) begin
        frame_written_slot <= fifo_address[read_pointer][7:6];
      end
    end
  end

  assign busy = accept_valid || window_valid || group_ready || !fifo_empty || frame_written;

  // ASSERTIONS
`ifndef SYNTHESIS
  // RESET SEEN
  // Registers start random in simulation, so the checks start one edge after
  // the first edge that samples the reset asserted, once every register holds
  // its reset value. Both flags start at 0 whatever the start state.
  bit reset_sampled = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_sampled;
    if (rst_n === 1'b0) begin
      reset_sampled <= 1'b1;
    end
  end

  a_fifo_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (push && fifo_full) |-> pop);
  a_fifo_bound: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fifo_count <= 4'(DEPTH));
  a_full_gets_port: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || flush)
    fifo_full |-> group_valid);
`endif

endmodule
