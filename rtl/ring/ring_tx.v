// Ring transmitter: transmit buffers, frame reader, CRC and DDR outputs.
`default_nettype none

module ring_tx (
    // CORE SIDE
    input  wire         clk,
    input  wire         rst,
    input  wire         tx_start,
    input  wire         tx_slot,
    output wire         tx_ready,
    input  wire         tx_sums_we,
    input  wire [9:0]   tx_sums_addr,       // {slot, sum}, header words 1 to 3 at 384 to 386
    input  wire [39:0]  tx_sums_data,
    input  wire         tx_group_we,
    input  wire [9:0]   tx_group_addr,      // {slot, word from 484}
    input  wire [31:0]  tx_group_data,

    // RING_TX SIDE
    input  wire         sclk,
    input  wire         eclk,
    input  wire         tx_rst,
    output wire [7:0]   ring_tx_data,
    output wire         ring_tx_clk
);

    localparam [31:0] IDLE = 32'hCCCCCCCC;
    localparam [31:0] SYNC = 32'hAAAAAAAA;

    // Register state that the sync word turns into all ones, so the first
    // pair goes into the CRC whole.
    localparam [31:0] CRC_PRESET = 32'hEC05CEE3;

    localparam [8:0] FIRST_SUM_PAIR   = 9'd2;
    localparam [8:0] FIRST_GROUP_PAIR = 9'd242;
    localparam [8:0] LAST_PAIR        = 9'd375;   // CRC and one idle word

    // RESET STATUS CROSSING
    reg  running;
    wire running_core;

    always @(posedge sclk)
        running <= !tx_rst;

    sync_bits #(
        .WIDTH (1)
    ) running_crossing (
        .clk      (clk),
        .bits_in  (running),
        .bits_out (running_core)
    );

    assign tx_ready = running_core;

    // TRANSMIT BUFFERS
    // Each read gives two sums or two group words, so the reader keeps
    // ahead of the line, which takes 1.5 words a core cycle. An even and an
    // odd sum share one word and are written apart through its byte
    // enables, which yosys pads to whole 9-bit lanes. The 80 bits then take
    // three block RAMs, where separate 40-bit memories would take four.
    (* no_rw_check *)
    reg [79:0] sums [0:511];                    // {odd, even}
    (* no_rw_check *)
    reg [31:0] group_even [0:511];
    (* no_rw_check *)
    reg [31:0] group_odd [0:511];

    wire [8:0] sums_write_index  = {tx_sums_addr[9], tx_sums_addr[8:1]};
    wire [8:0] group_write_index = {tx_group_addr[9], tx_group_addr[8:1]};

    always @(posedge clk) begin
        if (tx_sums_we && !tx_sums_addr[0])
            sums[sums_write_index][39:0] <= tx_sums_data;
        if (tx_sums_we && tx_sums_addr[0])
            sums[sums_write_index][79:40] <= tx_sums_data;
        if (tx_group_we && !tx_group_addr[0])
            group_even[group_write_index] <= tx_group_data;
        if (tx_group_we && tx_group_addr[0])
            group_odd[group_write_index] <= tx_group_data;
    end

    // READER
    // One frame pair a cycle while the FIFO takes it. Every pipeline register
    // advances only with the output, so a full FIFO stalls the whole reader.
    // Pair 375 waits one cycle for the staged CRC.
    wire        fifo_ready;
    reg         out_valid;
    wire        advance = !out_valid || fifo_ready;

    reg         reading;
    reg         slot;
    reg [8:0]   pair;
    reg [2:0]   sum_phase;                      // pair within five sum pairs
    reg [7:0]   sum_read;                       // two sums a read
    reg [7:0]   group_read;                     // two words a read
    reg         crc_wait;

    wire in_sums   = pair >= FIRST_SUM_PAIR && pair < FIRST_GROUP_PAIR;
    wire in_groups = pair >= FIRST_GROUP_PAIR && pair < LAST_PAIR;
    wire issue     = reading && !(pair == LAST_PAIR && crc_wait);

    always @(posedge clk) begin
        if (rst || !running_core) begin
            reading <= 1'b0;
        end else if (!reading) begin
            if (tx_start) begin
                reading    <= 1'b1;
                slot       <= tx_slot;
                pair       <= 9'd0;
                sum_phase  <= 3'd0;
                sum_read   <= 8'd0;
                group_read <= 8'd0;
                crc_wait   <= 1'b1;
            end
        end else if (advance) begin
            if (pair == LAST_PAIR) begin
                crc_wait <= 1'b0;
                if (!crc_wait)
                    reading <= 1'b0;
            end else begin
                pair <= pair + 9'd1;
            end
            if (in_sums) begin
                sum_phase <= sum_phase == 3'd4 ? 3'd0 : sum_phase + 3'd1;
                if (sum_phase != 3'd4)
                    sum_read <= sum_read + 8'd1;
            end
            if (in_groups)
                group_read <= group_read + 8'd1;
        end
    end

    // Pair 0 reads header words 1 and 2 (entries 384 and 385), pair 1 reads
    // word 3 (entry 386).
    wire [7:0] sums_index = in_sums ? sum_read : {7'd96, pair[0]};

    reg [39:0] even_1, odd_1, even_2, odd_2;
    reg [31:0] group_even_1, group_odd_1, group_even_2, group_odd_2;

    always @(posedge clk) begin
        if (advance) begin
            {odd_1, even_1} <= sums[{slot, sums_index}];
            group_even_1 <= group_even[{slot, group_read}];
            group_odd_1  <= group_odd[{slot, group_read}];
            even_2       <= even_1;
            odd_2        <= odd_1;
            group_even_2 <= group_even_1;
            group_odd_2  <= group_odd_1;
        end
    end

    // Pair kind and sum phase travel with the reads.
    localparam [2:0] KIND_NONE   = 3'd0;
    localparam [2:0] KIND_FIRST  = 3'd1;      // sync and header word 1
    localparam [2:0] KIND_SECOND = 3'd2;      // header words 2 and 3
    localparam [2:0] KIND_SUMS   = 3'd3;
    localparam [2:0] KIND_GROUP  = 3'd4;
    localparam [2:0] KIND_LAST   = 3'd5;

    reg [2:0] kind_0;
    always @(*) begin
        if (!issue)
            kind_0 = KIND_NONE;
        else if (pair == 9'd0)
            kind_0 = KIND_FIRST;
        else if (pair == 9'd1)
            kind_0 = KIND_SECOND;
        else if (in_sums)
            kind_0 = KIND_SUMS;
        else if (in_groups)
            kind_0 = KIND_GROUP;
        else
            kind_0 = KIND_LAST;
    end

    reg [2:0] kind_1, kind_2;
    reg [2:0] phase_1, phase_2;

    always @(posedge clk) begin
        if (rst) begin
            kind_1 <= KIND_NONE;
            kind_2 <= KIND_NONE;
        end else if (advance) begin
            kind_1 <= kind_0;
            kind_2 <= kind_1;
        end
        if (advance) begin
            phase_1 <= sum_phase;
            phase_2 <= phase_1;
        end
    end

    // PAIRS
    // Eight 40-bit sums fill five pairs, most significant bit first. The bits
    // left over from one read wait in carry for the next pair.
    wire [79:0] two_sums = {even_2, odd_2};
    reg  [63:0] carry;
    reg  [63:0] sum_pair;

    always @(*) begin
        case (phase_2)
            3'd0:    sum_pair = two_sums[79:16];
            3'd1:    sum_pair = {carry[15:0], two_sums[79:32]};
            3'd2:    sum_pair = {carry[31:0], two_sums[79:48]};
            3'd3:    sum_pair = {carry[47:0], two_sums[79:64]};
            default: sum_pair = carry;
        endcase
    end

    reg        formed_valid;
    reg        formed_first;
    reg        formed_last;
    reg [63:0] formed_pair;

    always @(posedge clk) begin
        if (rst)
            formed_valid <= 1'b0;
        else if (advance)
            formed_valid <= kind_2 != KIND_NONE;

        if (advance) begin
            formed_first <= kind_2 == KIND_FIRST;
            formed_last  <= kind_2 == KIND_LAST;
            case (kind_2)
                KIND_FIRST:  formed_pair <= {SYNC, even_2[31:0]};
                KIND_SECOND: formed_pair <= {carry[31:0], even_2[31:0]};
                KIND_SUMS:   formed_pair <= sum_pair;
                KIND_GROUP:  formed_pair <= {group_even_2, group_odd_2};
                default:     formed_pair <= {32'd0, IDLE};
            endcase

            if (kind_2 == KIND_FIRST)
                carry <= {32'd0, odd_2[31:0]};
            else if (kind_2 == KIND_SUMS) begin
                case (phase_2)
                    3'd0:    carry <= {48'd0, two_sums[15:0]};
                    3'd1:    carry <= {32'd0, two_sums[31:0]};
                    3'd2:    carry <= {16'd0, two_sums[47:0]};
                    default: carry <= two_sums[63:0];
                endcase
            end
        end
    end

    // CRC AND FIFO INPUT
    // Pairs 0 to 374 cover words 0 to 749, and the preset absorbs the sync
    // word.
    wire [31:0] crc;
    reg  [65:0] out_entry;                      // {first, last, pair}

    crc32 #(
        .WIDTH   (64),
        .INIT    (CRC_PRESET),
        .LATENCY (2)
    ) frame_crc (
        .clk        (clk),
        .rst        (rst),
        .init       (advance && formed_valid && formed_first),
        .data_valid (advance && formed_valid && !formed_last),
        .data       (formed_pair),
        .crc        (crc)
    );

    always @(posedge clk) begin
        if (rst || !running_core)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= formed_valid;

        if (advance)
            out_entry <= {formed_first, formed_last,
                          formed_last ? {crc, IDLE} : formed_pair};
    end

    // LINE CROSSING
    wire        line_valid;
    wire [65:0] line_entry;
    reg         line_take;

    async_fifo #(
        .WIDTH (66),
        .DEPTH (8)
    ) line_fifo (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_en    (out_valid),
        .wr_data  (out_entry),
        .wr_ready (fifo_ready),
        .rd_clk   (sclk),
        .rd_rst   (tx_rst),
        .rd_flush (1'b0),
        .rd_en    (line_take),
        .rd_valid (line_valid),
        .rd_data  (line_entry)
    );

    // LINE
    // A frame starts once its first pair has waited PREFILL cycles. The
    // reader then stays ahead of the line, because it forms a pair a core
    // cycle and the line takes 0.75. A longer wait would add idle words
    // between frames, which at MIN_SPACING leave only five. Pairs left over
    // from a frame cut by a ring_tx reset are dropped until the next first
    // pair.
    localparam [2:0] PREFILL = 3'd2;

    reg        sending;
    reg        second_word;
    reg [2:0]  wait_count;
    reg [31:0] line_word;

    wire       line_first = line_valid && line_entry[65];

    always @(*)
        line_take = line_valid && (sending ? second_word : !line_entry[65]);

    always @(posedge sclk) begin
        if (tx_rst) begin
            sending     <= 1'b0;
            second_word <= 1'b0;
            wait_count  <= 3'd0;
            line_word   <= IDLE;
        end else if (!sending) begin
            line_word <= IDLE;
            if (!line_first)
                wait_count <= 3'd0;
            else if (wait_count != PREFILL)
                wait_count <= wait_count + 3'd1;
            else begin
                sending     <= 1'b1;
                second_word <= 1'b0;
            end
        end else if (!line_valid) begin
            // The reader keeps ahead of the line, so this only follows a core
            // reset in mid-frame. The frame is cut short and fails its CRC.
            sending   <= 1'b0;
            line_word <= IDLE;
        end else begin
            line_word   <= second_word ? line_entry[31:0] : line_entry[63:32];
            second_word <= !second_word;
            if (second_word && line_entry[64])
                sending <= 1'b0;
        end
    end

    // DDR OUTPUTS
    // Pair i sends bits 4i+3 down to 4i, and D0 leaves first.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_pair
            ODDRX2F data_out (
                .SCLK (sclk),
                .ECLK (eclk),
                .RST  (tx_rst),
                .D0   (line_word[4 * lane + 3]),
                .D1   (line_word[4 * lane + 2]),
                .D2   (line_word[4 * lane + 1]),
                .D3   (line_word[4 * lane]),
                .Q    (ring_tx_data[lane])
            );
        end
    endgenerate

    ODDRX2F clock_out (
        .SCLK (sclk),
        .ECLK (eclk),
        .RST  (tx_rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (ring_tx_clk)
    );

endmodule

`default_nettype wire
