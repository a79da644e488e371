// Two-winner round-robin arbiter over the eight lanes of one bank.
module hpu_bank_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      request,
  input  logic [7:0][7:0] lane_row,
  output logic [7:0]      first_grant,
  output logic [7:0]      second_grant,
  output logic [7:0]      first_row
);

  logic [7:0] priority_mask;                   // lanes at or above the rotation point

  // The grant of each lane is one wide term over the other requests, which
  // keeps it a few gates deep at any rotation point.
  function automatic logic [7:0] first_in_rotation(input logic [7:0] candidates,
                                                   input logic [7:0] mask);
    logic [7:0] masked;
    logic [7:0] grant;

    masked = candidates & mask;
    for (int l = 0; l < 8; l++) begin
      logic [7:0] below;

      below = 8'((1 << l) - 1);
      if (mask[l]) begin
        grant[l] = candidates[l] && (masked & below) == '0;
      end else begin
        grant[l] = candidates[l] && masked == '0 && (candidates & below) == '0;
      end
    end
    return grant;
  endfunction

  // WINNERS
  assign first_grant  = first_in_rotation(request, priority_mask);
  assign second_grant = first_in_rotation(request & ~first_grant, priority_mask);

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
  logic [7:0] last_grant;
  logic [7:0] after_last;

  assign last_grant = (|second_grant) ? second_grant : first_grant;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      after_last[i] = seen;
      seen = seen || last_grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (|request) begin
      priority_mask <= after_last;
    end
  end

  // ASSERTIONS
  property first_row_matches_p;
    @(posedge clk) disable iff (reset)
      (|first_grant) |-> first_row == (lane_row[0] & {8{first_grant[0]}} | lane_row[1] & {8{first_grant[1]}}
                                     | lane_row[2] & {8{first_grant[2]}} | lane_row[3] & {8{first_grant[3]}}
                                     | lane_row[4] & {8{first_grant[4]}} | lane_row[5] & {8{first_grant[5]}}
                                     | lane_row[6] & {8{first_grant[6]}} | lane_row[7] & {8{first_grant[7]}});
  endproperty

  assert property (first_row_matches_p) else $error("row tree and grant disagree");

endmodule
