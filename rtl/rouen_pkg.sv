// ============================================================================
// rouen_pkg.sv : shared sizes, record types and field positions
// ============================================================================

package rouen_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SOURCES           = 8;
  localparam int LANES_PER_SOURCE  = 3;
  localparam int RX_LANES          = SOURCES * LANES_PER_SOURCE;
  localparam int TX_LANES          = 8;
  localparam int CANDS_PER_SOURCE  = 8;
  localparam int NODES             = 64;
  localparam int EDGE_CAP          = 128;
  localparam int ENGINE_LANES      = 4;
  localparam int STUBS             = 6;
  localparam int STUB_BITS         = 14;
  localparam int CAND_BITS         = 144;
  localparam int TRACK_BITS        = 56;
  localparam int FEATURE_BITS      = 12;
  localparam int NODE_INPUTS       = 8;
  localparam int EDGE_INPUTS       = 4;
  localparam int HIDDEN            = 8;
  localparam int ACT_BITS          = 8;
  localparam int WEIGHT_ENTRIES    = 1024;
  localparam int STUB_BANKS        = 8;
  localparam int LOOKUP_BUDGET     = 96;

  // ==========================================================================
  // Timing in link_clk cycles
  // ==========================================================================
  localparam int EVENT_CYCLES      = 200;
  localparam int WINDOW_CLOSE      = 171;
  localparam int LATENCY_CYCLES    = 1200;
  localparam int MAX_OFFSET        = 40;

  // ==========================================================================
  // Event records
  // ==========================================================================
  localparam int REC_DATA_BITS     = 150;
  localparam logic [1:0] REC_START = 2'd0;
  localparam logic [1:0] REC_CAND  = 2'd1;
  localparam logic [1:0] REC_END   = 2'd2;
  localparam logic [1:0] REC_FILL  = 2'd3;   // data[149] clear
  localparam logic [1:0] REC_MARK  = 2'd3;   // data[149] set
  localparam int REC_MARK_FLAG     = 149;

  // ==========================================================================
  // Event info bundle
  // ==========================================================================
  // [15:0] event, [16] bank, [24:17] threshold, [32:25] present,
  // [40:33] late, [48:41] lost, [56:49] error, [57] edge overflow,
  // [58] truncation, [59] lookup cut
  localparam int INFO_BITS         = 60;

  localparam logic [15:0] NO_STUB  = 16'h3FFF;

  // ==========================================================================
  // Header word
  // ==========================================================================
  function automatic logic [63:0] header_word(input logic [INFO_BITS-1:0] info,
                                              input logic [6:0] track_count,
                                              input logic incomplete);
    header_word = {4'hA, incomplete, info[59:57], info[56:49], info[48:41],
                   info[40:33], info[32:25], info[16], track_count, info[15:0]};
  endfunction

endpackage
