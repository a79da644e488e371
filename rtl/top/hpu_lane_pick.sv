// Round-robin pick of one entry out of eight.
module hpu_lane_pick (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       advance,          // the pick was used this cycle
  output logic       found,
  output logic [7:0] grant,
  output logic [2:0] grant_index
);

  logic [2:0] start;        // first entry in priority order
  logic [7:0] upper;

  // Requests at or above the start index come first, then the rest from zero.
  always_comb begin
    upper       = request & ~((8'd1 << start) - 8'd1);
    found       = |request;
    grant       = 8'd0;
    grant_index = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (request[e]) begin
        grant       = 8'd1 << e;
        grant_index = 3'(e);
      end
    end
    if (|upper) begin
      for (int e = 7; e >= 0; e--) begin
        if (upper[e]) begin
          grant       = 8'd1 << e;
          grant_index = 3'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 3'd0;
    end else if (advance && found) begin
      start <= grant_index + 3'd1;
    end
  end

endmodule
