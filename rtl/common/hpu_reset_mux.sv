// Test bypass multiplexer at the output of a reset synchronizer.
module hpu_reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic function_select;

  // Both cells are instances, so that synthesis cannot add a term that
  // takes the raw reset past the synchronizer in operation.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (rst_func_n),
    .A2 (function_select),
    .B1 (rst_test_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
