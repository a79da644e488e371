// Response steering from the bank result queues and retry flags to the lane response registers.
module hpu_part_steer (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,          // unregistered partition reset, for rsp_valid only

  input  logic [3:0]        result_valid,
  input  logic [3:0][7:0]   result_lane,         // one-hot
  input  logic [3:0][2:0]   result_entry,
  input  logic [3:0][2:0]   result_status,
  input  logic [3:0][23:0]  result_data,
  output logic [3:0]        result_pop,

  input  logic [7:0]        reject,
  input  logic [7:0][2:0]   reject_entry,

  output logic [7:0]        rsp_valid,
  output logic [23:0]       rsp_entry,
  output logic [23:0]       rsp_status,
  output logic [191:0]      rsp_data
);

  localparam int LANES = 8;
  localparam int BANKS = 4;
  localparam logic [2:0] STATUS_RETRY = 3'd3;

  // RETRY FLAGS
  // A rejected request holds one flag per lane and entry until its retry
  // answer leaves. The top has at most one request of an entry in flight,
  // which bounds the flags and keeps every retry.
  logic [LANES-1:0][7:0] retry_pending;
  logic [LANES-1:0][7:0] retry_pending_next;
  logic [LANES-1:0]      retry_any;          // registered OR of the lane's flags
  logic [LANES-1:0][7:0] retry_set;
  logic [LANES-1:0][7:0] retry_taken;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      retry_set[l] = reject[l] ? 8'(1) << reject_entry[l] : '0;
    end
  end

  assign retry_pending_next = (retry_pending & ~retry_taken) | retry_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_pending <= '0;
      retry_any     <= '0;
    end else begin
      retry_pending <= retry_pending_next;
      for (int l = 0; l < LANES; l++) begin
        retry_any[l] <= |retry_pending_next[l];
      end
    end
  end

  // LANE PICK
  // Each lane takes one answer a cycle, rotating over the four banks and its
  // retries. A bank result that is not taken waits in its bank.
  logic [LANES-1:0][BANKS:0] source_request;
  logic [LANES-1:0][BANKS:0] source_grant;
  logic [LANES-1:0][7:0]     retry_grant;
  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0][2:0]     lane_entry;
  logic [LANES-1:0][2:0]     lane_status;
  logic [LANES-1:0][23:0]    lane_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        source_request[l][b] = result_valid[b] && result_lane[b][l];
      end
      source_request[l][BANKS] = retry_any[l];
    end

    hpu_part_pick #(
      .WIDTH (BANKS + 1)
    ) u_source_pick (
      .clk     (clk),
      .reset   (reset),
      .request (source_request[l]),
      .advance (1'b1),
      .grant   (source_grant[l])
    );

    hpu_part_pick #(
      .WIDTH (8)
    ) u_retry_pick (
      .clk     (clk),
      .reset   (reset),
      .request (retry_pending[l]),
      .advance (source_grant[l][BANKS]),
      .grant   (retry_grant[l])
    );

    assign retry_taken[l] = retry_grant[l] & {8{source_grant[l][BANKS]}};

    always_comb begin
      lane_valid[l]  = |source_request[l];
      lane_entry[l]  = '0;
      lane_status[l] = source_grant[l][BANKS] ? STATUS_RETRY : 3'd0;
      lane_data[l]   = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_entry[l]  |= result_entry[b] & {3{source_grant[l][b]}};
        lane_status[l] |= result_status[b] & {3{source_grant[l][b]}};
        lane_data[l]   |= result_data[b] & {24{source_grant[l][b]}};
      end
      for (int e = 0; e < 8; e++) begin
        lane_entry[l] |= 3'(e) & {3{retry_taken[l][e]}};
      end
    end
  end

  always_comb begin
    result_pop = '0;
    for (int l = 0; l < LANES; l++) begin
      result_pop |= source_grant[l][BANKS-1:0];
    end
  end

  // RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (port_reset) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rsp_entry[3*l +: 3]   <= lane_entry[l];
      rsp_status[3*l +: 3]  <= lane_status[l];
      rsp_data[24*l +: 24]  <= lane_data[l];
    end
  end

  // ASSERTIONS
  property retry_flag_free_p;
    @(posedge clk) disable iff (reset !== 1'b0) (retry_pending & retry_set) == '0;
  endproperty

  property one_answer_per_lane_p;
    @(posedge clk) disable iff (reset !== 1'b0)
      $onehot0(source_grant[0]) && $onehot0(source_grant[1]) && $onehot0(source_grant[2])
      && $onehot0(source_grant[3]) && $onehot0(source_grant[4]) && $onehot0(source_grant[5])
      && $onehot0(source_grant[6]) && $onehot0(source_grant[7]);
  endproperty

  property retry_any_p;
    @(posedge clk) disable iff (reset !== 1'b0)
      retry_any == {|retry_pending[7], |retry_pending[6], |retry_pending[5], |retry_pending[4],
                    |retry_pending[3], |retry_pending[2], |retry_pending[1], |retry_pending[0]};
  endproperty

  property result_taken_once_p;
    @(posedge clk) disable iff (reset !== 1'b0) (result_pop & ~result_valid) == '0;
  endproperty

  assert property (retry_flag_free_p)
    else $error("retry for an entry that already waits for its retry answer");
  assert property (one_answer_per_lane_p)
    else $error("two answers for one lane in one cycle");
  assert property (retry_any_p)
    else $error("retry summary flag and retry flags disagree");
  assert property (result_taken_once_p)
    else $error("bank result taken while its queue is empty");

endmodule
