// AXI4-Lite master of the testbench, driving between clk_cfg edges.
module crb_axi_master (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        strobe,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import crb_tb_pkg::*;

  localparam int TIMEOUT_CFG_CYCLES = 400;
  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;

  bit random_strobes = 0;
  int max_coef_latency = 0;

  // HANDSHAKE RECORD
  // Cycles are core cycles; an accept or response cycle is the first core cycle
  // after the clk_cfg edge that completed the handshake, a present cycle the
  // one after the first edge that saw the request.
  longint write_present_cycle = 0;
  longint write_accept_cycle = 0;
  longint write_response_cycle = 0;
  longint read_present_cycle = 0;
  longint read_accept_cycle = 0;
  longint read_response_cycle = 0;
  int writes_open = 0;
  int reads_open = 0;
  event write_accepted;
  event read_accepted;

  initial begin
    awaddr = 16'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'hF;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = 16'd0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  // CLK_CFG PHASES
  // Inputs change at the clk_core falling edge in the high half of clk_cfg and
  // are sampled just before the next clk_cfg rising edge.
  realtime drive_time = -1.0;

  task automatic drive_point();
    if ($realtime == drive_time)
      return;
    do
      @(negedge clk_core);
    while (clk_cfg !== 1'b1);
    drive_time = $realtime;
  endtask

  task automatic sample_point();
    do
      @(posedge strobe);
    while (clk_cfg !== 1'b0);
  endtask

  function automatic bit coefficient_address(logic [15:0] address);
    return address >= ADDR_COEF && address < ADDR_COEF + 16'h4000;
  endfunction

  // RESPONSE BACKPRESSURE
  always @(negedge clk_core) begin
    if (clk_cfg === 1'b1) begin
      bready = random_strobes ? ($urandom % 4 != 0) : 1'b1;
      rready = random_strobes ? ($urandom % 4 != 0) : 1'b1;
    end
  end

  // PROTOCOL CHECKS
  // Responses never come without an open access, and an open access is closed
  // only after its response edge. A configuration reset discards every open access.
  always @(posedge strobe) begin
    if (clk_cfg === 1'b0) begin
      if (!rst_cfg_n) begin
        writes_open = 0;
        reads_open = 0;
      end else begin
        if (bvalid && writes_open == 0)
          fail("s_axi_bvalid without an open write");
        if (rvalid && reads_open == 0)
          fail("s_axi_rvalid without an open read");
      end
    end
  end

  // REQUESTS
  // Callers hand each access to one server process per channel, so the
  // handshake code exists once however many places start an access.
  bit write_busy = 0;
  logic [15:0] write_address;
  logic [31:0] write_data;
  int write_response;
  bit read_busy = 0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  int read_response;

  task automatic write(input logic [15:0] address, input logic [31:0] data, output int response);
    wait (!write_busy);
    write_address = address;
    write_data = data;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int response);
    wait (!read_busy);
    read_address = address;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
  endtask

  initial forever begin
    wait (write_busy);
    serve_write(write_address, write_data, write_response);
    write_busy = 1'b0;
  end

  initial forever begin
    wait (read_busy);
    serve_read(read_address, read_data, read_response);
    read_busy = 1'b0;
  end

  // WRITE
  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, output int response);
    bit address_done;
    bit data_done;
    bit reset_seen;
    bit stalled;
    logic [1:0] held_response;
    int waited;
    longint accept_cycle;

    drive_point();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = random_strobes ? 4'($urandom) : 4'hF;
    wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    reset_seen = 1'b0;
    waited = 0;
    response = TIMED_OUT;

    while (!(address_done && data_done)) begin
      sample_point();
      if (!rst_cfg_n) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = ABORTED;
        return;
      end
      if (waited == 0)
        write_present_cycle = cycle + 1;
      if (awvalid && awready)
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      if (address_done && data_done) begin
        writes_open++;
        accept_cycle = cycle + 1;
        write_accept_cycle = accept_cycle;
        check_accept(address, accept_cycle, "write");
        -> write_accepted;
      end
      drive_point();
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      if (++waited > TIMEOUT_CFG_CYCLES) begin
        fail($sformatf("write to 0x%04h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    write_accept_cycle = accept_cycle;

    waited = 0;
    stalled = 1'b0;
    forever begin
      sample_point();
      if (!rst_cfg_n) begin
        response = ABORTED;
        return;
      end
      if (!rst_core_n)
        reset_seen = 1'b1;
      if (stalled && (!bvalid || bresp != held_response))
        fail("s_axi_bvalid or s_axi_bresp changed before the handshake");
      if (bvalid && !stalled)
        write_response_cycle = cycle + 1;
      if (bvalid && bready) begin
        response = int'(bresp);
        drive_point();
        writes_open--;
        break;
      end
      stalled = bvalid;
      held_response = bresp;
      if (++waited > TIMEOUT_CFG_CYCLES) begin
        fail($sformatf("write to 0x%04h got no response", address));
        return;
      end
    end
    if (coefficient_address(address) && !reset_seen) begin
      if ((write_response_cycle - write_accept_cycle) / 2 > max_coef_latency)
        max_coef_latency = int'((write_response_cycle - write_accept_cycle) / 2);
      if ((write_response_cycle - write_accept_cycle) / 2 > COEF_ACCESS_CFG_CYCLES)
        fail($sformatf("coefficient write to 0x%04h took %0d clk_cfg cycles", address,
                       (write_response_cycle - write_accept_cycle) / 2));
    end
  endtask

  // READ
  task automatic serve_read(input logic [15:0] address, output logic [31:0] data, output int response);
    bit reset_seen;
    bit stalled;
    logic [1:0] held_response;
    logic [31:0] held_data;
    int waited;

    drive_point();
    araddr = address;
    arvalid = 1'b1;
    reset_seen = 1'b0;
    waited = 0;
    response = TIMED_OUT;
    data = 32'd0;

    forever begin
      sample_point();
      if (!rst_cfg_n) begin
        arvalid = 1'b0;
        response = ABORTED;
        return;
      end
      if (waited == 0)
        read_present_cycle = cycle + 1;
      if (arready) begin
        reads_open++;
        read_accept_cycle = cycle + 1;
        check_accept(address, read_accept_cycle, "read");
        -> read_accepted;
        drive_point();
        arvalid = 1'b0;
        break;
      end
      drive_point();
      if (++waited > TIMEOUT_CFG_CYCLES) begin
        fail($sformatf("read of 0x%04h not accepted", address));
        arvalid = 1'b0;
        return;
      end
    end

    waited = 0;
    stalled = 1'b0;
    forever begin
      sample_point();
      if (!rst_cfg_n) begin
        response = ABORTED;
        return;
      end
      if (!rst_core_n)
        reset_seen = 1'b1;
      if (stalled && (!rvalid || rresp != held_response || rdata != held_data))
        fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before the handshake");
      if (rvalid && !stalled)
        read_response_cycle = cycle + 1;
      if (rvalid && rready) begin
        response = int'(rresp);
        data = rdata;
        drive_point();
        reads_open--;
        break;
      end
      stalled = rvalid;
      held_response = rresp;
      held_data = rdata;
      if (++waited > TIMEOUT_CFG_CYCLES) begin
        fail($sformatf("read of 0x%04h got no response", address));
        return;
      end
    end
    if (coefficient_address(address) && !reset_seen) begin
      if ((read_response_cycle - read_accept_cycle) / 2 > max_coef_latency)
        max_coef_latency = int'((read_response_cycle - read_accept_cycle) / 2);
      if ((read_response_cycle - read_accept_cycle) / 2 > COEF_ACCESS_CFG_CYCLES)
        fail($sformatf("coefficient read of 0x%04h took %0d clk_cfg cycles", address,
                       (read_response_cycle - read_accept_cycle) / 2));
    end
  endtask

endmodule
