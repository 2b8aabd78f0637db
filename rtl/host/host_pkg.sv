// ============================================================================
// host_pkg.sv : host port constants, CRC and checksum helpers
// ============================================================================

package host_pkg;

  // ==========================================================================
  // Frame layout
  // ==========================================================================
  localparam int HEADER_BYTES   = 42;      // Ethernet, IPv4 and UDP headers, or Ethernet and ARP
  localparam int MIN_FRAME      = 60;      // without FCS
  localparam int HALF_BYTES     = 1024;    // receive buffer half, frame with FCS
  localparam int MAX_REQUEST    = 976;     // UDP payload of a request
  localparam int MAX_RESPONSE   = 1472;    // UDP payload of a response
  localparam int MAX_BLOCK      = 64;      // words of a block command

  // ==========================================================================
  // Register protocol
  // ==========================================================================
  localparam logic [7:0] VERSION          = 8'h01;

  localparam logic [7:0] OP_READ          = 8'h01;
  localparam logic [7:0] OP_WRITE         = 8'h02;
  localparam logic [7:0] OP_BLOCK_READ    = 8'h03;
  localparam logic [7:0] OP_BLOCK_WRITE   = 8'h04;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_ERROR     = 2'd2;
  localparam logic [1:0] STATUS_SKIPPED   = 2'd3;

  // ==========================================================================
  // Ethernet CRC-32, reflected, one byte
  // ==========================================================================
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;   // register after the FCS of a good frame

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // ==========================================================================
  // One's complement sum
  // ==========================================================================
  // The carry out of bit 15 is kept in bit 16 and added with the next term.
  function automatic logic [16:0] sum_add(input logic [16:0] sum, input logic [15:0] term);
    return {1'b0, sum[15:0]} + {1'b0, term} + {16'd0, sum[16]};
  endfunction

  function automatic logic sum_is_ones(input logic [16:0] sum);
    return sum[16] ? (sum[15:0] == 16'hFFFE) : (sum[15:0] == 16'hFFFF);
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] value);
    logic [16:0] sum;
    sum = {1'b0, value[31:16]} + {1'b0, value[15:0]};
    sum = {1'b0, sum[15:0]} + {16'd0, sum[16]};
    return sum[15:0];
  endfunction

endpackage
