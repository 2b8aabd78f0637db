// ============================================================================
// DP16KD.v : simulation model of the ECP5 block RAM
// ============================================================================

`timescale 1ps / 1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
         DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8,
         ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA,
         CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
         DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
         DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8,
         ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB,
         CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
         DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // The array is 1,024 rows of 18 bits, laid out as the INITVAL words and as
  // yosys fills them: a 4-bit word w sits in row w / 4 at bit 0, 4, 9 or 13,
  // a 9-bit word in row w / 2 at bit 0 or 9, an 18-bit word in row w, and a
  // 36-bit word in rows 2w (low half) and 2w + 1. Widths 1 and 2, output
  // registers and chip-select decoding are not modelled, and such a setting
  // stops the simulation at once.
  localparam WIDE = (DATA_WIDTH_A == 36);

  initial begin
    if (!((DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) &&
          DATA_WIDTH_B == DATA_WIDTH_A || WIDE && DATA_WIDTH_B == 36) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" ||
        CSDECODE_B != "0b000") begin
      $display("DP16KD %m: widths %0d and %0d or this register setting are not modelled",
               DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
  end

  // ==========================================================================
  // Array and its initial contents
  // ==========================================================================
  localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
    INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35,
    INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E,
    INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27,
    INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19,
    INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12,
    INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B,
    INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
    INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  reg [17:0] rows [0:1023];
  integer    row;

  initial for (row = 0; row < 1024; row = row + 1) rows[row] = INIT_ALL[20 * row +: 18];

  function automatic integer word_row(input integer width, input [13:0] address);
    case (width)
      4:       word_row = address[13:4];
      9:       word_row = address[13:4];
      18:      word_row = address[13:4];
      default: word_row = {address[13:5], 1'b0};
    endcase
  endfunction

  function automatic integer word_offset(input integer width, input [13:0] address);
    case (width)
      4:       word_offset = address[3:2] == 2'd0 ? 0 : address[3:2] == 2'd1 ? 4 :
                             address[3:2] == 2'd2 ? 9 : 13;
      9:       word_offset = address[3] ? 9 : 0;
      default: word_offset = 0;
    endcase
  endfunction

  // bits of the row that a write changes
  function automatic [17:0] write_mask(input integer width, input [13:0] address, input half);
    case (width)
      4:       write_mask = 18'hF << word_offset(width, address);
      9:       write_mask = 18'h1FF << word_offset(width, address);
      18:      write_mask = {{9{address[1]}}, {9{address[0]}}};
      default: write_mask = half ? {{9{address[3]}}, {9{address[2]}}}
                                 : {{9{address[1]}}, {9{address[0]}}};
    endcase
  endfunction

  function automatic [17:0] read_word(input integer width, input [17:0] value, input [13:0] address);
    case (width)
      4:       read_word = (value >> word_offset(width, address)) & 18'hF;
      9:       read_word = (value >> word_offset(width, address)) & 18'h1FF;
      default: read_word = value;
    endcase
  endfunction

  // ==========================================================================
  // Pins
  // ==========================================================================
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  reg [17:0] out_a      = 18'd0;
  reg [17:0] out_a_wide = 18'd0;
  reg [17:0] out_b      = 18'd0;

  // data placed at its bits in the row
  function automatic [17:0] placed(input integer width, input [17:0] data, input [13:0] address);
    placed = (width == 18 || width == 36) ? data : data << word_offset(width, address);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================
  // Both ports read the row as it was before the edge, so a read that meets
  // a write of the other port returns the old data. A synchronous reset
  // clears the output whatever the clock enable and blocks the write.
  wire async_a = (RESETMODE == "ASYNC") && RSTA;
  wire async_b = (RESETMODE == "ASYNC") && RSTB;

  always @(posedge clock_a or posedge async_a) begin : port_a
    integer    at;
    reg [17:0] mask;
    reg [17:0] fresh;
    if (async_a) begin
      out_a <= 18'd0;
    end else if (RESETMODE == "SYNC" && RSTA) begin
      out_a <= 18'd0;
    end else if (CEA) begin
      at = word_row(DATA_WIDTH_A, address_a);
      if (WEA) begin
        mask  = write_mask(DATA_WIDTH_A, address_a, 1'b0);
        fresh = (rows[at] & ~mask) | (placed(DATA_WIDTH_A, data_a, address_a) & mask);
        rows[at] <= fresh;
        if (WIDE) rows[at + 1] <= (rows[at + 1] & ~write_mask(36, address_a, 1'b1)) |
                                  (data_b & write_mask(36, address_a, 1'b1));
        if (WRITEMODE_A == "WRITETHROUGH") out_a <= read_word(DATA_WIDTH_A, fresh, address_a);
        else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= read_word(DATA_WIDTH_A, rows[at], address_a);
      end else if (!WIDE) begin
        out_a <= read_word(DATA_WIDTH_A, rows[at], address_a);
      end
    end
  end

  always @(posedge clock_b or posedge async_b) begin : port_b
    integer    at;
    reg [17:0] mask;
    reg [17:0] fresh;
    if (async_b) begin
      out_a_wide <= 18'd0;
      out_b      <= 18'd0;
    end else if (RESETMODE == "SYNC" && RSTB) begin
      out_a_wide <= 18'd0;
      out_b      <= 18'd0;
    end else if (CEB) begin
      at = word_row(DATA_WIDTH_B, address_b);
      if (WIDE) begin
        out_a_wide <= rows[at];
        out_b      <= rows[at + 1];
      end else if (WEB) begin
        mask  = write_mask(DATA_WIDTH_B, address_b, 1'b0);
        fresh = (rows[at] & ~mask) | (placed(DATA_WIDTH_B, data_b, address_b) & mask);
        rows[at] <= fresh;
        if (WRITEMODE_B == "WRITETHROUGH") out_b <= read_word(DATA_WIDTH_B, fresh, address_b);
        else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= read_word(DATA_WIDTH_B, rows[at], address_b);
      end else begin
        out_b <= read_word(DATA_WIDTH_B, rows[at], address_b);
      end
    end
  end

  // In the 36-bit mode port B reads the low half onto DOA.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7,
         DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_a_wide : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7,
         DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
