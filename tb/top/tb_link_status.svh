// ============================================================================
// tb_link_status.svh : code error counts, source status and phase moves
// ============================================================================

  // ==========================================================================
  // Addresses and timing
  // ==========================================================================
  localparam logic [19:0] REG_SOURCE_STATUS    = 20'h00018;
  localparam logic [19:0] REG_CODE_ERRORS_BASE = 20'h00090;

  localparam longint      STATUS_READ_PS       = 800000;
  localparam longint      COUNT_GUARD_PS       = 400000;

  // ==========================================================================
  // Reads of CODE_ERRORS and SOURCE_STATUS
  // ==========================================================================
  // With +link_counters the registers are read 0.8 us after t0 of event F and
  // of the last event, F given by +status_from=F or 0. With +phase_move=P
  // they are also read after t0 of events F + 2, F + 4 and F + 6, and each of
  // these reads is followed by a move of every lane to P ps later than the
  // case's phase, to P ps earlier and back. Between two reads a count must
  // grow by exactly the invalid groups sent on the source's three lanes, and
  // SOURCE_STATUS must show every enabled source aligned and none lost.
  int phase_move_ps = 0;
  int status_from   = 0;

  // Kept in the module, because Icarus fails on queues local to a process.
  int status_events [$];
  int phase_shifts [$];

  // Invalid groups that source s starts to send in [start_ps, end_ps). Wander
  // and phase moves are left out, because no group may lie near a read.
  function automatic int invalid_groups(input int s, input longint start_ps, input longint end_ps);
    longint when;
    int     count;
    count = 0;
    for (int n = 0; n < symbol_count; n++) begin
      when = ORIGIN_PS + phase_base_ps + s * phase_step_ps + n * SYMBOL_PS;
      if (when >= start_ps && when < end_ps) begin
        for (int l = 0; l < 3; l++) begin
          if (lane_symbols[n][36 * s + 12 * l + 10 -: 2] == 2'b01) count++;
        end
      end
    end
    return count;
  endfunction

  function automatic string phase_name(input int shift);
    if (shift < 0) return $sformatf("lanes %0d ps earlier", -shift);
    if (shift > 0) return $sformatf("lanes %0d ps later", shift);
    return "lanes at the case's phase";
  endfunction

  function automatic string source_list(input logic [7:0] mask);
    string text;
    text = "";
    for (int s = 0; s < 8; s++) begin
      if (mask[s] && text != "") text = {text, " "};
      if (mask[s]) text = {text, $sformatf("%0d", s)};
    end
    if (text == "") text = "none";
    return text;
  endfunction

  initial begin : link_status
    logic [63:0] item;
    logic [7:0]  enabled;
    logic [31:0] expected_status;
    logic [31:0] source_status;
    logic [31:0] data;
    logic [1:0]  status;
    logic        answered;
    logic [7:0]  counts [8];
    logic [7:0]  previous [8];
    int          grown;
    int          sent;
    int          k;
    int          last_k;
    longint      started;
    longint      last_end;
    string       where;

    wait (case_loaded);
    void'($value$plusargs("phase_move=%d", phase_move_ps));
    void'($value$plusargs("status_from=%d", status_from));
    if ($test$plusargs("link_counters") || phase_move_ps != 0) begin
      check(!host_path && action_count == 0,
            "link status: the reads need the register bus to themselves, without host path or timed actions");
      enabled = 8'hFF;
      for (int i = 0; i < setup_count; i++) begin
        item = setup_list[i];
        if (item[63:56] == SETUP_ENABLE) enabled = item[7:0];
      end
      expected_status = {24'd0, enabled};

      check(status_from + (phase_move_ps != 0 ? 8 : 1) <= event_count,
            $sformatf("link status: reads from event %0d need %0d events, the case has %0d", status_from,
                      status_from + (phase_move_ps != 0 ? 8 : 1), event_count));
      status_events.push_back(status_from);
      if (phase_move_ps != 0) begin
        status_events.push_back(status_from + 2);
        status_events.push_back(status_from + 4);
        status_events.push_back(status_from + 6);
        phase_shifts.push_back(phase_move_ps);
        phase_shifts.push_back(-phase_move_ps);
        phase_shifts.push_back(0);
      end
      if (event_count - 1 > status_events[status_events.size() - 1]) status_events.push_back(event_count - 1);

      last_end = -1;
      last_k   = -1;
      for (int r = 0; r < status_events.size(); r++) begin
        k = status_events[r];
        wait_until(event_grid(k) + STATUS_READ_PS);
        where   = $sformatf("the read after t0 of event %0d, %0s", k, phase_name(phase_shift_ps));
        started = $time;

        register_access(1'b0, REG_SOURCE_STATUS, 32'd0, status, source_status, answered);
        check(answered && status == 2'd0,
              $sformatf("SOURCE_STATUS at %0s: answered %0d status %0d", where, answered, status));
        for (int s = 0; s < 8; s++) begin
          register_access(1'b0, REG_CODE_ERRORS_BASE + 20'(4 * s), 32'd0, status, data, answered);
          check(answered && status == 2'd0,
                $sformatf("CODE_ERRORS%0d at %0s: answered %0d status %0d", s, where, answered, status));
          counts[s] = data[7:0];
        end

        note($sformatf("link status at %0s: SOURCE_STATUS %08h, CODE_ERRORS0 to 7 %0d %0d %0d %0d %0d %0d %0d %0d",
                       where, source_status, counts[0], counts[1], counts[2], counts[3], counts[4],
                       counts[5], counts[6], counts[7]));
        check(source_status === expected_status,
              $sformatf("SOURCE_STATUS at %0s: got %08h expected %08h, sources lost: %0s, not aligned: %0s",
                        where, source_status, expected_status, source_list(source_status[15:8]),
                        source_list(enabled & ~source_status[7:0])));

        // A group sent just before or during the reads may or may not be counted.
        for (int s = 0; s < 8; s++) begin
          sent = invalid_groups(s, started - COUNT_GUARD_PS, $time);
          check(sent == 0, $sformatf("link status: %0d invalid groups of source %0d sent within %0d ns of %0s",
                                     sent, s, COUNT_GUARD_PS / 1000, where));
          if (last_end >= 0) begin
            sent  = invalid_groups(s, last_end, started - COUNT_GUARD_PS);
            grown = 8'(counts[s] - previous[s]);
            check(grown == sent,
                  $sformatf("CODE_ERRORS%0d: grew by %0d from the read after t0 of event %0d to %0s, expected %0d, the invalid groups sent on its lanes",
                            s, grown, last_k, where, sent));
          end
          previous[s] = counts[s];
        end
        last_end = $time;
        last_k   = k;

        if (r >= 1 && r <= phase_shifts.size()) begin
          phase_shift_ps = phase_shifts[r - 1];
          note($sformatf("phase of every lane moved: %0s", phase_name(phase_shift_ps)));
        end
      end
    end
  end
