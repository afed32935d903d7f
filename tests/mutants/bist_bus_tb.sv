// BIST bus to the eight macros: each access reaches the macro pins as presented.
module bist_bus_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // BIST UNIT
  logic         rst_n;
  logic         bist_en;
  logic         bist_en_q;
  logic [3:0]   bist_sel;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [63:0]  bist_bm;
  logic         bist_active;
  logic [3:0]   wm_a_men;
  logic [3:0]   wm_b_men;
  logic [3:0]   acc_men;
  logic         wen;
  logic         ren;
  logic [7:0]   addr;
  logic [63:0]  din;
  logic [63:0]  bm;
  logic [127:0] wm_a_q;
  logic [127:0] wm_b_q;
  logic [255:0] acc_q;
  logic [63:0]  bist_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  spa_bist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_en_q   (bist_en_q),
    .bist_sel    (bist_sel),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_active (bist_active),
    .wm_a_men    (wm_a_men),
    .wm_b_men    (wm_b_men),
    .acc_men     (acc_men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .din         (din),
    .bm          (bm),
    .wm_a_q      (wm_a_q),
    .wm_b_q      (wm_b_q),
    .acc_q       (acc_q),
    .bist_dout   (bist_dout)
  );

  // MACROS
  // The kit's models behind the block's own wrappers, functional ports idle.
  for (genvar b = 0; b < 4; b++) begin : g_wm
    spa_wm_ram u_wm_ram (
      .clk         (clk),
      .a_men       (1'b0),
      .a_wen       (1'b0),
      .a_ren       (1'b0),
      .a_addr      (8'd0),
      .a_din       (32'd0),
      .a_q         (wm_a_q[32*b +: 32]),
      .b_men       (1'b0),
      .b_wen       (1'b0),
      .b_ren       (1'b0),
      .b_addr      (8'd0),
      .b_din       (32'd0),
      .b_q         (wm_b_q[32*b +: 32]),
      .bist_en     (bist_active),
      .a_bist_men  (wm_a_men[b]),
      .a_bist_wen  (wen),
      .a_bist_ren  (ren),
      .a_bist_addr (addr),
      .a_bist_din  (din[31:0]),
      .a_bist_bm   (bm[31:0]),
      .b_bist_men  (wm_b_men[b]),
      .b_bist_wen  (wen),
      .b_bist_ren  (ren),
      .b_bist_addr (addr),
      .b_bist_din  (din[31:0]),
      .b_bist_bm   (bm[31:0])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_acc
    spa_acc_ram u_acc_ram (
      .clk       (clk),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (64'd0),
      .q         (acc_q[64*b +: 64]),
      .bist_en   (bist_active),
      .bist_men  (acc_men[b]),
      .bist_wen  (wen),
      .bist_ren  (ren),
      .bist_addr (addr),
      .bist_din  (din),
      .bist_bm   (bm)
    );
  end

  // REFERENCE
  // Ports by bist_sel: 0 to 3 working bank port A, 4 to 7 accumulator bank,
  // 8 to 11 working bank port B. Memories by bank: 0 to 3 working, 4 to 7
  // accumulator. held is what a port's DOUT holds, known after its first read.
  typedef struct packed {
    logic        en;
    logic [3:0]  sel;
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } access_t;

  logic [63:0] memory [8][256];
  logic [63:0] held [12];
  logic [11:0] held_known = '0;
  logic [63:0] held_before [12];
  logic [11:0] held_known_before = '0;
  access_t     sampled = '0;
  logic [63:0] readback [3];
  logic [2:0]  readback_due = '0;

  function automatic int bank_of(input logic [3:0] sel);
    return sel >= 8 ? int'(sel) - 8 : int'(sel);
  endfunction

  function automatic logic [63:0] port_q(input int port);
    if (port < 4) begin
      return {32'd0, wm_a_q[32*port +: 32]};
    end else if (port < 8) begin
      return acc_q[64*(port - 4) +: 64];
    end
    return {32'd0, wm_b_q[32*(port - 8) +: 32]};
  endfunction

  // The pins are sampled at edge N, the macro acts at N+1, its DOUT is
  // captured at N+2 and bist_dout loads at N+3.
  always @(posedge clk) begin
    logic [63:0] width_mask;
    logic [63:0] written;

    held_before = held;
    held_known_before = held_known;
    readback_due = {readback_due[1:0], 1'b0};
    readback[2] = readback[1];
    readback[1] = readback[0];

    if (rst_n && sampled.en && sampled.men && sampled.sel < 12) begin
      width_mask = (sampled.sel >= 4 && sampled.sel < 8) ? '1 : 64'h0000_0000_ffff_ffff;
      written = (memory[bank_of(sampled.sel)][sampled.addr] & ~sampled.bm) | (sampled.din & sampled.bm);
      if (sampled.wen) begin
        memory[bank_of(sampled.sel)][sampled.addr] = written & width_mask;
      end
      if (sampled.ren) begin
        held[sampled.sel] = (sampled.wen ? written : memory[bank_of(sampled.sel)][sampled.addr]) & width_mask;
        held_known[sampled.sel] = 1'b1;
        readback[0] = held[sampled.sel];
        readback_due[0] = 1'b1;
      end
    end

    sampled = '{en: bist_en, sel: bist_sel, men: bist_men, wen: bist_wen, ren: bist_ren,
                addr: bist_addr, din: bist_din, bm: bist_bm};
  end

  // CHECKS
  int bus_errors = 0;
  int held_errors = 0;
  int readback_errors = 0;
  int reads_checked = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n && sampled.en) begin
      if (ren !== sampled.ren || wen !== sampled.wen || addr !== sampled.addr || din !== sampled.din
          || bm !== sampled.bm) begin
        if (bus_errors == 0) begin
          $display("cycle %0d: macro pins wen %b ren %b addr %h for an access presented with wen %b ren %b addr %h",
                   cycle, wen, ren, addr, sampled.wen, sampled.ren, sampled.addr);
        end
        bus_errors++;
      end
    end
    for (int port = 0; port < 12; port++) begin
      if (held_known_before[port] && port_q(port) !== held_before[port]) begin
        if (held_errors == 0) begin
          $display("cycle %0d: macro port %0d gives %h, which no read returned; %h was read last",
                   cycle, port, port_q(port), held_before[port]);
        end
        held_errors++;
      end
    end
    if (readback_due[2]) begin
      reads_checked++;
      if (bist_dout !== readback[2]) begin
        if (readback_errors == 0) begin
          $display("cycle %0d: bist_dout %h, %h expected", cycle, bist_dout, readback[2]);
        end
        readback_errors++;
      end
    end
  end

  // STIMULUS
  task automatic present(input int sel, input bit men, input bit write, input bit read, input int address,
                         input logic [63:0] data, input logic [63:0] mask);
    bist_sel = 4'(sel);
    bist_men = men;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 8'(address);
    bist_din = data;
    bist_bm = mask;
    @(negedge clk);
  endtask

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n = 1'b0;
    bist_en = 1'b0;
    present(15, 0, 0, 0, 0, '0, '0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    bist_en = 1'b1;
    repeat (3) @(negedge clk);

    // fill eight words of every macro
    for (int sel = 0; sel < 8; sel++) begin
      for (int address = 0; address < 8; address++) begin
        present(sel, 1, 1, 0, address, {$urandom, $urandom}, '1);
      end
    end

    // a read on every port, then writes behind it with bist_ren low
    for (int sel = 0; sel < 12; sel++) begin
      present(sel, 1, 0, 1, sel % 8, {$urandom, $urandom}, '1);
      present(sel, 1, 1, 0, (sel + 3) % 8, {$urandom, $urandom}, '1);
      present(sel, 1, 0, 0, (sel + 5) % 8, {$urandom, $urandom}, '1);
    end

    // random accesses, write-through reads among them
    for (int count = 0; count < 600; count++) begin
      present($urandom_range(15), $urandom_range(9) != 0, $urandom_range(1), $urandom_range(1), $urandom_range(7),
              {$urandom, $urandom}, $urandom_range(3) == 0 ? {$urandom, $urandom} : '1);
    end
    present(15, 0, 0, 0, 0, '0, '0);
    repeat (6) @(negedge clk);

    if (reads_checked < 100) begin
      $display("only %0d reads checked", reads_checked);
      readback_errors++;
    end
    if (bus_errors != 0 || held_errors != 0 || readback_errors != 0) begin
      $display("UNIT FAIL: macro pins wrong in %0d cycles, macro read data disturbed in %0d port cycles, bist_dout wrong in %0d of %0d reads",
               bus_errors, held_errors, readback_errors, reads_checked);
      $fatal(1, "BIST bus does not follow its pins");
    end
    $display("UNIT PASS: %0d BIST reads, pins and read data as presented", reads_checked);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
