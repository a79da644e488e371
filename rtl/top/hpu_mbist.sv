// March C- memory BIST controller for the queue register files and the banks.
module hpu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  output logic        start_acknowledge,
  output logic        mbist_request,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        status_busy,
  output logic        done_flag,
  output logic [31:0] fail_map,
  output logic [1:0]       rf_bist_en,          // a copy for each queue row: key, reorder
  output logic [1:0]       rf_bist_write,
  output logic [1:0]       rf_bist_read,
  output logic [1:0][5:0]  rf_bist_addr,
  output logic [1:0][1:0]  rf_bist_data,
  input  logic [15:0] rf_bist_fail,
  output logic        part_mbist_en,
  output logic        part_mbist_write,
  output logic        part_mbist_read,
  output logic [7:0]  part_mbist_addr,
  output logic [1:0]  part_mbist_data,
  input  logic [15:0] part_mbist_fail
);

  // Covers the partition port flops, the memory read, the two compare
  // stages and the fail output flops, with room to spare.
  localparam int DRAIN_CYCLES = 32;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_START,
    SETUP,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic       start_request_sync;
  logic       armed;             // start request seen low since reset
  logic       take;

  logic       checkerboard;      // second background
  logic [2:0] element;
  logic [7:0] step;
  logic       second_operation;
  logic [4:0] drain_count;

  logic       descending;
  logic       has_second;
  logic       operation_write;
  logic       operation_value;
  logic [7:0] address;
  logic       last_step;
  logic       rf_active;
  logic [1:0] pattern;

  // START HANDSHAKE
  hpu_sync2 u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!start_request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && start_request_sync && !start_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
      mbist_request     <= 1'b0;
    end else begin
      mbist_request <= take && state == IDLE;
      if (take) begin
        start_acknowledge <= 1'b1;
      end else if (!start_request_sync) begin
        start_acknowledge <= 1'b0;
      end
    end
  end

  // MARCH C- ELEMENTS
  // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0),
  // 5 up (r0). Values are relative to the background.
  assign descending = element == 3'd3 || element == 3'd4;
  assign has_second = element != 3'd0 && element != LAST_ELEMENT[2:0];
  assign operation_write = element == 3'd0 || second_operation;

  always_comb begin
    if (second_operation) begin
      operation_value = element == 3'd1 || element == 3'd3;
    end else begin
      operation_value = element == 3'd2 || element == 3'd4;
    end
  end

  assign address   = descending ? ~step : step;
  assign last_step = step == 8'hFF && (second_operation || !has_second);
  assign rf_active = address[7:6] == 2'b00;

  // The checkerboard flips the background on odd rows as well as odd columns.
  assign pattern = {checkerboard, operation_value ^ (checkerboard & address[0])};

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      status_busy      <= 1'b0;
      done_flag        <= 1'b0;
      mbist_done       <= 1'b0;
      checkerboard     <= 1'b0;
      element          <= 3'd0;
      step             <= 8'd0;
      second_operation <= 1'b0;
      drain_count      <= 5'd0;
    end else begin
      mbist_done <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            status_busy <= 1'b1;
            done_flag   <= 1'b0;
            state       <= WAIT_START;
          end
        end
        WAIT_START: begin
          if (mbist_start) begin
            done_flag        <= 1'b0;
            checkerboard     <= 1'b0;
            element          <= 3'd0;
            step             <= 8'd0;
            second_operation <= 1'b0;
            state            <= SETUP;
          end
        end
        SETUP: begin
          state <= MARCH;
        end
        MARCH: begin
          if (has_second && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            step             <= step + 8'd1;
          end
          if (last_step) begin
            if (element != LAST_ELEMENT[2:0]) begin
              element <= element + 3'd1;
            end else if (!checkerboard) begin
              element      <= 3'd0;
              checkerboard <= 1'b1;
            end else begin
              drain_count <= 5'd0;
              state       <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= FINISH;
          end
        end
        default: begin
          done_flag   <= 1'b1;
          mbist_done  <= 1'b1;
          status_busy <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // FAIL MAP
  // Loaded while the memories still hold their sticky flags, one cycle
  // before done_flag rises, and left alone until the next run ends.
  always_ff @(posedge clk) begin
    if (state == DRAIN && drain_count == 5'(DRAIN_CYCLES - 1)) begin
      fail_map <= {rf_bist_fail[15:8], rf_bist_fail[7:0], part_mbist_fail};
    end
  end

  // BIST OUTPUT REGISTERS
  // The register file controls are kept twice, one copy for each queue row,
  // because the key and reorder queues sit at opposite ends of the spine and
  // a single copy drove about 1,500 loads across it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_bist_en       <= 2'b00;
      rf_bist_write    <= 2'b00;
      rf_bist_read     <= 2'b00;
      part_mbist_en    <= 1'b0;
      part_mbist_write <= 1'b0;
      part_mbist_read  <= 1'b0;
    end else begin
      rf_bist_en       <= {2{state == SETUP || state == MARCH || state == DRAIN}};
      rf_bist_write    <= {2{state == MARCH && rf_active && operation_write}};
      rf_bist_read     <= {2{state == MARCH && rf_active && !operation_write}};
      part_mbist_en    <= state == SETUP || state == MARCH || state == DRAIN;
      part_mbist_write <= state == MARCH && operation_write;
      part_mbist_read  <= state == MARCH && !operation_write;
    end
  end

  always_ff @(posedge clk) begin
    rf_bist_addr    <= {2{address[5:0]}};
    rf_bist_data    <= {2{pattern}};
    part_mbist_addr <= address;
    part_mbist_data <= pattern;
  end

endmodule
