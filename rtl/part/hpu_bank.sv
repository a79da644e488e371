// One table bank: request queue, SRAM access, slot compare with read-modify-write, and result queue.
module hpu_bank #(
  parameter int QUEUE_DEPTH = 4,
  parameter int BANK        = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [1:0]           part_id,

  input  logic [7:0]           request,
  input  logic [7:0]           lane_insert,
  input  logic [7:0][2:0]      lane_entry,
  input  logic [7:0][7:0]      lane_bucket_row,
  input  logic [7:0][31:0]     lane_key,
  input  logic [7:0][23:0]     lane_build_row,
  output logic [7:0]           reject,

  input  logic                 blocked,
  input  logic                 clear_active,
  input  logic [7:0]           clear_row,

  output logic                 result_valid,
  output logic [7:0]           result_lane,           // one-hot
  output logic [2:0]           result_entry,
  output logic [2:0]           result_status,
  output logic [23:0]          result_data,
  input  logic                 result_pop,

  input  logic                 bist_en,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_addr,
  input  logic [1:0]           bist_data,
  output logic                 bist_fail
);

  localparam logic [2:0] STATUS_RETRY = 3'd3;

  // Three result entries let the bank read every cycle while the steering
  // takes one result a cycle, with the launch decided from registers only.
  localparam int RESULT_DEPTH = 3;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic        insert;
    logic [2:0]  lane;
    logic [2:0]  entry;
    logic [7:0]  bucket_row;
    logic [31:0] key;
    logic [23:0] build_row;
  } request_t;

  typedef struct packed {
    logic [7:0]  lane;                         // one-hot, decoded ahead of the steering
    logic [2:0]  entry;
    logic [2:0]  status;
    logic [23:0] data;
  } result_t;

  // ARBITRATION
  logic [7:0] first_grant;
  logic [7:0] second_grant;
  logic       first_valid;
  logic       second_valid;
  logic [7:0] first_row;
  logic       bypass;                          // the first winner goes straight to the SRAM
  logic       first_enqueue;
  logic       second_enqueue;

  hpu_bank_arbiter u_arbiter (
    .clk          (clk),
    .reset        (reset),
    .request      (request),
    .lane_row     (lane_bucket_row),
    .first_taken  (bypass || first_enqueue),
    .second_taken (second_enqueue),
    .first_grant  (first_grant),
    .second_grant (second_grant),
    .second_valid (second_valid),
    .first_row    (first_row)
  );

  assign first_valid = |request;

  // WINNERS' REQUESTS
  request_t first_request;
  request_t second_request;

  always_comb begin
    first_request  = '0;
    second_request = '0;
    for (int l = 0; l < 8; l++) begin
      request_t lane_request;

      lane_request.insert     = lane_insert[l];
      lane_request.lane       = 3'(l);
      lane_request.entry      = lane_entry[l];
      lane_request.bucket_row = lane_bucket_row[l];
      lane_request.key        = lane_key[l];
      lane_request.build_row  = lane_build_row[l];

      first_request  |= lane_request & {$bits(request_t){first_grant[l]}};
      second_request |= lane_request & {$bits(request_t){second_grant[l]}};
    end
  end

  // REQUEST QUEUE
  logic                        queue_pop;
  request_t                    queue_head;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic                        queue_empty;

  hpu_bank_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH ($bits(request_t))
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_first  (first_enqueue),
    .first_data  (first_request),
    .push_second (second_enqueue),
    .second_data (second_request),
    .pop         (queue_pop),
    .head        (queue_head),
    .count       (queue_count),
    .empty       (queue_empty)
  );

  // LAUNCH
  // Every term of the launch decision is a register. Only the row tree of
  // the arbiter lies on the path to the SRAM address.
  logic                    compare_valid;
  logic                    write_valid;
  logic [RESULT_DEPTH-1:0] result_occupied;
  logic                    result_room;
  logic                    read_ready;
  logic                    launch;
  logic                    launch_read;

  assign result_room = !result_occupied[RESULT_DEPTH-1]
                    && !(compare_valid && result_occupied[RESULT_DEPTH-2]);
  assign read_ready  = !blocked && !write_valid && result_room;
  assign queue_pop   = !queue_empty && result_room && (blocked || !write_valid);
  assign bypass      = read_ready && queue_empty && first_valid;
  assign launch      = queue_pop || bypass;
  assign launch_read = read_ready && (!queue_empty || first_valid);

  // ENQUEUE
  // The second winner always fits behind a bypass, because the queue is
  // empty then.
  logic [31:0] queue_room;
  logic [7:0]  accepted;

  assign queue_room     = QUEUE_DEPTH - 32'(queue_count) + 32'(queue_pop);
  assign first_enqueue  = !blocked && !bypass && first_valid && queue_room >= 1;
  assign second_enqueue = !blocked && second_valid && (bypass ? queue_room >= 1 : queue_room >= 2);

  assign accepted = (first_grant & {8{bypass || first_enqueue}})
                  | (second_grant & {8{second_enqueue}});
  assign reject   = request & ~accepted;

  // SRAM PORT
  // The lane row enters at the last mux in front of the address pins.
  logic         write_enable_next;
  logic [7:0]   write_row;
  logic [127:0] write_word;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   stored_addr;
  logic         lane_addr_select;
  logic [7:0]   ram_addr;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  assign ram_enable       = clear_active || write_valid || launch_read;
  assign ram_write        = clear_active || write_valid;
  assign stored_addr      = clear_active ? clear_row : (write_valid ? write_row : queue_head.bucket_row);
  assign lane_addr_select = !clear_active && !write_valid && queue_empty;
  assign ram_addr         = lane_addr_select ? first_row : stored_addr;
  assign ram_write_data   = clear_active ? '0 : write_word;

  hpu_bank_ram u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail)
  );

  // COMPARE STAGE REGISTER
  logic     compare_read;                      // an SRAM read belongs to the request
  logic     compare_clk;
  request_t compare_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_read  <= 1'b0;
    end else begin
      compare_valid <= launch;
      compare_read  <= launch_read;
    end
  end

  hpu_clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_request <= queue_empty ? first_request : queue_head;
  end

  // SLOT COMPARE
  // A read launched right after an insert returns while the write-back
  // still waits in its register. Such a read takes the written word.
  logic         forward;
  logic [127:0] bucket_word;
  logic [6:0]   fill_count;                    // overflow rows used, 0 to 64
  logic [2:0]   compare_status;
  logic [23:0]  compare_data;
  logic         compare_store;
  logic         compare_allocate;
  logic [127:0] compare_word;
  logic         answer_retry;

  assign forward     = write_valid && write_row == compare_request.bucket_row;
  assign bucket_word = forward ? write_word : ram_read_data;

  hpu_bank_compare #(
    .BANK (BANK)
  ) u_compare (
    .word       (bucket_word),
    .key        (compare_request.key),
    .build_row  (compare_request.build_row),
    .insert     (compare_request.insert),
    .part_id    (part_id),
    .fill_count (fill_count),
    .status     (compare_status),
    .data       (compare_data),
    .store      (compare_store),
    .allocate   (compare_allocate),
    .new_word   (compare_word)
  );

  // A request read before a clear or BIST began is answered retry, and its
  // write-back is dropped to leave the clear as the only writer.
  assign answer_retry      = !compare_read || blocked;
  assign write_enable_next = compare_valid && !answer_retry && compare_store;

  // WRITE-BACK REGISTER
  logic write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable_next;
    end
  end

  hpu_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= compare_request.bucket_row;
    write_word <= compare_word;
  end

  // OVERFLOW FILL COUNTER
  always_ff @(posedge clk) begin
    if (reset || clear_active) begin
      fill_count <= '0;
    end else if (write_enable_next && compare_allocate) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  // RESULT QUEUE
  result_t result_in;
  result_t result_head;

  always_comb begin
    result_in.lane   = 8'(1) << compare_request.lane;
    result_in.entry  = compare_request.entry;
    result_in.status = answer_retry ? STATUS_RETRY : compare_status;
    result_in.data   = answer_retry ? '0 : compare_data;
  end

  hpu_bank_result #(
    .DEPTH (RESULT_DEPTH),
    .WIDTH ($bits(result_t))
  ) u_result_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (compare_valid),
    .push_data (result_in),
    .pop       (result_pop),
    .head      (result_head),
    .occupied  (result_occupied)
  );

  assign result_valid  = result_occupied[0];
  assign result_lane   = result_head.lane;
  assign result_entry  = result_head.entry;
  assign result_status = result_head.status;
  assign result_data   = result_head.data;

  // ASSERTIONS
  property bank_port_free_p;
    @(posedge clk) disable iff (reset !== 1'b0) launch_read |-> !write_valid && !clear_active;
  endproperty

  property result_pop_valid_p;
    @(posedge clk) disable iff (reset !== 1'b0) result_pop |-> result_valid;
  endproperty

  property fill_count_range_p;
    @(posedge clk) disable iff (reset !== 1'b0) fill_count <= 7'd64;
  endproperty

  property single_winner_lane_p;
    @(posedge clk) disable iff (reset !== 1'b0) (first_grant & second_grant) == '0;
  endproperty

  property first_valid_p;
    @(posedge clk) disable iff (reset !== 1'b0) first_valid == (first_grant != '0);
  endproperty

  assert property (first_valid_p)
    else $error("bank %0d: request flag and first grant disagree", BANK);
  assert property (bank_port_free_p)
    else $error("bank %0d: read launched while the SRAM port is taken", BANK);
  assert property (result_pop_valid_p)
    else $error("bank %0d: result taken from an empty queue", BANK);
  assert property (fill_count_range_p)
    else $error("bank %0d: overflow fill counter beyond 64", BANK);
  assert property (single_winner_lane_p)
    else $error("bank %0d: one lane granted twice", BANK);

endmodule
