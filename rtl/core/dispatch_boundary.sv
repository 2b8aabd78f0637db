// ============================================================================
// dispatch_boundary.sv : record links from the dispatcher to the pairs
// ============================================================================

module dispatch_boundary (
  input  logic                clk,
  input  logic                rst,

  // Stub table sweeps of the pairs
  input  logic [1:0]          sweeping,
  output logic                hold,

  // Dispatcher, lane n in bit n
  input  logic [3:0]          lane_valid,
  output logic [3:0]          lane_ready,
  input  logic [1:0]          rec_type,
  input  logic [149:0]        rec_data,

  // Record links, pair p carries lanes p and p + 2
  output logic [1:0]          link_valid,
  output logic [1:0][152:0]   link_data,
  input  logic [1:0]          link_credit,

  // Banks of the STARTs in the slice and in the link registers
  input  logic [1:0]          slice_bank_in_use,
  output logic [1:0]          bank_level
);

  logic [1:0] sweep_seen;
  logic [1:0] pair_ready;
  logic [1:0] link_bank_in_use;

  // Sweep levels, from reset on
  always_ff @(posedge clk) begin
    if (rst) sweep_seen <= 2'b11;
    else     sweep_seen <= sweeping;
  end

  assign hold = sweep_seen != 2'b00;

  // Links
  for (genvar p = 0; p < 2; p++) begin : link_gen
    boundary_send #(.WIDTH (153)) send (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (lane_valid[p] || lane_valid[p + 2]),
      .in_ready    (pair_ready[p]),
      .in_data     ({lane_valid[p + 2], rec_type, rec_data}),
      .link_valid  (link_valid[p]),
      .link_data   (link_data[p]),
      .link_credit (link_credit[p])
    );

    assign lane_ready[p]     = pair_ready[p];
    assign lane_ready[p + 2] = pair_ready[p];
  end

  // Bank levels
  logic [1:0] link_start;
  logic [1:0] link_bank;

  assign link_start = {link_valid[1] && link_data[1][151:150] == rouen_pkg::REC_START,
                       link_valid[0] && link_data[0][151:150] == rouen_pkg::REC_START};
  assign link_bank  = {link_data[1][16], link_data[0][16]};

  assign link_bank_in_use = {(link_start[0] && link_bank[0]) || (link_start[1] && link_bank[1]),
                             (link_start[0] && !link_bank[0]) || (link_start[1] && !link_bank[1])};

  always_ff @(posedge clk) begin
    if (rst) bank_level <= '0;
    else     bank_level <= slice_bank_in_use | link_bank_in_use;
  end

endmodule
