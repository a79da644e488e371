`timescale 1ns/1ps

// Longest stop of the result stream with several lanes on one bank.
module bank_stop_tb;

  localparam int LANES = 8;
  localparam int HOME_ROWS = 192;
  localparam real CORE_PHASE_NS = 0.311;

  typedef struct packed {
    logic build;
    logic [7:0] mask;
    logic [255:0] key;
    logic [255:0] row;
  } vector_t;

  // RUN OPTIONS
  int vectors = 400;
  int bank = 0;                  // partition * 4 + bank
  logic [7:0] lane_mask = 8'h3F;
  int unsigned seed = 1;
  logic [7:0] sparse_mask = 8'h00;   // lanes active only in every sparse_every-th vector
  int sparse_every = 8;
  real core_period_ns = 0.943;

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // KEY SOURCE
  logic [31:0] crc_of_zero;
  logic [31:0] inverse_rows [32];
  bit used_key [logic [31:0]];

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32c(input logic [31:0] key);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 4; b++)
      crc = crc_byte(crc, key[8*b +: 8]);
    return ~crc;
  endfunction

  function automatic logic [11:0] home_bucket(input logic [31:0] key);
    logic [31:0] crc = crc32c(key);
    int row = (int'(crc[7:0]) * 3) >> 2;
    return {crc[11:8], row[7:0]};
  endfunction

  function automatic void build_inverse();
    logic [31:0] rows [32];
    logic [31:0] augment [32];
    logic [31:0] column_bits [32];
    logic [31:0] swap;
    int pivot;
    crc_of_zero = crc32c(32'h0);
    for (int i = 0; i < 32; i++)
      column_bits[i] = crc32c(32'h1 << i) ^ crc_of_zero;
    for (int r = 0; r < 32; r++) begin
      for (int i = 0; i < 32; i++)
        rows[r][i] = column_bits[i][r];
      augment[r] = 32'h1 << r;
    end
    for (int column = 0; column < 32; column++) begin
      pivot = -1;
      for (int r = column; r < 32; r++)
        if (pivot < 0 && rows[r][column])
          pivot = r;
      swap = rows[pivot];
      rows[pivot] = rows[column];
      rows[column] = swap;
      swap = augment[pivot];
      augment[pivot] = augment[column];
      augment[column] = swap;
      for (int r = 0; r < 32; r++)
        if (r != column && rows[r][column]) begin
          rows[r] = rows[r] ^ rows[column];
          augment[r] = augment[r] ^ augment[column];
        end
    end
    for (int r = 0; r < 32; r++)
      inverse_rows[r] = augment[r];
  endfunction

  function automatic logic [31:0] key_at(input int bank_number, input int row);
    logic [31:0] salt;
    logic [31:0] crc;
    logic [31:0] target;
    logic [31:0] key;
    int low = (4 * row + 2) / 3;
    do begin
      salt = random32();
      crc = {salt[19:0], bank_number[3:0], low[7:0]};
      target = crc ^ crc_of_zero;
      for (int r = 0; r < 32; r++)
        key[r] = ^(inverse_rows[r] & target);
    end while (used_key.exists(key));
    if (home_bucket(key) != {bank_number[3:0], row[7:0]})
      $fatal(1, "key search missed bucket %0d/%0d", bank_number, row);
    used_key[key] = 1'b1;
    return key;
  endfunction

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // DUT PORTS
  logic in_valid = 1'b0;
  wire in_ready;
  logic in_build = 1'b0;
  logic [7:0] in_mask = '0;
  logic [255:0] in_key = '0;
  logic [255:0] in_row = '0;
  wire out_valid;
  logic out_ready = 1'b1;
  wire out_build;
  wire [7:0] out_mask;
  wire [7:0] out_hit;
  wire [255:0] out_probe_row;
  wire [191:0] out_build_row;
  wire rp_ready;
  wire [31:0] rp_rdata;
  wire tdo;
  wire [31:0] scan_out;

  hpu dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .tck           (tck),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .trst_n        (trst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_build      (in_build),
    .in_mask       (in_mask),
    .in_key        (in_key),
    .in_row        (in_row),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_build     (out_build),
    .out_mask      (out_mask),
    .out_hit       (out_hit),
    .out_probe_row (out_probe_row),
    .out_build_row (out_build_row),
    .rp_valid      (1'b0),
    .rp_write      (1'b0),
    .rp_addr       (8'h00),
    .rp_wdata      (32'h0),
    .rp_ready      (rp_ready),
    .rp_rdata      (rp_rdata),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  initial begin : core_clock
    real high_ns;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #(CORE_PHASE_NS);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  initial begin : register_clock
    #1.733;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  initial begin : test_clock
    #4.129;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // STIMULUS AND CHECK
  vector_t stimulus [$];
  vector_t expect_queue [$];
  vector_t presented;
  bit presenting = 1'b0;
  bit armed = 1'b0;
  longint core_cycle = 0;
  longint first_output = -1;
  longint last_output = -1;
  longint longest_gap = 0;
  longint longest_at = 0;
  int delivered = 0;
  int errors = 0;
  int gap_histogram [int];

  always @(posedge core_clk)
    core_cycle++;

  // Inputs change half a cycle away from the edge that takes them.
  always @(negedge core_clk) begin
    if (armed) begin
      // OUTPUT
      if (out_valid === 1'b1) begin
        vector_t expected;
        if (expect_queue.size() == 0) begin
          $display("ERROR cycle %0d: result with no vector outstanding", core_cycle);
          errors++;
        end else begin
          expected = expect_queue.pop_front();
          for (int l = 0; l < LANES; l++) begin
            logic [31:0] probe;
            probe = expected.mask[l] ? expected.row[32*l +: 32] : 32'h0;
            if (out_probe_row[32*l +: 32] !== probe || out_hit[l] !== 1'b0 || out_build_row[24*l +: 24] !== 24'h0)
              errors++;
          end
          if (out_mask !== expected.mask || out_build !== 1'b0)
            errors++;
          if (errors > 0 && errors < 5)
            $display("ERROR cycle %0d: result %0d differs", core_cycle, delivered);
        end
        if (last_output >= 0) begin
          longint gap;
          gap = core_cycle + 1 - last_output;
          if (gap > longest_gap) begin
            longest_gap = gap;
            longest_at = last_output;
          end
          if (gap_histogram.exists(int'(gap)))
            gap_histogram[int'(gap)]++;
          else
            gap_histogram[int'(gap)] = 1;
        end else
          first_output = core_cycle + 1;
        last_output = core_cycle + 1;
        delivered++;
      end

      // INPUT
      if (presenting && in_ready === 1'b1) begin
        expect_queue.push_back(presented);
        presenting = 1'b0;
      end
      if (!presenting && stimulus.size() > 0) begin
        presented = stimulus.pop_front();
        presenting = 1'b1;
      end
      in_valid = presenting;
      in_build = presented.build;
      in_mask = presented.mask;
      in_key = presented.key;
      in_row = presented.row;
    end
  end

  // SEQUENCE
  initial begin
    vector_t vector;
    void'($value$plusargs("vectors=%d", vectors));
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("lanes=%h", lane_mask));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sparse=%h", sparse_mask));
    void'($value$plusargs("sparse_every=%d", sparse_every));
    random_state = {seed, 32'h9E37_79B9} ^ 64'h2545_F491_4F6C_DD1D;
    repeat (4)
      void'(random32());
    build_inverse();

    for (int i = 0; i < vectors; i++) begin
      vector.build = 1'b0;
      vector.mask = lane_mask | ((i % sparse_every == 0) ? sparse_mask : 8'h00);
      for (int l = 0; l < LANES; l++) begin
        vector.key[32*l +: 32] = vector.mask[l] ? key_at(bank, int'(random32() % HOME_ROWS)) : random32();
        vector.row[32*l +: 32] = random32();
      end
      stimulus.push_back(vector);
    end

    // Power-up: all three resets low, released away from their clock edges.
    #0.05;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #60.0;
    fork
      begin @(posedge reg_clk); #1.1; reg_rst_n = 1'b1; end
      begin @(posedge core_clk); #(core_period_ns * 0.3); core_rst_n = 1'b1; end
      begin @(negedge tck); #4.0; trst_n = 1'b1; end
    join
    while (in_ready !== 1'b1)
      @(negedge core_clk);
    $display("in_ready rose at cycle %0d", core_cycle);
    armed = 1'b1;

    fork
      wait (delivered == vectors);
      begin
        repeat (200000) @(posedge core_clk);
        $display("ERROR timeout with %0d of %0d delivered", delivered, vectors);
        errors++;
      end
    join_any
    repeat (20) @(posedge core_clk);
    if (expect_queue.size() != 0 || stimulus.size() != 0 || presenting)
      errors++;
    $display("lanes %02h bank %0d seed %0d: %0d vectors delivered, first at %0d, last at %0d, longest stop %0d cycles after the result at cycle %0d",
             lane_mask, bank, seed, delivered, first_output, last_output, longest_gap, longest_at);
    foreach (gap_histogram[g])
      if (g > 8)
        $display("  gap %0d: %0d times", g, gap_histogram[g]);
    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d", errors);
    $finish;
  end

endmodule
