// Memory BIST started, polled and read back through the TAP, on the RTL or on the netlists of both levels.
`timescale 1ns/100fs

module mbist_tap_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD  = 5.0;
  localparam real TCK_PERIOD  = 20.0;
  localparam int  RESET_EDGES = 10;
  localparam int  CLEAR_LIMIT = 400;            // core cycles until in_ready after reset
  localparam int  MBIST_LIMIT = 12000;          // core cycles of a run, drain excluded

  localparam logic [31:0] IDCODE_VALUE    = 32'h1A5E_A0F3;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;

  // FAULT SITES
  // A stuck-at bit is forced onto one word of one memory model's array.
  // The netlists are flat within each level, so the macro instances carry
  // escaped names there.
  localparam logic [31:0] BANK_MAP  = 32'h1 << 9;       // bank 1 of partition 2
  localparam logic [31:0] QUEUE_MAP = 32'h1 << 29;      // reorder queue of lane 5
`ifdef NETLIST
  `define BANK_CELL  dut.u_part2.\g_bank[1].u_bank.u_ram.u_macro .mem[200][77]
  `define QUEUE_CELL dut.\u_reorder_queue[5].u_macro .mem[41][12]
`else
  `define BANK_CELL  dut.u_part2.g_bank[1].u_bank.u_ram.u_macro.mem[200][77]
  `define QUEUE_CELL dut.u_reorder_queue[5].u_macro.mem[41][12]
`endif

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire        in_ready;
  wire        out_valid;
  wire        rp_ready;
  wire [31:0] rp_rdata;
  wire        tdo;

  // +core_period_ps=N runs core_clk at another period, for a run made to fail.
  real core_period = CORE_PERIOD;
  int  core_period_ps;

  initial begin
    if ($value$plusargs("core_period_ps=%d", core_period_ps)) core_period = core_period_ps / 1000.0;
    forever #(core_period / 2) core_clk = ~core_clk;
  end
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // DESIGN UNDER TEST
  // Functional mode with no traffic and the register port idle.
  hpu dut (
    .core_clk(core_clk), .reg_clk(reg_clk), .tck(tck),
    .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n), .trst_n(trst_n),
    .in_valid(1'b0), .in_ready(in_ready), .in_build(1'b0), .in_mask('0), .in_key('0), .in_row('0),
    .out_valid(out_valid), .out_ready(1'b1), .out_build(), .out_mask(), .out_hit(), .out_probe_row(),
    .out_build_row(),
    .rp_valid(1'b0), .rp_write(1'b0), .rp_addr('0), .rp_wdata('0), .rp_ready(rp_ready), .rp_rdata(rp_rdata),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // RESULT BOOKKEEPING
  string run_name;
  logic [31:0] expected_map;
  int errors = 0;
  int checks = 0;

  function automatic void check(bit good, string what);
    checks++;
    if (!good) begin
      errors++;
      $display("MISMATCH at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  // TAP ACCESS
  // tms and tdi change on the falling edge of tck and tdo, which changes on
  // the falling edge too, is sampled at the rising edge. A cycle outside
  // Shift must see tdo at 0.
  task automatic tap_cycle(input logic mode, input logic data, input bit shifting, output logic seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
    if (!shifting) check(seen === 1'b0, $sformatf("tdo is %b outside Shift", seen));
  endtask

  task automatic tap_step(input logic mode);
    logic seen;
    tap_cycle(mode, 1'b0, 1'b0, seen);
  endtask

  // Five cycles with tms high reach Test-Logic-Reset from any state.
  task automatic tap_reset_by_tms();
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // From Run-Test/Idle through Capture, Shift and Update of the instruction
  // or the selected data register, back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic seen;
    tap_step(1'b1);
    if (instruction) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], 1'b1, seen);
      data_out[i] = seen;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, captured);
    check(captured[3:0] === IR_CAPTURE, $sformatf("Capture-IR shifted out %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  // 32 bits of IDCODE, then the first bits shifted in must follow, which
  // shows the register is exactly 32 bits long.
  task automatic tap_check_idcode(input string when);
    logic [63:0] captured;
    logic [63:0] pattern = 64'h0000_00C5_3A96_E10B;
    tap_scan(1'b0, 40, pattern, captured);
    check(captured[31:0] === IDCODE_VALUE,
          $sformatf("IDCODE %s reads %h, expected %h", when, captured[31:0], IDCODE_VALUE));
    check(captured[39:32] === pattern[7:0],
          $sformatf("IDCODE %s: tdi bits came back as %h after 32 cycles, expected %h", when, captured[39:32], pattern[7:0]));
    $display("IDCODE %s: %h", when, captured[31:0]);
  endtask

  // BYPASS captures 0 and delays tdi by exactly one cycle.
  task automatic tap_check_bypass();
    logic [63:0] captured;
    logic [63:0] pattern = 64'h0000_0000_B4E1_69D3;
    tap_instruction(IR_BYPASS);
    tap_scan(1'b0, 33, pattern, captured);
    check(captured[0] === 1'b0 && captured[32:1] === pattern[31:0],
          $sformatf("BYPASS shifted out %h, expected %h", captured[32:0], {pattern[31:0], 1'b0}));
    $display("BYPASS: %0d bits delayed by one cycle", 32);
  endtask

  task automatic tap_read_status(output logic busy, output logic done, output logic [31:0] map);
    logic [63:0] captured;
    tap_scan(1'b0, 34, 64'h0, captured);
    busy = captured[0];
    done = captured[1];
    map = captured[33:2];
  endtask

  // MBIST RUN
  // The start is an Update-DR of MBIST_CTRL with 1. MBIST_STATUS is then
  // polled until busy falls; the run must have been seen busy first.
  task automatic mbist_run();
    logic [63:0] captured;
    logic busy, done;
    logic [31:0] map;
    realtime start, limit;
    int polls = 0;

    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'h1, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL did not capture 0");
    start = $realtime;
    limit = start + 4.0 * MBIST_LIMIT * core_period + 100 * TCK_PERIOD;

    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(busy, done, map);
    polls++;
    check(busy === 1'b1 && done === 1'b0 && map === 32'h0,
          $sformatf("MBIST_STATUS right after the start reads busy %b done %b map %h, expected 1 0 0", busy, done, map));
    while (busy === 1'b1 && $realtime < limit) begin
      repeat (20) tap_step(1'b0);
      tap_read_status(busy, done, map);
      polls++;
      if (busy === 1'b1)
        check(done === 1'b0 && map === 32'h0, $sformatf("MBIST_STATUS reads done %b map %h while busy", done, map));
    end
    check(busy === 1'b0, $sformatf("MBIST still busy %0.1f us after the start", ($realtime - start) / 1000.0));
    check(done === 1'b1, $sformatf("MBIST_STATUS done is %b after the run", done));
    check(map === expected_map, $sformatf("fail map %h, expected %h", map, expected_map));

    // The unit takes vectors again once the run has cleared the table.
    repeat (2) @(posedge core_clk);
    check(in_ready === 1'b1, $sformatf("in_ready is %b after the run", in_ready));
    $display("MBIST %s: done %b, fail map %h after %0d polls, %0.2f us", run_name, done, map, polls,
             ($realtime - start) / 1000.0);
  endtask

  // SEQUENCE
  string fault;
  int cycles;
  realtime edge_time;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    case (fault)
      "none": begin
        run_name = "clean";
        expected_map = 32'h0;
      end
      "bank": begin
        run_name = "bank fault";
        expected_map = BANK_MAP;
        force `BANK_CELL = 1'b1;
      end
      "queue": begin
        run_name = "queue fault";
        expected_map = QUEUE_MAP;
        force `QUEUE_CELL = 1'b0;
      end
      default: begin
        $display("MBIST TAP FAIL: unknown +fault=%s, expected none, bank or queue", fault);
        $fatal(1, "bad plusarg");
      end
    endcase

    // Power-up: every reset falls as a transition, so that the asynchronous
    // flops see an edge in four-state simulation.
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    edge_time = $realtime;
    @(negedge core_clk);
    check($realtime - edge_time > core_period - 0.0001 && $realtime - edge_time < core_period + 0.0001,
          $sformatf("core_clk period is %0.4f ns", $realtime - edge_time));
    $display("core_clk period %0.1f ps", ($realtime - edge_time) * 1000.0);

    // Post-reset table clear
    cycles = 0;
    while (in_ready !== 1'b1 && cycles < CLEAR_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    check(in_ready === 1'b1, $sformatf("in_ready is %b %0d core cycles after reset", in_ready, cycles));

    // TAP reset by trst_n: the power-up reset selected IDCODE.
    repeat (3) tap_step(1'b1);
    tap_step(1'b0);
    tap_check_idcode("after the power-up trst_n");

    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b0;
    @(posedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
    repeat (3) tap_step(1'b1);
    tap_step(1'b0);
    tap_check_idcode("after a trst_n pulse");

    // TAP reset by tms, from BYPASS
    tap_check_bypass();
    tap_reset_by_tms();
    tap_check_idcode("after five tms ones");

    mbist_run();
    case (fault)
      "bank":  check(`BANK_CELL === 1'b1, "the bank fault is not held");
      "queue": check(`QUEUE_CELL === 1'b0, "the queue fault is not held");
      default: ;
    endcase

    // VERDICT
    if (errors == 0)
      $display("MBIST TAP PASS: %s run, fail map %h as expected, %0d checks", run_name, expected_map, checks);
    else
      $display("MBIST TAP FAIL: %s run, %0d of %0d checks missed", run_name, errors, checks);
    if (errors != 0) $error("MBIST TAP check failed");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("MBIST TAP FAIL: %s run did not finish", run_name);
    $fatal(1, "time-out");
  end

endmodule
