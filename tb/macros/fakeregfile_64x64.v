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

  // STUCK-AT FAULT
  // +fault_rf=ADDR:BIT holds one bit of one word at 1 on every read, in
  // every instance, so that MBIST can be shown a faulty macro.
  reg        fault_enable;
  reg [5:0]  fault_addr;
  reg [63:0] fault_mask;
  reg [63:0] fault_value;

  integer i;
  integer fault_word;
  integer fault_bit;
  integer fault_step;             // 0 address, 1 bit, 2 bad text
  reg [7:0] fault_char;
  reg [8*32-1:0] fault_text;

  initial begin
    fault_enable = 1'b0;
    fault_addr   = 6'd0;
    fault_mask   = {64{1'b0}};
    fault_value  = {64{1'b1}};
    if ($value$plusargs("fault_rf=%s", fault_text)) begin
      fault_word = 0;
      fault_bit  = 0;
      fault_step = 0;
      for (i = 31; i >= 0; i = i - 1) begin
        fault_char = fault_text[8*i +: 8];
        if (fault_char == ":" && fault_step == 0)
          fault_step = 1;
        else if (fault_char >= "0" && fault_char <= "9" && fault_step == 0)
          fault_word = 10 * fault_word + (fault_char - "0");
        else if (fault_char >= "0" && fault_char <= "9")
          fault_bit = 10 * fault_bit + (fault_char - "0");
        else if (fault_char != 8'd0)
          fault_step = 2;
      end
      if (fault_step != 1 || fault_word > 63 || fault_bit > 63) begin
        $display("ERROR fakeregfile_64x64: bad +fault_rf=%0s, expected ADDR:BIT", fault_text);
        $finish;
      end else begin
        fault_enable = 1'b1;
        fault_addr   = fault_word;
        fault_mask   = {{63{1'b0}}, 1'b1} << fault_bit;
      end
    end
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
