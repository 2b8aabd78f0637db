// ============================================================================
// spy_ring.sv : ring of recent events for the spy buffer
// ============================================================================

module spy_ring #(
  parameter int WIDTH        = 64,
  parameter int QUIET_LOG2   = 12       // idle cycles, log2, before a freeze cuts an event
) (
  // Entries, write_clk
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             entry_valid,
  input  logic             entry_first,     // opens an event numbered entry_number
  input  logic [15:0]      entry_number,
  input  logic [WIDTH-1:0] entry_data,
  input  logic             close_valid,     // the open event ends with this cycle

  // Host side, reg_clk
  input  logic             reg_clk,
  input  logic             reg_rst,
  input  logic             freeze,
  output logic             frozen,
  output logic             writer_down,
  output logic [7:0]       slot_valid,
  output logic [2:0]       write_slot,
  output logic [15:0]      newest_number,
  input  logic [2:0]       descriptor_slot,
  output logic [25:0]      descriptor,      // overflow, complete, count [23:16], number [15:0]
  input  logic [9:0]       read_address,    // slot [9:7], entry [6:0]
  output logic [WIDTH-1:0] read_data,       // two reg_clk cycles after the address
  input  logic             clear_dropped,
  output logic [31:0]      dropped
);

  localparam int ENTRIES = 128;

  // ==========================================================================
  // Entry register
  // ==========================================================================
  logic             taken_valid;
  logic             taken_first;
  logic             taken_close;
  logic [15:0]      taken_number;
  logic [WIDTH-1:0] taken_data;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      taken_valid <= 1'b0;
      taken_first <= 1'b0;
      taken_close <= 1'b0;
    end else begin
      taken_valid <= entry_valid;
      taken_first <= entry_valid && entry_first;
      taken_close <= close_valid;
    end
    taken_number <= entry_number;
    taken_data   <= entry_data;
  end

  // ==========================================================================
  // Host state seen in write_clk
  // ==========================================================================
  /* verilator lint_off PROCASSINIT */
  logic freeze_sent = 1'b0;             // power-up value only, kept by a host reset
  /* verilator lint_on PROCASSINIT */
  logic freeze_seen;
  logic host_down;

  sync_bit freeze_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (freeze_sent),
    .q   (freeze_seen)
  );

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) host_reset_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (reg_rst),
    .q   (host_down)
  );

  // ==========================================================================
  // Event framing, write_clk
  // ==========================================================================
  // An event fills one slot of 128 entries. A first entry while an event is
  // open cuts that event short, and a freeze stops the ring at the next event
  // boundary. A freeze that meets an event whose end never comes, because
  // its source went down, cuts it after 2**QUIET_LOG2 - 1 idle cycles.
  logic                  open;
  logic [2:0]            slot;
  logic [7:0]            count;
  logic [15:0]           number;
  logic                  overflow;
  logic                  acknowledged;
  logic                  stopped;
  logic [QUIET_LOG2-1:0] quiet;

  logic                  notice_ready;
  logic                  write_more;
  logic                  drop_more;
  logic                  close_complete;
  logic                  close_cut;
  logic                  close_now;
  logic                  acknowledged_next;
  logic                  stopped_next;
  logic                  open_new;
  logic [2:0]            slot_next;
  logic                  notice;
  logic [31:0]           notice_data;

  assign write_more     = taken_valid && !taken_first && open && (count != 8'(ENTRIES));
  assign drop_more      = taken_valid && !taken_first && open && (count == 8'(ENTRIES));
  assign close_complete = open && taken_close && !taken_first;
  assign close_cut      = open && (taken_first || (freeze_seen && !taken_valid && (&quiet)));
  assign close_now      = close_complete || close_cut;

  // A state change is taken only together with its notice, so the host view
  // follows the writer exactly. A close that finds the queue held by a host
  // reset still happens, and only its notice is lost.
  always_comb begin
    acknowledged_next = acknowledged;
    stopped_next      = stopped;
    if (notice_ready) begin
      acknowledged_next = freeze_seen;
      stopped_next      = freeze_seen && (stopped || !open || close_now);
    end
  end

  // no event opens while the host is down, so at most one notice is made
  // while reg_clk may be stopped and the queue cannot overflow
  assign open_new  = taken_first && !stopped_next && !host_down;
  assign slot_next = close_now ? slot + 3'd1 : slot;
  assign notice    = notice_ready && (close_now || acknowledged_next != acknowledged ||
                                      stopped_next != stopped);

  // acknowledged, stopped, closed, next slot, then the closed descriptor
  assign notice_data = {acknowledged_next, stopped_next, close_now, slot_next,
                        overflow || drop_more, close_complete, count + 8'(write_more), number};

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      acknowledged <= 1'b0;
      stopped      <= 1'b0;
    end else begin
      acknowledged <= acknowledged_next;
      stopped      <= stopped_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      open     <= 1'b0;
      slot     <= 3'd0;
      count    <= 8'd0;
      number   <= 16'd0;
      overflow <= 1'b0;
      quiet    <= '0;
    end else begin
      slot <= slot_next;

      if (open_new) begin
        open     <= 1'b1;
        count    <= 8'd1;
        number   <= taken_number;
        overflow <= 1'b0;
      end else if (close_now) begin
        open     <= 1'b0;
      end else begin
        count    <= count + 8'(write_more);
        overflow <= overflow || drop_more;
      end

      if (taken_valid || !open) quiet <= '0;
      else if (!(&quiet)) quiet <= quiet + 1'b1;
    end
  end

  // ==========================================================================
  // Ring storage, written in write_clk and read in reg_clk
  // ==========================================================================
  // Host reads are answered only while the ring is frozen, when no write is
  // made, so the two ports never meet on one address.
  logic [WIDTH-1:0] storage [8 * ENTRIES];
  logic             storage_write;
  logic [9:0]       storage_address;

  assign storage_write   = write_more || open_new;
  assign storage_address = open_new ? {slot_next, 7'd0} : {slot, count[6:0]};

  always_ff @(posedge write_clk) begin
    if (storage_write) storage[storage_address] <= taken_data;
  end

  // the block RAM output is registered in the fabric before any selection,
  // because its clock-to-output leaves too little of the reg_clk period
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge reg_clk) begin
    read_word <= storage[read_address];
    read_data <= read_word;
  end

  // ==========================================================================
  // Notice queue, write_clk to reg_clk
  // ==========================================================================
  // Both ends restart while the writer is in reset. A host reset leaves the
  // queue and the host view alone, so a frozen capture survives it.
  logic        notice_valid;
  logic [31:0] notice_read;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) writer_reset_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (write_rst),
    .q   (writer_down)
  );

  async_fifo #(
    .WIDTH       (32),
    .DEPTH_LOG2  (3)
  ) notice_fifo (
    .write_clk   (write_clk),
    .write_rst   (write_rst),
    .write_valid (notice),
    .write_ready (notice_ready),
    .write_data  (notice_data),
    .read_clk    (reg_clk),
    .read_rst    (writer_down),
    .read_valid  (notice_valid),
    .read_ready  (1'b1),
    .read_data   (notice_read)
  );

  // ==========================================================================
  // Host view, reg_clk
  // ==========================================================================
  logic        view_acknowledged;
  logic        view_stopped;
  logic [2:0]  closed_slot;
  logic [25:0] view_descriptor [8];

  assign closed_slot = notice_read[28:26] - 3'd1;

  always_ff @(posedge reg_clk) begin
    if (writer_down) begin
      view_acknowledged <= 1'b0;
      view_stopped      <= 1'b0;
      slot_valid        <= 8'd0;
      write_slot        <= 3'd0;
      newest_number     <= 16'd0;
    end else if (notice_valid) begin
      view_acknowledged <= notice_read[31];
      view_stopped      <= notice_read[30];
      write_slot        <= notice_read[28:26];
      if (notice_read[29]) begin
        slot_valid[closed_slot] <= 1'b1;
        newest_number           <= notice_read[15:0];
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (notice_valid && notice_read[29]) view_descriptor[closed_slot] <= notice_read[25:0];
  end

  assign descriptor = slot_valid[descriptor_slot] ? view_descriptor[descriptor_slot] : 26'd0;

  // ==========================================================================
  // Freeze handshake
  // ==========================================================================
  // The level sent to the writer changes only after the writer has
  // acknowledged the previous level, so a stop notice in flight can never be
  // taken for the answer to a later freeze.
  always_ff @(posedge reg_clk) begin
    if (freeze_sent == view_acknowledged) freeze_sent <= freeze;
  end

  assign frozen = freeze && freeze_sent && view_acknowledged && view_stopped && !writer_down;

  // ==========================================================================
  // Dropped entries
  // ==========================================================================
  // Every entry that is not stored counts. The writer keeps a short Gray
  // count, never reset so that it has no jump to cross, and the host adds
  // its steps into the full count.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] drop_binary = '0;
  logic [3:0] drop_gray   = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] drop_seen;
  logic [3:0] drop_seen_binary;
  logic [3:0] drop_last;

  always_ff @(posedge write_clk) begin
    if (taken_valid && !storage_write) begin
      drop_binary <= drop_binary + 1'b1;
      drop_gray   <= (drop_binary + 1'b1) ^ ((drop_binary + 1'b1) >> 1);
    end
  end

  sync_bit #(.WIDTH(4)) drop_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (drop_gray),
    .q   (drop_seen)
  );

  assign drop_seen_binary = {drop_seen[3], drop_seen[3] ^ drop_seen[2],
                             ^drop_seen[3:1], ^drop_seen[3:0]};

  always_ff @(posedge reg_clk) begin
    drop_last <= drop_seen_binary;
    if (reg_rst || clear_dropped) dropped <= '0;
    else dropped <= dropped + 32'(4'(drop_seen_binary - drop_last));
  end

endmodule
