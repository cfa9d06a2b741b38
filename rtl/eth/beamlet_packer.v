// Beamlet packets of the closing board, from requantized sums through dual-clock packet buffers to UDP frames on ports 0 and 1.
`default_nettype none

module beamlet_packer #(
    parameter SECOND_BLOCKS_EVEN = 0,       // simulation second lengths, 0 for the real ones
    parameter SECOND_BLOCKS_ODD  = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   position,
    input  wire [2:0]   ring_size_m1,
    input  wire         mode200,
    input  wire [3:0]   requant_shift,
    input  wire [1:0]   output_enable,

    // OUTGOING FRAME
    input  wire         out_header_valid,
    input  wire [31:0]  out_second,
    input  wire [17:0]  out_block,
    input  wire [7:0]   out_contributors,
    input  wire [7:0]   out_partial,
    input  wire         out_saturated,
    input  wire         out_disturbed,
    input  wire         out_grid_lost,          // no bank holds the frame's weight set
    input  wire         out_code_bank,          // bank of the frame's codes
    input  wire         sum_valid,
    input  wire [8:0]   sum_index,
    input  wire [19:0]  sum_i,
    input  wire [19:0]  sum_q,
    input  wire         sum_saturated,
    output reg  [2:0]   packet_drop,            // packets dropped this cycle

    // FINE-SCALE CODES
    output reg          code_rd_en,
    output reg          code_rd_bank,
    output reg  [7:0]   code_rd_slot,
    output reg          code_rd_pol,
    input  wire [3:0]   code_exponent,          // third cycle after the address
    input  wire [7:0]   code_mantissa,

    // ETHERNET DOMAIN
    input  wire         eth_clk,
    input  wire         eth_rst,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [47:0]  dest_mac,
    input  wire [31:0]  dest_ip,
    input  wire [15:0]  dest_port0,
    input  wire [15:0]  dest_port1,
    output wire [7:0]   port0_tx_data,
    output wire         port0_tx_en,
    output wire         port0_tx_er,
    output wire [7:0]   port1_tx_data,
    output wire         port1_tx_en,
    output wire         port1_tx_er
);

    localparam [17:0] LAST_EVEN_200 = SECOND_BLOCKS_EVEN != 0 ? SECOND_BLOCKS_EVEN - 1 : 195312;
    localparam [17:0] LAST_ODD_200  = SECOND_BLOCKS_ODD  != 0 ? SECOND_BLOCKS_ODD  - 1 : 195311;
    localparam [17:0] LAST_EVEN_160 = SECOND_BLOCKS_EVEN != 0 ? SECOND_BLOCKS_EVEN - 1 : 156249;
    localparam [17:0] LAST_ODD_160  = SECOND_BLOCKS_ODD  != 0 ? SECOND_BLOCKS_ODD  - 1 : 156249;

    // Three packet slots a port in a 2,048-word buffer. A slot holds the
    // ten header words and 192 words a block, one word a beamlet.
    localparam [10:0] SLOT_WORDS   = 11'd640;
    localparam [10:0] HEADER_WORDS = 11'd10;

    // PACKET COUNTS
    // Packet counts run modulo 6 as a Johnson code, so one bit changes a
    // step. The slot is the count modulo 3.
    function [2:0] count_index;
        input [2:0] code;
        begin
            case (code)
                3'b001:  count_index = 3'd1;
                3'b011:  count_index = 3'd2;
                3'b111:  count_index = 3'd3;
                3'b110:  count_index = 3'd4;
                3'b100:  count_index = 3'd5;
                default: count_index = 3'd0;
            endcase
        end
    endfunction

    function [2:0] count_step;
        input [2:0] code;
        begin
            count_step = {code[1:0], !code[2]};
        end
    endfunction

    // Lost packets count modulo 8 in the same way.
    function [3:0] lost_step;
        input [3:0] code;
        begin
            lost_step = {code[2:0], !code[3]};
        end
    endfunction

    function [10:0] slot_base;
        input [2:0] code;
        begin
            case (code)
                3'b001, 3'b110: slot_base = SLOT_WORDS;
                3'b011, 3'b100: slot_base = 11'd2 * SLOT_WORDS;
                default:        slot_base = 11'd0;
            endcase
        end
    endfunction

    // Words of 0 to 3 blocks
    function [9:0] block_words;
        input [1:0] blocks;
        begin
            case (blocks)
                2'd1:    block_words = 10'd192;
                2'd2:    block_words = 10'd384;
                2'd3:    block_words = 10'd576;
                default: block_words = 10'd0;
            endcase
        end
    endfunction

    function [2:0] occupancy;
        input [2:0] written;
        input [2:0] read;
        reg   [2:0] write_index, read_index;
        begin
            write_index = count_index(written);
            read_index  = count_index(read);
            occupancy   = write_index >= read_index ? write_index - read_index
                                                    : write_index + 3'd6 - read_index;
        end
    endfunction

    // SUMS AND CODES
    // Each sum reads the code of its slot and polarization from the frame's
    // bank and waits three cycles beside the read. The sums of a frame on an
    // unknown grid enter as zeros, which every code keeps.
    reg        block_grid_lost;
    reg        block_code_bank;

    wire       frame_grid_lost = out_header_valid ? out_grid_lost : block_grid_lost;
    wire       frame_code_bank = out_header_valid ? out_code_bank : block_code_bank;

    reg        wait_valid_1, wait_valid_2, wait_valid_3, wait_valid_4;
    reg [8:0]  wait_index_1, wait_index_2, wait_index_3, wait_index_4;
    reg [39:0] wait_sums_1, wait_sums_2, wait_sums_3, wait_sums_4;

    always @(posedge clk) begin
        code_rd_en   <= !rst && sum_valid;
        code_rd_bank <= frame_code_bank;
        code_rd_slot <= sum_index[8:1];
        code_rd_pol  <= sum_index[0];

        wait_valid_1 <= !rst && sum_valid;
        wait_valid_2 <= !rst && wait_valid_1;
        wait_valid_3 <= !rst && wait_valid_2;
        wait_valid_4 <= !rst && wait_valid_3;
        wait_index_1 <= sum_index;
        wait_index_2 <= wait_index_1;
        wait_index_3 <= wait_index_2;
        wait_index_4 <= wait_index_3;
        wait_sums_1  <= frame_grid_lost ? 40'd0 : {sum_i, sum_q};
        wait_sums_2  <= wait_sums_1;
        wait_sums_3  <= wait_sums_2;
        wait_sums_4  <= wait_sums_3;
    end

    // REQUANTIZER
    wire       beamlet_valid;
    wire [8:0] beamlet_index;
    wire [7:0] beamlet_i, beamlet_q;

    requant requantizer (
        .clk         (clk),
        .rst         (rst),
        .shift       (requant_shift),
        .in_valid    (wait_valid_4),
        .in_index    (wait_index_4),
        .in_i        (wait_sums_4[39:20]),
        .in_q        (wait_sums_4[19:0]),
        .in_exponent (code_exponent),
        .in_mantissa (code_mantissa),
        .out_valid   (beamlet_valid),
        .out_index   (beamlet_index),
        .out_i       (beamlet_i),
        .out_q       (beamlet_q)
    );

    wire block_end = beamlet_valid && beamlet_index == 9'd383;

    // BLOCK HEADER
    // The header strobe waits out the code read and the requantizer, so
    // header_3 still comes in the cycle before the first beamlet of a frame
    // whose header arrives with its first sum. The fields are taken at once
    // and hold until the next header, a block later.
    reg [6:0]  header_wait;
    reg        header_1, header_2, header_3;
    reg [31:0] block_second;
    reg [17:0] block_block;
    reg [7:0]  block_contributors;
    reg [7:0]  block_partial;
    reg        block_saturated;
    reg        block_disturbed;
    reg [1:0]  block_enable;
    reg        block_active;
    reg        block_mode;
    reg        sums_saturated;                 // a sum of this frame saturated

    always @(posedge clk) begin
        header_wait <= {header_wait[5:0], out_header_valid} & {7{!rst}};
        header_1 <= !rst && header_wait[6];
        header_2 <= !rst && header_1;
        header_3 <= !rst && header_2;

        if (out_header_valid) begin
            block_second       <= out_second;
            block_block        <= out_block;
            block_contributors <= out_contributors;
            block_partial      <= out_partial;
            block_saturated    <= out_saturated;
            block_disturbed    <= out_disturbed;
            block_grid_lost    <= out_grid_lost;
            block_code_bank    <= out_code_bank;
            block_enable       <= output_enable;
            block_active       <= position == ring_size_m1;
            block_mode         <= mode200;
            sums_saturated     <= sum_valid && sum_saturated;
        end else if (sum_valid && sum_saturated) begin
            sums_saturated     <= 1'b1;
        end
    end

    // Block modulo 3 from the residues of its three 6-bit digits, because
    // 64 is 1 modulo 3. Each residue is taken bit by bit, r = (2 r + b) mod 3,
    // which maps to a few LUT levels where a divider would not.
    reg [1:0]  residue_low, residue_middle, residue_high;
    reg [1:0]  block_residue;
    reg        block_last;
    reg [17:0] block_following;

    function [1:0] residue;
        input [5:0] value;
        integer     bit_index;
        begin
            residue = 2'd0;
            for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1)
                case ({residue, value[bit_index]})
                    3'b001, 3'b100: residue = 2'd1;
                    3'b010, 3'b101: residue = 2'd2;
                    default:        residue = 2'd0;
                endcase
        end
    endfunction

    // (a + b + c) mod 3 for residues a, b and c
    function [1:0] residue_sum;
        input [1:0] a, b, c;
        reg   [3:0] total;
        begin
            total = {2'd0, a} + {2'd0, b} + {2'd0, c};
            case (total)
                4'd1, 4'd4: residue_sum = 2'd1;
                4'd2, 4'd5: residue_sum = 2'd2;
                default:    residue_sum = 2'd0;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        residue_low     <= residue(block_block[5:0]);
        residue_middle  <= residue(block_block[11:6]);
        residue_high    <= residue(block_block[17:12]);
        block_following <= block_block + 18'd1;
        block_last      <= block_block == (block_mode ? (block_second[0] ? LAST_ODD_200 : LAST_EVEN_200)
                                                      : (block_second[0] ? LAST_ODD_160 : LAST_EVEN_160));
        block_residue   <= residue_sum(residue_low, residue_middle, residue_high);
    end

    // PACKET STATE
    // A packet holds blocks 3g to 3g + 2 of one second, or fewer at the end
    // of the second. It is formed only from consecutive frames that all
    // arrive while at least one port is enabled, and is sent on the ports
    // enabled at its last block.
    reg        packet_live;                     // blocks so far all present
    reg [31:0] packet_second;
    reg [17:0] packet_first;
    reg [17:0] packet_next;
    reg [1:0]  packet_blocks;                   // block count minus one
    reg        packet_saturated;
    reg        packet_disturbed;
    reg        packet_grid_lost;
    reg [23:0] packet_contributors;
    reg [23:0] packet_partial;
    reg [1:0]  packet_enable;
    reg        packet_mode;
    reg        frame_live;                      // this frame's sums are written
    reg        frame_ends;
    reg [1:0]  frame_residue;
    reg        frame_open;                      // sums of a live frame still to come

    // The second and block compares are registered a cycle ahead of
    // header_3, because both sides hold still from header_1 to header_3 and
    // the compare missed the core clock on grade 7.
    reg        packet_follows;

    always @(posedge clk)
        packet_follows <= packet_second == block_second && packet_next == block_block;

    wire       packet_start = block_residue == 2'd0;
    wire       packet_continues = packet_live && !frame_open && block_residue != 2'd0 && packet_follows;
    wire       block_live = block_active && block_enable != 2'd0 && (packet_start || packet_continues);

    reg        header_write;
    reg [3:0]  header_count;
    reg [9:0]  header_phase;                    // header_count one-hot
    reg        publish_0, publish_1;

    always @(posedge clk) begin
        if (rst) begin
            packet_live  <= 1'b0;
            frame_live   <= 1'b0;
            frame_open   <= 1'b0;
            header_write <= 1'b0;
            publish_0    <= 1'b0;
            publish_1    <= 1'b0;
        end else begin
            publish_0 <= header_write && header_count == 4'd9;
            publish_1 <= publish_0;

            if (header_3) begin
                frame_live    <= block_live;
                frame_open    <= block_live;
                frame_residue <= block_residue;
                frame_ends    <= block_residue == 2'd2 || block_last;
                packet_live   <= block_live;
                packet_second <= block_second;
                packet_next   <= block_following;
                packet_enable <= block_enable;
                packet_mode   <= block_mode;
                if (packet_start)
                    packet_first <= block_block;
            end else if (block_end && frame_live) begin
                frame_open    <= 1'b0;
                packet_blocks <= frame_residue;
                packet_saturated <= (frame_residue != 2'd0 && packet_saturated) || block_saturated ||
                                    sums_saturated;
                packet_disturbed <= (frame_residue != 2'd0 && packet_disturbed) || block_disturbed;
                packet_grid_lost <= (frame_residue != 2'd0 && packet_grid_lost) || block_grid_lost;
                case (frame_residue)
                    2'd0:    packet_contributors <= {block_contributors, 16'd0};
                    2'd1:    packet_contributors[15:8] <= block_contributors;
                    default: packet_contributors[7:0] <= block_contributors;
                endcase
                case (frame_residue)
                    2'd0:    packet_partial <= {block_partial, 16'd0};
                    2'd1:    packet_partial[15:8] <= block_partial;
                    default: packet_partial[7:0] <= block_partial;
                endcase
                if (frame_ends) begin
                    packet_live  <= 1'b0;
                    header_write <= 1'b1;
                    header_count <= 4'd0;
                    header_phase <= 10'd1;
                end
            end else if (header_write) begin
                header_count <= header_count + 4'd1;
                header_phase <= {header_phase[8:0], 1'b0};
                if (header_count == 4'd9)
                    header_write <= 1'b0;
            end
        end
    end

    // HEADER WORDS
    // The word of the next header cycle is registered a cycle ahead and
    // chosen by the one-hot phase, because the count's decode reached the
    // port buffers through six LUTs and missed the core clock on grade 7.
    // The packet fields change only at a frame header and at the end of a
    // frame's sums, and frames come at least MIN_SPACING cycles apart, so
    // the fields hold still while the ten words are written. The port bit
    // of word 0 is added per port.
    reg [15:0] header_ahead;
    reg        header_ahead_first;              // header_ahead is word 0

    always @(posedge clk) begin
        header_ahead <= !header_write ? 16'h0100 :
                        ({16{header_phase[0]}} & {6'd0, packet_blocks + 2'd1, 4'd0, packet_grid_lost,
                                                  packet_mode, packet_saturated, packet_disturbed}) |
                        ({16{header_phase[1]}} & packet_second[31:16]) |
                        ({16{header_phase[2]}} & packet_second[15:0]) |
                        ({16{header_phase[3]}} & {14'd0, packet_first[17:16]}) |
                        ({16{header_phase[4]}} & packet_first[15:0]) |
                        ({16{header_phase[5]}} & packet_contributors[23:8]) |
                        ({16{header_phase[6]}} & {packet_contributors[7:0], 8'd0}) |
                        ({16{header_phase[7]}} & packet_partial[23:8]) |
                        ({16{header_phase[8]}} & {packet_partial[7:0], 8'd0});
        header_ahead_first <= !header_write;
    end

`ifndef SYNTHESIS
    // SIMULATION CHECKS
    // Header words as counted, for the check of header_ahead
    function [15:0] header_word;
        input [3:0] count;
        begin
            case (count)
                4'd0:    header_word = 16'h0100;
                4'd1:    header_word = {6'd0, packet_blocks + 2'd1, 4'd0, packet_grid_lost, packet_mode,
                                        packet_saturated, packet_disturbed};
                4'd2:    header_word = packet_second[31:16];
                4'd3:    header_word = packet_second[15:0];
                4'd4:    header_word = {14'd0, packet_first[17:16]};
                4'd5:    header_word = packet_first[15:0];
                4'd6:    header_word = packet_contributors[23:8];
                4'd7:    header_word = {packet_contributors[7:0], 8'd0};
                4'd8:    header_word = packet_partial[23:8];
                default: header_word = {packet_partial[7:0], 8'd0};
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (!rst && header_3 && packet_follows != (packet_second == block_second && packet_next == block_block)) begin
            $display("%m: registered packet compare differs from its inputs at %0t", $time);
            $stop;
        end
        if (!rst && header_write && (header_phase != 10'd1 << header_count ||
                                     header_ahead != header_word(header_count) ||
                                     header_ahead_first != (header_count == 4'd0))) begin
            $display("%m: registered header word differs from its count at %0t", $time);
            $stop;
        end
    end
`endif

    // READER RESET STATUS
    wire reader_reset;

    sync_bits #(
        .WIDTH (1),
        .INIT  (1'b1)
    ) reader_reset_sync (
        .clk      (clk),
        .bits_in  (eth_rst),
        .bits_out (reader_reset)
    );

    // PORTS
    wire [1:0]  port_drop;
    wire [1:0]  port_loss;
    wire [15:0] port_dest [0:1];
    wire [7:0]  port_data [0:1];
    wire [1:0]  port_en, port_er;

    assign port_dest[0] = dest_port0;
    assign port_dest[1] = dest_port1;

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : ports

            localparam [10:0] PORT_OFFSET = port * 192;

            reg  [2:0]  written;                // Johnson counts, never reset
            reg  [2:0]  read_count;
            reg  [3:0]  lost;
            reg  [3:0]  lost_taken;
            wire [2:0]  written_seen;
            wire [2:0]  read_seen;
            wire [3:0]  lost_seen;

            initial begin
                written    = 3'b000;
                read_count = 3'b000;
                lost       = 4'b0000;
                lost_taken = 4'b0000;
            end

            // WRITER, CORE DOMAIN
            // A slot is claimed at the first block of a packet and the
            // packet count moves on only after its header is written. While
            // the reader is in reset nothing is written and the packet is
            // dropped.
            reg         claimed;
            reg         reset_seen;
            reg  [10:0] write_base;
            reg  [10:0] header_base;
            reg         drop;

            sync_bits #(
                .WIDTH (7)
            ) read_sync (
                .clk      (clk),
                .bits_in  ({lost, read_count}),
                .bits_out ({lost_seen, read_seen})
            );

            always @(posedge clk) begin
                drop <= 1'b0;
                if (rst) begin
                    claimed    <= 1'b0;
                    reset_seen <= 1'b0;
                end else begin
                    if (header_3 && packet_start) begin
                        claimed     <= !reader_reset && occupancy(written, read_seen) < 3'd3;
                        reset_seen  <= 1'b0;
                        header_base <= slot_base(written);
                    end else if (reader_reset) begin
                        reset_seen  <= 1'b1;
                    end

                    if ((port == 0 ? publish_0 : publish_1) && packet_enable[port]) begin
                        if (claimed && !reset_seen && !reader_reset)
                            written <= count_step(written);
                        else
                            drop <= 1'b1;
                    end
                end

                // Word of sum i is at slot + 10 + 192 r + i - 192 port.
                if (header_3)
                    write_base <= slot_base(written) + HEADER_WORDS + {1'b0, block_words(block_residue)} -
                                  PORT_OFFSET;
            end

            assign port_drop[port] = drop;

            // A loss that the reader counted is taken one a cycle, so a
            // burst of them is counted whole.
            reg         loss;

            always @(posedge clk) begin
                loss <= lost_taken != lost_seen;
                if (lost_taken != lost_seen)
                    lost_taken <= lost_step(lost_taken);
            end

            assign port_loss[port] = loss;

            wire write_ok = claimed && !reset_seen && !reader_reset;

            reg         buffer_write;
            reg  [10:0] buffer_address;
            reg  [15:0] buffer_data;

            always @(posedge clk) begin
                buffer_write <= 1'b0;
                if (!rst && write_ok) begin
                    if (header_write) begin
                        buffer_write <= 1'b1;
                        buffer_address <= header_base + {7'd0, header_count};
                        buffer_data    <= header_ahead | {15'd0, port == 1 && header_ahead_first};
                    end else if (beamlet_valid && frame_live && (beamlet_index >= 9'd192) == port) begin
                        buffer_write <= 1'b1;
                        buffer_address <= write_base + {2'd0, beamlet_index};
                        buffer_data    <= {beamlet_i, beamlet_q};
                    end
                end
            end

            // PACKET BUFFER
            // The block RAM's own output register holds read_held, because
            // the unregistered clock-to-out leaves no room for routing at
            // the Ethernet clock on grade 7. The buffer reads on every
            // cycle, since a word is used only in READ_COUNT or with
            // fetch_3, three cycles after its address. A read enable from the
            // fetch counter missed the same clock.
            reg  [10:0] read_address;
            wire [15:0] read_held;

            ebr_ram #(
                .WIDTH (16),
                .DEPTH (2048)
            ) buffer (
                .wr_clk     (clk),
                .wr_en      (buffer_write),
                .wr_address (buffer_address),
                .wr_data    (buffer_data),
                .rd_clk     (eth_clk),
                .rd_en      (1'b1),
                .rd_address (read_address),
                .rd_data    (read_held)
            );

            // READER, ETHERNET DOMAIN
            localparam [2:0] READ_IDLE   = 3'd0;
            localparam [2:0] READ_WAIT   = 3'd1;
            localparam [2:0] READ_COUNT  = 3'd2;
            localparam [2:0] READ_START  = 3'd3;
            localparam [2:0] READ_STREAM = 3'd4;
            localparam [2:0] READ_LAND   = 3'd5;

            reg  [2:0]  read_state;
            reg  [10:0] payload_length;
            reg  [10:0] bytes_left;
            reg  [10:0] fetch_address;
            reg  [9:0]  fetch_left;
            reg         fetch_more;             // fetch_left not zero
            reg         fetch;                  // a word is fetched this cycle
            reg         loading;                // read_state is READ_COUNT
            reg         fetch_1, fetch_2;       // a word in the buffer output, in read_held
            reg         fetch_3;                // a word in read_word
            reg  [15:0] read_word;
            reg         reset_ended;            // first cycle after eth_rst
            reg  [15:0] queue_0, queue_1, queue_2;
            reg  [1:0]  queue_count;
            reg         queue_filled;           // queue_count not zero
            reg         queue_half;             // high byte of queue_0 sent
            reg         streaming;              // read_state is READ_STREAM

            sync_bits #(
                .WIDTH (3)
            ) write_sync (
                .clk      (eth_clk),
                .bits_in  (written),
                .bits_out (written_seen)
            );

            // Three words in the queue or on their way keep the payload
            // going without a gap through the two-cycle buffer read.
            wire        start_ready;
            wire        payload_ready;
            wire        payload_valid = streaming && queue_filled;
            wire        payload_take  = payload_valid && payload_ready;
            wire        pop           = payload_take && queue_half;
            wire        packet_ready  = read_count != written_seen;
            wire [10:0] read_base     = slot_base(read_count);
            wire [1:0]  block_count   = read_word[9:8];
            wire [1:0]  queue_free    = queue_count - {1'b0, pop};

            // FETCH DECISION
            // The placer puts the two block RAMs of a buffer wherever a row
            // has room, up to the far side of the device, so every signal to
            // or from them is a flip-flop with no logic after its long route.
            // The fetch and the address of the next cycle are decided from
            // the next state and registered, and each word lands in read_word
            // before it reaches the queue. A reader that leaves READ_STREAM
            // has fetched every word, so the state's next value is not needed.
            wire        fetching   = read_state == READ_START || read_state == READ_STREAM;
            wire        more_next  = loading || (fetch ? fetch_left != 10'd1 : fetch_more);
            wire [1:0]  queue_next = queue_free + {1'b0, fetch_3};
            wire        last_byte  = read_state == READ_STREAM && payload_take && bytes_left == 11'd1;

            // Between fetches the address is word 1 of the slot that the
            // stream leaves behind, so neither the last byte nor the reset is
            // in its logic. A count that a reset steps is followed a cycle
            // late, so the reader waits a cycle after each reset.
            wire [10:0] fetch_next = loading ? read_base : fetch ? fetch_address + 11'd1 : fetch_address;

            always @(posedge eth_clk) begin
                fetch        <= !eth_rst && (loading || fetching) && more_next &&
                                {1'b0, queue_next} + {2'd0, fetch} + {2'd0, fetch_1} + {2'd0, fetch_2} < 3'd3;
                loading      <= !eth_rst && read_state == READ_LAND;
                read_address <= eth_rst || !((loading || fetching) && more_next) ?
                                slot_base(streaming ? count_step(read_count) : read_count) + 11'd1 : fetch_next;
                reset_ended  <= eth_rst;
                read_word    <= read_held;
            end

            always @(posedge eth_clk) begin
                if (eth_rst) begin
                    read_state  <= READ_IDLE;
                    fetch_1     <= 1'b0;
                    fetch_2     <= 1'b0;
                    fetch_3     <= 1'b0;
                    queue_count  <= 2'd0;
                    queue_filled <= 1'b0;
                    queue_half   <= 1'b0;
                    streaming    <= 1'b0;
                end else begin
                    fetch_1 <= fetch;
                    fetch_2 <= fetch_1;
                    fetch_3 <= fetch_2;

                    case (read_state)
                        READ_IDLE:
                            if (packet_ready && !reset_ended)
                                read_state <= READ_WAIT;

                        READ_WAIT:
                            read_state <= READ_LAND;

                        READ_LAND:
                            read_state <= READ_COUNT;

                        READ_COUNT: begin
                            read_state     <= READ_START;
                            payload_length <= {block_words(block_count), 1'b0} + 11'd20;
                            bytes_left     <= {block_words(block_count), 1'b0} + 11'd20;
                        end

                        READ_START:
                            if (start_ready) begin
                                read_state <= READ_STREAM;
                                streaming  <= 1'b1;
                            end

                        READ_STREAM:
                            if (last_byte) begin
                                read_state <= READ_IDLE;
                                streaming  <= 1'b0;
                            end

                        default:
                            read_state <= READ_IDLE;
                    endcase

                    // The registered flag keeps the count's zero test out of
                    // the fetch enable, which missed the eth clock on speed 7.
                    fetch_address <= fetch_next;
                    if (loading) begin
                        fetch_left    <= block_words(block_count) + 10'd10;
                        fetch_more    <= 1'b1;
                    end else if (fetch) begin
                        fetch_left    <= fetch_left - 10'd1;
                        fetch_more    <= fetch_left != 10'd1;
                    end

                    if (payload_take) begin
                        bytes_left <= bytes_left - 11'd1;
                        queue_half <= !queue_half;
                    end

                    // QUEUE
                    // A pop shifts the queue down, and a fetched word goes to
                    // the first free place after the pop. Each place chooses
                    // between its pop and hold values last, because pop comes
                    // late through the framer's ready.
                    queue_0 <= pop ? (fetch_3 && queue_count == 2'd1 ? read_word : queue_1) :
                                     (fetch_3 && queue_count == 2'd0 ? read_word : queue_0);
                    queue_1 <= pop ? (fetch_3 && queue_count == 2'd2 ? read_word : queue_2) :
                                     (fetch_3 && queue_count == 2'd1 ? read_word : queue_1);
                    queue_2 <= fetch_3 && (pop ? queue_count == 2'd3 || queue_count == 2'd0 : queue_count[1]) ?
                               read_word : queue_2;
                    queue_count  <= queue_next;
                    queue_filled <= queue_next != 2'd0;
                end
            end

`ifndef SYNTHESIS
            // SIMULATION CHECKS
            // The registered fetch and load against their definitions
            wire fetch_defined = fetching && fetch_more &&
                                 {1'b0, queue_count} + {2'd0, fetch_1} + {2'd0, fetch_2} + {2'd0, fetch_3} < 3'd3;
            wire [10:0] address_defined = read_state == READ_IDLE ? read_base + 11'd1 : fetch_address;

            always @(posedge eth_clk) begin
                if (!eth_rst && fetching && fetch_more != (fetch_left != 10'd0)) begin
                    $display("%m: fetch flag differs from its count at %0t", $time);
                    $stop;
                end
                if (!eth_rst && (fetch != fetch_defined || loading != (read_state == READ_COUNT) ||
                                 ((read_state == READ_IDLE && !reset_ended || fetch) && read_address != address_defined))) begin
                    $display("%m: registered fetch, load or address differs from the reader state at %0t", $time);
                    $stop;
                end
            end
`endif

            // A reader in reset steps its count up to the written count one
            // packet a cycle, which drops whatever was left in the buffer.
            always @(posedge eth_clk)
                if (eth_rst ? read_count != written_seen
                            : last_byte)
                    read_count <= count_step(read_count);

            // LOST PACKETS
            // Every step of the count in reset loses a packet. So does a reset
            // that starts while the frame of the last packet read is still in
            // the framer or in the line register behind it, which takes its
            // copy of the reset on the same edge. The tail's loss waits for a
            // cycle without a step, so the count moves one step a cycle. A
            // reset loses at most four packets, the tail and three slots, so
            // the core's copy never falls a lap of eight behind.
            reg         stepped;                // the reset stepped read_count
            reg         tail;                   // payload read, frame not yet on the line
            reg         tail_cut;               // tail cut by the reset, not yet counted
            wire        framer_last;

            initial begin
                stepped  = 1'b0;
                tail     = 1'b0;
                tail_cut = 1'b0;
            end

            always @(posedge eth_clk) begin
                stepped  <= eth_rst && read_count != written_seen;
                tail     <= !eth_rst && (last_byte || tail && !framer_last);
                tail_cut <= (eth_rst && !reset_ended && tail) || (tail_cut && stepped);
                if (stepped || tail_cut)
                    lost <= lost_step(lost);
            end

            eth_tx framer (
                .clk            (eth_clk),
                .rst            (eth_rst),
                .start_valid    (read_state == READ_START),
                .start_ready    (start_ready),
                .dest_mac       (dest_mac),
                .src_mac        (src_mac),
                .src_ip         (src_ip),
                .dest_ip        (dest_ip),
                .src_port       (port_dest[port]),
                .dest_port      (port_dest[port]),
                .payload_length (payload_length),
                .start_raw      (1'b0),
                .payload_valid  (payload_valid),
                .payload_ready  (payload_ready),
                .payload_data   (queue_half ? queue_0[7:0] : queue_0[15:8]),
                .tx_data        (port_data[port]),
                .tx_en          (port_en[port]),
                .tx_er          (port_er[port]),
                .tx_last        (framer_last)
            );
        end

    endgenerate

    // DROPS
    // A writer drop and a reader loss on each port can fall in one cycle.
    always @(posedge clk)
        packet_drop <= rst ? 3'd0 : {2'd0, port_drop[0]} + {2'd0, port_drop[1]} +
                                    {2'd0, port_loss[0]} + {2'd0, port_loss[1]};

    assign port0_tx_data = port_data[0];
    assign port0_tx_en   = port_en[0];
    assign port0_tx_er   = port_er[0];
    assign port1_tx_data = port_data[1];
    assign port1_tx_en   = port_en[1];
    assign port1_tx_er   = port_er[1];

endmodule

`default_nettype wire
