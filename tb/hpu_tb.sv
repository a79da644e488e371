`timescale 1ns/1ps

// TABLE CONSTANTS
localparam int LANES = 8;
localparam int BANKS = 16;
localparam int HOME_ROWS = 192;
localparam int OVERFLOW_ROWS = 64;
localparam int CHAIN_LIMIT = 16;

typedef struct packed {
  logic build;
  logic [7:0] mask;
  logic [255:0] key;
  logic [255:0] row;
} vector_t;

typedef struct packed {
  logic [63:0] sequence_number;
  logic [31:0] phase;
  logic [63:0] accept_cycle;
  vector_t data;
} accepted_t;

// The bench's own table, key sources and expected results. It lives in a
// class so that its methods stay functions and are not copied into every
// caller of the module.
class hpu_bench_model;

  static bit failed = 1'b0;

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // KEY SOURCES
  logic [31:0] crc_of_zero;
  logic [31:0] inverse_rows [32];
  logic [31:0] linear_column [32];
  bit used_key [logic [31:0]];
  int row_counter = 1;

  // TABLE
  logic [31:0] chain_keys [4096][$];          // home bucket to keys in slot order
  int chain_buckets [4096];                   // buckets linked, home bucket included
  int overflow_used [BANKS];
  logic [23:0] stored_row [logic [31:0]];
  logic [63:0] stored_winner [logic [31:0]];  // later vector that still has to report the insert
  logic [31:0] present_keys [$];
  accepted_t expect_queue [$];

  // REGISTER VIEW
  longint delivered_vectors = 0;
  longint reads = 0;
  longint failed_inserts = 0;
  bit insert_fail = 1'b0;
  bit chain_cut = 1'b0;
  bit mbist_done = 1'b0;
  bit mbist_fail = 1'b0;
  logic [31:0] mbist_map = '0;
  bit reads_exact = 1'b1;

  function new();
    build_inverse();
    clear();
  endfunction

  static function void error(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR %s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function void reseed(input int unsigned seed);
    random_state = {seed, 32'h9E37_79B9} ^ 64'h2545_F491_4F6C_DD1D;
    repeat (4)
      void'(random32());
  endfunction

  function logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function int random_below(input int limit);
    logic [31:0] value = random32();
    return int'(value % limit);
  endfunction

  function bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // CRC-32C
  static function logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  static function logic [31:0] crc32c(input logic [31:0] key);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 4; b++)
      crc = crc_byte(crc, key[8*b +: 8]);
    return ~crc;
  endfunction

  static function logic [11:0] home_bucket(input logic [31:0] key);
    logic [31:0] crc = crc32c(key);
    int row = (int'(crc[7:0]) * 3) >> 2;
    return {crc[11:8], row[7:0]};
  endfunction

  // The hash of a 32-bit key is an affine bijection, so a key with a chosen
  // hash is found by solving the linear part once.
  function void build_inverse();
    logic [31:0] rows [32];
    logic [31:0] augment [32];
    logic [31:0] swap;
    string check = "123456789";
    logic [31:0] crc = 32'hFFFF_FFFF;
    int pivot;

    for (int i = 0; i < check.len(); i++)
      crc = crc_byte(crc, check[i]);
    if (~crc != 32'hE306_9283)
      error("bench CRC-32C does not give E3069283 for \"123456789\"");

    crc_of_zero = crc32c(32'h0);
    for (int i = 0; i < 32; i++)
      linear_column[i] = crc32c(32'h1 << i) ^ crc_of_zero;
    for (int r = 0; r < 32; r++) begin
      for (int i = 0; i < 32; i++)
        rows[r][i] = linear_column[i][r];
      augment[r] = 32'h1 << r;
    end

    for (int column = 0; column < 32; column++) begin
      pivot = -1;
      for (int r = column; r < 32; r++)
        if (pivot < 0 && rows[r][column])
          pivot = r;
      if (pivot < 0) begin
        error("bench CRC-32C map is singular");
        return;
      end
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

  function logic [31:0] key_for_crc(input logic [31:0] crc);
    logic [31:0] target = crc ^ crc_of_zero;
    logic [31:0] key;
    for (int r = 0; r < 32; r++)
      key[r] = ^(inverse_rows[r] & target);
    return key;
  endfunction

  function logic [31:0] fresh_key();
    logic [31:0] key;
    do
      key = random32();
    while (used_key.exists(key));
    used_key[key] = 1'b1;
    return key;
  endfunction

  // Bank number is partition * 4 + bank, as in the bucket address.
  function logic [31:0] key_at(input int bank, input int row);
    logic [31:0] salt;
    logic [31:0] crc;
    logic [31:0] key;
    int low = (4 * row + 2) / 3;
    do begin
      salt = random32();
      crc = {salt[19:0], bank[3:0], low[7:0]};
      key = key_for_crc(crc);
    end while (used_key.exists(key));
    if (crc32c(key) != crc || home_bucket(key) != {bank[3:0], row[7:0]})
      error($sformatf("bench key search missed bucket %0d/%0d", bank, row));
    used_key[key] = 1'b1;
    return key;
  endfunction

  function logic [31:0] key_in_bank(input int bank);
    return key_at(bank, random_below(HOME_ROWS));
  endfunction

  // Build rows are unique in their low 24 bits and never 0 there.
  function logic [31:0] fresh_row();
    logic [31:0] value = random32();
    value[23:0] = row_counter[23:0];
    row_counter++;
    if (row_counter[23:0] == 0)
      row_counter++;
    return value;
  endfunction

  // VECTORS
  function vector_t blank_vector(input logic build, input logic [7:0] mask);
    vector_t vector;
    vector.build = build;
    vector.mask = mask;
    for (int l = 0; l < LANES; l++) begin
      vector.key[32*l +: 32] = random32();
      vector.row[32*l +: 32] = random32();
    end
    return vector;
  endfunction

  static function vector_t with_lane(input vector_t vector, input int lane, input logic [31:0] key,
                                     input logic [31:0] row);
    vector.key[32*lane +: 32] = key;
    vector.row[32*lane +: 32] = row;
    return vector;
  endfunction

  static function int source_lane(input vector_t vector, input int lane);
    for (int s = 0; s < lane; s++)
      if (vector.mask[s] && vector.key[32*s +: 32] == vector.key[32*lane +: 32])
        return s;
    return lane;
  endfunction

  // Most source lanes of one bank that a vector can have without any
  // request being retried.
  static function int lanes_per_bank(input vector_t vector);
    int count [BANKS];
    int most = 0;
    for (int b = 0; b < BANKS; b++)
      count[b] = 0;
    for (int l = 0; l < LANES; l++)
      if (vector.mask[l] && source_lane(vector, l) == l)
        count[home_bucket(vector.key[32*l +: 32]) >> 8]++;
    for (int b = 0; b < BANKS; b++)
      if (count[b] > most)
        most = count[b];
    return most;
  endfunction

  // Random traffic with duplicates, partial masks and stale keys on
  // inactive lanes, some equal to an active lane's key.
  function vector_t random_vector(input logic build, input logic [31:0] phase_keys [$]);
    vector_t vector = blank_vector(build, 8'hFF);
    logic [31:0] key;
    int pick;
    int lane;

    if (chance(40))
      vector.mask = random32();
    if (chance(2))
      vector.mask = 8'h00;
    for (int l = 0; l < LANES; l++) begin
      pick = random_below(100);
      if (l > 0 && pick < 12)
        key = vector.key[32*random_below(l) +: 32];
      else if (build && pick < 25 && phase_keys.size() > 0)
        key = phase_keys[random_below(phase_keys.size())];
      else if (pick < (build ? 40 : 70) && present_keys.size() > 0)
        key = present_keys[random_below(present_keys.size())];
      else if (build && present_keys.size() > 3000)
        key = present_keys[random_below(present_keys.size())];
      else
        key = fresh_key();
      vector = with_lane(vector, l, key, build ? fresh_row() : random32());
    end
    for (int l = 0; l < LANES; l++)
      if (!vector.mask[l] && chance(60)) begin
        lane = random_below(LANES);
        vector.key[32*l +: 32] = vector.key[32*lane +: 32];
      end
    return vector;
  endfunction

  function vector_t auto_vector(input int build_percent);
    vector_t vector = blank_vector(chance(build_percent), 8'hFF);
    logic [31:0] key;
    if (chance(20))
      vector.mask = random32();
    for (int l = 0; l < LANES; l++) begin
      if (present_keys.size() > 0 && (chance(vector.build ? 20 : 70) || present_keys.size() > 3000))
        key = present_keys[random_below(present_keys.size())];
      else
        key = fresh_key();
      vector = with_lane(vector, l, key, vector.build ? fresh_row() : random32());
    end
    return vector;
  endfunction

  // TABLE MODEL
  function void clear();
    for (int b = 0; b < 4096; b++) begin
      chain_keys[b].delete();
      chain_buckets[b] = 1;
    end
    for (int b = 0; b < BANKS; b++)
      overflow_used[b] = 0;
    stored_row.delete();
    stored_winner.delete();
    present_keys.delete();
  endfunction

  // A core reset loses every vector in flight and zeroes every counter.
  function void core_reset();
    expect_queue.delete();
    clear();
    delivered_vectors = 0;
    reads = 0;
    failed_inserts = 0;
    insert_fail = 1'b0;
    chain_cut = 1'b0;
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
    mbist_map = '0;
    reads_exact = 1'b1;
  endfunction

  function int chain_position(input logic [31:0] key);
    logic [11:0] home = home_bucket(key);
    for (int i = 0; i < chain_keys[home].size(); i++)
      if (chain_keys[home][i] == key)
        return i;
    return -1;
  endfunction

  function void probe(input logic [31:0] key, output logic hit, output logic [23:0] row, output int count,
                      output bit cut);
    logic [11:0] home = home_bucket(key);
    int position = chain_position(key);
    cut = 1'b0;
    if (position >= 0) begin
      hit = 1'b1;
      row = stored_row[key];
      count = position / 2 + 1;
    end else begin
      hit = 1'b0;
      row = '0;
      count = chain_buckets[home] < CHAIN_LIMIT ? chain_buckets[home] : CHAIN_LIMIT;
      cut = chain_buckets[home] > CHAIN_LIMIT;
    end
  endfunction

  // A cut insert at a full last bucket still takes an overflow row.
  function void insert(input logic [31:0] key, input logic [23:0] row, output bit stored, output int count,
                       output bit cut);
    logic [11:0] home = home_bucket(key);
    int keys = chain_keys[home].size();
    int buckets = chain_buckets[home];
    int bank = home[11:8];
    stored = 1'b0;
    cut = 1'b0;
    if (keys < 2 * buckets) begin
      if (keys / 2 + 1 > CHAIN_LIMIT) begin
        count = CHAIN_LIMIT;
        cut = 1'b1;
      end else begin
        count = keys / 2 + 1;
        stored = 1'b1;
      end
    end else if (buckets > CHAIN_LIMIT) begin
      count = CHAIN_LIMIT;
      cut = 1'b1;
    end else if (overflow_used[bank] >= OVERFLOW_ROWS) begin
      count = buckets;
    end else begin
      overflow_used[bank]++;
      chain_buckets[home]++;
      if (buckets + 1 > CHAIN_LIMIT) begin
        count = buckets;
        cut = 1'b1;
      end else begin
        count = buckets + 1;
        stored = 1'b1;
      end
    end
    if (stored) begin
      chain_keys[home].push_back(key);
      stored_row[key] = row;
      present_keys.push_back(key);
    end
  endfunction

  // Looks for a later vector of the same build phase whose source lane
  // carries this key with this row, so that its insert may have come first.
  function longint later_insert(input accepted_t entry, input logic [31:0] key, input logic [23:0] row);
    for (int i = 0; i < expect_queue.size(); i++) begin
      if (expect_queue[i].phase != entry.phase || !expect_queue[i].data.build)
        continue;
      for (int l = 0; l < LANES; l++)
        if (expect_queue[i].data.mask[l] && source_lane(expect_queue[i].data, l) == l &&
            expect_queue[i].data.key[32*l +: 32] == key && expect_queue[i].data.row[32*l +: 24] == row)
          return longint'(expect_queue[i].sequence_number);
    end
    return -1;
  endfunction

  function void lane_result(input accepted_t entry, input int lane, input logic seen_hit,
                            input logic [23:0] seen_row, output logic hit, output logic [23:0] row,
                            output bit stored_here);
    logic [31:0] key = entry.data.key[32*lane +: 32];
    logic [23:0] own_row = entry.data.row[32*lane +: 24];
    int count;
    bit cut;
    bit stored;
    longint winner;

    stored_here = 1'b0;
    if (!entry.data.build) begin
      probe(key, hit, row, count, cut);
      reads += count;
      if (cut)
        chain_cut = 1'b1;
      return;
    end

    if (stored_row.exists(key)) begin
      reads += chain_position(key) / 2 + 1;
      if (stored_winner.exists(key) && stored_winner[key] == entry.sequence_number) begin
        hit = 1'b0;
        row = own_row;
        stored_here = 1'b1;
        stored_winner.delete(key);
      end else begin
        hit = 1'b1;
        row = stored_row[key];
      end
      return;
    end

    if (seen_hit === 1'b1) begin
      winner = later_insert(entry, key, seen_row);
      if (winner >= 0) begin
        insert(key, seen_row, stored, count, cut);
        reads += 1;
        if (stored) begin
          stored_winner[key] = winner;
          hit = 1'b1;
          row = seen_row;
          return;
        end
      end
    end

    insert(key, own_row, stored, count, cut);
    reads += count;
    hit = 1'b0;
    row = stored ? own_row : 24'h0;
    stored_here = stored;
    if (!stored) begin
      failed_inserts++;
      insert_fail = 1'b1;
      if (cut)
        chain_cut = 1'b1;
    end
  endfunction

  // Expected result of the oldest vector. Where two orders are allowed,
  // the unit's own answer picks the one to check against. stored marks the
  // source lanes whose insert stored the key.
  function void expected(input accepted_t entry, input logic [7:0] seen_hit, input logic [191:0] seen_build_row,
                         output logic [7:0] hit, output logic [191:0] build_row, output logic [255:0] probe_row,
                         output logic [7:0] stored);
    int source;
    logic lane_hit;
    logic [23:0] lane_row;
    bit lane_stored;
    hit = '0;
    build_row = '0;
    probe_row = '0;
    stored = '0;
    for (int l = 0; l < LANES; l++) begin
      if (!entry.data.mask[l])
        continue;
      probe_row[32*l +: 32] = entry.data.row[32*l +: 32];
      source = source_lane(entry.data, l);
      if (source != l) begin
        // From release 1.3 on, the key is in the table by the time the duplicate is considered.
        hit[l] = stored[source] ? 1'b1 : hit[source];
        build_row[24*l +: 24] = build_row[24*source +: 24];
        continue;
      end
      lane_result(entry, l, seen_hit[l], seen_build_row[24*l +: 24], lane_hit, lane_row, lane_stored);
      hit[l] = lane_hit;
      build_row[24*l +: 24] = lane_row;
      stored[l] = lane_stored;
    end
  endfunction

endclass

module hpu_tb;

  // TIMING AND REGISTER CONSTANTS
  localparam int CLEAR_MIN_CYCLES = 256;      // one write per bucket of a bank
  localparam int RELEASE_MAX_CYCLES = 320;
  localparam int CLEAR_MAX_CYCLES = 300;      // step 3 of the table clear
  localparam int CLEAR_DRAIN_CYCLES = 20;     // empty drain, as RELEASE_MAX_CYCLES allows
  localparam int MARCH_MIN_CYCLES = 2560;     // ten March C- operations on 256 words
  localparam int MBIST_MAX_CYCLES = 12000;
  localparam int LATENCY_LIMIT = 20;
  localparam int HOP_LIMIT = 10;
  localparam int REG_LIMIT_CYCLES = 16;
  localparam real CORE_PHASE_NS = 0.311;      // first rising edge of core_clk

  localparam logic [31:0] ID_VALUE = 32'h5648_5055;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_A0F3;
  localparam logic [31:0] RESET_ANSWER = 32'hDEAD_0000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_VECTORS = 8'h0C;
  localparam logic [7:0] ADDR_PROBES = 8'h10;
  localparam logic [7:0] ADDR_FAILED_INSERTS = 8'h14;
  localparam logic [7:0] ADDR_MBIST_FAIL_MAP = 8'h18;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // RUN OPTIONS
  string test_name = "functional";
  logic [31:0] fault_map = '0;     // memories given a stuck-at bit by plusarg
  int unsigned seed = 1;
  real core_period_ns = 0.943;
  bit failed = 1'b0;
  hpu_bench_model model = new();

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_enable = 1'b1;
  bit core_clock_enable = 1'b1;
  bit reg_clock_enable = 1'b1;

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
  logic out_ready = 1'b0;
  wire out_build;
  wire [7:0] out_mask;
  wire [7:0] out_hit;
  wire [255:0] out_probe_row;
  wire [191:0] out_build_row;

  logic rp_valid = 1'b0;
  logic rp_write = 1'b0;
  logic [7:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire rp_ready;
  wire [31:0] rp_rdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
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
    .rp_valid      (rp_valid),
    .rp_write      (rp_write),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ready      (rp_ready),
    .rp_rdata      (rp_rdata),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Phases are chosen so that no edge of one clock lines up with another.
  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #(CORE_PHASE_NS);
    forever begin
      wait (core_clock_enable);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  initial begin : register_clock
    #1.733;
    forever begin
      wait (reg_clock_enable);
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // In test mode the unit runs on tck, and so do the bench's core and
  // register processes.
  wire core_view = test_mode ? tck : core_clk;
  wire reg_view = test_mode ? tck : reg_clk;

  // tck can be held low to show that trst_n acts without edges.
  initial begin : test_clock
    #4.129;
    forever begin
      wait (tck_enable);
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // REPORTING
  longint core_cycle = 0;

  function automatic void fail(input string message);
    if (failed || hpu_bench_model::failed)
      return;
    failed = 1'b1;
    $display("ERROR %s", message);
    $display("  test %s, seed %0d, core cycle %0d, time %0t", test_name, seed, core_cycle, $time);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // CORE SIDE STATE
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_armed = 1'b0;
  bit ready_seen = 1'b0;
  int release_ready_edges = 0;     // clock edges from core reset release to in_ready

  vector_t stimulus_queue [$];
  vector_t presented;
  bit presenting = 1'b0;
  bit presented_taken = 1'b0;
  int idle_percent = 0;
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  bit auto_traffic = 1'b0;
  int auto_build_percent = 0;

  longint next_sequence = 0;
  int phase = 0;
  bit phase_open = 1'b0;
  logic last_build = 1'b0;
  int ready_low_run = 0;
  longint last_output_cycle = 0;
  longint last_progress = 0;
  int stall_limit = 8000;
  longint accepted_vectors = 0;
  longint last_latency = 0;

  bit clear_pending = 1'b0;
  bit clear_deadline = 1'b0;
  bit clear_optional = 1'b0;
  int clear_min_gap = CLEAR_MIN_CYCLES;
  int clears_seen = 0;

  bit held_valid = 1'b0;
  logic [464:0] held_fields;

  // LAST DELIVERED RESULT
  logic [7:0] delivered_hit = '0;
  logic [191:0] delivered_build_row = '0;
  logic [255:0] delivered_probe_row = '0;

  longint output_cycles [$];       // delivery cycle of each vector while measuring
  bit measuring = 1'b0;
  longint no_accept_after = -1;    // no input transfer is allowed from this cycle on

  function automatic logic [464:0] output_fields();
    return {out_build, out_mask, out_hit, out_probe_row, out_build_row};
  endfunction

  // SCOREBOARD
  function automatic string merged_label(input vector_t vector, input int lane, input logic [7:0] hit,
                                         input logic [7:0] stored);
    int source = model.source_lane(vector, lane);
    string outcome = !vector.build ? "" :
                     stored[source] ? ", which stored the key" :
                     hit[source] ? ", which found the key" : ", whose insert failed";
    return $sformatf("merged onto lane %0d%s", source, outcome);
  endfunction

  function automatic void check_result(input accepted_t entry, input longint cycle);
    vector_t vector = entry.data;
    logic [7:0] expect_hit;
    logic [191:0] expect_build_row;
    logic [255:0] expect_probe_row;
    logic [7:0] expect_stored;
    string detail = "";
    bit bad = 1'b0;

    model.expected(entry, out_hit, out_build_row, expect_hit, expect_build_row, expect_probe_row, expect_stored);
    if (out_build !== vector.build || out_mask !== vector.mask) begin
      bad = 1'b1;
      detail = $sformatf("%s\n  out_build %b out_mask %b, expected %b %b", detail, out_build, out_mask,
                         vector.build, vector.mask);
    end
    for (int l = 0; l < LANES; l++)
      if (out_hit[l] !== expect_hit[l] || out_build_row[24*l +: 24] !== expect_build_row[24*l +: 24] ||
          out_probe_row[32*l +: 32] !== expect_probe_row[32*l +: 32]) begin
        bad = 1'b1;
        detail = $sformatf("%s\n  lane %0d key %h (%s): hit %b build row %h probe row %h, expected %b %h %h",
                           detail, l, vector.key[32*l +: 32],
                           !vector.mask[l] ? "inactive" :
                           model.source_lane(vector, l) == l ? "source" :
                           merged_label(vector, l, expect_hit, expect_stored),
                           out_hit[l], out_build_row[24*l +: 24], out_probe_row[32*l +: 32], expect_hit[l],
                           expect_build_row[24*l +: 24], expect_probe_row[32*l +: 32]);
      end
    if (bad)
      fail($sformatf("result mismatch for vector %0d (%s, mask %b, phase %0d, accepted in cycle %0d):%s",
                     entry.sequence_number, vector.build ? "build" : "probe", vector.mask, entry.phase,
                     entry.accept_cycle, detail));
    last_latency = cycle - longint'(entry.accept_cycle);
  endfunction

  function automatic void record_accept(input vector_t vector, input longint cycle);
    accepted_t entry;

    if (no_accept_after >= 0 && cycle >= no_accept_after)
      fail("in_ready was 1 while an MBIST run was waiting for the drain");

    if (clear_pending && clear_deadline)
      fail($sformatf("%s (%0d vectors outstanding, in_ready low for %0d cycles, %0d cycles after the last result)",
                     "a vector was accepted after the CLEAR write completed, before the table was cleared",
                     model.expect_queue.size(), ready_low_run, cycle - last_output_cycle));

    if (!phase_open || vector.build != last_build) begin
      phase++;
      phase_open = 1'b1;
      last_build = vector.build;
    end
    if (model.expect_queue.size() > 0 || model.lanes_per_bank(vector) > 2)
      model.reads_exact = 1'b0;

    entry.sequence_number = next_sequence;
    entry.phase = phase;
    entry.accept_cycle = cycle;
    entry.data = vector;
    next_sequence++;
    accepted_vectors++;
    model.expect_queue.push_back(entry);
  endfunction

  // Runs at the falling edge. Outputs are stable then, and inputs change
  // half a cycle away from the edge that takes them.
  function automatic void core_side();
    longint edge_cycle = core_cycle + 1;

    // CORE RESET
    if (core_reset_edges >= 1) begin
      if (core_armed || core_reset_edges >= 3) begin
        if (in_ready !== 1'b0)
          fail("in_ready is not 0 after the first core_clk edge of core reset");
        if (out_valid !== 1'b0)
          fail("out_valid is not 0 after the first core_clk edge of core reset");
      end
      if (core_reset_edges == 1) begin
        model.core_reset();
        phase_open = 1'b0;
        clear_pending = 1'b0;
        clear_deadline = 1'b0;
        clear_optional = 1'b0;
        held_valid = 1'b0;
        ready_seen = 1'b0;
      end
      if (core_reset_edges >= 3)
        core_armed = 1'b1;
      presented_taken = 1'b0;
      out_ready = model.chance(50);
      last_progress = core_cycle;
      return;
    end
    if (!core_armed)
      return;

    // RELEASE WINDOW
    if (core_rst_n === 1'b1 && core_release_edges <= CLEAR_MIN_CYCLES && in_ready !== 1'b0)
      fail($sformatf("in_ready rose %0d cycles after core reset release, before the table clear could be done",
                     core_release_edges));
    if (in_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1'b1;
      release_ready_edges = core_release_edges;
    end
    if (!ready_seen && core_release_edges > RELEASE_MAX_CYCLES)
      fail("in_ready did not rise within 320 cycles of core reset release");

    // OUTPUT STREAM
    if (held_valid) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its transfer");
      else if (output_fields() !== held_fields)
        fail("a result changed while it waited for out_ready");
    end
    out_ready = ready_hold_low ? 1'b0 : model.chance(ready_percent);
    if (out_valid === 1'b1) begin
      if (model.expect_queue.size() == 0)
        fail("out_valid is 1 with no vector outstanding");
      else if (out_ready) begin
        delivered_hit = out_hit;
        delivered_build_row = out_build_row;
        delivered_probe_row = out_probe_row;
        check_result(model.expect_queue.pop_front(), edge_cycle);
        model.delivered_vectors++;
        last_output_cycle = edge_cycle;
        last_progress = core_cycle;
        held_valid = 1'b0;
        if (measuring)
          output_cycles.push_back(edge_cycle);
      end else begin
        held_valid = 1'b1;
        held_fields = output_fields();
      end
    end else if (out_valid !== 1'b0)
      fail("out_valid is unknown");
    else
      held_valid = 1'b0;

    // INPUT STREAM
    if (presenting && presented_taken)
      presenting = 1'b0;
    presented_taken = 1'b0;
    if (!presenting && !model.chance(idle_percent)) begin
      if (stimulus_queue.size() > 0) begin
        presented = stimulus_queue.pop_front();
        presenting = 1'b1;
      end else if (auto_traffic) begin
        presented = model.auto_vector(auto_build_percent);
        presenting = 1'b1;
      end
    end
    in_valid = presenting;
    if (presenting) begin
      in_build = presented.build;
      in_mask = presented.mask;
      in_key = presented.key;
      in_row = presented.row;
    end else begin
      presented = model.blank_vector(model.chance(50), model.random32());
      in_build = presented.build;
      in_mask = presented.mask;
      in_key = presented.key;
      in_row = presented.row;
    end

    // The clear point is where in_ready rises after the drain and a long
    // low, since a clear writes every bucket of a bank.
    if (in_ready === 1'b1) begin
      if (clear_pending && model.expect_queue.size() == 0 && ready_low_run >= CLEAR_MIN_CYCLES &&
          edge_cycle - last_output_cycle >= clear_min_gap) begin
        model.clear();
        clear_pending = 1'b0;
        clear_deadline = 1'b0;
        clear_optional = 1'b0;
        phase_open = 1'b0;
        clears_seen++;
      end
      if (presenting) begin
        presented_taken = 1'b1;
        last_progress = core_cycle;
        if (core_rst_n === 1'b1)
          record_accept(presented, edge_cycle);
      end
      ready_low_run = 0;
    end else if (in_ready === 1'b0)
      ready_low_run++;
    else
      fail("in_ready is unknown");

    // PROGRESS WATCHDOG
    if ((model.expect_queue.size() > 0 || presenting) && core_cycle - last_progress > stall_limit)
      fail($sformatf("no transfer on either stream for %0d cycles (%0d vectors outstanding)", stall_limit,
                     model.expect_queue.size()));
  endfunction

  always @(posedge core_view) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
  end

  always @(negedge core_view)
    if (!failed)
      core_side();

  // in_ready edges, seen at the falling edge
  longint ready_fall_cycle = 0;
  longint ready_rise_cycle = 0;
  logic ready_before = 1'b0;

  always @(negedge core_view) begin
    if (in_ready === 1'b0 && ready_before === 1'b1)
      ready_fall_cycle = core_cycle;
    if (in_ready === 1'b1 && ready_before === 1'b0)
      ready_rise_cycle = core_cycle;
    ready_before = in_ready;
  end

  // REGISTER PORT
  longint reg_cycle = 0;
  int reg_reset_edges = 0;
  bit reg_armed = 1'b0;

  bit reg_request = 1'b0;           // the main thread has an access to offer
  logic reg_request_write;
  logic [7:0] reg_request_address;
  logic [31:0] reg_request_data;
  bit reg_active = 1'b0;
  bit reg_completing = 1'b0;
  bit reg_done = 1'b0;
  bit reg_lost = 1'b0;
  logic [31:0] reg_result;
  int reg_cycles = 0;
  realtime reg_complete_time = 0;
  longint reg_start_cycle = 0;
  int reg_limit = REG_LIMIT_CYCLES;
  bit reg_ready_last = 1'b0;
  bit reg_reset_on_ready = 1'b0;
  bit reg_reset_trigger = 1'b0;

  function automatic void reg_side();
    if (reg_completing) begin
      reg_completing = 1'b0;
      reg_active = 1'b0;
      reg_done = 1'b1;
      rp_valid = 1'b0;
    end

    if (reg_reset_edges >= 1) begin
      if ((reg_armed || reg_reset_edges >= 3) && rp_ready !== 1'b0)
        fail("rp_ready is not 0 after the first reg_clk edge of register port reset");
      if (reg_reset_edges >= 3)
        reg_armed = 1'b1;
      if (reg_active) begin
        reg_active = 1'b0;
        reg_lost = 1'b1;
        reg_done = 1'b1;
        rp_valid = 1'b0;
      end
      reg_ready_last = 1'b0;
      if (reg_rst_n !== 1'b1) begin
        if (reg_request) begin
          reg_request = 1'b0;
          reg_lost = 1'b1;
          reg_done = 1'b1;
        end
        return;
      end
    end else if (!reg_armed)
      return;

    if (rp_ready === 1'b1) begin
      if (!reg_active || rp_valid !== 1'b1)
        fail("rp_ready is 1 with no access offered");
      if (reg_ready_last)
        fail("rp_ready stayed 1 for two cycles");
      reg_completing = 1'b1;
      reg_result = rp_rdata;
      reg_cycles = int'(reg_cycle + 1 - reg_start_cycle);
      reg_complete_time = $realtime;
      if (reg_reset_on_ready) begin
        reg_reset_on_ready = 1'b0;
        reg_reset_trigger = 1'b1;
      end
    end else if (rp_ready !== 1'b0)
      fail("rp_ready is unknown");
    reg_ready_last = rp_ready === 1'b1;

    if (reg_active && !reg_completing && reg_cycle + 1 - reg_start_cycle > reg_limit)
      fail($sformatf("register access to %h not completed within %0d reg_clk cycles", rp_addr, reg_limit));

    // New accesses start only while the reset input is high.
    if (!reg_active && !reg_completing && reg_request && reg_rst_n === 1'b1) begin
      reg_request = 1'b0;
      reg_active = 1'b1;
      reg_start_cycle = reg_cycle;
      rp_valid = 1'b1;
      rp_write = reg_request_write;
      rp_addr = reg_request_address;
      rp_wdata = reg_request_data;
    end else if (!reg_active && !reg_completing) begin
      rp_write = model.chance(50);
      rp_addr = model.random32();
      rp_wdata = model.random32();
    end
  endfunction

  always @(posedge reg_view) begin
    reg_cycle++;
    if (reg_rst_n !== 1'b1)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
  end

  always @(negedge reg_view)
    if (!failed)
      reg_side();

  // Drops reg_rst_n just after a completion was seen, so that the
  // completing edge is the first edge of the reset.
  always @(posedge reg_reset_trigger) begin
    #0.7;
    reg_reset_level = 1'b0;
    reg_reset_trigger = 1'b0;
  end

  function automatic logic [31:0] expected_status(input bit busy);
    return {27'h0, model.mbist_fail, model.mbist_done, model.chain_cut, model.insert_fail, busy};
  endfunction

  // TEST ACCESS PORT
  typedef enum int {
    TEST_LOGIC_RESET, RUN_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tck_release_edges = 0;
  bit tap_armed = 1'b0;
  logic tdo_sample = 1'b0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE:         return mode ? SELECT_DR : RUN_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_IDLE;
    endcase
  endfunction

  // tdo is judged from the second edge after trst_n rises, because with tck
  // held the falling edge before the first one came before the reset.
  always @(posedge tck) begin
    if (trst_n !== 1'b1) begin
      tap_state = TEST_LOGIC_RESET;
      tck_release_edges = 0;
    end else begin
      tck_release_edges++;
      if (tck_release_edges >= 2)
        tap_armed = 1'b1;
      tdo_sample = tdo;
      if (tap_armed && !failed && tck_release_edges >= 2 && tap_state != SHIFT_DR && tap_state != SHIFT_IR &&
          tdo !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
      tap_state = tck_release_edges <= 2 ? TEST_LOGIC_RESET : tap_next(tap_state, tms);
    end
  end

  always @(negedge trst_n) begin
    tap_state = TEST_LOGIC_RESET;
    tck_release_edges = 0;
  end

  // PORT WRITERS
  // The test steps run in a class, and the simulator does not always
  // re-evaluate logic after a class method writes a port. Every port is
  // therefore driven from a clocked or edge-triggered process of this
  // module, which the simulator cannot turn into a plain assignment.
  logic tms_request = 1'b1;
  logic tdi_request = 1'b0;
  logic core_reset_level = 1'b1;
  logic reg_reset_level = 1'b1;
  logic tap_reset_level = 1'b1;
  logic test_mode_level = 1'b0;

  always @(negedge tck) begin
    #1.0;
    tms = tms_request;
    tdi = tdi_request;
  end

  always @(posedge core_reset_level or negedge core_reset_level)
    core_rst_n = core_reset_level;

  always @(posedge reg_reset_level or negedge reg_reset_level)
    reg_rst_n = reg_reset_level;

  always @(posedge tap_reset_level or negedge tap_reset_level)
    trst_n = tap_reset_level;

  always @(posedge test_mode_level or negedge test_mode_level)
    test_mode = test_mode_level;

  // SEQUENCES
  // Test steps live in a class so that each is compiled once rather than
  // copied into every place that calls it.
  class bench_steps;

    // Offers one access and waits for it. The result is lost when the port is
    // reset under it.
    task reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit lost);
      wait (!reg_request && !reg_active && !reg_completing);
      reg_request_write = write;
      reg_request_address = address;
      reg_request_data = write ? data : model.random32();
      reg_done = 1'b0;
      reg_lost = 1'b0;
      reg_request = 1'b1;
      wait (reg_done);
      read_data = reg_result;
      lost = reg_lost;
      if (!lost && write && read_data !== 32'h0 && read_data !== RESET_ANSWER)
        fail($sformatf("write to %h returned rp_rdata %h, expected 0", address, read_data));
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] value);
      bit lost;
      reg_access(1'b0, address, '0, value, lost);
      if (lost)
        fail($sformatf("read of %h was lost without a register port reset", address));
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] value);
      logic [31:0] answer;
      bit lost;
      reg_access(1'b1, address, value, answer, lost);
      if (lost)
        fail($sformatf("write of %h was lost without a register port reset", address));
      if (answer !== 32'h0)
        fail($sformatf("write of %h returned %h outside a core reset", address, answer));
    endtask

    task expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("register %s (%h) reads %h, expected %h", name, address, value, expected));
    endtask

    task tap_cycle(input logic mode, input logic data, output logic seen);
      @(negedge tck);
      tms_request = mode;
      tdi_request = data;
      @(posedge tck);
      #0.1;
      seen = tdo_sample;
    endtask

    task tap_step(input logic mode);
      logic seen;
      tap_cycle(mode, model.chance(50), seen);
    endtask

    task tap_reset_by_tms();
      repeat (5)
        tap_step(1'b1);
      tap_step(1'b0);
      if (tap_state != RUN_IDLE)
        fail("TAP model did not reach Run-Test/Idle");
    endtask

    task tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                  output logic [63:0] data_out);
      logic seen;
      if (tap_state != RUN_IDLE)
        fail("TAP scan started outside Run-Test/Idle");
      tap_step(1'b1);
      if (instruction)
        tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        tap_cycle(i == length - 1, data_in[i], seen);
        data_out[i] = seen;
      end
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // The same scan with a stop in Pause after the first split bits, and a
    // second stop before Update, so that it passes Exit2 both ways.
    task tap_scan_paused(input bit instruction, input int length, input int split, input logic [63:0] data_in,
                         output logic [63:0] data_out);
      logic seen;
      if (tap_state != RUN_IDLE)
        fail("TAP scan started outside Run-Test/Idle");
      tap_step(1'b1);
      if (instruction)
        tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        tap_cycle(i == split - 1 || i == length - 1, data_in[i], seen);
        data_out[i] = seen;
        if (i == split - 1) begin
          repeat (3)
            tap_step(1'b0);
          tap_step(1'b1);
          tap_step(1'b0);
          if (tap_state != SHIFT_IR && tap_state != SHIFT_DR)
            fail("TAP model did not come back to Shift from Exit2");
        end
      end
      tap_step(1'b0);
      tap_step(1'b1);
      if (tap_state != EXIT2_IR && tap_state != EXIT2_DR)
        fail("TAP model is not in Exit2");
      tap_step(1'b1);
      tap_step(1'b0);
    endtask

    // Select, Capture, Exit1 and Update with no Shift in between.
    task tap_scan_empty(input bit instruction);
      tap_step(1'b1);
      if (instruction)
        tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b1);
      tap_step(1'b1);
      tap_step(1'b0);
      if (tap_state != RUN_IDLE)
        fail("TAP model did not return to Run-Test/Idle after a scan without Shift");
    endtask

    task tap_instruction(input logic [3:0] code);
      logic [63:0] captured;
      tap_scan(1'b1, 4, {60'h0, code}, captured);
      if (captured[3:0] !== 4'b0001)
        fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    endtask

    task tap_read_status(output logic busy, output logic done, output logic [31:0] map);
      logic [63:0] captured;
      tap_instruction(IR_MBIST_STATUS);
      tap_scan(1'b0, 34, {30'h0, model.random32(), 2'b00}, captured);
      busy = captured[0];
      done = captured[1];
      map = captured[33:2];
      if (done !== 1'b1 && map !== 32'h0)
        fail($sformatf("MBIST_STATUS shows map %h while done is 0", map));
    endtask

    task tap_check_idcode(input string when);
      logic [63:0] captured;
      logic [63:0] pattern = {model.random32(), model.random32()};
      tap_scan(1'b0, 40, pattern, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE %s reads %h, expected %h", when, captured[31:0], IDCODE_VALUE));
      if (captured[39:32] !== pattern[7:0])
        fail($sformatf("IDCODE register %s is not 32 bits long (tdi bits came back as %h, expected %h)", when,
                       captured[39:32], pattern[7:0]));
    endtask

    task tap_check_bypass(input string when);
      logic [63:0] captured;
      logic [63:0] pattern = {model.random32(), model.random32()};
      tap_scan(1'b0, 17, pattern, captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern[15:0])
        fail($sformatf("BYPASS %s shifted out %h, expected %h", when, captured[16:0], {pattern[15:0], 1'b0}));
    endtask

    task mbist_start();
      tap_instruction(IR_MBIST_CTRL);
      mbist_update();
    endtask

    // An Update-DR of MBIST_CTRL with 1, the instruction already loaded.
    task mbist_update();
      logic [63:0] captured;
      clear_pending = 1'b1;
      clear_deadline = 1'b0;
      clear_min_gap = MARCH_MIN_CYCLES + CLEAR_MIN_CYCLES;
      tap_scan(1'b0, 1, 64'h1, captured);
      if (captured[0] !== 1'b0)
        fail("MBIST_CTRL did not capture 0");
      model.mbist_done = 1'b0;
      model.mbist_fail = 1'b0;
      model.mbist_map = '0;
    endtask

    // Polls the TAP until the run ends.
    task mbist_wait(input string when, input bit expect_busy_first);
      logic busy;
      logic done;
      logic [31:0] map;
      realtime start = $realtime;
      tap_read_status(busy, done, map);
      if (expect_busy_first && busy !== 1'b1)
        fail($sformatf("MBIST_STATUS %s reads busy %b right after the start", when, busy));
      while (busy === 1'b1 || done !== 1'b1) begin
        if ($realtime - start > 4.0 * MBIST_MAX_CYCLES * core_period_ns + 20000.0)
          fail($sformatf("MBIST %s did not finish", when));
        tap_read_status(busy, done, map);
      end
      if (map !== fault_map)
        fail($sformatf("MBIST %s reports fail map %h, expected %h", when, map, fault_map));
      model.mbist_done = 1'b1;
      model.mbist_fail = fault_map != 0;
      model.mbist_map = fault_map;
    endtask

    // COMMON STEPS
    task core_cycles(input int count);
      repeat (count)
        @(posedge core_view);
    endtask

    task wait_idle(input string when);
      longint start = core_cycle;
      while (stimulus_queue.size() > 0 || presenting || model.expect_queue.size() > 0 || held_valid) begin
        @(posedge core_view);
        if (core_cycle - start > 200000)
          fail($sformatf("unit did not drain %s", when));
      end
      @(negedge core_view);
    endtask

    task wait_in_ready(input string when);
      longint start = core_cycle;
      while (in_ready !== 1'b1) begin
        @(negedge core_view);
        if (core_cycle - start > 4 * MBIST_MAX_CYCLES)
          fail($sformatf("in_ready did not rise %s", when));
      end
    endtask

    task send(input vector_t vector);
      stimulus_queue.push_back(vector);
    endtask

    // Packs keys eight to a vector, in lane order, with fresh build rows.
    task insert_keys(input logic [31:0] keys [$]);
      vector_t vector;
      for (int i = 0; i < keys.size(); i += LANES) begin
        vector = model.blank_vector(1'b1, 8'h00);
        for (int l = 0; l < LANES && i + l < keys.size(); l++) begin
          vector.mask[l] = 1'b1;
          vector = model.with_lane(vector, l, keys[i + l], model.fresh_row());
        end
        send(vector);
      end
    endtask

    task probe_keys(input logic [31:0] keys [$]);
      vector_t vector;
      for (int i = 0; i < keys.size(); i += LANES) begin
        vector = model.blank_vector(1'b0, 8'h00);
        for (int l = 0; l < LANES && i + l < keys.size(); l++) begin
          vector.mask[l] = 1'b1;
          vector = model.with_lane(vector, l, keys[i + l], model.random32());
        end
        send(vector);
      end
    endtask

    // Sends vectors back to back and checks that PROBES grew by exactly the
    // bucket reads the model expects. A burst gives no bank more requests than
    // its queue holds, or comes from one lane alone, which the bank serves as
    // fast as it sends, so a retry shows up as an extra request.
    task exact_burst(input vector_t burst [$], input string when);
      logic [31:0] probes_before;
      logic [31:0] probes_after;
      longint reads_before;
      int saved_idle = idle_percent;
      wait_idle(when);
      reg_read(ADDR_PROBES, probes_before);
      reads_before = model.reads;
      idle_percent = 0;
      foreach (burst[i])
        send(burst[i]);
      wait_idle(when);
      idle_percent = saved_idle;
      reg_read(ADDR_PROBES, probes_after);
      if (longint'(probes_after - probes_before) != model.reads - reads_before)
        fail($sformatf("PROBES grew by %0d %s, expected %0d bucket reads and no retry",
                       probes_after - probes_before, when, model.reads - reads_before));
    endtask

    function vector_t single_lane(input logic build, input int lane, input logic [31:0] key);
      vector_t vector = model.blank_vector(build, 8'h00);
      vector.mask[lane] = 1'b1;
      return model.with_lane(vector, lane, key, build ? model.fresh_row() : model.random32());
    endfunction

    // One lane, one vector, and nothing else in flight.
    task single(input logic build, input int lane, input logic [31:0] key);
      vector_t vector = model.blank_vector(build, 8'h00);
      vector.mask[lane] = 1'b1;
      vector = model.with_lane(vector, lane, key, build ? model.fresh_row() : model.random32());
      send(vector);
      wait_idle("after a single-lane vector");
    endtask

    task check_counters(input string when);
      logic [31:0] value;
      wait_idle(when);
      expect_register(ADDR_VECTORS, model.delivered_vectors[31:0], {"VECTORS ", when});
      expect_register(ADDR_FAILED_INSERTS, model.failed_inserts[31:0], {"FAILED_INSERTS ", when});
      expect_register(ADDR_STATUS, expected_status(1'b0), {"STATUS ", when});
      expect_register(ADDR_MBIST_FAIL_MAP, model.mbist_map, {"MBIST_FAIL_MAP ", when});
      reg_read(ADDR_PROBES, value);
      if (model.reads_exact && value !== model.reads[31:0])
        fail($sformatf("PROBES %s reads %0d, expected %0d bucket reads", when, value, model.reads));
      if (!model.reads_exact && value < model.reads[31:0])
        fail($sformatf("PROBES %s reads %0d, fewer than the %0d bucket reads the lookups need", when, value,
                       model.reads));
    endtask

    task set_clear_expected();
      clear_pending = 1'b1;
      clear_deadline = 1'b0;
      clear_min_gap = CLEAR_MIN_CYCLES;
    endtask

    task wait_busy_low(input string when);
      logic [31:0] status;
      realtime start = $realtime;
      do begin
        reg_read(ADDR_STATUS, status);
        if ($realtime - start > 4.0 * MBIST_MAX_CYCLES * core_period_ns + 20000.0)
          fail($sformatf("STATUS.BUSY stayed 1 %s", when));
      end while (status[0] !== 1'b0);
    endtask

    task clear_table(input string when);
      logic [31:0] status;
      set_clear_expected();
      reg_write(ADDR_CONTROL, 32'h1);
      clear_deadline = 1'b1;
      reg_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS.BUSY is 0 right after the CLEAR write %s", when));
      wait_busy_low(when);
    endtask

    // Sends one probe after a clear, and fails if no clear point was seen.
    task confirm_clear(input string when);
      vector_t vector = model.blank_vector(1'b0, 8'h01);
      vector = model.with_lane(vector, 0, model.fresh_key(), model.random32());
      send(vector);
      wait_idle(when);
      if (clear_pending)
        fail($sformatf("the table clear %s never held in_ready low after the drain", when));
    endtask

    // The same without a vector, which a faulty memory could spoil.
    task confirm_clear_idle(input string when);
      wait_in_ready(when);
      @(posedge core_view);
      @(negedge core_view);
      if (clear_pending)
        fail($sformatf("the table clear %s never held in_ready low after the drain", when));
    endtask

    // RESET SEQUENCES
    task assert_core_reset();
      @(negedge core_clk);
      #(core_period_ns * 0.2);
      core_reset_level = 1'b0;
    endtask

    task release_core_reset();
      @(posedge core_clk);
      #(core_period_ns * 0.3);
      core_reset_level = 1'b1;
    endtask

    task release_reg_reset();
      @(posedge reg_clk);
      #1.1;
      reg_reset_level = 1'b1;
    endtask

    task pulse_trst(input realtime width);
      #3.3;
      tap_reset_level = 1'b0;
      #(width);
      tap_reset_level = 1'b1;
    endtask

    task power_on();
      #0.05;
      core_reset_level = 1'b0;
      reg_reset_level = 1'b0;
      tap_reset_level = 1'b0;
      #60.0;
      fork
        release_reg_reset();
        release_core_reset();
        begin
          @(negedge tck);
          #4.0;
          tap_reset_level = 1'b1;
        end
      join
      wait_in_ready("after power-up");
      repeat (3)
        @(posedge tck);
      tap_reset_by_tms();
    endtask

    // LATENCY RUN
    task run_latency();
      logic [31:0] chain [$];
      logic [31:0] spread [$];
      longint home_latency = 0;
      longint miss_latency = 0;
      longint latency [5];
      longint hop = 0;
      vector_t vector;

      for (int i = 0; i < 10; i++)
        chain.push_back(model.key_at(5, 77));
      foreach (chain[i])
        single(1'b1, i % LANES, chain[i]);
      for (int l = 0; l < LANES; l++)
        spread.push_back(model.key_in_bank(2 * l + (l % 2)));
      insert_keys(spread);
      check_counters("after the latency builds");

      // Hops
      for (int h = 0; h < 5; h++) begin
        single(1'b0, (3 * h) % LANES, chain[2 * h]);
        latency[h] = last_latency;
        $display("latency, key in bucket %0d of its chain: %0d cycles", h + 1, latency[h]);
      end
      for (int h = 1; h < 5; h++)
        if (latency[h] - latency[h - 1] > hop)
          hop = latency[h] - latency[h - 1];

      // One-lane probes found in the home bucket, every lane and eight banks
      for (int l = 0; l < LANES; l++) begin
        single(1'b0, l, chain[0]);
        if (last_latency > home_latency)
          home_latency = last_latency;
        single(1'b0, l, spread[(l + 3) % LANES]);
        if (last_latency > home_latency)
          home_latency = last_latency;
        single(1'b0, l, model.fresh_key());
        if (last_latency > miss_latency)
          miss_latency = last_latency;
      end
      $display("latency, one-lane probe found in its home bucket: %0d cycles", home_latency);
      $display("latency, one-lane probe of an absent key: %0d cycles", miss_latency);

      probe_keys(spread);
      wait_idle("after the spread probe");
      $display("latency, eight lanes in eight banks: %0d cycles", last_latency);
      check_counters("after the latency probes");

      // Eight one-lane vectors to eight banks take the lane's eight entries
      // in eight cycles, so their results leave on consecutive cycles.
      for (int l = 0; l < LANES; l++) begin
        wait_idle("before a one-lane burst");
        for (int v = 0; v < LANES; v++) begin
          vector = model.blank_vector(1'b0, 8'h00);
          vector.mask[l] = 1'b1;
          send(model.with_lane(vector, l, spread[(l + v) % LANES], model.random32()));
        end
        output_cycles.delete();
        measuring = 1'b1;
        wait_idle("after a one-lane burst");
        measuring = 1'b0;
        for (int v = 1; v < LANES; v++)
          if (output_cycles[v] != output_cycles[v - 1] + 1)
            fail($sformatf("one-lane burst in lane %0d: result %0d left %0d cycles after result %0d, expected 1", l, v,
                           output_cycles[v] - output_cycles[v - 1], v - 1));
      end

      $display("FIGURE latency_cycles %0d", home_latency);
      $display("FIGURE hop_cycles %0d", hop);
      if (home_latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles is over the limit of %0d", home_latency, LATENCY_LIMIT));
      if (hop > HOP_LIMIT)
        fail($sformatf("chain hop adds %0d cycles, over the limit of %0d", hop, HOP_LIMIT));
      if (home_latency < 3 || latency[4] <= latency[0])
        fail("latency figures are implausible");
    endtask

    // THROUGHPUT RUN
    task run_throughput();
      logic [31:0] keys [$];
      vector_t vector;
      int probe_vectors = 1600;
      int first = 200;
      int last = 1400;
      real rate;
      logic [31:0] key;

      for (int i = 0; i < 4096; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      wait_idle("after the half-load build");
      check_counters("after the half-load build");
      if (model.failed_inserts != 0)
        fail("the half-load build lost inserts");

      for (int v = 0; v < probe_vectors; v++) begin
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 0; l < LANES; l++) begin
          do
            key = (l % 2 == 0) ? keys[model.random_below(keys.size())] : model.fresh_key();
          while (model.source_lane(model.with_lane(vector, l, key, 0), l) != l);
          vector = model.with_lane(vector, l, key, model.random32());
        end
        send(vector);
      end
      output_cycles.delete();
      measuring = 1'b1;
      wait_idle("after the throughput probes");
      measuring = 1'b0;

      rate = real'(LANES * (last - first)) / real'(output_cycles[last] - output_cycles[first]);
      $display("sustained probes: %0d vectors delivered in %0d cycles", last - first,
               output_cycles[last] - output_cycles[first]);
      $display("FIGURE probes_per_cycle %0.3f", rate);
      check_counters("after the throughput probes");
    endtask

    // POWER VIRUS RUN
    // Each lane alternates between a key and its complement with one bit
    // fixed up, so about 30 key bits toggle every cycle while the home bank
    // stays put. A Gray-code walk over pairs of key bits that leave the bank
    // unchanged keeps the keys distinct.
    task run_power_virus();
      logic [31:0] fill [$];
      logic [31:0] base [LANES];
      logic [31:0] row_base [LANES];
      logic [31:0] fix;
      logic [31:0] walk [$];
      logic [31:0] key;
      logic [3:0] signature [32];
      logic [3:0] complement_signature;
      bit taken [32];
      vector_t vector;
      int steps = 3200;
      int first = 300;
      int last = 3000;
      logic [31:0] probes_before;
      logic [31:0] probes_after;
      real reads_rate;
      real lane_rate;

      for (int b = 0; b < 8; b++)
        for (int r = 0; r < HOME_ROWS; r++)
          fill.push_back(model.key_at(b, r));
      for (int i = 0; i < fill.size(); i += LANES) begin
        vector = model.blank_vector(1'b1, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, fill[(l * HOME_ROWS) + i / LANES], model.fresh_row());
        send(vector);
      end
      wait_idle("after the virus table fill");
      check_counters("after the virus table fill");

      for (int i = 0; i < 32; i++) begin
        signature[i] = model.linear_column[i][11:8];
        taken[i] = 1'b0;
      end
      complement_signature = '0;
      for (int i = 0; i < 32; i++)
        complement_signature ^= signature[i];
      fix = '0;
      for (int i = 0; i < 32 && fix == 0; i++)
        if (signature[i] == complement_signature)
          fix = 32'h1 << i;
      for (int i = 0; i < 32 && fix == 0; i++)
        for (int j = i + 1; j < 32 && fix == 0; j++)
          if ((signature[i] ^ signature[j]) == complement_signature)
            fix = (32'h1 << i) | (32'h1 << j);
      for (int i = 0; i < 32; i++)
        if (!taken[i] && signature[i] == 0) begin
          taken[i] = 1'b1;
          walk.push_back(32'h1 << i);
        end
      for (int i = 0; i < 32; i++)
        for (int j = i + 1; j < 32; j++)
          if (!taken[i] && !taken[j] && signature[i] == signature[j]) begin
            taken[i] = 1'b1;
            taken[j] = 1'b1;
            walk.push_back((32'h1 << i) | (32'h1 << j));
          end
      if (walk.size() < 11)
        fail("bench found too few bank-preserving key changes for the virus");

      reg_read(ADDR_PROBES, probes_before);
      for (int l = 0; l < LANES; l++) begin
        base[l] = model.key_in_bank(l);
        row_base[l] = model.random32();
      end
      for (int t = 0; t < steps; t++) begin
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 0; l < LANES; l++) begin
          if (t % 2 == 1) begin
            key = ~base[l] ^ fix;
            vector = model.with_lane(vector, l, key, ~row_base[l]);
          end else begin
            key = base[l];
            for (int b = 0; b < walk.size(); b++)
              if ((((t / 2) ^ (t / 4)) >> b) & 1)
                key ^= walk[b];
            vector = model.with_lane(vector, l, key, row_base[l] ^ t);
          end
          if (model.home_bucket(key) >> 8 != l)
            fail("virus key left its bank");
        end
        send(vector);
      end

      output_cycles.delete();
      measuring = 1'b1;
      wait_idle("after the power virus");
      measuring = 1'b0;
      reg_read(ADDR_PROBES, probes_after);

      lane_rate = real'(LANES * (last - first)) / real'(output_cycles[last] - output_cycles[first]);
      reads_rate = real'(probes_after - probes_before) /
                   real'(output_cycles[output_cycles.size() - 1] - output_cycles[0] + 1);
      $display("power virus: %0d vectors, %0d bank reads, %0.2f bank reads per cycle, %0.2f lanes per cycle",
               steps, probes_after - probes_before, reads_rate, lane_rate);
      $display("FIGURE virus_reads_per_cycle %0.2f", reads_rate);
      $display("FIGURE virus_start_ns %0.1f", CORE_PHASE_NS + real'(output_cycles[first] - 1) * core_period_ns);
      $display("FIGURE virus_end_ns %0.1f", CORE_PHASE_NS + real'(output_cycles[last] - 1) * core_period_ns);
      if (probes_after - probes_before < LANES * steps)
        fail("the power virus issued fewer bank reads than probes");
      check_counters("after the power virus");
    endtask

    // FUNCTIONAL RUN
    task run_functional();
      logic [31:0] phase_keys [$];
      logic [31:0] value;
      logic [31:0] low;
      vector_t vector;
      logic build = 1'b1;
      int length;

      idle_percent = 15;
      ready_percent = 75;
      for (int p = 0; p < 90; p++) begin
        length = 1 + model.random_below(p % 3 == 0 ? 40 : 10);
        phase_keys.delete();
        for (int v = 0; v < length; v++) begin
          vector = model.random_vector(build, phase_keys);
          if (build)
            for (int l = 0; l < LANES; l++)
              if (vector.mask[l])
                phase_keys.push_back(vector.key[32*l +: 32]);
          send(vector);
        end
        build = p % 4 == 3 ? build : !build;

        if (p % 10 == 5) begin
          low = model.delivered_vectors[31:0];
          reg_read(ADDR_VECTORS, value);
          if (value < low || value > model.delivered_vectors[31:0])
            fail($sformatf("VECTORS reads %0d under traffic, outside %0d..%0d", value, low, model.delivered_vectors));
          expect_register(ADDR_ID, ID_VALUE, "ID");
        end
        if (p % 30 == 29)
          check_counters($sformatf("after phase %0d", p));
        while (stimulus_queue.size() > 40)
          @(posedge core_view);
      end
      check_counters("after the random stream");
    endtask

    // CHAINS RUN
    task run_chains();
      logic [31:0] hop_chain [$];
      logic [31:0] full_bank [$];
      logic [31:0] long_chain [$];
      logic [31:0] refill [$];
      logic [31:0] extra;
      logic [31:0] failed_key;
      logic [31:0] status;
      logic [31:0] bank_keys [BANKS][$];
      logic [31:0] full_row_keys [LANES];
      vector_t vector;
      vector_t burst [$];

      // Hops, one vector at a time
      for (int i = 0; i < 12; i++)
        hop_chain.push_back(model.key_at(3, 100));
      foreach (hop_chain[i])
        single(1'b1, (i * 5) % LANES, hop_chain[i]);
      foreach (hop_chain[i])
        single(1'b0, i % LANES, hop_chain[i]);
      single(1'b0, 6, model.key_at(3, 100));
      single(1'b1, 2, hop_chain[11]);
      check_counters("after the hop chain");

      // Sixty-four home rows of three keys take every overflow row of bank 9.
      for (int r = 0; r < 64; r++)
        for (int k = 0; k < 3; k++)
          full_bank.push_back(model.key_at(9, r));
      insert_keys(full_bank);
      wait_idle("after the bank 9 fill");
      check_counters("after the bank 9 fill");
      if (model.overflow_used[9] != OVERFLOW_ROWS)
        fail("bench model did not fill the bank 9 overflow area");

      single(1'b1, 0, model.key_at(9, 64));
      single(1'b1, 1, model.key_at(9, 64));
      failed_key = model.key_at(9, 64);
      single(1'b1, 2, failed_key);
      single(1'b1, 3, model.key_at(9, 0));
      single(1'b1, 4, model.key_at(9, 0));
      single(1'b0, 5, failed_key);
      single(1'b1, 6, failed_key);
      probe_keys(full_bank);
      wait_idle("after the bank 9 probes");
      if (model.failed_inserts != 3 || model.chain_cut)
        fail("bench model does not expect three failed inserts in bank 9");
      check_counters("after the full overflow area");

      reg_write(ADDR_STATUS, 32'hFFFF_FFF9);
      expect_register(ADDR_STATUS, expected_status(1'b0), "STATUS after a write without bit 1");
      reg_write(ADDR_STATUS, 32'h0000_0002);
      model.insert_fail = 1'b0;
      expect_register(ADDR_STATUS, expected_status(1'b0), "STATUS after clearing INSERT_FAIL");

      // A chain of 32 keys fills 16 buckets, and the 33rd insert is cut.
      for (int i = 0; i < 32; i++)
        long_chain.push_back(model.key_at(14, 10));
      insert_keys(long_chain);
      wait_idle("after the long chain build");
      check_counters("after the long chain build");
      extra = model.key_at(14, 10);
      single(1'b1, 5, extra);
      if (!model.chain_cut || !model.insert_fail)
        fail("bench model does not expect the 33rd insert to be cut");
      check_counters("after the cut insert");

      reg_write(ADDR_STATUS, 32'h0000_0006);
      model.insert_fail = 1'b0;
      model.chain_cut = 1'b0;
      probe_keys(long_chain);
      wait_idle("after the long chain probes");
      check_counters("after the long chain probes");
      single(1'b0, 7, extra);
      if (!model.chain_cut)
        fail("bench model does not expect a cut probe");
      check_counters("after the cut probe");
      single(1'b1, 1, model.key_at(14, 10));
      check_counters("after a second cut insert");

      // Bank 14 has 16 overflow rows in use now, the row taken by the cut insert included.
      if (model.overflow_used[14] != 16)
        fail("bench model lost the overflow row of the cut insert");
      for (int r = 20; r < 68; r++)
        for (int k = 0; k < 3; k++)
          refill.push_back(model.key_at(14, r));
      insert_keys(refill);
      wait_idle("after the bank 14 refill");
      single(1'b1, 0, model.key_at(14, 68));
      single(1'b1, 1, model.key_at(14, 68));
      single(1'b1, 2, model.key_at(14, 68));
      probe_keys(refill);
      check_counters("after the bank 14 refill");
      reg_read(ADDR_FAILED_INSERTS, status);
      if (status != 6)
        fail($sformatf("FAILED_INSERTS reads %0d at the end of the chain run, expected 6", status));

      // Every entry of every lane walks the 17-bucket chain of bank 14 to
      // the cut. Twelve vectors at a time in one lane keep all eight entries
      // busy while the next vector waits.
      for (int l = 0; l < LANES; l++) begin
        burst.delete();
        for (int v = 0; v < 12; v++)
          burst.push_back(single_lane(1'b0, l, model.key_at(14, 10)));
        exact_burst(burst, $sformatf("after cut probes in lane %0d", l));
        if (!model.chain_cut)
          fail("bench model does not expect the probes to be cut");
        expect_register(ADDR_STATUS, expected_status(1'b0), $sformatf("STATUS after cut probes in lane %0d", l));
        reg_write(ADDR_STATUS, 32'h0000_0004);
        model.chain_cut = 1'b0;

        // The slot order within the chain is free, but the reads of all 32
        // keys together are not.
        burst.delete();
        for (int v = 0; v < 32; v++)
          burst.push_back(single_lane(1'b0, l, long_chain[(31 - v + 4 * l) % 32]));
        exact_burst(burst, $sformatf("after probes of the whole chain in lane %0d", l));
        expect_register(ADDR_STATUS, expected_status(1'b0),
                        $sformatf("STATUS after probes of the whole chain in lane %0d", l));

        burst.delete();
        for (int v = 0; v < 12; v++)
          burst.push_back(single_lane(1'b1, l, model.key_at(14, 10)));
        exact_burst(burst, $sformatf("after cut inserts in lane %0d", l));
      end
      check_counters("after the cut lookups");

      // Fill every bank's overflow area, clear, and build chains again. The
      // clear must return each fill counter to 0.
      clear_table("after the chain tests");
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < 64; r++)
          for (int k = 0; k < 3; k++)
            bank_keys[b].push_back(model.key_at(b, r));
      for (int k = 0; k < 3; k++)
        for (int r = 0; r < 64; r++)
          for (int g = 0; g < 2; g++) begin
            vector = model.blank_vector(1'b1, 8'hFF);
            for (int l = 0; l < LANES; l++)
              vector = model.with_lane(vector, l, bank_keys[8 * g + l][3 * r + k], model.fresh_row());
            send(vector);
          end
      wait_idle("after filling every overflow area");
      for (int b = 0; b < BANKS; b++)
        if (model.overflow_used[b] != OVERFLOW_ROWS)
          fail($sformatf("bench model did not fill the overflow area of bank %0d", b));
      for (int g = 0; g < 2; g++) begin
        refill.delete();
        for (int k = 0; k < 3; k++)
          for (int l = 0; l < LANES; l++)
            refill.push_back(model.key_at(8 * g + l, 64));
        insert_keys(refill);
      end
      check_counters("with every overflow area full");

      // FAILED_INSERTS past 65,535
      // Row 64 of every bank is full and has no link, and every overflow row
      // is taken. Each insert there fails at its first read, and eight lanes
      // in eight banks take about one vector a cycle.
      for (int l = 0; l < LANES; l++)
        full_row_keys[l] = model.key_at(2 * l, 64);
      for (int v = 0; v < 8192; v++) begin
        vector = model.blank_vector(1'b1, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, full_row_keys[l], model.fresh_row());
        send(vector);
        while (stimulus_queue.size() > 40)
          @(posedge core_view);
      end
      wait_idle("after 65,536 failed inserts");
      if (model.failed_inserts < 65536 || model.failed_inserts >= 131072)
        fail($sformatf("bench model expects %0d failed inserts, not 65,536 to 131,071", model.failed_inserts));
      check_counters("after 65,536 failed inserts");

      clear_table("with every overflow area full");
      for (int g = 0; g < 2; g++) begin
        refill.delete();
        for (int k = 0; k < 3; k++)
          for (int l = 0; l < LANES; l++)
            refill.push_back(model.key_at(8 * g + l, 100));
        insert_keys(refill);
        probe_keys(refill);
      end
      wait_idle("after chains built on the cleared table");
      for (int b = 0; b < BANKS; b++)
        if (model.overflow_used[b] != 1)
          fail($sformatf("bench model expects %0d overflow rows in bank %0d after the clear", model.overflow_used[b],
                         b));
      check_counters("after chains built on the cleared table");
    endtask

    // CORE RESET RUN
    task run_core_reset();
      logic [31:0] keys [$];
      logic [31:0] old_keys [$];
      logic [31:0] value;
      logic [31:0] answer;
      bit lost;
      realtime fall;
      realtime rise;
      int clears_before;
      vector_t vector;
      logic [7:0] addresses [8] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_VECTORS, ADDR_PROBES,
                                    ADDR_FAILED_INSERTS, ADDR_MBIST_FAIL_MAP, 8'h40};

      for (int i = 0; i < 400; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      wait_idle("after the first build");

      // Core reset under traffic, register accesses while it is held
      auto_traffic = 1'b1;
      auto_build_percent = 30;
      ready_percent = 80;
      core_cycles(300);
      assert_core_reset();
      fall = $realtime;
      auto_traffic = 1'b0;
      stimulus_queue.delete();
      repeat (7)
        @(posedge reg_clk);
      foreach (addresses[i]) begin
        reg_access(i % 2, addresses[i], 32'h1, answer, lost);
        if (lost || answer !== RESET_ANSWER)
          fail($sformatf("access to %h during core reset returned %h, expected DEAD_0000", addresses[i], answer));
        if (reg_cycles > 2)
          fail($sformatf("access during core reset took %0d reg_clk cycles, more than 2", reg_cycles));
      end

      // Vector offered across the release
      if (!presenting) begin
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, keys[l], model.random32());
        send(vector);
      end
      core_cycles(10);
      fork
        release_core_reset();
        begin
          @(posedge core_rst_n);
          rise = $realtime;
          reg_access(1'b0, ADDR_ID, '0, answer, lost);
          if (answer !== RESET_ANSWER)
            fail($sformatf("access in the first reg_clk cycle after core reset returned %h, expected DEAD_0000",
                           answer));
        end
      join
      while ($realtime < rise + 7.0 * 5.0)
        @(posedge reg_clk);
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h1)
        fail($sformatf("STATUS reads %h early in the post-reset clear, expected BUSY alone", value));
      expect_register(ADDR_FAILED_INSERTS, 32'h0, "FAILED_INSERTS after core reset");
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after core reset");
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
      reg_read(ADDR_VECTORS, value);
      if (value > model.delivered_vectors[31:0])
        fail($sformatf("VECTORS reads %0d after core reset, ahead of %0d deliveries", value, model.delivered_vectors));
      wait_idle("after the vector held across core reset");
      if (model.delivered_vectors != 1)
        fail("the vector offered across the core reset release did not come out alone");
      check_counters("after core reset under traffic");

      // Core reset at each phase of a CLEAR write. A write taken before the
      // reset must not come back after it, which the rebuilt keys would show.
      for (int delay = 0; delay < 7; delay++) begin
        keys.delete();
        for (int i = 0; i < 16; i++)
          keys.push_back(model.fresh_key());
        insert_keys(keys);
        wait_idle("before the write");
        fall = 0;
        fork
          begin
            set_clear_expected();
            clear_optional = 1'b1;
            reg_limit = 64;
            reg_access(1'b1, ADDR_CONTROL, 32'h1, answer, lost);
          end
          begin
            repeat (delay)
              @(posedge reg_clk);
            #1.3;
            fall = $realtime;
            core_reset_level = 1'b0;
          end
        join
        reg_limit = REG_LIMIT_CYCLES;
        if (reg_complete_time > fall && reg_complete_time + 2.5 > fall + 6.0 * 5.0 + 0.01)
          fail($sformatf("write pending at core reset completed %0.1f ns after the reset fell",
                         reg_complete_time + 2.5 - fall));
        core_cycles(12);
        release_core_reset();
        wait_in_ready("after core reset during a write");
        insert_keys(keys);
        probe_keys(keys);
        core_cycles(40);
        probe_keys(keys);
        wait_idle("after the rebuild");
        repeat (10)
          @(posedge reg_clk);
        probe_keys(keys);
        check_counters($sformatf("after core reset %0d cycles into a CLEAR write", delay));
        foreach (keys[i])
          if (!model.stored_row.exists(keys[i]))
            fail("bench model lost a key after core reset");
      end

      // CLEAR under full traffic
      keys.delete();
      for (int i = 0; i < 200; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      wait_idle("before the clear");
      old_keys = keys;
      clears_before = clears_seen;
      auto_traffic = 1'b1;
      auto_build_percent = 0;
      ready_percent = 100;
      core_cycles(100);
      clear_table("under traffic");
      core_cycles(100);
      auto_traffic = 1'b0;
      wait_idle("after the clear under traffic");
      if (clears_seen != clears_before + 1)
        fail("the clear under traffic was not seen at the input");
      probe_keys(old_keys);
      check_counters("after the clear under traffic");

      // CLEAR twice while results wait for out_ready
      insert_keys(old_keys);
      wait_idle("before the held clear");
      probe_keys(old_keys);
      core_cycles(30);
      ready_hold_low = 1'b1;
      set_clear_expected();
      reg_write(ADDR_CONTROL, 32'h1);
      clear_deadline = 1'b1;
      reg_write(ADDR_CONTROL, 32'h1);
      core_cycles(600);
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1)
        fail("STATUS.BUSY is 0 while the clear waits for held results");
      if (!held_valid)
        fail("no result was held at the output during the clear");
      ready_hold_low = 1'b0;
      wait_busy_low("after the held clear");
      confirm_clear("after the held clear");
      probe_keys(old_keys);
      check_counters("after the held clear");
    endtask

    // CLEAR WRITE DURING A CLEAR
    // A second CLEAR write while BUSY is 1 must leave a single clear, so
    // in_ready rises as it would for the first write alone. The unit is idle
    // at the first write, so the drain ends as in_ready falls. A write that
    // completes while in_ready is still low was taken during the sequence.
    task run_clear_busy();
      logic [31:0] keys [$];
      logic [31:0] status;
      int offsets [6] = '{20, 60, 100, 140, 170, 190};
      int release_offsets [5] = '{50, 90, 130, 170, 200};
      int limit = CLEAR_MAX_CYCLES + CLEAR_DRAIN_CYCLES;
      int late = 0;
      longint offered;
      longint written;
      longint fall;
      longint delay;
      vector_t vector;

      for (int i = 0; i < 64; i++)
        keys.push_back(model.fresh_key());

      // Second write after a CLEAR write
      foreach (offsets[i]) begin
        insert_keys(keys);
        wait_idle("before the first CLEAR write");
        if (in_ready !== 1'b1)
          fail("in_ready is 0 in an idle unit");
        set_clear_expected();
        offered = core_cycle;
        reg_write(ADDR_CONTROL, 32'h1);
        clear_deadline = 1'b1;
        written = core_cycle;
        fall = ready_fall_cycle;
        if (in_ready !== 1'b0 || fall <= offered)
          fail("in_ready did not fall for the CLEAR write");

        // A read takes about 50 cycles, so the shortest offset goes without.
        if (offsets[i] >= 60) begin
          reg_read(ADDR_STATUS, status);
          if (status[0] !== 1'b1)
            fail("STATUS.BUSY is 0 during the clear");
        end
        while (core_cycle < written + offsets[i])
          @(posedge core_view);
        delay = core_cycle - written;
        reg_write(ADDR_CONTROL, 32'h1);
        if (in_ready !== 1'b0 || ready_rise_cycle > fall)
          fail($sformatf("in_ready rose before the second CLEAR write completed, %0d cycles after the first", delay));

        wait_in_ready("after two CLEAR writes");
        @(posedge core_view);
        @(negedge core_view);
        $display("hpu_tb: second CLEAR write %0d cycles after the first, in_ready low for %0d cycles",
                 delay, ready_rise_cycle - fall);
        if (ready_rise_cycle - fall > limit)
          late++;
        confirm_clear("after two CLEAR writes");
        probe_keys(keys);
        wait_idle("after probes of the cleared table");
      end
      if (late > 0)
        fail($sformatf("in_ready stayed low more than %0d cycles, the bound of one clear, in %0d of %0d clears with a second CLEAR write",
                       limit, late, $size(offsets)));

      // Write during the clear after a core reset. It comes from the 8th
      // reg_clk cycle after the release on, when accesses are served, and
      // the bench's release check holds in_ready to 320 cycles.
      foreach (release_offsets[i]) begin
        insert_keys(keys);
        wait_idle("before the core reset");
        assert_core_reset();
        core_cycles(10);
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, keys[l], model.random32());
        send(vector);
        release_core_reset();
        @(negedge core_view);
        while (core_release_edges < release_offsets[i])
          @(negedge core_view);
        delay = core_release_edges;
        set_clear_expected();
        reg_write(ADDR_CONTROL, 32'h1);
        clear_deadline = 1'b1;
        if (in_ready !== 1'b0 || ready_seen)
          fail($sformatf("in_ready rose before the CLEAR write %0d cycles after core reset completed", delay));

        wait_in_ready("after a CLEAR write during the post-reset clear");
        @(posedge core_view);
        @(negedge core_view);
        $display("hpu_tb: CLEAR write %0d cycles after core reset, in_ready rose %0d cycles after the release",
                 delay, release_ready_edges);
        wait_idle("after the vector held across core reset");
        if (clear_pending)
          fail("the post-reset clear was not seen at the input");
        probe_keys(keys);
        wait_idle("after probes of the cleared table");
      end
    endtask

    // READ CUT BY A CORE RESET
    // Moves a time to the middle of its half cycle of core_clk when it lies
    // within 150 ps of an edge.
    function realtime away_from_core_edges(input realtime when);
      realtime half = core_period_ns / 2.0;
      realtime phase = when - CORE_PHASE_NS - half * $floor((when - CORE_PHASE_NS) / half);
      if (phase < 0.15)
        return when - phase + half / 2.0;
      if (phase > half - 0.15)
        return when - phase + 1.5 * half;
      return when;
    endfunction

    // A read of ID is offered, and core_rst_n falls 0 to 19.8 ns later while
    // the read crosses to the core and back. Every answer must be the ID or
    // 32'hDEAD_0000.
    task run_reg_core_reset();
      logic [31:0] answer;
      bit lost;
      realtime offer;
      realtime fall;
      int held;
      int pending = 0;
      int refused = 0;
      int wrong = 0;
      string first_wrong = "";

      for (int step = 0; step < 100; step++) begin
        held = 8 + step % 4;
        fork
          reg_access(1'b0, ADDR_ID, '0, answer, lost);
          begin
            @(posedge rp_valid);
            @(posedge reg_clk);
            offer = $realtime;
            fall = away_from_core_edges(offer + 0.2 * step);
            #(fall - offer);
            core_reset_level = 1'b0;
            repeat (held - 1)
              @(posedge core_clk);
            release_core_reset();
          end
        join
        if (lost)
          fail("read of ID was lost without a register port reset");
        if (reg_complete_time + 2.5 > fall) begin
          pending++;
          if (answer === RESET_ANSWER)
            refused++;
          if (reg_complete_time + 2.5 > fall + 6.0 * 5.0 + 0.01)
            fail($sformatf("read of ID pending at core reset completed %0.1f ns after the reset fell",
                           reg_complete_time + 2.5 - fall));
        end
        if (answer !== ID_VALUE && (answer !== RESET_ANSWER || reg_complete_time + 2.5 < fall)) begin
          wrong++;
          if (first_wrong == "")
            first_wrong = $sformatf("core_rst_n fell %0.2f ns after the offer, held for %0d edges: ID read %h",
                                    fall - offer, held, answer);
        end
        repeat (8)
          @(posedge reg_clk);
      end
      $display("hpu_tb: %0d reads of ID pending at core reset, %0d answered DEAD_0000, %0d with another value",
               pending, refused, wrong);
      if (wrong > 0)
        fail($sformatf("%0d of %0d reads of ID cut by core reset returned neither the ID nor DEAD_0000, first: %s",
                       wrong, pending, first_wrong));
      wait_in_ready("after the last core reset");
    endtask

    // REGISTER PORT RESET RUN
    task run_reg_reset();
      logic [31:0] keys [$];
      logic [31:0] value;
      logic [31:0] answer;
      logic [31:0] low;
      bit lost;
      logic [7:0] unmapped [10] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0D, 8'h1C, 8'h20, 8'h44, 8'h80, 8'hFC};

      for (int i = 0; i < 300; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      wait_idle("after the build");

      // Every register, idle
      expect_register(ADDR_ID, ID_VALUE, "ID");
      expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP");
      check_counters("idle");
      foreach (unmapped[i])
        expect_register(unmapped[i], 32'h0, "unmapped address");

      // Writes that must be ignored
      reg_write(ADDR_ID, 32'hFFFF_FFFF);
      reg_write(ADDR_VECTORS, 32'h1234_5678);
      reg_write(ADDR_PROBES, 32'hFFFF_FFFF);
      reg_write(ADDR_FAILED_INSERTS, 32'hFFFF_FFFF);
      reg_write(ADDR_MBIST_FAIL_MAP, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      reg_write(8'h05, 32'h1);
      reg_write(8'h06, 32'h1);
      reg_write(8'h07, 32'h1);
      reg_write(8'h24, 32'hFFFF_FFFF);
      expect_register(ADDR_ID, ID_VALUE, "ID after a write");
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after a write");
      probe_keys(keys);
      check_counters("after ignored writes");

      // Register port reset mid-access
      auto_traffic = 1'b1;
      auto_build_percent = 25;
      ready_percent = 70;
      idle_percent = 10;
      for (int delay = 1; delay < 5; delay++) begin
        fork
          begin
            reg_access(1'b0, ADDR_VECTORS, '0, value, lost);
            if (!lost && value > model.delivered_vectors[31:0])
              fail($sformatf("VECTORS read %0d ahead of the %0d vectors delivered", value, model.delivered_vectors));
          end
          begin
            repeat (delay)
              @(posedge reg_clk);
            #1.6;
            reg_reset_level = 1'b0;
          end
        join
        repeat (9)
          @(posedge reg_clk);
        release_reg_reset();
        low = model.delivered_vectors[31:0];
        reg_access(1'b0, ADDR_VECTORS, '0, value, lost);
        if (lost)
          fail("access in the first cycle after register port reset was lost");
        if (value < low || value > model.delivered_vectors[31:0])
          fail($sformatf("VECTORS read after register port reset gave %0d, outside %0d..%0d", value, low,
                         model.delivered_vectors));
        if (reg_cycles > REG_LIMIT_CYCLES)
          fail("access in the first cycle after register port reset took too long");
        expect_register(ADDR_ID, ID_VALUE, "ID after register port reset");
      end

      // A write caught by the reset is applied once or not at all.
      fork
        begin
          set_clear_expected();
          clear_optional = 1'b1;
          reg_access(1'b1, ADDR_CONTROL, 32'h1, answer, lost);
        end
        begin
          repeat (2)
            @(posedge reg_clk);
          #1.6;
          reg_reset_level = 1'b0;
        end
      join
      repeat (9)
        @(posedge reg_clk);
      release_reg_reset();
      core_cycles(1200);

      // A completion on the first edge of the reset still counts.
      reg_reset_on_ready = 1'b1;
      expect_register(ADDR_ID, ID_VALUE, "ID completing at the reset edge");
      repeat (9)
        @(posedge reg_clk);
      release_reg_reset();
      expect_register(ADDR_ID, ID_VALUE, "ID after the reset at completion");

      auto_traffic = 1'b0;
      wait_idle("after register port resets");
      probe_keys(keys);
      check_counters("after register port resets");
    endtask

    // TAP RUN
    task run_tap();
      logic [31:0] keys [$];
      logic [63:0] captured;
      logic busy;
      logic done;
      logic [31:0] map;
      logic [3:0] other [5] = '{4'b0000, 4'b0101, 4'b0111, 4'b1010, 4'b1110};
      logic [63:0] pattern;

      tap_check_idcode("after power-up");
      tap_instruction(IR_BYPASS);
      tap_check_bypass("with the BYPASS code");
      foreach (other[i]) begin
        tap_instruction(other[i]);
        tap_check_bypass($sformatf("with code %b", other[i]));
      end
      tap_instruction(IR_IDCODE);
      tap_check_idcode("with the IDCODE code");
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b0)
        fail("MBIST_STATUS shows a run that was never started");
      tap_instruction(IR_MBIST_CTRL);
      tap_scan(1'b0, 1, 64'h0, captured);
      if (captured[0] !== 1'b0)
        fail("MBIST_CTRL did not capture 0");
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b0)
        fail("an Update-DR of MBIST_CTRL with 0 started a run");

      // Test-Logic-Reset by tms
      tap_instruction(IR_BYPASS);
      tap_reset_by_tms();
      tap_check_idcode("after five tms ones");

      // trst_n with tck held, mid-shift
      tap_instruction(IR_BYPASS);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_step(1'b0);
      repeat (3)
        tap_step(1'b0);
      if (tap_state != SHIFT_DR)
        fail("TAP model is not in Shift-DR");
      tck_enable = 1'b0;
      #25.0;
      pulse_trst(15.0);
      #7.0;
      // The first rising edge comes as tck starts again. tms is 0 on the
      // first two edges, which the TAP ignores.
      tck_enable = 1'b1;
      @(posedge tck);
      tap_step(1'b0);
      if (tap_state != TEST_LOGIC_RESET)
        fail("TAP model left Test-Logic-Reset on the first two edges");
      tap_step(1'b1);
      tap_step(1'b0);
      tap_check_idcode("after trst_n with tck held");

      // TAP reset under traffic
      for (int i = 0; i < 200; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      wait_idle("after the build");
      auto_traffic = 1'b1;
      auto_build_percent = 20;
      ready_percent = 85;
      core_cycles(200);
      tap_instruction(IR_BYPASS);
      @(posedge tck);
      #6.0;
      tap_reset_level = 1'b0;
      repeat (3)
        @(posedge tck);
      #4.0;
      tap_reset_level = 1'b1;
      tap_step(1'b0);
      tap_step(1'b1);
      tap_step(1'b0);
      tap_check_idcode("in the first cycles after trst_n");
      tap_instruction(IR_BYPASS);
      tap_check_bypass("after trst_n");
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b0)
        fail("TAP reset started an MBIST run");
      auto_traffic = 1'b0;
      wait_idle("after TAP reset under traffic");
      probe_keys(keys);
      check_counters("after TAP reset under traffic");
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after TAP reset");

      // Scans through Pause and Exit2
      tap_instruction(IR_BYPASS);
      tap_scan_paused(1'b1, 4, 2, {60'h0, IR_IDCODE}, captured);
      if (captured[3:0] !== 4'b0001)
        fail($sformatf("paused Capture-IR shifted out %b, expected 0001", captured[3:0]));
      pattern = {model.random32(), model.random32()};
      tap_scan_paused(1'b0, 40, 13, pattern, captured);
      if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== pattern[7:0])
        fail($sformatf("paused IDCODE scan read %h, expected %h then %h", captured[39:0], IDCODE_VALUE,
                       pattern[7:0]));
      tap_instruction(IR_BYPASS);
      pattern = {model.random32(), model.random32()};
      tap_scan_paused(1'b0, 17, 9, pattern, captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern[15:0])
        fail($sformatf("paused BYPASS scan read %h, expected %h", captured[16:0], {pattern[15:0], 1'b0}));

      // An instruction scan without Shift updates the captured 0001.
      tap_scan_empty(1'b1);
      tap_check_idcode("after an instruction scan without Shift");
      tap_instruction(IR_MBIST_CTRL);
      tap_scan_empty(1'b0);
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b0)
        fail("a MBIST_CTRL scan without Shift started a run");
      tap_instruction(IR_IDCODE);

      run_test_mode();
    endtask

    // TEST MODE
    // With test_mode = 1 and scan_en = 0, core_clk and reg_clk are stopped
    // and the unit must run on tck alone. The resets skip their
    // synchronizers, so in_ready rises at least two cycles sooner after a
    // core reset than in functional mode.
    task run_test_mode();
      logic [31:0] keys [$];
      logic [31:0] answer;
      bit lost;
      int functional_edges = release_ready_edges;

      wait_idle("before test mode");
      core_clock_enable = 1'b0;
      reg_clock_enable = 1'b0;
      #12.0;
      @(negedge tck);
      #2.0;
      test_mode_level = 1'b1;

      // Core reset on tck
      @(negedge tck);
      #4.0;
      core_reset_level = 1'b0;
      repeat (10)
        @(posedge tck);
      reg_access(1'b0, ADDR_ID, '0, answer, lost);
      if (lost || answer !== RESET_ANSWER)
        fail($sformatf("read of ID during core reset in test mode returned %h, expected DEAD_0000", answer));
      if (reg_cycles > 2)
        fail($sformatf("access during core reset in test mode took %0d cycles, more than 2", reg_cycles));
      @(posedge tck);
      #6.0;
      core_reset_level = 1'b1;
      wait_in_ready("after core reset in test mode");
      @(posedge core_view);
      $display("test mode: in_ready %0d tck edges after core reset release, %0d core_clk edges in functional mode",
               release_ready_edges, functional_edges);
      if (release_ready_edges > functional_edges - 2)
        fail($sformatf("in test mode in_ready rose %0d edges after core reset release, functional %0d",
                       release_ready_edges, functional_edges));

      // Register port reset on tck
      @(negedge tck);
      #4.0;
      reg_reset_level = 1'b0;
      repeat (10)
        @(posedge tck);
      @(posedge tck);
      #6.0;
      reg_reset_level = 1'b1;
      expect_register(ADDR_ID, ID_VALUE, "ID in test mode");
      check_counters("after the resets in test mode");

      // Vectors on tck
      for (int i = 0; i < 24; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      probe_keys(keys);
      probe_keys('{model.fresh_key(), keys[3], model.fresh_key()});
      check_counters("after vectors in test mode");

      @(negedge tck);
      #2.0;
      test_mode_level = 1'b0;
      core_clock_enable = 1'b1;
      reg_clock_enable = 1'b1;
      keys.delete();
      for (int i = 0; i < 16; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      probe_keys(keys);
      check_counters("after leaving test mode");
    endtask

    // MBIST RUN
    task run_mbist();
      logic [31:0] keys [$];
      logic [31:0] value;
      logic busy;
      logic done;
      logic [31:0] map;
      logic [63:0] captured;

      for (int i = 0; i < 300; i++)
        keys.push_back(model.fresh_key());
      insert_keys(keys);
      wait_idle("after the build");

      // Under full traffic, started twice
      auto_traffic = 1'b1;
      auto_build_percent = 20;
      ready_percent = 100;
      stall_limit = 4 * MBIST_MAX_CYCLES;
      core_cycles(150);
      mbist_start();
      tap_scan(1'b0, 1, 64'h1, captured);
      mbist_wait("under traffic", 1'b1);

      // The second start came during the run and must leave no second run,
      // which would clear the keys built from here on.
      core_cycles(MARCH_MIN_CYCLES + 1000);
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b1)
        fail($sformatf("MBIST_STATUS reads busy %b done %b after one run, expected 0 1", busy, done));
      auto_traffic = 1'b0;
      wait_idle("after MBIST under traffic");
      if (clear_pending)
        fail("MBIST under traffic did not hold in_ready low for a March run and a clear after the drain");
      expect_register(ADDR_STATUS, expected_status(1'b0), "STATUS after MBIST");
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after MBIST");
      probe_keys(keys);
      check_counters("after MBIST under traffic");

      // With results held at the output
      insert_keys(keys);
      wait_idle("before the held run");
      probe_keys(keys);
      for (int i = 0; i < 6; i++)
        send(model.random_vector(1'b0, keys));
      core_cycles(25);
      ready_hold_low = 1'b1;
      mbist_start();
      core_cycles(100);
      no_accept_after = core_cycle;
      for (int i = 0; i < 8; i++)
        send(model.random_vector(1'b0, keys));
      core_cycles(1500);
      tap_read_status(busy, done, map);
      if (busy !== 1'b1 || done !== 1'b0)
        fail($sformatf("MBIST_STATUS reads busy %b done %b while results are held, expected 1 0", busy, done));
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1 || value[3] !== 1'b0)
        fail($sformatf("STATUS reads %h while MBIST waits for held results", value));
      if (!held_valid)
        fail("no result was held at the output");
      no_accept_after = -1;
      ready_hold_low = 1'b0;
      mbist_wait("with held results", 1'b0);
      wait_idle("after MBIST with held results");
      if (clear_pending)
        fail("MBIST with held results did not run after the held results left");
      probe_keys(keys);
      check_counters("after MBIST with held results");
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP after the held run");

      // Start during a table clear
      tap_instruction(IR_MBIST_CTRL);
      set_clear_expected();
      reg_write(ADDR_CONTROL, 32'h1);
      clear_deadline = 1'b1;
      mbist_update();
      mbist_wait("started during a clear", 1'b1);
      confirm_clear("after MBIST started during a clear");
      probe_keys(keys);
      check_counters("after MBIST started during a clear");

      // Core reset mid-run, start during core reset
      insert_keys(keys);
      wait_idle("before the abandoned run");
      mbist_start();
      core_cycles(1500);
      assert_core_reset();
      tap_instruction(IR_MBIST_CTRL);
      tap_scan(1'b0, 1, 64'h1, captured);
      core_cycles(20);
      release_core_reset();
      wait_in_ready("after core reset during MBIST");
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b0)
        fail($sformatf("MBIST_STATUS reads busy %b done %b after core reset, expected 0 0", busy, done));
      probe_keys(keys);
      check_counters("after core reset during MBIST");

      // A start after the core reset runs again.
      mbist_start();
      mbist_wait("after core reset", 1'b1);
      confirm_clear("after MBIST following a core reset");
      check_counters("after MBIST following a core reset");
      stall_limit = 8000;
    endtask

    // MBIST FAULT RUN
    // The memory models hold one bit stuck at 1 in every bank, every
    // register file or both, as the plusargs ask.
    task run_mbist_fault();
      logic busy;
      logic done;
      logic [31:0] map;
      logic [31:0] value;

      if (fault_map == 0)
        fail("the mbist_fault run needs +fault_ram=ADDR:BIT or +fault_rf=ADDR:BIT");
      mbist_start();
      mbist_wait("with faulty memories", 1'b1);
      confirm_clear_idle("after MBIST with faulty memories");
      check_counters("after MBIST with faulty memories");

      // A new run clears the results of the last one.
      mbist_start();
      tap_read_status(busy, done, map);
      if (busy !== 1'b1 || done !== 1'b0 || map !== 32'h0)
        fail($sformatf("MBIST_STATUS reads busy %b done %b map %h during a second run", busy, done, map));
      reg_read(ADDR_STATUS, value);
      if (value !== 32'h1)
        fail($sformatf("STATUS reads %h during a second run, expected 00000001", value));
      expect_register(ADDR_MBIST_FAIL_MAP, 32'h0, "MBIST_FAIL_MAP during a second run");
      mbist_wait("a second time with faulty memories", 1'b0);
      confirm_clear_idle("after the second MBIST run");
      check_counters("after the second MBIST run");

      // A core reset clears them too.
      assert_core_reset();
      core_cycles(20);
      release_core_reset();
      wait_in_ready("after core reset with MBIST results");
      check_counters("after core reset with MBIST results");
      tap_read_status(busy, done, map);
      if (busy !== 1'b0 || done !== 1'b0)
        fail($sformatf("MBIST_STATUS reads busy %b done %b after core reset, expected 0 0", busy, done));
    endtask

    // BUILD AND PROBE SWITCHING RUN
    task run_build_probe();
      logic [31:0] keys [$];
      logic [31:0] next_keys [$];
      logic [31:0] chain [$];
      logic [31:0] slow_key;
      vector_t vector;
      vector_t second;
      logic [31:0] repeated;

      // Build followed at once by a partial probe of the same keys.
      for (int round = 0; round < 24; round++) begin
        keys.delete();
        for (int l = 0; l < LANES; l++)
          keys.push_back(model.fresh_key());
        vector = model.blank_vector(1'b1, 8'hFF);
        foreach (keys[l])
          vector = model.with_lane(vector, l, keys[l], model.fresh_row());
        send(vector);
        vector = model.blank_vector(1'b0, model.random32());
        if (vector.mask == 0)
          vector.mask = 8'h41;
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, vector.mask[l] ? keys[(l + round) % LANES] : keys[l], model.random32());
        send(vector);
      end
      wait_idle("after build then probe");

      // Phases of one vector: each probe also asks for the next build's keys.
      keys.delete();
      for (int l = 0; l < LANES; l++)
        keys.push_back(model.fresh_key());
      for (int round = 0; round < 30; round++) begin
        next_keys.delete();
        for (int l = 0; l < LANES; l++)
          next_keys.push_back(model.fresh_key());
        vector = model.blank_vector(1'b1, round % 3 == 0 ? 8'hFF : model.random32());
        foreach (keys[l])
          vector = model.with_lane(vector, l, keys[l], model.fresh_row());
        send(vector);
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, l % 2 ? next_keys[l] : keys[l], model.random32());
        send(vector);
        keys = next_keys;
      end
      wait_idle("after one-vector phases");

      // One key in two vectors of one phase, in other lanes and in the same lane.
      for (int round = 0; round < 12; round++) begin
        repeated = model.fresh_key();
        vector = model.blank_vector(1'b1, 8'hFF);
        second = model.blank_vector(1'b1, 8'hFF);
        for (int l = 0; l < LANES; l++) begin
          vector = model.with_lane(vector, l, model.fresh_key(), model.fresh_row());
          second = model.with_lane(second, l, model.fresh_key(), model.fresh_row());
        end
        vector = model.with_lane(vector, round % LANES, repeated, model.fresh_row());
        second = model.with_lane(second, round % 2 ? round % LANES : (round + 3) % LANES, repeated, model.fresh_row());
        send(vector);
        send(second);
        vector = model.blank_vector(1'b0, 8'h81);
        vector = model.with_lane(vector, 0, repeated, model.random32());
        vector = model.with_lane(vector, 7, repeated, model.random32());
        send(vector);
        vector = model.blank_vector(1'b1, 8'h10);
        vector = model.with_lane(vector, 4, repeated, model.fresh_row());
        send(vector);
      end
      wait_idle("after keys repeated across vectors");

      // Empty masks in both phases.
      send(model.blank_vector(1'b1, 8'h00));
      send(model.blank_vector(1'b0, 8'h00));
      send(model.blank_vector(1'b0, 8'h00));
      send(model.blank_vector(1'b1, 8'h00));
      wait_idle("after empty vectors");

      // A slow insert deep in a chain, then a probe for it in a lane that was idle in the build.
      for (int i = 0; i < 18; i++)
        chain.push_back(model.key_at(11, 150));
      insert_keys(chain);
      wait_idle("after the deep chain");
      slow_key = model.key_at(11, 150);
      vector = model.blank_vector(1'b1, 8'h08);
      vector = model.with_lane(vector, 3, slow_key, model.fresh_row());
      send(vector);
      vector = model.blank_vector(1'b0, 8'h20);
      vector = model.with_lane(vector, 5, slow_key, model.random32());
      send(vector);

      // A slow probe miss, then a build of that key in another lane.
      slow_key = model.key_at(11, 150);
      vector = model.blank_vector(1'b0, 8'h08);
      vector = model.with_lane(vector, 3, slow_key, model.random32());
      send(vector);
      vector = model.blank_vector(1'b1, 8'h40);
      vector = model.with_lane(vector, 6, slow_key, model.fresh_row());
      send(vector);
      vector = model.blank_vector(1'b0, 8'h01);
      vector = model.with_lane(vector, 0, slow_key, model.random32());
      send(vector);
      wait_idle("after the slow lanes");

      // Random switching under backpressure.
      idle_percent = 5;
      ready_percent = 80;
      for (int v = 0; v < 300; v++)
        send(model.random_vector(model.chance(50), keys));
      wait_idle("after random switching");
      check_counters("at the end of the switching run");

      // Every build row bit at 1, in every lane at every bank. The other
      // builds count rows up from 1, so their top bits stay 0. In round r
      // lane l inserts at bank (r + 2l) mod 16, row 100 + l, a row whose
      // bits 23 to 12 are all 1 (the inverse of a fresh row), and the next
      // vector probes the same keys, so every stored row is read back.
      for (int round = 0; round < 16; round++) begin
        keys.delete();
        vector = model.blank_vector(1'b1, 8'hFF);
        for (int l = 0; l < LANES; l++) begin
          keys.push_back(model.key_at((round + 2 * l) % 16, 100 + l));
          vector = model.with_lane(vector, l, keys[l], model.fresh_row() ^ 32'h00FF_FFFF);
        end
        send(vector);
        vector = model.blank_vector(1'b0, 8'hFF);
        foreach (keys[l])
          vector = model.with_lane(vector, l, keys[l], model.random32());
        send(vector);
      end
      wait_idle("after the builds with high row bits");
      check_counters("after the builds with high row bits");
    endtask

    // MERGED DUPLICATES OF INSERTS
    // One vector alone, checked lane by lane against the stated results, and
    // PROBES grown by the source lanes' reads alone.
    task lone_vector(input vector_t vector, input logic [7:0] hit, input logic [191:0] build_row,
                     input string when);
      vector_t burst [$];
      logic [255:0] probe_row = '0;
      longint delivered = model.delivered_vectors;
      for (int l = 0; l < LANES; l++)
        if (vector.mask[l])
          probe_row[32*l +: 32] = vector.row[32*l +: 32];
      burst.push_back(vector);
      exact_burst(burst, when);
      if (model.delivered_vectors != delivered + 1)
        fail($sformatf("%0d results delivered %s, expected 1", model.delivered_vectors - delivered, when));
      if (delivered_hit !== hit || delivered_build_row !== build_row || delivered_probe_row !== probe_row)
        fail($sformatf("result %s: out_hit %b, out_build_row %h, out_probe_row %h, expected %b, %h, %h", when,
                       delivered_hit, delivered_build_row, delivered_probe_row, hit, build_row, probe_row));
    endtask

    function vector_t keyed_vector(input logic build, input logic [7:0] mask, input logic [31:0] keys [LANES]);
      vector_t vector = model.blank_vector(build, mask);
      for (int l = 0; l < LANES; l++)
        vector = model.with_lane(vector, l, keys[l], build ? model.fresh_row() : model.random32());
      return vector;
    endfunction

    task expect_failures(input logic [31:0] failed_inserts, input logic [31:0] status, input string when);
      expect_register(ADDR_FAILED_INSERTS, failed_inserts, {"FAILED_INSERTS ", when});
      expect_register(ADDR_STATUS, status, {"STATUS ", when});
    endtask

    // A stored source and a failed one both report hit 0 and, with in_row[23:0]
    // = 0, build row 0. Their duplicates differ, and so do STATUS,
    // FAILED_INSERTS and later probes.
    task run_merged_duplicates();
      logic [31:0] keys [LANES];
      logic [31:0] fill [$];
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      logic [31:0] e;
      logic [31:0] f;
      logic [31:0] g;
      logic [31:0] h;
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] other;
      logic [23:0] e_row;
      logic [23:0] g_row;
      logic [191:0] rows;
      vector_t vector;

      expect_failures(0, 0, "before the merged duplicate cases");

      // Stored source with build row 0, an inactive lower lane of the same key
      a = model.key_at(1, 20);
      b = model.key_at(2, 21);
      c = model.key_at(3, 22);
      d = model.key_at(4, 23);
      keys = '{a, a, b, a, c, a, a, d};
      vector = keyed_vector(1'b1, 8'b1111_1110, keys);
      vector.row[32*1 +: 24] = 24'h0;
      rows = '0;
      rows[24*2 +: 24] = vector.row[32*2 +: 24];
      rows[24*4 +: 24] = vector.row[32*4 +: 24];
      rows[24*7 +: 24] = vector.row[32*7 +: 24];
      lone_vector(vector, 8'b0110_1000, rows, "for duplicates of a stored insert with build row 0");
      expect_failures(0, 0, "after a stored insert with build row 0");

      // Stored source in lane 0
      e = model.key_at(5, 24);
      keys = '{e, e, e, e, e, e, e, e};
      vector = keyed_vector(1'b1, 8'b1000_0111, keys);
      e_row = vector.row[23:0];
      for (int l = 0; l < LANES; l++)
        rows[24*l +: 24] = vector.mask[l] ? e_row : 24'h0;
      lone_vector(vector, 8'b1000_0110, rows, "for duplicates of a stored insert in lane 0");

      // Probe
      f = model.key_at(6, 25);
      keys = '{e, a, a, e, f, f, a, e};
      vector = keyed_vector(1'b0, 8'hFF, keys);
      rows = {e_row, 24'h0, 24'h0, 24'h0, e_row, 24'h0, 24'h0, e_row};
      lone_vector(vector, 8'b1100_1111, rows, "for duplicates in a probe of stored keys");

      // Present sources, and a stored one
      g = model.key_at(7, 26);
      keys = '{a, e, g, a, e, g, g, a};
      vector = keyed_vector(1'b1, 8'b0111_1011, keys);
      g_row = vector.row[32*5 +: 24];
      rows = {24'h0, g_row, g_row, e_row, 24'h0, 24'h0, e_row, 24'h0};
      lone_vector(vector, 8'b0101_1011, rows, "for duplicates of present keys");
      expect_failures(0, 0, "after inserts of present keys");

      // Source finds no overflow row: rows 0 to 63 of bank 8 take all 64, and
      // row 64 is full without a link.
      fill.delete();
      for (int r = 0; r < 64; r++)
        for (int k = 0; k < 3; k++)
          fill.push_back(model.key_at(8, r));
      fill.push_back(model.key_at(8, 64));
      fill.push_back(model.key_at(8, 64));
      insert_keys(fill);
      wait_idle("after the bank 8 fill");
      if (model.overflow_used[8] != OVERFLOW_ROWS || model.failed_inserts != 0)
        fail("bench model did not fill the bank 8 overflow area without a failed insert");
      expect_failures(0, 0, "after the bank 8 fill");
      x = model.key_at(8, 64);
      h = model.key_at(9, 27);
      other = model.key_at(10, 28);
      keys = '{h, x, x, x, x, other, x, h};
      vector = keyed_vector(1'b1, 8'b1111_1101, keys);
      rows = '0;
      rows[24*0 +: 24] = vector.row[32*0 +: 24];
      rows[24*5 +: 24] = vector.row[32*5 +: 24];
      rows[24*7 +: 24] = vector.row[32*0 +: 24];
      lone_vector(vector, 8'b1000_0000, rows, "for duplicates of an insert that found no overflow row");
      expect_failures(1, 32'h2, "after a failed insert with duplicates");

      // Source cut at 16 buckets, with build row 0
      fill.delete();
      for (int i = 0; i < 32; i++)
        fill.push_back(model.key_at(11, 30));
      insert_keys(fill);
      wait_idle("after the bank 11 chain");
      expect_failures(1, 32'h2, "after the bank 11 chain");
      y = model.key_at(11, 30);
      other = model.key_at(12, 31);
      keys = '{y, y, y, y, y, other, y, y};
      vector = keyed_vector(1'b1, 8'b0011_0011, keys);
      vector.row[23:0] = 24'h0;
      rows = '0;
      rows[24*5 +: 24] = vector.row[32*5 +: 24];
      lone_vector(vector, 8'h00, rows, "for duplicates of a cut insert with build row 0");
      expect_failures(2, 32'h6, "after a cut insert with duplicates");

      // Probe of the failed keys and of the one stored with row 0
      keys = '{x, y, x, a, y, a, x, a};
      vector = keyed_vector(1'b0, 8'hFF, keys);
      lone_vector(vector, 8'b1010_1000, '0, "for probes of failed keys and of a key stored with row 0");
      expect_failures(2, 32'h6, "after probes of failed keys");

      reg_write(ADDR_STATUS, 32'h0000_0006);
      model.insert_fail = 1'b0;
      model.chain_cut = 1'b0;
      clear_table("after the merged duplicate cases");
      check_counters("after the merged duplicate cases");
    endtask

    // REVIEW CASES RUN
    task run_review();
      logic [31:0] hot [$];
      logic [31:0] cold [$];
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      logic [31:0] key;
      vector_t vector;
      logic [7:0] masks [6] = '{8'hFF, 8'h0F, 8'hF0, 8'h5A, 8'hA5, 8'h3C};
      logic [31:0] pair_keys [LANES][4];
      vector_t burst [$];
      int bank;

      run_merged_duplicates();

      // Pairs of lanes meet in four banks in every cycle of a burst, and the
      // second request of each pair must be queued, not retried. Inserts
      // follow each other, so reads wait behind write-backs.
      for (int q = 0; q < 4; q++) begin
        for (int l = 0; l < LANES; l++)
          for (int v = 0; v < 4; v++)
            pair_keys[l][v] = model.key_at(q + 4 * (l / 2), 40 * q + 8 * v + l);
        burst.delete();
        for (int v = 0; v < 4; v++) begin
          vector = model.blank_vector(1'b1, 8'hFF);
          for (int l = 0; l < LANES; l++)
            vector = model.with_lane(vector, l, pair_keys[l][v], model.fresh_row());
          burst.push_back(vector);
        end
        exact_burst(burst, $sformatf("after paired inserts in banks %0d, %0d, %0d and %0d", q, q + 4, q + 8, q + 12));
        burst.delete();
        for (int v = 0; v < 4; v++) begin
          vector = model.blank_vector(1'b0, 8'hFF);
          for (int l = 0; l < LANES; l++)
            vector = model.with_lane(vector, l, l % 2 ? pair_keys[l][3 - v] : model.key_at(q + 4 * (l / 2), 180),
                                     model.random32());
          burst.push_back(vector);
        end
        exact_burst(burst, $sformatf("after paired probes in banks %0d, %0d, %0d and %0d", q, q + 4, q + 8, q + 12));
        burst.delete();
        for (int v = 0; v < 4; v++) begin
          vector = model.blank_vector(1'b1, 8'hFF);
          for (int l = 0; l < LANES; l++) begin
            bank = q + 4 * (l / 2);
            key = l % 2 ? pair_keys[l - 1][v] : model.key_at(bank, 40 * q + 8 * v + l + 1);
            vector = model.with_lane(vector, l, key, model.fresh_row());
          end
          burst.push_back(vector);
        end
        exact_burst(burst, $sformatf("after mixed inserts in banks %0d, %0d, %0d and %0d", q, q + 4, q + 8, q + 12));
      end
      check_counters("after the paired bursts");

      // Lane 0 alternates between a crowded bank and an idle partition, so
      // that answers of two of its vectors can meet in one cycle.
      for (int i = 0; i < 120; i++)
        hot.push_back(model.key_in_bank(0));
      for (int i = 0; i < 40; i++)
        cold.push_back(model.key_in_bank(15));
      insert_keys(hot);
      insert_keys(cold);
      wait_idle("after the hot and cold build");
      for (int v = 0; v < 160; v++) begin
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 1; l < LANES; l++)
          vector = model.with_lane(vector, l, hot[model.random_below(hot.size())], model.random32());
        key = v % 2 ? cold[model.random_below(cold.size())] : hot[model.random_below(hot.size())];
        vector = model.with_lane(vector, 0, key, model.random32());
        if (v % 7 == 3)
          vector = model.with_lane(vector, 2, vector.key[31:0], model.random32());
        send(vector);
      end
      wait_idle("after lane 0 alternation");

      // Duplicate groups A,B,A,B and A,B,B,A, as builds and probes.
      for (int round = 0; round < 12; round++) begin
        a = model.fresh_key();
        b = model.fresh_key();
        c = model.fresh_key();
        d = model.fresh_key();
        vector = model.blank_vector(round % 2 == 0, masks[round % 6]);
        vector = model.with_lane(vector, 0, a, model.fresh_row());
        vector = model.with_lane(vector, 1, b, model.fresh_row());
        vector = model.with_lane(vector, 2, a, model.fresh_row());
        vector = model.with_lane(vector, 3, b, model.fresh_row());
        vector = model.with_lane(vector, 4, c, model.fresh_row());
        vector = model.with_lane(vector, 5, d, model.fresh_row());
        vector = model.with_lane(vector, 6, d, model.fresh_row());
        vector = model.with_lane(vector, 7, c, model.fresh_row());
        send(vector);
        vector = model.blank_vector(round % 2 == 1, masks[(round + 2) % 6]);
        vector = model.with_lane(vector, 0, c, model.fresh_row());
        vector = model.with_lane(vector, 1, d, model.fresh_row());
        vector = model.with_lane(vector, 2, d, model.fresh_row());
        vector = model.with_lane(vector, 3, c, model.fresh_row());
        vector = model.with_lane(vector, 4, a, model.fresh_row());
        vector = model.with_lane(vector, 5, b, model.fresh_row());
        vector = model.with_lane(vector, 6, a, model.fresh_row());
        vector = model.with_lane(vector, 7, b, model.fresh_row());
        send(vector);
        vector = model.blank_vector(1'b0, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, l < 4 ? (l % 2 ? b : a) : (l % 2 ? d : c), model.random32());
        send(vector);
      end
      wait_idle("after duplicate groups");

      // Stale keys on inactive lanes equal to the keys of active lanes.
      for (int round = 0; round < 16; round++) begin
        a = model.fresh_key();
        b = hot[model.random_below(hot.size())];
        vector = model.blank_vector(round % 2, 8'b1010_1010);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, l % 4 < 2 ? a : b, round % 2 ? model.fresh_row() : model.random32());
        send(vector);
        vector = model.blank_vector(1'b0, 8'b0101_0100);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, l % 2 ? a : b, model.random32());
        send(vector);
      end
      wait_idle("after stale keys");

      // Many lanes in one bank, so that requests are retried.
      for (int v = 0; v < 60; v++) begin
        vector = model.blank_vector(v % 5 == 4, 8'hFF);
        for (int l = 0; l < LANES; l++)
          vector = model.with_lane(vector, l, v % 5 == 4 ? model.key_in_bank(0) : hot[model.random_below(hot.size())],
                             v % 5 == 4 ? model.fresh_row() : model.random32());
        send(vector);
      end
      wait_idle("after retries");
      check_counters("at the end of the review run");
    endtask

  endclass

  bench_steps steps = new();

  // MAIN
  // The design's own assertions stay off while power_on holds the resets,
  // because gate-level runs start every flop at a random value.
  initial begin : assertions_after_reset
    $assertoff;
    #50.0;
    $asserton;
  end

  initial begin : main
    realtime limit_ns;
    string tests [$];
    int start = 0;
    limit_ns = 400000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("fault_ram="))
      fault_map[15:0] = 16'hFFFF;
    if ($test$plusargs("fault_rf="))
      fault_map[31:16] = 16'hFFFF;
    model.reseed(seed);
    $display("hpu_tb: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period_ns);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
      end
    join_none

    steps.power_on();
    steps.check_counters("after power-up");
    steps.expect_register(ADDR_ID, ID_VALUE, "ID");

    // A run may name several tests, separated by commas, one after another.
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end

    foreach (tests[t]) begin
      if (t > 0) begin
        steps.wait_idle($sformatf("before test %s", tests[t]));
        steps.check_counters($sformatf("before test %s", tests[t]));
      end
      case (tests[t])
        "throughput":     steps.run_throughput();
        "latency":        steps.run_latency();
        "power_virus":    steps.run_power_virus();
        "functional":     steps.run_functional();
        "chains":         steps.run_chains();
        "core_reset":     steps.run_core_reset();
        "reg_reset":      steps.run_reg_reset();
        "tap":            steps.run_tap();
        "mbist":          steps.run_mbist();
        "build_probe":    steps.run_build_probe();
        "review":         steps.run_review();
        "mbist_fault":    steps.run_mbist_fault();
        "clear_busy":     steps.run_clear_busy();
        "reg_core_reset": steps.run_reg_core_reset();
        default:          fail($sformatf("unknown test %s", tests[t]));
      endcase
    end

    steps.wait_idle("at the end");
    steps.check_counters("at the end");
    if (clear_pending && !clear_optional)
      fail("a table clear that was asked for never held in_ready low after the drain");
    $display("hpu_tb: %0d vectors accepted, %0d delivered since the last core reset, %0d core cycles",
             accepted_vectors, model.delivered_vectors, core_cycle);
    if (!failed && !hpu_bench_model::failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
