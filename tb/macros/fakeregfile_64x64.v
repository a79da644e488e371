// Behavioural model of the 64x64 two-port register file macro.
module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // STUCK-AT HOOK
  // The testbench sets these by hierarchical reference to model a faulty row.
  reg        fault_enable;
  reg [5:0]  fault_addr;
  reg [63:0] fault_mask;
  reg [63:0] fault_value;

  integer i;

  initial begin
    fault_enable = 1'b0;
    fault_addr   = 6'd0;
    fault_mask   = {64{1'b0}};
    fault_value  = {64{1'b0}};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx) begin
        for (i = 0; i < 64; i = i + 1) begin
          mem[i] <= {64{1'bx}};
        end
      end else begin
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

  // READ PORT
  // Reads sample the array before a write on the same edge lands, so a
  // read of the address being written returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (^raddr_in === 1'bx) begin
        rdata_out <= {64{1'bx}};
      end else if (fault_enable && raddr_in == fault_addr) begin
        rdata_out <= (mem[raddr_in] & ~fault_mask) | (fault_value & fault_mask);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
