// ============================================================================
// engine_crossbar.sv : aggregation of edge messages into node sums
// ============================================================================

module engine_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase_clear,
  output logic         clearing,

  input  logic [1:0]   early_valid,
  input  logic [11:0]  early_slot,

  input  logic [1:0]   message_valid,
  input  logic [1:0]   message_same,
  input  logic [1:0]   message_next,
  input  logic [11:0]  message_later,
  input  logic [63:0]  message,
  input  logic         flush,

  output logic [1:0]   later_write,
  output logic [11:0]  later_slot,
  output logic [127:0] later_sum,

  input  logic         node_read,
  input  logic [5:0]   node_slot,
  output logic [1:0]   later_present,
  input  logic [127:0] later_read,
  output logic [31:0]  rescaled
);

  localparam int FEATURES = 8;
  localparam int SUM_BITS = 8;
  localparam int COLUMN   = SUM_BITS + 1;
  localparam int ROW_BITS = FEATURES * SUM_BITS;

  // Every partial sum keeps eight bits, enough for 17 messages of 15.
  //
  // Four features share a carry chain. The top column of each field holds
  // the spare bit in both operands, so no carry crosses into the next
  // field. The spare bit is the inverse of the stage's valid bit: zero
  // whenever the sum counts, and not a constant, at which synthesis would
  // split the chain.
  function automatic logic [ROW_BITS-1:0] add_row(input logic [ROW_BITS-1:0] row,
                                                  input logic [31:0] value, input logic spare);
    for (int h = 0; h < 2; h++) begin
      logic [4*COLUMN-1:0] left;
      logic [4*COLUMN-1:0] right;
      logic [4*COLUMN-1:0] sum;
      for (int i = 0; i < 4; i++) begin
        left[COLUMN*i +: COLUMN]  = {spare, row[SUM_BITS*(4*h + i) +: SUM_BITS]};
        right[COLUMN*i +: COLUMN] = {spare, 4'b0, value[4*(4*h + i) +: 4]};
      end
      sum = left + right;
      for (int i = 0; i < 4; i++)
        add_row[SUM_BITS*(4*h + i) +: SUM_BITS] = sum[COLUMN*i +: SUM_BITS];
    end
  endfunction

  logic [1:0][ROW_BITS-1:0] early_read;
  logic [2:0]               reading;
  logic                     sweeping;
  logic [5:0]               sweep;

  always_ff @(posedge clk) begin
    reading <= {reading[1:0], node_read};
    if (rst) reading <= '0;
  end

  // zero rows after reset
  always_ff @(posedge clk) begin
    if (sweeping) sweep <= sweep + 6'd1;
    if (sweeping && sweep == 6'd63) sweeping <= 1'b0;
    if (rst) begin
      sweeping <= 1'b1;
      sweep    <= '0;
    end
  end

  assign clearing = sweeping;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // ========================================================================
    // Earlier-end accumulator, read-modify-write with forwarding
    // ========================================================================
    // Every row is zero at the start of an edge phase: the node read of the
    // phase before writes zero behind itself, and a sweep after reset
    // clears the rest. No memory sweep or presence bit is needed per phase.
    (* no_rw_check, ram_style = "block" *) logic [ROW_BITS-1:0] store [64];
    logic [ROW_BITS-1:0] stored;
    logic                read_valid;
    logic [5:0]          read_slot;
    logic                sum_valid;
    logic [5:0]          sum_slot;
    logic [1:0]          clear_valid;
    logic [1:0][5:0]     clear_slot;

    always_ff @(posedge clk) begin
      read_valid <= early_valid[lane] && !node_read;
      read_slot  <= node_read ? node_slot : early_slot[6*lane +: 6];
      if (rst) read_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      stored <= store[read_slot];
    end

    // zero written two cycles after the node read, clear of the read itself
    always_ff @(posedge clk) begin
      clear_valid <= {clear_valid[0], reading[0]};
      clear_slot  <= {clear_slot[0], read_slot};
      if (rst) clear_valid <= '0;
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
                              message[32*lane +: 32], !issue_valid[1]);

    always_ff @(posedge clk) begin
      base_stored <= match_q == 3'b000 ? stored : '0;
      forward_0   <= match_q[0] ? sum_next : '0;
      forward_1   <= match_q[1:0] == 2'b10 ? sum : '0;
      forward_2   <= match_q == 3'b100 ? sum_1 : '0;
    end

    // the sum is held at zero outside the updates, for the clearing writes
    always_ff @(posedge clk) begin
      sum       <= issue_valid[1] ? sum_next : '0;
      sum_1     <= sum;
      sum_valid <= issue_valid[1];
      sum_slot  <= issue_slot[1];
      if (rst) sum_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (sum_valid || clear_valid[1] || sweeping)
        store[sweeping ? sweep : clear_valid[1] ? clear_slot[1] : sum_slot] <= sum;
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
    logic                same;
    logic                close;

    assign same  = run_valid && message_same[lane];
    assign close = run_valid && (flush || (message_valid[lane] && !same));

    assign run_next = add_row(run_base, message[32*lane +: 32], !message_valid[lane]);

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
      if (phase_clear || rst) run_valid <= 1'b0;
    end

    assign later_write[lane]           = close;
    assign later_slot[6*lane +: 6]     = run_slot;
    assign later_sum[ROW_BITS*lane +: ROW_BITS] = run_sum;
    // Presence of each later-end sum in distributed RAM. The node read
    // clears the bit behind itself, as for the earlier-end rows.
    (* ram_style = "distributed" *) logic present [64];
    logic       present_write;
    logic [5:0] present_slot;

    assign present_write = close || clear_valid[0] || sweeping;
    assign present_slot  = close ? run_slot : sweeping ? sweep : clear_slot[0];

    always_ff @(posedge clk) begin
      if (present_write) present[present_slot] <= close;
    end

    always_ff @(posedge clk) begin
      later_present[lane] <= present[node_slot];
    end
  end

  // ==========================================================================
  // Rescale for the node update
  // ==========================================================================
  logic [FEATURES*COLUMN-1:0] pair_early;
  logic [FEATURES*COLUMN-1:0] pair_later;

  // The spare column of each field returns its carry out. The sums are
  // kept on short chains, as the node read path runs from the store
  // through them into the array.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic [4*COLUMN-1:0] early_left;
      logic [4*COLUMN-1:0] early_right;
      logic [4*COLUMN-1:0] later_left;
      logic [4*COLUMN-1:0] later_right;
      logic [4*COLUMN-1:0] early_total;
      logic [4*COLUMN-1:0] later_total;
      for (int i = 0; i < 4; i++) begin
        int f;
        f = SUM_BITS * (4*h + i);
        early_left[COLUMN*i +: COLUMN]  = {!reading[1], early_read[0][f +: SUM_BITS]};
        early_right[COLUMN*i +: COLUMN] = {!reading[1], early_read[1][f +: SUM_BITS]};
        later_left[COLUMN*i +: COLUMN]  = {!reading[1], later_read[f +: SUM_BITS]};
        later_right[COLUMN*i +: COLUMN] = {!reading[1], later_read[ROW_BITS + f +: SUM_BITS]};
      end
      early_total = early_left + early_right;
      later_total = later_left + later_right;
      pair_early[4*COLUMN*h +: 4*COLUMN] <= early_total;
      pair_later[4*COLUMN*h +: 4*COLUMN] <= later_total;
    end
  end

  // m4 = min(m >> 1, 15)
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      logic [2*(COLUMN+1)-1:0] left;
      logic [2*(COLUMN+1)-1:0] right;
      logic [2*(COLUMN+1)-1:0] sum;
      for (int i = 0; i < 2; i++) begin
        left[(COLUMN+1)*i +: COLUMN+1]  = {!reading[2], pair_early[COLUMN*(2*h + i) +: COLUMN]};
        right[(COLUMN+1)*i +: COLUMN+1] = {!reading[2], pair_later[COLUMN*(2*h + i) +: COLUMN]};
      end
      sum = left + right;
      for (int i = 0; i < 2; i++) begin
        logic [SUM_BITS+1:0] total;
        total = sum[(COLUMN+1)*i +: SUM_BITS+2];
        rescaled[4*(2*h + i) +: 4] = |total[SUM_BITS+1:5] ? 4'd15 : total[4:1];
      end
    end
  end

endmodule
