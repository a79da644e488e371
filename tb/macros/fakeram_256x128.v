// Behavioural model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // STUCK-AT HOOK
  // The testbench sets these by hierarchical reference to model a faulty row.
  reg         fault_enable;
  reg [7:0]   fault_addr;
  reg [127:0] fault_mask;
  reg [127:0] fault_value;

  integer i;

  initial begin
    fault_enable = 1'b0;
    fault_addr   = 8'd0;
    fault_mask   = {128{1'b0}};
    fault_value  = {128{1'b0}};
  end

  // ACCESS
  // An unknown enable, write enable or address corrupts what it could touch.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {128{1'bx}};
        end
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (^addr_in === 1'bx) begin
        rd_out <= {128{1'bx}};
      end else if (fault_enable && addr_in == fault_addr) begin
        rd_out <= (mem[addr_in] & ~fault_mask) | (fault_value & fault_mask);
      end else begin
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
