`timescale 1ns/1ps

module hpu_part_foreign_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int ENTRIES = 8;
  localparam logic [1:0] PART = 2'd2;
  localparam int CLEAR_LIMIT = 300;
  localparam int ANSWER_LIMIT = 1000;         // cycles an outstanding request may wait
  localparam int TRAFFIC_CYCLES = 600;
  localparam int SAME_ENTRY_STEPS = 48;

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

  // One cycle of a scripted sequence, sent only once every entry it names
  // is free on its lane.
  typedef struct packed {
    logic [LANES-1:0] own;
    logic [LANES-1:0] foreign;
    logic [LANES-1:0][2:0] entry;
    request_t [LANES-1:0] request;
    logic clear;
  } step_t;

  // RUN OPTIONS
  string test_name = "foreign";
  int unsigned seed = 0;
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
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // TABLE MODEL
  // Every bucket the run uses holds two keys at most, so it never links.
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

  // KEY PLANNING
  // A slot that was ever probed as absent, or written by a foreign insert,
  // never gets an own insert. Its probes must then always miss.
  int bucket_plan [logic [11:0]];             // own inserts planned per bucket
  bit slot_used [logic [43:0]];
  request_t own_keys [$];                     // inserted and answered
  request_t shadow [$];                       // own slot of a foreign insert

  function automatic request_t own_insert();
    request_t request;
    do
      request.bucket = {PART, 10'(random32())};
    while (bucket_plan.exists(request.bucket) && bucket_plan[request.bucket] >= 2);
    do
      request.key = random32();
    while (slot_used.exists({request.bucket, request.key}));
    slot_used[{request.bucket, request.key}] = 1'b1;
    if (bucket_plan.exists(request.bucket))
      bucket_plan[request.bucket]++;
    else
      bucket_plan[request.bucket] = 1;
    request.insert = 1'b1;
    request.row = random32();
    return request;
  endfunction

  function automatic request_t own_absent_probe();
    request_t request;
    request.bucket = {PART, 10'(random32())};
    do
      request.key = random32();
    while (slot_used.exists({request.bucket, request.key}));
    slot_used[{request.bucket, request.key}] = 1'b1;
    request.insert = 1'b0;
    request.row = random32();
    return request;
  endfunction

  function automatic request_t own_probe();
    request_t request;
    int pick;
    if (own_keys.size() > 0 && random_below(2) == 0) begin
      pick = random_below(own_keys.size());
      request = own_keys[pick];
      request.insert = 1'b0;
    end else if (shadow.size() > 0 && random_below(2) == 0) begin
      pick = random_below(shadow.size());
      request = shadow[pick];
      shadow.delete(pick);
    end else begin
      request = own_absent_probe();
    end
    request.row = random32();
    return request;
  endfunction

  function automatic request_t own_request();
    if (random_below(100) < 55)
      return own_insert();
    return own_probe();
  endfunction

  // A foreign request often copies the bank, row and key of an own key, so
  // that it differs from an own request in the partition bits alone.
  function automatic request_t foreign_request();
    request_t request;
    request_t copy;
    int pick;
    logic [1:0] part = 2'(PART + 2'(1 + random_below(3)));
    request.insert = random32() >= 32'h8000_0000;
    request.row = random32();
    if (own_keys.size() > 0 && random_below(2) == 0) begin
      pick = random_below(own_keys.size());
      copy = own_keys[pick];
      request.bucket = {part, copy.bucket[9:0]};
      request.key = copy.key;
    end else begin
      request.bucket = {part, 10'(random32())};
      request.key = random32();
      if (request.insert && !slot_used.exists({PART, request.bucket[9:0], request.key})) begin
        slot_used[{PART, request.bucket[9:0], request.key}] = 1'b1;
        copy = request;
        copy.bucket[11:10] = PART;
        copy.insert = 1'b0;
        shadow.push_back(copy);
      end
    end
    return request;
  endfunction

  // REQUEST STATE
  // A foreign request holds its entry for a few cycles, as a lane does
  // until the owning partition answers. An answer in that window, or on a
  // free entry, is a request this partition should not have taken.
  request_t outstanding [LANES][ENTRIES];
  bit busy_entry [LANES][ENTRIES];
  int foreign_hold [LANES][ENTRIES];          // cycles left
  request_t foreign_sent [LANES][ENTRIES];
  bit last_foreign [LANES][ENTRIES];
  bit must_retry [LANES][ENTRIES];            // arrived while clear_busy was 1
  longint sent_cycle [LANES][ENTRIES];
  bit just_sent [LANES][ENTRIES];
  request_t to_send [LANES][$];
  request_t to_resend [LANES][$];
  step_t script [$];
  int foreign_percent = 0;
  int requests_open = 0;
  int retries = 0;
  int clear_retries = 0;
  int answers = 0;
  int foreign_count = 0;
  int same_entry_count = 0;
  int reuse_count = 0;
  bit clear_running = 1'b0;
  bit clear_seen = 1'b0;
  longint clear_start_cycle = 0;

  function automatic bit entry_free(input int lane, input int entry);
    return !busy_entry[lane][entry] && foreign_hold[lane][entry] == 0;
  endfunction

  function automatic int free_entry(input int lane);
    for (int e = 0; e < ENTRIES; e++)
      if (entry_free(lane, e))
        return e;
    return -1;
  endfunction

  function automatic void drive_lane(input int lane, input int entry, input request_t request);
    bc_valid[lane] = 1'b1;
    bc_op[2*lane +: 2] = {1'b0, request.insert};
    bc_entry[3*lane +: 3] = 3'(entry);
    bc_bucket[12*lane +: 12] = request.bucket;
    bc_key[32*lane +: 32] = request.key;
    bc_row[24*lane +: 24] = request.row;
  endfunction

  function automatic void send_own(input int lane, input int entry, input request_t request);
    if (!entry_free(lane, entry)) begin
      fail($sformatf("bench sent on busy entry %0d of lane %0d", entry, lane));
      return;
    end
    if (request.bucket[11:10] != PART)
      fail($sformatf("bench sent bucket %h as an own request", request.bucket));
    if (last_foreign[lane][entry])
      reuse_count++;
    last_foreign[lane][entry] = 1'b0;
    busy_entry[lane][entry] = 1'b1;
    just_sent[lane][entry] = 1'b1;
    must_retry[lane][entry] = 1'b0;
    sent_cycle[lane][entry] = core_cycle;
    outstanding[lane][entry] = request;
    requests_open++;
    drive_lane(lane, entry, request);
  endfunction

  function automatic void send_foreign(input int lane, input int entry, input request_t request);
    if (!entry_free(lane, entry)) begin
      fail($sformatf("bench sent on busy entry %0d of lane %0d", entry, lane));
      return;
    end
    if (request.bucket[11:10] == PART)
      fail($sformatf("bench sent bucket %h as a foreign request", request.bucket));
    last_foreign[lane][entry] = 1'b1;
    foreign_hold[lane][entry] = 6 + random_below(8);
    foreign_sent[lane][entry] = request;
    foreign_count++;
    drive_lane(lane, entry, request);
  endfunction

  function automatic bit step_ready(input step_t step);
    for (int l = 0; l < LANES; l++)
      if ((step.own[l] || step.foreign[l]) && !entry_free(l, int'(step.entry[l])))
        return 1'b0;
    return 1'b1;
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
      int lane;

      if (rsp_valid[l] === 1'b0)
        continue;
      if (rsp_valid[l] !== 1'b1) begin
        fail($sformatf("rsp_valid[%0d] is unknown", l));
        return;
      end
      if ($isunknown({rsp_entry[3*l +: 3], rsp_status[3*l +: 3], rsp_data[24*l +: 24]})) begin
        fail($sformatf("lane %0d answered with unknown entry, status or data", l));
        return;
      end
      entry = int'(rsp_entry[3*l +: 3]);
      status = rsp_status[3*l +: 3];
      data = rsp_data[24*l +: 24];
      if (foreign_hold[l][entry] > 0) begin
        request = foreign_sent[l][entry];
        fail($sformatf("lane %0d entry %0d answered with status %0d data %h for a request to bucket %h of partition %0d",
                       l, entry, status, data, request.bucket, request.bucket[11:10]));
        return;
      end
      if (!busy_entry[l][entry]) begin
        fail($sformatf("lane %0d entry %0d answered with status %0d and no request outstanding", l, entry, status));
        return;
      end
      request = outstanding[l][entry];
      busy_entry[l][entry] = 1'b0;
      requests_open--;
      answers++;

      if (status == STATUS_RETRY) begin
        if (data !== '0)
          fail($sformatf("lane %0d entry %0d: RETRY with data %h", l, entry, data));
        retries++;
        if (must_retry[l][entry])
          clear_retries++;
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

      // Probe and sometimes insert again once the key is stored
      if (status == STATUS_INSERTED) begin
        store(request);
        own_keys.push_back(request);
        request.insert = 1'b0;
        lane = random_below(LANES);
        to_send[lane].push_back(request);
        if (random_below(4) == 0) begin
          request.insert = 1'b1;
          request.row = random32();
          lane = random_below(LANES);
          to_send[lane].push_back(request);
        end
      end
    end
  endfunction

  // CORE SIDE
  // Answers are checked and inputs driven at the falling edge. A waiting
  // script step blocks all other sending, so that its entries come free.
  always @(posedge core_clk)
    core_cycle++;

  always @(negedge core_clk) begin
    step_t step;
    int entry;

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
        own_keys.delete();
      end
      if (clear_running && core_cycle - clear_start_cycle > CLEAR_LIMIT)
        fail($sformatf("clear_busy stayed 1 for more than %0d cycles", CLEAR_LIMIT));

      // Unanswered requests and foreign holds
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < ENTRIES; e++) begin
          if (busy_entry[l][e] && core_cycle - sent_cycle[l][e] > ANSWER_LIMIT)
            fail($sformatf("lane %0d entry %0d was not answered within %0d cycles", l, e, ANSWER_LIMIT));
          if (foreign_hold[l][e] > 0)
            foreign_hold[l][e]--;
        end

      // Next inputs
      bc_valid = '0;
      bc_op = random32();
      bc_entry = random32();
      bc_bucket = {random32(), random32(), random32()};
      bc_key = {8{random32()}};
      bc_row = {6{random32()}};
      clear_start = 1'b0;
      mbist_addr = random32();
      mbist_data = random32();
      if (script.size() > 0) begin
        if (step_ready(script[0])) begin
          step = script.pop_front();
          for (int l = 0; l < LANES; l++)
            if (step.own[l])
              send_own(l, int'(step.entry[l]), step.request[l]);
            else if (step.foreign[l])
              send_foreign(l, int'(step.entry[l]), step.request[l]);
          if (step.own != '0 && step.foreign != '0)
            same_entry_count++;
          if (step.clear) begin
            clear_start = 1'b1;
            clear_running = 1'b1;
            clear_seen = 1'b0;
            clear_start_cycle = core_cycle;
          end
        end
      end else begin
        for (int l = 0; l < LANES; l++) begin
          entry = free_entry(l);
          if (entry < 0)
            continue;
          if (random_below(100) < foreign_percent)
            send_foreign(l, entry, foreign_request());
          else if (to_resend[l].size() > 0)
            send_own(l, entry, to_resend[l].pop_front());
          else if (to_send[l].size() > 0)
            send_own(l, entry, to_send[l].pop_front());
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

  task automatic random_traffic(input int cycles, input int own_percent);
    repeat (cycles) begin
      @(posedge core_clk);
      for (int l = 0; l < LANES; l++)
        if (random_below(100) < own_percent)
          to_send[l].push_back(own_request());
    end
  endtask

  // Own and foreign requests on one entry number in one cycle. The foreign
  // ones take the bank, row and key of an own request of the same cycle.
  task automatic same_entry_steps();
    step_t step;
    int entry;
    int own_lane;
    int foreign_lane;
    int source;

    for (int s = 0; s < SAME_ENTRY_STEPS; s++) begin
      step = '0;
      entry = random_below(ENTRIES);
      own_lane = random_below(LANES);
      foreign_lane = (own_lane + 1 + random_below(LANES - 1)) % LANES;
      for (int l = 0; l < LANES; l++) begin
        step.entry[l] = 3'(entry);
        if (l == own_lane)
          step.own[l] = 1'b1;
        else if (l == foreign_lane)
          step.foreign[l] = 1'b1;
        else if (s % 2 == 1)
          case (random_below(3))
            0: step.own[l] = 1'b1;
            1: step.foreign[l] = 1'b1;
            default: ;
          endcase
        if (step.own[l])
          step.request[l] = own_request();
      end
      for (int l = 0; l < LANES; l++)
        if (step.foreign[l]) begin
          step.request[l] = foreign_request();
          if (random_below(4) != 0) begin
            do
              source = random_below(LANES);
            while (!step.own[source]);
            step.request[l].bucket[9:0] = step.request[source].bucket[9:0];
            step.request[l].key = step.request[source].key;
          end
        end
      script.push_back(step);
    end
    wait_quiet("after the same-entry steps");
  endtask

  // Foreign requests wait in the ports at clear_start, and own ones are
  // queued only once clear_busy is seen, because a request in the cycles
  // before it rises may be served on either side of the clear.
  task automatic foreign_clear();
    step_t step;

    foreign_percent = 0;
    wait_quiet("before the clear");
    repeat (16)
      @(posedge core_clk);
    for (int c = 0; c < 2; c++) begin
      step = '0;
      step.foreign = '1;
      step.clear = c == 1;
      for (int l = 0; l < LANES; l++) begin
        step.entry[l] = 3'(c);
        step.request[l] = foreign_request();
      end
      script.push_back(step);
    end
    foreign_percent = 40;
    do
      @(posedge core_clk);
    while (script.size() > 0 || !clear_seen);
    for (int l = 0; l < LANES; l++)
      repeat (3) begin
        if (own_keys.size() > 0)
          to_send[l].push_back(own_probe());
        to_send[l].push_back(own_insert());
      end
    wait_quiet("after the clear");
  endtask

  task automatic run_foreign();
    // Mixed traffic
    foreign_percent = 30;
    random_traffic(TRAFFIC_CYCLES, 20);
    wait_quiet("after the mixed traffic");

    same_entry_steps();
    foreign_clear();

    // Traffic on the cleared table
    foreign_percent = 30;
    random_traffic(TRAFFIC_CYCLES / 3, 20);
    wait_quiet("after the traffic on the cleared table");

    // Foreign requests alone, then the remaining shadow slots
    foreign_percent = 100;
    repeat (40)
      @(posedge core_clk);
    foreign_percent = 0;
    while (shadow.size() > 0) begin
      to_send[shadow.size() % LANES].push_back(shadow[$]);
      shadow.pop_back();
    end
    wait_quiet("after the shadow probes");
    repeat (40)
      @(posedge core_clk);

    if (foreign_count == 0 || same_entry_count == 0 || reuse_count == 0)
      fail($sformatf("foreign coverage short: %0d sent, %0d same-entry cycles, %0d entries reused",
                     foreign_count, same_entry_count, reuse_count));
    if (clear_retries == 0)
      fail("no own request was answered RETRY during the clear");
  endtask

  // MAIN
  initial begin : assertions_after_reset
    $assertoff;
    #50.0;
    $asserton;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 64'(seed);
    $display("hpu_part_foreign_tb: test %s, core_clk period %0.3f ns", test_name, core_period_ns);
    fork
      begin
        #50000.0;
        fail("watchdog: the run did not end within 50 us");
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
      "foreign": run_foreign();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("hpu_part_foreign_tb: %0d own answers, %0d of them RETRY (%0d in a clear), %0d foreign requests, %0d same-entry cycles, %0d entries reused after a foreign request, %0d core cycles",
               answers, retries, clear_retries, foreign_count, same_entry_count, reuse_count, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
