// ============================================================================
// spy_buffer.sv : input and output spy rings behind the register bus
// ============================================================================

module spy_buffer (
  // Register bus, 0x20000 to 0x3FFFF
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [19:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,       // only FREEZE in bit 0 is written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ready,
  output logic         reg_resp_valid,
  output logic [31:0]  reg_resp_data,
  output logic [1:0]   reg_resp_status,
  input  logic         clear_counters,  // CONTROL bit 8 written

  // Event records taken by the core, core_clk
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         rec_valid,
  input  logic         rec_ready,
  input  logic [1:0]   rec_type,
  input  logic [149:0] rec_data,

  // Word slots taken by the output lanes, tx_clk
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic [2:0]   slot_phase,
  input  logic [63:0]  slot_word,
  input  logic         slot_idle
);

  import rouen_pkg::*;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // kept across a host reset, so that a frozen capture survives it
  /* verilator lint_off PROCASSINIT */
  logic freeze = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // ==========================================================================
  // Address decode
  // ==========================================================================
  //   0x20000 to 0x2007C  control, status and event descriptors
  //   0x24000 to 0x25FFC  output ring, slot [12:10], word [9:3], half [2]
  //   0x28000 to 0x2FFFC  input ring, slot [14:12], record [11:5], word [4:2]
  logic       window;
  logic       register_area;
  logic       output_area;
  logic       input_area;
  logic       ring_read;
  logic [9:0] word;
  logic [2:0] event_slot;
  logic [9:0] input_address;
  logic [9:0] output_address;

  assign window        = (reg_addr[19:17] == 3'b001) && (reg_addr[1:0] == 2'd0);
  assign register_area = window && (reg_addr[16:12] == 5'd0);
  assign output_area   = window && (reg_addr[16:13] == 4'b0010);
  assign input_area    = window && (reg_addr[16:15] == 2'b01) && (reg_addr[4:2] <= 3'd4);
  assign ring_read     = !reg_write && (output_area || input_area);
  assign word          = reg_addr[11:2];
  assign event_slot    = reg_addr[4:2];

  assign output_address = reg_addr[12:3];
  assign input_address  = reg_addr[14:5];

  // ==========================================================================
  // Input ring, core_clk
  // ==========================================================================
  // Records are taken where the core accepts them, so the ring never holds
  // the record queue back. The core's ready comes from another region, so
  // the handshake and the record are registered before they are decoded.
  logic         record_valid;
  logic         record_ready;
  logic [1:0]   record_type;
  logic [149:0] record_data;
  logic         record_taken;
  logic         record_start;
  logic         record_end;
  logic         input_frozen;
  logic         input_down;
  logic [7:0]   input_valid;
  logic [2:0]   input_slot;
  logic [15:0]  input_newest;
  logic [25:0]  input_descriptor;
  logic [151:0] input_data;
  logic [31:0]  input_dropped;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      record_valid <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      record_valid <= rec_valid;
      record_ready <= rec_ready;
    end
    record_type <= rec_type;
    record_data <= rec_data;
  end

  assign record_taken = record_valid && record_ready;
  assign record_start = (record_type == REC_START);
  assign record_end   = record_taken && (record_type == REC_END);

  spy_ring #(
    .WIDTH           (152)
  ) input_ring (
    .write_clk       (core_clk),
    .write_rst       (core_rst),
    .entry_valid     (record_taken),
    .entry_first     (record_start),
    .entry_number    (record_data[15:0]),
    .entry_data      ({record_type, record_data}),
    .close_valid     (record_end),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .freeze          (freeze),
    .frozen          (input_frozen),
    .writer_down     (input_down),
    .slot_valid      (input_valid),
    .write_slot      (input_slot),
    .newest_number   (input_newest),
    .descriptor_slot (event_slot),
    .descriptor      (input_descriptor),
    .read_address    (input_address),
    .read_data       (input_data),
    .clear_dropped   (clear_counters),
    .dropped         (input_dropped)
  );

  // ==========================================================================
  // Output ring, tx_clk
  // ==========================================================================
  // The lanes take a slot at phases 4 and 1. An event is the run of words
  // from its header to the first idle slot.
  logic         slot_taken;
  logic         word_run;
  logic         output_frozen;
  logic         output_down;
  logic [7:0]   output_valid;
  logic [2:0]   output_slot;
  logic [15:0]  output_newest;
  logic [25:0]  output_descriptor;
  logic [63:0]  output_data;
  logic [31:0]  output_dropped;

  assign slot_taken = (slot_phase == 3'd4) || (slot_phase == 3'd1);

  always_ff @(posedge tx_clk) begin
    if (tx_rst) word_run <= 1'b0;
    else if (slot_taken) word_run <= !slot_idle;
  end

  spy_ring #(
    .WIDTH           (64)
  ) output_ring (
    .write_clk       (tx_clk),
    .write_rst       (tx_rst),
    .entry_valid     (slot_taken && !slot_idle),
    .entry_first     (!word_run),
    .entry_number    (slot_word[15:0]),
    .entry_data      (slot_word),
    .close_valid     (slot_taken && slot_idle && word_run),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .freeze          (freeze),
    .frozen          (output_frozen),
    .writer_down     (output_down),
    .slot_valid      (output_valid),
    .write_slot      (output_slot),
    .newest_number   (output_newest),
    .descriptor_slot (event_slot),
    .descriptor      (output_descriptor),
    .read_address    (output_address),
    .read_data       (output_data),
    .clear_dropped   (clear_counters),
    .dropped         (output_dropped)
  );

  // ==========================================================================
  // Ring read pipeline
  // ==========================================================================
  // A ring read is held off the bus for three cycles, two for the block RAM
  // and its output register and one to register the selected word, so that
  // the response still follows its acceptance by one cycle. A fetch counts
  // only when its ring was frozen at every stage.
  logic        ring_frozen;
  logic        ring_down;
  logic        ring_slot_valid;
  logic        fetch_valid;
  logic [14:0] fetch_address;
  logic        hold_valid;
  logic [14:0] hold_address;
  logic        fetched_valid;
  logic [14:0] fetched_address;
  logic [31:0] fetched;
  logic        select_input;
  logic [2:0]  select_word;
  logic [31:0] input_word;
  logic        ring_ready;

  assign ring_frozen     = output_area ? output_frozen : input_frozen;
  assign ring_down       = output_area ? output_down : input_down;
  assign ring_slot_valid = output_area ? output_valid[reg_addr[12:10]] : input_valid[reg_addr[14:12]];

  assign select_input = hold_address[13];
  assign select_word  = hold_address[2:0];
  assign input_word   = (select_word == 3'd0) ? input_data[31:0]   :
                        (select_word == 3'd1) ? input_data[63:32]  :
                        (select_word == 3'd2) ? input_data[95:64]  :
                        (select_word == 3'd3) ? input_data[127:96] : {8'd0, input_data[151:128]};

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      fetch_valid   <= 1'b0;
      hold_valid    <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      fetch_valid   <= reg_valid && ring_read && ring_frozen;
      hold_valid    <= fetch_valid && (fetch_address[13] ? input_frozen : output_frozen);
      fetched_valid <= hold_valid && (select_input ? input_frozen : output_frozen);
    end
    fetch_address   <= reg_addr[16:2];
    hold_address    <= fetch_address;
    fetched_address <= hold_address;
    fetched         <= select_input ? input_word :
                       (hold_address[0] ? output_data[63:32] : output_data[31:0]);
  end

  assign ring_ready = fetched_valid && (fetched_address == reg_addr[16:2]);

  // a ring read that will be refused is taken at once
  assign reg_ready = !reg_rst && (!ring_read || !ring_frozen || !ring_slot_valid || ring_ready);

  // ==========================================================================
  // Registers and response
  // ==========================================================================
  logic        accept;
  logic [1:0]  status;
  logic [31:0] data;
  logic        freeze_write;

  assign accept = reg_valid && reg_ready;

  always_comb begin
    status       = STATUS_OK;
    data         = 32'd0;
    freeze_write = 1'b0;

    if (register_area) begin
      case (word)
        10'h000: begin
          data         = {31'd0, freeze};
          freeze_write = reg_write;
        end

        10'h001: begin
          data = {output_valid, input_valid, 1'b0, output_slot, 1'b0, input_slot,
                  4'd0, output_down, input_down, output_frozen, input_frozen};
          if (reg_write) status = STATUS_ERROR;
        end

        10'h002: begin
          data = {15'd0, input_valid != 8'd0, input_newest};
          if (reg_write) status = STATUS_ERROR;
        end

        10'h003: begin
          data = {15'd0, output_valid != 8'd0, output_newest};
          if (reg_write) status = STATUS_ERROR;
        end

        10'h004: begin
          data = input_dropped;
          if (reg_write) status = STATUS_ERROR;
        end

        10'h005: begin
          data = output_dropped;
          if (reg_write) status = STATUS_ERROR;
        end

        10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
          data = {input_valid[event_slot], 5'd0, input_descriptor};
          if (reg_write) status = STATUS_ERROR;
        end

        10'h018, 10'h019, 10'h01A, 10'h01B, 10'h01C, 10'h01D, 10'h01E, 10'h01F: begin
          data = {output_valid[event_slot], 5'd0, output_descriptor};
          if (reg_write) status = STATUS_ERROR;
        end

        default: status = STATUS_ERROR;
      endcase
    end else if (output_area || input_area) begin
      if (reg_write || ring_down || !ring_slot_valid) status = STATUS_ERROR;
      else if (!ring_frozen) status = STATUS_BUSY;
      else data = fetched;
    end else begin
      status = STATUS_ERROR;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept && freeze_write) freeze <= reg_wdata[0];
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_resp_valid  <= 1'b0;
      reg_resp_data   <= 32'd0;
      reg_resp_status <= STATUS_OK;
    end else begin
      reg_resp_valid  <= accept;
      reg_resp_data   <= (accept && !reg_write && status == STATUS_OK) ? data : 32'd0;
      reg_resp_status <= accept ? status : STATUS_OK;
    end
  end

endmodule
