// Window control

module window_ctrl
  import ldpc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             position_ready,
  input  logic             buffer_free,
  input  logic [3:0][3:0]  pass_count,
  output logic             ctl_decode,
  output logic             ctl_shift,

  input  logic             bist_request,
  output logic             bist_start,
  input  logic             bist_finished,
  input  logic             bist_failed,
  output logic             halt,
  output logic             flush,
  output logic             flush_next,
  output logic             partition_flush,
  output logic [2:0]       status,

  input  logic             count_clear,
  input  logic             position_entered,
  input  logic             position_left,
  input  logic             position_dropped,
  output logic [31:0]      pos_in,
  output logic [31:0]      pos_out,
  output logic [31:0]      pos_dropped,
  output logic [31:0]      slots
);

  typedef enum logic [1:0] {
    RUN,
    TEST,
    RESTART
  } mode_t;

  mode_t       mode_q;
  logic        running_q;
  logic        shift_phase_q;
  logic [5:0]  cycle_q;
  logic        pending_q;
  logic [1:0]  restart_count_q;
  logic        done_q;
  logic        failed_q;
  logic        tested_q;
  logic        strobe_issued;
  logic [5:0]  last_cycle;
  logic        decide;
  logic        phase_end;
  logic        stopping;
  logic        idle;
  logic        shift_next;

  // locate the current phase
  assign strobe_issued = ctl_decode || ctl_shift;
  assign last_cycle = shift_phase_q ? 6'(SHIFT_CYCLES - 1) : 6'(DECODE_CYCLES - 1);
  assign decide = running_q && cycle_q == last_cycle - 6'd1;
  assign phase_end = running_q && cycle_q == last_cycle;
  assign idle = !running_q && !strobe_issued;

  // A BIST request also stops the window in the cycle in which it arrives, so
  // that no further phase is announced.
  assign stopping = pending_q || bist_request;
  assign shift_next = !shift_phase_q && position_ready && buffer_free;

  // run phases back to back and hand the memories to BIST
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_q <= RESTART;
      running_q <= 1'b0;
      shift_phase_q <= 1'b0;
      cycle_q <= '0;
      ctl_decode <= 1'b0;
      ctl_shift <= 1'b0;
      pending_q <= 1'b0;
      restart_count_q <= '0;
      done_q <= 1'b0;
      failed_q <= 1'b0;
      tested_q <= 1'b0;
      bist_start <= 1'b0;
      partition_flush <= 1'b0;
    end else begin
      ctl_decode <= 1'b0;
      ctl_shift <= 1'b0;
      bist_start <= 1'b0;

      // accept a BIST request unless one is under way
      if (bist_request && !pending_q) begin
        pending_q <= 1'b1;
        done_q <= 1'b0;
        failed_q <= 1'b0;
      end

      // announce the next phase
      if (mode_q == RUN && !stopping && (decide || idle)) begin
        ctl_shift <= decide && shift_next;
        ctl_decode <= !(decide && shift_next);
      end

      // step through the phase
      if (strobe_issued) begin
        running_q <= 1'b1;
        shift_phase_q <= ctl_shift;
        cycle_q <= '0;
      end else if (phase_end) begin
        running_q <= 1'b0;
      end else if (running_q) begin
        cycle_q <= cycle_q + 6'd1;
      end

      case (mode_q)
        RUN: begin
          if (pending_q && idle) begin
            mode_q <= TEST;
            bist_start <= 1'b1;
          end
        end
        TEST: begin
          if (bist_finished) begin
            mode_q <= RESTART;
            restart_count_q <= '0;
            partition_flush <= 1'b1;
            tested_q <= 1'b1;
          end
        end
        default: begin
          restart_count_q <= restart_count_q + 2'd1;
          if (restart_count_q == 2'd1) begin
            partition_flush <= 1'b0;
          end
          if (restart_count_q == 2'd3) begin
            mode_q <= RUN;
            if (tested_q) begin
              pending_q <= 1'b0;
              tested_q <= 1'b0;
              done_q <= 1'b1;
              failed_q <= bist_failed;
            end
          end
        end
      endcase
    end
  end

  // Flush from the start of BIST to the end of the restart. Its next value
  // is an output too, so that the egress at the far end of the engine keeps
  // a copy of the register beside its own logic. The copy takes no reset,
  // because the egress is held in reset for a cycle longer than the copy can
  // differ.
  always_comb begin
    flush_next = flush;
    if (mode_q == RUN && pending_q && idle) begin
      flush_next = 1'b1;
    end else if (mode_q != RUN && mode_q != TEST && restart_count_q == 2'd3) begin
      flush_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_next;
    end
  end

  // stop taking LLRs as soon as BIST is asked for
  assign halt = stopping;
  assign status = {failed_q, done_q, pending_q};

  // count positions and phases
  logic [3:0]       count_event;
  logic [3:0][31:0] count_q;

  assign count_event = {ctl_decode, position_dropped, position_left, position_entered};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || count_clear || count_event[index]),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    // clear wins over a counting event
    always_ff @(posedge counter_clk) begin
      if (reset || count_clear) begin
        count_q[index] <= '0;
      end else begin
        count_q[index] <= count_q[index] + 32'd1;
      end
    end
  end

  // check that the partitions stay in lockstep
  always @(posedge clk) begin
    if (!reset && running_q) begin
      assert (pass_count[0] == pass_count[1] && pass_count[1] == pass_count[2] && pass_count[2] == pass_count[3])
        else $error("partition pass counts disagree");
    end
  end

  assign pos_in = count_q[0];
  assign pos_out = count_q[1];
  assign pos_dropped = count_q[2];
  assign slots = count_q[3];

endmodule
