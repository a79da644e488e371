// Round-robin pick of one request, with the rotation held as a mask register.
module hpu_part_pick #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;             // requests at or above the rotation point

  // FIRST REQUEST IN ROTATION ORDER
  logic [WIDTH-1:0] masked;

  assign masked = request & priority_mask;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [WIDTH-1:0] below;

      below = WIDTH'((1 << i) - 1);
      if (priority_mask[i]) begin
        grant[i] = request[i] && (masked & below) == '0;
      end else begin
        grant[i] = request[i] && masked == '0 && (request & below) == '0;
      end
    end
  end

  // ROTATION
  logic [WIDTH-1:0] after_grant;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_grant[i] = seen;
      seen = seen || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (advance && |request) begin
      priority_mask <= after_grant;
    end
  end

endmodule
