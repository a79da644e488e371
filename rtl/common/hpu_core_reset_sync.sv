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
  assign rst_early_n = test_mode ? rst_in_n : stage[1];
  assign rst_sync_n  = test_mode ? rst_in_n : delayed;

endmodule
