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
  logic        read_open;
  logic        ctrl_enable;
  logic        readout_toggle;
  logic [1:0]  readout_beam;
  logic        clear_toggle;
  logic        command_moving;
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
  // The writable registers load on write_accept and are reset late, so every
  // term of write_accept but the valids changes only on an edge of aclk: write_ready and
  // write_waiting, the copy of axi_bvalid, are reset late too, and the ready
  // closes with the early reset as taken at the next edge. A write accepted
  // at the first edge after the early reset gets no response, and its command
  // is never handed over (COMMAND HANDOVER).
  assign write_open = write_ready && early_edge_n;
  assign write_accept = write_open && axi_awvalid && axi_wvalid;

  // A READOUT write is taken only if the compute domain can take it when it
  // is handed over, and answers SLVERR otherwise. readout_free is that
  // domain's state before the accepting edge, which only BIST or a compute
  // reset can change before the request arrives, so the response and the
  // outcome agree.
  assign write_refused = !write_mapped || (write_index == READOUT && !readout_free);

  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      write_ready <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      write_ready <= !write_ready
                     && axi_awvalid
                     && axi_wvalid
                     && !write_waiting
                     && domain_ready
                     && (!write_compute || compute_up_sync);

      if (write_accept) begin
        write_waiting <= 1'b1;
      end else if (axi_bready) begin
        write_waiting <= 1'b0;
      end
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
  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      ctrl_enable <= 1'b1;
      readout_toggle <= 1'b0;
      readout_beam <= 2'd0;
      clear_toggle <= 1'b0;
    end else if (write_accept) begin
      case (write_index)
        CTRL: begin
          ctrl_enable <= axi_wdata[0];
        end
        READOUT: begin
          readout_toggle <= readout_toggle ^ readout_free;
          readout_beam <= axi_wdata[1:0];
        end
        CLEAR: begin
          if (axi_wdata[0]) begin
            clear_toggle <= !clear_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND HANDOVER
  // The compute domain takes the commands from copies that load one edge of
  // aclk after the registers above, and only while the early reset as taken
  // at an edge is still high. The valids that load the registers can change
  // about the edge at which aresetn falls, so each register may settle on its
  // own. Such a command is held back if that edge took the early reset;
  // otherwise it arrives after the compute domain's view of this domain has
  // fallen (two edges of clk after the fall), and is ignored whole there. A
  // command loaded cleanly is handed over whole at the next edge.
  always_ff @(posedge aclk or negedge late_n) begin
    if (!late_n) begin
      command_enable <= 1'b1;
      command_readout <= 1'b0;
      command_beam <= 2'd0;
      command_clear <= 1'b0;
    end else if (early_edge_n) begin
      command_enable <= ctrl_enable;
      command_readout <= readout_toggle;
      command_beam <= readout_beam;
      command_clear <= clear_toggle;
    end
  end

  // A READOUT or CLEAR command on its way: the compute domain acts on it at
  // the edge of clk after the next edge of aclk, so a read waits that edge
  // and sees its effect.
  assign command_moving = readout_toggle != command_readout || clear_toggle != command_clear;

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
  // The read ready stays up, closed, while a command is on its way.
  assign read_open = read_ready && !command_moving;
  assign read_accept = read_open && axi_arvalid;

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
      read_ready <= !read_open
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

  assign axi_arready = read_open;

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
