// ============================================================================
// clock_sequencer.sv : PLL, divider and domain reset sequence
// ============================================================================

module clock_sequencer #(
  parameter int PLL_RESET_CYCLES = 16,      // osc_clk cycles, assumed minimum PLL RST width
  parameter int LOCK_TIMEOUT     = 25000    // osc_clk cycles, 1 ms
) (
  input  logic osc_clk,
  input  logic osc_rst,

  input  logic reference_ok,
  input  logic link_locked,
  input  logic tx_locked,
  input  logic local_locked,
  input  logic link_aligned,
  input  logic tx_aligned,
  input  logic link_failed,
  input  logic tx_failed,
  input  logic [2:0] hold_reset,          // host request, link, tx, core

  output logic reference_pll_rst,         // PLL_LINK and PLL_TX
  output logic local_pll_rst,
  output logic align_enable,
  output logic link_reset_request,
  output logic tx_reset_request,
  output logic core_reset_request,
  output logic host_reset_request
);

  // ==========================================================================
  // Reference chain
  // ==========================================================================
  typedef enum logic [2:0] {
    REF_DOWN,
    REF_LOCK,
    REF_ALIGN,
    REF_LINK,
    REF_RUN
  } reference_state_t;

  reference_state_t reference_state;
  logic [14:0]      reference_count;
  logic             reference_chain_ok;

  assign reference_chain_ok = reference_ok && link_locked && tx_locked;

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      reference_state <= REF_DOWN;
      reference_count <= '0;
    end else begin
      reference_count <= reference_count + 1'b1;
      case (reference_state)
        // PLL_LINK and PLL_TX are held in reset while the reference is bad
        REF_DOWN: begin
          if (!reference_ok) reference_count <= '0;
          else if (32'(reference_count) >= PLL_RESET_CYCLES - 1) begin
            reference_state <= REF_LOCK;
            reference_count <= '0;
          end
        end

        REF_LOCK: begin
          if (!reference_ok || 32'(reference_count) == LOCK_TIMEOUT - 1) begin
            reference_state <= REF_DOWN;
            reference_count <= '0;
          end else if (link_locked && tx_locked) begin
            reference_state <= REF_ALIGN;
          end
        end

        REF_ALIGN: begin
          if (!reference_chain_ok || link_failed || tx_failed) begin
            reference_state <= REF_DOWN;
            reference_count <= '0;
          end else if (link_aligned && tx_aligned) begin
            reference_state <= REF_LINK;
          end
        end

        // link is released one cycle ahead of tx
        REF_LINK: begin
          if (!reference_chain_ok || !link_aligned || !tx_aligned) begin
            reference_state <= REF_DOWN;
            reference_count <= '0;
          end else begin
            reference_state <= REF_RUN;
          end
        end

        default: begin
          if (!reference_chain_ok || !link_aligned || !tx_aligned) begin
            reference_state <= REF_DOWN;
            reference_count <= '0;
          end
        end
      endcase
    end
  end


  // ==========================================================================
  // Local chain
  // ==========================================================================
  typedef enum logic [1:0] {
    LOCAL_DOWN,
    LOCAL_LOCK,
    LOCAL_CORE,
    LOCAL_RUN
  } local_state_t;

  local_state_t local_state;
  logic [14:0]  local_count;

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      local_state <= LOCAL_DOWN;
      local_count <= '0;
    end else begin
      local_count <= local_count + 1'b1;
      case (local_state)
        LOCAL_DOWN: if (32'(local_count) >= PLL_RESET_CYCLES - 1) begin
          local_state <= LOCAL_LOCK;
          local_count <= '0;
        end

        LOCAL_LOCK: begin
          if (local_locked) begin
            local_state <= LOCAL_CORE;
          end else if (32'(local_count) == LOCK_TIMEOUT - 1) begin
            local_state <= LOCAL_DOWN;
            local_count <= '0;
          end
        end

        // core is released one cycle ahead of the host port
        LOCAL_CORE: begin
          if (!local_locked) begin
            local_state <= LOCAL_DOWN;
            local_count <= '0;
          end else begin
            local_state <= LOCAL_RUN;
          end
        end

        default: if (!local_locked) begin
          local_state <= LOCAL_DOWN;
          local_count <= '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Registered outputs
  // ==========================================================================
  // The requests drive asynchronous reset inputs, so they must not glitch.
  always_ff @(posedge osc_clk) begin
    reference_pll_rst  <= osc_rst || (reference_state == REF_DOWN);
    align_enable       <= !osc_rst && (reference_state == REF_ALIGN || reference_state == REF_LINK ||
                                        reference_state == REF_RUN);
    link_reset_request <= osc_rst || hold_reset[0] ||
                          !(reference_state == REF_LINK || reference_state == REF_RUN);
    tx_reset_request   <= osc_rst || hold_reset[1] || (reference_state != REF_RUN);
    local_pll_rst      <= osc_rst || (local_state == LOCAL_DOWN);
    core_reset_request <= osc_rst || hold_reset[2] ||
                          !(local_state == LOCAL_CORE || local_state == LOCAL_RUN);
    host_reset_request <= osc_rst || (local_state != LOCAL_RUN);
  end

endmodule
