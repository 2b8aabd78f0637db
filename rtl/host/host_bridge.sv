// ============================================================================
// host_bridge.sv : RGMII port, register protocol and bus master
// ============================================================================

module host_bridge #(
  parameter logic [47:0] BOARD_MAC        = 48'h02_00_00_52_47_4E,
  parameter logic [31:0] BOARD_IP         = 32'hC0_A8_01_32,     // 192.168.1.50
  parameter logic [15:0] BOARD_PORT       = 16'h5247,
  parameter int          PHY_RESET_CYCLES = 1_250_000           // 10 ms of host_clk
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        reg_clk,
  input  logic        reg_rst,

  // RGMII pins and PHY reset
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_reset_n,

  // Register bus, reg_clk
  output logic        reg_valid,
  output logic        reg_write,
  output logic [19:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_data,
  input  logic [1:0]  reg_resp_status
);

  // ==========================================================================
  // Receive clock domain
  // ==========================================================================
  logic       rx_reset_request;
  logic       rx_rst;
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] rx_data;

  always_ff @(posedge host_clk) rx_reset_request <= host_rst;

  reset_sync rx_reset_sync (
    .clk           (rgmii_rxc),
    .reset_request (rx_reset_request),
    .rst           (rx_rst)
  );

  rgmii_rx receive_pins (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error),
    .rx_data      (rx_data)
  );

  // ==========================================================================
  // Receive MAC and frame checks
  // ==========================================================================
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       frame_end;
  logic       frame_good;

  mac_rx receive_mac (
    .rx_clk     (rgmii_rxc),
    .rx_rst     (rx_rst),
    .rx_valid   (rx_valid),
    .rx_error   (rx_error),
    .rx_data    (rx_data),
    .clk        (host_clk),
    .rst        (host_rst),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .frame_end  (frame_end),
    .frame_good (frame_good)
  );

  logic       request_valid;
  logic       request_arp;
  logic [9:0] request_length;
  logic       request_done;
  logic [9:0] read_address;
  logic [7:0] read_data;
  logic       frame_received;
  logic       frame_rejected;
  logic       request_dropped;

  packet_filter #(
    .BOARD_MAC  (BOARD_MAC),
    .BOARD_IP   (BOARD_IP),
    .BOARD_PORT (BOARD_PORT)
  ) filter (
    .clk             (host_clk),
    .rst             (host_rst),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .frame_end       (frame_end),
    .frame_good      (frame_good),
    .request_valid   (request_valid),
    .request_arp     (request_arp),
    .request_length  (request_length),
    .request_done    (request_done),
    .read_address    (read_address),
    .read_data       (read_data),
    .frame_received  (frame_received),
    .frame_rejected  (frame_rejected),
    .request_dropped (request_dropped)
  );

  // ==========================================================================
  // Protocol engine
  // ==========================================================================
  logic        request_push;
  logic        request_room;
  logic [58:0] request_entry;
  logic        response_valid;
  logic        response_pop;
  logic [37:0] response_entry;
  logic        send;
  logic [10:0] send_start;
  logic [10:0] send_length;
  logic        send_busy;
  logic [10:0] frame_address;
  logic [7:0]  frame_data;

  host_protocol #(
    .BOARD_MAC  (BOARD_MAC),
    .BOARD_IP   (BOARD_IP),
    .BOARD_PORT (BOARD_PORT)
  ) protocol (
    .clk             (host_clk),
    .rst             (host_rst),
    .request_valid   (request_valid),
    .request_arp     (request_arp),
    .request_length  (request_length),
    .request_done    (request_done),
    .read_address    (read_address),
    .read_data       (read_data),
    .send            (send),
    .send_start      (send_start),
    .send_length     (send_length),
    .send_busy       (send_busy),
    .frame_address   (frame_address),
    .frame_data      (frame_data),
    .frame_received  (frame_received),
    .frame_rejected  (frame_rejected),
    .request_dropped (request_dropped),
    .request_push    (request_push),
    .request_room    (request_room),
    .request_entry   (request_entry),
    .response_valid  (response_valid),
    .response_pop    (response_pop),
    .response_entry  (response_entry)
  );

  // ==========================================================================
  // Request and response FIFOs, host_clk and reg_clk
  // ==========================================================================
  // Either side stays in reset until the other side's reset has ended, so
  // the pointers of both sides always start together.
  logic register_down;
  logic host_down;
  logic request_valid_at_register;
  logic request_pop;
  logic [58:0] request_at_register;
  logic response_push;
  logic [37:0] response_at_register;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) register_reset_at_host (
    .clk (host_clk),
    .rst (host_rst),
    .d   (reg_rst),
    .q   (register_down)
  );

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) host_reset_at_register (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (host_rst),
    .q   (host_down)
  );

  async_fifo #(
    .WIDTH       (59),
    .DEPTH_LOG2  (4)
  ) request_fifo (
    .write_clk   (host_clk),
    .write_rst   (host_rst || register_down),
    .write_valid (request_push),
    .write_ready (request_room),
    .write_data  (request_entry),
    .read_clk    (reg_clk),
    .read_rst    (reg_rst || host_down),
    .read_valid  (request_valid_at_register),
    .read_ready  (request_pop),
    .read_data   (request_at_register)
  );

  // The framer keeps no more accesses outstanding than the response FIFO
  // holds, so its write side never waits for room.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH       (38),
    .DEPTH_LOG2  (4)
  ) response_fifo (
    .write_clk   (reg_clk),
    .write_rst   (reg_rst || host_down),
    .write_valid (response_push),
    .write_ready (),
    .write_data  (response_at_register),
    .read_clk    (host_clk),
    .read_rst    (host_rst || register_down),
    .read_valid  (response_valid),
    .read_ready  (response_pop),
    .read_data   (response_entry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  register_port bus_master (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .request_valid   (request_valid_at_register),
    .request_pop     (request_pop),
    .request_entry   (request_at_register),
    .response_push   (response_push),
    .response_entry  (response_at_register),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_data   (reg_resp_data),
    .reg_resp_status (reg_resp_status)
  );

  // ==========================================================================
  // Transmit MAC and pins
  // ==========================================================================
  logic       tx_valid;
  logic [7:0] tx_data;

  mac_tx transmit_mac (
    .clk          (host_clk),
    .rst          (host_rst),
    .send         (send),
    .send_start   (send_start),
    .send_length  (send_length),
    .busy         (send_busy),
    .read_address (frame_address),
    .read_data    (frame_data),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data)
  );

  rgmii_tx transmit_pins (
    .clk          (host_clk),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // ==========================================================================
  // PHY reset
  // ==========================================================================
  // The PHY stays in reset for PHY_RESET_CYCLES after the host domain leaves
  // reset, which covers the 10 ms pulse that gigabit PHYs ask for.
  logic [20:0] reset_count;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      reset_count <= 21'(PHY_RESET_CYCLES - 1);
      phy_reset_n <= 1'b0;
    end else if (!phy_reset_n) begin
      reset_count <= reset_count - 1'b1;
      phy_reset_n <= (reset_count == 21'd0);
    end
  end

endmodule
