// AXI4-Lite register file on the register clock.
module spa_regs #(
  parameter int LANES = 2
) (
  input  logic        aclk,
  input  logic        early_n,
  input  logic        early_edge_n,
  input  logic        late_n,
  input  logic        compute_up_sync,
  input  logic        readout_free,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        command_enable,
  output logic        command_readout,
  output logic [1:0]  command_beam,
  output logic        command_clear,

  input  logic [31:0] status,
  input  logic [1:0]  readout_last_beam,
  input  logic [31:0] pair_cycles,
  input  logic [15:0] pairs,
  input  logic [15:0] frame_drops,
  input  logic [15:0] pair_drops,
  input  logic [15:0] overflows
);

  // REGISTER MAP
  // The revision byte of ID counts base-layer sets in bits 7:4 and metal steppings within a set in
  // bits 3:0: 0x10 is the first stepping of the second base-layer set, after 0x02 and 0x03.
  localparam logic [3:0]  LANES_LOG2 = LANES == 4 ? 4'd2 : 4'd1;
  localparam logic [31:0] ID_VALUE = {16'h5350, 4'h4, LANES_LOG2, 8'h10};
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // index is address bits 7:2
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] READOUT = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] CLEAR = 6'h04;
  localparam logic [5:0] PAIR_CYCLES = 6'h05;
  localparam logic [5:0] PAIRS = 6'h06;
  localparam logic [5:0] FRAME_DROPS = 6'h07;
  localparam logic [5:0] PAIR_DROPS = 6'h08;
  localparam logic [5:0] OVERFLOWS = 6'h09;

  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic        write_mapped;
  logic        read_mapped;
  logic        write_compute;
  logic        read_compute;
  logic        domain_ready;
  logic        write_ready;
  logic        write_open;
  logic        write_waiting;
  logic        read_ready;
  logic        write_start;
  logic        write_ctrl;
  logic        write_readout;
  logic        write_clear;
  logic        write_unmapped;
  logic [1:0]  write_data;
  logic        ctrl_enable;
  logic        readout_toggle;
  logic [1:0]  readout_beam;
  logic        clear_toggle;
  logic        write_accept;
  logic        write_refused;
  logic        read_accept;
  logic [31:0] read_value;

  // ADDRESS DECODE
  assign write_index = axi_awaddr[7:2];
  assign read_index = axi_araddr[7:2];
  assign write_mapped = write_index <= OVERFLOWS;
  assign read_mapped = read_index <= OVERFLOWS;
  assign write_compute = write_mapped && write_index >= READOUT;
  assign read_compute = read_mapped && read_index >= READOUT;

  // DOMAIN READY
  // Accesses start one cycle after the late reset ends, which gives the compute
  // domain time to see this domain up before a command toggle can move.
  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      domain_ready <= 1'b0;
    end else begin
      domain_ready <= 1'b1;
    end
  end

  // WRITE CHANNEL
  // Ready is a register raised for one cycle once both valids are seen, so a
  // write is accepted in the cycle after address and data arrive together.
  // The edge that raises the ready also registers what the write does
  // (WRITE HELD), and the accepting edge loads the command registers from
  // those copies, from write_ready and from the early reset as taken at the
  // previous edge. AXI has the master hold its valids, address and data from
  // the edge that raised the ready to the handshake, and drop its valids
  // only in reset, so the live valids need not take part. Every term of
  // write_accept then changes only on an edge of aclk, and no command
  // register can be cut at the accepting edge, whenever aresetn falls.
  // write_ready, write_waiting (the copy of axi_bvalid) and the copies are
  // reset late, and the ready closes with the early reset as taken at the
  // next edge.
  assign write_start = !write_ready
                       && axi_awvalid
                       && axi_wvalid
                       && !write_waiting
                       && domain_ready
                       && (!write_compute || compute_up_sync);

  assign write_open = write_ready && early_edge_n;
  assign write_accept = write_open;

  // A READOUT write is taken only if the compute domain can take it at the
  // next edge of clk, and answers SLVERR otherwise. readout_free is that
  // domain's view of the edge, so the response and the outcome agree.
  assign write_refused = write_unmapped || (write_readout && !readout_free);

  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      write_ready <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      write_ready <= write_start;

      if (write_accept) begin
        write_waiting <= 1'b1;
      end else if (axi_bready) begin
        write_waiting <= 1'b0;
      end
    end
  end

  // WRITE HELD
  // Only these copies and write_ready can be cut, by a fall of aresetn about
  // the edge that raises the ready, which the valids and the payload of a
  // master reset by the same aresetn may miss. That edge comes one edge of
  // aclk, two of clk, before the accepting edge, and the compute domain
  // takes the command at the third edge of clk after such a fall, when its
  // view of this domain (aclk_up_sync) has fallen: a command that the fall
  // could have cut is ignored whole.
  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      write_ctrl <= 1'b0;
      write_readout <= 1'b0;
      write_clear <= 1'b0;
      write_unmapped <= 1'b0;
      write_data <= 2'd0;
    end else if (write_start) begin
      write_ctrl <= write_index == CTRL;
      write_readout <= write_index == READOUT;
      write_clear <= write_index == CLEAR;
      write_unmapped <= !write_mapped;
      write_data <= axi_wdata[1:0];
    end
  end

  always_ff @(posedge aclk or negedge early_n) begin
    if (!early_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      if (write_accept) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_refused ? SLVERR : OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = write_open;
  assign axi_wready = write_open;

  // WRITABLE REGISTERS
  // The compute domain takes them at the next edge of clk, before the write
  // response can be taken.
  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      ctrl_enable <= 1'b1;
      readout_toggle <= 1'b0;
      readout_beam <= 2'd0;
      clear_toggle <= 1'b0;
    end else if (write_accept) begin
      if (write_ctrl) begin
        ctrl_enable <= write_data[0];
      end
      if (write_readout) begin
        readout_toggle <= readout_toggle ^ readout_free;
        readout_beam <= write_data;
      end
      if (write_clear && write_data[0]) begin
        clear_toggle <= !clear_toggle;
      end
    end
  end

  assign command_enable = ctrl_enable;
  assign command_readout = readout_toggle;
  assign command_beam = readout_beam;
  assign command_clear = clear_toggle;

  // REVISION
  // Since release 2.1 the revision byte of ID reaches the read path through a net of its own, so
  // that the four-lane layout can drive each bit from a tie cell of its own, which a change of
  // metal and vias alone can flip. The value is that of ID_VALUE.
  logic [7:0] revision;

  spa_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .value (revision)
  );

  // READ CHANNEL
  assign read_accept = read_ready && axi_arvalid;

  always_comb begin
    case (read_index)
      ID:          read_value = {ID_VALUE[31:8], revision};
      CTRL:        read_value = {31'd0, ctrl_enable};
      READOUT:     read_value = {30'd0, readout_last_beam};
      STATUS:      read_value = status;
      PAIR_CYCLES: read_value = pair_cycles;
      PAIRS:       read_value = {16'd0, pairs};
      FRAME_DROPS: read_value = {16'd0, frame_drops};
      PAIR_DROPS:  read_value = {16'd0, pair_drops};
      OVERFLOWS:   read_value = {16'd0, overflows};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge aclk or negedge early_n) begin
    if (!early_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
    end else begin
      read_ready <= !read_ready
                    && axi_arvalid
                    && !axi_rvalid
                    && domain_ready
                    && (!read_compute || compute_up_sync);

      if (read_accept) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_mapped ? OKAY : SLVERR;
        axi_rdata <= read_value;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_arready = read_ready;

`ifndef SYNTHESIS
  // RESET SEEN
  // Registers start random in simulation, so the checks start one edge after
  // the first edge that samples the reset asserted, once every register holds
  // its reset value. Both flags start at 0 whatever the start state.
  bit reset_sampled = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge aclk) begin
    reset_seen <= reset_sampled;
    if (early_n === 1'b0) begin
      reset_sampled <= 1'b1;
    end
  end

  // PROTOCOL CHECKS
  // Master side: a valid is held with its payload until it is taken.
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr))
    else $error("awvalid dropped or awaddr changed before awready");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata))
    else $error("wvalid dropped or wdata changed before wready");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr))
    else $error("arvalid dropped or araddr changed before arready");

  // Slave side: a response is held until taken and comes in the cycle after acceptance.
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else $error("bvalid or bresp changed before bready");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   axi_rvalid && !axi_rready |=> axi_rvalid && $stable({axi_rdata, axi_rresp}))
    else $error("rvalid or rdata changed before rready");
  // The accepting edge takes the write as the edge that raised the ready
  // registered it, which the master holds to the handshake.
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   write_accept |-> axi_awvalid && axi_wvalid
                                    && write_ctrl == (write_index == CTRL)
                                    && write_readout == (write_index == READOUT)
                                    && write_clear == (write_index == CLEAR)
                                    && write_unmapped == !write_mapped
                                    && write_data == axi_wdata[1:0])
    else $error("write accepted without the valids, address and data that raised the ready");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   write_accept |=> axi_bvalid && !write_ready)
    else $error("write response missing after acceptance");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   read_accept |=> axi_rvalid && !read_ready)
    else $error("read data missing after acceptance");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   write_ready |-> !axi_bvalid)
    else $error("write ready while a response waits");
  assert property (@(posedge aclk) disable iff (!reset_seen || !early_n)
                   read_ready |-> !axi_rvalid)
    else $error("read ready while read data wait");
`endif

endmodule
