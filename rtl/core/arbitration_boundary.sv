// ============================================================================
// arbitration_boundary.sv : arbitration unit with the registers of its region
// ============================================================================

module arbitration_boundary (
  input  logic         clk,
  input  logic         rst,

  // Scores of the lane's engine
  input  logic [1:0]   score_valid,
  input  logic [11:0]  score_slot,
  input  logic [15:0]  score_value,
  input  logic         done_valid,
  input  logic [59:0]  done_info,

  // Event record of the lane, in the builder pair
  input  logic [15:0]  record_threshold,
  input  logic [19:0]  record_age,
  output logic         score_buffer,
  output logic [11:0]  label_read_slot,
  input  logic [11:0]  label_read_label,
  output logic         record_release,
  output logic         record_release_buffer,

  // Scores toward the result buffer, registered in the unit
  output logic [1:0]   score_out_valid,
  output logic [11:0]  score_out_slot,
  output logic [15:0]  score_out_value,
  output logic         score_out_buffer,

  // Commit of the kept list, registered in the unit
  output logic         commit_request,
  input  logic         commit_grant,
  output logic         commit_valid,
  output logic [1:0]   commit_index,
  output logic [63:0]  commit_word,
  output logic [15:0]  commit_event,
  output logic         commit_last,
  output logic         commit_drop
);

  // The label of a score comes back 3 cycles after its request: one
  // register in the pair on the way in, one on the way out and the entry
  // register here. The scores and done wait as long, so the unit sees
  // each score with its label in the same cycle, as without the regions.
  localparam int LABEL_DELAY = 3;

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  logic [1:0]  valid_seen;
  logic [11:0] slot_seen;
  logic [15:0] score_seen;
  logic        done_seen;
  logic [59:0] info_seen;
  logic [59:0] held_info;
  logic [15:0] threshold_seen;
  logic [19:0] age_seen;
  logic [11:0] label_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_seen <= '0;
      done_seen  <= 1'b0;
    end else begin
      valid_seen <= score_valid;
      done_seen  <= done_valid;
    end
    slot_seen      <= score_slot;
    score_seen     <= score_value;
    info_seen      <= done_info;
    threshold_seen <= record_threshold;
    age_seen       <= record_age;
    label_seen     <= label_read_label;
    if (done_seen) held_info <= info_seen;
  end

  assign label_read_slot = slot_seen;

  // ==========================================================================
  // Scores and done, delayed to meet their labels
  // ==========================================================================
  logic [1:0]  delay_valid [LABEL_DELAY];
  logic [11:0] delay_slot [LABEL_DELAY];
  logic [15:0] delay_score [LABEL_DELAY];
  logic        delay_done [LABEL_DELAY];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LABEL_DELAY; k++) begin
      if (rst) begin
        delay_valid[k] <= '0;
        delay_done[k]  <= 1'b0;
      end else begin
        delay_valid[k] <= k == 0 ? valid_seen : delay_valid[k - 1];
        delay_done[k]  <= k == 0 ? done_seen : delay_done[k - 1];
      end
      delay_slot[k]  <= k == 0 ? slot_seen : delay_slot[k - 1];
      delay_score[k] <= k == 0 ? score_seen : delay_score[k - 1];
    end
  end

  // The age arrives a cycle late, and the commit check needs the current one
  logic [19:0] age_now;

  for (genvar b = 0; b < 2; b++) begin : age_gen
    assign age_now[10*b +: 10] = age_seen[10*b +: 10] == 10'd1023 ? 10'd1023 : age_seen[10*b +: 10] + 1'b1;
  end

  // ==========================================================================
  // Arbitration unit
  // ==========================================================================
  arbitration unit (
    .clk                   (clk),
    .rst                   (rst),
    .score_valid           (delay_valid[LABEL_DELAY - 1]),
    .score_slot            (delay_slot[LABEL_DELAY - 1]),
    .score_value           (delay_score[LABEL_DELAY - 1]),
    .done_valid            (delay_done[LABEL_DELAY - 1]),
    .done_info             (held_info),
    .record_threshold      (threshold_seen),
    .record_age            (age_now),
    .score_buffer          (score_buffer),
    .label_read_slot       (),
    .label_read_label      (label_seen),
    .record_release        (record_release),
    .record_release_buffer (record_release_buffer),
    .score_out_valid       (score_out_valid),
    .score_out_slot        (score_out_slot),
    .score_out_value       (score_out_value),
    .score_out_buffer      (score_out_buffer),
    .commit_request        (commit_request),
    .commit_grant          (commit_grant),
    .commit_valid          (commit_valid),
    .commit_index          (commit_index),
    .commit_word           (commit_word),
    .commit_event          (commit_event),
    .commit_last           (commit_last),
    .commit_drop           (commit_drop)
  );

endmodule
