// Memory BIST controller

module mbist_ctrl
  import ldpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  start,
  output logic                  finished,
  output logic                  failed,
  output logic [ALL_MACROS-1:0] fail_map,
  output logic                  bist_en,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic                  bist_data,
  output logic [5:0]            bist_addr,
  input  logic [ALL_MACROS-1:0] macro_fail
);

  // Wait this long after the last read so that every collar has compared
  // its last word before the sticky failures are taken.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state_q;
  logic [2:0] element_q;
  logic [5:0] address_q;
  logic       second_op_q;
  logic [4:0] drain_q;
  logic       single_op;
  logic       last_op;
  logic       descending;
  logic       read_value;

  // decode March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0, up r0
  assign single_op = element_q == 3'd0 || element_q == 3'd5;
  assign last_op = single_op || second_op_q;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign read_value = element_q == 3'd2 || element_q == 3'd4;

  // step through elements, addresses and operations
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      element_q <= '0;
      address_q <= '0;
      second_op_q <= 1'b0;
      drain_q <= '0;
      finished <= 1'b0;
      bist_en <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= 1'b0;
      bist_addr <= '0;
    end else begin
      finished <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= MARCH;
            element_q <= '0;
            address_q <= '0;
            second_op_q <= 1'b0;
            bist_en <= 1'b1;
          end
        end
        MARCH: begin
          bist_addr <= descending ? ~address_q : address_q;
          if (element_q == 3'd0) begin
            bist_write <= 1'b1;
            bist_data <= 1'b0;
          end else if (element_q == 3'd5 || !second_op_q) begin
            bist_read <= 1'b1;
            bist_data <= read_value;
          end else begin
            bist_write <= 1'b1;
            bist_data <= !read_value;
          end

          second_op_q <= !last_op;
          if (last_op) begin
            address_q <= address_q + 6'd1;
            if (address_q == 6'd63) begin
              element_q <= element_q + 3'd1;
              if (element_q == 3'd5) begin
                state_q <= DRAIN;
                drain_q <= '0;
              end
            end
          end
        end
        default: begin
          drain_q <= drain_q + 5'd1;
          if (drain_q == 5'(DRAIN_CYCLES - 1)) begin
            state_q <= IDLE;
            finished <= 1'b1;
            bist_en <= 1'b0;
          end
        end
      endcase
    end
  end

  // keep the failing macros of the last run
  logic capture;
  logic result_clk;

  assign capture = state_q == DRAIN && drain_q == 5'(DRAIN_CYCLES - 1);

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (reset || capture),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      fail_map <= '0;
    end else begin
      fail_map <= macro_fail;
    end
  end

  assign failed = |fail_map;

endmodule
