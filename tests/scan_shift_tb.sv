// Scan shift testbench: every chain of a netlist carries a known pattern from scan_in to scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and inversions, traced from the netlist under test.
  `include "scan_chains.svh"

  localparam real TCK_PERIOD = 20.0;
  localparam int  CHECKED_BITS = 96;          // pattern bits compared at each chain's end
  localparam int  CYCLES = LONGEST_CHAIN + CHECKED_BITS;

  logic              tck = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Shift mode: test_mode and scan_en high, resets held inactive, functional inputs at 0.
`ifdef HPU_TOP
  hpu dut (
    .core_clk(1'b0), .reg_clk(1'b0), .tck(tck),
    .core_rst_n(1'b1), .reg_rst_n(1'b1), .trst_n(1'b1),
    .in_valid(1'b0), .in_ready(), .in_build(1'b0), .in_mask('0), .in_key('0), .in_row('0),
    .out_valid(), .out_ready(1'b0), .out_build(), .out_mask(), .out_hit(), .out_probe_row(), .out_build_row(),
    .rp_valid(1'b0), .rp_write(1'b0), .rp_addr('0), .rp_wdata('0), .rp_ready(), .rp_rdata(),
    .tms(1'b1), .tdi(1'b0), .tdo(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  // The partition has no clock multiplexer of its own: in shift the top gives it tck on core_clk.
  hpu_part dut (
    .core_clk(tck), .core_rst_n(1'b1), .part_id(2'd0),
    .bc_valid('0), .bc_op('0), .bc_entry('0), .bc_bucket('0), .bc_key('0), .bc_row('0),
    .rsp_valid(), .rsp_entry(), .rsp_status(), .rsp_data(),
    .clear_start(1'b0), .clear_busy(),
    .mbist_en(1'b0), .mbist_write(1'b0), .mbist_read(1'b0), .mbist_addr('0), .mbist_data('0), .mbist_fail(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // PATTERN
  // A hashed bit for each chain and shift cycle, so that a chain that is
  // short, long, crossed with another or stuck shows a mismatch.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = (cycle * 32'h9E37_79B1) ^ ((chain + 1) * 32'h85EB_CA6B);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // SHIFT
  // scan_in changes on the falling edge of tck and scan_out is sampled just
  // before the next rising edge, so the value seen after k rising edges is
  // the bit that went in k cycles earlier.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_miss [CHAINS];
  int failed_chains;
  logic expected;
  logic seen;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
    end
    #(TCK_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle);
      #(TCK_PERIOD / 2) tck = 1'b1;
      #(TCK_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 < CHAIN_LENGTH[chain]) continue;
        expected = pattern_bit(chain, cycle + 1 - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
        seen = scan_out[chain];
        if ($isunknown(seen)) unknowns[chain]++;
        if (seen !== expected) begin
          mismatches[chain]++;
          if (first_miss[chain] < 0) first_miss[chain] = cycle + 1 - CHAIN_LENGTH[chain];
        end
      end
      #1.0 tck = 1'b0;
    end

    // VERDICT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed_chains++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first at pattern bit %0d",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], CYCLES - CHAIN_LENGTH[chain] + 1,
                 unknowns[chain], first_miss[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits intact", chain, CHAIN_LENGTH[chain],
                 CYCLES - CHAIN_LENGTH[chain] + 1);
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains corrupt the pattern", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops", CHAINS, LONGEST_CHAIN);
    end
    $finish;
  end

endmodule
