// Control port engine: frame checks, ARP, the request protocol with replay, and response frames.
`default_nettype none

module ctrl_port #(
    parameter SEND_TIMEOUT = 4096       // ctrl cycles before a response send counts as lost
) (
    // CTRL DOMAIN
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,
    input  wire [15:0] udp_port,
    input  wire        eth_in_reset,        // eth domain reset, synchronized to ctrl
    input  wire        eth_settled,         // eth copies of the address registers are current
    input  wire        eth_held,            // DOMAIN_RESET bit 5 set
    output reg         eth_release,         // an accepted sync or ARP request clears DOMAIN_RESET bit 5
    input  wire        reset_pending,       // DOMAIN_RESET bit 7 written
    output wire        reset_start,         // starts the ctrl reset
    input  wire        time_valid,          // timebase seated and core out of reset
    input  wire [49:0] time_stamp,          // latest tick, second and block
    output reg         request_seen,        // pulse per request to this board

    output reg         bus_valid,
    output reg         bus_write,
    output reg  [31:0] bus_address,
    output reg  [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [3:0]  bus_status,
    input  wire [31:0] bus_rdata,

    // RECEIVE BYTES (eth_rx)
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire        rx_end,
    input  wire        rx_error,

    // FRAME TRANSMITTER (eth)
    // Source addresses and port of a response come from the eth copies of
    // the address registers, wired to the transmitter outside this unit.
    input  wire        eth_clk,
    input  wire        eth_rst,
    output reg         tx_start_valid,
    input  wire        tx_start_ready,
    output reg         tx_start_raw,        // payload is the whole frame from the destination MAC
    output reg  [47:0] tx_dest_mac,
    output reg  [31:0] tx_dest_ip,
    output reg  [15:0] tx_dest_port,
    output reg  [10:0] tx_payload_length,
    output wire        tx_payload_valid,
    input  wire        tx_payload_ready,
    output wire [7:0]  tx_payload_data
);

    localparam [3:0] STATUS_OK          = 4'd0;
    localparam [3:0] STATUS_BAD_SESSION = 4'd1;
    localparam [3:0] STATUS_BAD_REQUEST = 4'd2;

    localparam [7:0] OP_READ  = 8'd1;
    localparam [7:0] OP_WRITE = 8'd2;
    localparam [7:0] OP_SYNC  = 8'd3;

    // Request FIFO word: {kind, byte count, data}. A last word carries the
    // 0 to 3 bytes left after the whole words, left aligned.
    localparam [10:0] MAX_FRAME = 11'd1514;     // bytes without FCS
    localparam [1:0] KIND_MIDDLE = 2'd0;
    localparam [1:0] KIND_FIRST  = 2'd1;
    localparam [1:0] KIND_GOOD   = 2'd2;
    localparam [1:0] KIND_BAD    = 2'd3;

    localparam [31:0] FCS_RESIDUE = 32'hC704DD7B;

    // Response memory map (32-bit words). Words 0 to 255 hold the data
    // words of the stored response. Each received frame is copied into one
    // of four 32-word slots as it is parsed, shifted by two bytes so that the
    // request header lands on word boundaries. A slot then holds the reply
    // addresses, the request header that a response echoes, and room for an
    // ARP reply in place.
    localparam [4:0] SLOT_HEADER     = 5'd13;   // request header, five words
    localparam [8:0] DESCRIPTOR      = 9'd384;

    // POWER-UP VALUES
    // The strobes and the outputs that they qualify start defined, so no
    // unknown leaves the unit after configuration.
    initial begin
        request_seen      = 1'b0;
        bus_valid         = 1'b0;
        bus_write         = 1'b0;
        bus_address       = 32'd0;
        bus_wdata         = 32'd0;
        tx_start_raw      = 1'b0;
        tx_dest_mac       = 48'd0;
        tx_dest_ip        = 32'd0;
        tx_dest_port      = 16'd0;
        tx_payload_length = 11'd0;
        eth_release       = 1'b0;
    end

    // RECEIVE SIDE (eth_rx)
    // The last four bytes of a frame are its FCS, so every byte is held back
    // four bytes and the FCS never reaches the FIFO. A frame is written as it
    // arrives and closed by a last word that says whether it was good.
    reg [31:0] rx_tail;
    reg [2:0]  rx_tail_count;
    reg [23:0] rx_pack;
    reg [1:0]  rx_pack_count;
    reg [5:0]  rx_length;                       // bytes without FCS, saturating at 60
    reg        rx_in_frame;
    reg        rx_started;                      // a word of this frame is in the FIFO
    reg        rx_skip;                         // frame dropped whole
    reg        rx_overflow;
    reg        rx_trailer_pending;
    reg [35:0] rx_trailer;
    reg [31:0] rx_crc;

    wire [31:0] rx_crc_next;
    wire [7:0]  rx_data_reversed = {rx_data[0], rx_data[1], rx_data[2], rx_data[3],
                                    rx_data[4], rx_data[5], rx_data[6], rx_data[7]};

    crc32_next #(
        .WIDTH (8)
    ) rx_fcs (
        .crc_in  (rx_crc),
        .data    (rx_data_reversed),
        .crc_out (rx_crc_next)
    );

    wire        rx_release   = rx_valid && rx_tail_count[2] && !rx_skip;
    wire [7:0]  rx_released  = rx_tail[31:24];
    wire        rx_word_full = rx_release && rx_pack_count == 2'd3;
    wire        rx_frame_ok  = !rx_error && !rx_overflow && rx_crc == FCS_RESIDUE && rx_length == 6'd60;
    wire [35:0] rx_closing   = {rx_frame_ok ? KIND_GOOD : KIND_BAD, rx_pack_count, rx_pack, 8'd0};

    // The FIFO is written from a register, so its write enable comes
    // straight from a flop. A word that finds the register still held by a
    // full FIFO is lost and its frame closes as bad. A closing word that
    // finds it held waits, and frames that start meanwhile are dropped whole.
    wire        rx_fifo_ready;
    reg         rx_fifo_write;
    reg  [35:0] rx_fifo_data;

    wire rx_hold_free = !rx_fifo_write || rx_fifo_ready;

    // While ctrl is in reset, a frame that starts is dropped whole and one
    // under way is closed as bad, so no request received then is executed.
    wire rx_ctrl_held;

    sync_bits #(
        .WIDTH (1),
        .INIT  (1'b1)
    ) ctrl_reset_sync (
        .clk      (rx_clk),
        .bits_in  (rst),
        .bits_out (rx_ctrl_held)
    );
    wire rx_put_data  = rx_word_full && !rx_overflow;
    wire rx_put_close = rx_end && rx_started;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            rx_fifo_write <= 1'b0;
        end else if (rx_hold_free) begin
            rx_fifo_write <= rx_trailer_pending || rx_put_close || rx_put_data;
            if (rx_trailer_pending)
                rx_fifo_data <= rx_trailer;
            else if (rx_put_close)
                rx_fifo_data <= rx_closing;
            else
                rx_fifo_data <= {rx_started ? KIND_MIDDLE : KIND_FIRST, 2'd0, rx_pack, rx_released};
        end
    end

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            rx_tail_count      <= 3'd0;
            rx_pack_count      <= 2'd0;
            rx_length          <= 6'd0;
            rx_in_frame        <= 1'b0;
            rx_started         <= 1'b0;
            rx_skip            <= 1'b0;
            rx_overflow        <= 1'b0;
            rx_trailer_pending <= 1'b0;
            rx_crc             <= 32'hFFFFFFFF;
        end else if (rx_end) begin
            if (rx_trailer_pending && rx_hold_free)
                rx_trailer_pending <= 1'b0;
            if (rx_put_close && !rx_hold_free) begin
                rx_trailer_pending <= 1'b1;
                rx_trailer         <= rx_closing;
            end
            rx_tail_count <= 3'd0;
            rx_pack_count <= 2'd0;
            rx_length     <= 6'd0;
            rx_in_frame   <= 1'b0;
            rx_started    <= 1'b0;
            rx_skip       <= 1'b0;
            rx_overflow   <= 1'b0;
            rx_crc        <= 32'hFFFFFFFF;
        end else begin
            if (rx_trailer_pending && rx_hold_free)
                rx_trailer_pending <= 1'b0;

            if (rx_valid && !rx_in_frame) begin
                rx_in_frame <= 1'b1;
                rx_skip     <= rx_trailer_pending || rx_ctrl_held;
            end

            if (rx_ctrl_held && rx_in_frame)
                rx_overflow <= 1'b1;

            if (rx_valid) begin
                rx_crc  <= rx_crc_next;
                rx_tail <= {rx_tail[23:0], rx_data};
                if (!rx_tail_count[2])
                    rx_tail_count <= rx_tail_count + 3'd1;
            end

            if (rx_release) begin
                rx_pack[23 - 8 * rx_pack_count -: 8] <= rx_released;
                rx_pack_count <= rx_pack_count + 2'd1;
                if (rx_length != 6'd60)
                    rx_length <= rx_length + 6'd1;
            end

            if (rx_put_data) begin
                if (rx_hold_free && !rx_trailer_pending)
                    rx_started <= 1'b1;
                else
                    rx_overflow <= 1'b1;
            end
        end
    end

    // REQUEST FIFO (eth_rx to ctrl)
    wire        fifo_valid;
    wire [35:0] fifo_data;
    wire        fifo_take;

    async_fifo #(
        .WIDTH (36),
        .DEPTH (512)
    ) request_fifo (
        .wr_clk   (rx_clk),
        .wr_rst   (rx_rst),
        .wr_en    (rx_fifo_write),
        .wr_data  (rx_fifo_data),
        .wr_ready (rx_fifo_ready),
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_flush (1'b0),
        .rd_en    (fifo_take),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_data)
    );

    // MAIN STATES
    localparam [3:0] S_PARSE  = 4'd0;
    localparam [3:0] S_CHECK  = 4'd1;
    localparam [3:0] S_DECIDE = 4'd2;
    localparam [3:0] S_WAIT   = 4'd3;       // transmitter still reads the response memory
    localparam [3:0] S_FETCH  = 4'd4;
    localparam [3:0] S_ISSUE  = 4'd5;
    localparam [3:0] S_ACCESS = 4'd6;
    localparam [3:0] S_RESULT = 4'd7;
    localparam [3:0] S_BUILD  = 4'd8;
    localparam [3:0] S_SEND   = 4'd9;

    localparam [2:0] ACT_DROP    = 3'd0;
    localparam [2:0] ACT_ARP     = 3'd1;
    localparam [2:0] ACT_REFUSE  = 3'd2;
    localparam [2:0] ACT_REPLAY  = 3'd3;
    localparam [2:0] ACT_SYNC    = 3'd4;
    localparam [2:0] ACT_EXECUTE = 3'd5;

    reg [3:0] state;
    reg [2:0] action;
    reg       send_busy;

    // FRAME PARSER
    // Words are numbered from the destination MAC. The UDP payload starts
    // at byte 42, so the request header and data sit two bytes into a word.
    wire [1:0]  fifo_kind  = fifo_data[35:34];
    wire [1:0]  fifo_count = fifo_data[33:32];
    wire [31:0] word       = fifo_data[31:0];

    // Nothing is parsed between a write of DOMAIN_RESET bit 7 and the
    // reset, which empties the FIFO.
    assign fifo_take = state == S_PARSE && fifo_valid && !reset_pending;

    reg        in_frame;
    reg [8:0]  word_index;                      // saturates at 511
    wire [8:0] index = fifo_kind == KIND_FIRST ? 9'd0 : word_index;
    wire       frame_word = fifo_take && (in_frame || fifo_kind == KIND_FIRST);
    wire       frame_last = frame_word && fifo_kind[1];

    reg        frame_good;
    reg        frame_long;
    reg [10:0] frame_length;                    // bytes without FCS
    reg        mac_high_own, mac_high_broadcast;
    reg        mac_low_own, mac_low_broadcast;
    reg [15:0] ethertype;
    reg [15:0] type_word;                       // IPv4 version and TOS, or ARP hardware type
    reg [15:0] ip_total;
    reg        arp_format;
    reg        arp_request;
    reg        ip_whole;                        // MF clear and offset zero
    reg        ip_udp;
    reg [19:0] ip_sum;
    reg        ip_high_own;
    reg        ip_low_own;
    reg        port_own;
    reg [15:0] udp_length;
    reg [16:0] udp_end;                         // byte after the UDP datagram
    reg        udp_unchecked;                   // checksum field zero
    reg [25:0] udp_sum;
    reg        target_high_own;
    reg        target_low_own;
    reg [15:0] peer_mac_low;                    // Ethernet source, low half
    reg        magic_ok;
    reg        version_ok;
    reg [7:0]  opcode;
    reg [31:0] request_session;
    reg [31:0] request_sequence;
    reg [31:0] address;
    reg [15:0] count;
    reg [15:0] previous_low;

    wire is_arp = ethertype == 16'h0806;

    // The UDP checksum covers both addresses from byte 26, the UDP header and
    // the payload up to the UDP length, so padding is left out. Bytes below
    // 60 always lie inside a datagram long enough to be accepted.
    wire high_in_udp = index < 9'd15 || {6'd0, index, 2'b00} < udp_end;
    wire low_in_udp  = index < 9'd15 || {6'd0, index, 2'b10} < udp_end;

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
        end else if (fifo_take) begin
            if (fifo_kind == KIND_FIRST)
                in_frame <= 1'b1;
            else if (fifo_kind[1])
                in_frame <= 1'b0;
        end

        if (frame_word) begin
            word_index   <= index == 9'd511 ? index : index + 9'd1;
            previous_low <= word[15:0];
            frame_good   <= fifo_kind == KIND_GOOD;
            frame_long   <= index == 9'd511;
            frame_length <= {index[8:0], fifo_count};

            if (index == 9'd6)
                udp_sum <= {10'd0, word[15:0]};
            else if (index > 9'd6)
                udp_sum <= udp_sum + (high_in_udp ? {10'd0, word[31:16]} : 26'd0) +
                                     (low_in_udp ? {10'd0, word[15:0]} : 26'd0);

            case (index)
                9'd0: begin
                    mac_high_own       <= word == mac_address[47:16];
                    mac_high_broadcast <= &word;
                    ip_sum             <= 20'd0;
                end
                9'd1: begin
                    mac_low_own       <= word[31:16] == mac_address[15:0];
                    mac_low_broadcast <= &word[31:16];
                end
                9'd2: peer_mac_low <= word[15:0];
                9'd3: begin
                    ethertype <= word[31:16];
                    type_word <= word[15:0];
                    ip_sum    <= ip_sum + {4'd0, word[15:0]};
                end
                9'd4: begin
                    ip_total   <= word[31:16];
                    arp_format <= word == 32'h08000604;
                    ip_sum     <= ip_sum + {4'd0, word[31:16]} + {4'd0, word[15:0]};
                end
                9'd5: begin
                    ip_whole    <= word[29:16] == 14'd0;
                    ip_udp      <= word[7:0] == 8'd17;
                    arp_request <= word[31:16] == 16'd1;
                    ip_sum      <= ip_sum + {4'd0, word[31:16]} + {4'd0, word[15:0]};
                end
                9'd6:
                    ip_sum <= ip_sum + {4'd0, word[31:16]} + {4'd0, word[15:0]};
                9'd7: begin
                    ip_high_own <= word[15:0] == ip_address[31:16];
                    ip_sum      <= ip_sum + {4'd0, word[31:16]} + {4'd0, word[15:0]};
                end
                9'd8: begin
                    ip_low_own <= word[31:16] == ip_address[15:0];
                    ip_sum     <= ip_sum + {4'd0, word[31:16]};
                end
                9'd9: begin
                    port_own        <= word[31:16] == udp_port;
                    udp_length      <= word[15:0];
                    target_high_own <= word[15:0] == ip_address[31:16];
                end
                9'd10: begin
                    udp_end        <= {1'b0, udp_length} + 17'd34;
                    udp_unchecked  <= word[31:16] == 16'd0;
                    magic_ok       <= word[15:0] == 16'h5042;
                    target_low_own <= word[31:16] == ip_address[15:0];
                end
                9'd11: begin
                    version_ok      <= word[31:24] == 8'd1;
                    opcode          <= word[23:16];
                    request_session[31:16] <= word[15:0];
                end
                9'd12: begin
                    request_session[15:0]  <= word[31:16];
                    request_sequence[31:16] <= word[15:0];
                end
                9'd13: begin
                    request_sequence[15:0] <= word[31:16];
                    address[31:16] <= word[15:0];
                end
                9'd14: begin
                    address[15:0] <= word[31:16];
                    count         <= word[15:0];
                end
                default: ;
            endcase
        end
    end

    // REQUEST DATA
    // Write data are kept until the frame has passed its FCS, and read back
    // one word at a time during execution.
    reg  [31:0] request_memory [0:255];
    reg  [31:0] request_read_data;
    reg  [8:0]  exec_index;

    wire [31:0] shifted    = {previous_low, word[31:16]};
    wire [7:0]  data_index = index[7:0] - 8'd16;
    wire        data_write = frame_word && index >= 9'd16 && index < 9'd272;

    always @(posedge clk)
        if (data_write)
            request_memory[data_index] <= shifted;

    always @(posedge clk)
        request_read_data <= request_memory[exec_index[7:0]];

    // FRAME CHECK
    reg arp_ok;
    reg udp_ok;
    reg bad_request;

    wire [16:0] ip_fold1 = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    wire [15:0] ip_fold2 = ip_fold1[15:0] + {15'd0, ip_fold1[16]};
    wire [26:0] udp_total  = {1'b0, udp_sum} + {11'd0, udp_length} + 27'd17;
    wire [16:0] udp_fold1  = {6'd0, udp_total[26:16]} + {1'b0, udp_total[15:0]};
    wire [15:0] udp_fold2  = udp_fold1[15:0] + {15'd0, udp_fold1[16]};
    wire        udp_sum_ok = udp_unchecked || udp_fold2 == 16'hFFFF;
    wire        mac_own  = mac_high_own && mac_low_own;
    wire        op_read  = opcode == OP_READ;
    wire        op_write = opcode == OP_WRITE;
    wire        op_sync  = opcode == OP_SYNC;
    wire [15:0] expected_length = op_write ? {count[13:0], 2'b00} + 16'd20 : 16'd20;
    wire        count_ok = op_sync ? count == 16'd1 : count != 16'd0 && count <= 16'd256;
    wire        sync_accepted = udp_ok && !bad_request && op_sync;

    always @(posedge clk) begin
        arp_ok <= frame_good && !frame_long && is_arp && frame_length >= 11'd42 && frame_length <= MAX_FRAME &&
                  (mac_own || (mac_high_broadcast && mac_low_broadcast)) &&
                  type_word == 16'h0001 && arp_format && arp_request &&
                  target_high_own && target_low_own;
        udp_ok <= frame_good && !frame_long && frame_length <= MAX_FRAME && udp_sum_ok &&
                  ethertype == 16'h0800 && mac_own &&
                  type_word[15:8] == 8'h45 && ip_whole && ip_udp && ip_fold2 == 16'hFFFF &&
                  ip_high_own && ip_low_own && port_own &&
                  {5'd0, ip_total} + 21'd14 <= {10'd0, frame_length} &&
                  {4'd0, udp_length} + 20'd20 == {4'd0, ip_total} && udp_length >= 16'd28;
        bad_request <= !magic_ok || !version_ok || !(op_read || op_write || op_sync) || !count_ok ||
                       udp_length - 16'd8 != expected_length;
    end

    // SESSION AND REPLAY STATE
    reg [31:0] session_source;
    reg [31:0] board_session;
    reg        synced;
    reg [31:0] last_sequence;
    reg        stored_sync;                     // the stored response answers a sync
    reg [1:0]  stored_slot;                     // slot with the stored response header
    reg [10:0] stored_length;

    wire [31:0] distance = request_sequence - last_sequence;

    // SESSION DRAW
    // A seated board draws the time of the latest tick, and the session is
    // bit 31 set over the second modulo 2^13 and the block. A session drawn
    // after a reboot then differs from every one drawn before it within 2^13
    // seconds. A sync waits for the next tick if the previous draw took the
    // same one, and takes the previous draw plus one after a backward
    // timestamp jump or 1,023 cycles without a tick, so draws increase. The
    // last draw is kept from configuration on, never reset.
    reg [49:0] drawn_time;
    reg        drawn_any;
    reg [9:0]  draw_wait;

    initial begin
        drawn_time = 50'd0;
        drawn_any  = 1'b0;
        draw_wait  = 10'd0;
    end

    wire        time_later = !drawn_any || time_stamp > drawn_time;
    wire        draw_ready = !time_valid || time_stamp != drawn_time || !drawn_any || &draw_wait;
    wire [49:0] draw_time  = time_later ? time_stamp : drawn_time + 50'd1;

    // Unseated, the session comes from a free-running maximal-length LFSR
    // with bit 31 clear. The LFSR is never reset, because a source that
    // restarted at a ctrl reset could draw a session that old copies in the
    // network still carry, but it does restart at configuration.
    initial session_source = 32'h00000001;

    always @(posedge clk)
        session_source <= {session_source[30:0], 1'b0} ^ (session_source[31] ? 32'h000000C5 : 32'd0);

    wire [31:0] session_drawn = time_valid ? {1'b1, draw_time[30:0]} : {1'b0, session_source[30:1], 1'b1};

    // SLOTS
    // A frame is parsed into a slot that neither the stored response nor the
    // frame in transmission uses. Of four slots at most three are taken.
    reg  [1:0] parse_slot;
    reg  [1:0] send_dest_slot;
    reg  [1:0] send_header_slot;
    reg  [1:0] free_slot;
    integer    slot;

    always @(*) begin
        free_slot = 2'd0;
        for (slot = 3; slot >= 0; slot = slot - 1)
            if (slot[1:0] != stored_slot &&
                !(send_busy && (slot[1:0] == send_dest_slot || slot[1:0] == send_header_slot)))
                free_slot = slot[1:0];
    end

    // Slot word k of slot n is at 256 + 32 n + k.
    function [8:0] slot_word;
        input [1:0] slot_number;
        input [4:0] offset;
        begin
            slot_word = {2'b10, slot_number, offset};
        end
    endfunction

    // RESPONSE STATE
    reg  [8:0]  response_count;
    reg  [3:0]  response_status;
    reg  [1:0]  build_kind;
    reg  [2:0]  build_step;
    reg  [1:0]  build_header_slot;
    reg  [10:0] build_length;

    localparam [1:0] BUILD_DESCRIPTOR = 2'd0;   // replay, descriptor only
    localparam [1:0] BUILD_HEADER     = 2'd1;
    localparam [1:0] BUILD_SESSION    = 2'd2;   // header and the session word
    localparam [1:0] BUILD_ARP        = 2'd3;

    wire [2:0] build_last = build_kind == BUILD_ARP ? 3'd7 : build_kind == BUILD_SESSION ? 3'd3 :
                            build_kind == BUILD_HEADER ? 3'd2 : 3'd0;

    // TRANSMIT HANDOVER
    reg        send_id;
    reg [12:0] send_timer;
    wire       send_ready;
    wire       done_valid;
    wire       done_id;

    // RESPONSE MEMORY WRITE
    reg        response_write;
    reg [8:0]  response_write_address;
    reg [31:0] response_write_data;

    // Build words
    wire       build_arp        = build_kind == BUILD_ARP;
    wire       build_descriptor = build_step == build_last;
    wire [6:0] arp_step         = {7{build_arp && !build_descriptor}} & (7'd1 << build_step);
    wire [2:0] header_step      = {3{!build_arp && !build_descriptor}} & (3'd1 << build_step[1:0]);

    wire [31:0] build_word =
        ({32{build_descriptor}} & {build_arp, 1'b0, parse_slot, build_header_slot, 15'd0, build_length}) |
        ({32{arp_step[0]}} & {peer_mac_low, mac_address[47:32]}) |
        ({32{arp_step[1] || arp_step[5]}} & mac_address[31:0]) |
        ({32{arp_step[2]}} & 32'h08060001) |
        ({32{arp_step[3]}} & 32'h08000604) |
        ({32{arp_step[4]}} & {16'h0002, mac_address[47:32]}) |
        ({32{arp_step[6]}} & ip_address) |
        ({32{header_step[0]}} & {16'h5042, 8'd1, opcode}) |
        ({32{header_step[1]}} & {7'd0, response_count, 12'd0, response_status}) |
        ({32{header_step[2]}} & board_session);

    // The ARP reply takes the requester's addresses from words 8 to 10 of
    // the slot, where the parser left them.
    wire [8:0] build_address =
        build_descriptor ? DESCRIPTOR :
        build_arp ? slot_word(parse_slot, {2'd0, build_step} + 5'd1) :
        build_step == 3'd0 ? slot_word(parse_slot, SLOT_HEADER) :
        build_step == 3'd1 ? slot_word(parse_slot, SLOT_HEADER + 5'd4) : 9'd0;

    wire sync_waiting = state == S_WAIT && action == ACT_SYNC;
    wire wait_done    = !send_busy && (action != ACT_SYNC || draw_ready);

    always @(posedge clk) begin
        draw_wait <= sync_waiting && !draw_ready ? draw_wait + 10'd1 : 10'd0;

        if (!rst && sync_waiting && wait_done && time_valid) begin
            drawn_time <= draw_time;
            drawn_any  <= 1'b1;
        end
    end

    // The ctrl reset starts once the response to the write that asked for
    // it has been handed over and its completion has come back.
    assign reset_start = !rst && reset_pending && state == S_PARSE && !send_busy;

    // ETH HOLD RELEASE
    // A sync or an ARP request for the board ends a held eth reset, because
    // a host may have to resolve the board's address before it can sync.
    // The request keeps its answer until ctrl sees
    // eth out of reset, because a response handed over earlier would be lost
    // to the reset. The release comes back about 5 ctrl cycles after the
    // decision, and the wait is cut at RELEASE_LIMIT so that an eth domain
    // held by the PLL1 lock cannot stop the port.
    localparam [6:0] RELEASE_LIMIT = 7'd64;

    reg       release_wait;
    reg [6:0] release_timer;

    always @(posedge clk)
        if (rst) begin
            release_wait <= 1'b0;
        end else if (state == S_DECIDE) begin
            release_wait  <= (sync_accepted || arp_ok) && eth_held;
            release_timer <= 7'd0;
        end else if (release_wait) begin
            release_timer <= release_timer + 7'd1;
            if (!eth_in_reset || release_timer == RELEASE_LIMIT)
                release_wait <= 1'b0;
        end

    // MAIN STATE MACHINE
    always @(posedge clk) begin
        bus_valid      <= 1'b0;
        request_seen   <= 1'b0;
        eth_release    <= 1'b0;
        response_write <= 1'b0;

        if (rst) begin
            state         <= S_PARSE;
            action        <= ACT_DROP;
            synced        <= 1'b0;
            stored_sync   <= 1'b0;
            stored_slot   <= 2'd0;
            parse_slot    <= 2'd1;
            board_session <= 32'd0;
        end else begin
            case (state)
                // Copy into the slot
                S_PARSE: begin
                    if (fifo_take && fifo_kind == KIND_FIRST)
                        parse_slot <= free_slot;
                    if (frame_word && index != 9'd0 && index < 9'd16) begin
                        response_write         <= 1'b1;
                        response_write_address <= slot_word(parse_slot, index == 9'd2 ? 5'd0 : index[4:0] + 5'd2);
                        response_write_data    <= shifted;
                    end
                    if (frame_last)
                        state <= S_CHECK;
                end

                S_CHECK:
                    state <= S_DECIDE;

                S_DECIDE: begin
                    request_seen <= udp_ok;
                    eth_release  <= sync_accepted || arp_ok;

                    if (arp_ok)
                        action <= ACT_ARP;
                    else if (!udp_ok)
                        action <= ACT_DROP;
                    else if (bad_request)
                        action <= ACT_REFUSE;
                    else if (op_sync)
                        action <= synced && distance == 32'd0 && stored_sync ? ACT_REPLAY : ACT_SYNC;
                    else if (!synced || request_session != board_session)
                        action <= ACT_REFUSE;
                    else if (distance == 32'd0)
                        action <= ACT_REPLAY;
                    else if (!distance[31])
                        action <= ACT_EXECUTE;
                    else
                        action <= ACT_DROP;

                    response_status <= bad_request ? STATUS_BAD_REQUEST : STATUS_BAD_SESSION;
                    response_count  <= 9'd0;
                    state           <= S_WAIT;
                end

                // The transmitter may still be reading the last response, so
                // nothing is written to the response memory until it is done.
                S_WAIT: begin
                    build_step        <= 3'd0;
                    build_kind        <= BUILD_HEADER;
                    build_header_slot <= parse_slot;
                    build_length      <= 11'd20;
                    exec_index        <= 9'd0;

                    if (action == ACT_DROP) begin
                        state <= S_PARSE;
                    end else if (wait_done) begin
                        state <= S_BUILD;
                        case (action)
                            ACT_ARP: begin
                                build_kind   <= BUILD_ARP;
                                build_length <= 11'd42;
                            end

                            ACT_REPLAY: begin
                                build_kind        <= BUILD_DESCRIPTOR;
                                build_header_slot <= stored_slot;
                                build_length      <= stored_length;
                            end

                            ACT_SYNC: begin
                                board_session   <= session_drawn;
                                synced          <= 1'b1;
                                last_sequence   <= request_sequence;
                                stored_sync     <= 1'b1;
                                stored_slot     <= parse_slot;
                                stored_length   <= 11'd24;
                                response_count  <= 9'd1;
                                response_status <= STATUS_OK;
                                build_kind      <= BUILD_SESSION;
                                build_length    <= 11'd24;
                            end

                            ACT_EXECUTE: begin
                                last_sequence   <= request_sequence;
                                stored_sync     <= 1'b0;
                                stored_slot     <= parse_slot;
                                response_status <= STATUS_OK;
                                state           <= S_FETCH;
                            end

                            default: ;
                        endcase
                    end
                end

                // EXECUTION
                // One register word at a time. The request memory is read
                // in S_FETCH, so its data are ready in S_ISSUE.
                S_FETCH: begin
                    bus_address <= address + {23'd0, exec_index};
                    state       <= S_ISSUE;
                end

                S_ISSUE: begin
                    bus_valid <= 1'b1;
                    bus_write <= op_write;
                    bus_wdata <= request_read_data;
                    state     <= S_ACCESS;
                end

                S_ACCESS:
                    if (bus_done) begin
                        response_write_address <= exec_index;
                        response_write_data    <= bus_rdata;
                        if (bus_status == STATUS_OK) begin
                            response_write <= op_read;
                            exec_index     <= exec_index + 9'd1;
                        end else begin
                            response_status <= bus_status;
                        end
                        if (bus_status != STATUS_OK || exec_index + 9'd1 == count[8:0])
                            state <= S_RESULT;
                        else
                            state <= S_FETCH;
                    end

                S_RESULT: begin
                    response_count <= exec_index;
                    build_length   <= op_read ? {exec_index, 2'b00} + 11'd20 : 11'd20;
                    stored_length  <= op_read ? {exec_index, 2'b00} + 11'd20 : 11'd20;
                    state          <= S_BUILD;
                end

                // RESPONSE BUILD
                // The header words that differ from the request, or the ARP
                // reply words, then the descriptor for the transmitter.
                S_BUILD: begin
                    response_write         <= 1'b1;
                    response_write_address <= build_address;
                    response_write_data    <= build_word;
                    build_step             <= build_step + 3'd1;
                    if (build_step == build_last)
                        state <= S_SEND;
                end

                // A response leaves only when the eth copies of the address
                // registers are current, so the answer to a write of
                // IP_ADDRESS always comes from the new address.
                S_SEND:
                    if (send_ready && eth_settled && !release_wait)
                        state <= S_PARSE;

                default:
                    state <= S_PARSE;
            endcase
        end
    end

    // The handover to the transmitter carries a one-bit identity, and only
    // the matching completion frees the response memory. A send lost to an
    // eth reset is released by the reset or, failing that, the timer.
    wire send_now = state == S_SEND && send_ready && eth_settled && !release_wait;

    always @(posedge clk) begin
        if (rst) begin
            send_busy  <= 1'b0;
            send_id    <= 1'b0;
            send_timer <= 13'd0;
        end else if (send_now) begin
            send_busy        <= 1'b1;
            send_id          <= !send_id;
            send_timer       <= 13'd0;
            send_dest_slot   <= parse_slot;
            send_header_slot <= build_header_slot;
        end else begin
            send_timer <= send_timer + {12'd0, send_busy};
            if ((done_valid && done_id == send_id) || eth_in_reset || send_timer == SEND_TIMEOUT[12:0])
                send_busy <= 1'b0;
        end
    end

    // RESPONSE MEMORY (ctrl writes, eth reads)
    // The block RAM's own output register holds tx_stage, because the
    // unregistered clock-to-out takes 5 ns of the 6 ns eth cycle on grade 7.
    reg  [8:0]  tx_read_address;
    wire [31:0] tx_stage;
    reg  [31:0] tx_word;

    ebr_ram #(
        .WIDTH (32),
        .DEPTH (512)
    ) response_memory (
        .wr_clk     (clk),
        .wr_en      (response_write),
        .wr_address (response_write_address),
        .wr_data    (response_write_data),
        .rd_clk     (eth_clk),
        .rd_en      (1'b1),
        .rd_address (tx_read_address),
        .rd_data    (tx_stage)
    );

    always @(posedge eth_clk)
        tx_word <= tx_stage;

    // HANDOVER CROSSINGS
    wire send_valid;
    wire send_data;
    wire done_ready;
    reg  done_send;
    reg  tx_id;

    handshake #(
        .WIDTH (1)
    ) send_handshake (
        .src_clk   (clk),
        .src_rst   (rst),
        .src_valid (send_now),
        .src_ready (send_ready),
        .src_data  (!send_id),
        .dst_clk   (eth_clk),
        .dst_rst   (eth_rst),
        .dst_valid (send_valid),
        .dst_data  (send_data)
    );

    handshake #(
        .WIDTH (1)
    ) done_handshake (
        .src_clk   (eth_clk),
        .src_rst   (eth_rst),
        .src_valid (done_send),
        .src_ready (done_ready),
        .src_data  (tx_id),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_valid (done_valid),
        .dst_data  (done_id)
    );

    // TRANSMIT SIDE (eth)
    // The descriptor is read first, then the reply addresses from the slot
    // of the request. A UDP payload is the five header words of its header
    // slot followed by the data words, a raw payload the slot itself. A word
    // reaches tx_word four cycles after its address, so the address moves
    // on with the first byte of a word and the next word arrives in time for
    // its first byte. This needs the transmitter to take a byte every cycle
    // once it has started the payload, as eth_tx does.
    localparam [1:0] T_IDLE    = 2'd0;
    localparam [1:0] T_FETCH   = 2'd1;
    localparam [1:0] T_START   = 2'd2;
    localparam [1:0] T_PAYLOAD = 2'd3;

    reg [1:0]  tx_state;
    reg [3:0]  tx_step;
    reg [1:0]  tx_dest_slot;
    reg [1:0]  tx_header_slot;
    reg [2:0]  tx_index;                        // payload word at tx_read_address, up to 5
    reg [1:0]  tx_byte;
    reg [10:0] tx_left;
    reg [5:0]  tx_lead;                         // cycles until the framer takes the first byte
    reg        tx_flowing;                      // the framer takes a byte this cycle

    // A UDP payload jumps from the last header word to data word 0.
    wire [8:0] tx_address_next = !tx_start_raw && tx_index == 3'd4 ? 9'd0 : tx_read_address + 9'd1;
    wire [2:0] tx_index_next   = tx_index == 3'd5 ? tx_index : tx_index + 3'd1;

    assign tx_payload_valid = tx_state == T_PAYLOAD;
    assign tx_payload_data  = tx_word[31 - 8 * tx_byte -: 8];

    // The framer's first payload byte comes a fixed 50 cycles after the
    // start (8 preamble and 42 header bytes), or 8 for a raw frame. The port
    // counts them itself instead of taking the framer's ready, which came
    // from across the device into the read address and missed the eth clock
    // on speed 7.
    wire tx_take = tx_payload_valid && tx_flowing;

    always @(posedge eth_clk) begin
        if (eth_rst) begin
            tx_state       <= T_IDLE;
            tx_start_valid <= 1'b0;
            tx_flowing     <= 1'b0;
            done_send      <= 1'b0;
        end else begin
            if (done_ready)
                done_send <= 1'b0;

            case (tx_state)
                T_IDLE: begin
                    tx_step         <= 4'd0;
                    tx_read_address <= DESCRIPTOR;
                    if (send_valid) begin
                        tx_id    <= send_data;
                        tx_state <= T_FETCH;
                    end
                end

                // Data of the address set at the end of step s are taken at
                // the end of step s + 4.
                T_FETCH: begin
                    tx_step <= tx_step + 4'd1;
                    case (tx_step)
                        4'd3: begin
                            tx_start_raw      <= tx_word[31];
                            tx_dest_slot      <= tx_word[29:28];
                            tx_header_slot    <= tx_word[27:26];
                            tx_payload_length <= tx_word[10:0];
                            tx_read_address   <= slot_word(tx_word[29:28], 5'd0);
                        end
                        4'd4: tx_read_address <= slot_word(tx_dest_slot, 5'd5);
                        4'd5: tx_read_address <= slot_word(tx_dest_slot, 5'd9);
                        4'd6: tx_read_address <= slot_word(tx_dest_slot, 5'd11);
                        4'd7: begin
                            tx_dest_mac[47:16] <= tx_word;
                            tx_index           <= 3'd0;
                            tx_read_address    <= tx_start_raw ? slot_word(tx_dest_slot, 5'd0) :
                                                  slot_word(tx_header_slot, SLOT_HEADER);
                        end
                        4'd8: tx_dest_mac[15:0] <= tx_word[31:16];
                        4'd9: tx_dest_ip <= tx_word;
                        4'd10: begin
                            tx_dest_port   <= tx_word[31:16];
                            tx_start_valid <= 1'b1;
                            tx_state       <= T_START;
                        end
                        default: ;
                    endcase
                end

                T_START:
                    if (tx_start_ready) begin
                        tx_lead        <= tx_start_raw ? 6'd8 : 6'd50;
                        tx_start_valid <= 1'b0;
                        tx_byte        <= 2'd0;
                        tx_left        <= tx_payload_length;
                        tx_state       <= T_PAYLOAD;
                    end

                default: begin
                    if (tx_lead != 6'd0)
                        tx_lead <= tx_lead - 6'd1;
                    if (tx_lead == 6'd1)
                        tx_flowing <= 1'b1;
                    if (tx_take) begin
                        tx_byte <= tx_byte + 2'd1;
                        tx_left <= tx_left - 11'd1;
                        if (tx_byte == 2'd0) begin
                            tx_index        <= tx_index_next;
                            tx_read_address <= tx_address_next;
                        end
                        if (tx_left == 11'd1) begin
                            done_send  <= 1'b1;
                            tx_flowing <= 1'b0;
                            tx_state   <= T_IDLE;
                        end
                    end
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // SIMULATION CHECKS
    always @(posedge eth_clk)
        if (!eth_rst && tx_payload_valid && tx_flowing != tx_payload_ready) begin
            $display("%m: counted payload start differs from the framer's ready at %0t", $time);
            $stop;
        end
`endif

endmodule

`default_nettype wire
