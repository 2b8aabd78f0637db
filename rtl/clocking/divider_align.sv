// ============================================================================
// divider_align.sv : restarts a CLKDIVF until it has the wanted phase
// ============================================================================

module divider_align #(
  parameter logic TARGET = 1'b1
) (
  input  logic       osc_clk,
  input  logic       osc_rst,
  input  logic       enable,
  input  logic       second_half,      // from divider_phase, already in osc_clk
  output logic       eclk_stop,
  output logic       divider_rst,
  output logic       aligned,
  output logic       failed,
  output logic [7:0] attempts
);

  localparam int STOP_CYCLES    = 4;
  localparam int RELEASE_CYCLES = 4;
  localparam int SETTLE_CYCLES  = 24;
  localparam int MEASURE_CYCLES = 8;
  localparam int MAX_ATTEMPTS   = 200;

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    RELEASE,
    SETTLE,
    MEASURE,
    DONE,
    FAIL
  } state_t;

  state_t     state;
  logic [5:0] count;
  logic       mismatch;

  always_ff @(posedge osc_clk) begin
    if (osc_rst || !enable) begin
      state    <= IDLE;
      count    <= '0;
      mismatch <= 1'b0;
      attempts <= '0;
    end else begin
      count <= count + 1'b1;
      case (state)
        IDLE: begin
          state <= STOP;
          count <= '0;
        end

        // the edge clock is stopped while the divider leaves reset
        STOP: if (count == 6'(STOP_CYCLES - 1)) begin
          state <= RELEASE;
          count <= '0;
        end

        RELEASE: if (count == 6'(RELEASE_CYCLES - 1)) begin
          state <= SETTLE;
          count <= '0;
        end

        SETTLE: if (count == 6'(SETTLE_CYCLES - 1)) begin
          state    <= MEASURE;
          count    <= '0;
          mismatch <= 1'b0;
        end

        MEASURE: begin
          if (second_half != TARGET) mismatch <= 1'b1;
          if (count == 6'(MEASURE_CYCLES - 1)) begin
            count <= '0;
            if (!mismatch && second_half == TARGET) begin
              state <= DONE;
            end else if (attempts == 8'(MAX_ATTEMPTS - 1)) begin
              state <= FAIL;
            end else begin
              state    <= STOP;
              attempts <= attempts + 1'b1;
            end
          end
        end

        DONE: count <= '0;

        default: count <= '0;
      endcase
    end
  end

  assign eclk_stop   = (state == IDLE) || (state == STOP) || (state == RELEASE);
  assign divider_rst = (state == IDLE) || (state == STOP);
  assign aligned     = (state == DONE);
  assign failed      = (state == FAIL);

endmodule
