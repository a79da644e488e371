// One lane: in-flight entries, refill scheduler, request build, response merge and write picker.
module hpu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // VECTOR QUEUE
  input  logic [6:0]   write_pointer,
  input  logic [6:0]   complete_pointer,
  input  logic [63:0]  vector_active,      // this lane's bit of every vector
  input  logic [63:0]  vector_merged,
  input  logic [63:0]  vector_build,
  input  logic [63:0]  vector_phase_start,
  output logic [6:0]   lane_pointer,

  // KEY QUEUE READ
  output logic         key_read_enable,
  output logic [5:0]   key_read_addr,
  input  logic [63:0]  key_read_data,

  // REORDER QUEUE WRITE
  output logic         reorder_write_enable,
  output logic [5:0]   reorder_write_addr,
  output logic [63:0]  reorder_write_data,

  // BROADCAST
  output logic [3:0]   bc_valid,           // one bit for each partition
  output logic [1:0]   bc_op,
  output logic [2:0]   bc_entry,
  output logic [11:0]  bc_bucket,
  output logic [31:0]  bc_key,
  output logic [23:0]  bc_row,

  // RESPONSES, one slot from each partition
  input  logic [3:0]   rsp_valid,
  input  logic [11:0]  rsp_entry,
  input  logic [11:0]  rsp_status,
  input  logic [95:0]  rsp_data,

  // EVENTS
  output logic         event_insert_fail,
  output logic         event_chain_cut
);

  localparam logic [2:0] STATUS_HIT      = 3'd1;
  localparam logic [2:0] STATUS_NEXT     = 3'd2;
  localparam logic [2:0] STATUS_RETRY    = 3'd3;
  localparam logic [2:0] STATUS_INSERTED = 3'd4;
  localparam logic [2:0] STATUS_FULL     = 3'd5;

  localparam logic [1:0] OP_PROBE  = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;

  localparam logic [1:0] ENTRY_FREE   = 2'd0;
  localparam logic [1:0] ENTRY_WAIT   = 2'd1;   // request issued or answer expected
  localparam logic [1:0] ENTRY_REFILL = 2'd2;   // waiting for a slot to reissue
  localparam logic [1:0] ENTRY_DONE   = 2'd3;   // answer waits for the write picker

  // RESPONSE CAPTURE
  logic [3:0]  response_valid;
  logic [3:0][2:0]  response_entry;      // packed, since each slot has a clock of its own
  logic [3:0][2:0]  response_status;
  logic [3:0][23:0] response_data;

  // ENTRIES
  logic [1:0]  entry_state     [8];
  logic [5:0]  entry_vector    [8];
  logic [31:0] entry_row       [8];
  logic        entry_build     [8];
  logic [11:0] entry_bucket    [8];
  logic [3:0]  entry_hops      [8];
  logic        entry_last_hop  [8];
  logic        entry_hit       [8];
  logic [23:0] entry_build_row [8];
  logic        entry_fail      [8];
  logic        entry_cut       [8];

  // RESPONSE MERGE
  logic [7:0]  entry_response;
  logic [2:0]  entry_status [8];
  logic [23:0] entry_data   [8];
  logic [7:0]  is_next;
  logic [7:0]  is_cut;
  logic [7:0]  refill_now;
  logic [7:0]  final_now;

  // SCHEDULER
  logic        vector_available;
  logic        barrier_hold;
  logic        current_active;
  logic        current_merged;
  logic        current_build;
  logic        current_phase_start;
  logic        skip_vector;
  logic        new_wanted;
  logic [7:0]  refill_pending;
  logic        pending_found;
  logic [7:0]  pending_grant;
  logic [2:0]  pending_index;
  logic [5:0]  pending_vector;
  logic [3:0]  slot_refill;
  logic [5:0]  slot_vector [4];
  logic        bypass_found;
  logic [1:0]  bypass_slot;
  logic        issue_refill;
  logic [7:0]  refill_grant;
  logic [2:0]  refill_index;
  logic [11:0] refill_bucket;
  logic [5:0]  refill_vector;
  logic        refill_build;
  logic        idle_found;
  logic [2:0]  idle_index;
  logic        free_found;
  logic [2:0]  free_index;
  logic        issue_new;

  // ISSUE REGISTER
  logic        issue_valid;
  logic        issue_is_refill;
  logic [2:0]  issue_entry;
  logic [5:0]  issue_vector;
  logic [11:0] issue_bucket;
  logic        issue_build;
  logic        issue_merged;

  // REQUEST BUILD
  logic [31:0] crc;
  logic [9:0]  scaled_row;
  logic [11:0] home_bucket;
  logic        request_valid;
  logic [11:0] request_bucket;
  logic        broadcast_clk;

  // WRITE PICKER
  logic [7:0]  done_request;
  logic        write_found;
  logic [7:0]  write_grant;
  logic [2:0]  write_index;

  // RESPONSE CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 4'd0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  // Each slot is clocked only when its partition answers. The merge and the
  // refill scheduler read a slot only while its valid bit is set.
  for (genvar p = 0; p < 4; p++) begin : g_response_slot
    logic slot_clk;

    hpu_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (rsp_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      response_entry[p]  <= rsp_entry[3*p +: 3];
      response_status[p] <= rsp_status[3*p +: 3];
      response_data[p]   <= rsp_data[24*p +: 24];
    end
  end

  // RESPONSE MERGE
  // An entry has one request outstanding at most, so at most one partition
  // answers it in a cycle and the slots can be ORed together.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_response[e] = 1'b0;
      entry_status[e]   = 3'd0;
      entry_data[e]     = 24'd0;
      for (int p = 0; p < 4; p++) begin
        if (response_valid[p] && (response_entry[p] == 3'(e))) begin
          entry_response[e] = 1'b1;
          entry_status[e]   = entry_status[e] | response_status[p];
          entry_data[e]     = entry_data[e] | response_data[p];
        end
      end
      is_next[e]    = entry_response[e] && (entry_status[e] == STATUS_NEXT);
      is_cut[e]     = is_next[e] && entry_last_hop[e];
      refill_now[e] = (is_next[e] && !is_cut[e])
                      || (entry_response[e] && (entry_status[e] == STATUS_RETRY));
      final_now[e]  = entry_response[e] && !refill_now[e];
    end
  end

  // NEXT VECTOR
  assign vector_available    = (lane_pointer != write_pointer);
  assign current_active      = vector_active[lane_pointer[5:0]];
  assign current_merged      = vector_merged[lane_pointer[5:0]];
  assign current_build       = vector_build[lane_pointer[5:0]];
  assign current_phase_start = vector_phase_start[lane_pointer[5:0]];

  // A vector that starts a phase waits until every earlier vector is complete.
  // The complete pointer never passes a lane pointer, so equality suffices.
  assign barrier_hold = current_phase_start && (complete_pointer != lane_pointer);
  assign skip_vector  = vector_available && !barrier_hold && !current_active;
  assign new_wanted   = vector_available && !barrier_hold && current_active;

  // REFILL SCHEDULER
  // Waiting refills go first, in turn. Otherwise a refill that arrives this
  // cycle is issued at once, picked by partition slot rather than by entry,
  // so the path from the response flops to the key queue address stays short.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      refill_pending[e] = (entry_state[e] == ENTRY_REFILL);
    end
  end

  hpu_lane_pick u_refill_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (refill_pending),
    .advance     (1'b1),
    .found       (pending_found),
    .grant       (pending_grant),
    .grant_index (pending_index)
  );

  always_comb begin
    pending_vector = 6'd0;
    for (int e = 0; e < 8; e++) begin
      if (pending_grant[e]) begin
        pending_vector = pending_vector | entry_vector[e];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_refill[p] = response_valid[p]
                       && (((response_status[p] == STATUS_NEXT) && !entry_last_hop[response_entry[p]])
                           || (response_status[p] == STATUS_RETRY));
      slot_vector[p] = entry_vector[response_entry[p]];
    end
    bypass_found = |slot_refill;
    bypass_slot  = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (slot_refill[p]) begin
        bypass_slot = 2'(p);
      end
    end
  end

  assign issue_refill  = pending_found || bypass_found;
  assign refill_index  = pending_found ? pending_index : response_entry[bypass_slot];
  assign refill_vector = pending_found ? pending_vector : slot_vector[bypass_slot];
  assign refill_build  = entry_build[refill_index];
  assign refill_grant  = issue_refill ? (8'd1 << refill_index) : 8'd0;

  // A refill issued in the cycle its NEXT answer arrives takes the new bucket
  // straight from the response.
  always_comb begin
    if (!pending_found && (response_status[bypass_slot] == STATUS_NEXT)) begin
      refill_bucket = response_data[bypass_slot][11:0];
    end else begin
      refill_bucket = entry_bucket[refill_index];
    end
  end

  // An entry whose answer is written this cycle can be handed out again at
  // once, which takes a cycle off every entry's residency. The picker always
  // writes when an answer waits, so the choice of a free entry needs its
  // grant only for the index.
  always_comb begin
    idle_found = 1'b0;
    idle_index = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_FREE) begin
        idle_found = 1'b1;
        idle_index = 3'(e);
      end
    end
  end

  assign free_found = idle_found || write_found;
  assign free_index = idle_found ? idle_index : write_index;

  assign issue_new = !issue_refill && new_wanted && free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= 7'd0;
    end else if (skip_vector || issue_new) begin
      lane_pointer <= lane_pointer + 7'd1;
    end
  end

  // KEY QUEUE READ
  assign key_read_enable = issue_refill || issue_new;
  assign key_read_addr   = issue_refill ? refill_vector : lane_pointer[5:0];

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_refill || issue_new;
    end
  end

  always_ff @(posedge clk) begin
    issue_is_refill <= issue_refill;
    issue_entry     <= issue_refill ? refill_index : free_index;
    issue_vector    <= lane_pointer[5:0];
    issue_bucket    <= refill_bucket;
    issue_build     <= issue_refill ? refill_build : current_build;
    issue_merged    <= issue_new && current_merged;
  end

  // REQUEST BUILD
  hpu_crc32c u_crc (
    .key (key_read_data[63:32]),
    .crc (crc)
  );

  // Home row is crc[7:0] * 3/4, which keeps it below the overflow rows.
  assign scaled_row  = {2'd0, crc[7:0]} + {1'b0, crc[7:0], 1'b0};
  assign home_bucket = {crc[11:8], scaled_row[9:2]};

  assign request_valid  = issue_valid && !issue_merged;
  assign request_bucket = issue_is_refill ? issue_bucket : home_bucket;

  // Only the partition that holds the bucket sees the request valid, so the
  // other three leave their capture registers unclocked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 4'd0;
    end else if (request_valid) begin
      bc_valid <= 4'(1) << request_bucket[11:10];
    end else begin
      bc_valid <= 4'd0;
    end
  end

  hpu_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_op     <= issue_build ? OP_INSERT : OP_PROBE;
    bc_entry  <= issue_entry;
    bc_bucket <= request_bucket;
    bc_key    <= key_read_data[63:32];
    bc_row    <= key_read_data[23:0];
  end

  // ENTRY STORAGE
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        load_issue;
    logic        load_merged;
    logic        load_bucket;
    logic        load_answer;
    logic        answer_clock;
    logic        answer_hit;
    logic [23:0] answer_row;

    assign load_issue  = issue_valid && !issue_is_refill && (issue_entry == 3'(e));
    assign load_merged = load_issue && issue_merged;
    assign load_bucket = (load_issue && !issue_merged) || (is_next[e] && !is_cut[e]);
    assign load_answer = final_now[e] || load_merged;

    // The answer group is clocked on every response, which keeps the status
    // decode off the clock gate enable. A refill answer leaves stale values
    // that the final answer replaces.
    assign answer_clock = entry_response[e] || load_merged;

    // HIT and INSERTED carry a build row, every other answer reports zero
    assign answer_hit = (entry_status[e] == STATUS_HIT);
    always_comb begin
      if (load_merged) begin
        answer_row = {21'd0, key_read_data[34:32]};
      end else if ((entry_status[e] == STATUS_HIT) || (entry_status[e] == STATUS_INSERTED)) begin
        answer_row = entry_data[e];
      end else begin
        answer_row = 24'd0;
      end
    end

    hpu_lane_entry u_entry (
      .clk            (clk),
      .scan_en        (scan_en),
      .load_issue     (load_issue),
      .issue_vector   (issue_vector),
      .issue_row      (key_read_data[31:0]),
      .issue_build    (issue_build),
      .vector         (entry_vector[e]),
      .row            (entry_row[e]),
      .build          (entry_build[e]),
      .load_bucket    (load_bucket),
      .next_bucket    (load_issue ? home_bucket : entry_data[e][11:0]),
      .next_hops      (load_issue ? 4'd0 : entry_hops[e] + 4'd1),
      .bucket         (entry_bucket[e]),
      .hops           (entry_hops[e]),
      .last_hop       (entry_last_hop[e]),
      .load_answer    (answer_clock),
      .next_hit       (!load_merged && answer_hit),
      .next_build_row (answer_row),
      .next_fail      (!load_merged && entry_build[e]
                       && ((entry_status[e] == STATUS_FULL) || is_cut[e])),
      .next_cut       (!load_merged && is_cut[e]),
      .hit            (entry_hit[e]),
      .build_row      (entry_build_row[e]),
      .fail           (entry_fail[e]),
      .cut            (entry_cut[e])
    );

    // ENTRY STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_FREE;
      end else begin
        case (entry_state[e])
          ENTRY_FREE: begin
            if (issue_new && (free_index == 3'(e))) begin
              entry_state[e] <= ENTRY_WAIT;
            end
          end
          ENTRY_WAIT: begin
            if (load_answer) begin
              entry_state[e] <= ENTRY_DONE;
            end else if (refill_now[e] && !refill_grant[e]) begin
              entry_state[e] <= ENTRY_REFILL;
            end
          end
          ENTRY_REFILL: begin
            if (refill_grant[e]) begin
              entry_state[e] <= ENTRY_WAIT;
            end
          end
          default: begin
            if (issue_new && (free_index == 3'(e))) begin
              entry_state[e] <= ENTRY_WAIT;
            end else if (write_grant[e]) begin
              entry_state[e] <= ENTRY_FREE;
            end
          end
        endcase
      end
    end

    // A response always meets an entry that waits for it.
    assert property (@(posedge clk) disable iff (!rst_n)
                     entry_response[e] |-> (entry_state[e] == ENTRY_WAIT));

    // One partition at most answers an entry in a cycle.
    assert property (@(posedge clk) disable iff (!rst_n)
                     $onehot0({response_valid[0] && (response_entry[0] == 3'(e)),
                               response_valid[1] && (response_entry[1] == 3'(e)),
                               response_valid[2] && (response_entry[2] == 3'(e)),
                               response_valid[3] && (response_entry[3] == 3'(e))}));
  end

  // WRITE PICKER
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      done_request[e] = (entry_state[e] == ENTRY_DONE);
    end
  end

  hpu_lane_pick u_write_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (done_request),
    .advance     (1'b1),
    .found       (write_found),
    .grant       (write_grant),
    .grant_index (write_index)
  );

  assign reorder_write_enable = write_found;
  assign reorder_write_addr   = entry_vector[write_index];
  assign reorder_write_data   = {6'd0, entry_fail[write_index], entry_hit[write_index], entry_build_row[write_index],
                                 entry_row[write_index]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_insert_fail <= 1'b0;
      event_chain_cut   <= 1'b0;
    end else begin
      event_insert_fail <= write_found && entry_fail[write_index];
      event_chain_cut   <= write_found && entry_cut[write_index];
    end
  end

  // ENTRY CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
                   issue_new |-> ((entry_state[free_index] == ENTRY_FREE) || write_grant[free_index]));

  assert property (@(posedge clk) disable iff (!rst_n)
                   $onehot0(write_grant));

endmodule
