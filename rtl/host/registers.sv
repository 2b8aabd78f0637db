// ============================================================================
// registers.sv : host register block and configuration crossings
// ============================================================================

module registers (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_power_rst,    // power-up only, for the event counters

  // Register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [19:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,        // bits 31:27 are not used by any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ready,
  output logic        reg_resp_valid,
  output logic [31:0] reg_resp_data,
  output logic [1:0]  reg_resp_status,

  // Link domain
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        t0,
  input  logic        timebase_valid,
  input  logic [7:0]  source_aligned,
  input  logic [7:0]  source_lost,
  input  logic [7:0]  window_error,
  input  logic [7:0]  frame_error,
  input  logic [63:0] code_errors,      // Gray-coded count of source s in [8s+7:8s]
  output logic [47:0] nominal_offset,
  output logic [7:0]  source_enable,
  output logic        active_bank,
  output logic [7:0]  threshold,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [1:0]  bank_in_use,
  output logic        weight_valid,
  output logic        weight_bank,
  output logic [9:0]  weight_entry,
  output logic [7:0]  weight_data,

  // Transmit domain
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        sent_complete,
  input  logic        sent_incomplete,
  input  logic        tx_dropped,

  // Oscillator domain
  input  logic        osc_clk,
  input  logic        osc_rst,
  input  logic [6:0]  clock_status,
  input  logic        reference_lost,
  output logic [2:0]  hold_reset,       // reg_clk levels: link, tx, core

  // PHY management, reg_clk
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [31:0] IDENTITY    = 32'h524F_0001;
  localparam int          MAX_OFFSET  = rouen_pkg::MAX_OFFSET;
  localparam int          BANK_HOLD   = 7;      // t0s a bank stays busy after its last use
  localparam int          SETTLE      = 32;     // reg_clk cycles, see bank busy

  // ==========================================================================
  // Configuration, reg_clk
  // ==========================================================================
  // Kept across a host reset, so only the power-up values apply.
  /* verilator lint_off PROCASSINIT */
  logic [47:0] offset_value    = '0;
  logic [7:0]  enable_value    = 8'hFF;
  logic [7:0]  threshold_value = 8'h80;
  logic        bank_command    = 1'b0;
  logic [2:0]  hold_value      = 3'b000;
  logic        poll_enable     = 1'b1;
  logic [4:0]  poll_address    = 5'd0;
  /* verilator lint_on PROCASSINIT */

  assign hold_reset = hold_value;

  // ==========================================================================
  // Domain reset state, seen in reg_clk
  // ==========================================================================
  logic link_down;
  logic tx_down;
  logic core_down;

  sync_bit #(.WIDTH(3), .RESET_VALUE(3'b111)) reset_state_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   ({link_rst, tx_rst, core_rst}),
    .q   ({link_down, tx_down, core_down})
  );

  // ==========================================================================
  // Configuration mirror, reg_clk to link_clk
  // ==========================================================================
  // Two-phase handshake running all the time. The bundle is loaded only when
  // the last transfer has been acknowledged and is held until the next
  // acknowledge, so the link side always takes a settled copy. Both toggles
  // restart together when the link domain is reset.
  localparam int BUNDLE = 48 + 8 + 8 + 1;

  logic [BUNDLE-1:0] bundle_host;
  logic [BUNDLE-1:0] bundle_hold;
  logic              request_toggle;
  logic              acknowledge_toggle;
  logic              acknowledge_at_host;
  logic              request_at_link;

  assign bundle_host = {offset_value, enable_value, threshold_value, bank_command};

  sync_bit acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst || link_down),
    .d   (acknowledge_toggle),
    .q   (acknowledge_at_host)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst || link_down) begin
      request_toggle <= 1'b0;
    end else if (request_toggle == acknowledge_at_host) begin
      bundle_hold    <= bundle_host;
      request_toggle <= ~request_toggle;
    end
  end

  sync_bit request_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (request_toggle),
    .q   (request_at_link)
  );

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      acknowledge_toggle <= 1'b0;
      nominal_offset     <= '0;
      source_enable      <= '0;
      threshold          <= 8'h80;
      active_bank        <= 1'b0;
    end else if (request_at_link != acknowledge_toggle) begin
      acknowledge_toggle <= request_at_link;
      {nominal_offset, source_enable, threshold, active_bank} <= bundle_hold;
    end
  end

  // ==========================================================================
  // Bank use by the link side, link_clk
  // ==========================================================================
  // A bank stays busy for BANK_HOLD t0s after the last event that took it,
  // which covers the event's whole life up to its send time.
  logic       applied_bank;
  logic [2:0] bank_hold [2];
  logic [1:0] link_busy;

  // The busy level is a register of its own, set with the count, because
  // the count's comparator can dip to 0 between two steps and reg_clk reads
  // the level through a synchronizer.
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      applied_bank <= 1'b0;
      bank_hold[0] <= '0;
      bank_hold[1] <= '0;
      link_busy    <= '0;
    end else if (t0) begin
      applied_bank <= active_bank;
      for (int b = 0; b < 2; b++) begin
        if (active_bank == b[0]) begin
          bank_hold[b] <= 3'(BANK_HOLD);
          link_busy[b] <= 1'b1;
        end else if (bank_hold[b] != 3'd0) begin
          bank_hold[b] <= bank_hold[b] - 1'b1;
          link_busy[b] <= bank_hold[b] != 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Status levels into reg_clk
  // ==========================================================================
  // The source states come from decodes of the link sources' state
  // registers, which can glitch, so they are registered in link_clk first.
  logic [15:0] source_status;

  always_ff @(posedge link_clk) source_status <= {source_lost, source_aligned};

  logic [1:0]  link_busy_host;
  logic [1:0]  in_use_host;
  logic        timebase_host;
  logic        applied_host;
  logic [15:0] source_host;
  logic [6:0]  clock_host;

  sync_bit #(.WIDTH(20)) link_status_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   ({link_busy, timebase_valid, applied_bank, source_status}),
    .q   ({link_busy_host, timebase_host, applied_host, source_host})
  );

  // one Gray step at most per link_clk cycle, so each count crosses whole
  logic [63:0] code_gray_host;

  sync_bit #(.WIDTH(64)) code_error_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (code_errors),
    .q   (code_gray_host)
  );

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int b = 6; b >= 0; b--) binary[b] = binary[b + 1] ^ gray[b];
    return binary;
  endfunction

  sync_bit #(.WIDTH(2)) in_use_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (bank_in_use),
    .q   (in_use_host)
  );

  sync_bit #(.WIDTH(7)) clock_status_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (clock_status),
    .q   (clock_host)
  );

  // ==========================================================================
  // Bank busy
  // ==========================================================================
  // The active bank is busy once a timebase runs, because every t0 takes it.
  // After an activation, and while and after the link domain is in reset,
  // every weight write is refused for SETTLE cycles, so the link-side hold
  // has crossed before writes resume.
  logic [6:0] settle;
  logic [1:0] bank_busy;
  logic       activation;

  always_ff @(posedge reg_clk) begin
    if (reg_rst || link_down || activation) settle <= 7'(SETTLE);
    else if (settle != 7'd0) settle <= settle - 1'b1;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = (timebase_host && bank_command == b[0]) || link_busy_host[b] ||
                     in_use_host[b] || (settle != 7'd0);
    end
  end

  // ==========================================================================
  // Weight FIFO, reg_clk to core_clk
  // ==========================================================================
  logic        register_at_core;
  logic        weight_push;
  logic        weight_ready;
  logic        weight_pop;
  logic [18:0] weight_word;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) register_reset_at_core (
    .clk (core_clk),
    .rst (core_rst),
    .d   (reg_rst),
    .q   (register_at_core)
  );

  async_fifo #(
    .WIDTH       (19),
    .DEPTH_LOG2  (4)
  ) weight_fifo (
    .write_clk   (reg_clk),
    .write_rst   (reg_rst || core_down),
    .write_valid (weight_push),
    .write_ready (weight_ready),
    .write_data  ({reg_addr[12], reg_addr[11:2], reg_wdata[7:0]}),
    .read_clk    (core_clk),
    .read_rst    (core_rst || register_at_core),
    .read_valid  (weight_pop),
    .read_ready  (1'b1),
    .read_data   (weight_word)
  );

  // The writes leave for the engines' regions from a register
  always_ff @(posedge core_clk) begin
    if (core_rst) weight_valid <= 1'b0;
    else          weight_valid <= weight_pop;
    {weight_bank, weight_entry, weight_data} <= weight_word;
  end

  // ==========================================================================
  // Bank writes in progress
  // ==========================================================================
  // A bank is written from its first word pushed until the core has taken
  // its last word. The words taken are counted in core_clk and seen here
  // through a Gray-coded synchronizer, so the count here is never ahead of
  // the core. At most 16 words wait, so a difference of 1 to 16 between the
  // bank's last push and the words taken means that word is still queued.
  logic [4:0] taken_binary;
  logic [4:0] taken_gray;
  logic [4:0] taken_seen;
  logic [4:0] taken;
  logic [4:0] pushed;
  logic [4:0] last_push [2];
  logic [4:0] queued [2];
  logic [1:0] bank_writing;

  always_ff @(posedge core_clk) begin
    if (core_rst || register_at_core) begin
      taken_binary <= '0;
      taken_gray   <= '0;
    end else if (weight_pop) begin
      taken_binary <= taken_binary + 1'b1;
      taken_gray   <= (taken_binary + 1'b1) ^ ((taken_binary + 1'b1) >> 1);
    end
  end

  sync_bit #(.WIDTH(5)) taken_sync (
    .clk (reg_clk),
    .rst (reg_rst || core_down),
    .d   (taken_gray),
    .q   (taken_seen)
  );

  assign taken = {taken_seen[4], ^taken_seen[4:3], ^taken_seen[4:2], ^taken_seen[4:1], ^taken_seen[4:0]};

  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_down) begin
      pushed       <= '0;
      last_push[0] <= '0;
      last_push[1] <= '0;
      bank_writing <= '0;
    end else begin
      if (weight_push) pushed <= pushed + 1'b1;
      for (int b = 0; b < 2; b++) begin
        if (weight_push && reg_addr[12] == b[0]) begin
          last_push[b]    <= pushed + 1'b1;
          bank_writing[b] <= 1'b1;
        end else if (queued[b] == 5'd0 || queued[b] > 5'd16) begin
          bank_writing[b] <= 1'b0;
        end
      end
    end
  end

  always_comb for (int b = 0; b < 2; b++) queued[b] = last_push[b] - taken;

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // Each source counts its events in its own domain, in a 4-bit Gray count
  // that only the power-up sets. One visit per cycle adds the steps of a
  // count since its last visit to its total, so every count is visited each
  // 32 cycles and up to 15 events between visits are all counted. A clear
  // stores each total as its baseline at its next visit, and reads subtract
  // the baseline, so nothing is cleared across a crossing.
  localparam int COUNTERS = 20;

  logic [4*COUNTERS-1:0] count_gray;
  logic [4*COUNTERS-1:0] count_seen;
  logic                  clear_counters;

  event_count sent_count (
    .clk (tx_clk), .rst (1'b0), .event_pulse (sent_complete), .gray (count_gray[3:0]));

  event_count incomplete_count (
    .clk (tx_clk), .rst (1'b0), .event_pulse (sent_incomplete), .gray (count_gray[7:4]));

  event_count dropped_count (
    .clk (tx_clk), .rst (1'b0), .event_pulse (tx_dropped), .gray (count_gray[11:8]));

  event_count reference_count (
    .clk (osc_clk), .rst (osc_rst), .event_pulse (reference_lost), .gray (count_gray[15:12]));

  for (genvar s = 0; s < 8; s++) begin : source_counts
    event_count window_count (
      .clk (link_clk), .rst (1'b0), .event_pulse (window_error[s]), .gray (count_gray[16 + 4 * s +: 4]));

    event_count frame_count (
      .clk (link_clk), .rst (1'b0), .event_pulse (frame_error[s]), .gray (count_gray[48 + 4 * s +: 4]));
  end

  sync_bit #(.WIDTH(4 * COUNTERS)) count_sync (
    .clk (reg_clk),
    .rst (reg_power_rst),
    .d   (count_gray),
    .q   (count_seen)
  );

  // Totals and baselines live in distributed RAM. The power-up sweeps both
  // to zero, and reads answer 0 while a sweep or a clear runs.
  logic [31:0] total [32];
  logic [31:0] baseline [32];
  logic [3:0]  last [COUNTERS];
  logic [4:0]  visit;
  logic        zeroing;
  logic [5:0]  storing;
  logic [31:0] visit_total;
  logic [3:0]  visit_gray;
  logic [3:0]  visit_binary;
  logic [3:0]  visit_last;
  logic [31:0] visit_next;
  logic        visit_used;

  assign visit_used   = visit < 5'(COUNTERS);
  assign visit_gray   = visit_used ? count_seen[4 * visit +: 4] : 4'd0;
  assign visit_binary = {visit_gray[3], ^visit_gray[3:2], ^visit_gray[3:1], ^visit_gray[3:0]};
  assign visit_last   = visit_used ? last[visit] : 4'd0;
  assign visit_total  = total[visit];
  assign visit_next   = zeroing ? 32'd0 : visit_total + 32'(4'(visit_binary - visit_last));

  always_ff @(posedge reg_clk) begin
    if (reg_power_rst) begin
      visit   <= '0;
      zeroing <= 1'b1;
      storing <= '0;
      for (int i = 0; i < COUNTERS; i++) last[i] <= '0;
    end else begin
      visit <= visit + 1'b1;
      if (visit == 5'd31) zeroing <= 1'b0;
      if (clear_counters) storing <= 6'd32;
      else if (storing != 6'd0) storing <= storing - 1'b1;
      if (visit_used) last[visit] <= visit_binary;
    end
  end

  always_ff @(posedge reg_clk) begin
    total[visit] <= visit_next;
    if (zeroing || storing != 6'd0) baseline[visit] <= visit_next;
  end

  // ==========================================================================
  // PHY management
  // ==========================================================================
  logic        mdio_write;
  logic        mdio_refused;
  logic [26:0] mdio_command;
  logic [15:0] mdio_data;
  logic        mdio_busy;
  logic        mdio_no_answer;
  logic        mdio_link_up;
  logic        mdio_poll_valid;

  mdio_master phy_management (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .command_valid   (mdio_write),
    .command         (reg_wdata[26:0]),
    .command_refused (mdio_refused),
    .poll_enable     (poll_enable),
    .poll_address    (poll_address),
    .read_data       (mdio_data),
    .busy            (mdio_busy),
    .no_answer       (mdio_no_answer),
    .link_up         (mdio_link_up),
    .poll_valid      (mdio_poll_valid),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio_in)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) mdio_command <= '0;
    else if (mdio_write && !mdio_refused) mdio_command <= reg_wdata[26:0];
  end

  // ==========================================================================
  // Bus decode
  // ==========================================================================
  logic       accept;
  logic       weight_window;
  logic [9:0] word;
  logic [1:0] status;
  logic [31:0] data;

  // a full weight FIFO holds the bus rather than refusing the write
  assign reg_ready     = !reg_rst && (weight_ready || core_down);
  assign accept        = reg_valid && reg_ready;
  assign weight_window = (reg_addr[19:16] == 4'h1) && (reg_addr[15:13] == 3'd0);
  assign word          = reg_addr[11:2];

  // event counter reads, the total less its baseline
  logic [4:0]  read_entry;
  logic [31:0] read_count;

  assign read_entry = 5'(word - 10'h010);
  assign read_count = (zeroing || storing != 6'd0) ? 32'd0 : total[read_entry] - baseline[read_entry];

  // Six times the offset index as shift and add, so that synthesis takes no
  // MULT18X18D away from the engines
  logic [5:0] offset_base;
  assign offset_base = {word[2:0], 2'b00} + {1'b0, word[2:0], 1'b0};

  assign weight_push = accept && reg_write && weight_window && !core_down &&
                       !bank_busy[reg_addr[12]] && weight_ready;

  always_comb begin
    status         = STATUS_OK;
    data           = '0;
    activation     = 1'b0;
    clear_counters = 1'b0;
    mdio_write     = 1'b0;

    if (weight_window) begin
      if (!reg_write || reg_addr[1:0] != 2'd0) status = STATUS_ERROR;
      else if (core_down) status = STATUS_ERROR;
      else if (bank_busy[reg_addr[12]]) status = STATUS_BUSY;
    end else if (reg_addr[19:12] != 8'd0 || reg_addr[1:0] != 2'd0) begin
      status = STATUS_ERROR;
    end else begin
      case (word)
        10'h000: begin
          data = IDENTITY;
          if (reg_write) status = STATUS_ERROR;
        end

        10'h001: begin
          data = {29'd0, hold_value};
          clear_counters = accept && reg_write && reg_wdata[8];
        end

        10'h002: begin
          data = {15'd0, applied_host, bank_busy, in_use_host, timebase_host,
                  core_down, tx_down, link_down, 1'b0, clock_host};
          if (reg_write) status = STATUS_ERROR;
        end

        10'h003: data = {24'd0, enable_value};
        10'h004: data = {24'd0, threshold_value};

        10'h005: begin
          data = {31'd0, bank_command};
          if (reg_write && link_down) status = STATUS_ERROR;
          else if (reg_write && bank_writing[reg_wdata[0]]) status = STATUS_BUSY;
          else activation = accept && reg_write;
        end

        10'h006: begin
          data = {16'd0, source_host};
          if (reg_write || link_down) status = STATUS_ERROR;
        end

        10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F: begin
          data = {26'd0, offset_value[offset_base +: 6]};
          if (reg_write && reg_wdata[5:0] > 6'(MAX_OFFSET)) status = STATUS_ERROR;
        end

        default: begin
          if (word >= 10'h010 && word < 10'(16 + COUNTERS)) begin
            data = read_count;
            if (reg_write) status = STATUS_ERROR;
          end else if (word >= 10'h024 && word < 10'h02C) begin
            data = {24'd0, gray_to_binary(code_gray_host[8 * 3'(word - 10'h024) +: 8])};
            if (reg_write || link_down) status = STATUS_ERROR;
          end else if (word >= 10'h030 && word < 10'h035) begin
            // port counters, whose value the framer puts in
            if (reg_write) status = STATUS_ERROR;
          end else if (word == 10'h038) begin
            data = {5'd0, mdio_command};
            if (reg_write && mdio_busy) status = STATUS_BUSY;
            else mdio_write = accept && reg_write;
          end else if (word == 10'h039) begin
            data = {12'd0, mdio_poll_valid, mdio_link_up, mdio_no_answer, mdio_busy, mdio_data};
            if (reg_write) status = STATUS_ERROR;
          end else if (word == 10'h03A) begin
            data = {23'd0, poll_enable, 3'd0, poll_address};
          end else begin
            status = STATUS_ERROR;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Register writes and response
  // ==========================================================================
  always_ff @(posedge reg_clk) begin
    if (accept && reg_write && status == STATUS_OK && !weight_window) begin
      case (word)
        10'h001: hold_value      <= reg_wdata[2:0];
        10'h003: enable_value    <= reg_wdata[7:0];
        10'h004: threshold_value <= reg_wdata[7:0];
        10'h005: bank_command    <= reg_wdata[0];
        10'h03A: {poll_enable, poll_address} <= {reg_wdata[8], reg_wdata[4:0]};
        10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F:
                 offset_value[offset_base +: 6] <= reg_wdata[5:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_resp_valid  <= 1'b0;
      reg_resp_data   <= '0;
      reg_resp_status <= STATUS_OK;
    end else begin
      reg_resp_valid  <= accept;
      reg_resp_data   <= (accept && !reg_write) ? data : 32'd0;
      reg_resp_status <= status;
    end
  end

endmodule
