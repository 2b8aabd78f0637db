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
  input  logic [1:0]   message_next,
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
  //
  // Four features share a carry chain. The top column of each field holds
  // the spare bit in both operands, so its sum bit is the carry out of the
  // field and no carry crosses into the next one. The spare bit is the
  // inverse of the stage's valid bit: zero whenever the sum counts, and not
  // a constant, at which synthesis would split the chain.
  function automatic logic [ROW_BITS-1:0] add_row(input logic [ROW_BITS-1:0] row,
                                                  input logic [63:0] value, input logic spare);
    for (int h = 0; h < 2; h++) begin
      logic [4*COLUMN-1:0] left;
      logic [4*COLUMN-1:0] right;
      logic [4*COLUMN-1:0] sum;
      for (int i = 0; i < 4; i++) begin
        left[COLUMN*i +: COLUMN]  = {spare, row[COLUMN*(4*h + i) +: SUM_BITS]};
        right[COLUMN*i +: COLUMN] = {spare, 2'b0, value[8*(4*h + i) +: 8]};
      end
      sum = left + right;
      for (int i = 0; i < 4; i++)
        add_row[COLUMN*(4*h + i) +: COLUMN] = {row[COLUMN*(4*h + i) + SUM_BITS]
                                               | sum[COLUMN*i + SUM_BITS],
                                               sum[COLUMN*i +: SUM_BITS]};
    end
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

    // sum of the update, with the newest matching sum in flight as base.
    // Of the stored row and the sums in flight, all but the base are
    // cleared a cycle ahead, so that an OR gate per bit selects it.
    logic [ROW_BITS-1:0] base_stored;
    logic [ROW_BITS-1:0] forward_0;
    logic [ROW_BITS-1:0] forward_1;
    logic [ROW_BITS-1:0] forward_2;
    logic [ROW_BITS-1:0] sum;
    logic [ROW_BITS-1:0] sum_1;
    logic [ROW_BITS-1:0] sum_next;

    assign sum_next = add_row(base_stored | forward_0 | forward_1 | forward_2,
                              message[64*lane +: 64], !issue_valid[1]);

    always_ff @(posedge clk) begin
      base_stored <= match_q == 3'b000 ? stored : '0;
      forward_0   <= match_q[0] ? sum_next : '0;
      forward_1   <= match_q[1:0] == 2'b10 ? sum : '0;
      forward_2   <= match_q == 3'b100 ? sum_1 : '0;
    end

    always_ff @(posedge clk) begin
      sum       <= sum_next;
      sum_1     <= sum;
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
    // The base is the run so far when the next message of the lane continues
    // it and zero otherwise, so that no multiplexer follows the adder.
    logic                run_valid;
    logic [5:0]          run_slot;
    logic [ROW_BITS-1:0] run_sum;
    logic [ROW_BITS-1:0] run_base;
    logic [ROW_BITS-1:0] run_next;
    logic [63:0]         run_present;
    logic                same;
    logic                close;

    assign same  = run_valid && message_same[lane];
    assign close = run_valid && (flush || (message_valid[lane] && !same));

    assign run_next = add_row(run_base, message[64*lane +: 64], !message_valid[lane]);

    // the messages of a lane follow each other without gaps within a phase
    always_ff @(posedge clk) begin
      run_base <= message_valid[lane] && message_next[lane] ? run_next : '0;
    end

    always_ff @(posedge clk) begin
      if (message_valid[lane]) begin
        run_valid <= 1'b1;
        run_slot  <= message_later[6*lane +: 6];
        run_sum   <= run_next;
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
  logic [2:0]                      reading;

  always_ff @(posedge clk) begin
    reading <= {reading[1:0], node_read};
    if (rst) reading <= '0;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [4*COLUMN-1:0] early_left;
      logic [4*COLUMN-1:0] early_right;
      logic [4*COLUMN-1:0] early_total;
      logic [4*COLUMN-1:0] later_left;
      logic [4*COLUMN-1:0] later_right;
      logic [4*COLUMN-1:0] later_total;
      for (int i = 0; i < 4; i++) begin
        int f;
        f = COLUMN * (4*h + i);
        early_left[COLUMN*i +: COLUMN]  = {!reading[1], early_read[0][f +: SUM_BITS]};
        early_right[COLUMN*i +: COLUMN] = {!reading[1], early_read[1][f +: SUM_BITS]};
        later_left[COLUMN*i +: COLUMN]  = {!reading[1], later_read[f +: SUM_BITS]};
        later_right[COLUMN*i +: COLUMN] = {!reading[1], later_read[ROW_BITS + f +: SUM_BITS]};
      end
      early_total = early_left + early_right;
      later_total = later_left + later_right;
      for (int i = 0; i < 4; i++) begin
        pair_early[4*h + i] <= early_total[COLUMN*i +: COLUMN];
        pair_later[4*h + i] <= later_total[COLUMN*i +: COLUMN];
      end
    end
    for (int k = 0; k < FEATURES; k++) begin
      sticky[k] <= early_read[0][COLUMN*k + SUM_BITS] | early_read[1][COLUMN*k + SUM_BITS]
                 | later_read[COLUMN*k + SUM_BITS] | later_read[ROW_BITS + COLUMN*k + SUM_BITS];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [4*(COLUMN+1)-1:0] left;
      logic [4*(COLUMN+1)-1:0] right;
      logic [4*(COLUMN+1)-1:0] sum;
      for (int i = 0; i < 4; i++) begin
        left[(COLUMN+1)*i +: COLUMN+1]  = {!reading[2], pair_early[4*h + i]};
        right[(COLUMN+1)*i +: COLUMN+1] = {!reading[2], pair_later[4*h + i]};
      end
      sum = left + right;
      for (int i = 0; i < 4; i++) begin
        logic [SUM_BITS-1:0] quarter;
        quarter = SUM_BITS'(sum[(COLUMN+1)*i + 2 +: SUM_BITS]);
        rescaled[8*(4*h + i) +: 8] = sticky[4*h + i] || |quarter[SUM_BITS-1:8] ? 8'd255
                                                                                : quarter[7:0];
      end
    end
  end

endmodule
