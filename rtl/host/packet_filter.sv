// ============================================================================
// packet_filter.sv : ARP and UDP frame checks, receive buffer
// ============================================================================

module packet_filter #(
  parameter logic [47:0] BOARD_MAC  = 48'h02_00_00_52_47_4E,
  parameter logic [31:0] BOARD_IP   = 32'hC0_A8_01_32,
  parameter logic [15:0] BOARD_PORT = 16'h5247
) (
  input  logic       clk,
  input  logic       rst,

  // Frames from the MAC
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       frame_end,
  input  logic       frame_good,

  // Frames for the protocol engine
  output logic       request_valid,
  output logic       request_arp,
  output logic [9:0] request_length,      // UDP payload bytes
  input  logic       request_done,
  input  logic [9:0] read_address,
  output logic [7:0] read_data,

  // Port events
  output logic       frame_received,
  output logic       frame_rejected,
  output logic       request_dropped
);

  import host_pkg::*;

  // ==========================================================================
  // Position and header fields
  // ==========================================================================
  logic [10:0] position;
  logic [7:0]  previous;
  logic [15:0] word;
  logic        header;
  logic [5:0]  index;

  assign word   = {previous, byte_data};
  assign header = (position[10:6] == 5'd0);
  assign index  = position[5:0];

  logic        to_board;
  logic        to_all;
  logic        type_arp;
  logic        type_ip;
  logic        arp_fields;
  logic        ip_ours;
  logic        ip_plain;
  logic [6:0]  port_last;
  logic        port_ours;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [11:0] udp_end;
  logic [11:0] frame_last;
  logic        udp_fits;
  logic        ip_words;
  logic        udp_words;
  logic        long_arp;
  logic        long_udp;
  logic        overflow;
  logic        udp_unchecked;
  logic [16:0] ip_sum;
  logic [16:0] udp_sum;

  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input logic [5:0] at);
    return mac[8 * (5 - 32'(at)) +: 8];
  endfunction

  function automatic logic [7:0] ip_byte(input logic [31:0] address, input logic [5:0] at);
    return address[8 * (3 - 32'(at)) +: 8];
  endfunction

  // fixed ARP request fields: hardware 1, protocol 0x0800, sizes 6 and 4, operation 1
  function automatic logic [7:0] arp_byte(input logic [5:0] at);
    case (at)
      6'd15:   return 8'h01;
      6'd16:   return 8'h08;
      6'd18:   return 8'h06;
      6'd19:   return 8'h04;
      6'd21:   return 8'h01;
      default: return 8'h00;
    endcase
  endfunction


  always_ff @(posedge clk) begin
    if (rst || frame_end) begin
      position      <= '0;
      to_board      <= 1'b1;
      to_all        <= 1'b1;
      type_arp      <= 1'b1;
      type_ip       <= 1'b1;
      arp_fields    <= 1'b1;
      ip_ours       <= 1'b1;
      ip_plain      <= 1'b1;
      port_last     <= 7'd37;
      port_ours     <= 1'b0;
      udp_unchecked <= 1'b0;
      udp_end       <= '1;
      frame_last    <= '1;
      ip_words      <= 1'b0;
      udp_words     <= 1'b0;
      long_arp      <= 1'b0;
      long_udp      <= 1'b0;
      overflow      <= 1'b0;
      ip_sum        <= '0;
      udp_sum       <= 17'h00011;     // protocol number of the pseudo header
    end else if (byte_valid) begin
      previous <= byte_data;
      if (position != 11'h7FF) position <= position + 1'b1;

      if (header) begin
        case (index)
          6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: begin
            to_board <= to_board && (byte_data == mac_byte(BOARD_MAC, index));
            to_all   <= to_all && (byte_data == 8'hFF);
          end

          6'd12: begin
            type_arp <= type_arp && (byte_data == 8'h08);
            type_ip  <= type_ip && (byte_data == 8'h08);
          end

          6'd13: begin
            type_arp <= type_arp && (byte_data == 8'h06);
            type_ip  <= type_ip && (byte_data == 8'h00);
          end

          6'd14: begin
            arp_fields <= arp_fields && (byte_data == arp_byte(index));
            ip_plain   <= ip_plain && (byte_data == 8'h45);
            port_last  <= {5'({1'b0, byte_data[3:0]} + 5'd4), 2'b01};
          end

          6'd15, 6'd17, 6'd18, 6'd19, 6'd21: begin
            arp_fields <= arp_fields && (byte_data == arp_byte(index));
            if (index == 6'd17) ip_total[7:0] <= byte_data;
            if (index == 6'd21) ip_plain <= ip_plain && (byte_data == 8'h00);
          end

          6'd16: begin
            arp_fields     <= arp_fields && (byte_data == arp_byte(index));
            ip_total[15:8] <= byte_data;
          end

          // more-fragments flag and offset
          6'd20: begin
            arp_fields <= arp_fields && (byte_data == arp_byte(index));
            ip_plain   <= ip_plain && (byte_data[5:0] == 6'd0);
          end

          6'd23: ip_ours <= ip_ours && (byte_data == 8'd17);

          6'd30, 6'd31, 6'd32, 6'd33:
            ip_ours <= ip_ours && (byte_data == ip_byte(BOARD_IP, index - 6'd30));

          6'd38: begin
            udp_length[15:8] <= byte_data;
            arp_fields <= arp_fields && (byte_data == ip_byte(BOARD_IP, 6'd0));
          end

          6'd39: begin
            udp_length[7:0] <= byte_data;
            arp_fields <= arp_fields && (byte_data == ip_byte(BOARD_IP, 6'd1));
          end

          6'd40: arp_fields <= arp_fields && (byte_data == ip_byte(BOARD_IP, 6'd2));

          6'd41: begin
            arp_fields    <= arp_fields && (byte_data == ip_byte(BOARD_IP, 6'd3));
            udp_unchecked <= (word == 16'h0000);
          end

          default: ;
        endcase
      end

      // UDP destination port, after the IPv4 options if there are any
      if (position == {4'd0, port_last}) port_ours <= (word == BOARD_PORT);

      // length checks once both length fields are in
      if (position == 11'd40) begin
        udp_end    <= 12'd34 + {1'b0, udp_length[10:0]};
        frame_last <= 12'd37 + {1'b0, udp_length[10:0]};
        udp_fits   <= (ip_total[15:10] == 6'd0) && (udp_length[15:10] == 6'd0) &&
                      (ip_total[9:0] == udp_length[9:0] + 10'd20) && (udp_length[9:0] >= 10'd12) &&
                      (udp_length[9:0] <= 10'(MAX_REQUEST + 8)) && (udp_length[1:0] == 2'd0);
      end

      // Ranges are flags set and cleared at single positions. The UDP range
      // starts at the pseudo header's source address and ends with the UDP
      // length, and the frame is long enough once its last needed byte is in.
      if (position == 11'd14) ip_words <= 1'b1;
      if (position == 11'd34) ip_words <= 1'b0;
      if (position == 11'd26) udp_words <= 1'b1;
      if ({1'b0, position} == udp_end) udp_words <= 1'b0;
      if (position == 11'(HEADER_BYTES + 3)) long_arp <= 1'b1;
      if ({1'b0, position} == frame_last) long_udp <= 1'b1;
      if (position == 11'(HALF_BYTES)) overflow <= 1'b1;

      // odd positions close a 16-bit word; the UDP length counts twice
      if (position[0] && ip_words) ip_sum <= sum_add(ip_sum, word);
      if (position[0] && udp_words)
        udp_sum <= sum_add(udp_sum, (position == 11'd39) ? {word[14:0], word[15]} : word);
    end
  end

  // ==========================================================================
  // Frame decision
  // ==========================================================================
  logic        room;
  logic        room_now;
  logic [1:0]  full;
  logic [1:0]  kind;
  logic [9:0]  length [2];
  logic        write_half;
  logic        read_half;
  logic        arp_request;
  logic        udp_ours;
  logic        udp_sound;
  logic        ended;
  logic        ended_good;
  logic        take;

  // The verdict is registered at the end mark and used a cycle later, while
  // the fields of the frame are being cleared for the next one.

  always_ff @(posedge clk) begin
    if (rst) begin
      ended <= 1'b0;
    end else begin
      ended <= frame_end;
    end
    ended_good  <= frame_good;
    arp_request <= type_arp && (to_board || to_all) && arp_fields && !overflow && long_arp;
    udp_ours    <= type_ip && to_board && ip_ours && port_ours;
    udp_sound   <= ip_plain && sum_is_ones(ip_sum) && (udp_unchecked || sum_is_ones(udp_sum)) &&
                   udp_fits && long_udp && !overflow;
  end

  assign take = ended && ended_good && room && (arp_request || (udp_ours && udp_sound));

  // A half is claimed at the first byte and kept for the whole frame, so a
  // half freed by the engine in mid-frame is not written from the middle.
  assign room_now = (position == 11'd0) ? !full[write_half] : room;

  always_ff @(posedge clk) begin
    if (byte_valid && position == 11'd0) room <= !full[write_half];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full       <= '0;
      write_half <= 1'b0;
      read_half  <= 1'b0;
    end else begin
      if (take) begin
        full[write_half]   <= 1'b1;
        kind[write_half]   <= arp_request;
        length[write_half] <= arp_request ? 10'd0 : udp_length[9:0] - 10'd8;
        write_half         <= !write_half;
      end
      if (request_done) begin
        full[read_half] <= 1'b0;
        read_half       <= !read_half;
      end
    end
  end

  assign request_valid  = full[read_half];
  assign request_arp    = kind[read_half];
  assign request_length = length[read_half];

  // ==========================================================================
  // Receive buffer, two halves of 1,024 bytes
  // ==========================================================================
  logic [7:0] buffer [2 * HALF_BYTES];

  always_ff @(posedge clk) begin
    if (byte_valid && room_now && !position[10]) buffer[{write_half, position[9:0]}] <= byte_data;
  end

  // two read registers, the second keeps the block RAM output delay local
  logic [7:0] buffer_out;

  always_ff @(posedge clk) begin
    buffer_out <= buffer[{read_half, read_address}];
    read_data  <= buffer_out;
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_received  <= 1'b0;
      frame_rejected  <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      frame_received  <= ended && ended_good;
      frame_rejected  <= ended && !ended_good;
      request_dropped <= ended && ended_good &&
                         ((arp_request && !room) || (udp_ours && !(udp_sound && room)));
    end
  end

endmodule
