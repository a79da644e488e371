// Reset synchronizer with asynchronous assertion and synchronized release.
module hpu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan shift controls the reset directly
  hpu_reset_mux u_bypass (
    .rst_func_n (stage[1]),
    .rst_test_n (rst_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_out_n)
  );

endmodule
