// Core reset synchronizer giving an early reset for the port handshake flops.
module hpu_core_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic [1:0] stage;
  logic       delayed;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The second reset has no asynchronous reset on purpose: it must assert one
  // edge after the early reset, so that in_ready is already low when the rest
  // of the core enters reset.
  always_ff @(posedge clk) begin
    delayed <= stage[1];
  end

  // scan shift controls the reset directly
  hpu_reset_mux u_early_bypass (
    .rst_func_n (stage[1]),
    .rst_test_n (rst_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_early_n)
  );

  hpu_reset_mux u_sync_bypass (
    .rst_func_n (delayed),
    .rst_test_n (rst_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_sync_n)
  );

endmodule
