// Resets of every domain leave no control output of the unit or its partitions unknown.
`timescale 1ns/100fs

module reset_x_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD  = 5.0;
  localparam real TCK_PERIOD  = 20.0;
  localparam int  ARM_EDGES   = 8;        // the shortest reset the interface allows
  localparam int  CLEAR_WAIT  = 400;      // core cycles for the post-reset table clear
  localparam int  MONITORED   = 16;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic         rp_valid = 1'b0;
  logic [7:0]   rp_addr = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;

  wire          in_ready;
  wire          out_valid;
  wire          rp_ready;
  wire  [31:0]  rp_rdata;
  wire          tdo;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // DESIGN UNDER TEST
  // No traffic: the checks are about control outputs, not results.
  hpu dut (
    .core_clk(core_clk), .reg_clk(reg_clk), .tck(tck),
    .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n), .trst_n(trst_n),
    .in_valid(1'b0), .in_ready(in_ready), .in_build(1'b0), .in_mask('0), .in_key('0), .in_row('0),
    .out_valid(out_valid), .out_ready(1'b1), .out_build(), .out_mask(), .out_hit(), .out_probe_row(),
    .out_build_row(),
    .rp_valid(rp_valid), .rp_write(1'b0), .rp_addr(rp_addr), .rp_wdata('0), .rp_ready(rp_ready),
    .rp_rdata(rp_rdata),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // MONITORS
  // A domain's outputs are watched from the eighth edge of its clock after
  // its reset first falls until the end of the run, through every later
  // reset of any domain.
  bit core_armed, reg_armed, tap_armed;
  int unknown_count [string];
  realtime first_unknown [string];
  string phase = "power-up";
  string first_phase [string];
  int failed;

  function automatic void sample(string name, logic [7:0] value);
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = $realtime;
        first_phase[name] = phase;
      end
      unknown_count[name]++;
    end
  endfunction

  // Core outputs change on the rising edge of core_clk and are sampled on the falling one.
  always @(negedge core_clk) if (core_armed) begin
    sample("in_ready", in_ready);
    sample("out_valid", out_valid);
    sample("u_part0.rsp_valid", dut.u_part0.rsp_valid);
    sample("u_part1.rsp_valid", dut.u_part1.rsp_valid);
    sample("u_part2.rsp_valid", dut.u_part2.rsp_valid);
    sample("u_part3.rsp_valid", dut.u_part3.rsp_valid);
    sample("u_part0.clear_busy", dut.u_part0.clear_busy);
    sample("u_part1.clear_busy", dut.u_part1.clear_busy);
    sample("u_part2.clear_busy", dut.u_part2.clear_busy);
    sample("u_part3.clear_busy", dut.u_part3.clear_busy);
    sample("u_part0.mbist_fail", dut.u_part0.mbist_fail);
    sample("u_part1.mbist_fail", dut.u_part1.mbist_fail);
    sample("u_part2.mbist_fail", dut.u_part2.mbist_fail);
    sample("u_part3.mbist_fail", dut.u_part3.mbist_fail);
  end

  always @(negedge reg_clk) if (reg_armed) sample("rp_ready", rp_ready);

  // tdo changes on the falling edge of tck, so it is sampled on the rising one.
  always @(posedge tck) if (tap_armed) sample("tdo", tdo);

  // SEQUENCE HELPERS
  task automatic arm_after(ref bit armed, input int which);
    repeat (ARM_EDGES) begin
      case (which)
        0: @(posedge core_clk);
        1: @(posedge reg_clk);
        default: @(posedge tck);
      endcase
    end
    armed = 1'b1;
  endtask

  task automatic tap_step(input logic mode);
    @(negedge tck) tms = mode;
  endtask

  // From Run-Test/Idle through Shift-DR of the selected register and back.
  task automatic shift_data_register(input int bits);
    tap_step(1'b1);                         // Select-DR-Scan
    tap_step(1'b0);                         // Capture-DR
    tap_step(1'b0);                         // Shift-DR
    repeat (bits - 1) tap_step(1'b0);
    tap_step(1'b1);                         // Exit1-DR
    tap_step(1'b1);                         // Update-DR
    tap_step(1'b0);                         // Run-Test/Idle
  endtask

  task automatic register_read(input logic [7:0] address);
    @(negedge reg_clk);
    rp_addr = address;
    rp_valid = 1'b1;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(posedge reg_clk);
      if (rp_ready === 1'b1) break;
    end
    @(negedge reg_clk) rp_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    // Power-up: every reset falls as a transition, so that the asynchronous
    // flops see an edge in four-state simulation.
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      arm_after(core_armed, 0);
      arm_after(reg_armed, 1);
      arm_after(tap_armed, 2);
    join
    @(negedge tck) trst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    phase = "after power-up";
    repeat (CLEAR_WAIT) @(posedge core_clk);
    $display("in_ready is %b %0d core cycles after the power-up reset", in_ready, CLEAR_WAIT);

    phase = "TAP and register port in use";
    repeat (2) tap_step(1'b0);              // Run-Test/Idle
    shift_data_register(32);                // IDCODE after reset
    register_read(8'h00);

    phase = "core reset alone";
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (2 * ARM_EDGES) @(posedge core_clk);
    register_read(8'h08);
    @(negedge core_clk) core_rst_n = 1'b1;
    phase = "after core reset";
    repeat (CLEAR_WAIT) @(posedge core_clk);
    $display("in_ready is %b %0d core cycles after the core reset", in_ready, CLEAR_WAIT);

    phase = "register reset alone";
    @(negedge reg_clk) reg_rst_n = 1'b0;
    repeat (2 * ARM_EDGES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    phase = "after register reset";
    repeat (2 * ARM_EDGES) @(posedge reg_clk);
    register_read(8'h00);

    phase = "TAP reset alone";
    @(negedge tck) trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck) trst_n = 1'b1;
    phase = "after TAP reset";
    repeat (4) tap_step(1'b0);
    shift_data_register(32);
    repeat (4) @(posedge tck);

    // VERDICT
    begin
      failed = 0;
      foreach (unknown_count[name]) begin
        if (unknown_count[name] != 0) begin
          failed++;
          $display("%s unknown in %0d samples, first at %0.3f ns (%s)", name, unknown_count[name],
                   first_unknown[name], first_phase[name]);
        end else begin
          $display("%s known in every sample", name);
        end
      end
      if (unknown_count.num() != MONITORED) begin
        $display("RESET X FAIL: %0d of %0d outputs were sampled", unknown_count.num(), MONITORED);
        $error("reset X check incomplete");
      end else if (failed != 0) begin
        $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, MONITORED);
        $error("reset X check failed");
      end else begin
        $display("RESET X PASS: %0d control outputs known after every reset", MONITORED);
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("RESET X FAIL: the sequence did not finish");
    $error("reset X check timed out");
    $finish;
  end

endmodule
