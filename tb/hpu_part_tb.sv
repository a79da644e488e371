`timescale 1ns/1ps

module hpu_part_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int ENTRIES = 8;
  localparam logic [1:0] PART = 2'd2;
  localparam int CLEAR_LIMIT = 300;
  localparam int ANSWER_LIMIT = 1000;         // cycles an outstanding request may wait

  localparam logic [2:0] STATUS_MISS = 3'd0;
  localparam logic [2:0] STATUS_HIT = 3'd1;
  localparam logic [2:0] STATUS_RETRY = 3'd3;
  localparam logic [2:0] STATUS_INSERTED = 3'd4;

  typedef struct packed {
    logic insert;
    logic [11:0] bucket;
    logic [31:0] key;
    logic [23:0] row;
  } request_t;

  // One cycle of a scripted sequence, driven exactly as given.
  typedef struct packed {
    logic [LANES-1:0] valid;
    request_t [LANES-1:0] request;
    logic mbist;
    logic clear;
  } step_t;

  // RUN OPTIONS
  string test_name = "blocked";
  real core_period_ns = 0.943;
  bit failed = 1'b0;
  longint core_cycle = 0;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [7:0] bc_valid = '0;
  logic [15:0] bc_op = '0;
  logic [23:0] bc_entry = '0;
  logic [95:0] bc_bucket = '0;
  logic [255:0] bc_key = '0;
  logic [191:0] bc_row = '0;
  wire [7:0] rsp_valid;
  wire [23:0] rsp_entry;
  wire [23:0] rsp_status;
  wire [191:0] rsp_data;
  logic clear_start = 1'b0;
  wire clear_busy;
  logic mbist_en = 1'b0;
  logic mbist_write = 1'b0;
  logic mbist_read = 1'b0;
  logic [7:0] mbist_addr = '0;
  logic [1:0] mbist_data = '0;
  wire [3:0] mbist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  hpu_part dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .part_id     (PART),
    .bc_valid    (bc_valid),
    .bc_op       (bc_op),
    .bc_entry    (bc_entry),
    .bc_bucket   (bc_bucket),
    .bc_key      (bc_key),
    .bc_row      (bc_row),
    .rsp_valid   (rsp_valid),
    .rsp_entry   (rsp_entry),
    .rsp_status  (rsp_status),
    .rsp_data    (rsp_data),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .mbist_en    (mbist_en),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_fail  (mbist_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #0.311;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR %s", message);
    $display("  test %s, core cycle %0d, time %0t", test_name, core_cycle, $time);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // TABLE MODEL
  // Every bucket the runs use holds two keys at most, so it never links.
  logic [23:0] stored_row [logic [43:0]];     // {bucket, key} to build row
  int bucket_keys [logic [11:0]];

  function automatic void expected(input request_t request, output logic [2:0] status, output logic [23:0] data);
    logic [43:0] slot = {request.bucket, request.key};
    if (stored_row.exists(slot)) begin
      status = STATUS_HIT;
      data = stored_row[slot];
    end else if (request.insert) begin
      if (bucket_keys.exists(request.bucket) && bucket_keys[request.bucket] >= 2)
        fail($sformatf("bench put a third key into bucket %h", request.bucket));
      status = STATUS_INSERTED;
      data = request.row;
    end else begin
      status = STATUS_MISS;
      data = '0;
    end
  endfunction

  function automatic void store(input request_t request);
    stored_row[{request.bucket, request.key}] = request.row;
    if (bucket_keys.exists(request.bucket))
      bucket_keys[request.bucket]++;
    else
      bucket_keys[request.bucket] = 1;
  endfunction

  // REQUEST STATE
  request_t outstanding [LANES][ENTRIES];
  bit busy_entry [LANES][ENTRIES];
  bit must_retry [LANES][ENTRIES];            // arrived while clear_busy was 1
  longint sent_cycle [LANES][ENTRIES];
  bit just_sent [LANES][ENTRIES];
  request_t to_send [LANES][$];
  request_t to_resend [LANES][$];
  step_t script [$];
  int requests_open = 0;
  int retries = 0;
  int answers = 0;
  bit clear_running = 1'b0;
  bit clear_seen = 1'b0;
  longint clear_start_cycle = 0;

  // PLACES PER LANE
  bit window_open = 1'b0;
  bit counted [LANES][ENTRIES];               // sent while every competing lane had requests left
  int places [LANES];
  int retry_run [LANES];
  int longest_retry_run [LANES];
  string rotation_faults [$];

  function automatic int free_entry(input int lane);
    for (int e = 0; e < ENTRIES; e++)
      if (!busy_entry[lane][e])
        return e;
    return -1;
  endfunction

  function automatic void drive_lane(input int lane, input request_t request);
    int entry = free_entry(lane);
    if (entry < 0) begin
      fail($sformatf("lane %0d has no free entry", lane));
      return;
    end
    busy_entry[lane][entry] = 1'b1;
    just_sent[lane][entry] = 1'b1;
    must_retry[lane][entry] = 1'b0;
    sent_cycle[lane][entry] = core_cycle;
    counted[lane][entry] = window_open;
    outstanding[lane][entry] = request;
    requests_open++;
    bc_valid[lane] = 1'b1;
    bc_op[2*lane +: 2] = {1'b0, request.insert};
    bc_entry[3*lane +: 3] = 3'(entry);
    bc_bucket[12*lane +: 12] = request.bucket;
    bc_key[32*lane +: 32] = request.key;
    bc_row[24*lane +: 24] = request.row;
  endfunction

  function automatic void count_place(input int lane, input bit retry);
    if (retry) begin
      retry_run[lane]++;
      if (retry_run[lane] > longest_retry_run[lane])
        longest_retry_run[lane] = retry_run[lane];
    end else begin
      places[lane]++;
      retry_run[lane] = 0;
    end
  endfunction

  // ANSWER CHECK
  function automatic void check_answers();
    for (int l = 0; l < LANES; l++) begin
      int entry;
      logic [2:0] status;
      logic [23:0] data;
      logic [2:0] expect_status;
      logic [23:0] expect_data;
      request_t request;
      string kind;

      if (rsp_valid[l] === 1'b0)
        continue;
      if (rsp_valid[l] !== 1'b1) begin
        fail($sformatf("rsp_valid[%0d] is unknown", l));
        return;
      end
      entry = int'(rsp_entry[3*l +: 3]);
      status = rsp_status[3*l +: 3];
      data = rsp_data[24*l +: 24];
      if (!busy_entry[l][entry]) begin
        fail($sformatf("lane %0d entry %0d answered with status %0d and no request outstanding", l, entry, status));
        return;
      end
      request = outstanding[l][entry];
      busy_entry[l][entry] = 1'b0;
      requests_open--;
      answers++;
      if (counted[l][entry])
        count_place(l, status == STATUS_RETRY);

      if (status == STATUS_RETRY) begin
        if (data !== '0)
          fail($sformatf("lane %0d entry %0d: RETRY with data %h", l, entry, data));
        retries++;
        to_resend[l].push_back(request);
        continue;
      end
      if (request.insert)
        kind = "insert";
      else
        kind = "probe";
      if (must_retry[l][entry]) begin
        fail($sformatf("lane %0d entry %0d: %s of key %h arrived during a clear and was answered %0d, not RETRY",
                       l, entry, kind, request.key, status));
        return;
      end
      expected(request, expect_status, expect_data);
      if (status !== expect_status || data !== expect_data) begin
        fail($sformatf("lane %0d entry %0d: %s of key %h in bucket %h answered status %0d data %h, expected %0d %h",
                       l, entry, kind, request.key, request.bucket, status, data, expect_status, expect_data));
        return;
      end
      if (status == STATUS_INSERTED)
        store(request);
    end
  endfunction

  // CORE SIDE
  // Answers are checked and inputs driven at the falling edge. The script
  // goes first, and only outside it does a lane send again what came back
  // RETRY.
  always @(posedge core_clk)
    core_cycle++;

  always @(negedge core_clk) begin
    step_t step;

    if (!failed && core_rst_n === 1'b1) begin
      check_answers();

      // Arrivals during a clear
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < ENTRIES; e++)
          if (just_sent[l][e]) begin
            just_sent[l][e] = 1'b0;
            if (clear_busy === 1'b1 && busy_entry[l][e])
              must_retry[l][e] = 1'b1;
          end

      // Clear progress
      if (mbist_fail !== 4'h0)
        fail($sformatf("mbist_fail is %b without a compared read", mbist_fail));
      if (clear_running && !clear_seen && clear_busy === 1'b1)
        clear_seen = 1'b1;
      if (clear_running && !clear_seen && core_cycle - clear_start_cycle > 2)
        fail("clear_busy did not rise within 2 cycles of clear_start");
      if (clear_running && clear_seen && clear_busy === 1'b0) begin
        clear_running = 1'b0;
        stored_row.delete();
        bucket_keys.delete();
      end
      if (clear_running && core_cycle - clear_start_cycle > CLEAR_LIMIT)
        fail($sformatf("clear_busy stayed 1 for more than %0d cycles", CLEAR_LIMIT));

      // Unanswered requests
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < ENTRIES; e++)
          if (busy_entry[l][e] && core_cycle - sent_cycle[l][e] > ANSWER_LIMIT)
            fail($sformatf("lane %0d entry %0d was not answered within %0d cycles", l, e, ANSWER_LIMIT));

      // Next inputs
      bc_valid = '0;
      bc_op = random32();
      bc_entry = random32();
      bc_bucket = {random32(), random32(), random32()};
      bc_key = {8{random32()}};
      bc_row = {6{random32()}};
      mbist_en = 1'b0;
      clear_start = 1'b0;
      mbist_addr = random32();
      mbist_data = random32();
      if (script.size() > 0) begin
        step = script.pop_front();
        for (int l = 0; l < LANES; l++)
          if (step.valid[l])
            drive_lane(l, step.request[l]);
        mbist_en = step.mbist;
        if (step.clear) begin
          clear_start = 1'b1;
          clear_running = 1'b1;
          clear_seen = 1'b0;
          clear_start_cycle = core_cycle;
        end
      end else begin
        for (int l = 0; l < LANES; l++)
          if (free_entry(l) >= 0) begin
            if (to_resend[l].size() > 0)
              drive_lane(l, to_resend[l].pop_front());
            else if (to_send[l].size() > 0)
              drive_lane(l, to_send[l].pop_front());
          end
      end
    end
  end

  // STEPS
  task automatic wait_quiet(input string when);
    longint start = core_cycle;
    bit busy;
    do begin
      @(posedge core_clk);
      busy = script.size() > 0 || requests_open > 0 || clear_running;
      for (int l = 0; l < LANES; l++)
        busy |= to_send[l].size() > 0 || to_resend[l].size() > 0;
      if (core_cycle - start > 4 * ANSWER_LIMIT)
        fail($sformatf("requests still open %s", when));
    end while (busy);
    repeat (2)
      @(posedge core_clk);
  endtask

  function automatic request_t make_request(input logic insert, input int bank, input int row, input logic [31:0] key);
    request_t request;
    request.insert = insert;
    request.bucket = {PART, bank[1:0], row[7:0]};
    request.key = key;
    request.row = random32();
    return request;
  endfunction

  // A bank queue keeps one of the eight requests that one cycle brings to
  // a bank, and back-to-back cycles add one each. A pulse of mbist_en with
  // neither read nor write then takes waiting requests off the queue
  // without a read, and a request taken off in the last cycle of the pulse
  // meets an unblocked bank in compare. Its answer must still be RETRY or
  // the table's own.
  task automatic run_blocked();
    logic [31:0] keys [LANES];
    request_t stored [$];
    step_t step;
    int row;

    for (int bank = 0; bank < 4; bank++)
      for (int pulse = 1; pulse <= 3; pulse++) begin
        for (int l = 0; l < LANES; l++) begin
          keys[l] = random32();
          row = 24 * pulse + 3 * l + bank;
          stored.push_back(make_request(1'b1, bank, row, keys[l]));
          to_send[l].push_back(stored[$]);
        end
        wait_quiet("after the inserts");

        // Probes in back-to-back cycles, then the MBIST pulse
        for (int burst = 0; burst < pulse; burst++) begin
          step = '0;
          for (int l = 0; l < LANES; l++) begin
            row = 24 * pulse + 3 * ((l + burst) % LANES) + bank;
            step.valid[l] = 1'b1;
            step.request[l] = make_request(1'b0, bank, row, keys[(l + burst) % LANES]);
          end
          script.push_back(step);
        end
        for (int c = 0; c < pulse; c++) begin
          step = '0;
          step.mbist = 1'b1;
          script.push_back(step);
        end
        wait_quiet($sformatf("after an MBIST pulse of %0d cycles in bank %0d", pulse, bank));
      end

    // Requests waiting at clear_start and arriving during the clear
    step = '0;
    for (int l = 0; l < LANES; l++) begin
      step.valid[l] = 1'b1;
      step.request[l] = stored[l];
      step.request[l].insert = 1'b0;
    end
    script.push_back(step);
    step = '0;
    step.clear = 1'b1;
    script.push_back(step);

    // Every lane keeps its eight entries going around RETRY, two lanes to a
    // bank, so that requests meet the last cycle of the clear.
    for (int l = 0; l < LANES; l++)
      for (int e = 0; e < ENTRIES; e++)
        to_send[l].push_back(make_request(e == 0, l % 4, 150 + 2 * e + l / 4, random32()));
    wait_quiet("after the clear");

    // The cleared table
    foreach (stored[i]) begin
      stored[i].insert = 1'b0;
      to_send[i % LANES].push_back(stored[i]);
    end
    wait_quiet("after probes of the cleared table");
    if (retries == 0)
      fail("no request was answered RETRY");
  endtask

  // Every lane of the set sends probes of absent keys to one bank in every
  // cycle, and a lane sends again at once what came back RETRY. The queue
  // fills within a few cycles, after which the bank frees about one place
  // a cycle. Places are counted for requests sent before the first lane of
  // the set runs out of probes, so that every lane competes for all of them.
  task automatic run_rotation_set(input logic [LANES-1:0] set, input int bank, input int probes);
    int competing = $countones(set);
    int total = 0;
    bit running;

    for (int l = 0; l < LANES; l++) begin
      places[l] = 0;
      retry_run[l] = 0;
      longest_retry_run[l] = 0;
      if (set[l])
        for (int i = 0; i < probes; i++)
          to_send[l].push_back(make_request(1'b0, bank, (37 * l + 11 * i) % 256, random32()));
    end

    window_open = 1'b1;
    do begin
      @(posedge core_clk);
      running = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (set[l] && to_send[l].size() == 0 && to_resend[l].size() == 0)
          running = 1'b0;
    end while (running && !failed);
    window_open = 1'b0;
    wait_quiet($sformatf("after the probes of lanes %b", set));

    for (int l = 0; l < LANES; l++)
      total += places[l];
    for (int l = 0; l < LANES; l++)
      if (set[l])
        $display("hpu_part_tb: lanes %b in bank %0d, lane %0d took %0d of %0d places, at most %0d RETRY answers in a row",
                 set, bank, l, places[l], total, longest_retry_run[l]);

    // A lane in turn waits once for each other lane of the set, and a cycle
    // with no free place answers every lane RETRY. Twice the set bounds the
    // RETRY answers in a row.
    if (total < competing * probes / 2)
      rotation_faults.push_back($sformatf("lanes %b took %0d places before the first ran out, expected at least %0d",
                                          set, total, competing * probes / 2));
    for (int l = 0; l < LANES; l++)
      if (set[l]) begin
        if (longest_retry_run[l] > 2 * competing)
          rotation_faults.push_back($sformatf("lane %0d of lanes %b was answered RETRY %0d times in a row, more than %0d",
                                              l, set, longest_retry_run[l], 2 * competing));
        if (2 * competing * places[l] < total)
          rotation_faults.push_back($sformatf("lane %0d of lanes %b took %0d of %0d places, less than half of its share",
                                              l, set, places[l], total));
      end
  endtask

  // Six lanes, then two lanes far apart and two side by side. Every set runs
  // before the verdict, so that one log shows all of them.
  task automatic run_rotation();
    string message;

    run_rotation_set(8'b1011_1110, 1, 120);
    run_rotation_set(8'b0100_0001, 3, 120);
    run_rotation_set(8'b0000_0110, 0, 120);
    if (retries == 0)
      rotation_faults.push_back("no request was answered RETRY");
    if (rotation_faults.size() > 0) begin
      message = rotation_faults[0];
      for (int i = 1; i < rotation_faults.size(); i++)
        message = {message, "\n  ", rotation_faults[i]};
      fail(message);
    end
  endtask

  // MAIN
  initial begin : assertions_after_reset
    $assertoff;
    #50.0;
    $asserton;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("hpu_part_tb: test %s, core_clk period %0.3f ns", test_name, core_period_ns);
    fork
      begin
        #100000.0;
        fail("watchdog: the run did not end within 100 us");
      end
    join_none

    // Reset and the clear that follows it
    repeat (10)
      @(negedge core_clk);
    if (clear_busy !== 1'b1)
      fail("clear_busy is not 1 during core reset");
    core_rst_n = 1'b1;
    clear_running = 1'b1;
    clear_seen = 1'b1;
    clear_start_cycle = core_cycle;
    wait_quiet("after reset");

    case (test_name)
      "blocked":  run_blocked();
      "rotation": run_rotation();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("hpu_part_tb: %0d answers, %0d of them RETRY, %0d core cycles", answers, retries, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
