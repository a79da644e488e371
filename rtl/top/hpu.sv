// Vector hash-table probe unit: spine logic around four bank partitions.
module hpu (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         tck,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         trst_n,

  // KEY INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_build,
  input  logic [7:0]   in_mask,
  input  logic [255:0] in_key,
  input  logic [255:0] in_row,

  // RESULT OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_build,
  output logic [7:0]   out_mask,
  output logic [7:0]   out_hit,
  output logic [255:0] out_probe_row,
  output logic [191:0] out_build_row,

  // REGISTER PORT
  input  logic         rp_valid,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ready,
  output logic [31:0]  rp_rdata,

  // TEST
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic reg_clk_root;
  logic core_rst_early_n;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic part_rst_n;

  // CONTROL
  logic        reg_request;
  logic        reg_request_write;
  logic [7:0]  reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_acknowledge;
  logic [31:0] reg_acknowledge_data;
  logic        clear_request;
  logic        mbist_request;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_start_request;
  logic        mbist_start_acknowledge;
  logic        mbist_busy;
  logic        mbist_done_flag;
  logic [31:0] mbist_fail_map;
  logic        accept_enable;
  logic        clear_start;
  logic        mode_busy;
  logic [3:0]  part_clear_busy;
  logic        unit_idle;

  // MEMORY BIST
  logic [1:0]       rf_bist_en;
  logic [1:0]       rf_bist_write;
  logic [1:0]       rf_bist_read;
  logic [1:0][5:0]  rf_bist_addr;
  logic [1:0][1:0]  rf_bist_data;
  logic [7:0]  key_queue_fail;
  logic [7:0]  reorder_queue_fail;
  logic        part_mbist_en;
  logic        part_mbist_write;
  logic        part_mbist_read;
  logic [7:0]  part_mbist_addr;
  logic [1:0]  part_mbist_data;
  logic [15:0] part_mbist_fail;

  // VECTOR QUEUE
  logic             vectors_empty;
  logic             vector_write;
  logic [6:0]       write_pointer;
  logic [6:0]       complete_pointer;
  logic [6:0]       read_pointer;
  logic [63:0][7:0] vector_active;
  logic [63:0][7:0] vector_merged;
  logic [63:0]      vector_build;
  logic [63:0]      vector_phase_start;
  logic [55:0]      lane_pointer;

  // KEY QUEUES
  logic [7:0]   key_write_enable;
  logic [5:0]   key_write_addr;
  logic [511:0] key_write_data;
  logic [7:0]   key_read_enable;
  logic [47:0]  key_read_addr;
  logic [511:0] key_read_data;

  // REORDER QUEUES
  logic [7:0]   reorder_write_enable;
  logic [47:0]  reorder_write_addr;
  logic [511:0] reorder_write_data;
  logic         reorder_read_enable;
  logic [5:0]   reorder_read_addr;
  logic [511:0] reorder_read_data;

  // BROADCAST AND RESPONSES
  logic [3:0][7:0]   bc_valid;             // per partition, set only for its own lanes
  logic [15:0]  bc_op;
  logic [23:0]  bc_entry;
  logic [95:0]  bc_bucket;
  logic [255:0] bc_key;
  logic [191:0] bc_row;
  logic [3:0][15:0]  part_op;              // broadcast fields as each partition sees them
  logic [3:0][23:0]  part_entry;
  logic [3:0][95:0]  part_bucket;
  logic [3:0][255:0] part_key;
  logic [3:0][191:0] part_row;
  logic [7:0]   rsp_valid  [4];
  logic [23:0]  rsp_entry  [4];
  logic [23:0]  rsp_status [4];
  logic [191:0] rsp_data   [4];

  // EVENTS
  logic        event_vector;
  logic [3:0]  event_requests;
  logic [7:0]  event_insert_fail;
  logic [7:0]  event_chain_cut;

  // CLOCK ROOTS
  hpu_clock_mux u_clock_mux_core (
    .clk_func  (core_clk),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  hpu_clock_mux u_clock_mux_reg (
    .clk_func  (reg_clk),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (reg_clk_root)
  );

  // RESET SYNCHRONIZERS
  hpu_core_reset_sync u_core_reset_sync (
    .clk         (core_clk_root),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  hpu_reset_sync u_reg_reset_sync (
    .clk       (reg_clk_root),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // The partitions take the core reset from a flop, so the wire across the
  // spine has a full cycle.
  always_ff @(posedge core_clk_root) begin
    part_rst_n <= core_rst_sync_n;
  end

  // REGISTER PORT
  hpu_regport u_regport (
    .clk              (reg_clk_root),
    .rst_n            (reg_rst_sync_n),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_early_n),
    .rp_valid         (rp_valid),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ready         (rp_ready),
    .rp_rdata         (rp_rdata),
    .request          (reg_request),
    .request_write    (reg_request_write),
    .request_address  (reg_request_address),
    .request_data     (reg_request_data),
    .acknowledge      (reg_acknowledge),
    .acknowledge_data (reg_acknowledge_data)
  );

  hpu_regs u_regs (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .request           (reg_request),
    .request_write     (reg_request_write),
    .request_address   (reg_request_address),
    .request_data      (reg_request_data),
    .acknowledge       (reg_acknowledge),
    .acknowledge_data  (reg_acknowledge_data),
    .busy              (mode_busy),
    .mbist_done_flag   (mbist_done_flag),
    .mbist_fail_map    (mbist_fail_map),
    .event_vector      (event_vector),
    .event_requests    (event_requests),
    .event_insert_fail (event_insert_fail),
    .event_chain_cut   (event_chain_cut),
    .clear_request     (clear_request)
  );

  // TEST ACCESS PORT
  hpu_tap u_tap (
    .tck                     (tck),
    .trst_n                  (trst_n),
    .test_mode               (test_mode),
    .tms                     (tms),
    .tdi                     (tdi),
    .tdo                     (tdo),
    .core_rst_n              (core_rst_early_n),
    .mbist_start_request     (mbist_start_request),
    .mbist_start_acknowledge (mbist_start_acknowledge),
    .mbist_busy              (mbist_busy),
    .mbist_done_flag         (mbist_done_flag),
    .mbist_fail_map          (mbist_fail_map)
  );

  // MEMORY BIST
  hpu_mbist u_mbist (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .start_request     (mbist_start_request),
    .start_acknowledge (mbist_start_acknowledge),
    .mbist_request     (mbist_request),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .status_busy       (mbist_busy),
    .done_flag         (mbist_done_flag),
    .fail_map          (mbist_fail_map),
    .rf_bist_en        (rf_bist_en),
    .rf_bist_write     (rf_bist_write),
    .rf_bist_read      (rf_bist_read),
    .rf_bist_addr      (rf_bist_addr),
    .rf_bist_data      (rf_bist_data),
    .rf_bist_fail      ({reorder_queue_fail, key_queue_fail}),
    .part_mbist_en     (part_mbist_en),
    .part_mbist_write  (part_mbist_write),
    .part_mbist_read   (part_mbist_read),
    .part_mbist_addr   (part_mbist_addr),
    .part_mbist_data   (part_mbist_data),
    .part_mbist_fail   (part_mbist_fail)
  );

  // MODE CONTROL
  hpu_mode_ctrl u_mode_ctrl (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .clear_request (clear_request),
    .mbist_request (mbist_request),
    .unit_idle     (unit_idle),
    .clear_busy    (|part_clear_busy),
    .mbist_done    (mbist_done),
    .accept_enable (accept_enable),
    .clear_start   (clear_start),
    .mbist_start   (mbist_start),
    .busy          (mode_busy)
  );

  // INPUT AND DUPLICATE MERGE
  hpu_input u_input (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .early_rst_n        (core_rst_early_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_build           (in_build),
    .in_mask            (in_mask),
    .in_key             (in_key),
    .in_row             (in_row),
    .accept_enable      (accept_enable),
    .read_pointer       (read_pointer),
    .vectors_empty      (vectors_empty),
    .key_write_enable   (key_write_enable),
    .key_write_addr     (key_write_addr),
    .key_write_data     (key_write_data),
    .vector_write       (vector_write),
    .write_pointer      (write_pointer),
    .vector_active      (vector_active),
    .vector_merged      (vector_merged),
    .vector_build       (vector_build),
    .vector_phase_start (vector_phase_start)
  );

  // KEY QUEUES
  hpu_queue_rf u_key_queue [7:0] (
    .clk          (core_clk_root),
    .write_enable (key_write_enable),
    .write_addr   (key_write_addr),
    .write_data   (key_write_data),
    .read_enable  (key_read_enable),
    .read_addr    (key_read_addr),
    .read_data    (key_read_data),
    .bist_en      (rf_bist_en[0]),
    .bist_write   (rf_bist_write[0]),
    .bist_read    (rf_bist_read[0]),
    .bist_addr    (rf_bist_addr[0]),
    .bist_data    (rf_bist_data[0]),
    .bist_fail    (key_queue_fail)
  );

  // LANES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [63:0] lane_active;
    logic [63:0] lane_merged;
    logic [3:0]  lane_rsp_valid;
    logic [11:0] lane_rsp_entry;
    logic [11:0] lane_rsp_status;
    logic [95:0] lane_rsp_data;
    logic [3:0]  lane_bc_valid;

    for (genvar v = 0; v < 64; v++) begin : g_vector
      assign lane_active[v] = vector_active[v][l];
      assign lane_merged[v] = vector_merged[v][l];
    end

    for (genvar p = 0; p < 4; p++) begin : g_part
      assign lane_rsp_valid[p]          = rsp_valid[p][l];
      assign lane_rsp_entry[3*p +: 3]   = rsp_entry[p][3*l +: 3];
      assign lane_rsp_status[3*p +: 3]  = rsp_status[p][3*l +: 3];
      assign lane_rsp_data[24*p +: 24]  = rsp_data[p][24*l +: 24];
      assign bc_valid[p][l]             = lane_bc_valid[p];
    end

    hpu_lane u_lane (
      .clk                  (core_clk_root),
      .rst_n                (core_rst_sync_n),
      .scan_en              (scan_en),
      .write_pointer        (write_pointer),
      .complete_pointer     (complete_pointer),
      .vector_active        (lane_active),
      .vector_merged        (lane_merged),
      .vector_build         (vector_build),
      .vector_phase_start   (vector_phase_start),
      .lane_pointer         (lane_pointer[7*l +: 7]),
      .key_read_enable      (key_read_enable[l]),
      .key_read_addr        (key_read_addr[6*l +: 6]),
      .key_read_data        (key_read_data[64*l +: 64]),
      .reorder_write_enable (reorder_write_enable[l]),
      .reorder_write_addr   (reorder_write_addr[6*l +: 6]),
      .reorder_write_data   (reorder_write_data[64*l +: 64]),
      .bc_valid             (lane_bc_valid),
      .bc_op                (bc_op[2*l +: 2]),
      .bc_entry             (bc_entry[3*l +: 3]),
      .bc_bucket            (bc_bucket[12*l +: 12]),
      .bc_key               (bc_key[32*l +: 32]),
      .bc_row               (bc_row[24*l +: 24]),
      .rsp_valid            (lane_rsp_valid),
      .rsp_entry            (lane_rsp_entry),
      .rsp_status           (lane_rsp_status),
      .rsp_data             (lane_rsp_data),
      .event_insert_fail    (event_insert_fail[l]),
      .event_chain_cut      (event_chain_cut[l])
    );
  end

  // REQUEST COUNT
  always_comb begin
    event_requests = 4'd0;
    for (int l = 0; l < 8; l++) begin
      event_requests = event_requests + {3'd0, |{bc_valid[3][l], bc_valid[2][l], bc_valid[1][l], bc_valid[0][l]}};
    end
  end

  // REORDER QUEUES
  hpu_queue_rf u_reorder_queue [7:0] (
    .clk          (core_clk_root),
    .write_enable (reorder_write_enable),
    .write_addr   (reorder_write_addr),
    .write_data   (reorder_write_data),
    .read_enable  (reorder_read_enable),
    .read_addr    (reorder_read_addr),
    .read_data    (reorder_read_data),
    .bist_en      (rf_bist_en[1]),
    .bist_write   (rf_bist_write[1]),
    .bist_read    (rf_bist_read[1]),
    .bist_addr    (rf_bist_addr[1]),
    .bist_data    (rf_bist_data[1]),
    .bist_fail    (reorder_queue_fail)
  );

  // OUTPUT
  hpu_output u_output (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_sync_n),
    .early_rst_n         (core_rst_early_n),
    .scan_en             (scan_en),
    .vector_write        (vector_write),
    .write_pointer       (write_pointer),
    .vector_active       (vector_active),
    .vector_merged       (vector_merged),
    .vector_build        (vector_build),
    .vectors_empty       (vectors_empty),
    .in_ready            (in_ready),
    .lane_write_enable   (reorder_write_enable),
    .lane_write_addr     (reorder_write_addr),
    .lane_pointer        (lane_pointer),
    .complete_pointer    (complete_pointer),
    .read_pointer        (read_pointer),
    .reorder_read_enable (reorder_read_enable),
    .reorder_read_addr   (reorder_read_addr),
    .reorder_read_data   (reorder_read_data),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_build           (out_build),
    .out_mask            (out_mask),
    .out_hit             (out_hit),
    .out_probe_row       (out_probe_row),
    .out_build_row       (out_build_row),
    .unit_idle           (unit_idle),
    .event_vector        (event_vector)
  );

  // BROADCAST ISOLATION
  // A partition's request fields are held at 0 unless it has the request, so
  // the wires to the three other partitions stay still.
  for (genvar p = 0; p < 4; p++) begin : g_isolate
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign part_op[p][2*l +: 2]       = bc_op[2*l +: 2] & {2{bc_valid[p][l]}};
      assign part_entry[p][3*l +: 3]    = bc_entry[3*l +: 3] & {3{bc_valid[p][l]}};
      assign part_bucket[p][12*l +: 12] = bc_bucket[12*l +: 12] & {12{bc_valid[p][l]}};
      assign part_key[p][32*l +: 32]    = bc_key[32*l +: 32] & {32{bc_valid[p][l]}};
      assign part_row[p][24*l +: 24]    = bc_row[24*l +: 24] & {24{bc_valid[p][l]}};
    end
  end

  // PARTITIONS
  // u_part0 NW, u_part1 NE, u_part2 SW, u_part3 SE
  hpu_part u_part0 (
    .core_clk    (core_clk_root),
    .core_rst_n  (part_rst_n),
    .part_id     (2'd0),
    .bc_valid    (bc_valid[0]),
    .bc_op       (part_op[0]),
    .bc_entry    (part_entry[0]),
    .bc_bucket   (part_bucket[0]),
    .bc_key      (part_key[0]),
    .bc_row      (part_row[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_entry   (rsp_entry[0]),
    .rsp_status  (rsp_status[0]),
    .rsp_data    (rsp_data[0]),
    .clear_start (clear_start),
    .clear_busy  (part_clear_busy[0]),
    .mbist_en    (part_mbist_en),
    .mbist_write (part_mbist_write),
    .mbist_read  (part_mbist_read),
    .mbist_addr  (part_mbist_addr),
    .mbist_data  (part_mbist_data),
    .mbist_fail  (part_mbist_fail[3:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  hpu_part u_part1 (
    .core_clk    (core_clk_root),
    .core_rst_n  (part_rst_n),
    .part_id     (2'd1),
    .bc_valid    (bc_valid[1]),
    .bc_op       (part_op[1]),
    .bc_entry    (part_entry[1]),
    .bc_bucket   (part_bucket[1]),
    .bc_key      (part_key[1]),
    .bc_row      (part_row[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_entry   (rsp_entry[1]),
    .rsp_status  (rsp_status[1]),
    .rsp_data    (rsp_data[1]),
    .clear_start (clear_start),
    .clear_busy  (part_clear_busy[1]),
    .mbist_en    (part_mbist_en),
    .mbist_write (part_mbist_write),
    .mbist_read  (part_mbist_read),
    .mbist_addr  (part_mbist_addr),
    .mbist_data  (part_mbist_data),
    .mbist_fail  (part_mbist_fail[7:4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  hpu_part u_part2 (
    .core_clk    (core_clk_root),
    .core_rst_n  (part_rst_n),
    .part_id     (2'd2),
    .bc_valid    (bc_valid[2]),
    .bc_op       (part_op[2]),
    .bc_entry    (part_entry[2]),
    .bc_bucket   (part_bucket[2]),
    .bc_key      (part_key[2]),
    .bc_row      (part_row[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_entry   (rsp_entry[2]),
    .rsp_status  (rsp_status[2]),
    .rsp_data    (rsp_data[2]),
    .clear_start (clear_start),
    .clear_busy  (part_clear_busy[2]),
    .mbist_en    (part_mbist_en),
    .mbist_write (part_mbist_write),
    .mbist_read  (part_mbist_read),
    .mbist_addr  (part_mbist_addr),
    .mbist_data  (part_mbist_data),
    .mbist_fail  (part_mbist_fail[11:8]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  hpu_part u_part3 (
    .core_clk    (core_clk_root),
    .core_rst_n  (part_rst_n),
    .part_id     (2'd3),
    .bc_valid    (bc_valid[3]),
    .bc_op       (part_op[3]),
    .bc_entry    (part_entry[3]),
    .bc_bucket   (part_bucket[3]),
    .bc_key      (part_key[3]),
    .bc_row      (part_row[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_entry   (rsp_entry[3]),
    .rsp_status  (rsp_status[3]),
    .rsp_data    (rsp_data[3]),
    .clear_start (clear_start),
    .clear_busy  (part_clear_busy[3]),
    .mbist_en    (part_mbist_en),
    .mbist_write (part_mbist_write),
    .mbist_read  (part_mbist_read),
    .mbist_addr  (part_mbist_addr),
    .mbist_data  (part_mbist_data),
    .mbist_fail  (part_mbist_fail[15:12]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top chains are stitched in the netlist.
  assign scan_out[31:16] = 16'd0;

endmodule
