// ============================================================================
// host_protocol.sv : ARP replies and register requests over UDP
// ============================================================================

module host_protocol #(
  parameter logic [47:0] BOARD_MAC  = 48'h02_00_00_52_47_4E,
  parameter logic [31:0] BOARD_IP   = 32'hC0_A8_01_32,
  parameter logic [15:0] BOARD_PORT = 16'h5247
) (
  input  logic        clk,
  input  logic        rst,

  // Receive buffer
  input  logic        request_valid,
  input  logic        request_arp,
  input  logic [9:0]  request_length,
  output logic        request_done,
  output logic [9:0]  read_address,
  input  logic [7:0]  read_data,

  // Transmit buffer and MAC
  output logic        send,
  output logic [10:0] send_start,
  output logic [10:0] send_length,
  input  logic        send_busy,
  input  logic [10:0] frame_address,
  output logic [7:0]  frame_data,

  // Port events
  input  logic        frame_received,
  input  logic        frame_rejected,
  input  logic        request_dropped,

  // Request and response FIFOs to the register bus
  output logic        request_push,
  input  logic        request_room,
  output logic [58:0] request_entry,
  input  logic        response_valid,
  output logic        response_pop,
  input  logic [37:0] response_entry
);

  import host_pkg::*;

  localparam logic [10:0] PAYLOAD      = 11'(HEADER_BYTES);
  localparam logic [10:0] FIRST        = 11'(HEADER_BYTES + 4);
  localparam logic [10:0] RESPONSE_END = 11'(HEADER_BYTES + MAX_RESPONSE);
  localparam logic [10:0] ARP_BASE     = 11'h600;
  localparam logic [19:0] CONTROL      = 20'h00004;
  localparam logic [14:0] PORT_WINDOW  = 15'h0006;      // 0x000C0 to 0x000DF
  localparam int          OUTSTANDING  = 16;     // entries of each FIFO

  // fixed parts of the checksums: board address and port, protocol, version
  // byte of the response, IPv4 version, flags and time to live
  localparam logic [15:0] UDP_FIXED = fold(32'(BOARD_IP[31:16]) + 32'(BOARD_IP[15:0]) + 32'h0011 +
                                           32'(BOARD_PORT) + {16'd0, VERSION, 8'h00});
  localparam logic [15:0] IP_FIXED  = fold(32'h4500 + 32'h4000 + 32'h4011 +
                                           32'(BOARD_IP[31:16]) + 32'(BOARD_IP[15:0]));

  // ==========================================================================
  // Transmit buffer
  // ==========================================================================
  // The fixed header bytes of a response and of an ARP reply are loaded at
  // configuration and never written, so a response only writes the
  // requester's addresses, the lengths, the checksums and the payload.
  logic [7:0]  buffer [2048];
  logic        buffer_write;
  logic [10:0] buffer_address;
  logic [7:0]  buffer_data;
  logic [7:0]  buffer_out;

  function automatic logic [7:0] template_byte(input int at);
    logic [7:0] value;
    value = 8'h00;
    if (at >= 6 && at < 12) value = BOARD_MAC[8 * (11 - at) +: 8];
    if (at >= 32'(ARP_BASE) + 6 && at < 32'(ARP_BASE) + 12) value = BOARD_MAC[8 * (32'(ARP_BASE) + 11 - at) +: 8];
    if (at >= 32'(ARP_BASE) + 22 && at < 32'(ARP_BASE) + 28) value = BOARD_MAC[8 * (32'(ARP_BASE) + 27 - at) +: 8];
    if (at >= 26 && at < 30) value = BOARD_IP[8 * (29 - at) +: 8];
    if (at >= 32'(ARP_BASE) + 28 && at < 32'(ARP_BASE) + 32) value = BOARD_IP[8 * (32'(ARP_BASE) + 31 - at) +: 8];
    case (at)
      12, 32'(ARP_BASE) + 12, 32'(ARP_BASE) + 16:  value = 8'h08;
      14:                                          value = 8'h45;
      20, 22:                                      value = 8'h40;      // don't fragment, TTL 64
      23:                                          value = 8'h11;
      34:                                          value = BOARD_PORT[15:8];
      35:                                          value = BOARD_PORT[7:0];
      44:                                          value = VERSION;
      32'(ARP_BASE) + 13, 32'(ARP_BASE) + 18:      value = 8'h06;
      32'(ARP_BASE) + 15:                          value = 8'h01;
      32'(ARP_BASE) + 19:                          value = 8'h04;
      32'(ARP_BASE) + 21:                          value = 8'h02;
      default: ;
    endcase
    return value;
  endfunction

  // Formed as a constant first, because yosys read_slang evaluates a
  // function called from an initial block wrongly (2,045 of the 2,048
  // bytes came out wrong in the netlist).
  function automatic logic [8*2048-1:0] build_template();
    for (int i = 0; i < 2048; i++) build_template[8*i +: 8] = template_byte(i);
  endfunction

  localparam logic [8*2048-1:0] TEMPLATE = build_template();

  initial begin
    for (int i = 0; i < 2048; i++) buffer[i] = TEMPLATE[8*i +: 8];
  end

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[buffer_address] <= buffer_data;
  end

  always_ff @(posedge clk) begin
    buffer_out <= buffer[frame_address];
    frame_data <= buffer_out;
  end

  // ==========================================================================
  // Sequencer state
  // ==========================================================================
  typedef enum logic [3:0] {
    IDLE,
    WAIT_TX,
    LOAD,
    SCAN,
    DROP,
    COMMAND,
    STREAM,
    DRAIN,
    COMMAND_TAIL,
    FINISH,
    SEND
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic        arp;
  logic [10:0] rd;
  logic [10:0] rd_delayed;
  logic [10:0] rd_previous;
  logic [10:0] payload_end;
  logic [10:0] cursor;
  logic [10:0] response_end;
  logic [7:0]  opcode;

  assign read_address = rd[9:0];

  // ==========================================================================
  // Requester fields, copied into the response
  // ==========================================================================
  // UDP: source MAC, source address and port. ARP: Ethernet source, sender
  // hardware and protocol addresses. The tag is copied as payload.
  logic       copy;
  logic [5:0] copy_to;
  logic       copy_udp_sum;
  logic       copy_ip_sum;

  function automatic logic [8:0] copy_map(input logic [5:0] at, input logic reply_arp);
    logic       enable;
    logic [5:0] target;
    logic       udp_sum;
    logic       ip_sum;
    enable  = 1'b1;
    target  = at;
    udp_sum = 1'b0;
    ip_sum  = 1'b0;
    case (at)
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11: target = at - 6'd6;
      6'd22, 6'd23, 6'd24, 6'd25: begin
        enable = reply_arp;
        target = at + 6'd10;
      end
      6'd26, 6'd27, 6'd28, 6'd29: begin
        target  = at + (reply_arp ? 6'd10 : 6'd4);
        udp_sum = !reply_arp;
        ip_sum  = !reply_arp;
      end
      6'd30, 6'd31: begin
        enable = reply_arp;
        target = at + 6'd10;
      end
      6'd34, 6'd35: begin
        enable  = !reply_arp;
        target  = at + 6'd2;
        udp_sum = 1'b1;
      end
      6'd42, 6'd43: begin
        enable  = !reply_arp;
        udp_sum = 1'b1;
      end
      default: enable = 1'b0;
    endcase
    return {enable, target, udp_sum, ip_sum};
  endfunction

  assign {copy, copy_to, copy_udp_sum, copy_ip_sum} = copy_map(rd_previous[5:0], arp);

  // ==========================================================================
  // Scan of the command list
  // ==========================================================================
  logic        scan_known;
  logic        scan_block;
  logic        scan_write;
  logic [6:0]  scan_words;
  logic        scan_count_ok;
  logic        scan_fault;
  logic [10:0] scan_next;
  logic [10:0] scan_response;

  assign scan_known    = (opcode >= OP_READ) && (opcode <= OP_BLOCK_WRITE);
  assign scan_block    = (opcode == OP_BLOCK_READ) || (opcode == OP_BLOCK_WRITE);
  assign scan_write    = (opcode == OP_WRITE) || (opcode == OP_BLOCK_WRITE);
  assign scan_count_ok = !scan_block || ((read_data != 8'd0) && (read_data <= 8'(MAX_BLOCK)));
  assign scan_words    = scan_block ? read_data[6:0] : 7'd1;

  // ==========================================================================
  // Command
  // ==========================================================================
  logic [63:0] head;
  logic        writing;
  logic        block;
  logic [6:0]  word_count;
  logic [6:0]  done;
  logic        address_ok;
  logic [1:0]  command_status;
  logic        failed;
  logic [10:0] wr;
  logic [10:0] response_base;
  logic [7:0]  tail_value;

  assign writing = (head[63:56] == OP_WRITE) || (head[63:56] == OP_BLOCK_WRITE);
  assign block   = (head[63:56] == OP_BLOCK_READ) || (head[63:56] == OP_BLOCK_WRITE);

  function automatic logic [7:0] tail_byte(input logic [2:0] at, input logic [7:0] operation,
                                           input logic [31:0] address,
                                           input logic [6:0] words, input logic [1:0] status,
                                           input logic [6:0] answered);
    case (at)
      3'd0:    return operation;
      3'd1:    return {1'b0, words};
      3'd2:    return {6'd0, status};
      3'd3:    return {1'b0, answered};
      3'd4:    return address[31:24];
      3'd5:    return address[23:16];
      3'd6:    return address[15:8];
      default: return address[7:0];
    endcase
  endfunction

  assign tail_value = tail_byte(step[2:0], head[63:56], head[31:0], word_count, command_status, done);

  // ==========================================================================
  // Access stream
  // ==========================================================================
  // Reads are pushed one per cycle. The data of a write is read from the
  // receive buffer a byte per cycle and pushed with its fourth byte, two
  // cycles after that byte's address. A word takes its place among the
  // outstanding accesses when its first byte is addressed, so the push
  // never finds either FIFO full.
  logic        streaming;
  logic [6:0]  issued;
  logic [4:0]  outstanding;
  logic        reserve;
  logic        room;
  logic [1:0]  fetch_left;
  logic        fetch;
  logic [1:0]  byte_due;
  logic [1:0]  byte_count;
  logic [23:0] write_bytes;
  logic        first_access;
  logic [19:0] push_address;
  logic [3:0]  push_tag;
  logic [31:0] push_data;
  logic        answer_taken;

  assign room    = outstanding < 5'(OUTSTANDING);
  assign reserve = streaming && issued != word_count && room && (!writing || fetch_left == 2'd0);
  assign fetch   = writing && (reserve || fetch_left != 2'd0);

  assign push_data    = writing ? {write_bytes, read_data} : 32'd0;
  assign request_push = writing ? (byte_due[1] && byte_count == 2'd3) : reserve;

  // port counter reads and CONTROL writes that clear counters are marked
  assign push_tag = (!writing && push_address[19:5] == PORT_WINDOW) ? {1'b1, push_address[4:2]} :
                    (writing && push_address == CONTROL && push_data[8]) ? 4'b0001 : 4'd0;

  assign request_entry = {first_access, !address_ok, writing, push_address, push_data, push_tag};

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_due    <= '0;
      byte_count  <= '0;
      outstanding <= '0;
    end else begin
      byte_due <= {byte_due[0], fetch};
      if (byte_due[1]) begin
        byte_count  <= byte_count + 1'b1;
        write_bytes <= {write_bytes[15:0], read_data};
      end
      outstanding <= outstanding + 5'(reserve) - 5'(answer_taken);
    end
  end

  // ==========================================================================
  // Answers
  // ==========================================================================
  // Each answer is taken into a register first, and a read answer is then
  // written as four bytes. A port counter read is answered 0 by the register
  // block, and the count is put in here.
  logic        answer_valid;
  logic [3:0]  answer_tag;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic        answer_free;
  logic [2:0]  emit_left;
  logic [31:0] emit_data;
  logic        clear_counters;
  logic [31:0] port_value;

  assign answer_free  = !answer_valid || writing || emit_left <= 3'd1;
  assign response_pop = response_valid && answer_free;
  assign answer_taken = response_pop;

  // ==========================================================================
  // Port counters
  // ==========================================================================
  logic counted_request;
  logic counted_drop;

  port_counters counters (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear_counters),
    .event_pulse ({counted_drop, request_dropped, send, counted_request, frame_rejected, frame_received}),
    .read_index  (answer_tag[2:0]),
    .read_value  (port_value)
  );

  // ==========================================================================
  // Checksums
  // ==========================================================================
  // Every byte written under the UDP or the IPv4 checksum is added as it is
  // written, at an even address as the high byte. The addends are registered
  // first, which delays the sums by a cycle.
  logic        buffer_udp_sum;
  logic        buffer_ip_sum;
  logic        udp_add;
  logic        ip_add;
  logic [15:0] byte_term;
  logic        finish_add;
  logic [15:0] udp_finish_term;
  logic [15:0] ip_finish_term;
  logic [16:0] udp_sum;
  logic [16:0] ip_sum;
  logic [15:0] udp_checksum;
  logic [15:0] ip_checksum;
  logic [15:0] udp_length;
  logic [15:0] total_length;

  always_ff @(posedge clk) begin
    udp_length   <= 16'(response_base) - 16'd34;
    total_length <= 16'(response_base) - 16'd14;
  end

  always_ff @(posedge clk) begin
    udp_add    <= buffer_write && buffer_udp_sum;
    ip_add     <= buffer_write && buffer_ip_sum;
    byte_term  <= buffer_address[0] ? {8'h00, buffer_data} : {buffer_data, 8'h00};
    finish_add <= (state == FINISH) && (step == 6'd1 || step == 6'd2 || step == 6'd3 || step == 6'd4);

    case (step)
      6'd1: begin
        udp_finish_term <= UDP_FIXED;
        ip_finish_term  <= IP_FIXED;
      end
      6'd2: begin
        udp_finish_term <= {udp_length[14:0], udp_length[15]};   // pseudo header and header
        ip_finish_term  <= total_length;
      end
      default: begin
        udp_finish_term <= '0;
        ip_finish_term  <= '0;
      end
    endcase

    if (state == WAIT_TX) begin
      udp_sum <= '0;
      ip_sum  <= '0;
    end else begin
      if (udp_add) udp_sum <= sum_add(udp_sum, byte_term);
      else if (finish_add) udp_sum <= sum_add(udp_sum, udp_finish_term);
      if (ip_add) ip_sum <= sum_add(ip_sum, byte_term);
      else if (finish_add) ip_sum <= sum_add(ip_sum, ip_finish_term);
    end
  end

  // lengths and checksums, written last
  logic [10:0] finish_address;
  logic [7:0]  finish_value;

  function automatic logic [18:0] finish_map(input logic [2:0] at, input logic [15:0] ip_bytes,
                                             input logic [15:0] ip_check, input logic [15:0] udp_bytes,
                                             input logic [15:0] udp_check);
    case (at)
      3'd0:    return {11'd16, ip_bytes[15:8]};
      3'd1:    return {11'd17, ip_bytes[7:0]};
      3'd2:    return {11'd24, ip_check[15:8]};
      3'd3:    return {11'd25, ip_check[7:0]};
      3'd4:    return {11'd38, udp_bytes[15:8]};
      3'd5:    return {11'd39, udp_bytes[7:0]};
      3'd6:    return {11'd40, udp_check[15:8]};
      default: return {11'd41, udp_check[7:0]};
    endcase
  endfunction

  assign {finish_address, finish_value} = finish_map(step[2:0], total_length, ip_checksum, udp_length,
                                                     udp_checksum);

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      step            <= '0;
      request_done    <= 1'b0;
      buffer_write    <= 1'b0;
      send            <= 1'b0;
      streaming       <= 1'b0;
      fetch_left      <= '0;
      answer_valid    <= 1'b0;
      emit_left       <= '0;
      clear_counters  <= 1'b0;
      counted_request <= 1'b0;
      counted_drop    <= 1'b0;
    end else begin
      request_done    <= 1'b0;
      buffer_write    <= 1'b0;
      buffer_udp_sum  <= 1'b1;
      buffer_ip_sum   <= 1'b0;
      send            <= 1'b0;
      clear_counters  <= 1'b0;
      counted_request <= 1'b0;
      counted_drop    <= 1'b0;
      rd_delayed      <= rd;
      rd_previous     <= rd_delayed;
      step            <= step + 1'b1;

      // access stream
      if (reserve) begin
        issued <= issued + 1'b1;
        if (writing) fetch_left <= 2'd3;
      end else if (fetch_left != 2'd0) begin
        fetch_left <= fetch_left - 1'b1;
      end
      if (fetch) rd <= rd + 1'b1;
      if (request_push) begin
        first_access <= 1'b0;
        push_address <= push_address + 20'd4;
      end

      // answer bytes, a new answer below loads emit_data over the shift
      if (emit_left != 3'd0) begin
        buffer_write   <= 1'b1;
        buffer_address <= wr;
        buffer_data    <= emit_data[31:24];
        emit_data      <= {emit_data[23:0], 8'h00};
        wr             <= wr + 1'b1;
      end

      // answers, in request order
      if (response_pop) begin
        answer_valid <= 1'b1;
        {answer_tag, answer_status, answer_data} <= response_entry;
      end else if (answer_free) begin
        answer_valid <= 1'b0;
      end

      if (answer_valid && answer_free) begin
        if (answer_status == STATUS_OK) begin
          done <= done + 1'b1;
          if (writing && answer_tag[0]) clear_counters <= 1'b1;
        end else if (!failed) begin
          failed         <= 1'b1;
          command_status <= answer_status;
        end
        if (!writing) begin
          emit_left <= 3'd4;
          if (answer_status != STATUS_OK) emit_data <= 32'd0;
          else if (answer_tag[3]) emit_data <= port_value;
          else emit_data <= answer_data;
        end
      end else if (emit_left != 3'd0) begin
        emit_left <= emit_left - 1'b1;
      end

      case (state)
        // the release of the last half reaches request_valid a cycle late,
        // and no request starts while the request FIFO is held in reset
        IDLE: begin
          arp           <= request_arp;
          payload_end   <= PAYLOAD + {1'b0, request_length};
          cursor        <= FIRST;
          response_end  <= FIRST;
          response_base <= FIRST;
          first_access  <= 1'b1;
          if (request_valid && !request_done && request_room) state <= WAIT_TX;
        end

        WAIT_TX: begin
          step <= '0;
          rd   <= 11'd6;
          if (!send_busy) state <= LOAD;
        end

        LOAD: begin
          rd <= rd + 1'b1;
          if (step >= 6'd2) begin
            buffer_write   <= copy;
            buffer_address <= {arp ? ARP_BASE[10:6] : 5'd0, copy_to};
            buffer_data    <= read_data;
            buffer_udp_sum <= copy_udp_sum;
            buffer_ip_sum  <= copy_ip_sum;

            if (arp && rd_previous == 11'd31) begin
              state <= SEND;
            end else if (!arp && rd_previous == 11'd44) begin
              step <= '0;
              rd   <= FIRST;
              if (read_data == VERSION) state <= SCAN;
              else state <= DROP;
            end
          end
        end

        // every command is checked before the first one runs
        SCAN: begin
          case (step)
            6'd0: begin
              rd <= cursor + 1'b1;
              if (cursor == payload_end) begin
                rd   <= FIRST;
                step <= '0;
                if (payload_end == FIRST) state <= FINISH;
                else state <= COMMAND;
              end
            end

            6'd2: opcode <= read_data;

            6'd3: begin
              scan_fault    <= !scan_known || !scan_count_ok;
              scan_next     <= cursor + 11'd8 + (scan_write ? {2'd0, scan_words, 2'd0} : 11'd0);
              scan_response <= response_end + 11'd8 + (scan_write ? 11'd0 : {2'd0, scan_words, 2'd0});
            end

            6'd4: begin
              step <= '0;
              if (scan_fault || scan_next > payload_end || scan_response > RESPONSE_END) begin
                state <= DROP;
              end else begin
                cursor       <= scan_next;
                rd           <= scan_next;
                response_end <= scan_response;
              end
            end

            default: ;
          endcase
        end

        DROP: begin
          request_done <= 1'b1;
          counted_drop <= 1'b1;
          state        <= IDLE;
        end

        // eight header bytes, then the command is decoded
        COMMAND: begin
          if (step < 6'd8) rd <= rd + 1'b1;
          if (step >= 6'd2 && step <= 6'd9) head <= {head[55:0], read_data};
          if (step == 6'd10) begin
            step           <= '0;
            word_count     <= block ? head[54:48] : 7'd1;
            issued         <= '0;
            done           <= '0;
            failed         <= 1'b0;
            push_address   <= head[19:0];
            address_ok     <= (head[31:20] == 12'd0);
            command_status <= STATUS_OK;
            wr             <= response_base + 11'd8;
            streaming      <= 1'b1;
            state          <= STREAM;
          end
        end

        STREAM: begin
          step <= '0;
          if (issued == word_count && !reserve) begin
            streaming <= 1'b0;
            state     <= DRAIN;
          end
        end

        // every answer of the command is in and written
        DRAIN: begin
          step <= '0;
          if (outstanding == 5'd0 && !answer_valid && emit_left == 3'd0 && fetch_left == 2'd0 &&
              byte_due == 2'd0) begin
            state <= COMMAND_TAIL;
          end
        end

        COMMAND_TAIL: begin
          buffer_write   <= 1'b1;
          buffer_address <= response_base + {8'd0, step[2:0]};
          buffer_data    <= tail_value;
          if (step == 6'd7) begin
            step          <= '0;
            response_base <= wr;
            if (rd == payload_end) state <= FINISH;
            else state <= COMMAND;
          end
        end

        // sums complete at step 6, the eight bytes go out at steps 8 to 15
        FINISH: begin
          if (step == 6'd7) begin
            udp_checksum <= (udp_sum[15:0] == 16'hFFFF) ? 16'hFFFF : ~udp_sum[15:0];
            ip_checksum  <= ~ip_sum[15:0];
          end
          if (step >= 6'd8) begin
            buffer_write   <= 1'b1;
            buffer_address <= finish_address;
            buffer_data    <= finish_value;
            buffer_udp_sum <= 1'b0;
          end
          if (step == 6'd15) state <= SEND;
        end

        default: begin
          send            <= 1'b1;
          send_start      <= arp ? ARP_BASE : 11'd0;
          send_length     <= arp ? PAYLOAD : response_base;
          request_done    <= 1'b1;
          counted_request <= !arp;
          state           <= IDLE;
        end
      endcase
    end
  end

endmodule
