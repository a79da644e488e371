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

  // STUCK-AT FAULT
  // +fault_ram=ADDR:BIT holds one bit of one word at 1 on every read, in
  // every instance, so that MBIST can be shown a faulty macro.
  reg         fault_enable;
  reg [7:0]   fault_addr;
  reg [127:0] fault_mask;
  reg [127:0] fault_value;

  integer i;
  integer fault_word;
  integer fault_bit;
  integer fault_step;             // 0 address, 1 bit, 2 bad text
  reg [7:0] fault_char;
  reg [8*32-1:0] fault_text;

  initial begin
    fault_enable = 1'b0;
    fault_addr   = 8'd0;
    fault_mask   = {128{1'b0}};
    fault_value  = {128{1'b1}};
    if ($value$plusargs("fault_ram=%s", fault_text)) begin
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
      if (fault_step != 1 || fault_word > 255 || fault_bit > 127) begin
        $display("ERROR fakeram_256x128: bad +fault_ram=%0s, expected ADDR:BIT", fault_text);
        $finish;
      end else begin
        fault_enable = 1'b1;
        fault_addr   = fault_word;
        fault_mask   = {{127{1'b0}}, 1'b1} << fault_bit;
      end
    end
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
