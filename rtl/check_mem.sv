// Check record memory

module check_mem
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic                      half,

  // decode records, even rows in macro 0 and odd rows in macro 1
  input  logic [1:0]                record_read,
  input  logic [2:0]                record_read_slot,
  input  logic [3:0]                record_read_addr,
  input  logic [1:0]                record_write,
  input  logic [4:0]                record_write_word,
  input  logic [3:0]                record_write_addr,
  input  logic [LANES*RECORD_W-1:0] record_new,
  output logic [LANES*RECORD_W-1:0] record_even,
  output logic [LANES*RECORD_W-1:0] record_odd,

  // shift stream, read current half and write the other
  input  logic                      shift_read,
  input  logic                      shift_read_macro,
  input  logic [3:0]                shift_read_addr,
  output logic [255:0]              shift_read_data,
  input  logic                      shift_write,
  input  logic                      shift_write_macro,
  input  logic [3:0]                shift_write_addr,
  input  logic [255:0]              shift_write_data,

  // memory test
  input  logic                      rst_n,
  input  logic                      bist_en,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [5:0]                bist_addr,
  input  logic                      bist_data,

  output logic [511:0]              macro_data
);

  localparam int WORDS = LANES * RECORD_W / 256;

  logic         enable [2];
  logic         write [2];
  logic [5:0]   addr [2];
  logic [255:0] write_data [2];
  logic [255:0] read_data [2];

  // Each memory registers its own BIST select from the port, in step with
  // the collar, so the select tree stays beside its macros.
  logic bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_en;
    end
  end

  // pick the record word to write, one-hot
  logic [255:0] record_word;

  always_comb begin
    record_word = '0;
    for (int word = 0; word < WORDS; word++) begin
      record_word = record_word | (record_new[word*256 +: 256] & {256{record_write_word[word]}});
    end
  end

  // select port owner of each macro
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic shift_reads;
      logic shift_writes;
      shift_reads = shift_read && shift_read_macro == 1'(macro);
      shift_writes = shift_write && shift_write_macro == 1'(macro);
      if (bist_active) begin
        enable[macro] = bist_read || bist_write;
        write[macro] = bist_write;
        addr[macro] = bist_addr;
        write_data[macro] = {256{bist_data}};
      end else begin
        enable[macro] = record_read[macro] || record_write[macro] || shift_reads || shift_writes;
        write[macro] = record_write[macro] || shift_writes;
        if (shift_writes) begin
          addr[macro] = {!half, 1'b0, shift_write_addr};
        end else if (shift_reads) begin
          addr[macro] = {half, 1'b0, shift_read_addr};
        end else if (record_write[macro]) begin
          addr[macro] = {half, 1'b0, record_write_addr};
        end else begin
          addr[macro] = {half, 1'b0, record_read_addr};
        end
        write_data[macro] = shift_writes ? shift_write_data : record_word;
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    ram_sp_64x256 u_ram (
      .clk       (clk),
      .enable    (enable[macro]),
      .write_en  (write[macro]),
      .addr      (addr[macro]),
      .write_data(write_data[macro]),
      .read_data (read_data[macro])
    );
  end

  assign macro_data = {read_data[1], read_data[0]};

  // Gate each macro's outgoing words with a select flop of its own, placed by
  // that macro. The words are used only in the cycle after a shift read, when
  // one select is high.
  logic [1:0] shift_select;

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      shift_select[macro] <= shift_read && shift_read_macro == 1'(macro);
    end
  end

  assign shift_read_data = (read_data[0] & {256{shift_select[0]}}) | (read_data[1] & {256{shift_select[1]}});

  // load the row records one word after each read
  logic [1:0] load;
  logic [2:0] load_slot;

  always_ff @(posedge clk) begin
    load <= record_read;
    load_slot <= record_read_slot;
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic         clk_even;
    logic         clk_odd;
    logic [255:0] even;
    logic [255:0] odd;

    clock_gate u_gate_even (
      .clk        (clk),
      .enable     (load[0] && load_slot == 3'(word)),
      .test_enable(test_enable),
      .gated_clk  (clk_even)
    );

    clock_gate u_gate_odd (
      .clk        (clk),
      .enable     (load[1] && load_slot == 3'(word)),
      .test_enable(test_enable),
      .gated_clk  (clk_odd)
    );

    always_ff @(posedge clk_even) begin
      even <= read_data[0];
    end

    always_ff @(posedge clk_odd) begin
      odd <= read_data[1];
    end

    assign record_even[word*256 +: 256] = even;
    assign record_odd[word*256 +: 256] = odd;
  end

endmodule
