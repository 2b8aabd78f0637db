// ============================================================================
// engine_crossbar.sv : aggregation of edge messages into node sums
// ============================================================================

module engine_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase_clear,

  input  logic [1:0]   early_valid,
  input  logic [11:0]  early_slot,

  input  logic [1:0]   message_valid,
  input  logic [1:0]   message_same,
  input  logic [11:0]  message_later,
  input  logic [127:0] message,
  input  logic         flush,

  output logic [1:0]   later_write,
  output logic [11:0]  later_slot,
  output logic [175:0] later_sum,

  input  logic         node_read,
  input  logic [5:0]   node_slot,
  output logic [1:0]   later_present,
  input  logic [175:0] later_read,
  output logic [63:0]  rescaled
);

  localparam int FEATURES = 8;
  localparam int SUM_BITS = 10;
  localparam int COLUMN   = SUM_BITS + 1;
  localparam int ROW_BITS = FEATURES * COLUMN;

  // Every partial sum keeps ten bits and a sticky bit set once it reaches
  // 1,024. The node only uses min(m >> 2, 255), which is 255 from m = 1,020
  // on, so a set sticky bit fixes the rescaled value and the low bits of
  // that partial no longer matter.
  function automatic logic [ROW_BITS-1:0] add_row(input logic [ROW_BITS-1:0] row,
                                                  input logic [63:0] value);
    for (int k = 0; k < FEATURES; k++) begin
      logic [SUM_BITS:0] sum;
      sum = {1'b0, row[COLUMN*k +: SUM_BITS]} + {3'b0, value[8*k +: 8]};
      add_row[COLUMN*k +: COLUMN] = {row[COLUMN*k + SUM_BITS] | sum[SUM_BITS], sum[SUM_BITS-1:0]};
    end
  endfunction

  function automatic logic [ROW_BITS-1:0] widen(input logic [63:0] value);
    for (int k = 0; k < FEATURES; k++)
      widen[COLUMN*k +: COLUMN] = {3'b0, value[8*k +: 8]};
  endfunction

  logic [1:0][ROW_BITS-1:0] early_read;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // ========================================================================
    // Earlier-end accumulator, read-modify-write with forwarding
    // ========================================================================
    (* no_rw_check *) logic [ROW_BITS-1:0] store [64];
    logic [63:0]         present;
    logic [ROW_BITS-1:0] stored;
    logic [5:0]          next_slot;
    logic                next_present;
    logic                read_valid;
    logic [5:0]          read_slot;
    logic                read_clear;
    logic                sum_valid;
    logic [5:0]          sum_slot;

    // The slot is looked up a cycle ahead of the read. The row written at
    // the end of that cycle counts as present already.
    assign next_slot    = node_read ? node_slot : early_slot[6*lane +: 6];
    assign next_present = present[next_slot] || (sum_valid && sum_slot == next_slot);

    always_ff @(posedge clk) begin
      read_valid <= early_valid[lane] && !node_read;
      read_slot  <= next_slot;
      read_clear <= !next_present;
      if (rst) read_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (read_clear) stored <= '0;
      else            stored <= store[read_slot];
    end

    assign early_read[lane] = stored;

    // slots of the three updates ahead, for forwarding
    logic [2:0]      recent_valid;
    logic [2:0][5:0] recent_slot;
    logic [2:0]      match;
    logic [2:0]      match_q;
    logic [1:0]      issue_valid;
    logic [1:0][5:0] issue_slot;

    always_comb begin
      for (int d = 0; d < 3; d++)
        match[d] = recent_valid[d] && recent_slot[d] == read_slot;
    end

    always_ff @(posedge clk) begin
      issue_valid   <= {issue_valid[0], read_valid};
      issue_slot    <= {issue_slot[0], read_slot};
      match_q       <= read_valid ? match : 3'b000;
      recent_valid  <= {recent_valid[1:0], read_valid};
      recent_slot   <= {recent_slot[1:0], read_slot};
      if (rst) begin
        recent_valid  <= '0;
        issue_valid   <= '0;
      end
    end

    // sum of the update, with the newest matching sum in flight as base
    logic [ROW_BITS-1:0] base_stored;
    logic [2:0]          base_match;
    logic [ROW_BITS-1:0] sum;
    logic [ROW_BITS-1:0] sum_1;
    logic [ROW_BITS-1:0] sum_2;

    always_ff @(posedge clk) begin
      base_stored <= stored;
      base_match  <= match_q;
    end

    always_ff @(posedge clk) begin
      logic [ROW_BITS-1:0] base;
      if (base_match[0])      base = sum;
      else if (base_match[1]) base = sum_1;
      else if (base_match[2]) base = sum_2;
      else                    base = base_stored;
      sum       <= add_row(base, message[64*lane +: 64]);
      sum_1     <= sum;
      sum_2     <= sum_1;
      sum_valid <= issue_valid[1];
      sum_slot  <= issue_slot[1];
      if (rst) sum_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (sum_valid) store[sum_slot] <= sum;
    end

    always_ff @(posedge clk) begin
      if (sum_valid) present[sum_slot] <= 1'b1;
      if (phase_clear || rst) present <= '0;
    end

    // ========================================================================
    // Later-end stream
    // ========================================================================
    logic                run_valid;
    logic [5:0]          run_slot;
    logic [ROW_BITS-1:0] run_sum;
    logic [63:0]         run_present;
    logic                same;
    logic                close;

    assign same  = run_valid && message_same[lane];
    assign close = run_valid && (flush || (message_valid[lane] && !same));

    always_ff @(posedge clk) begin
      if (message_valid[lane]) begin
        run_valid <= 1'b1;
        run_slot  <= message_later[6*lane +: 6];
        run_sum   <= same ? add_row(run_sum, message[64*lane +: 64]) : widen(message[64*lane +: 64]);
      end else if (flush) begin
        run_valid <= 1'b0;
      end
      if (close) run_present[run_slot] <= 1'b1;
      if (phase_clear || rst) begin
        run_valid   <= 1'b0;
        run_present <= '0;
      end
    end

    assign later_write[lane]           = close;
    assign later_slot[6*lane +: 6]     = run_slot;
    assign later_sum[ROW_BITS*lane +: ROW_BITS] = run_sum;
    always_ff @(posedge clk) begin
      later_present[lane] <= run_present[node_slot] || (close && run_slot == node_slot);
    end
  end

  // ==========================================================================
  // Rescale for the node update
  // ==========================================================================
  logic [FEATURES-1:0][SUM_BITS:0] pair_early;
  logic [FEATURES-1:0][SUM_BITS:0] pair_later;
  logic [FEATURES-1:0]             sticky;

  always_ff @(posedge clk) begin
    for (int k = 0; k < FEATURES; k++) begin
      pair_early[k] <= {1'b0, early_read[0][COLUMN*k +: SUM_BITS]}
                     + {1'b0, early_read[1][COLUMN*k +: SUM_BITS]};
      pair_later[k] <= {1'b0, later_read[COLUMN*k +: SUM_BITS]}
                     + {1'b0, later_read[ROW_BITS + COLUMN*k +: SUM_BITS]};
      sticky[k]     <= early_read[0][COLUMN*k + SUM_BITS] | early_read[1][COLUMN*k + SUM_BITS]
                     | later_read[COLUMN*k + SUM_BITS] | later_read[ROW_BITS + COLUMN*k + SUM_BITS];
    end
  end

  always_comb begin
    for (int k = 0; k < FEATURES; k++) begin
      logic [SUM_BITS-1:0] quarter;
      quarter = SUM_BITS'(({1'b0, pair_early[k]} + {1'b0, pair_later[k]}) >> 2);
      rescaled[8*k +: 8] = sticky[k] || |quarter[SUM_BITS-1:8] ? 8'd255 : quarter[7:0];
    end
  end

endmodule
