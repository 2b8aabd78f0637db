// ============================================================================
// edge_features.sv : four edge inputs of one edge
// ============================================================================

module edge_features (
  input  logic [35:0] features_l,   // phi0 [11:0], tanl [23:12], z0 [35:24]
  input  logic [35:0] features_x,
  input  logic [2:0]  count,
  output logic [47:0] edge_f
);

  logic [11:0] phi0_difference;
  logic [12:0] tanl_difference;
  logic [12:0] z0_difference;
  logic [11:0] phi0_magnitude;
  logic [11:0] tanl_magnitude;
  logic [11:0] z0_magnitude;
  logic [12:0] tanl_negated;
  logic [12:0] z0_negated;

  // The azimuth difference wraps into 12 bits, the others need 13
  assign phi0_difference = features_x[11:0] - features_l[11:0];
  assign tanl_difference = {features_x[23], features_x[23:12]} - {features_l[23], features_l[23:12]};
  assign z0_difference   = {features_x[35], features_x[35:24]} - {features_l[35], features_l[35:24]};

  assign tanl_negated = -tanl_difference;
  assign z0_negated   = -z0_difference;

  assign phi0_magnitude = !phi0_difference[11]           ? phi0_difference :
                          phi0_difference == 12'h800      ? 12'd2047 : -phi0_difference;
  assign tanl_magnitude = !tanl_difference[12]           ? (tanl_difference[11] ? 12'd2047 : tanl_difference[11:0]) :
                          tanl_negated[12:11] != 2'b00    ? 12'd2047 : tanl_negated[11:0];
  assign z0_magnitude   = !z0_difference[12]             ? (z0_difference[11] ? 12'd2047 : z0_difference[11:0]) :
                          z0_negated[12:11] != 2'b00      ? 12'd2047 : z0_negated[11:0];

  assign edge_f[11:0]  = {1'b0, count, 8'd0};
  assign edge_f[23:12] = phi0_magnitude;
  assign edge_f[35:24] = tanl_magnitude;
  assign edge_f[47:36] = z0_magnitude;

endmodule
