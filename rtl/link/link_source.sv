// ============================================================================
// link_source.sv : three lanes of one source, scan, deskew and frames
// ============================================================================

module link_source #(
  parameter int SOURCE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         io_rst,
  input  logic         eclk,
  input  logic [2:0]   pins,

  input  logic         enable,
  input  logic         offset_half,
  input  logic         period,

  // Timebase
  input  logic         t0,
  input  logic         acquire,
  input  logic         sof_open,
  input  logic         sof_early,
  input  logic         deadline_open,
  input  logic         window_open,
  input  logic         close,
  input  logic         record_block,
  input  logic         record_open,

  // Frame events at the collection input
  output logic         ready,
  output logic         sof,
  output logic [3:0]   sof_lag,
  output logic         sof_advance,

  // Event flags
  output logic         present,
  output logic         late,
  output logic         lost,
  output logic         error,
  output logic         truncation,
  output logic [7:0]   missing,

  // Status
  output logic         aligned,
  output logic         lost_next,
  output logic         window_error_pulse,
  output logic         frame_error_pulse,
  output logic [7:0]   code_error_gray,

  // Candidate holding register
  output logic         hold_valid,
  output logic [149:0] hold_record,
  input  logic         hold_taken
);

  import rouen_pkg::*;

  localparam int HUNT_CYCLES   = 400;
  localparam int WINDOW_CYCLES = 200;
  localparam int STEP_CYCLES   = 32;
  localparam int SET_CYCLES    = 256;
  localparam int WAIT_CYCLES   = 1023;

  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_SOF  = 8'hFB;
  localparam logic [7:0] K_EOF  = 8'hFD;

  typedef enum logic [3:0] {
    S_OFF,
    S_LOAD,
    S_HUNT,
    S_WINDOW,
    S_MOVE,
    S_DECIDE,
    S_SET_LOAD,
    S_SET_MOVE,
    S_FINAL,
    S_DESKEW,
    S_PROVE,
    S_READY,
    S_JOINED
  } state_t;

  state_t     state;
  logic [9:0] timer;
  logic [2:0] step;
  logic       delay_load;
  logic [2:0] delay_move;
  logic [2:0] hunt;
  logic       monitor;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [2:0]  code_valid;
  logic [29:0] code;
  logic [2:0]  symbol_valid;
  logic [23:0] symbol_data;
  logic [2:0]  symbol_control;
  logic [2:0]  symbol_error;
  logic [2:0]  lane_first_half;
  logic [2:0]  lane_aligned;
  logic [2:0]  lane_lost;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    link_lane lane (
      .clk            (clk),
      .rst            (rst),
      .io_rst         (io_rst),
      .eclk           (eclk),
      .pin            (pins[l]),
      .delay_load     (delay_load),
      .delay_move     (delay_move[l]),
      .hunt           (hunt[l]),
      .monitor        (monitor),
      .period         (period),
      .code_valid     (code_valid[l]),
      .code           (code[10*l +: 10]),
      .symbol_valid   (symbol_valid[l]),
      .symbol_data    (symbol_data[8*l +: 8]),
      .symbol_control (symbol_control[l]),
      .symbol_error   (symbol_error[l]),
      .first_half     (lane_first_half[l]),
      .aligned        (lane_aligned[l]),
      .lost           (lane_lost[l])
    );
  end

  link_decoder decoder (
    .clk            (clk),
    .rst            (rst),
    .code_valid     (code_valid),
    .code           (code),
    .symbol_valid   (symbol_valid),
    .symbol_data    (symbol_data),
    .symbol_control (symbol_control),
    .symbol_error   (symbol_error)
  );

  // ==========================================================================
  // Delay scan bookkeeping
  // ==========================================================================
  // Each lane keeps the longest run of good steps. The centre of the run is
  // 16 * start + 8 * (length - 1) taps. A lane hunts for the comma again
  // only after a bad step, so a move across a bit edge leaves the next
  // step misframed and bad, and no good run spans an edge.
  logic [2:0] window_bad;
  logic [2:0] window_idle;
  logic [2:0] run_start  [3];
  logic [3:0] run_length [3];
  logic [2:0] best_start [3];
  logic [3:0] best_length[3];
  logic [6:0] centre     [3];
  logic       scan_failed;

  logic [2:0] scan_failed_lane;

  for (genvar l = 0; l < 3; l++) begin : g_centre
    assign centre[l]           = {best_start[l], 4'd0} + {best_length[l][2:0] - 3'd1, 3'd0};
    assign scan_failed_lane[l] = (best_length[l] == 4'd0);
  end

  assign scan_failed = |scan_failed_lane;

  // ==========================================================================
  // Deskew queues
  // ==========================================================================
  logic       queue_flush;
  logic [2:0] queue_pop;
  logic [2:0] queue_filled;
  logic [9:0] queue_head [3];
  logic [2:0] queue_overflow;
  logic [2:0] head_sof;
  logic       heads_sof;
  logic       all_filled;
  logic       pop;

  for (genvar l = 0; l < 3; l++) begin : g_queue
    link_deskew queue (
      .clk          (clk),
      .flush        (queue_flush),
      .write        (symbol_valid[l]),
      .write_symbol ({symbol_error[l], symbol_control[l], symbol_data[8*l +: 8]}),
      .pop          (queue_pop[l]),
      .filled       (queue_filled[l]),
      .head         (queue_head[l]),
      .overflow     (queue_overflow[l])
    );

    assign head_sof[l] = queue_filled[l] && (queue_head[l] == {2'b01, K_SOF});
  end

  assign all_filled = &queue_filled;
  assign heads_sof  = &head_sof;

  // While deskewing, the queue heads are judged in one cycle and popped in
  // the next, on alternate cycles, so the heads cannot change in between
  logic       deskew_turn;
  logic       deskew_align;
  logic [2:0] deskew_drop;

  always_ff @(posedge clk) begin
    if (state != S_DESKEW || (|queue_overflow)) begin
      deskew_turn  <= 1'b0;
      deskew_align <= 1'b0;
      deskew_drop  <= 3'b000;
    end else begin
      deskew_turn  <= !deskew_turn;
      deskew_align <= !deskew_turn && heads_sof;
      deskew_drop  <= {3{!deskew_turn}} & queue_filled & ~head_sof;
    end
  end

  always_comb begin
    queue_flush = 1'b1;
    pop         = 1'b0;
    queue_pop   = 3'b000;
    case (state)
      S_DESKEW: begin
        queue_flush = |queue_overflow;
        pop         = deskew_align;
        queue_pop   = deskew_align ? 3'b111 : deskew_drop;
      end
      S_PROVE, S_READY, S_JOINED: begin
        queue_flush = 1'b0;
        pop         = all_filled;
        queue_pop   = {3{all_filled}};
      end
      default: ;
    endcase
  end

  logic       popped;
  logic [9:0] popped_symbol [3];

  always_ff @(posedge clk) begin
    popped <= !rst && pop;
    for (int l = 0; l < 3; l++) popped_symbol[l] <= queue_head[l];
  end

  // ==========================================================================
  // Frame parser
  // ==========================================================================
  // The EOF is expected after H1 candidates even when H1 is above 8, and
  // candidates past the eighth are read and discarded. A frame whose H1
  // is not clean on all lanes is dropped up to its EOF.
  typedef enum logic [2:0] {
    P_IDLE,
    P_HEAD0,
    P_HEAD1,
    P_DATA,
    P_TAIL,
    P_DROP
  } parse_t;

  parse_t      parse;
  logic [7:0]  count;
  logic [7:0]  position;
  logic [2:0]  byte_index;
  logic        candidate_bad;
  logic        frame_bad;
  logic [47:0] lane_bits [3];

  logic        any_error;
  logic        is_data;
  logic        is_sof;
  logic        is_eof;
  logic        is_idle;
  logic        headers_agree;
  logic        last_candidate;

  logic [2:0]  control_clean;
  logic [2:0]  lane_sof;
  logic [2:0]  lane_eof;
  logic [2:0]  lane_idle;
  logic [2:0]  lane_error;

  for (genvar l = 0; l < 3; l++) begin : g_class
    assign lane_error[l]    = popped_symbol[l][9];
    assign control_clean[l] = popped_symbol[l][8] && !popped_symbol[l][9];
    assign lane_sof[l]      = control_clean[l] && (popped_symbol[l][7:0] == K_SOF);
    assign lane_eof[l]      = control_clean[l] && (popped_symbol[l][7:0] == K_EOF);
    assign lane_idle[l]     = control_clean[l] && (popped_symbol[l][7:0] == K_IDLE);
  end

  assign any_error      = |lane_error;
  assign is_data        = any_error || (control_clean == 3'b000);
  assign is_sof         = !any_error && (&lane_sof);
  assign is_eof         = !any_error && (&lane_eof);
  assign is_idle        = !any_error && (&lane_idle);
  assign headers_agree  = (popped_symbol[0][7:0] == popped_symbol[1][7:0]) &&
                          (popped_symbol[0][7:0] == popped_symbol[2][7:0]);
  assign last_candidate = (position + 8'd1 == count);

  // Registered parser events form the collection input
  logic       sof_event;
  logic       candidate_event;
  logic       frame_error_event;
  logic       truncation_event;
  logic       good_frame_event;
  logic       header_event;
  logic [7:0] header_missing;
  logic       candidate_drop_event;
  logic       deskew_fault;
  logic [2:0] candidate_position;
  logic       owes;

  always_ff @(posedge clk) begin
    sof_event         <= 1'b0;
    candidate_event   <= 1'b0;
    frame_error_event <= 1'b0;
    truncation_event  <= 1'b0;
    good_frame_event  <= 1'b0;
    header_event      <= 1'b0;
    candidate_drop_event <= 1'b0;
    deskew_fault      <= 1'b0;

    if (rst || !monitor) begin
      parse <= P_IDLE;
    end else if (popped) begin
      // every code error inside a frame sets the error bit
      if (any_error && (parse != P_IDLE)) begin
        frame_error_event <= 1'b1;
        frame_bad         <= 1'b1;
      end

      if (is_sof) begin
        if (parse != P_IDLE) frame_error_event <= 1'b1;
        sof_event <= 1'b1;
        frame_bad <= 1'b0;
        parse     <= P_HEAD0;
      end else if (!is_data && !is_eof && !is_idle) begin
        deskew_fault <= 1'b1;
        parse        <= P_IDLE;
      end else begin
        case (parse)
          P_HEAD0: begin
            if (is_data) begin
              parse <= P_HEAD1;
            end else begin
              frame_error_event <= 1'b1;
              parse             <= P_IDLE;
            end
          end

          P_HEAD1: begin
            if (!is_data) begin
              frame_error_event <= 1'b1;
              parse             <= P_IDLE;
            end else if (any_error || !headers_agree) begin
              frame_error_event <= 1'b1;
              frame_bad         <= 1'b1;
              parse             <= P_DROP;
            end else begin
              count            <= popped_symbol[0][7:0];
              truncation_event <= (popped_symbol[0][7:0] > 8'd8);
              header_event     <= 1'b1;
              header_missing   <= (popped_symbol[0][7:0] > 8'd8) ? 8'h00 : 8'hFF << popped_symbol[0][3:0];
              position         <= 8'd0;
              byte_index       <= 3'd0;
              candidate_bad    <= 1'b0;
              if (popped_symbol[0][7:0] == 8'd0) parse <= P_TAIL;
              else parse <= P_DATA;
            end
          end

          P_DATA: begin
            if (!is_data) begin
              frame_error_event <= 1'b1;
              parse             <= P_IDLE;
            end else if (byte_index == 3'd5) begin
              if (position < 8'd8) begin
                if (candidate_bad || any_error) begin
                  frame_error_event    <= 1'b1;
                  candidate_drop_event <= 1'b1;
                end else begin
                  candidate_event <= 1'b1;
                end
              end
              candidate_position <= position[2:0];
              position           <= position + 8'd1;
              byte_index         <= 3'd0;
              candidate_bad      <= 1'b0;
              if (last_candidate) parse <= P_TAIL;
            end else begin
              candidate_bad <= candidate_bad || any_error;
              byte_index    <= byte_index + 3'd1;
            end
          end

          P_TAIL: begin
            if (is_eof) good_frame_event <= !frame_bad;
            else frame_error_event <= 1'b1;
            parse <= P_IDLE;
          end

          P_DROP: begin
            if (!is_data) parse <= P_IDLE;
          end

          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (popped && is_data && (parse == P_DATA) && (position < 8'd8)) begin
      for (int l = 0; l < 3; l++) lane_bits[l] <= {popped_symbol[l][7:0], lane_bits[l][47:8]};
    end
  end

  // Announced candidates up to 8 still due
  assign owes = (parse == P_HEAD0) || (parse == P_HEAD1) || ((parse == P_DATA) && (position < 8'd8));

  // ==========================================================================
  // Start-of-frame lag
  // ==========================================================================
  // sof_event waits in the deskew queues for the latest lane. In its cycle
  // sof_lag holds the cycles by which the first lane decoded the SOF ahead
  // of the latest one. One is added when the offset register dropped half a
  // cycle and the first SOF group ended in the first half of its word,
  // because the same group half a cycle earlier would have ended in the
  // cycle before. The count starts at -2, so that the 3 cycles of queue and
  // parser behind the latest lane drop out.
  //
  // t0 stands for a whole cycle of pin arrivals, and the header is sent a
  // cycle earlier when the nominal start lies in the earlier half of it,
  // so the latency from the pins spans one cycle centred on 12 us instead
  // of reaching a cycle past it. sof_advance marks such a start.
  localparam logic [3:0] LAG_START = 4'hE;
  localparam logic [3:0] LAG_LIMIT = 4'd10;

  logic [2:0] lane_sof_decoded;
  logic       first_early;
  logic       half_late;
  logic       lag_running;

  // Of the control symbols that the decoder gives, only K27.7 has bit 1
  // set. A SOF with a disparity error starts a count that runs out.
  for (genvar l = 0; l < 3; l++) begin : g_sof_decoded
    assign lane_sof_decoded[l] = symbol_valid[l] && symbol_control[l] && symbol_data[8*l + 1];
  end

  assign first_early = |(lane_sof_decoded & lane_first_half);
  assign half_late   = offset_half && first_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_running <= 1'b0;
    end else if (!lag_running) begin
      if (|lane_sof_decoded) begin
        lag_running <= 1'b1;
        sof_lag     <= LAG_START + 4'(half_late);
        sof_advance <= offset_half ^ first_early;
      end
    end else begin
      sof_lag <= sof_lag + 4'd1;
      if (sof_event || (sof_lag == LAG_LIMIT)) lag_running <= 1'b0;
    end
  end

  // ==========================================================================
  // Link state
  // ==========================================================================
  logic all_aligned;
  logic fault;

  assign all_aligned = &lane_aligned;
  assign fault       = (|lane_lost) || deskew_fault ||
                       (((state == S_PROVE) || (state == S_READY) || (state == S_JOINED)) &&
                        (|queue_overflow));

  always_ff @(posedge clk) begin
    delay_load <= 1'b0;
    delay_move <= 3'b000;
    hunt       <= 3'b000;

    if (rst || !enable) begin
      state <= S_OFF;
      timer <= 10'd0;
    end else if (monitor && fault) begin
      state <= S_LOAD;
    end else begin
      timer <= timer + 10'd1;
      case (state)
        S_OFF: state <= S_LOAD;

        S_LOAD: begin
          delay_load <= 1'b1;
          hunt       <= 3'b111;
          step       <= 3'd0;
          timer      <= 10'd0;
          state      <= S_HUNT;
          for (int l = 0; l < 3; l++) begin
            run_length[l]  <= 4'd0;
            best_length[l] <= 4'd0;
          end
        end

        S_HUNT: begin
          if ((all_aligned && (timer >= 10'd16)) || (timer == 10'(HUNT_CYCLES - 1))) begin
            window_bad  <= ~lane_aligned;
            window_idle <= 3'b000;
            timer       <= 10'd0;
            state       <= S_WINDOW;
          end
        end

        S_WINDOW: begin
          for (int l = 0; l < 3; l++) begin
            if (!lane_aligned[l] || (symbol_valid[l] && symbol_error[l])) window_bad[l] <= 1'b1;
            if (symbol_valid[l] && symbol_control[l] && (symbol_data[8*l +: 8] == K_IDLE)) window_idle[l] <= 1'b1;
          end
          if (timer == 10'(WINDOW_CYCLES - 1)) begin
            for (int l = 0; l < 3; l++) begin
              if (!window_bad[l] && window_idle[l]) begin
                run_length[l] <= run_length[l] + 4'd1;
                if (run_length[l] == 4'd0) run_start[l] <= step;
                if (run_length[l] + 4'd1 > best_length[l]) begin
                  best_length[l] <= run_length[l] + 4'd1;
                  best_start[l]  <= (run_length[l] == 4'd0) ? step : run_start[l];
                end
              end else begin
                run_length[l] <= 4'd0;
              end
            end
            timer <= 10'd0;
            if (step == 3'd7) state <= S_DECIDE;
            else state <= S_MOVE;
          end
        end

        S_MOVE: begin
          delay_move <= {3{timer[0]}};
          if (timer == 10'(STEP_CYCLES - 1)) begin
            for (int l = 0; l < 3; l++) hunt[l] <= (run_length[l] == 4'd0);
            step  <= step + 3'd1;
            timer <= 10'd0;
            state <= S_HUNT;
          end
        end

        S_DECIDE: begin
          if (scan_failed) state <= S_LOAD;
          else state <= S_SET_LOAD;
        end

        S_SET_LOAD: begin
          delay_load <= 1'b1;
          timer      <= 10'd0;
          state      <= S_SET_MOVE;
        end

        S_SET_MOVE: begin
          for (int l = 0; l < 3; l++) delay_move[l] <= timer[0] && (timer[7:1] < centre[l]);
          if (timer == 10'(SET_CYCLES - 1)) begin
            hunt  <= 3'b111;
            timer <= 10'd0;
            state <= S_FINAL;
          end
        end

        S_FINAL: begin
          if (all_aligned && (timer >= 10'd16)) begin
            timer <= 10'd0;
            state <= S_DESKEW;
          end else if (timer == 10'(HUNT_CYCLES - 1)) begin
            state <= S_LOAD;
          end
        end

        S_DESKEW: begin
          if (deskew_align) begin
            timer <= 10'd0;
            state <= S_PROVE;
          end else if (timer == 10'(WAIT_CYCLES)) begin
            state <= S_LOAD;
          end
        end

        S_PROVE: begin
          if (good_frame_event) state <= S_READY;
          else if (timer == 10'(WAIT_CYCLES)) state <= S_LOAD;
        end

        S_READY: if (t0) state <= S_JOINED;

        default: ;
      endcase
    end
  end

  assign monitor   = (state == S_DESKEW) || (state == S_PROVE) || (state == S_READY) ||
                     (state == S_JOINED);
  assign ready     = (state == S_READY);
  assign aligned   = (state == S_PROVE) || (state == S_READY) || (state == S_JOINED);
  assign lost_next = enable && !((state == S_READY) || (state == S_JOINED));
  assign sof       = sof_event;

  // ==========================================================================
  // Event collection
  // ==========================================================================
  logic member;
  logic joined;
  logic frame_taken;
  logic frame_current;
  logic window_error_taken;
  logic sof_accept;
  logic candidate_accept;
  logic error_set;

  logic sof_last;
  logic early_pending;

  assign joined = (state == S_JOINED);
  assign member = joined || ((state == S_READY) && t0);

  // The timebase is taken one cycle after the SOF that starts it, so that
  // SOF is accepted from its delayed copy. A SOF seen just before t0 waits
  // for it in early_pending.
  always_ff @(posedge clk) sof_last <= sof_event;

  assign sof_accept = member && ((sof_event && sof_open && (deadline_open || acquire) && (t0 || !frame_taken)) ||
                                 (acquire && sof_last) || (t0 && early_pending));

  // Candidates of an event that is not written to the core are not taken,
  // and do not set the error bit
  assign candidate_accept = candidate_event && frame_current && window_open && joined &&
                            record_open && !record_block;

  assign error_set = member && window_open && frame_current &&
                     (frame_error_event ||
                      (candidate_event && record_open && (record_block || hold_valid)));

  assign late = enable && joined && (!frame_taken || (frame_current && owes));

  always_ff @(posedge clk) begin
    window_error_pulse <= 1'b0;
    frame_error_pulse  <= 1'b0;

    if (rst) begin
      present            <= 1'b0;
      lost               <= 1'b0;
      error              <= 1'b0;
      truncation         <= 1'b0;
      frame_taken        <= 1'b0;
      frame_current      <= 1'b0;
      window_error_taken <= 1'b0;
      early_pending      <= 1'b0;
    end else begin
      if (t0 || !(joined || ready)) early_pending <= 1'b0;

      if (t0) begin
        present            <= 1'b0;
        error              <= 1'b0;
        truncation         <= 1'b0;
        frame_taken        <= 1'b0;
        window_error_taken <= 1'b0;
        lost               <= enable && !member;
      end

      if (close || !joined) frame_current <= 1'b0;

      if (sof_accept) begin
        present       <= 1'b1;
        frame_taken   <= 1'b1;
        frame_current <= 1'b1;
      end else if (sof_event && sof_early && (joined || ready)) begin
        frame_current <= 1'b0;
        early_pending <= 1'b1;
      end else if (sof_event) begin
        frame_current <= 1'b0;
        if (member && (t0 || !window_error_taken)) begin
          window_error_pulse <= 1'b1;
          window_error_taken <= 1'b1;
        end
      end

      if (truncation_event && frame_current && window_open) truncation <= 1'b1;

      if (error_set) begin
        error             <= 1'b1;
        frame_error_pulse <= t0 || !error;
      end
    end
  end

  // ==========================================================================
  // Positions that will not arrive
  // ==========================================================================
  // The mask only grows within an event. A position taken into the holding
  // register is never reported, because its record is still to come.
  logic [7:0] given_up;
  logic [7:0] loaded;
  logic       load;
  logic       gone_all;

  assign load     = candidate_accept && !hold_valid;
  assign gone_all = !joined || (!frame_taken && !deadline_open) ||
                    (frame_taken && !frame_current) || (frame_current && (parse == P_IDLE || parse == P_DROP));

  always_ff @(posedge clk) begin
    if (rst || t0) begin
      given_up <= 8'd0;
      loaded   <= 8'd0;
    end else begin
      if (gone_all) given_up <= 8'hFF;
      else if (header_event && frame_current) given_up <= given_up | header_missing;
      if ((candidate_event && !load) || candidate_drop_event) given_up[candidate_position] <= 1'b1;
      if (load) loaded[candidate_position] <= 1'b1;
    end
  end

  assign missing = given_up & ~loaded;

  // ==========================================================================
  // Code error count
  // ==========================================================================
  // Groups with a code error, up to one a lane in a cycle, counted from the
  // deskew on. The count wraps and leaves in Gray code, and it steps at most
  // once a cycle from a pending count, so the register block can sample it
  // with a plain synchronizer. A lane is lost after 8 code errors in a
  // period, which keeps a burst across a period boundary below 12 pending.
  logic [1:0] code_error_new;
  logic [3:0] code_error_pending;
  logic [7:0] code_error_count;
  logic [7:0] code_error_next;

  assign code_error_new  = 2'(monitor && symbol_valid[0] && symbol_error[0]) +
                           2'(monitor && symbol_valid[1] && symbol_error[1]) +
                           2'(monitor && symbol_valid[2] && symbol_error[2]);
  assign code_error_next = code_error_count + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_error_pending <= 4'd0;
      code_error_count   <= 8'd0;
      code_error_gray    <= 8'd0;
    end else begin
      code_error_pending <= code_error_pending + 4'(code_error_new) - 4'(code_error_pending != 4'd0);
      if (code_error_pending != 4'd0) begin
        code_error_count <= code_error_next;
        code_error_gray  <= code_error_next ^ (code_error_next >> 1);
      end
    end
  end

  // ==========================================================================
  // Candidate holding register
  // ==========================================================================
  // Candidates of one source are 15 cycles apart and the queue takes a held
  // one within 10, so a candidate that finds the register full is dropped
  // and flagged. The load does not wait for the queue, which keeps the
  // arbitration out of the 144-bit load enable.
  always_ff @(posedge clk) begin
    if (rst) hold_valid <= 1'b0;
    else if (candidate_accept && !hold_valid) hold_valid <= 1'b1;
    else if (hold_taken) hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (candidate_accept && !hold_valid)
      hold_record <= {3'(candidate_position), 3'(SOURCE), lane_bits[2], lane_bits[1], lane_bits[0]};
  end

endmodule
