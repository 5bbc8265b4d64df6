// Check memory window checker

`timescale 1ns / 1ps

// totals over every copy
package check_window_pkg;

  int copies = 0;
  int finished = 0;
  longint reads = 0;
  longint writes = 0;
  longint owned [4] = '{default: 0};
  longint outside = 0;
  longint missed = 0;
  longint clashes = 0;

endpackage

// one copy in each check_mem
module check_memory_windows
  import ldpc_pkg::*;
(
  input logic            clk,
  input logic            rst_n,

  // partition pins
  input logic            ctl_decode,
  input logic            ctl_shift,
  input logic            bist_en,
  input logic            bist_read,
  input logic            bist_write,
  input logic [5:0]      bist_addr,

  // requests into check_mem
  input logic [1:0]      record_read,
  input logic [1:0]      record_write,
  input logic            shift_read,
  input logic            shift_read_macro,
  input logic            shift_write,
  input logic            shift_write_macro,
  input logic            test_access,

  // macro pins
  input logic [1:0]      macro_enable,
  input logic [1:0]      macro_write,
  input logic [1:0][5:0] macro_addr
);

  localparam int WORDS = LANES * RECORD_W / 256;
  localparam int STREAM_WORDS = ROWS * WORDS;

  typedef enum int {
    IDLE,
    DECODE,
    SHIFT
  } phase_t;

  typedef enum int {
    NONE,
    READ,
    WRITE
  } kind_t;

  typedef struct {
    kind_t      kind;
    bit         optional;
    int         row;
    int         word;
    logic [5:0] addr;
  } access_t;

  // phase model, stepped by the strobes
  phase_t     phase = IDLE;
  int         cycle = 0;
  logic       half = 1'b0;
  phase_t     cut_phase = IDLE;
  int         cut_cycle = 0;

  // BIST requests, one cycle behind the pins as at the macros
  logic       bist_owner = 1'b0;
  logic       bist_access = 1'b0;
  logic       bist_access_write = 1'b0;
  logic [5:0] bist_access_addr = '0;

  // this copy's counts, and its accesses by owner
  longint     reads = 0;
  longint     writes = 0;
  longint     owned [4] = '{default: 0};
  longint     outside = 0;
  longint     missed = 0;
  longint     clashes = 0;

  // expected accesses
  function automatic access_t no_access();
    access_t access;
    access.kind = NONE;
    access.optional = 1'b0;
    access.row = 0;
    access.word = 0;
    access.addr = '0;
    return access;
  endfunction

  function automatic access_t record_access(input kind_t kind, input int row, input int word, input logic addr_half);
    access_t access;
    access = no_access();
    access.kind = kind;
    access.row = row;
    access.word = word;
    access.addr = {addr_half, 1'b0, 4'(WORDS * (row / 2) + word)};
    return access;
  endfunction

  // Rows 0 and 1 read in cycles 0 to 4 and row k from 2 on in 7k to 7k+4.
  // Row k writes in the window of row k+2, cycles 7k+19 to 7k+23.
  function automatic access_t decode_access(input int at, input int macro);
    access_t access;
    access = no_access();
    for (int row = macro; row < ROWS; row += 2) begin
      int read_first;
      int write_first;
      read_first = row < 2 ? 0 : EDGES * row;
      write_first = EDGES * (row + 2) + WORDS;
      if (at >= read_first && at < read_first + WORDS) begin
        access = record_access(READ, row, at - read_first, half);
      end
      if (at >= write_first && at < write_first + WORDS) begin
        access = record_access(WRITE, row, at - write_first, half);
      end
    end
    return access;
  endfunction

  // cycle of the stream's read of word n, whole words for beats 0 to 7
  function automatic int stream_cycle(input int word);
    return word < 8 ? word : 8 + 2 * (word - 8);
  endfunction

  // Each row is written from the write-behind buffer while the stream reads
  // the same word of the next row, and the last row after the stream ends.
  function automatic access_t shift_access(input int at, input int macro);
    access_t access;
    access = no_access();
    for (int row = macro; row < ROWS; row += 2) begin
      for (int word = 0; word < WORDS; word++) begin
        int index;
        int write_at;
        index = row * WORDS + word;
        write_at = row < ROWS - 1 ? stream_cycle(index + WORDS) : stream_cycle(STREAM_WORDS - 1) + 1 + word;
        if (at == stream_cycle(index)) begin
          access = record_access(READ, row, word, half);
        end
        if (at == write_at) begin
          access = record_access(WRITE, row, word, !half);
        end
      end
    end
    return access;
  endfunction

  function automatic access_t scheduled(input int macro);
    access_t access;
    access = no_access();
    if (bist_owner) begin
      if (bist_access) begin
        access.kind = bist_access_write ? WRITE : READ;
        access.addr = bist_access_addr;
      end
    end else if (phase == DECODE) begin
      access = decode_access(cycle, macro);
    end else if (phase == SHIFT) begin
      access = shift_access(cycle, macro);
    end else if (cut_phase != IDLE) begin
      // A reset cuts the phase, but the registered write strobe of its next
      // cycle still reaches the macro, at an address in the reset half.
      access = cut_phase == DECODE ? decode_access(cut_cycle, macro) : shift_access(cut_cycle, macro);
      if (access.kind == READ) begin
        access = no_access();
      end
      access.optional = 1'b1;
    end
    return access;
  endfunction

  // owner of the cycle, counted in decode, shift, BIST or after a reset
  function automatic int owner();
    if (bist_owner) return 2;
    if (phase == DECODE) return 0;
    if (phase == SHIFT) return 1;
    return 3;
  endfunction

  // message parts
  function automatic string moment();
    if (bist_owner) return "BIST";
    if (phase == DECODE) return $sformatf("decode cycle %0d", cycle);
    if (phase == SHIFT) return $sformatf("shift cycle %0d", cycle);
    if (cut_phase != IDLE) return "the first cycle of a reset";
    return "no phase";
  endfunction

  function automatic string describe(input access_t access);
    string kind;
    kind = access.kind == WRITE ? "write" : "read";
    if (access.kind == NONE) return "no access";
    if (bist_owner) return $sformatf("BIST %s of address %0d", kind, access.addr);
    return $sformatf("%s of row %0d word %0d at address %0d", kind, access.row, access.word, access.addr);
  endfunction

  task automatic judge(input int macro);
    access_t expected;
    kind_t   seen;
    int      requests;

    // Allow one requester a macro and cycle, since check_mem keeps one
    // request and drops the others without a trace.
    requests = int'(record_read[macro]) + int'(record_write[macro])
               + int'(shift_read && shift_read_macro == 1'(macro))
               + int'(shift_write && shift_write_macro == 1'(macro)) + int'(test_access);
    assert (requests <= 1)
      else begin
        clashes++;
        $error("check memory window: macro %0d has %0d requests in %s", macro, requests, moment());
      end

    // keep phases out of BIST
    assert (!(bist_owner && phase != IDLE))
      else begin
        clashes++;
        $error("check memory window: BIST holds macro %0d in %s cycle %0d", macro,
               phase == DECODE ? "decode" : "shift", cycle);
      end

    // the macro's access against the schedule
    expected = scheduled(macro);
    if (macro_enable[macro]) begin
      seen = macro_write[macro] ? WRITE : READ;
      if (seen == WRITE) begin
        writes++;
      end else begin
        reads++;
      end
      owned[owner()]++;
      assert (seen == expected.kind && macro_addr[macro] == expected.addr)
        else begin
          outside++;
          $error("check memory window: macro %0d %s of address %0d in %s, where the schedule has %s", macro,
                 seen == WRITE ? "write" : "read", macro_addr[macro], moment(), describe(expected));
        end
    end else begin
      assert (expected.kind == NONE || expected.optional)
        else begin
          missed++;
          $error("check memory window: macro %0d made no %s in %s", macro, describe(expected), moment());
        end
    end
  endtask

  // Judge only after a reset of several cycles. Every flop starts random,
  // and the reset itself can be low by chance in the first cycles.
  int reset_length = 0;
  bit judging = 1'b0;

  always @(posedge clk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (reset_length >= 3) begin
      judging <= 1'b1;
    end
  end

  always @(posedge clk) begin
    // judge the cycle that ends at this edge
    if (judging) begin
      for (int macro = 0; macro < 2; macro++) begin
        judge(macro);
      end
    end

    // follow the strobes into the next cycle
    cut_phase <= IDLE;
    if (!rst_n) begin
      cut_phase <= phase;
      cut_cycle <= cycle + 1;
      phase <= IDLE;
      half <= 1'b0;
    end else begin
      if (phase == SHIFT && cycle == SHIFT_CYCLES - 1) begin
        half <= !half;
      end
      if (ctl_decode) begin
        phase <= DECODE;
        cycle <= 0;
      end else if (ctl_shift) begin
        phase <= SHIFT;
        cycle <= 0;
      end else if ((phase == DECODE && cycle == DECODE_CYCLES - 1) || (phase == SHIFT && cycle == SHIFT_CYCLES - 1)) begin
        phase <= IDLE;
      end else if (phase != IDLE) begin
        cycle <= cycle + 1;
      end
    end

    // register the BIST pins as the collar does
    bist_owner <= rst_n && bist_en;
    bist_access <= rst_n && bist_en && (bist_read || bist_write);
    bist_access_write <= bist_write;
    bist_access_addr <= bist_addr;
  end

  initial begin
    check_window_pkg::copies++;
  end

  // add this copy to the totals, and print them after the last copy
  final begin
    assert (reads + writes > 0)
      else $error("check memory window: no access was checked");
    check_window_pkg::reads += reads;
    check_window_pkg::writes += writes;
    for (int index = 0; index < 4; index++) begin
      check_window_pkg::owned[index] += owned[index];
    end
    check_window_pkg::outside += outside;
    check_window_pkg::missed += missed;
    check_window_pkg::clashes += clashes;
    check_window_pkg::finished++;
    if (check_window_pkg::finished == check_window_pkg::copies) begin
      string checked;
      checked = $sformatf("%0d macros, %0d reads and %0d writes checked", 2 * check_window_pkg::copies,
                          check_window_pkg::reads, check_window_pkg::writes);
      checked = {checked, $sformatf(" (decode %0d, shift %0d, BIST %0d, after a reset %0d)", check_window_pkg::owned[0],
                                    check_window_pkg::owned[1], check_window_pkg::owned[2], check_window_pkg::owned[3])};
      $display("check memory windows: %s, %0d outside their windows, %0d missed, %0d clashes", checked,
               check_window_pkg::outside, check_window_pkg::missed, check_window_pkg::clashes);
    end
  end

endmodule

// Bind into check_mem, which reads the partition's pins by the upward name
// ldpc_part. The checker is built on RTL only, since a netlist has no check_mem.
bind check_mem check_memory_windows u_window_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .ctl_decode       (ldpc_part.ctl_decode),
  .ctl_shift        (ldpc_part.ctl_shift),
  .bist_en          (ldpc_part.bist_en),
  .bist_read        (ldpc_part.bist_read),
  .bist_write       (ldpc_part.bist_write),
  .bist_addr        (ldpc_part.bist_addr),
  .record_read      (record_read),
  .record_write     (record_write),
  .shift_read       (shift_read),
  .shift_read_macro (shift_read_macro),
  .shift_write      (shift_write),
  .shift_write_macro(shift_write_macro),
  .test_access      (bist_active && (bist_read || bist_write)),
  .macro_enable     ({g_macro[1].u_ram.u_macro.ce_in, g_macro[0].u_ram.u_macro.ce_in}),
  .macro_write      ({g_macro[1].u_ram.u_macro.we_in, g_macro[0].u_ram.u_macro.we_in}),
  .macro_addr       ({g_macro[1].u_ram.u_macro.addr_in, g_macro[0].u_ram.u_macro.addr_in})
);
