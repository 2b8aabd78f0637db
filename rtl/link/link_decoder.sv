// ============================================================================
// link_decoder.sv : 8b/10b decoding of one source's three lanes
// ============================================================================

module link_decoder (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  code_valid,
  input  logic [29:0] code,

  output logic [2:0]  symbol_valid,
  output logic [23:0] symbol_data,
  output logic [2:0]  symbol_control,
  output logic [2:0]  symbol_error
);

  // ==========================================================================
  // Code table
  // ==========================================================================
  // One entry per 10-bit group: {high, low, valid at RD+, valid at RD-,
  // control, byte}. High and low give the running disparity after a group
  // that is not balanced, which also resynchronises after a code error.
  function automatic logic [4:0] value5(input logic [5:0] code6);
    case (code6)
      6'b100111, 6'b011000: value5 = 5'd0;
      6'b011101, 6'b100010: value5 = 5'd1;
      6'b101101, 6'b010010: value5 = 5'd2;
      6'b110001:            value5 = 5'd3;
      6'b110101, 6'b001010: value5 = 5'd4;
      6'b101001:            value5 = 5'd5;
      6'b011001:            value5 = 5'd6;
      6'b111000, 6'b000111: value5 = 5'd7;
      6'b111001, 6'b000110: value5 = 5'd8;
      6'b100101:            value5 = 5'd9;
      6'b010101:            value5 = 5'd10;
      6'b110100:            value5 = 5'd11;
      6'b001101:            value5 = 5'd12;
      6'b101100:            value5 = 5'd13;
      6'b011100:            value5 = 5'd14;
      6'b010111, 6'b101000: value5 = 5'd15;
      6'b011011, 6'b100100: value5 = 5'd16;
      6'b100011:            value5 = 5'd17;
      6'b010011:            value5 = 5'd18;
      6'b110010:            value5 = 5'd19;
      6'b001011:            value5 = 5'd20;
      6'b101010:            value5 = 5'd21;
      6'b011010:            value5 = 5'd22;
      6'b111010, 6'b000101: value5 = 5'd23;
      6'b110011, 6'b001100: value5 = 5'd24;
      6'b100110:            value5 = 5'd25;
      6'b010110:            value5 = 5'd26;
      6'b110110, 6'b001001: value5 = 5'd27;
      6'b001110:            value5 = 5'd28;
      6'b101110, 6'b010001: value5 = 5'd29;
      6'b011110, 6'b100001: value5 = 5'd30;
      6'b101011, 6'b010100: value5 = 5'd31;
      default:              value5 = 5'd0;
    endcase
  endfunction

  function automatic logic valid6(input logic [5:0] code6);
    case (code6)
      6'b001111, 6'b110000, 6'b111100, 6'b000011: valid6 = 1'b0;
      default: valid6 = ($countones(code6) >= 2) && ($countones(code6) <= 4);
    endcase
  endfunction

  function automatic logic [2:0] value3(input logic [3:0] code4);
    case (code4)
      4'b1011, 4'b0100: value3 = 3'd0;
      4'b1001:          value3 = 3'd1;
      4'b0101:          value3 = 3'd2;
      4'b1100, 4'b0011: value3 = 3'd3;
      4'b1101, 4'b0010: value3 = 3'd4;
      4'b1010:          value3 = 3'd5;
      4'b0110:          value3 = 3'd6;
      default:          value3 = 3'd7;
    endcase
  endfunction

  // 0111 and 1000 stand for x.7 only after the six codes whose tail would
  // otherwise form a run of five, and 1110 and 0001 never follow those codes
  function automatic logic seven_ok(input logic [5:0] code6, input logic [3:0] code4);
    logic tail_ones;
    logic tail_zeros;
    tail_ones  = (code6 == 6'b100011) || (code6 == 6'b010011) || (code6 == 6'b001011);
    tail_zeros = (code6 == 6'b110100) || (code6 == 6'b101100) || (code6 == 6'b011100);
    case (code4)
      4'b0111: seven_ok = tail_ones;
      4'b1000: seven_ok = tail_zeros;
      4'b1110: seven_ok = !tail_ones;
      4'b0001: seven_ok = !tail_zeros;
      default: seven_ok = 1'b1;
    endcase
  endfunction

  function automatic logic disparity_ok(input logic [9:0] group, input logic rd);
    logic [5:0] code6;
    logic [3:0] code4;
    logic       middle;
    int         ones6;
    int         ones4;
    code6  = group[9:4];
    code4  = group[3:0];
    ones6  = $countones(code6);
    ones4  = $countones(code4);
    middle = (ones6 == 4) ? 1'b1 : (ones6 == 2) ? 1'b0 : rd;
    disparity_ok = !(((ones6 == 4) &&  rd) || ((ones6 == 2) && !rd) ||
                     ((code6 == 6'b111000) &&  rd) || ((code6 == 6'b000111) && !rd) ||
                     ((ones4 == 3) &&  middle) || ((ones4 == 1) && !middle) ||
                     ((code4 == 4'b1100) &&  middle) || ((code4 == 4'b0011) && !middle));
  endfunction

  function automatic logic [12:0] table_entry(input logic [9:0] group);
    logic [7:0] data;
    logic       control;
    logic       known;
    int         ones;
    control = 1'b1;
    case (group)
      10'b0011111010, 10'b1100000101: data = 8'hBC;
      10'b1101101000, 10'b0010010111: data = 8'hFB;
      10'b1011101000, 10'b0100010111: data = 8'hFD;
      default: begin
        control = 1'b0;
        data    = {value3(group[3:0]), value5(group[9:4])};
      end
    endcase
    known = control || (valid6(group[9:4]) && ($countones(group[3:0]) >= 1) &&
                        ($countones(group[3:0]) <= 3) && seven_ok(group[9:4], group[3:0]));
    ones  = $countones(group);
    table_entry = {ones > 5, ones < 5,
                   known && disparity_ok(group, 1'b1), known && disparity_ok(group, 1'b0),
                   control, data};
  endfunction

  // The table is formed as a constant first: yosys read_slang evaluates a
  // function called from an initial block wrongly, and the netlist then
  // held a table with 914 of its 1,024 entries wrong.
  function automatic logic [13*1024-1:0] build_table();
    for (int c = 0; c < 1024; c++) build_table[13*c +: 13] = table_entry(10'(c));
  endfunction

  localparam logic [13*1024-1:0] TABLE = build_table();

  logic [12:0] code_table [1024];

  initial begin
    for (int c = 0; c < 1024; c++) code_table[c] = TABLE[13*c +: 13];
  end

  // ==========================================================================
  // Port sharing
  // ==========================================================================
  // Port A serves lane 0 and port B lane 1, one cycle after the group is
  // framed. Lane 2 takes a free port in that cycle, or port A one cycle
  // earlier when both others need theirs, and its result is then held for
  // a cycle. A group stays in the gearbox register for two cycles at least.
  logic [2:0]  request;
  logic        early;
  logic        late_a;
  logic        late_b;
  logic [9:0]  address_a;
  logic [9:0]  address_b;
  logic [12:0] read_a;
  logic [12:0] read_b;
  logic [12:0] entry_a;
  logic [12:0] entry_b;

  always_ff @(posedge clk) begin
    if (rst) request <= 3'b000;
    else request <= code_valid & ~{code_valid[2] && code_valid[1] && code_valid[0], 2'b00};
  end

  assign early     = code_valid[2] && code_valid[1] && code_valid[0];
  assign late_a    = request[2] && !request[0];
  assign late_b    = request[2] && request[0];
  assign address_a = request[0] ? code[9:0] : code[29:20];
  assign address_b = request[1] ? code[19:10] : code[29:20];

  // The second register is the block RAM output register, which keeps the
  // slow RAM clock-to-output out of the disparity logic
  always_ff @(posedge clk) begin
    read_a  <= code_table[address_a];
    read_b  <= code_table[address_b];
    entry_a <= read_a;
    entry_b <= read_b;
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================
  logic [2:0]  lookup_valid;
  logic [2:0]  result_valid;
  logic [1:0]  early_taken;
  logic        early_held;
  logic [1:0]  late_a_taken;
  logic [12:0] held;
  logic [12:0] result [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 3'b000;
      result_valid <= 3'b000;
      early_taken  <= 2'b00;
      early_held   <= 1'b0;
      late_a_taken <= 2'b00;
    end else begin
      lookup_valid <= {late_a || late_b, request[1:0]};
      result_valid <= lookup_valid;
      early_taken  <= {early_taken[0], early};
      early_held   <= early_taken[1];
      late_a_taken <= {late_a_taken[0], late_a};
    end
    if (early_taken[1]) held <= entry_a;
  end

  assign result[0] = entry_a;
  assign result[1] = entry_b;
  assign result[2] = early_held ? held : (late_a_taken[1] ? entry_a : entry_b);

  logic [2:0] rd;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic lane_valid;

    assign lane_valid = (l == 2) ? (result_valid[2] || early_held) : result_valid[l];

    always_ff @(posedge clk) begin
      if (rst) begin
        symbol_valid[l] <= 1'b0;
        rd[l]           <= 1'b0;
      end else begin
        symbol_valid[l] <= lane_valid;
        if (lane_valid) rd[l] <= result[l][12] ? 1'b1 : result[l][11] ? 1'b0 : rd[l];
      end
      symbol_data[8*l +: 8] <= result[l][7:0];
      symbol_control[l]     <= result[l][8];
      symbol_error[l]       <= rd[l] ? !result[l][10] : !result[l][9];
    end
  end

endmodule
