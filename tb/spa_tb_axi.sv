`timescale 1ns/1ps

module spa_tb_axi (
  input  logic        aclk,
  input  logic        aresetn,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [7:0]  axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import spa_tb_pkg::*;

  // SETTINGS
  int ready_delay = 0;                   // largest random delay of bready and rready
  int timeout = 400;                     // aclk cycles for a ready or a response
  bit hold_through_reset = 0;            // writes: valids held to the first edge after aresetn falls

  // RESULTS OF THE LAST ACCESSES
  longint write_accept_cycle;
  bit     write_accepted;                // the last write was accepted
  longint read_accept_cycle;
  bit     read_accepted;

  // MONITOR STATE
  bit        write_owed = 0;             // accepted, response not yet taken
  bit        read_owed = 0;
  bit        write_just_accepted = 0;
  bit        read_just_accepted = 0;
  bit        b_waiting = 0;
  bit        r_waiting = 0;
  bit        b_before = 0;               // valids at the previous sample point
  bit        r_before = 0;
  bit [1:0]  held_bresp;
  bit [1:0]  held_rresp;
  bit [31:0] held_rdata;

  initial begin
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 0;
    axi_araddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
  end

  // Drive points lie a quarter clk period after a rising edge of aclk,
  // sample points a quarter clk period before one.
  realtime last_rise = 0;

  always @(posedge aclk)
    last_rise = $realtime;

  task automatic to_drive();
    @(posedge aclk);
    #(quarter);
  endtask

  task automatic drive_to_sample();
    realtime delay;
    delay = last_rise + 8 * quarter - quarter - $realtime;
    if (delay <= 0)
      delay += 8 * quarter;
    #(delay);
  endtask

  task automatic sample_to_drive();
    #(2 * quarter);
  endtask

  // REQUESTS
  // Callers queue an access and wait for it, so the handshake code below
  // has a single caller for each channel.
  typedef struct {
    bit [7:0]  addr;
    bit [31:0] data;
    int        aw_delay;
    int        w_delay;
    bit [3:0]  strobe;
    bit        immediate;
  } access_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;                     // response or data taken
    bit        accepted;
    longint    accept_cycle;
  } result_t;

  access_t   write_queue[$];
  access_t   read_queue[$];
  result_t   write_results[int];
  result_t   read_results[int];
  int        write_tickets = 0;
  int        write_finished = 0;
  int        read_tickets = 0;
  int        read_finished = 0;
  event      write_queued;
  event      write_served;
  event      read_queued;
  event      read_served;

  // aw_delay and w_delay hold back each valid by whole cycles. With
  // immediate the valids rise at once, not at the next drive point.
  task automatic write(input bit [7:0] addr, input bit [31:0] data, output bit [1:0] resp, output bit done,
                       input int aw_delay = 0, input int w_delay = 0, input bit [3:0] strobe = 4'hF,
                       input bit immediate = 0);
    result_t result;
    submit_write('{addr, data, aw_delay, w_delay, strobe, immediate}, result);
    resp = result.resp;
    done = result.done;
  endtask

  task automatic write_timed(input bit [7:0] addr, input bit [31:0] data, output bit [1:0] resp,
                             output bit accepted, output longint accept_cycle, input bit immediate = 0);
    result_t result;
    submit_write('{addr, data, 0, 0, 4'hF, immediate}, result);
    resp = result.resp;
    accepted = result.accepted;
    accept_cycle = result.accept_cycle;
  endtask

  // done is 0 where aresetn dropped the response
  task automatic write_traced(input bit [7:0] addr, input bit [31:0] data, input bit immediate,
                              output bit [1:0] resp, output bit done, output bit accepted,
                              output longint accept_cycle);
    result_t result;
    submit_write('{addr, data, 0, 0, 4'hF, immediate}, result);
    resp = result.resp;
    done = result.done;
    accepted = result.accepted;
    accept_cycle = result.accept_cycle;
  endtask

  task automatic read(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done,
                      input bit immediate = 0);
    result_t result;
    submit_read('{addr, 0, 0, 0, 0, immediate}, result);
    data = result.data;
    resp = result.resp;
    done = result.done;
  endtask

  task automatic read_timed(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp,
                            output bit accepted, output longint accept_cycle, input bit immediate = 0);
    result_t result;
    submit_read('{addr, 0, 0, 0, 0, immediate}, result);
    data = result.data;
    resp = result.resp;
    accepted = result.accepted;
    accept_cycle = result.accept_cycle;
  endtask

  function automatic bit read_idle();
    return read_queue.size() == 0 && read_finished == read_tickets;
  endfunction

  task automatic submit_write(input access_t access, output result_t result);
    int ticket;
    ticket = write_tickets++;
    write_queue.push_back(access);
    -> write_queued;
    while (write_finished <= ticket)
      @(write_served);
    result = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic submit_read(input access_t access, output result_t result);
    int ticket;
    ticket = read_tickets++;
    read_queue.push_back(access);
    -> read_queued;
    while (read_finished <= ticket)
      @(read_served);
    result = read_results[ticket];
    read_results.delete(ticket);
  endtask

  initial forever begin
    access_t access;
    result_t result;
    while (write_queue.size() == 0)
      @(write_queued);
    access = write_queue.pop_front();
    serve_write(access, result.resp, result.done);
    result.accepted = write_accepted;
    result.accept_cycle = write_accept_cycle;
    write_results[write_finished] = result;
    write_finished++;
    -> write_served;
  end

  initial forever begin
    access_t access;
    result_t result;
    while (read_queue.size() == 0)
      @(read_queued);
    access = read_queue.pop_front();
    serve_read(access, result.data, result.resp, result.done);
    result.accepted = read_accepted;
    result.accept_cycle = read_accept_cycle;
    read_results[read_finished] = result;
    read_finished++;
    -> read_served;
  end

  // WRITE
  task automatic serve_write(input access_t access, output bit [1:0] resp, output bit done);
    bit [7:0] addr;
    bit [31:0] data;
    int wait_cycles;
    bit accepted;
    int delay;
    addr = access.addr;
    data = access.data;
    done = 0;
    resp = 2'bxx;
    write_accepted = 0;
    if (!access.immediate)
      to_drive();

    // address and data
    accepted = 0;
    wait_cycles = 0;
    while (!accepted) begin
      axi_awvalid = wait_cycles >= access.aw_delay;
      axi_wvalid = wait_cycles >= access.w_delay;
      axi_awaddr = axi_awvalid ? addr : 8'(random32(STREAM_WRITE));
      axi_wdata = axi_wvalid ? data : random32(STREAM_WRITE);
      axi_wstrb = axi_wvalid ? access.strobe : 4'(random32(STREAM_WRITE));
      drive_to_sample();
      // A master that takes aresetn on aclk still drives its valids up to
      // its first edge after the fall; otherwise they drop at the fall. A
      // write ready that an edge before the fall raised stays up to the next
      // edge, and the slave accepts there the write that it saw, with or
      // without the valids.
      if (!aresetn && !(hold_through_reset && reset_after(last_rise))) begin
        accepted = axi_awready === 1'b1 && axi_wready === 1'b1;
        axi_awvalid = 0;
        axi_wvalid = 0;
        sample_to_drive();
        if (accepted) begin
          write_accept_cycle = cycle - 1;
          write_accepted = 1;
        end
        return;
      end
      accepted = axi_awvalid && axi_wvalid && axi_awready && axi_wready;
      sample_to_drive();
      // aresetn falling before the edge leaves the write ready up to that
      // edge, which can accept the write; the reset drops its response
      if (accepted && (reset_since(last_rise) || hold_through_reset && !aresetn)) begin
        write_accept_cycle = cycle - 1;
        write_accepted = 1;
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (!aresetn && hold_through_reset) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (accepted) begin
        write_accept_cycle = cycle - 1;
        write_accepted = 1;
      end
      wait_cycles++;
      if (!accepted && wait_cycles > timeout + access.aw_delay + access.w_delay) begin
        fail($sformatf("AXI write to 0x%02h not accepted within %0d aclk cycles", addr, timeout));
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = random32(STREAM_WRITE);
    axi_wdata = random32(STREAM_WRITE);

    // response
    delay = ready_delay > 0 ? random_range(0, ready_delay, STREAM_WRITE) : 0;
    wait_cycles = 0;
    while (1) begin
      axi_bready = wait_cycles >= delay;
      drive_to_sample();
      if (!aresetn) begin
        axi_bready = 0;
        sample_to_drive();
        return;
      end
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        done = 1;
        sample_to_drive();
        break;
      end
      sample_to_drive();
      wait_cycles++;
      if (wait_cycles > timeout + delay) begin
        fail($sformatf("AXI write to 0x%02h accepted but no response within %0d aclk cycles", addr, timeout));
        break;
      end
    end
    axi_bready = 0;
  endtask

  // WRITE BEHIND A RESPONSE
  // A second write presented with the first one's acceptance, while its
  // response waits with bready held low for hold cycles. early_ready counts
  // the sample points at which a write ready showed before that response
  // was taken. Callers use it only while no other write is queued.
  task automatic write_behind_response(input bit [7:0] addr, input bit [31:0] first, input bit [31:0] second,
                                       input int hold, output int early_ready, output bit [1:0] first_resp,
                                       output bit [1:0] second_resp, output bit done);
    bit accepted;
    bit taken;
    int waited;
    early_ready = 0;
    first_resp = 2'bxx;
    second_resp = 2'bxx;
    done = 0;
    to_drive();
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_awaddr = addr;
    axi_wdata = first;
    axi_wstrb = 4'hF;
    axi_bready = 0;
    accepted = 0;
    waited = 0;
    while (!accepted && waited < timeout) begin
      drive_to_sample();
      accepted = axi_awready && axi_wready;
      sample_to_drive();
      waited++;
    end
    if (!accepted) begin
      fail($sformatf("AXI write to 0x%02h not accepted within %0d aclk cycles", addr, timeout));
      axi_awvalid = 0;
      axi_wvalid = 0;
      return;
    end
    axi_wdata = second;
    for (int held = 0; held <= hold; held++) begin
      axi_bready = held == hold;
      drive_to_sample();
      if (axi_awready || axi_wready)
        early_ready++;
      taken = axi_bvalid && axi_bready;
      if (taken)
        first_resp = axi_bresp;
      sample_to_drive();
    end
    axi_bready = 0;
    if (!taken) begin
      fail($sformatf("the response of a write to 0x%02h was not there when bready rose after %0d cycles", addr, hold));
      axi_awvalid = 0;
      axi_wvalid = 0;
      return;
    end
    accepted = 0;
    waited = 0;
    while (!accepted && waited < timeout) begin
      drive_to_sample();
      accepted = axi_awready && axi_wready;
      sample_to_drive();
      waited++;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    if (!accepted) begin
      fail($sformatf("AXI write to 0x%02h behind a response not accepted within %0d aclk cycles", addr, timeout));
      return;
    end
    axi_bready = 1;
    taken = 0;
    waited = 0;
    while (!taken && waited < timeout) begin
      drive_to_sample();
      taken = axi_bvalid;
      if (taken)
        second_resp = axi_bresp;
      sample_to_drive();
      waited++;
    end
    axi_bready = 0;
    done = taken;
  endtask

  // READ
  task automatic serve_read(input access_t access, output bit [31:0] data, output bit [1:0] resp, output bit done);
    bit [7:0] addr;
    int wait_cycles;
    bit accepted;
    int delay;
    addr = access.addr;
    done = 0;
    data = 'x;
    resp = 2'bxx;
    read_accepted = 0;
    if (!access.immediate)
      to_drive();

    accepted = 0;
    wait_cycles = 0;
    axi_arvalid = 1;
    axi_araddr = addr;
    while (!accepted) begin
      drive_to_sample();
      if (!aresetn) begin
        axi_arvalid = 0;
        sample_to_drive();
        return;
      end
      accepted = axi_arready;
      sample_to_drive();
      if (accepted && reset_since(last_rise)) begin
        axi_arvalid = 0;
        return;
      end
      if (accepted) begin
        read_accept_cycle = cycle - 1;
        read_accepted = 1;
      end
      wait_cycles++;
      if (!accepted && wait_cycles > timeout) begin
        fail($sformatf("AXI read of 0x%02h not accepted within %0d aclk cycles", addr, timeout));
        axi_arvalid = 0;
        return;
      end
    end
    axi_arvalid = 0;
    axi_araddr = random32(STREAM_READ);

    delay = ready_delay > 0 ? random_range(0, ready_delay, STREAM_READ) : 0;
    wait_cycles = 0;
    while (1) begin
      axi_rready = wait_cycles >= delay;
      drive_to_sample();
      if (!aresetn) begin
        axi_rready = 0;
        sample_to_drive();
        return;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        done = 1;
        sample_to_drive();
        break;
      end
      sample_to_drive();
      wait_cycles++;
      if (wait_cycles > timeout + delay) begin
        fail($sformatf("AXI read of 0x%02h accepted but no data within %0d aclk cycles", addr, timeout));
        break;
      end
    end
    axi_rready = 0;
  endtask

  // PROTOCOL MONITOR
  // Runs at every sample point, where the values are those of the coming edge.
  always begin
    @(posedge aclk);
    #(7 * quarter);
    monitor();
  end

  // aresetn falling drops the read ready at once and the write ready at the
  // next edge of aclk
  longint  reset_fell;
  realtime reset_fell_time = -1;

  function automatic bit reset_after(realtime edge_time);
    return reset_fell_time > edge_time;
  endfunction

  function automatic bit reset_since(realtime edge_time);
    return reset_fell_time >= 0 && reset_fell_time <= edge_time && reset_fell_time > edge_time - 2 * quarter;
  endfunction

  always @(negedge aresetn) begin
    reset_fell = cycle;
    reset_fell_time = $realtime;
    #(quarter / 2);
    if (!aresetn && axi_arready)
      fail("axi_arready is still high just after aresetn fell");
  end

  function automatic void monitor();
    if (!aresetn) begin
      if (axi_arready || ((axi_awready || axi_wready) && reset_fell_time < last_rise))
        fail($sformatf("AXI ready high while aresetn is low (awready %b wready %b arready %b), %0d cycles after it fell",
                       axi_awready, axi_wready, axi_arready, cycle - reset_fell));
      if (axi_bvalid && !b_before)
        fail($sformatf("axi_bvalid rose while aresetn is low, %0d cycles after it fell", cycle - reset_fell));
      if (axi_rvalid && !r_before)
        fail($sformatf("axi_rvalid rose while aresetn is low, %0d cycles after it fell", cycle - reset_fell));
      b_before = axi_bvalid;
      r_before = axi_rvalid;
      write_owed = 0;
      read_owed = 0;
      b_waiting = 0;
      r_waiting = 0;
      write_just_accepted = 0;
      read_just_accepted = 0;
      return;
    end

    // write address and data
    if (axi_awready !== axi_wready)
      fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
    if ((axi_awready || axi_wready) && !(axi_awvalid && axi_wvalid))
      fail($sformatf("write ready high without both valids (awvalid %b wvalid %b)", axi_awvalid, axi_wvalid));
    if ((axi_awready || axi_wready) && axi_bvalid)
      fail("write ready high while a write response waits");

    // write response
    if (b_waiting) begin
      if (!axi_bvalid)
        fail("axi_bvalid fell before axi_bready");
      else if (axi_bresp !== held_bresp)
        fail("axi_bresp changed while waiting for axi_bready");
    end
    if (write_just_accepted && !axi_bvalid)
      fail("axi_bvalid did not rise in the cycle after the write was accepted");
    if (axi_bvalid && !write_owed && !b_waiting)
      fail("axi_bvalid high with no write accepted");
    if (axi_bvalid && axi_bready) begin
      write_owed = 0;
    end
    b_waiting = axi_bvalid && !axi_bready;
    b_before = 0;
    held_bresp = axi_bresp;
    write_just_accepted = 0;
    if (axi_awvalid && axi_wvalid && axi_awready && axi_wready) begin
      write_owed = 1;
      write_just_accepted = 1;
    end

    // read data
    if (r_waiting) begin
      if (!axi_rvalid)
        fail("axi_rvalid fell before axi_rready");
      else if (axi_rdata !== held_rdata || axi_rresp !== held_rresp)
        fail("axi_rdata or axi_rresp changed while waiting for axi_rready");
    end
    if (read_just_accepted && !axi_rvalid)
      fail("axi_rvalid did not rise in the cycle after the read was accepted");
    if (axi_rvalid && !read_owed && !r_waiting)
      fail("axi_rvalid high with no read accepted");
    if (axi_rvalid && axi_rready) begin
      read_owed = 0;
    end
    r_waiting = axi_rvalid && !axi_rready;
    r_before = 0;
    held_rdata = axi_rdata;
    held_rresp = axi_rresp;
    read_just_accepted = 0;
    if (axi_arvalid && axi_arready) begin
      read_owed = 1;
      read_just_accepted = 1;
    end
  endfunction

endmodule
