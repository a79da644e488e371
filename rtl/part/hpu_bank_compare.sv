// Slot compare of one bucket word, with the probe or insert answer and the word to write back.
module hpu_bank_compare #(
  parameter int BANK = 0
) (
  input  logic [127:0] word,
  input  logic [31:0]  key,
  input  logic [23:0]  build_row,
  input  logic         insert,
  input  logic [1:0]   part_id,
  input  logic [6:0]   fill_count,
  output logic [2:0]   status,
  output logic [23:0]  data,
  output logic         store,
  output logic         allocate,
  output logic [127:0] new_word
);

  localparam logic [2:0] STATUS_MISS     = 3'd0;
  localparam logic [2:0] STATUS_HIT      = 3'd1;
  localparam logic [2:0] STATUS_NEXT     = 3'd2;
  localparam logic [2:0] STATUS_INSERTED = 3'd4;
  localparam logic [2:0] STATUS_FULL     = 3'd5;

  // BUCKET FIELDS
  logic        slot0_valid;
  logic [31:0] slot0_key;
  logic [23:0] slot0_row;
  logic        slot1_valid;
  logic [31:0] slot1_key;
  logic [23:0] slot1_row;
  logic        next_valid;
  logic [11:0] next_pointer;

  assign slot0_valid  = word[56];
  assign slot0_key    = word[55:24];
  assign slot0_row    = word[23:0];
  assign slot1_valid  = word[113];
  assign slot1_key    = word[112:81];
  assign slot1_row    = word[80:57];
  assign next_valid   = word[126];
  assign next_pointer = word[125:114];

  // MATCH
  logic        hit0;
  logic        hit1;
  logic [11:0] overflow_pointer;               // row 192 + fill_count of this bank
  logic        overflow_room;

  assign hit0             = slot0_valid && slot0_key == key;
  assign hit1             = slot1_valid && slot1_key == key;
  assign overflow_pointer = {part_id, 2'(BANK), 2'b11, fill_count[5:0]};
  assign overflow_room    = !fill_count[6];

  // ANSWER
  logic store0;
  logic store1;

  always_comb begin
    status   = STATUS_MISS;
    data     = '0;
    store0   = 1'b0;
    store1   = 1'b0;
    allocate = 1'b0;
    if (hit0) begin
      status = STATUS_HIT;
      data   = slot0_row;
    end else if (hit1) begin
      status = STATUS_HIT;
      data   = slot1_row;
    end else if (insert && !slot0_valid) begin
      status = STATUS_INSERTED;
      data   = build_row;
      store0 = 1'b1;
    end else if (insert && !slot1_valid) begin
      status = STATUS_INSERTED;
      data   = build_row;
      store1 = 1'b1;
    end else if (next_valid) begin
      status = STATUS_NEXT;
      data   = {12'd0, next_pointer};
    end else if (insert && overflow_room) begin
      status   = STATUS_NEXT;
      data     = {12'd0, overflow_pointer};
      allocate = 1'b1;
    end else if (insert) begin
      status = STATUS_FULL;
    end
  end

  // WRITE-BACK WORD
  always_comb begin
    new_word = word;
    if (store0) begin
      new_word[56:0] = {1'b1, key, build_row};
    end
    if (store1) begin
      new_word[113:57] = {1'b1, key, build_row};
    end
    if (allocate) begin
      new_word[126:114] = {1'b1, overflow_pointer};
    end
  end

  assign store = store0 || store1 || allocate;

endmodule
