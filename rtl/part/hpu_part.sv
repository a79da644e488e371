// Bank partition: lane select, four table banks, table clear and response steering.
module hpu_part #(
  parameter int BANK_QUEUE_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   part_id,

  input  logic [7:0]   bc_valid,
  input  logic [15:0]  bc_op,
  input  logic [23:0]  bc_entry,
  input  logic [95:0]  bc_bucket,
  input  logic [255:0] bc_key,
  input  logic [191:0] bc_row,

  output logic [7:0]   rsp_valid,
  output logic [23:0]  rsp_entry,
  output logic [23:0]  rsp_status,
  output logic [191:0] rsp_data,

  input  logic         clear_start,
  output logic         clear_busy,

  input  logic         mbist_en,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [7:0]   mbist_addr,
  input  logic [1:0]   mbist_data,
  output logic [3:0]   mbist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LANES = 8;
  localparam int BANKS = 4;

  // PORT REGISTERS
  // The core reset is taken into one flop, which resets the partition one
  // cycle late. Its raw value reaches only flops at the ports, the request
  // valid and control captures, rsp_valid and clear_busy, which keep the
  // port behaviour of an unregistered reset. The flop holds the active-low
  // level, so a simulation that starts its registers at 0 starts in reset.
  logic                   reset_n_q;
  logic                   reset;
  logic [1:0]             part_id_q;
  logic [3:0]             part_select;         // part_id one-hot, static
  logic [LANES-1:0]       valid_q;
  logic [LANES-1:0][1:0]  op_q;
  logic [LANES-1:0][2:0]  entry_q;
  logic [LANES-1:0][11:0] bucket_q;
  logic [LANES-1:0][31:0] key_q;
  logic [LANES-1:0][23:0] row_q;
  logic                   clear_start_q;
  logic                   mbist_en_q;
  logic                   mbist_write_q;
  logic                   mbist_read_q;
  logic [7:0]             mbist_addr_q;
  logic [1:0]             mbist_data_q;

  always_ff @(posedge core_clk) begin
    reset_n_q   <= core_rst_n;
    part_id_q   <= part_id;
    part_select <= 4'(1) << part_id_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q       <= '0;
      clear_start_q <= 1'b0;
      mbist_en_q    <= 1'b0;
      mbist_write_q <= 1'b0;
      mbist_read_q  <= 1'b0;
    end else begin
      valid_q       <= bc_valid;
      clear_start_q <= clear_start;
      mbist_en_q    <= mbist_en;
      mbist_write_q <= mbist_write;
      mbist_read_q  <= mbist_read;
    end
  end

  assign reset = !reset_n_q;

  always_ff @(posedge core_clk) begin
    mbist_addr_q <= mbist_addr;
    mbist_data_q <= mbist_data;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_capture
    logic        lane_clk;
    logic [1:0]  op;
    logic [2:0]  entry;
    logic [11:0] bucket;
    logic [31:0] key;
    logic [23:0] row;

    hpu_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (bc_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      op     <= bc_op[2*l +: 2];
      entry  <= bc_entry[3*l +: 3];
      bucket <= bc_bucket[12*l +: 12];
      key    <= bc_key[32*l +: 32];
      row    <= bc_row[24*l +: 24];
    end

    assign op_q[l]     = op;
    assign entry_q[l]  = entry;
    assign bucket_q[l] = bucket;
    assign key_q[l]    = key;
    assign row_q[l]    = row;
  end

  // LANE SELECT
  // The partition and bank fields are decoded side by side, and the
  // partition match is a lookup in the registered one-hot part_id.
  logic [BANKS-1:0][LANES-1:0] bank_request;
  logic [LANES-1:0]            lane_insert;
  logic [LANES-1:0][7:0]       lane_bucket_row;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic       lane_in_part;
      logic [3:0] lane_bank;

      lane_in_part       = valid_q[l] && part_select[bucket_q[l][11:10]];
      lane_bank          = 4'(1) << bucket_q[l][9:8];
      lane_insert[l]     = op_q[l] == 2'd1;
      lane_bucket_row[l] = bucket_q[l][7:0];
      for (int b = 0; b < BANKS; b++) begin
        bank_request[b][l] = lane_in_part && lane_bank[b];
      end
    end
  end

  // TABLE CLEAR
  // The clear also runs from reset, and clear_busy stays high until the
  // table is known to be empty. The banks write row 0 in every reset cycle,
  // so the post-reset clear goes on at row 1 and ends in the same cycle as
  // it would with an unregistered reset.
  logic       clear_active;
  logic       clear_active_next;
  logic [7:0] clear_row;
  logic [7:0] clear_address;
  logic       blocked;

  assign clear_active_next = reset || clear_start_q || (clear_active && clear_row != 8'd255);

  always_ff @(posedge core_clk) begin
    clear_active <= clear_active_next;
    if (reset) begin
      clear_row <= {7'd0, clear_active && !mbist_en_q};
    end else if (clear_start_q) begin
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_busy <= !core_rst_n || clear_active_next;
  end

  assign clear_address = reset ? 8'd0 : clear_row;
  assign blocked       = clear_active || clear_start_q || mbist_en_q;

  // BANKS
  logic [BANKS-1:0][LANES-1:0] bank_reject;
  logic [BANKS-1:0]            result_valid;
  logic [BANKS-1:0][7:0]       result_lane;
  logic [BANKS-1:0][2:0]       result_entry;
  logic [BANKS-1:0][2:0]       result_status;
  logic [BANKS-1:0][23:0]      result_data;
  logic [BANKS-1:0]            result_pop;
  logic [BANKS-1:0]            bist_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hpu_bank #(
      .QUEUE_DEPTH (BANK_QUEUE_DEPTH),
      .BANK        (b)
    ) u_bank (
      .clk             (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .part_id         (part_id_q),
      .request         (bank_request[b]),
      .lane_insert     (lane_insert),
      .lane_entry      (entry_q),
      .lane_bucket_row (lane_bucket_row),
      .lane_key        (key_q),
      .lane_build_row  (row_q),
      .reject          (bank_reject[b]),
      .blocked         (blocked),
      .clear_active    (clear_active),
      .clear_row       (clear_address),
      .result_valid    (result_valid[b]),
      .result_lane     (result_lane[b]),
      .result_entry    (result_entry[b]),
      .result_status   (result_status[b]),
      .result_data     (result_data[b]),
      .result_pop      (result_pop[b]),
      .bist_en         (mbist_en_q),
      .bist_write      (mbist_write_q),
      .bist_read       (mbist_read_q),
      .bist_addr       (mbist_addr_q),
      .bist_data       (mbist_data_q),
      .bist_fail       (bist_fail[b])
    );
  end

  // Each lane requests at most one bank, which keeps the rejects apart.
  logic [LANES-1:0] lane_reject;

  always_comb begin
    lane_reject = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_reject |= bank_reject[b];
    end
  end

  // RESPONSE STEERING
  hpu_part_steer u_steer (
    .clk           (core_clk),
    .reset         (reset),
    .port_reset    (!core_rst_n),
    .result_valid  (result_valid),
    .result_lane   (result_lane),
    .result_entry  (result_entry),
    .result_status (result_status),
    .result_data   (result_data),
    .result_pop    (result_pop),
    .reject        (lane_reject),
    .reject_entry  (entry_q),
    .rsp_valid     (rsp_valid),
    .rsp_entry     (rsp_entry),
    .rsp_status    (rsp_status),
    .rsp_data      (rsp_data)
  );

  // MEMORY BIST RESULT
  always_ff @(posedge core_clk) begin
    mbist_fail <= bist_fail;
  end

  // ASSERTIONS
  // Checks stay off while the reset flop is high or still unknown.
  property queue_depth_range_p;
    @(posedge core_clk) disable iff (reset !== 1'b0) BANK_QUEUE_DEPTH >= 2 && BANK_QUEUE_DEPTH <= 8;
  endproperty

  property clear_busy_follows_clear_p;
    @(posedge core_clk) disable iff (reset !== 1'b0) clear_busy == clear_active;
  endproperty

  assert property (queue_depth_range_p) else $error("BANK_QUEUE_DEPTH must lie in 2 to 8");
  assert property (clear_busy_follows_clear_p) else $error("clear_busy and the clear state disagree");

  // SCAN
  // Chains are stitched into the netlist. The RTL leaves them open.
  logic unused_test;

  assign scan_out    = '0;
  assign unused_test = ^{test_mode, scan_in};

endmodule
