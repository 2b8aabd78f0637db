// ============================================================================
// engine_pkg.sv : message-passing engine codes and arithmetic helpers
// ============================================================================

package engine_pkg;

  // ==========================================================================
  // Main array modes and weight layers
  // ==========================================================================
  localparam logic [1:0] MODE_EDGE    = 2'd0;
  localparam logic [1:0] MODE_NODE    = 2'd1;
  localparam logic [1:0] MODE_DECODE  = 2'd2;

  // layer t of the edge update is t, of the node update 3 + t
  localparam logic [2:0] LAYER_NODE0  = 3'd3;
  localparam logic [2:0] LAYER_DECODE = 3'd6;

  // ==========================================================================
  // Weight image entries
  // ==========================================================================
  localparam int ENTRY_WN   = 'h000;
  localparam int ENTRY_BN   = 'h040;
  localparam int ENTRY_WE   = 'h048;
  localparam int ENTRY_BE   = 'h068;
  localparam int ENTRY_A    = 'h080;
  localparam int ENTRY_BA   = 'h140;
  localparam int ENTRY_C    = 'h180;
  localparam int ENTRY_BC   = 'h300;
  localparam int ENTRY_D    = 'h320;
  localparam int ENTRY_BD   = 'h360;
  localparam int ENTRY_W    = 'h368;
  localparam int ENTRY_B    = 'h370;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  // A 4-bit main array weight is held as W = 2 * high + low, with high in
  // {-3, -1, 1, 3} and low in {-2, -1, 0, 1}. Each digit then takes one of
  // four values of a, 2a or 3a, and every bit of its partial product is a
  // function of four signals. Code bits: [3] high < 0, [2] |high| = 3,
  // [1:0] low as 0, 1, -1, -2.
  function automatic logic [3:0] weight_code(input logic [3:0] w);
    logic [1:0]        low_code;
    logic signed [4:0] low;
    logic signed [4:0] high;
    case (2'(w + 4'd2))
      2'd0:    begin low = 5'sd0;  low_code = 2'd0; end
      2'd1:    begin low = 5'sd1;  low_code = 2'd1; end
      2'd2:    begin low = -5'sd2; low_code = 2'd3; end
      default: begin low = -5'sd1; low_code = 2'd2; end
    endcase
    high        = (5'($signed(w)) - low) >>> 1;
    weight_code = {high < 0, high == 5'sd3 || high == -5'sd3, low_code};
  endfunction

  // Low digit times a, negative values in ones' complement
  function automatic logic [7:0] row_low(input logic [1:0] low_code, input logic [3:0] a);
    case (low_code)
      2'd0:    row_low = '0;
      2'd1:    row_low = {4'b0, a};
      2'd2:    row_low = ~{4'b0, a};
      default: row_low = ~{3'b0, a, 1'b0};
    endcase
  endfunction

  // Twice the high digit times a, negative values in ones' complement, a3 = 3 * a
  function automatic logic [7:0] row_high(input logic [1:0] high_code, input logic [3:0] a,
                                          input logic [5:0] a3);
    logic [5:0] magnitude;
    magnitude = high_code[0] ? a3 : {2'b0, a};
    row_high  = {1'b0, magnitude, 1'b0} ^ {8{high_code[1]}};
  endfunction

  // 3 * a = a + 2a written out in gates, so that every bit is one LUT4 and
  // neither a carry chain nor a ROM is built. A ROM would take the
  // activation register in as its address register.
  function automatic logic [5:0] triple4(input logic [3:0] a);
    logic c1;
    logic c2;
    logic c3;
    c1 = a[1] & a[0];
    c2 = (a[2] & a[1]) | (a[2] & c1) | (a[1] & c1);
    c3 = (a[3] & a[2]) | (a[3] & c2) | (a[2] & c2);
    triple4 = {a[3] & c3, a[3] ^ c3, a[3] ^ a[2] ^ c2, a[2] ^ a[1] ^ c1, a[1] ^ a[0], a[0]};
  endfunction

  // A 6-bit signed weight times two bits of an activation, w3 = 3 * w
  function automatic logic [7:0] multiple6(input logic [1:0] digit, input logic [5:0] w,
                                           input logic [7:0] w3);
    case (digit)
      2'd0:    multiple6 = '0;
      2'd1:    multiple6 = 8'($signed(w));
      2'd2:    multiple6 = {w[5], w, 1'b0};
      default: multiple6 = w3;
    endcase
  endfunction

  // Limit a signed value to 0..15 after a shift
  function automatic logic [3:0] sat4(input logic signed [12:0] v);
    if (v[12])         sat4 = 4'd0;
    else if (|v[11:4]) sat4 = 4'd15;
    else               sat4 = v[3:0];
  endfunction

  // Limit a signed value to 0..255, on the bits so that no comparator
  // carry chain is built
  function automatic logic [7:0] clamp13(input logic signed [12:0] v);
    if (v[12])          clamp13 = 8'd0;
    else if (|v[11:8])  clamp13 = 8'd255;
    else                clamp13 = v[7:0];
  endfunction

endpackage
