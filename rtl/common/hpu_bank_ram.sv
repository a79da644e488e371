// Single-port 256x128 bank memory with its BIST multiplexer and compare.
module hpu_bank_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_en,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_data,
  output logic         bist_fail
);

  localparam int SEGMENTS = 8;
  localparam int SEGMENT_BITS = 128 / SEGMENTS;

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_write_data;
  logic [127:0] bist_word;

  logic                compare_valid;   // read data of a BIST read is at the macro output
  logic [SEGMENTS-1:0] expected_even;   // pattern of the even bits, one copy a segment
  logic [SEGMENTS-1:0] expected_odd;    // pattern of the odd bits, one copy a segment
  logic [SEGMENTS-1:0] segment_mismatch;

  // BIST MULTIPLEXER
  assign bist_word = {64{bist_data[0] ^ bist_data[1], bist_data[0]}};

  assign macro_enable     = bist_en ? (bist_write | bist_read) : enable;
  assign macro_write      = bist_en ? bist_write : write_enable;
  assign macro_addr       = bist_en ? bist_addr  : addr;
  assign macro_write_data = bist_en ? bist_word  : write_data;

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // COMPARE PIPELINE
  // The expected pattern is registered once for every segment, so no
  // pattern flop drives more than one segment of the compare.
  always_ff @(posedge clk) begin
    if (!bist_en) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_read && !bist_write;
    end
    expected_even <= {SEGMENTS{bist_data[0]}};
    expected_odd  <= {SEGMENTS{bist_data[0] ^ bist_data[1]}};
  end

  // Segment compares are registered before the sticky flag, so the wide
  // reduction does not sit behind the macro's clock-to-output time.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_mismatch[s] <= compare_valid
                             && (read_data[s*SEGMENT_BITS +: SEGMENT_BITS]
                                 != {(SEGMENT_BITS / 2){expected_odd[s], expected_even[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!bist_en) begin
      bist_fail <= 1'b0;
    end else if (|segment_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
