// ============================================================================
// node_features.sv : eight node inputs of one candidate
// ============================================================================

module node_features (
  input  logic [139:0] candidate,
  output logic [95:0]  node_x
);

  logic [13:0] stub [6];
  logic [2:0]  stub_count;
  logic [11:0] invpt;
  logic [11:0] phi0;
  logic [11:0] tanl;
  logic [11:0] z0;
  logic [3:0]  chi2;
  logic [3:0]  quality;
  logic [11:0] invpt_magnitude;

  // Fields of the track word
  assign invpt   = candidate[95:84];
  assign phi0    = candidate[107:96];
  assign tanl    = candidate[119:108];
  assign z0      = candidate[131:120];
  assign chi2    = candidate[135:132];
  assign quality = candidate[139:136];

  // Stubs present
  always_comb begin
    stub_count = '0;
    for (int j = 0; j < 6; j++) begin
      stub[j] = candidate[14*j +: 14];
      if (stub[j] != 14'h3FFF) stub_count = stub_count + 1'b1;
    end
  end

  // The magnitude of -2048 is 2048, which saturates to 2047
  assign invpt_magnitude = !invpt[11]        ? invpt :
                           invpt == 12'h800  ? 12'd2047 : -invpt;

  assign node_x[11:0]  = invpt;
  assign node_x[23:12] = {~phi0[11], phi0[10:0]};
  assign node_x[35:24] = tanl;
  assign node_x[47:36] = z0;
  assign node_x[59:48] = {1'b0, chi2, 7'd0};
  assign node_x[71:60] = {1'b0, stub_count, 8'd0};
  assign node_x[83:72] = invpt_magnitude;
  assign node_x[95:84] = {1'b0, quality, 7'd0};

endmodule
