// ============================================================================
// stub_table.sv : banked stub table with per-bank lookup queues
// ============================================================================

module stub_table (
  input  logic         clk,
  input  logic         rst,
  output logic         sweeping,

  // Ownership by one of two builders
  input  logic [1:0]   lookup_request,
  input  logic         client_done,
  output logic         lookup_busy,
  output logic         lookup_client,

  // Node mask and stub store of the client
  input  logic [63:0]  present,
  output logic         stub_read,
  output logic [5:0]   stub_read_slot,
  input  logic [83:0]  stub_data,

  // Lookup results in slot order
  output logic         result_valid,
  input  logic         result_ready,
  output logic [5:0]   result_slot,
  output logic [35:0]  result_owners,
  output logic         lookup_finished,
  output logic         lookup_cut,
  output logic         table_released
);

  localparam int BANKS        = 8;
  localparam int STUBS        = 6;
  localparam int BUDGET       = 96;
  localparam int TABLE_DEPTH  = 2048;
  localparam int WORK_WIDTH   = 1 + 6 + STUBS + 11 * STUBS;
  localparam int SLOT_WIDTH   = 6 + 3 * STUBS + STUBS + BANKS;

  localparam logic [2:0] SWEEP  = 3'd0;
  localparam logic [2:0] IDLE   = 3'd1;
  localparam logic [2:0] LOOKUP = 3'd2;
  localparam logic [2:0] CLEAR  = 3'd3;

  logic [2:0]  state;
  logic [10:0] sweep_address;
  logic        pass_clear;
  logic        last_client;
  logic        finished_sent;

  // ==========================================================================
  // Issue: slot rows in slot order, budget per bank
  // ==========================================================================
  // The row of a slot is read from the stub store, held once as read in E,
  // decoded and budgeted in P, and waits in Q until every queue it feeds has
  // space. Each queue item carries the six addresses of its slot.
  logic                  issue_start;
  logic                  lookup_start;
  logic                  issue_active;
  logic [5:0]            read_slot;
  logic                  data_valid;
  logic [5:0]            data_slot;
  logic                  data_present;
  logic                  data_to_e;
  logic                  e_valid;
  logic [5:0]            e_slot;
  logic                  e_present;
  logic [83:0]           e_stubs;
  logic                  e_to_p;

  logic                  p_valid;
  logic [5:0]            p_slot;
  logic [5:0]            p_stub_valid;
  logic [17:0]           p_banks;
  logic [65:0]           p_addresses;
  logic [2:0]            p_bank [STUBS];
  logic                  p_advance;

  logic [7*BANKS-1:0]    remaining;
  logic [2:0]            prefix [STUBS];
  logic [6:0]            remaining_of [STUBS];
  logic [5:0]            accept;
  logic [6*BANKS-1:0]    bank_masks;
  logic [7:0]            bank_need;
  logic [2:0]            bank_total [BANKS];
  logic                  cut;

  logic [BANKS-1:0]      work_push;
  logic [BANKS-1:0]      work_space;
  logic [BANKS-1:0]      work_empty;
  logic [WORK_WIDTH-1:0] work_data [BANKS];
  logic [WORK_WIDTH-1:0] work_head [BANKS];

  logic                  slot_push;
  logic                  slot_pop;
  logic                  slot_empty;
  logic                  slot_space;
  logic [SLOT_WIDTH-1:0] slot_data;
  logic [SLOT_WIDTH-1:0] slot_head;

  logic                  issue_done;
  logic                  walkers_drained;

  assign stub_read      = issue_active && (!data_valid || data_to_e);
  assign stub_read_slot = read_slot;
  assign data_to_e      = data_valid && (!e_valid || e_to_p);
  assign e_to_p         = e_valid && (!p_valid || p_advance);

  always_ff @(posedge clk) begin
    if (rst || issue_start) begin
      issue_active <= issue_start;
      read_slot    <= '0;
      data_valid   <= 1'b0;
    end else begin
      if (stub_read) begin
        read_slot    <= read_slot + 1'b1;
        issue_active <= read_slot != 6'd63;
        data_valid   <= 1'b1;
        data_slot    <= read_slot;
        data_present <= present[read_slot];
      end else if (data_to_e) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || issue_start) begin
      e_valid <= 1'b0;
    end else if (data_to_e) begin
      e_valid   <= 1'b1;
      e_slot    <= data_slot;
      e_present <= data_present;
      e_stubs   <= stub_data;
    end else if (e_to_p) begin
      e_valid <= 1'b0;
    end
  end

  // Row decode into the P stage
  logic [5:0]  decode_valid;
  logic [17:0] decode_banks;
  logic [65:0] decode_addresses;

  always_comb begin
    for (int j = 0; j < STUBS; j++) begin
      decode_valid[j]              = e_present && e_stubs[14*j +: 14] != 14'h3FFF;
      decode_banks[3*j +: 3]       = e_stubs[14*j +: 3] ^ e_stubs[14*j+3 +: 3] ^ e_stubs[14*j+6 +: 3] ^
                                     e_stubs[14*j+9 +: 3] ^ {1'b0, e_stubs[14*j+12 +: 2]};
      decode_addresses[11*j +: 11] = e_stubs[14*j+3 +: 11];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || issue_start) begin
      p_valid <= 1'b0;
    end else if (e_to_p) begin
      p_valid      <= 1'b1;
      p_slot       <= e_slot;
      p_stub_valid <= decode_valid;
      p_banks      <= decode_banks;
      p_addresses  <= decode_addresses;
    end else if (p_advance) begin
      p_valid <= 1'b0;
    end
  end

  // Budget in slot order, then stub order
  always_comb begin
    for (int j = 0; j < STUBS; j++) begin
      p_bank[j]       = p_banks[3*j +: 3];
      remaining_of[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        remaining_of[j] = remaining_of[j] | ({7{p_bank[j] == b[2:0]}} & remaining[7*b +: 7]);
      end
    end
    for (int j = 0; j < STUBS; j++) begin
      prefix[j] = '0;
      for (int k = 0; k < STUBS; k++) begin
        if (k < j && p_stub_valid[k] && p_bank[k] == p_bank[j]) prefix[j] = prefix[j] + 1'b1;
      end
      accept[j] = p_stub_valid[j] && (remaining_of[j][6:3] != '0 || remaining_of[j][2:0] > prefix[j]);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_total[b] = '0;
      for (int j = 0; j < STUBS; j++) begin
        bank_masks[6*b + j] = accept[j] && p_bank[j] == b[2:0];
        if (p_stub_valid[j] && p_bank[j] == b[2:0]) bank_total[b] = bank_total[b] + 1'b1;
      end
      bank_need[b] = bank_masks[6*b +: 6] != '0;
    end
  end

  logic        q_valid;
  logic [5:0]  q_slot;
  logic [65:0] q_addresses;
  logic [17:0] q_banks;
  logic [5:0]  q_accept;
  logic [47:0] q_bank_masks;
  logic [7:0]  q_need;
  logic        q_advance;
  logic        q_blocked;

  assign q_blocked = |(q_need & ~work_space) || (!pass_clear && q_accept != '0 && !slot_space);
  assign q_advance = q_valid && !q_blocked;
  assign p_advance = p_valid && (!q_valid || q_advance);

  always_ff @(posedge clk) begin
    if (rst || issue_start) begin
      q_valid <= 1'b0;
    end else if (p_advance) begin
      q_valid      <= 1'b1;
      q_slot       <= p_slot;
      q_addresses  <= p_addresses;
      q_banks      <= p_banks;
      q_accept     <= accept;
      q_bank_masks <= bank_masks;
      q_need       <= bank_need;
    end else if (q_advance) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || issue_start) begin
      for (int b = 0; b < BANKS; b++) remaining[7*b +: 7] <= 7'(BUDGET);
    end else if (p_advance) begin
      for (int b = 0; b < BANKS; b++) begin
        if (remaining[7*b +: 7] > {4'd0, bank_total[b]}) remaining[7*b +: 7] <= remaining[7*b +: 7] - {4'd0, bank_total[b]};
        else                                             remaining[7*b +: 7] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || lookup_start) begin
      cut <= 1'b0;
    end else if (p_advance && !pass_clear && (p_stub_valid & ~accept) != '0) begin
      cut <= 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      work_push[b] = q_advance && q_need[b];
      work_data[b] = {pass_clear, q_addresses, q_bank_masks[6*b +: 6], q_slot};
    end
    slot_push = q_advance && !pass_clear && q_accept != '0;
    slot_data = {q_need, q_accept, q_banks, q_slot};
  end

  assign issue_done = !issue_active && !data_valid && !e_valid && !p_valid && !q_valid;

  // ==========================================================================
  // Bank walkers and table banks
  // ==========================================================================
  logic [BANKS-1:0] result_pending;
  logic [BANKS-1:0] result_push;
  logic [BANKS-1:0] result_pop;
  logic [BANKS-1:0] result_empty;
  logic [35:0]      result_row [BANKS];
  logic [35:0]      result_head [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank_gen
    logic [5:0]  head_slot;
    logic [5:0]  head_mask;
    logic [65:0] head_address;
    logic        head_clear;
    logic        started;
    logic [5:0]  remaining_mask;
    logic [5:0]  current_mask;
    logic [5:0]  next_mask;
    logic [5:0]  stub_bit;
    logic [10:0] stub_address;
    logic        go;
    logic        room;
    logic        result_space;

    logic        table_enable;
    logic [10:0] table_address;
    logic [6:0]  table_write_data;
    logic [6:0]  table_read_data;
    logic [6:0]  table_memory [TABLE_DEPTH];

    logic [5:0]  pending_bit;
    logic [5:0]  pending_slot;
    logic        pending_first;
    logic        pending_last;
    logic [5:0]  owner;
    logic [35:0] row;
    logic [35:0] row_next;

    lutram_fifo #(.WIDTH(WORK_WIDTH), .DEPTH_LOG2(4)) work_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (work_push[b]),
      .push_data (work_data[b]),
      .pop       (go && next_mask == '0),
      .head      (work_head[b]),
      .empty     (work_empty[b]),
      .space     (work_space[b])
    );

    assign head_slot    = work_head[b][5:0];
    assign head_mask    = work_head[b][11:6];
    assign head_address = work_head[b][WORK_WIDTH-2:12];
    assign head_clear   = work_head[b][WORK_WIDTH-1];

    // Lowest stub left in the queue head
    assign current_mask = started ? remaining_mask : head_mask;
    assign stub_bit     = current_mask & (~current_mask + 1'b1);
    assign next_mask    = current_mask & ~stub_bit;

    always_comb begin
      stub_address = '0;
      for (int j = 0; j < STUBS; j++) begin
        if (stub_bit[j]) begin
          stub_address = head_address[11*j +: 11];
        end
      end
    end

    // A row in flight needs one free place besides the one it will fill
    assign room = head_clear || result_space;
    assign go   = state != SWEEP && !work_empty[b] && room;

    always_ff @(posedge clk) begin
      if (rst) begin
        started <= 1'b0;
      end else if (go) begin
        started        <= next_mask != '0;
        remaining_mask <= next_mask;
      end
    end

    // One read-before-write port: the lookup reads the owner and writes the new one
    always_comb begin
      if (state == SWEEP) begin
        table_enable     = 1'b1;
        table_address    = sweep_address;
        table_write_data = '0;
      end else begin
        table_enable     = go;
        table_address    = stub_address;
        table_write_data = head_clear ? 7'd0 : {1'b1, head_slot};
      end
    end

    always_ff @(posedge clk) begin
      if (table_enable) begin
        table_read_data <= table_memory[table_address];
        table_memory[table_address] <= table_write_data;
      end
    end

    // Results gathered into one row per slot
    always_ff @(posedge clk) begin
      if (rst) begin
        result_pending[b] <= 1'b0;
      end else begin
        result_pending[b] <= go && !head_clear;
        pending_bit       <= stub_bit;
        pending_slot      <= head_slot;
        pending_first     <= !started;
        pending_last      <= next_mask == '0;
      end
    end

    assign owner = table_read_data[6] ? table_read_data[5:0] : pending_slot;

    always_comb begin
      row_next = pending_first ? {STUBS{pending_slot}} : row;
      for (int j = 0; j < STUBS; j++) begin
        if (pending_bit[j]) row_next[6*j +: 6] = owner;
      end
    end

    always_ff @(posedge clk) begin
      if (result_pending[b]) row <= row_next;
    end

    assign result_push[b] = result_pending[b] && pending_last;
    assign result_row[b]  = row_next;

    lutram_fifo #(.WIDTH(36), .DEPTH_LOG2(4), .RESERVE(2)) result_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (result_push[b]),
      .push_data (result_row[b]),
      .pop       (result_pop[b]),
      .head      (result_head[b]),
      .empty     (result_empty[b]),
      .space     (result_space)
    );
  end

  assign walkers_drained = &work_empty && result_pending == '0;

  // ==========================================================================
  // Collector: rows of all banks of a slot, released in slot order
  // ==========================================================================
  logic [5:0]  collect_slot;
  logic [2:0]  collect_bank [STUBS];
  logic [5:0]  collect_accept;
  logic [7:0]  collect_need;
  logic        collect_available;
  logic        collect_load;
  logic [35:0] collect_owners;

  lutram_fifo #(.WIDTH(SLOT_WIDTH), .DEPTH_LOG2(6)) slot_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (slot_push),
    .push_data (slot_data),
    .pop       (slot_pop),
    .head      (slot_head),
    .empty     (slot_empty),
    .space     (slot_space)
  );

  always_comb begin
    collect_slot   = slot_head[5:0];
    collect_accept = slot_head[6 + 3*STUBS +: STUBS];
    collect_need   = slot_head[SLOT_WIDTH-1 -: BANKS];
    for (int j = 0; j < STUBS; j++) collect_bank[j] = slot_head[6 + 3*j +: 3];
    for (int j = 0; j < STUBS; j++) begin
      collect_owners[6*j +: 6] = collect_accept[j] ? '0 : collect_slot;
      for (int b = 0; b < BANKS; b++) begin
        if (collect_accept[j] && collect_bank[j] == b[2:0]) begin
          collect_owners[6*j +: 6] = collect_owners[6*j +: 6] | result_head[b][6*j +: 6];
        end
      end
    end
  end

  assign collect_available = !slot_empty && (collect_need & result_empty) == '0;
  assign collect_load      = collect_available && (!result_valid || result_ready);
  assign slot_pop          = collect_load;
  assign result_pop        = collect_load ? collect_need : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (collect_load) begin
      result_valid  <= 1'b1;
      result_slot   <= collect_slot;
      result_owners <= collect_owners;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence: sweep, lookup pass, clear pass, release
  // ==========================================================================
  logic grant_choice;

  assign grant_choice = lookup_request[0] && lookup_request[1] ? !last_client : lookup_request[1];
  // A request still high in the release cycle is the old one
  assign lookup_start = state == IDLE && lookup_request != '0 && !table_released;
  assign issue_start  = lookup_start || (state == LOOKUP && issue_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= SWEEP;
      sweep_address   <= '0;
      pass_clear      <= 1'b0;
      lookup_busy     <= 1'b0;
      lookup_client   <= 1'b0;
      last_client     <= 1'b1;
      finished_sent   <= 1'b0;
      lookup_finished <= 1'b0;
      table_released  <= 1'b0;
    end else begin
      lookup_finished <= 1'b0;
      table_released  <= 1'b0;

      case (state)
        SWEEP: begin
          sweep_address <= sweep_address + 1'b1;
          if (sweep_address == 11'(TABLE_DEPTH - 1)) state <= IDLE;
        end

        IDLE: begin
          if (lookup_start) begin
            state         <= LOOKUP;
            pass_clear    <= 1'b0;
            lookup_busy   <= 1'b1;
            lookup_client <= grant_choice;
            finished_sent <= 1'b0;
          end
        end

        // Clear items queue behind the lookups of their bank, so the clear pass
        // can start while the walkers are still looking up
        LOOKUP: begin
          if (issue_done) begin
            state      <= CLEAR;
            pass_clear <= 1'b1;
          end
        end

        default: begin
          if (!finished_sent && slot_empty && !result_valid) begin
            finished_sent   <= 1'b1;
            lookup_finished <= 1'b1;
          end
          if (finished_sent && issue_done && walkers_drained && client_done) begin
            state          <= IDLE;
            pass_clear     <= 1'b0;
            lookup_busy    <= 1'b0;
            last_client    <= lookup_client;
            table_released <= 1'b1;
          end
        end
      endcase
    end
  end

  assign sweeping   = state == SWEEP;
  assign lookup_cut = cut;

endmodule
