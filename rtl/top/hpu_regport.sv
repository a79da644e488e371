// Register port on reg_clk, forwarding each access to the core by handshake.
module hpu_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        rp_valid,
  input  logic        rp_write,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ready,
  output logic [31:0] rp_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [31:0] REFUSED_DATA = 32'hDEAD_0000;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  state_t     state;
  logic       core_reset_sync_n;
  logic [1:0] core_reset_delay;
  logic       core_in_reset;
  logic       acknowledge_sync;
  logic [1:0] acknowledge_low_count;  // saturating count of cycles with acknowledge low
  logic       start;

  // CORE RESET STATE
  // The synchronizer asserts as soon as the core reset does. The two plain
  // flops behind it keep its asynchronous output away from the state logic.
  // They have no reset and keep tracking the core through a reset of this
  // side, so an access right after that reset is not refused while the core
  // is running.
  hpu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[0], !core_reset_sync_n};
  end

  assign core_in_reset = core_reset_delay[1];

  // ACKNOWLEDGE SYNCHRONIZER
  hpu_sync2 u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || acknowledge_sync) begin
      acknowledge_low_count <= 2'd0;
    end else if (acknowledge_low_count != 2'd3) begin
      acknowledge_low_count <= acknowledge_low_count + 2'd1;
    end
  end

  // HANDSHAKE
  // A new request waits for four cycles of low acknowledge. After a reset of
  // this side alone the core may still be answering the request that the
  // reset cut short, and its acknowledge must not be taken for the next one.
  // Four cycles cover a core clock down to two thirds of reg_clk.
  assign start = state == IDLE
                 && rp_valid
                 && !rp_ready
                 && !core_in_reset
                 && !acknowledge_sync
                 && acknowledge_low_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      request  <= 1'b0;
      rp_ready <= 1'b0;
      rp_rdata <= 32'd0;
    end else begin
      rp_ready <= 1'b0;
      if (core_in_reset) begin
        request <= 1'b0;
        if (rp_valid && !rp_ready) begin
          rp_ready <= 1'b1;
          rp_rdata <= REFUSED_DATA;
        end
        if (state != IDLE) begin
          state <= WAIT_RELEASE;
        end
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              request <= 1'b1;
              state   <= WAIT_ACKNOWLEDGE;
            end
          end
          WAIT_ACKNOWLEDGE: begin
            if (acknowledge_sync) begin
              request  <= 1'b0;
              rp_ready <= 1'b1;
              rp_rdata <= request_write ? 32'd0 : acknowledge_data;
              state    <= WAIT_RELEASE;
            end
          end
          default: begin
            if (!acknowledge_sync) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // REQUEST DATA
  // No reset, so the fields stay put if a reset of this side drops the request
  // while the core is still sampling them.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write   <= rp_write;
      request_address <= rp_addr;
      request_data    <= rp_wdata;
    end
  end

endmodule
