// Sequencer for drain, table clear and MBIST, and the input accept gate.
module hpu_mode_ctrl #(
  parameter int DRAIN_SETTLE = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_request,
  input  logic mbist_request,
  input  logic unit_idle,
  input  logic clear_busy,
  input  logic mbist_done,
  output logic accept_enable,
  output logic clear_start,
  output logic mbist_start,
  output logic busy
);

  typedef enum logic [2:0] {
    CLEAR_WAIT_HIGH,
    CLEAR_WAIT_LOW,
    RUN,
    DRAIN,
    MBIST_RUN
  } state_t;

  state_t     state;
  logic       clear_pending;
  logic       mbist_pending;
  logic [3:0] settle_count;

  // The post-reset clear is taken like any other clear, so the sequencer
  // starts out waiting for the partitions' clear_busy to rise and fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLEAR_WAIT_HIGH;
      clear_pending <= 1'b0;
      mbist_pending <= 1'b0;
      settle_count  <= 4'd0;
      accept_enable <= 1'b0;
      clear_start   <= 1'b0;
      mbist_start   <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      mbist_start <= 1'b0;

      // REQUESTS
      // A clear is taken only while the unit runs or drains. One asked for
      // during a clear or an MBIST run is met by the clear in progress or by
      // the clear that ends the run, so it is dropped.
      if (clear_request && (state == RUN || state == DRAIN)) begin
        clear_pending <= 1'b1;
      end
      if (mbist_request) begin
        mbist_pending <= 1'b1;
      end

      case (state)
        CLEAR_WAIT_HIGH: begin
          if (clear_busy) begin
            state <= CLEAR_WAIT_LOW;
          end
        end
        CLEAR_WAIT_LOW: begin
          if (!clear_busy) begin
            if (mbist_pending || mbist_request) begin
              settle_count <= 4'(DRAIN_SETTLE);
              state        <= DRAIN;
            end else begin
              accept_enable <= 1'b1;
              state         <= RUN;
            end
          end
        end
        RUN: begin
          if (clear_pending || mbist_pending) begin
            accept_enable <= 1'b0;
            settle_count  <= 4'(DRAIN_SETTLE);
            state         <= DRAIN;
          end
        end

        // DRAIN
        // in_ready can still be high for a cycle after accept_enable falls,
        // so unit_idle is believed only after the settle count.
        DRAIN: begin
          if (settle_count != 4'd0) begin
            settle_count <= settle_count - 4'd1;
          end else if (unit_idle) begin
            if (mbist_pending) begin
              mbist_start   <= 1'b1;
              mbist_pending <= mbist_request;
              clear_pending <= 1'b0;
              state         <= MBIST_RUN;
            end else begin
              clear_start   <= 1'b1;
              clear_pending <= 1'b0;
              state         <= CLEAR_WAIT_HIGH;
            end
          end
        end

        // MBIST
        // The run leaves test patterns in the banks, so a clear follows.
        default: begin
          if (mbist_done) begin
            clear_start <= 1'b1;
            state       <= CLEAR_WAIT_HIGH;
          end
        end
      endcase
    end
  end

  assign busy = state != RUN;

endmodule
