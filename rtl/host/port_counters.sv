// ============================================================================
// port_counters.sv : host port event counters in distributed RAM
// ============================================================================

module port_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [5:0]  event_pulse,    // frames, FCS errors, requests, sent, two drop sources
  input  logic [2:0]  read_index,
  output logic [31:0] read_value
);

  logic [31:0] count [8];
  logic [5:0]  pending;
  logic [5:0]  pick;
  logic        busy;
  logic        sweeping;
  logic [2:0]  index;

  // lowest pending event first; both drop sources count in entry 4
  always_comb begin
    pick = 6'd0;
    for (int i = 5; i >= 0; i--) if (pending[i]) pick = 6'd1 << i;
  end

  function automatic logic [2:0] entry(input logic [5:0] one_hot);
    case (one_hot)
      6'b000001: return 3'd0;
      6'b000010: return 3'd1;
      6'b000100: return 3'd2;
      6'b001000: return 3'd3;
      default:   return 3'd4;
    endcase
  endfunction

  // A clear sweeps the eight entries with the increment address, and events
  // wait meanwhile. The engine reads through a second port, so its address
  // stays out of the increment path.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending  <= '0;
      busy     <= 1'b0;
      sweeping <= 1'b1;
      index    <= '0;
    end else if (sweeping) begin
      pending  <= pending | event_pulse;
      index    <= index + 1'b1;
      sweeping <= (index != 3'd7);
    end else begin
      busy    <= (pick != 6'd0);
      index   <= entry(pick);
      pending <= (pending & ~pick) | event_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) count[index] <= '0;
    else if (busy) count[index] <= count[index] + 1'b1;
  end

  assign read_value = count[read_index];

endmodule
