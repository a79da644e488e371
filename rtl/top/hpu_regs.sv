// Core-side registers reached from the register port by handshake.
module hpu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  input  logic        busy,
  input  logic        mbist_done_flag,
  input  logic [31:0] mbist_fail_map,
  input  logic        event_vector,
  input  logic [3:0]  event_requests,
  input  logic [7:0]  event_insert_fail,
  input  logic [7:0]  event_chain_cut,
  output logic        clear_request
);

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h08;
  localparam logic [7:0] ADDRESS_VECTORS   = 8'h0C;
  localparam logic [7:0] ADDRESS_PROBES    = 8'h10;
  localparam logic [7:0] ADDRESS_FAILED    = 8'h14;
  localparam logic [7:0] ADDRESS_FAIL_MAP  = 8'h18;
  localparam logic [31:0] ID_VALUE         = 32'h5648_5055;

  logic        request_sync;
  logic        armed;           // request seen low since reset
  logic        take;
  logic        write_status;
  logic [31:0] read_value;

  logic        vector_event;
  logic [3:0]  request_events;
  logic [3:0]  insert_fail_events;
  logic [3:0]  insert_fail_lanes;
  logic        insert_fail_seen;
  logic        chain_cut_seen;

  logic [31:0] vector_count;
  logic [31:0] probe_count;
  logic [31:0] failed_insert_count;
  logic        insert_fail_sticky;
  logic        chain_cut_sticky;
  logic        mbist_fail;
  logic [31:0] status_value;
  logic [31:0] fail_map_value;

  // REQUEST HANDSHAKE
  hpu_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request that was already up when this side left reset belongs to an
  // access the register port has given up on, so it is never taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_data <= 32'd0;
    end else if (take) begin
      acknowledge_data <= request_write ? 32'd0 : read_value;
    end
  end

  // WRITES
  assign write_status = take && request_write && request_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= take
                       && request_write
                       && request_address == ADDRESS_CONTROL
                       && request_data[0];
    end
  end

  // EVENT INPUT REGISTERS
  always_comb begin
    insert_fail_lanes = 4'd0;
    for (int l = 0; l < 8; l++) begin
      insert_fail_lanes = insert_fail_lanes + 4'(event_insert_fail[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_event       <= 1'b0;
      request_events     <= 4'd0;
      insert_fail_events <= 4'd0;
      insert_fail_seen   <= 1'b0;
      chain_cut_seen     <= 1'b0;
    end else begin
      vector_event       <= event_vector;
      request_events     <= event_requests;
      insert_fail_events <= insert_fail_lanes;
      insert_fail_seen   <= |event_insert_fail;
      chain_cut_seen     <= |event_chain_cut;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_count        <= 32'd0;
      probe_count         <= 32'd0;
      failed_insert_count <= 32'd0;
    end else begin
      vector_count        <= vector_count + 32'(vector_event);
      probe_count         <= probe_count + 32'(request_events);
      failed_insert_count <= failed_insert_count + 32'(insert_fail_events);
    end
  end

  // STICKY STATUS
  // A new event wins over a clear written in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_fail_sticky <= 1'b0;
      chain_cut_sticky   <= 1'b0;
    end else begin
      if (insert_fail_seen) begin
        insert_fail_sticky <= 1'b1;
      end else if (write_status && request_data[1]) begin
        insert_fail_sticky <= 1'b0;
      end
      if (chain_cut_seen) begin
        chain_cut_sticky <= 1'b1;
      end else if (write_status && request_data[2]) begin
        chain_cut_sticky <= 1'b0;
      end
    end
  end

  // READ MULTIPLEXER
  // The fail map holds no reset value, so it is shown only with the done flag.
  assign fail_map_value = mbist_done_flag ? mbist_fail_map : 32'd0;
  assign mbist_fail     = |fail_map_value;
  assign status_value   = {27'd0,
                           mbist_fail,
                           mbist_done_flag,
                           chain_cut_sticky,
                           insert_fail_sticky,
                           busy};

  always_comb begin
    case (request_address)
      ADDRESS_ID:       read_value = ID_VALUE;
      ADDRESS_STATUS:   read_value = status_value;
      ADDRESS_VECTORS:  read_value = vector_count;
      ADDRESS_PROBES:   read_value = probe_count;
      ADDRESS_FAILED:   read_value = failed_insert_count;
      ADDRESS_FAIL_MAP: read_value = fail_map_value;
      default:          read_value = 32'd0;
    endcase
  end

endmodule
