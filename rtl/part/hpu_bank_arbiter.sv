// Two-winner round-robin arbiter over the eight lanes of one bank.
module hpu_bank_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      request,
  input  logic [7:0][7:0] lane_row,
  input  logic            first_taken,         // the first winner entered the queue or bypassed it
  input  logic            second_taken,        // the second winner entered the queue
  output logic [7:0]      first_grant,
  output logic [7:0]      second_grant,
  output logic            second_valid,        // two or more requests, so a second winner
  output logic [7:0]      first_row
);

  logic [7:0] last_grant;                      // one-hot, last winner of the previous round
  logic [7:0] priority_mask;                   // lanes after the last winner

  // ROTATION POINT
  // The mask is rebuilt from the last winner every cycle, beside the
  // requests, so the grants reach the rotation register through a single
  // select.
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      priority_mask[i] = seen;
      seen = seen || last_grant[i];
    end
  end

  // LANES AHEAD IN ROTATION ORDER
  // Lane j is served ahead of lane l when both lie on the same side of the
  // rotation point and j < l, or when only j lies after the last winner.
  logic [7:0][7:0] ahead;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < l) begin
          ahead[l][j] = !priority_mask[l] || priority_mask[j];
        end else if (j > l) begin
          ahead[l][j] = !priority_mask[l] && priority_mask[j];
        end else begin
          ahead[l][j] = 1'b0;
        end
      end
    end
  end

  // WINNERS
  // The first winner has no request ahead of it and the second exactly one,
  // so neither grant waits for the other.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [7:0] earlier;
      logic       several;

      earlier = request & ahead[l];
      several = 1'b0;
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          several |= earlier[j] && earlier[k];
        end
      end
      first_grant[l]  = request[l] && earlier == '0;
      second_grant[l] = request[l] && earlier != '0 && !several;
    end
  end

  // ROW OF THE FIRST WINNER
  // A priority tree over the rows in rotation order gives the SRAM address
  // without waiting for the grant, and each select drives only one row.
  logic [15:0]      leaf_valid;
  logic [15:0][7:0] leaf_row;

  assign leaf_valid = {request & ~priority_mask, request & priority_mask};
  assign leaf_row   = {lane_row, lane_row};

  always_comb begin
    logic [15:0]      level_valid;
    logic [15:0][7:0] level_row;

    level_valid = leaf_valid;
    level_row   = leaf_row;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level_row[i]   = level_valid[2*i] ? level_row[2*i] : level_row[2*i+1];
        level_valid[i] = level_valid[2*i] || level_valid[2*i+1];
      end
    end
    first_row = level_row[0];
  end

  // ROTATION
  // The request count is taken beside the grants. The rotation point moves
  // only to a winner that the bank took, the second if it was taken, so a
  // winner answered retry keeps its place at the head of the order.
  always_comb begin
    second_valid = 1'b0;
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        second_valid |= request[j] && request[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
    end else if (second_taken) begin
      last_grant <= second_grant;
    end else if (first_taken) begin
      last_grant <= first_grant;
    end
  end

  // ASSERTIONS
  property first_row_matches_p;
    @(posedge clk) disable iff (reset !== 1'b0)
      (|first_grant) |-> first_row == (lane_row[0] & {8{first_grant[0]}} | lane_row[1] & {8{first_grant[1]}}
                                     | lane_row[2] & {8{first_grant[2]}} | lane_row[3] & {8{first_grant[3]}}
                                     | lane_row[4] & {8{first_grant[4]}} | lane_row[5] & {8{first_grant[5]}}
                                     | lane_row[6] & {8{first_grant[6]}} | lane_row[7] & {8{first_grant[7]}});
  endproperty

  property last_grant_one_hot_p;
    @(posedge clk) disable iff (reset !== 1'b0) $onehot0(last_grant);
  endproperty

  property second_valid_p;
    @(posedge clk) disable iff (reset !== 1'b0) second_valid == (second_grant != '0);
  endproperty

  assert property (first_row_matches_p) else $error("row tree and grant disagree");
  assert property (last_grant_one_hot_p) else $error("more than one last winner");
  assert property (second_valid_p) else $error("request count and second grant disagree");

  property second_after_first_p;
    @(posedge clk) disable iff (reset !== 1'b0) second_taken |-> first_taken && second_valid;
  endproperty

  property taken_has_winner_p;
    @(posedge clk) disable iff (reset !== 1'b0) first_taken |-> |first_grant;
  endproperty

  assert property (second_after_first_p) else $error("second winner taken without the first");
  assert property (taken_has_winner_p) else $error("winner taken without a request");

endmodule
