// ============================================================================
// register_port.sv : request FIFO onto the register bus, stop rule
// ============================================================================

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // Request FIFO, read side
  input  logic        request_valid,
  output logic        request_pop,
  input  logic [58:0] request_entry,

  // Response FIFO, write side
  output logic        response_push,
  output logic [37:0] response_entry,

  // Register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [19:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_data,
  input  logic [1:0]  reg_resp_status
);

  import host_pkg::*;

  logic       first;
  logic       refused;
  logic [3:0] tag;

  assign {first, refused, reg_write, reg_addr, reg_wdata, tag} = request_entry;

  // ==========================================================================
  // Stop rule
  // ==========================================================================
  // Every access after one that is not answered ok is answered skipped up to
  // the first access of the next request. The answer of an access comes in
  // the cycle after it is taken, so the access behind it is held off by that
  // answer directly, before the stop register has seen it.
  logic stopped;
  logic failed;
  logic stop_now;
  logic skip;

  assign failed   = reg_resp_valid && reg_resp_status != STATUS_OK;
  assign stop_now = !first && (stopped || failed);
  assign skip     = request_valid && (stop_now || refused);

  assign reg_valid   = request_valid && !skip;
  assign request_pop = skip || (reg_valid && reg_ready);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) stopped <= 1'b0;
    else if (request_pop && first) stopped <= refused;
    else if (failed || skip) stopped <= 1'b1;
  end

  // ==========================================================================
  // Answers in request order
  // ==========================================================================
  // A skipped access is answered a cycle after it is popped, where no bus
  // answer can fall, because the bus took nothing in the cycle before.
  logic       skip_valid;
  logic [1:0] skip_status;
  logic [3:0] skip_tag;
  logic [3:0] bus_tag;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) skip_valid <= 1'b0;
    else skip_valid <= skip;
    skip_status <= stop_now ? STATUS_SKIPPED : STATUS_ERROR;
    skip_tag    <= tag;
    if (reg_valid && reg_ready) bus_tag <= tag;
  end

  assign response_push  = reg_resp_valid || skip_valid;
  assign response_entry = reg_resp_valid ? {bus_tag, reg_resp_status, reg_resp_data}
                                         : {skip_tag, skip_status, 32'd0};

endmodule
