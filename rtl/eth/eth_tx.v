// Ethernet II, IPv4 and UDP transmitter sending one payload a frame, a byte a cycle.
`default_nettype none

module eth_tx (
    input  wire        clk,
    input  wire        rst,

    // FRAME REQUEST
    input  wire        start_valid,
    output wire        start_ready,
    input  wire [47:0] dest_mac,
    input  wire [47:0] src_mac,
    input  wire [31:0] src_ip,
    input  wire [31:0] dest_ip,
    input  wire [15:0] src_port,
    input  wire [15:0] dest_port,
    input  wire [10:0] payload_length,
    input  wire        start_raw,           // payload is the whole frame from the destination MAC on

    // PAYLOAD
    input  wire        payload_valid,
    output wire        payload_ready,
    input  wire [7:0]  payload_data,

    // BYTE STREAM TO THE PHY INTERFACE
    output reg  [7:0]  tx_data,
    output reg         tx_en,
    output reg         tx_er,
    output reg         tx_last              // last FCS byte on tx_data
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] HEADER   = 3'd2;
    localparam [2:0] PAYLOAD  = 3'd3;
    localparam [2:0] PAD      = 3'd4;
    localparam [2:0] FCS      = 3'd5;
    localparam [2:0] GAP      = 3'd6;

    localparam [10:0] MIN_PAYLOAD = 11'd18;     // 60-byte frame before the FCS
    localparam [10:0] MIN_RAW     = 11'd60;
    localparam [10:0] GAP_BYTES   = 11'd12;

    // A down-counter gives the bytes left in the current field, and a
    // registered flag marks its last byte, to keep the compare off the
    // critical path.
    reg [2:0]  state;
    reg [10:0] left;
    reg        last;

    // FRAME FIELDS
    // The header is loaded whole into a shift register at the start, and
    // the checksum is put in its place at the end of the preamble. Bytes
    // 16-17 are the IPv4 length, 24-25 the checksum, 26-33 the addresses.
    reg [335:0] header;
    reg         frame_empty;
    reg         frame_single;
    reg [10:0]  frame_last;
    reg         pad_needed;
    reg         pad_single;
    reg [10:0]  pad_last;
    reg         raw;

    wire        start      = start_valid && start_ready;
    wire [10:0] minimum    = start_raw ? MIN_RAW : MIN_PAYLOAD;
    wire [15:0] ip_length  = {5'd0, payload_length} + 16'd28;
    wire [15:0] udp_length = {5'd0, payload_length} + 16'd8;

    assign start_ready   = !rst && state == IDLE;
    assign payload_ready = !rst && state == PAYLOAD;

    always @(posedge clk)
        if (start) begin
            frame_empty  <= payload_length == 11'd0;
            frame_single <= payload_length == 11'd1;
            frame_last   <= payload_length - 11'd1;
            pad_needed   <= payload_length < minimum;
            pad_single   <= payload_length == minimum - 11'd1;
            pad_last     <= minimum - 11'd1 - payload_length;
            raw          <= start_raw;
        end

    // IPV4 HEADER CHECKSUM
    // The sum runs through registers during the preamble, settled six
    // cycles after the start. Fixed words: version and length 4500,
    // identification 0, DF 4000, TTL 64 and UDP 4011.
    reg [16:0] sum_source, sum_dest;
    reg [17:0] sum_addresses;
    reg [16:0] sum_fixed;
    reg [18:0] sum_all;
    reg [16:0] sum_fold;
    reg [15:0] checksum;

    always @(posedge clk) begin
        sum_source    <= {1'b0, header[127:112]} + {1'b0, header[111:96]};
        sum_dest      <= {1'b0, header[95:80]} + {1'b0, header[79:64]};
        sum_fixed     <= 17'h0C511 + {1'b0, header[207:192]};
        sum_addresses <= {1'b0, sum_source} + {1'b0, sum_dest};
        sum_all       <= {1'b0, sum_addresses} + {2'b0, sum_fixed};
        sum_fold      <= {1'b0, sum_all[15:0]} + {14'd0, sum_all[18:16]};
        checksum      <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});
    end

    always @(posedge clk)
        if (start)
            header <= {dest_mac, src_mac, 16'h0800,
                       16'h4500, ip_length, 16'h0000, 16'h4000, 8'd64, 8'd17, 16'h0000, src_ip, dest_ip,
                       src_port, dest_port, udp_length, 16'h0000};
        else if (state == PREAMBLE && last)
            header[143:128] <= checksum;
        else if (state == HEADER)
            header <= {header[327:0], 8'd0};

    // NEXT FIELD
    reg [2:0]  next_state;
    reg [10:0] next_left;
    reg        next_last;

    always @(*) begin
        next_state = IDLE;
        next_left  = 11'd0;
        next_last  = 1'b0;
        case (state)
            PREAMBLE:
                if (!raw) begin
                    next_state = HEADER;
                    next_left  = 11'd41;
                end else if (!frame_empty) begin
                    next_state = PAYLOAD;
                    next_left  = frame_last;
                    next_last  = frame_single;
                end else begin
                    next_state = PAD;
                    next_left  = pad_last;
                end
            HEADER:
                if (!frame_empty) begin
                    next_state = PAYLOAD;
                    next_left  = frame_last;
                    next_last  = frame_single;
                end else begin
                    next_state = PAD;
                    next_left  = pad_last;
                end
            PAYLOAD:
                if (pad_needed) begin
                    next_state = PAD;
                    next_left  = pad_last;
                    next_last  = pad_single;
                end else begin
                    next_state = FCS;
                    next_left  = 11'd3;
                end
            PAD: begin
                next_state = FCS;
                next_left  = 11'd3;
            end
            FCS: begin
                next_state = GAP;
                next_left  = GAP_BYTES - 11'd1;
            end
            default: ;
        endcase
    end

    // SEQUENCE
    // Stage A forms the byte, stage B puts the FCS in its place. The CRC
    // register is updated from stage A, so it holds the whole frame when the
    // first FCS byte leaves stage A.
    reg       a_en, a_er, a_preamble, a_crc, a_fcs;
    reg [1:0] a_fcs_index;
    reg [7:0] a_data;

    always @(posedge clk) begin
        a_en        <= 1'b0;
        a_er        <= 1'b0;
        a_preamble  <= 1'b0;
        a_crc       <= 1'b0;
        a_fcs       <= 1'b0;
        a_data      <= 8'd0;
        a_fcs_index <= 2'd3 - left[1:0];

        if (!rst)
            case (state)
                PREAMBLE: begin
                    a_en       <= 1'b1;
                    a_preamble <= 1'b1;
                    a_data     <= last ? 8'hD5 : 8'h55;
                end
                HEADER: begin
                    a_en   <= 1'b1;
                    a_crc  <= 1'b1;
                    a_data <= header[335:328];
                end
                PAYLOAD: begin
                    // A missing byte goes out as an error symbol, so the
                    // receiver drops the frame.
                    a_en   <= 1'b1;
                    a_crc  <= 1'b1;
                    a_er   <= !payload_valid;
                    a_data <= payload_valid ? payload_data : 8'd0;
                end
                PAD: begin
                    a_en  <= 1'b1;
                    a_crc <= 1'b1;
                end
                FCS: begin
                    a_en  <= 1'b1;
                    a_fcs <= 1'b1;
                end
                default: ;
            endcase

        if (rst) begin
            state <= IDLE;
            left  <= 11'd0;
            last  <= 1'b0;
        end else if (state == IDLE) begin
            if (start) begin
                state <= PREAMBLE;
                left  <= 11'd7;
                last  <= 1'b0;
            end
        end else if (last) begin
            state <= next_state;
            left  <= next_left;
            last  <= next_last;
        end else begin
            left <= left - 11'd1;
            last <= left == 11'd1;
        end
    end

    // FRAME CHECK SEQUENCE
    // CRC-32 MSB first on bit-reversed bytes equals the reflected Ethernet
    // CRC read backwards, so the FCS is the reversed, inverted register,
    // sent low byte first.
    reg  [31:0] crc;
    wire [31:0] crc_next;
    wire [7:0]  a_data_reversed = {a_data[0], a_data[1], a_data[2], a_data[3],
                                   a_data[4], a_data[5], a_data[6], a_data[7]};

    crc32_next #(
        .WIDTH (8)
    ) fcs_step (
        .crc_in  (crc),
        .data    (a_data_reversed),
        .crc_out (crc_next)
    );

    always @(posedge clk)
        if (a_preamble)
            crc <= 32'hFFFFFFFF;
        else if (a_crc)
            crc <= crc_next;

    reg [31:0] fcs;
    integer    bit_index;

    always @(*)
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            fcs[bit_index] = !crc[31 - bit_index];

    always @(posedge clk) begin
        tx_en   <= !rst && a_en;
        tx_er   <= !rst && a_er;
        tx_data <= a_fcs ? fcs[8 * a_fcs_index +: 8] : a_data;
        tx_last <= !rst && a_fcs && a_fcs_index == 2'd3;
    end

endmodule

`default_nettype wire
