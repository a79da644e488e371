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

  localparam int COUNT_VECTORS = 0;
  localparam int COUNT_PROBES  = 1;
  localparam int COUNT_FAILED  = 2;
  localparam int COUNTERS      = 3;

  logic        request_sync;
  logic        armed;           // request seen low since reset
  logic        take;
  logic        taken;           // request fields are in the core registers
  logic        read_done;       // read value is in acknowledge_data
  logic        access_write;
  logic [7:0]  access_address;
  logic [2:0]  access_data;     // CONTROL and STATUS use bits 2 to 0 only
  logic        write_status;
  logic        counter_address;
  logic [31:0] read_value;
  logic [15:0] read_high;

  logic        vector_event;
  logic [3:0]  request_events;
  logic [3:0]  insert_fail_events;
  logic [3:0]  insert_fail_lanes;
  logic        insert_fail_seen;
  logic        chain_cut_seen;

  logic [COUNTERS-1:0][3:0]  count_step;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0]       count_carry;   // carry out of the low half, not yet in the high half
  logic [COUNTERS-1:0][15:0] count_high;
  logic        insert_fail_sticky;
  logic        chain_cut_sticky;
  logic        mbist_fail;
  logic [31:0] status_value;
  logic [31:0] fail_map_value;
  logic [28:0] unused_request_data;

  // REQUEST HANDSHAKE
  // An access runs in three core cycles: the request fields are taken into
  // core registers, the read value is selected from them, and the
  // acknowledge rises. Every path from the register port therefore ends in a
  // synchronizer or in a plain capture flop.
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

  assign take = armed && request_sync && !acknowledge && !taken && !read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      taken     <= take;
      read_done <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data[2:0];
    end
  end

  assign unused_request_data = request_data[31:3];

  // A request that falls before the acknowledge is not answered, which
  // leaves the port no later acknowledge than a single-cycle core side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (read_done && request_sync) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The low half of a counter is read one cycle before its high half, so
  // the pair always holds the count of one cycle. The word has no reset: it
  // changes only before the acknowledge rises and is read only behind it, so
  // a core reset leaves it stable while the register port may still see the
  // acknowledge of the access that it answers.
  always_ff @(posedge clk) begin
    if (taken) begin
      acknowledge_data <= access_write ? 32'd0 : read_value;
    end else if (read_done && !access_write && counter_address) begin
      acknowledge_data[31:16] <= read_high;
    end
  end

  // WRITES
  assign write_status = taken && access_write && access_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= taken
                       && access_write
                       && access_address == ADDRESS_CONTROL
                       && access_data[0];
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
  // Each count is a registered low half and a high half that takes the low
  // half's carry one cycle later.
  assign count_step[COUNT_VECTORS] = {3'd0, vector_event};
  assign count_step[COUNT_PROBES]  = request_events;
  assign count_step[COUNT_FAILED]  = insert_fail_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low   <= '0;
      count_carry <= '0;
      count_high  <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        {count_carry[c], count_low[c]} <= {1'b0, count_low[c]} + 17'(count_step[c]);
        count_high[c]                  <= count_high[c] + 16'(count_carry[c]);
      end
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
      end else if (write_status && access_data[1]) begin
        insert_fail_sticky <= 1'b0;
      end
      if (chain_cut_seen) begin
        chain_cut_sticky <= 1'b1;
      end else if (write_status && access_data[2]) begin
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
    case (access_address)
      ADDRESS_ID:       read_value = ID_VALUE;
      ADDRESS_STATUS:   read_value = status_value;
      ADDRESS_VECTORS:  read_value = {count_high[COUNT_VECTORS], count_low[COUNT_VECTORS]};
      ADDRESS_PROBES:   read_value = {count_high[COUNT_PROBES], count_low[COUNT_PROBES]};
      ADDRESS_FAILED:   read_value = {count_high[COUNT_FAILED], count_low[COUNT_FAILED]};
      ADDRESS_FAIL_MAP: read_value = fail_map_value;
      default:          read_value = 32'd0;
    endcase
  end

  always_comb begin
    counter_address = 1'b1;
    case (access_address)
      ADDRESS_VECTORS: read_high = count_high[COUNT_VECTORS];
      ADDRESS_PROBES:  read_high = count_high[COUNT_PROBES];
      ADDRESS_FAILED:  read_high = count_high[COUNT_FAILED];
      default: begin
        read_high       = 16'd0;
        counter_address = 1'b0;
      end
    endcase
  end

endmodule
