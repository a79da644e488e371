// Storage of one in-flight entry, in three clock-gated groups.
module hpu_lane_entry (
  input  logic        clk,
  input  logic        scan_en,

  // ISSUE GROUP
  input  logic        load_issue,
  input  logic [5:0]  issue_vector,
  input  logic [31:0] issue_row,
  input  logic        issue_build,
  output logic [5:0]  vector,
  output logic [31:0] row,
  output logic        build,

  // BUCKET GROUP
  input  logic        load_bucket,
  input  logic [11:0] next_bucket,
  input  logic [3:0]  next_hops,
  output logic [11:0] bucket,
  output logic [3:0]  hops,          // buckets read before the current one
  output logic        last_hop,      // the current bucket is the sixteenth

  // ANSWER GROUP
  input  logic        load_answer,
  input  logic        next_hit,
  input  logic [23:0] next_build_row,
  input  logic        next_fail,
  input  logic        next_cut,
  output logic        hit,
  output logic [23:0] build_row,     // source lane in [2:0] for a merged lane
  output logic        fail,
  output logic        cut
);

  logic issue_clk;
  logic bucket_clk;
  logic answer_clk;

  // ISSUE GROUP
  hpu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (load_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    vector <= issue_vector;
    row    <= issue_row;
    build  <= issue_build;
  end

  // BUCKET GROUP
  hpu_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (load_bucket),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket   <= next_bucket;
    hops     <= next_hops;
    last_hop <= (next_hops == 4'd15);
  end

  // ANSWER GROUP
  hpu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (load_answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hit       <= next_hit;
    build_row <= next_build_row;
    fail      <= next_fail;
    cut       <= next_cut;
  end

endmodule
