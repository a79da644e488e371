// Circular request queue of a bank, taking the requests of up to two arbiter winners a cycle and giving one a cycle.
module hpu_bank_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push_first,         // first winner's request goes in
  input  logic [WIDTH-1:0]           first_data,
  input  logic                       push_second,        // second winner's request goes in, behind the first
  input  logic [WIDTH-1:0]           second_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (32'(index) == DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // POINTERS
  logic [INDEX_BITS-1:0] tail_index;
  logic [INDEX_BITS-1:0] tail_after;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [COUNT_BITS-1:0] count_next;

  assign tail_after   = advance(tail_index);
  assign second_index = push_first ? tail_after : tail_index;
  assign count_next   = count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);

  // The empty flag is a register of its own, because it selects the SRAM
  // address and the compare register of the bank.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= '0;
      tail_index <= '0;
      count      <= '0;
      empty      <= 1'b1;
    end else begin
      if (pop) begin
        head_index <= advance(head_index);
      end
      if (push_first && push_second) begin
        tail_index <= advance(tail_after);
      end else if (push_first || push_second) begin
        tail_index <= tail_after;
      end
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  // ENTRIES
  // The entry selects come from the push flags and pointers alone, so the
  // winners' data meet a single AND-OR in front of each entry.
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_first;
    logic             take_second;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign take_first  = push_first && 32'(tail_index) == i;
    assign take_second = push_second && 32'(second_index) == i;

    hpu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= (first_data & {WIDTH{take_first}}) | (second_data & {WIDTH{take_second}});
    end

    assign entries[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head |= entries[i] & {WIDTH{32'(head_index) == i}};
    end
  end

  // ASSERTIONS
  property no_overflow_p;
    @(posedge clk) disable iff (reset !== 1'b0)
      32'(count) + 32'(push_first) + 32'(push_second) - 32'(pop) <= DEPTH;
  endproperty

  property no_underflow_p;
    @(posedge clk) disable iff (reset !== 1'b0) pop |-> count != '0;
  endproperty

  property empty_flag_p;
    @(posedge clk) disable iff (reset !== 1'b0) empty == (count == '0);
  endproperty

  assert property (no_overflow_p) else $error("queue overflow");
  assert property (no_underflow_p) else $error("queue popped while empty");
  assert property (empty_flag_p) else $error("empty flag and count disagree");

endmodule
