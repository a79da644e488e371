// Completion tracking, reorder queue read, fan-back of merged lanes and the output and skid registers.
module hpu_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,      // port handshake reset, one edge ahead of rst_n
  input  logic             scan_en,

  // VECTOR FLAGS
  input  logic             vector_write,
  input  logic [6:0]       write_pointer,
  input  logic [63:0][7:0] vector_active,
  input  logic [63:0][7:0] vector_merged,
  input  logic [63:0]      vector_build,
  input  logic             vectors_empty,
  input  logic             in_ready,

  // LANES
  input  logic [7:0]       lane_write_enable,
  input  logic [47:0]      lane_write_addr,
  input  logic [55:0]      lane_pointer,
  output logic [6:0]       complete_pointer,
  output logic [6:0]       read_pointer,

  // REORDER QUEUE READ
  output logic             reorder_read_enable,
  output logic [5:0]       reorder_read_addr,
  input  logic [511:0]     reorder_read_data,

  // OUTPUT PORT
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_build,
  output logic [7:0]       out_mask,
  output logic [7:0]       out_hit,
  output logic [255:0]     out_probe_row,
  output logic [191:0]     out_build_row,

  // STATUS
  output logic             unit_idle,
  output logic             event_vector
);

  localparam int RESULT_BITS = 1 + 8 + 8 + 256 + 192;

  logic [63:0][7:0] written;
  logic [63:0]      vector_done;
  logic             lanes_passed;
  logic             complete_advance;
  logic             read_fire;

  logic             read_valid;       // reorder queue data is at the macro outputs
  logic [7:0]       read_mask;
  logic [7:0]       read_merged;
  logic             read_build;
  logic [RESULT_BITS-1:0] read_result;

  logic             push;             // read data leaves the reorder read stage
  logic             load_output;      // output register empty or its word taken
  logic             load_skid;
  logic             output_clk;
  logic             skid_clk;
  logic             skid_valid;
  logic             skid_select;      // copy of skid_valid for the wide select
  logic             delivered;
  logic [RESULT_BITS-1:0] output_result;
  logic [RESULT_BITS-1:0] skid_result;

  // WRITTEN LANES
  // Each lane writes one vector a cycle at most. The bits of a vector are
  // cleared when its index is handed out again.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 64; v++) begin
      for (int l = 0; l < 8; l++) begin
        if (vector_write && (write_pointer[5:0] == 6'(v))) begin
          written[v][l] <= 1'b0;
        end else if (lane_write_enable[l] && (lane_write_addr[6*l +: 6] == 6'(v))) begin
          written[v][l] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 64; v++) begin
      vector_done[v] = &(written[v] | ~vector_active[v]);
    end
  end

  // COMPLETION
  // A vector completes once all its active lanes are written and every lane
  // has moved past it, so a lane pointer never falls behind a freed index.
  always_comb begin
    lanes_passed = 1'b1;
    for (int l = 0; l < 8; l++) begin
      if (lane_pointer[7*l +: 7] == complete_pointer) begin
        lanes_passed = 1'b0;
      end
    end
  end

  assign complete_advance = (complete_pointer != write_pointer)
                            && vector_done[complete_pointer[5:0]] && lanes_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_pointer <= 7'd0;
    end else if (complete_advance) begin
      complete_pointer <= complete_pointer + 7'd1;
    end
  end

  // REORDER READ
  // The macro read data holds while read_enable is low, so it serves as the
  // pipeline register between the read and the output register.
  assign push      = read_valid && !skid_valid;
  assign read_fire = ((read_pointer != complete_pointer) || complete_advance)
                     && (!read_valid || push);

  assign reorder_read_enable = read_fire;
  assign reorder_read_addr   = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {6'd0, read_fire};
      read_valid   <= read_fire || (read_valid && !push);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_mask   <= vector_active[read_pointer[5:0]];
      read_merged <= vector_merged[read_pointer[5:0]];
      read_build  <= vector_build[read_pointer[5:0]];
    end
  end

  // FAN-BACK
  // A merged lane holds its source lane in the build row field and takes the
  // source's build row. Its hit is the source's hit, or in a build vector
  // the source's insert not failed (bit 57), since the key is in the table
  // by then. Inactive lanes report zero.
  always_comb begin
    logic [56:0]  own_word;           // bit 57 is the failure flag, bits 63:58 are spare
    logic [24:0]  answer;             // {hit, build row} of the lane or its source
    logic [2:0]   source;
    logic [6:0]   duplicate_hit;      // what a merged lane takes from each source as its hit
    logic [7:0]   hit;
    logic [255:0] probe_row;
    logic [191:0] build_row;

    for (int i = 0; i < 7; i++) begin
      duplicate_hit[i] = reorder_read_data[64*i + 56] || (read_build && !reorder_read_data[64*i + 57]);
    end

    for (int j = 0; j < 8; j++) begin
      own_word = reorder_read_data[64*j +: 57];
      source   = read_merged[j] ? own_word[34:32] : 3'(j);
      answer   = own_word[56:32];
      for (int i = 0; i < j; i++) begin
        if (source == 3'(i)) begin
          answer = {duplicate_hit[i], reorder_read_data[64*i + 32 +: 24]};
        end
      end
      hit[j]                = read_mask[j] && answer[24];
      build_row[24*j +: 24] = read_mask[j] ? answer[23:0] : 24'd0;
      probe_row[32*j +: 32] = read_mask[j] ? own_word[31:0] : 32'd0;
    end
    read_result = {read_build, read_mask, hit, probe_row, build_row};
  end

  // OUTPUT REGISTER
  // Every out_ port leaves a flop. The register loads when it is empty or its
  // word is taken, from the skid register if that holds a word, else from the
  // read data. out_ready is used in the same cycle, but only by the two clock
  // gate enables and the handshake flops, never by the wide select.
  assign load_output = !out_valid || out_ready;
  assign load_skid   = push && out_valid && !out_ready;

  hpu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output && (skid_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_result <= skid_select ? skid_result : read_result;
  end

  assign {out_build, out_mask, out_hit, out_probe_row, out_build_row} = output_result;

  // SKID REGISTER
  // The read stage sees only skid_valid, a flop, so the reorder read never
  // waits on out_ready. A word pushed while the output register is held
  // lands here.
  hpu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_result <= read_result;
  end

  // HANDSHAKE
  // The handshake flops take the early reset, so out_valid is low from the
  // first edge of a core reset on. skid_select drives only the select of the
  // 465 result bits, so its buffer tree stays off the read control paths.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
      delivered   <= 1'b0;
    end else begin
      out_valid   <= skid_valid || push || (out_valid && !out_ready);
      skid_valid  <= out_valid && !out_ready && (skid_valid || push);
      skid_select <= out_valid && !out_ready && (skid_valid || push);
      delivered   <= out_valid && out_ready;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_idle    <= 1'b0;
      event_vector <= 1'b0;
    end else begin
      unit_idle    <= vectors_empty && !in_ready && !read_valid && !out_valid && !skid_valid;
      event_vector <= delivered;
    end
  end

  // The skid register fills only behind a held output word, and the select
  // copy follows skid_valid. Both are written as implications, so that the
  // unknown state before the first reset passes vacuously.
  assert property (@(posedge clk) disable iff (!rst_n)
                   skid_valid |-> out_valid && skid_select);

  assert property (@(posedge clk) disable iff (!rst_n)
                   skid_select |-> skid_valid);

  // A held word stays on the port until it is taken.
  assert property (@(posedge clk) disable iff (!early_rst_n)
                   out_valid && !out_ready |=> out_valid && $stable(output_result));

endmodule
