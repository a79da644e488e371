// Test clock multiplexer at a clock root.
module hpu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic function_select;

  // The cell library has no 2:1 multiplexer, so an AO22 with an inverted select
  // takes its place. Both cells are instances to keep synthesis from merging
  // the clock paths into other logic.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (function_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
