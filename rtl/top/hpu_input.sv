// Input register, duplicate merge, key queue write and per-vector flags.
module hpu_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,      // port handshake reset, one edge ahead of rst_n
  input  logic             scan_en,

  // INPUT PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_build,
  input  logic [7:0]       in_mask,
  input  logic [255:0]     in_key,
  input  logic [255:0]     in_row,

  // ACCEPT CONTROL
  input  logic             accept_enable,
  input  logic [6:0]       read_pointer,     // oldest vector not yet read from the reorder queues
  output logic             vectors_empty,

  // KEY QUEUE WRITE
  output logic [7:0]       key_write_enable,
  output logic [5:0]       key_write_addr,
  output logic [511:0]     key_write_data,

  // VECTOR FLAGS
  output logic             vector_write,
  output logic [6:0]       write_pointer,
  output logic [63:0][7:0] vector_active,
  output logic [63:0][7:0] vector_merged,
  output logic [63:0]      vector_build,
  output logic [63:0]      vector_phase_start
);

  logic         accept;
  logic [6:0]   accept_pointer;
  logic [6:0]   accept_pointer_next;
  logic         room_after_accept;
  logic         room_without;
  logic         input_clk;

  logic         input_valid;
  logic         input_build;
  logic [7:0]   input_mask;
  logic [31:0]  input_key [8];
  logic [31:0]  input_row [8];

  logic [7:0]   merged;
  logic [2:0]   source [8];
  logic         last_build;
  logic         phase_start;

  // ACCEPT
  assign accept              = in_valid && in_ready;
  assign accept_pointer_next = accept_pointer + {6'd0, accept};

  // The pointers carry a wrap bit, so a difference of 64 means all 64
  // vector indices are taken. Both outcomes are formed ahead of in_valid,
  // which arrives late in the cycle.
  assign room_after_accept = ((accept_pointer + 7'd1 - read_pointer) != 7'd64);
  assign room_without      = ((accept_pointer - read_pointer) != 7'd64);

  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_enable && (accept ? room_after_accept : room_without);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pointer <= 7'd0;
    end else begin
      accept_pointer <= accept_pointer_next;
    end
  end

  assign vectors_empty = (accept_pointer == read_pointer);

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  hpu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_build <= in_build;
    input_mask  <= in_mask;
    for (int l = 0; l < 8; l++) begin
      input_key[l] <= in_key[32*l +: 32];
      input_row[l] <= in_row[32*l +: 32];
    end
  end

  // DUPLICATE MERGE
  // The inner loop runs downwards, so the lowest equal active lane is the
  // last assignment and wins.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged[j] = 1'b0;
      source[j] = 3'(j);
      for (int i = j - 1; i >= 0; i--) begin
        if (input_mask[i] && input_mask[j] && (input_key[i] == input_key[j])) begin
          merged[j] = 1'b1;
          source[j] = 3'(i);
        end
      end
    end
  end

  // KEY QUEUE WRITE
  // A merged lane stores its source lane where the key would be.
  assign key_write_addr = write_pointer[5:0];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      key_write_enable[l] = input_valid && input_mask[l];
      if (merged[l]) begin
        key_write_data[64*l +: 64] = {29'd0, source[l], input_row[l]};
      end else begin
        key_write_data[64*l +: 64] = {input_key[l], input_row[l]};
      end
    end
  end

  // VECTOR FLAGS
  assign vector_write = input_valid;
  assign phase_start  = (input_build != last_build);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      last_build    <= 1'b0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 7'd1;
      last_build    <= input_build;
    end
  end

  for (genvar v = 0; v < 64; v++) begin : g_flags
    logic       flag_clk;
    logic [7:0] active;
    logic [7:0] merged_lanes;
    logic       build;
    logic       first_of_phase;

    hpu_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (input_valid && (write_pointer[5:0] == 6'(v))),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      active         <= input_mask;
      merged_lanes   <= merged;
      build          <= input_build;
      first_of_phase <= phase_start;
    end

    assign vector_active[v]      = active;
    assign vector_merged[v]      = merged_lanes;
    assign vector_build[v]       = build;
    assign vector_phase_start[v] = first_of_phase;
  end

endmodule
