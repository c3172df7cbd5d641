// March C- controller that drives the BIST ports of every macro at once.
module crb_top_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_request,
  input  logic       run,
  input  logic       row_active,
  output logic       busy,
  output logic       done,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  // The drain covers the partition's read pipeline up to its fail bits and
  // the tap register that returns them.
  localparam logic [4:0] SETUP_CYCLES = 5'd4;
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;
  localparam logic [4:0] RELEASE_CYCLES = 5'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN,
    RELEASE
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [2:0] element;                           // M0 to M5
  logic [7:0] index;
  logic       second_op;

  logic       two_ops;
  logic       descending;
  logic       read_op;
  logic       last_op;

  // MARCH ELEMENTS
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = (two_ops && !second_op) || element == 3'd5;
  assign last_op = element == 3'd5 && index == 8'hFF;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      index <= '0;
      second_op <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_request && !run && !row_active) begin
            state <= SETUP;
            wait_count <= SETUP_CYCLES - 5'd1;
            done <= 1'b0;
          end
        end
        SETUP: begin
          if (wait_count == '0) begin
            state <= MARCH;
            element <= '0;
            index <= '0;
            second_op <= 1'b0;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'hFF) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= DRAIN;
              wait_count <= DRAIN_CYCLES - 5'd1;
            end
          end
        end
        DRAIN: begin
          if (wait_count == '0) begin
            state <= RELEASE;
            wait_count <= RELEASE_CYCLES - 5'd1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        default: begin
          if (wait_count == '0) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // BROADCAST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state == SETUP || state == MARCH || state == DRAIN;
      bist_clear <= state == SETUP;
      bist_men <= state == MARCH;
      bist_wen <= state == MARCH && !read_op;
      bist_ren <= state == MARCH && read_op;
      bist_addr <= state == MARCH ? (descending ? ~index : index) : '0;
      bist_data <= state == MARCH && !read_op && (element == 3'd1 || element == 3'd3);
      bist_check <= state == MARCH && read_op;
      bist_expect <= state == MARCH && read_op && (element == 3'd2 || element == 3'd4);
    end
  end

endmodule
