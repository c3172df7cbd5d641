// AXI4-Lite register file with the coefficient window, on the configuration clock.
module crb_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CONTROL
  output logic        run,
  output logic        cal_en,
  output logic [3:0]  mask,
  output logic [10:0] first_row,
  output logic [10:0] last_row,
  output logic [7:0]  dither_amp,

  // CORE STATUS
  input  logic        overrun,
  input  logic [3:0]  col_err,
  output logic [4:0]  status_clear,             // {col_err, overrun}, one cycle
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  input  logic [10:0] row_number,
  input  logic [5:0]  cal_count,

  // CORE BRIDGE
  output logic        cfg_toggle,
  output logic        cfg_active,
  output logic        request,
  output logic        request_bist,
  output logic        request_write,
  output logic [10:0] request_column,
  output logic [63:0] request_wdata,
  input  logic        core_active,
  input  logic        core_early_rst_n,
  input  logic        core_busy,
  input  logic        response,
  input  logic        response_error,
  input  logic [63:0] response_rdata
);

  // Bits [7:0] are the layout revision: 0x01 for releases 1.0 to 1.2, 0x02 for the
  // metal revision of release 1.3, 0x03 for release 1.4 and 0x04 for release 1.5.
  localparam logic [31:0] BLOCK_ID = 32'h43524204;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_WINDOW = 3'd2;
  localparam logic [2:0] INDEX_DITHER = 3'd3;
  localparam logic [2:0] INDEX_STATUS = 3'd4;
  localparam logic [2:0] INDEX_BIST_CTRL = 3'd5;
  localparam logic [2:0] INDEX_BIST_FAIL = 3'd6;
  localparam logic [2:0] INDEX_ROW = 3'd7;

  logic        write_accept;
  logic        write_wait;
  logic        read_accept;
  logic        read_wait;
  logic        outstanding;                     // core slot claimed
  logic [31:0] staged;
  logic [31:0] hold;

  logic        write_idle;
  logic        write_registers;
  logic        write_coefficient;
  logic [2:0]  write_index;
  logic        write_bist;
  logic        write_core;
  logic        write_ok;
  logic        write_unmapped;
  logic        read_idle;
  logic        read_registers;
  logic        read_coefficient;
  logic [2:0]  read_index;
  logic        read_bist;
  logic        read_core;
  logic        read_ok;
  logic        read_unmapped;
  logic        core_open;
  logic        slot_free;
  logic        waiting;
  logic        complete;
  logic        complete_ok;
  logic [31:0] read_value;

  // WRITE DECODE
  assign write_idle = !write_accept && !write_wait && !s_axi_bvalid;
  assign write_registers = s_axi_awaddr[15:5] == '0;
  assign write_coefficient = s_axi_awaddr[15:14] == 2'b01;
  assign write_index = s_axi_awaddr[4:2];
  assign write_bist = write_registers && (write_index == INDEX_BIST_CTRL || write_index == INDEX_BIST_FAIL);
  assign write_core = (write_coefficient && s_axi_awaddr[2]) || (write_registers && write_index == INDEX_BIST_CTRL && s_axi_wdata[0]);
  // An address that holds no register (0x0020 to 0x3FFF, 0x8000 to 0xFFFF) is
  // accepted and answered with SLVERR, and the write changes nothing.
  assign write_unmapped = !write_registers && !write_coefficient;

  // READ DECODE
  assign read_idle = !read_accept && !read_wait && !s_axi_rvalid;
  assign read_registers = s_axi_araddr[15:5] == '0;
  assign read_coefficient = s_axi_araddr[15:14] == 2'b01;
  assign read_index = s_axi_araddr[4:2];
  assign read_bist = read_registers && (read_index == INDEX_BIST_CTRL || read_index == INDEX_BIST_FAIL);
  assign read_core = read_coefficient && !s_axi_araddr[2];
  // An unmapped read returns 0 with SLVERR.
  assign read_unmapped = !read_registers && !read_coefficient;

  // ACCEPTANCE
  // Ready is registered, because the 7.8 ns input and output budgets leave no
  // room for a combinational path from address to ready. The decision is taken
  // one cycle ahead on the held address, and a transfer that needs the core
  // claims the single core slot at the same time. Writes win a tie.
  // The windows close on the core reset warning, which comes at least two
  // clk_core edges ahead of the core reset, so a ready raised before the
  // warning completes its handshake before the core logic enters reset.
  assign core_open = core_active && core_early_rst_n;
  assign slot_free = !outstanding && !core_busy && core_open;
  assign write_ok = s_axi_awvalid && s_axi_wvalid && write_idle
                    && !((write_coefficient || write_bist) && !core_open)
                    && !(write_core && !slot_free);
  assign read_ok = s_axi_arvalid && read_idle
                   && !((read_coefficient || read_bist) && !core_open)
                   && !(read_core && (!slot_free || (write_ok && write_core)));

  // COMPLETION
  assign waiting = write_wait || read_wait;
  assign complete = waiting && (response || !core_active);
  assign complete_ok = response && !response_error;

  // READ MUX
  always_comb begin
    read_value = '0;
    if (read_coefficient) begin
      read_value = hold;
    end else if (read_registers) begin
      case (read_index)
        INDEX_ID:        read_value = BLOCK_ID;
        INDEX_CTRL:      read_value = {24'd0, mask, 2'd0, cal_en, run};
        INDEX_WINDOW:    read_value = {5'd0, last_row, 5'd0, first_row};
        INDEX_DITHER:    read_value = {24'd0, dither_amp};
        INDEX_STATUS:    read_value = {24'd0, col_err, 3'd0, overrun};
        INDEX_BIST_CTRL: read_value = {29'd0, bist_done, bist_busy, 1'b0};
        INDEX_BIST_FAIL: read_value = {16'd0, bist_fail};
        INDEX_ROW:       read_value = {10'd0, cal_count, 5'd0, row_number};
      endcase
    end
  end

  // BRIDGE PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_toggle <= 1'b0;
      cfg_active <= 1'b0;
    end else begin
      cfg_toggle <= !cfg_toggle;
      cfg_active <= 1'b1;
    end
  end

  // CORE SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if ((write_ok && write_core) || (read_ok && read_core)) begin
      outstanding <= 1'b1;
    end else if (complete) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_bist <= 1'b0;
      request_write <= 1'b0;
      request_column <= '0;
      request_wdata <= '0;
    end else if (write_accept && write_core) begin
      request <= 1'b1;
      request_bist <= !write_coefficient;
      request_write <= write_coefficient;
      request_column <= s_axi_awaddr[13:3];
      request_wdata <= {s_axi_wdata, staged};
    end else if (read_accept && read_core) begin
      request <= 1'b1;
      request_bist <= 1'b0;
      request_write <= 1'b0;
      request_column <= s_axi_araddr[13:3];
    end else begin
      request <= 1'b0;
    end
  end

  // WRITE CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      write_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_accept <= write_ok;
      if (write_accept) begin
        write_wait <= write_core;
        s_axi_bvalid <= !write_core;
        s_axi_bresp <= write_unmapped ? SLVERR : OKAY;
      end else if (write_wait && complete) begin
        write_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= complete_ok ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        s_axi_bresp <= OKAY;
      end
    end
  end

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      cal_en <= 1'b0;
      mask <= 4'hF;
      first_row <= '0;
      last_row <= 11'd1087;
      dither_amp <= '0;
      status_clear <= '0;
      staged <= '0;
    end else begin
      status_clear <= '0;
      if (write_accept && write_registers) begin
        case (write_index)
          INDEX_CTRL: begin
            run <= s_axi_wdata[0];
            cal_en <= s_axi_wdata[1];
            mask <= s_axi_wdata[7:4];
          end
          INDEX_WINDOW: begin
            first_row <= s_axi_wdata[10:0];
            last_row <= s_axi_wdata[26:16];
          end
          INDEX_DITHER: begin
            dither_amp <= s_axi_wdata[7:0];
          end
          INDEX_STATUS: begin
            status_clear <= {s_axi_wdata[7:4], s_axi_wdata[0]};
          end
          default: begin
          end
        endcase
      end
      if (write_accept && write_coefficient && !s_axi_awaddr[2]) begin
        staged <= s_axi_wdata;
      end
    end
  end

  // READ CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accept <= 1'b0;
      read_wait <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      hold <= '0;
    end else begin
      read_accept <= read_ok;
      if (read_accept) begin
        read_wait <= read_core;
        s_axi_rvalid <= !read_core;
        s_axi_rresp <= read_unmapped ? SLVERR : OKAY;
        s_axi_rdata <= read_core ? '0 : read_value;
      end else if (read_wait && complete) begin
        read_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= complete_ok ? OKAY : SLVERR;
        s_axi_rdata <= complete_ok ? response_rdata[31:0] : '0;
        if (complete_ok) begin
          hold <= response_rdata[63:32];
        end
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_rresp <= OKAY;
        s_axi_rdata <= '0;
      end
    end
  end

  assign s_axi_arready = read_accept;

endmodule
