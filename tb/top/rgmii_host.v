`timescale 1ps / 1ps
`default_nettype none

module rgmii_host #(
    parameter FILE = "host.txt",
    parameter LOG  = "host_seen.txt"
) (
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd,
    input  wire      txc,
    input  wire      tx_ctl,
    input  wire [3:0] txd,
    output reg       done,
    output integer   passed,
    output integer   failed,
    output integer   retries
);

    localparam SHOW = 24;
    localparam MAX_WORDS = 256;
    localparam TRIES = 6;

    localparam [7:0] OP_READ  = 8'd1;
    localparam [7:0] OP_WRITE = 8'd2;
    localparam [7:0] OP_SYNC  = 8'd3;

    localparam OK         = 0;
    localparam BAD_SESSION = 1;
    localparam IN_RESET   = 9;
    localparam OK_OR_RESET = 99;

    // SETTINGS
    // H <board MAC> <board IP> <board port> <host MAC> <host IP> <host port> <ppb>
    integer    handle;
    integer    scanned;
    integer    arp_first;
    integer    line;
    reg [8*8-1:0]  tag;
    reg [8*48-1:0] group;
    reg [47:0] board_mac;
    reg [31:0] board_ip;
    integer    board_port;
    reg [47:0] reply_mac;                       // identity that responses must come from
    reg [31:0] reply_ip;
    integer    reply_port;
    reg [47:0] host_mac;
    reg [31:0] host_ip;
    integer    host_port;
    integer    ppb;
    reg        configured;
    integer    log_handle;

    // RECEIVE CLOCK
    // The PHY delays its clock by a quarter period (RGMII-ID), so data
    // change 2 ns before each edge.
    real       half_period;
    reg [63:0] stop_until;
    reg [63:0] edge_count;
    reg [63:0] edge_time;
    reg [63:0] origin;

    initial begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'd0;
        stop_until = 0;
        configured = 1'b0;
        wait (configured);
        half_period = 4000.0 / (1.0 + ppb * 1.0e-9);
        origin = $time + 64'd1000;
        edge_count = 0;
        forever begin
            edge_time = origin + edge_count * half_period;
            #(edge_time - $time);
            if ($time >= stop_until)
                rxc = !rxc;
            else
                rxc = 1'b0;
            edge_count = edge_count + 1;
        end
    end

    // FRAME DRIVER
    reg [7:0]  wire_bytes [0:4095];
    integer    wire_length;
    integer    wire_position;
    integer    wire_error_at;                   // byte sent with RX_ER, or -1
    reg        sending;
    reg [7:0]  current;
    reg        valid;

    initial begin
        sending = 1'b0;
        wire_error_at = -1;
        valid = 1'b0;
        current = 8'd0;
    end

    always @(negedge rxc) begin
        #(half_period / 2.0);
        if (sending && wire_position < wire_length) begin
            current = wire_bytes[wire_position];
            wire_position = wire_position + 1;
            valid = 1'b1;
        end else begin
            sending = 1'b0;
            valid = 1'b0;
            current = 8'd0;
        end
        rxd = current[3:0];
        rx_ctl = valid;
    end

    // The second half of a byte carries RX_DV xor RX_ER.
    always @(posedge rxc) begin
        #(half_period / 2.0);
        rxd = current[7:4];
        rx_ctl = valid ^ (valid && wire_position - 1 == wire_error_at);
    end

    // ETHERNET HELPERS
    function [31:0] fcs_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer b;
        begin
            fcs_byte = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                fcs_byte = (fcs_byte >> 1) ^ (fcs_byte[0] ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    // REQUEST FRAMES
    reg [7:0]  request [0:1535];
    integer    request_length;
    reg [7:0]  last_request [0:1535];
    integer    last_request_length;
    reg [31:0] last_request_sequence;
    reg [7:0]  previous_request [0:1535];
    integer    previous_request_length;
    reg [31:0] previous_request_sequence;
    reg [15:0] identification;

    task put16;
        input integer at;
        input [15:0] value;
        begin
            request[at] = value[15:8];
            request[at + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer at;
        input [31:0] value;
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    reg [31:0] request_data [0:MAX_WORDS-1];

    // Builds preamble, headers, payload, padding and FCS into request.
    task build_request;
        input [7:0]  opcode;
        input [31:0] session;
        input [31:0] sequence_number;
        input [31:0] address;
        input integer count;
        integer b, words, udp_length, frame_end;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            for (b = 0; b < 7; b = b + 1)
                request[b] = 8'h55;
            request[7] = 8'hD5;
            words = opcode == OP_WRITE ? count : 0;
            udp_length = 8 + 20 + 4 * words;

            put16(8, board_mac[47:32]);
            put32(10, board_mac[31:0]);
            put16(14, host_mac[47:32]);
            put32(16, host_mac[31:0]);
            put16(20, 16'h0800);

            put16(22, 16'h4500);
            put16(24, udp_length + 20);
            put16(26, identification);
            put16(28, 16'h0000);
            put16(30, 16'h4011);
            put16(32, 16'h0000);
            put32(34, host_ip);
            put32(38, board_ip);
            sum = 0;
            for (b = 22; b < 42; b = b + 2)
                sum = sum + {request[b], request[b + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(32, ~sum[15:0]);
            identification = identification + 16'd1;

            put16(42, host_port);
            put16(44, board_port);
            put16(46, udp_length);
            put16(48, 16'h0000);

            put16(50, 16'h5042);
            request[52] = 8'd1;
            request[53] = opcode;
            put32(54, session);
            put32(58, sequence_number);
            put32(62, address);
            put16(66, count);
            put16(68, 16'h0000);
            for (b = 0; b < words; b = b + 1)
                put32(70 + 4 * b, request_data[b]);

            frame_end = 70 + 4 * words;
            while (frame_end < 8 + 60) begin
                request[frame_end] = 8'h00;
                frame_end = frame_end + 1;
            end
            crc = 32'hFFFFFFFF;
            for (b = 8; b < frame_end; b = b + 1)
                crc = fcs_byte(crc, request[b]);
            crc = ~crc;
            request[frame_end]     = crc[7:0];
            request[frame_end + 1] = crc[15:8];
            request[frame_end + 2] = crc[23:16];
            request[frame_end + 3] = crc[31:24];
            request_length = frame_end + 4;
        end
    endtask

    task keep_request;
        input [31:0] sequence_number;
        integer b;
        begin
            for (b = 0; b < last_request_length; b = b + 1)
                previous_request[b] = last_request[b];
            previous_request_length = last_request_length;
            previous_request_sequence = last_request_sequence;
            for (b = 0; b < request_length; b = b + 1)
                last_request[b] = request[b];
            last_request_length = request_length;
            last_request_sequence = sequence_number;
        end
    endtask

    // Sends the frame in request and returns after its last byte and the
    // interframe gap.
    task send_request;
        integer b;
        begin
            while ($time < stop_until)
                #(100000);
            for (b = 0; b < request_length; b = b + 1)
                wire_bytes[b] = request[b];
            wire_length = request_length;
            wire_position = 0;
            sending = 1'b1;
            wait (!sending);
            #(12 * 8000);
        end
    endtask

    // HELD COPIES
    // Two request frames kept to be delivered later. A copy delivered while
    // it must be dropped may never be answered, however late.
    reg [7:0]  held_frames [0:2*1536-1];
    integer    held_length [0:1];
    reg [31:0] held_sequence [0:1];
    reg        held_dropped [0:1];

    initial begin
        held_dropped[0] = 1'b0;
        held_dropped[1] = 1'b0;
        held_sequence[0] = 32'd0;
        held_sequence[1] = 32'd0;
    end

    // RESPONSE CAPTURE
    reg [3:0]  low_nibble;
    reg        control_rise;
    reg        active;
    reg        frame_error;
    integer    length;
    reg [7:0]  frame [0:2047];
    integer    responses;
    integer    frames_seen;
    integer    arp_replies;
    reg [15:0] arp_operation;
    reg [47:0] arp_sender_mac;
    reg [31:0] arp_sender_ip;
    reg [47:0] arp_target_mac;
    reg [31:0] arp_target_ip;
    reg [47:0] arp_source_mac;
    reg [7:0]  response_opcode;
    reg [31:0] response_session;
    reg [31:0] response_sequence;
    reg [31:0] response_address;
    integer    response_count;
    integer    response_status;
    reg [31:0] response_words [0:MAX_WORDS-1];
    reg [7:0]  response_payload [0:1100];
    integer    response_payload_length;
    reg [63:0] response_end;                    // time the last response frame ended

    initial begin
        low_nibble = 4'd0;
        control_rise = 1'b0;
        active = 1'b0;
        responses = 0;
        frames_seen = 0;
        arp_replies = 0;
        length = 0;
    end

    always @(posedge txc) begin
        low_nibble   <= txd;
        control_rise <= tx_ctl;
    end

    always @(negedge txc) begin : capture
        reg [7:0] data_byte;
        data_byte = {txd, low_nibble};
        if (control_rise) begin
            if (!active) begin
                active = 1'b1;
                length = 0;
                frame_error = 1'b0;
            end
            if (control_rise ^ tx_ctl)
                frame_error = 1'b1;
            if (length < 2048)
                frame[length] = data_byte;
            length = length + 1;
        end else if (active) begin
            active = 1'b0;
            response_end = $time;
            take_response;
        end
    end

    function [15:0] field;
        input integer at;
        begin
            field = {frame[at], frame[at + 1]};
        end
    endfunction

    task take_response;
        integer b, payload;
        reg [31:0] crc;
        reg [31:0] sum;
        reg        good;
        begin
            frames_seen = frames_seen + 1;
            good = !frame_error && length >= 72 && length <= 2048;
            for (b = 0; b < 7; b = b + 1)
                if (frame[b] != 8'h55)
                    good = 1'b0;
            if (frame[7] != 8'hD5)
                good = 1'b0;
            if (good) begin
                crc = 32'hFFFFFFFF;
                for (b = 8; b < length - 4; b = b + 1)
                    crc = fcs_byte(crc, frame[b]);
                crc = ~crc;
                if (crc != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]})
                    good = 1'b0;
            end
            if (!good) begin
                check(0, "response frame with bad preamble, FCS or RX_ER", 0, length);
            end else if ({field(8), field(10), field(12)} == host_mac && field(20) == 16'h0806) begin
                arp_source_mac = {field(14), field(16), field(18)};
                check(field(22) == 16'h0001 && field(24) == 16'h0800 && field(26) == 16'h0604,
                      "ARP reply hardware and protocol", 48'h000108000604, {field(22), field(24), field(26)});
                arp_operation  = field(28);
                arp_sender_mac = {field(30), field(32), field(34)};
                arp_sender_ip  = {field(36), field(38)};
                arp_target_mac = {field(40), field(42), field(44)};
                arp_target_ip  = {field(46), field(48)};
                $fdisplay(log_handle, "%0d ARP operation %0d sender %012h %08h", $time, arp_operation,
                          arp_sender_mac, arp_sender_ip);
                arp_replies = arp_replies + 1;
            end else if ({field(8), field(10), field(12)} == host_mac && field(20) == 16'h0800) begin
                sum = 0;
                for (b = 22; b < 42; b = b + 2)
                    sum = sum + field(b);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                payload = field(46) - 8;
                check({field(14), field(16), field(18)} == reply_mac, "response source MAC", reply_mac,
                      {field(14), field(16), field(18)});
                check(sum[15:0] == 16'hFFFF && frame[31] == 8'h11, "response IPv4 checksum and protocol",
                      16'hFFFF, sum[15:0]);
                check({field(34), field(36)} == reply_ip && {field(38), field(40)} == host_ip,
                      "response IP addresses", {reply_ip, host_ip}, {field(34), field(36), field(38), field(40)});
                check(field(42) == reply_port && field(44) == host_port, "response UDP ports",
                      {reply_port[15:0], host_port[15:0]}, {field(42), field(44)});
                response_payload_length = payload;
                for (b = 0; b < payload && b < 1101; b = b + 1)
                    response_payload[b] = frame[50 + b];
                response_opcode   = frame[53];
                response_session  = {field(54), field(56)};
                response_sequence = {field(58), field(60)};
                response_address  = {field(62), field(64)};
                response_count    = field(66);
                response_status   = field(68);
                check(field(50) == 16'h5042 && frame[52] == 8'd1, "response magic and version", 32'h50420100,
                      {field(50), frame[52], 8'd0});
                for (b = 0; b < MAX_WORDS && 20 + 4 * b < payload; b = b + 1)
                    response_words[b] = {field(70 + 4 * b), field(72 + 4 * b)};
                $fdisplay(log_handle, "%0d response op %0d sequence_number %08h address %08h count %0d status %0d",
                          $time, response_opcode, response_sequence, response_address, response_count,
                          response_status);
                for (b = 0; b < 2; b = b + 1)
                    if (held_dropped[b] && response_sequence == held_sequence[b])
                        check(0, "no response to a copy dropped in a ctrl reset", held_sequence[b],
                              response_sequence);
                responses = responses + 1;
            end
        end
    endtask

    // CHECKS
    task check;
        input            ok;
        input [8*56-1:0] what;
        input [63:0]     expected;
        input [63:0]     got;
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= SHOW)
                    $display("FAIL %0t host line %0d (%0s): %0s expected %0h got %0h", $time, line, group,
                             what, expected, got);
                $fdisplay(log_handle, "FAIL %0t line %0d (%0s): %0s expected %0h got %0h", $time, line, group,
                          what, expected, got);
            end
        end
    endtask

    // SESSIONS
    // Every session drawn in a run, and any injected from a previous
    // configuration, must differ from all drawn before it.
    reg [31:0] seen_sessions [0:63];
    integer    seen_count;

    task new_session;
        input [31:0] drawn;
        integer k;
        reg     fresh;
        begin
            fresh = drawn != 32'd0;
            for (k = 0; k < seen_count; k = k + 1)
                if (seen_sessions[k] == drawn)
                    fresh = 1'b0;
            check(fresh, "session never drawn before", 1, drawn);
            if (seen_count < 64) begin
                seen_sessions[seen_count] = drawn;
                seen_count = seen_count + 1;
            end
            $fdisplay(log_handle, "%0d session %08h", $time, drawn);
        end
    endtask

    // TRANSACTIONS
    reg [31:0] session;
    reg [31:0] previous_session;
    reg [31:0] sequence_number;
    reg [31:0] remembered;

    // Sends request target_time a response with its sequence_number number arrives. A
    // retry is a failure unless the caller allows lost responses.
    task transact;
        input [31:0] wanted;
        input [63:0] timeout;
        input        may_lose;
        output       answered;
        integer tries, seen;
        reg [63:0] deadline;
        begin
            answered = 1'b0;
            tries = 0;
            while (!answered && tries < TRIES) begin
                if (tries > 0) begin
                    retries = retries + 1;
                    if (!may_lose)
                        check(0, "response within the time-out, retry", wanted, tries);
                end
                seen = responses;
                send_request;
                deadline = $time + timeout;
                while (!answered && $time < deadline) begin
                    #(80000);
                    if (responses != seen) begin
                        seen = responses;
                        if (response_sequence == wanted)
                            answered = 1'b1;
                    end
                end
                tries = tries + 1;
            end
            if (!answered)
                check(0, "a response at all", wanted, tries);
        end
    endtask

    function [63:0] time_out;
        input integer count;
        begin
            time_out = 64'd200000000 + 64'd8000000 * count;
        end
    endfunction

    task sync;
        reg answered;
        begin
            sequence_number = sequence_number + 1;
            build_request(OP_SYNC, 32'd0, sequence_number, 32'd0, 1);
            keep_request(sequence_number);
            transact(sequence_number, time_out(1), 1'b0, answered);
            if (answered) begin
                check(response_status == OK && response_opcode == OP_SYNC && response_count == 1,
                      "sync status, opcode and count", {8'd0, OP_SYNC, 16'd1}, {response_status[7:0],
                      response_opcode, response_count[15:0]});
                check(response_words[0] != 0, "nonzero session", 1, response_words[0]);
                previous_session = session;
                new_session(response_words[0]);
                session = response_words[0];
                keep_response;
            end
        end
    endtask

    reg [7:0] kept_payload [0:1100];
    integer   kept_payload_length;

    task keep_response;
        integer b;
        begin
            for (b = 0; b < response_payload_length && b < 1101; b = b + 1)
                kept_payload[b] = response_payload[b];
            kept_payload_length = response_payload_length;
        end
    endtask

    // A write or read; returns the status, or -1 without a response.
    task access;
        input [7:0]  opcode;
        input [31:0] address;
        input integer count;
        input        may_lose;
        output integer status;
        reg answered;
        begin
            sequence_number = sequence_number + 1;
            build_request(opcode, session, sequence_number, address, count);
            keep_request(sequence_number);
            transact(sequence_number, may_lose ? 64'd40000000 : time_out(count), may_lose, answered);
            status = -1;
            if (answered) begin
                status = response_status;
                check(response_opcode == opcode && response_address == address && response_session == session,
                      "response opcode, address and session", {opcode, address, 24'd0},
                      {response_opcode, response_address, 24'd0});
                keep_response;
            end
        end
    endtask

    // RAW FRAMES
    // A frame given byte by byte from the preamble on. The host fills in its
    // next sequence number and a session, then the IPv4 and UDP checksums
    // and the FCS, as the flags ask.
    localparam RAW_IP_SUM      = 1;
    localparam RAW_UDP_SUM     = 2;
    localparam RAW_BAD_IP_SUM  = 4;
    localparam RAW_BAD_UDP_SUM = 8;
    localparam RAW_NO_FCS      = 16;
    localparam RAW_BAD_FCS     = 32;
    localparam RAW_RX_ERROR    = 64;

    localparam EXPECT_NOTHING = -1;
    localparam EXPECT_ARP     = 100;

    reg [7:0]  raw [0:4095];
    integer    raw_length;
    integer    raw_expect;
    integer    raw_done;
    integer    raw_session_mode;
    reg [31:0] raw_session_value;
    integer    raw_sequence_at;
    integer    raw_session_at;
    integer    raw_ip_at;
    integer    raw_udp_at;
    integer    raw_body_at;
    integer    raw_flags;

    task raw_put16;
        input integer at;
        input [15:0] value;
        begin
            raw[at] = value[15:8];
            raw[at + 1] = value[7:0];
        end
    endtask

    task raw_put32;
        input integer at;
        input [31:0] value;
        begin
            raw_put16(at, value[31:16]);
            raw_put16(at + 2, value[15:0]);
        end
    endtask

    function [31:0] fold;
        input [31:0] sum;
        reg [31:0] folded;
        begin
            folded = (sum & 32'hFFFF) + (sum >> 16);
            fold = (folded & 32'hFFFF) + (folded >> 16);
        end
    endfunction

    task raw_fill;
        integer b, header_length, udp_length;
        reg [31:0] sum;
        reg [15:0] value16;
        reg [31:0] crc;
        begin
            if (raw_sequence_at >= 0) begin
                sequence_number = sequence_number + 1;
                raw_put32(raw_sequence_at, sequence_number);
            end
            if (raw_session_at >= 0)
                case (raw_session_mode)
                    1: raw_put32(raw_session_at, session);
                    2: raw_put32(raw_session_at, session ^ raw_session_value);
                    3: raw_put32(raw_session_at, previous_session);
                    default: ;
                endcase

            if (raw_ip_at >= 0 && (raw_flags & RAW_IP_SUM) != 0) begin
                header_length = 4 * (raw[raw_ip_at] & 8'h0F);
                raw_put16(raw_ip_at + 10, 16'h0000);
                sum = 0;
                for (b = 0; b < header_length; b = b + 2)
                    sum = sum + {raw[raw_ip_at + b], raw[raw_ip_at + b + 1]};
                sum = fold(sum);
                value16 = ~sum[15:0];
                if ((raw_flags & RAW_BAD_IP_SUM) != 0)
                    value16 = value16 ^ 16'h0001;
                raw_put16(raw_ip_at + 10, value16);
            end

            // A zero UDP checksum means none, so a bad one is kept nonzero.
            if (raw_udp_at >= 0 && raw_ip_at >= 0 && (raw_flags & RAW_UDP_SUM) != 0) begin
                udp_length = {raw[raw_udp_at + 4], raw[raw_udp_at + 5]};
                raw_put16(raw_udp_at + 6, 16'h0000);
                sum = {raw[raw_ip_at + 12], raw[raw_ip_at + 13]} + {raw[raw_ip_at + 14], raw[raw_ip_at + 15]} +
                      {raw[raw_ip_at + 16], raw[raw_ip_at + 17]} + {raw[raw_ip_at + 18], raw[raw_ip_at + 19]} +
                      32'd17 + udp_length;
                for (b = 0; b < udp_length; b = b + 2)
                    sum = sum + {raw[raw_udp_at + b], b + 1 < udp_length ? raw[raw_udp_at + b + 1] : 8'h00};
                sum = fold(sum);
                value16 = ~sum[15:0];
                if (value16 == 16'h0000)
                    value16 = 16'hFFFF;
                if ((raw_flags & RAW_BAD_UDP_SUM) != 0)
                    value16 = value16 == 16'hFFFF ? 16'hFFFE : value16 + 16'd1;
                raw_put16(raw_udp_at + 6, value16);
            end

            if ((raw_flags & RAW_NO_FCS) == 0) begin
                crc = 32'hFFFFFFFF;
                for (b = raw_body_at; b < raw_length; b = b + 1)
                    crc = fcs_byte(crc, raw[b]);
                crc = ~crc;
                if ((raw_flags & RAW_BAD_FCS) != 0)
                    crc = crc ^ 32'h00000001;
                raw[raw_length]     = crc[7:0];
                raw[raw_length + 1] = crc[15:8];
                raw[raw_length + 2] = crc[23:16];
                raw[raw_length + 3] = crc[31:24];
                raw_length = raw_length + 4;
            end
        end
    endtask

    // Sends the raw frame once and checks its outcome: nothing at all from
    // the board, an ARP reply, or a response with a status and a count.
    task raw_send;
        integer b, seen_frames, seen_arp, seen;
        reg [31:0] wanted;
        reg        answered;
        reg [63:0] deadline;
        begin
            while ($time < stop_until)
                #(100000);
            raw_fill;
            wanted = sequence_number;
            seen_frames = frames_seen;
            seen_arp = arp_replies;
            seen = responses;
            for (b = 0; b < raw_length; b = b + 1)
                wire_bytes[b] = raw[b];
            wire_length = raw_length;
            wire_position = 0;
            wire_error_at = (raw_flags & RAW_RX_ERROR) != 0 ? raw_body_at + 30 : -1;
            sending = 1'b1;
            wait (!sending);
            wire_error_at = -1;
            #(12 * 8000);

            if (raw_expect == EXPECT_NOTHING) begin
                #(10000000);
                check(frames_seen == seen_frames, "no frame for a dropped request", seen_frames, frames_seen);
            end else if (raw_expect == EXPECT_ARP) begin
                deadline = $time + 10000000;
                while (arp_replies == seen_arp && $time < deadline)
                    #(80000);
                check(arp_replies == seen_arp + 1, "one ARP reply", seen_arp + 1, arp_replies);
                if (arp_replies == seen_arp + 1) begin
                    check(arp_operation == 16'd2 && arp_source_mac == reply_mac && arp_sender_mac == reply_mac &&
                          arp_sender_ip == reply_ip, "ARP reply operation and sender", {reply_mac, 16'd2},
                          {arp_sender_mac, arp_operation});
                    check(arp_target_mac == host_mac && arp_target_ip == host_ip, "ARP reply target",
                          host_mac, arp_target_mac);
                end
            end else begin
                answered = 1'b0;
                deadline = $time + time_out(1);
                while (!answered && $time < deadline) begin
                    #(80000);
                    if (responses != seen) begin
                        seen = responses;
                        answered = response_sequence == wanted;
                    end
                end
                check(answered, "a response to the raw request", wanted, 0);
                if (answered)
                    check(response_status == raw_expect && response_count == raw_done, "raw request status and count",
                          {raw_expect[31:0], raw_done[31:0]}, {response_status[31:0], response_count[31:0]});
            end
        end
    endtask

    // X <expect> <done> <session mode> <session value> <sequence at> <session at> <IPv4 at>
    //   <UDP at> <body at> <flags> <length> <bytes>
    task read_raw;
        integer b;
        reg [31:0] byte_value;
        begin
            scanned = $fscanf(handle, " %d %d %d %h %d %d %d %d %d %d %d", raw_expect, raw_done,
                              raw_session_mode, raw_session_value, raw_sequence_at, raw_session_at,
                              raw_ip_at, raw_udp_at, raw_body_at, raw_flags, raw_length);
            for (b = 0; b < raw_length; b = b + 1) begin
                scanned = $fscanf(handle, " %h", byte_value);
                raw[b] = byte_value[7:0];
            end
        end
    endtask

    // BURSTS
    // Frames sent back to back at line rate, each with its expected outcome,
    // while every response is collected. A reset burst first sends a write
    // of DOMAIN_RESET bit 7 right ahead of the frames and starts its last
    // frame limit_ps after the response to that write has ended. The
    // testbench enters the times of the ctrl reset and of the control
    // port's request FIFO filling up, which cannot be seen from the line.
    localparam MAX_BURST = 8;
    localparam MAX_ANSWERS = 16;
    localparam MARGIN_PS = 1000000;

    reg [63:0] ctrl_reset_time;
    reg [63:0] ctrl_release_time;
    reg [63:0] fifo_full_time;

    initial begin
        ctrl_reset_time   = 0;
        ctrl_release_time = 0;
        fifo_full_time    = 0;
    end

    reg [7:0]  burst_bytes [0:MAX_BURST*4096-1];
    integer    burst_length [0:MAX_BURST-1];
    integer    burst_expect [0:MAX_BURST-1];
    integer    burst_done [0:MAX_BURST-1];
    reg        burst_numbered [0:MAX_BURST-1];
    reg [31:0] burst_sequence [0:MAX_BURST-1];
    integer    burst_flags [0:MAX_BURST-1];
    integer    burst_body_at [0:MAX_BURST-1];
    reg [63:0] burst_start [0:MAX_BURST-1];
    reg [63:0] burst_end [0:MAX_BURST-1];
    integer    burst_count;
    integer    burst_reset;
    integer    burst_full;
    reg [63:0] burst_limit;
    reg [63:0] burst_wait;
    reg        burst_watch;
    integer    answers;
    reg [31:0] answer_sequence [0:MAX_ANSWERS-1];
    integer    answer_status [0:MAX_ANSWERS-1];
    integer    answer_count [0:MAX_ANSWERS-1];

    // Fills in the raw frame and keeps it as frame k of the burst.
    task keep_burst_frame;
        input integer k;
        integer b;
        begin
            raw_fill;
            for (b = 0; b < raw_length; b = b + 1)
                burst_bytes[4096 * k + b] = raw[b];
            burst_length[k]   = raw_length;
            burst_expect[k]   = raw_expect;
            burst_done[k]     = raw_done;
            burst_numbered[k] = raw_sequence_at >= 0;
            burst_sequence[k] = sequence_number;
            burst_flags[k]    = raw_flags;
            burst_body_at[k]  = raw_body_at;
        end
    endtask

    task burst_frame;
        input integer k;
        integer b;
        begin
            for (b = 0; b < burst_length[k]; b = b + 1)
                wire_bytes[b] = burst_bytes[4096 * k + b];
            wire_length = burst_length[k];
            wire_position = 0;
            wire_error_at = (burst_flags[k] & RAW_RX_ERROR) != 0 ? burst_body_at[k] + 30 : -1;
            burst_start[k] = $time;
            sending = 1'b1;
            wait (!sending);
            burst_end[k] = $time;
            wire_error_at = -1;
            #(12 * 8000);
        end
    endtask

    task burst_send;
        integer k, a, answered_count, arp_before, arp_expected, frames_before, status_of_write;
        reg [31:0] write_sequence;
        reg [63:0] write_end;
        reg [63:0] deadline;
        reg        known;
        begin
            while ($time < stop_until)
                #(100000);
            if (burst_reset) begin
                sequence_number = sequence_number + 1;
                write_sequence = sequence_number;
                request_data[0] = 32'h00000080;
                build_request(OP_WRITE, session, write_sequence, 32'h0005, 1);
                keep_request(write_sequence);
            end
            arp_before = arp_replies;
            frames_before = frames_seen;
            answers = 0;
            ctrl_reset_time = 0;
            ctrl_release_time = 0;
            fifo_full_time = 0;
            write_end = 0;
            burst_watch = 1'b1;
            fork
                begin : collect
                    integer seen;
                    seen = responses;
                    while (burst_watch) begin
                        #(80000);
                        if (responses != seen) begin
                            seen = responses;
                            if (answers < MAX_ANSWERS) begin
                                answer_sequence[answers] = response_sequence;
                                answer_status[answers]   = response_status;
                                answer_count[answers]    = response_count;
                            end
                            answers = answers + 1;
                            if (burst_reset && response_sequence == write_sequence)
                                write_end = response_end;
                        end
                    end
                end
                begin : send
                    if (burst_reset) begin
                        for (k = 0; k < request_length; k = k + 1)
                            wire_bytes[k] = request[k];
                        wire_length = request_length;
                        wire_position = 0;
                        sending = 1'b1;
                        wait (!sending);
                        #(12 * 8000);
                    end
                    for (k = 0; k < burst_count; k = k + 1) begin
                        if (burst_reset && k == burst_count - 1) begin
                            deadline = $time + time_out(1);
                            while (write_end == 0 && $time < deadline)
                                #(80000);
                            check(write_end != 0 && $time <= write_end + burst_limit,
                                  "last frame of the reset burst on time", write_end + burst_limit, $time);
                            if (write_end + burst_limit > $time)
                                #(write_end + burst_limit - $time);
                        end
                        burst_frame(k);
                    end
                    #(burst_wait);
                    burst_watch = 1'b0;
                end
            join

            // OUTCOMES
            if (burst_reset) begin
                status_of_write = -1;
                for (a = 0; a < answers && a < MAX_ANSWERS; a = a + 1)
                    if (answer_sequence[a] == write_sequence)
                        status_of_write = answer_status[a];
                check(status_of_write == OK, "ctrl reset write answered OK", OK, status_of_write);
            end
            arp_expected = 0;
            for (k = 0; k < burst_count; k = k + 1) begin
                answered_count = 0;
                for (a = 0; a < answers && a < MAX_ANSWERS; a = a + 1)
                    if (burst_numbered[k] && answer_sequence[a] == burst_sequence[k]) begin
                        answered_count = answered_count + 1;
                        if (burst_expect[k] >= 0 && burst_expect[k] != EXPECT_ARP)
                            check(answer_status[a] == burst_expect[k] && answer_count[a] == burst_done[k],
                                  "burst frame status and count", {burst_expect[k][31:0], burst_done[k][31:0]},
                                  {answer_status[a][31:0], answer_count[a][31:0]});
                    end
                if (burst_expect[k] == EXPECT_ARP)
                    arp_expected = arp_expected + 1;
                else if (burst_numbered[k])
                    check(answered_count == (burst_expect[k] >= 0 ? 1 : 0),
                          burst_expect[k] >= 0 ? "one response to a burst frame" : "no response to a dropped burst frame",
                          k, answered_count);
                $fdisplay(log_handle, "%0d burst frame %0d of %0d bytes from %0d to %0d, %0d responses", $time, k,
                          burst_length[k], burst_start[k], burst_end[k], answered_count);
            end
            check(arp_replies - arp_before == arp_expected, "ARP replies to the burst", arp_expected,
                  arp_replies - arp_before);
            for (a = 0; a < answers && a < MAX_ANSWERS; a = a + 1) begin
                known = burst_reset && answer_sequence[a] == write_sequence;
                for (k = 0; k < burst_count; k = k + 1)
                    if (burst_numbered[k] && answer_sequence[a] == burst_sequence[k])
                        known = 1'b1;
                check(known, "response only to frames of the burst", 0, answer_sequence[a]);
            end

            // The burst must reach what it is meant to: in a reset burst the
            // first frame is under way when the reset starts and the last
            // starts in the reset and ends after it, and in a burst against
            // a stalled port the FIFO fills during the frame named.
            if (burst_reset) begin
                $fdisplay(log_handle, "%0d ctrl reset from %0d to %0d, write response ended %0d", $time,
                          ctrl_reset_time, ctrl_release_time, write_end);
                check(ctrl_reset_time > burst_start[0] && ctrl_reset_time < burst_end[0],
                      "first burst frame under way when the ctrl reset starts", burst_start[0], ctrl_reset_time);
                check(ctrl_release_time > ctrl_reset_time &&
                      burst_start[burst_count - 1] + MARGIN_PS < ctrl_release_time &&
                      burst_end[burst_count - 1] > ctrl_release_time + MARGIN_PS,
                      "last burst frame across the end of the ctrl reset", ctrl_release_time,
                      burst_start[burst_count - 1]);
            end
            if (burst_full >= 0) begin
                $fdisplay(log_handle, "%0d request FIFO full at %0d", $time, fifo_full_time);
                check(fifo_full_time > burst_start[burst_full] && fifo_full_time < burst_end[burst_full],
                      "request FIFO full during the frame named", burst_start[burst_full], fifo_full_time);
            end
        end
    endtask

    // SCRIPT
    reg [31:0] address;
    reg [31:0] mask;
    reg [31:0] value;
    reg [31:0] low;
    reg [31:0] high;
    reg [63:0] target_time;
    integer    count;
    integer    expected_status;
    integer    expected_done;
    integer    status;
    integer    n;
    integer    k;
    integer    is_write;
    reg        answered;
    integer    release_taken;
    integer    release_dropped;

    task read_words;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                scanned = $fscanf(handle, " %h", value);
                request_data[k] = value;
            end
        end
    endtask

    initial begin : script
        passed = 0;
        failed = 0;
        retries = 0;
        done = 1'b0;
        line = 1;
        group = "start";
        session = 0;
        previous_session = 0;
        sequence_number = 32'hFFFFFF00;
        identification = 16'd1;
        last_request_length = 0;
        kept_payload_length = 0;
        seen_count = 0;
        release_taken = 0;
        release_dropped = 0;
        log_handle = $fopen(LOG, "w");
        handle = $fopen(FILE, "r");
        if (handle == 0) begin
            check(0, "host script opened", 1, 0);
            done = 1'b1;
        end else begin
            scanned = $fscanf(handle, " %s %h %h %d %h %h %d %d", tag, board_mac, board_ip, board_port, host_mac,
                              host_ip, host_port, ppb);
            configured = scanned == 8 && tag == "H";
            reply_mac = board_mac;
            reply_ip = board_ip;
            reply_port = board_port;
            if (!configured) begin
                check(0, "host script header", 8, scanned);
                done = 1'b1;
            end
        end

        while (!done) begin
            scanned = $fscanf(handle, " %s", tag);
            line = line + 1;
            if (scanned != 1) begin
                check(0, "script ends with E", 1, 0);
                done = 1'b1;
            end else case (tag)
                "G": scanned = $fscanf(handle, " %s", group);

                "T": begin
                    scanned = $fscanf(handle, " %d", target_time);
                    check($time <= target_time, "host on time for a timed request, time", target_time, $time);
                    if ($time < target_time)
                        #(target_time - $time);
                end

                "A": begin
                    scanned = $fscanf(handle, " %d", target_time);
                    #(target_time);
                end

                "K": begin
                    scanned = $fscanf(handle, " %d", target_time);
                    stop_until = $time + target_time;
                end

                "S": sync;

                // L is a write whose response may be lost and repeated.
                "W", "L": begin
                    scanned = $fscanf(handle, " %h %d %d %d", address, expected_status, expected_done, count);
                    read_words(count);
                    access(OP_WRITE, address, count, tag == "L", status);
                    if (status == BAD_SESSION && expected_status != BAD_SESSION)
                        sync;
                    if (status >= 0) begin
                        if (expected_status == OK_OR_RESET)
                            check(status == OK || status == IN_RESET, "write status OK or IN_RESET", OK, status);
                        else
                            check(status == expected_status && response_count == expected_done,
                                  "write status and words done", {expected_status[31:0], expected_done[31:0]},
                                  {status[31:0], response_count[31:0]});
                    end
                end

                // The response may be lost, so the request is sent once.
                "N": begin
                    scanned = $fscanf(handle, " %h %d", address, count);
                    read_words(count);
                    sequence_number = sequence_number + 1;
                    build_request(OP_WRITE, session, sequence_number, address, count);
                    keep_request(sequence_number);
                    send_request;
                end

                "R", "M", "V": begin
                    if (tag == "R")
                        scanned = $fscanf(handle, " %h %d %d %h", address, expected_status, count, mask);
                    else if (tag == "V")
                        scanned = $fscanf(handle, " %h %h %h", address, low, high);
                    else
                        scanned = $fscanf(handle, " %h", address);
                    if (tag != "R") begin
                        count = 1;
                        expected_status = OK;
                    end
                    access(OP_READ, address, count, 1'b0, status);
                    if (status == BAD_SESSION && expected_status != BAD_SESSION)
                        sync;
                    if (status >= 0) begin
                        if (expected_status == OK_OR_RESET)
                            check(status == OK || status == IN_RESET, "read status OK or IN_RESET", OK, status);
                        else
                            check(status == expected_status, "read status", expected_status, status);
                    end
                    if (tag == "M")
                        remembered = response_words[0];
                    if (tag == "V" && status == OK) begin
                        check(response_words[0] >= low && response_words[0] <= high, "read value in range",
                              {low, high}, response_words[0]);
                        $fdisplay(log_handle, "%0d read %08h value %08h", $time, address, response_words[0]);
                    end
                    for (n = 0; n < count && tag == "R"; n = n + 1) begin
                        scanned = $fscanf(handle, " %h", value);
                        if (status == OK)
                            check((response_words[n] & mask) == (value & mask), "read word", {address + n, value},
                                  response_words[n]);
                    end
                end

                // Replay of the last request gives the stored response again.
                "D": begin
                    for (n = 0; n < last_request_length; n = n + 1)
                        request[n] = last_request[n];
                    request_length = last_request_length;
                    transact(last_request_sequence, time_out(1), 1'b0, answered);
                    if (answered) begin
                        status = response_payload_length == kept_payload_length;
                        for (n = 0; n < kept_payload_length; n = n + 1)
                            if (response_payload[n] != kept_payload[n])
                                status = 0;
                        check(status != 0, "duplicate answered with the stored response", kept_payload_length,
                              response_payload_length);
                    end
                end

                // An old duplicate is dropped without a response.
                "O": begin
                    for (n = 0; n < previous_request_length; n = n + 1)
                        request[n] = previous_request[n];
                    request_length = previous_request_length;
                    n = responses;
                    send_request;
                    #(60000000);
                    check(responses == n, "no response to an old duplicate", n, responses);
                end

                // Clears DOMAIN_RESET and sends the access right behind it,
                // target_time after the interframe gap.
                "Y": begin
                    scanned = $fscanf(handle, " %h %d %h %d", address, is_write, value, target_time);
                    yield_access;
                end

                // Q checks the session of the last sync under a mask.
                "Q": begin
                    scanned = $fscanf(handle, " %h %h", value, mask);
                    check((session & mask) == (value & mask), "session drawn", value, session);
                end

                // C keeps a copy of the last request in a held slot.
                "C": begin
                    scanned = $fscanf(handle, " %d", n);
                    for (k = 0; k < last_request_length; k = k + 1)
                        held_frames[1536 * n + k] = last_request[k];
                    held_length[n] = last_request_length;
                    held_sequence[n] = last_request_sequence;
                end

                // H delivers a held copy once. A status of -1 means it must
                // be dropped and never answered, otherwise the status is
                // checked, and the session if it is a sync that executes.
                "H": begin
                    scanned = $fscanf(handle, " %d %d %d", n, expected_status, target_time);
                    held_dropped[n] = 1'b0;
                    for (k = 0; k < held_length[n]; k = k + 1)
                        request[k] = held_frames[1536 * n + k];
                    request_length = held_length[n];
                    deliver(held_sequence[n], expected_status, target_time);
                    held_dropped[n] = expected_status < 0;
                end

                // F sends a request made up from its fields once, as a
                // stale copy from an earlier configuration would arrive:
                // opcode, session, sequence number, address, data word.
                "F": begin
                    scanned = $fscanf(handle, " %d %h %h %h %h %d %d", is_write, address, value, low, high,
                                      expected_status, target_time);
                    request_data[0] = high;
                    build_request(is_write[7:0], address, value, low, 1);
                    deliver(value, expected_status, target_time);
                end

                // B adds a session drawn by an earlier configuration.
                "B": begin
                    scanned = $fscanf(handle, " %h", value);
                    new_session(value);
                end

                // Z resets ctrl through DOMAIN_RESET bit 7 and syncs at a
                // set time after the response to that write has ended.
                "Z": begin
                    scanned = $fscanf(handle, " %d", target_time);
                    release_sync;
                end

                // U checks that the syncs of Z met the release from both
                // sides: some dropped in the reset, some taken first time.
                "U": check(release_taken > 0 && release_dropped > 0, "syncs on both sides of the ctrl release",
                           1, {release_taken[31:0], release_dropped[31:0]});
                // X <expect> <done> <session mode> <session value> <sequence at> <session at> <IPv4 at>
                //   <UDP at> <body at> <flags> <length> <bytes>
                "X": begin
                    read_raw;
                    raw_send;
                end

                // BURST <reset> <limit ps> <wait ps> <frame that fills the FIFO> <frames>, then each
                // frame as X gives it.
                "BURST": begin
                    scanned = $fscanf(handle, " %d %d %d %d %d", burst_reset, burst_limit, burst_wait, burst_full,
                                      burst_count);
                    for (k = 0; k < burst_count; k = k + 1) begin
                        read_raw;
                        if (k < MAX_BURST)
                            keep_burst_frame(k);
                    end
                    if (burst_count > MAX_BURST) begin
                        check(0, "burst of at most 8 frames", MAX_BURST, burst_count);
                        burst_count = MAX_BURST;
                    end
                    burst_send;
                end

                // I sets the board identity that requests go to and responses
                // come from, J only the one that responses come from.
                "I", "J": begin
                    scanned = $fscanf(handle, " %h %h %d", reply_mac, reply_ip, reply_port);
                    if (tag == "I") begin
                        board_mac = reply_mac;
                        board_ip = reply_ip;
                        board_port = reply_port;
                    end
                end

                // A read that stops at its first refused word.
                "P": begin
                    scanned = $fscanf(handle, " %h %d %d %d %h", address, expected_status, expected_done, count, mask);
                    access(OP_READ, address, count, 1'b0, status);
                    if (status >= 0)
                        check(status == expected_status && response_count == expected_done,
                              "read status and words done", {expected_status[31:0], expected_done[31:0]},
                              {status[31:0], response_count[31:0]});
                    for (n = 0; n < expected_done; n = n + 1) begin
                        scanned = $fscanf(handle, " %h", value);
                        if (status >= 0)
                            check((response_words[n] & mask) == (value & mask), "read word", {address + n, value},
                                  response_words[n]);
                    end
                end

                // RC <period ps> <count> <clear> <arp first> sends a sync
                // with session 0 and an ARP request for the board every
                // period, each after a write of DOMAIN_RESET = 0 if clear is
                // set, and takes the session of every sync answered. With
                // arp first set, a sync is sent only once an ARP request has
                // been answered, as a host that must resolve the board does.
                "RC": begin
                    scanned = $fscanf(handle, " %d %d %d %d", target_time, count, is_write, arp_first);
                    recover;
                end

                // OS <back> sends once a sync whose sequence number is back
                // below the host's last, as an old copy would arrive.
                "OS": begin
                    scanned = $fscanf(handle, " %d", n);
                    build_request(OP_SYNC, 32'd0, sequence_number - n, 32'd0, 1);
                    send_request;
                end

                "E": done = 1'b1;

                default: begin
                    check(0, "known script command", 0, tag);
                    done = 1'b1;
                end
            endcase
        end
        $fclose(log_handle);
    end

    // Sends the frame in request once and waits up to wait_ps for the
    // response with its sequence number.
    task deliver;
        input [31:0]  wanted;
        input integer expected;
        input [63:0]  wait_ps;
        integer       seen;
        reg           got;
        reg [63:0]    deadline;
        begin
            seen = responses;
            got = 1'b0;
            send_request;
            deadline = $time + wait_ps;
            while (!got && $time < deadline) begin
                #(80000);
                if (responses != seen) begin
                    seen = responses;
                    got = response_sequence == wanted;
                end
            end
            if (expected < 0) begin
                check(!got, "no response to a copy delivered in a ctrl reset", wanted, response_status);
            end else begin
                check(got && response_status == expected, "status of a delivered copy", expected,
                      got ? response_status : -1);
                if (got && response_status == OK && response_opcode == OP_SYNC)
                    new_session(response_words[0]);
            end
        end
    endtask

    // ARP request from the host for the board's address, into request.
    task build_arp;
        integer b;
        reg [31:0] crc;
        begin
            for (b = 0; b < 7; b = b + 1)
                request[b] = 8'h55;
            request[7] = 8'hD5;
            put16(8, 16'hFFFF);
            put32(10, 32'hFFFFFFFF);
            put16(14, host_mac[47:32]);
            put32(16, host_mac[31:0]);
            put16(20, 16'h0806);
            put16(22, 16'h0001);
            put16(24, 16'h0800);
            put16(26, 16'h0604);
            put16(28, 16'h0001);
            put16(30, host_mac[47:32]);
            put32(32, host_mac[31:0]);
            put32(36, host_ip);
            put16(40, 16'h0000);
            put32(42, 32'd0);
            put32(46, board_ip);
            for (b = 50; b < 68; b = b + 1)
                request[b] = 8'h00;
            crc = 32'hFFFFFFFF;
            for (b = 8; b < 68; b = b + 1)
                crc = fcs_byte(crc, request[b]);
            crc = ~crc;
            request[68] = crc[7:0];
            request[69] = crc[15:8];
            request[70] = crc[23:16];
            request[71] = crc[31:24];
            request_length = 72;
        end
    endtask

    task recover;
        integer    k, seen, arp_before, synced;
        reg [31:0] first_sequence;
        reg [31:0] offset;
        reg [63:0] deadline;
        begin
            arp_before = arp_replies;
            synced = 0;
            seen = responses;
            first_sequence = sequence_number + 1;
            for (k = 0; k < count; k = k + 1) begin
                deadline = $time + target_time;
                if (is_write) begin
                    sequence_number = sequence_number + 1;
                    request_data[0] = 32'd0;
                    build_request(OP_WRITE, session, sequence_number, 32'h0005, 1);
                    send_request;
                end
                if (!arp_first || arp_replies > arp_before) begin
                    sequence_number = sequence_number + 1;
                    build_request(OP_SYNC, 32'd0, sequence_number, 32'd0, 1);
                    keep_request(sequence_number);
                    send_request;
                end
                build_arp;
                send_request;
                while ($time < deadline) begin
                    #(80000);
                    if (responses != seen) begin
                        seen = responses;
                        offset = response_sequence - first_sequence;
                        if (response_opcode == OP_SYNC && response_status == OK &&
                            offset <= sequence_number - first_sequence) begin
                            new_session(response_words[0]);
                            session = response_words[0];
                            keep_response;
                            synced = synced + 1;
                        end
                    end
                end
            end
            $fdisplay(log_handle, "%0d recovery: %0d syncs answered, %0d ARP replies", $time, synced,
                      arp_replies - arp_before);
            check(synced > 0, "a sync answered behind the held eth reset", 1, synced);
            check(arp_replies > arp_before, "an ARP reply once the eth reset has ended", 1, arp_replies - arp_before);
        end
    endtask

    task release_sync;
        integer retries_before;
        reg     got;
        begin
            sequence_number = sequence_number + 1;
            request_data[0] = 32'h00000080;
            build_request(OP_WRITE, session, sequence_number, 32'h0005, 1);
            keep_request(sequence_number);
            transact(sequence_number, time_out(1), 1'b0, got);
            check(got && response_status == OK && response_count == 1, "ctrl reset write answered",
                  OK, got ? response_status : -1);
            if (response_end + target_time > $time)
                #(response_end + target_time - $time);
            else
                check(0, "sync after the ctrl reset write on time", response_end + target_time, $time);

            retries_before = retries;
            sequence_number = sequence_number + 1;
            build_request(OP_SYNC, 32'd0, sequence_number, 32'd0, 1);
            keep_request(sequence_number);
            transact(sequence_number, 64'd40000000, 1'b1, got);
            if (got) begin
                check(response_status == OK && response_opcode == OP_SYNC, "sync after the ctrl reset", OK,
                      response_status);
                new_session(response_words[0]);
                session = response_words[0];
                keep_response;
            end
            if (retries == retries_before)
                release_taken = release_taken + 1;
            else
                release_dropped = release_dropped + 1;
            $fdisplay(log_handle, "%0d ctrl release gap %0d tries %0d", $time, target_time, 1 + retries - retries_before);
        end
    endtask

    task yield_access;
        reg [31:0] clear_sequence;
        reg [31:0] access_sequence;
        reg [7:0]  clear_frame [0:127];
        integer    clear_length, seen, k, clear_status, access_status;
        reg [31:0] access_word;
        reg [63:0] deadline;
        begin
            sequence_number = sequence_number + 1;
            clear_sequence = sequence_number;
            request_data[0] = 32'd0;
            build_request(OP_WRITE, session, clear_sequence, 32'h0005, 1);
            for (k = 0; k < request_length; k = k + 1)
                clear_frame[k] = request[k];
            clear_length = request_length;

            sequence_number = sequence_number + 1;
            access_sequence = sequence_number;
            request_data[0] = value;
            build_request(is_write ? OP_WRITE : OP_READ, session, access_sequence, address, 1);
            keep_request(access_sequence);

            // The access frame follows the clear frame after the gap.
            seen = responses;
            clear_status = -1;
            access_status = -1;
            fork
                begin
                    for (k = 0; k < clear_length; k = k + 1)
                        wire_bytes[k] = clear_frame[k];
                    wire_length = clear_length;
                    wire_position = 0;
                    sending = 1'b1;
                    wait (!sending);
                    #(12 * 8000 + target_time);
                    for (k = 0; k < request_length; k = k + 1)
                        wire_bytes[k] = request[k];
                    wire_length = request_length;
                    wire_position = 0;
                    sending = 1'b1;
                    wait (!sending);
                end
                begin
                    deadline = $time + time_out(1);
                    while ((clear_status < 0 || access_status < 0) && $time < deadline) begin
                        #(80000);
                        if (responses != seen) begin
                            seen = responses;
                            if (response_sequence == clear_sequence)
                                clear_status = response_status;
                            if (response_sequence == access_sequence) begin
                                access_status = response_status;
                                access_word = response_words[0];
                            end
                        end
                    end
                end
            join
            check(clear_status == OK, "reset release answered OK", OK, clear_status);
            check(access_status == OK || access_status == IN_RESET, "access after release OK or IN_RESET", OK,
                  access_status);
            if (!is_write && access_status == OK)
                check(access_word == remembered, "value read in the first cycles after release", remembered,
                      access_word);
            if (is_write) begin
                #(20000000);
                access(OP_READ, address, 1, 1'b0, status);
                if (status == OK)
                    check(response_words[0] == (access_status == OK ? value : remembered),
                          "write in the first cycles applied whole or refused whole",
                          access_status == OK ? value : remembered, response_words[0]);
                else
                    check(0, "read back after release", OK, status);
            end
            #(12 * 8000);
        end
    endtask

endmodule

`default_nettype wire
