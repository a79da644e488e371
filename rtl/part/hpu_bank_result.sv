// Shifting result queue of a bank with its head always in entry 0.
module hpu_bank_result #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH-1:0] occupied          // thermometer, bit i set when entry i holds a result
);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else if (push && !pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  // ENTRIES
  // On a pop every entry takes the one above it, and a push lands on the
  // first entry that is free after the shift. An entry that loads while the
  // one above it is held is always shifting. The data select is therefore a
  // register, and the pop reaches only the clock gates.
  logic [DEPTH:0][WIDTH-1:0] entries;
  logic [DEPTH:0]            held;

  assign entries[DEPTH] = '0;
  assign held           = {1'b0, occupied};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_above;
    logic             take_push;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    if (i == 0) begin : g_bottom
      assign take_push = push && (pop ? held[0] && !held[1] : !held[0]);
    end else begin : g_upper
      assign take_push = push && (pop ? held[i] && !held[i+1] : !held[i] && held[i-1]);
    end

    assign take_above = pop && held[i+1];

    hpu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take_above || take_push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= held[i+1] ? entries[i+1] : push_data;
    end

    assign entries[i] = entry;
  end

  assign head = entries[0];

  // ASSERTIONS
  property no_overflow_p;
    @(posedge clk) disable iff (reset !== 1'b0) push && occupied[DEPTH-1] |-> pop;
  endproperty

  property no_underflow_p;
    @(posedge clk) disable iff (reset !== 1'b0) pop |-> occupied[0];
  endproperty

  assert property (no_overflow_p) else $error("result queue overflow");
  assert property (no_underflow_p) else $error("result queue popped while empty");

endmodule
