// Overflow counts, DC-offset sums and blocks summed of the local paths, in two tagged banks.
`default_nettype none

module path_stats (
    input  wire         clk,
    input  wire         rst,
    input  wire         por,

    // TICK BUS
    input  wire         tick,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  tick_second,        // only the low two bits form the tag
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [17:0]  tick_block,
    input  wire [3:0]   tick_epoch,
    input  wire         tick_seated,
    input  wire         tick_restart,
    input  wire         tick_valid_a,
    input  wire         tick_valid_b,

    // SAMPLE ISSUE
    input  wire         issue_valid,
    input  wire [8:0]   issue_index,        // 2 slot + pol
    input  wire [71:0]  issue_i,
    input  wire [71:0]  issue_q,

    // DC_SLOT REGISTER
    input  wire         dc_slot_we,
    input  wire [7:0]   dc_slot_wdata,
    output wire [7:0]   dc_slot,

    // BEAMLET POWER SETS
    input  wire [35:0]  beamlet_sets,       // bank 1 in bits 35:18

    // READOUT
    input  wire         rd_req,
    input  wire         rd_bank,
    input  wire [11:0]  rd_index,           // 4 path + w, or 30 to 33 hex
    output reg          rd_ack,
    output reg  [31:0]  rd_data
);

    localparam LANES = 6;
    localparam PATHS = 12;
    localparam WORD  = 86;                  // overflow 26, DC sums of I and Q 30 each

    localparam [7:0] NO_SLOT = 8'd255;

    // DC_SLOT
    // The register and its latched copy are set only at configuration, so
    // a core reset keeps the host's slot. A write in the cycle of the tick
    // of block 0 is latched at the tick of the next second.
    reg [7:0] slot_register;
    reg [7:0] slot_latched;

    initial begin
        slot_register = NO_SLOT;
        slot_latched  = NO_SLOT;
    end

    always @(posedge clk) begin
        if (por) begin
            slot_register <= NO_SLOT;
            slot_latched  <= NO_SLOT;
        end else begin
            if (dc_slot_we)
                slot_register <= dc_slot_wdata;
            if (tick && tick_block == 18'd0)
                slot_latched <= slot_register;
        end
    end

    assign dc_slot = slot_register;

    // BANK STATE
    reg [1:0]  bank_empty;                  // restarted by the next seated block
    reg [11:0] bank_tags;                   // bank 1 in bits 11:6
    reg [15:0] bank_slots;
    reg [35:0] blocks_a;                    // bank 1 in bits 35:18
    reg [35:0] blocks_b;

    // RESTART DECISION
    // The tag compare is made at the tick, so that the restart reaches the
    // counters from flops at the block's first sample. A restart block of
    // the tick bus restarts its bank whatever the stored tag.
    wire       tick_bank  = tick_second[0];
    wire [5:0] tick_tag   = {tick_epoch, tick_second[1:0]};
    wire [5:0] stored_tag = tick_bank ? bank_tags[11:6] : bank_tags[5:0];

    reg       next_seated;
    reg       next_bank;
    reg [5:0] next_tag;
    reg       next_valid_a;
    reg       next_valid_b;
    reg       next_restart;

    always @(posedge clk) begin
        if (rst) begin
            next_seated  <= 1'b0;
            next_restart <= 1'b0;
        end else if (tick) begin
            next_seated  <= tick_seated;
            next_bank    <= tick_bank;
            next_tag     <= tick_tag;
            next_valid_a <= tick_valid_a;
            next_valid_b <= tick_valid_b;
            next_restart <= tick_restart || bank_empty[tick_bank] || stored_tag != tick_tag;
        end
    end

    // BLOCK CONTEXT
    // The first issue cycle takes over the context stored at the tick, so a
    // tick may come before the previous block has finished issuing.
    wire issue_first = issue_valid && issue_index == 9'd0;

    reg       block_seated;
    reg       block_bank;
    reg [5:0] block_tag;
    reg [7:0] block_slot;
    reg       block_valid_a;
    reg       block_valid_b;
    reg       block_restart;

    always @(posedge clk) begin
        if (rst) begin
            block_seated  <= 1'b0;
            block_restart <= 1'b0;
        end else if (issue_first) begin
            block_seated  <= next_seated;
            block_bank    <= next_bank;
            block_tag     <= next_tag;
            block_valid_a <= next_valid_a;
            block_valid_b <= next_valid_b;
            block_restart <= next_restart;
        end
    end

    // The slot is taken in reset as well, so in stage 1 it is always the
    // slot of the block whose sample is there.
    always @(posedge clk)
        if (issue_first)
            block_slot <= slot_latched;

    // READOUT REQUEST
    reg       read_pending;
    reg       read_settled;                 // the bank selects show read_bank
    reg       read_bank;
    reg [3:0] read_path;                    // 12 for the words of the bank
    reg [1:0] read_word;
    reg       read_none;                    // no register at the index
    wire      read_capture;

    always @(posedge clk) begin
        read_settled <= !rst && read_pending;
        if (rst) begin
            read_pending <= 1'b0;
            read_bank    <= 1'b0;
            read_path    <= 4'd12;
        end else if (rd_req && !read_pending) begin
            read_pending <= 1'b1;
            read_bank    <= rd_bank;
            read_path    <= rd_index[5:2];
            read_word    <= rd_index[1:0];
            read_none    <= rd_index[11:6] != 6'd0 || rd_index[5:2] > 4'd12 ||
                            (rd_index[5:2] != 4'd12 && rd_index[1:0] == 2'd3);
        end else if (read_capture) begin
            read_pending <= 1'b0;
        end
    end

    // STAGE 1
    reg        s1_valid;
    reg        s1_pol;
    reg        s1_first;                    // slot 0
    reg [71:0] s1_i;
    reg [71:0] s1_q;

    always @(posedge clk) begin
        s1_valid <= !rst && issue_valid;
        s1_pol   <= issue_index[0];
        s1_first <= issue_index[8:1] == 8'd0;
        s1_i     <= issue_i;
        s1_q     <= issue_q;
    end

    wire [1:0] s1_add = {2{s1_valid && block_seated}} & {s1_pol, !s1_pol};

    // STAGE 2, SAMPLE TERMS
    // A reset zeroes the terms while every counter is written with a zero
    // operand, which clears both banks without a reset net on each flop.
    reg [LANES-1:0]    x_overflow;
    reg [12*LANES-1:0] x_i;
    reg [12*LANES-1:0] x_q;

    function full_scale;
        input [11:0] value;
        begin
            full_scale = value == 12'h800 || value == 12'h801 || value == 12'h7FF;
        end
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [11:0] sample_i = s1_i[12*lane +: 12];
            wire [11:0] sample_q = s1_q[12*lane +: 12];

            // One DC-slot compare for each lane, on its own registered copy
            // of the issue index, because the aligner's index flops drive
            // every unit on the issue stream and sit far from here. The copy
            // loads only on issue cycles, so that synthesis cannot merge the
            // other units' plain copies into it, and the hit is used only
            // then.
            reg  [7:0] s1_slot_index;

            (* keep *)
            always @(posedge clk)
                if (issue_valid)
                    s1_slot_index <= issue_index[8:1];

            wire s1_hit = s1_slot_index == block_slot;

            always @(posedge clk) begin
                x_overflow[lane]      <= !rst && (full_scale(sample_i) || full_scale(sample_q));
                x_i[12*lane +: 12]    <= !rst && s1_hit ? sample_i : 12'd0;
                x_q[12*lane +: 12]    <= !rst && s1_hit ? sample_q : 12'd0;
            end
        end
    endgenerate

    // PATH COUNTERS
    // Each path has one carry chain per count, shared by its two banks and
    // used in every cycle of its polarization. The control flops are kept
    // apart for each path, so none drives more than the 86 bits of a word.
    // Between its own cycles a path's operand is zero unless the readout
    // asks for the path, and then shows the word of read_bank, so the
    // readout takes the OR of the six paths of one polarization.
    wire [WORD*PATHS-1:0] operands;
    reg  [1:0]            adding;           // by polarization

    always @(posedge clk)
        adding <= s1_add;

    genvar path;
    generate
        for (path = 0; path < PATHS; path = path + 1) begin : paths
            localparam LANE = path / 2;
            localparam POL  = path % 2;
            localparam [3:0] NUMBER = path;

            reg write_0;
            reg write_1;
            reg zero;                       // restart, reset, or not read
            reg select;

            (* keep *)
            always @(posedge clk) begin
                write_0 <= rst || (s1_add[POL] && !block_bank);
                write_1 <= rst || (s1_add[POL] && block_bank);
                zero    <= rst || (s1_add[POL] ? s1_first && block_restart : read_path != NUMBER);
                select  <= s1_add[POL] ? block_bank : read_bank;
            end

            reg  [WORD-1:0] word_0;
            reg  [WORD-1:0] word_1;

            wire [WORD-1:0] operand = zero ? {WORD{1'b0}} : select ? word_1 : word_0;

            wire [11:0] term_i = x_i[12*LANE +: 12];
            wire [11:0] term_q = x_q[12*LANE +: 12];

            wire [25:0] overflow = operand[85:60] + {25'd0, x_overflow[LANE]};
            wire [29:0] sum_i    = operand[59:30] + {{18{term_i[11]}}, term_i};
            wire [29:0] sum_q    = operand[29:0] + {{18{term_q[11]}}, term_q};

            always @(posedge clk) begin
                if (write_0)
                    word_0 <= {overflow, sum_i, sum_q};
                if (write_1)
                    word_1 <= {overflow, sum_i, sum_q};
            end

            assign operands[WORD*path +: WORD] = operand;
        end
    endgenerate

    // BANK WORDS
    // The blocks summed, tag and slot of a bank restart with its first
    // seated block, one cycle after the first issue as the paths do.
    reg start_0, start_1;
    reg restart_0, restart_1;

    wire block_start = s1_valid && block_seated && s1_first && !s1_pol;

    always @(posedge clk) begin
        start_0   <= !rst && block_start && !block_bank;
        start_1   <= !rst && block_start && block_bank;
        restart_0 <= block_start && !block_bank && block_restart;
        restart_1 <= block_start && block_bank && block_restart;
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_empty <= 2'b11;
            bank_tags  <= 12'd0;
            bank_slots <= {NO_SLOT, NO_SLOT};
            blocks_a   <= 36'd0;
            blocks_b   <= 36'd0;
        end else begin
            if (start_0) begin
                blocks_a[17:0] <= (restart_0 ? 18'd0 : blocks_a[17:0]) + {17'd0, block_valid_a};
                blocks_b[17:0] <= (restart_0 ? 18'd0 : blocks_b[17:0]) + {17'd0, block_valid_b};
            end
            if (start_1) begin
                blocks_a[35:18] <= (restart_1 ? 18'd0 : blocks_a[35:18]) + {17'd0, block_valid_a};
                blocks_b[35:18] <= (restart_1 ? 18'd0 : blocks_b[35:18]) + {17'd0, block_valid_b};
            end
            if (restart_0) begin
                bank_empty[0]   <= 1'b0;
                bank_tags[5:0]  <= block_tag;
                bank_slots[7:0] <= block_slot;
            end
            if (restart_1) begin
                bank_empty[1]    <= 1'b0;
                bank_tags[11:6]  <= block_tag;
                bank_slots[15:8] <= block_slot;
            end
        end
    end

    // READOUT CAPTURE
    // A path word is taken in a cycle in which its polarization does not
    // add, at most one cycle after the selects have settled.
    reg [WORD-1:0] even_word;
    reg [WORD-1:0] odd_word;
    integer        pair;

    always @(*) begin
        even_word = {WORD{1'b0}};
        odd_word  = {WORD{1'b0}};
        for (pair = 0; pair < LANES; pair = pair + 1) begin
            even_word = even_word | operands[WORD*(2*pair) +: WORD];
            odd_word  = odd_word | operands[WORD*(2*pair+1) +: WORD];
        end
    end

    wire            path_busy = read_path[0] ? adding[1] : adding[0];
    wire [WORD-1:0] path_word = read_path[0] ? odd_word : even_word;

    assign read_capture = read_pending && read_settled && !path_busy;

    reg [17:0] bank_word;

    always @(*) begin
        case (read_word)
            2'd0:    bank_word = {10'd0, read_bank ? bank_slots[15:8] : bank_slots[7:0]};
            2'd1:    bank_word = read_bank ? blocks_a[35:18] : blocks_a[17:0];
            2'd2:    bank_word = read_bank ? blocks_b[35:18] : blocks_b[17:0];
            default: bank_word = read_bank ? beamlet_sets[35:18] : beamlet_sets[17:0];
        endcase
    end

    reg            captured;
    reg [WORD-1:0] captured_path;
    reg [17:0]     captured_bank;

    always @(posedge clk) begin
        captured <= !rst && read_capture;
        if (read_capture) begin
            captured_path <= path_word;
            captured_bank <= bank_word;
        end
    end

    // READOUT RESPONSE
    always @(posedge clk) begin
        rd_ack <= !rst && captured;
        if (captured) begin
            if (read_none)
                rd_data <= 32'd0;
            else if (read_path == 4'd12)
                rd_data <= {14'd0, captured_bank};
            else if (read_word == 2'd0)
                rd_data <= {6'd0, captured_path[85:60]};
            else if (read_word == 2'd1)
                rd_data <= {{2{captured_path[59]}}, captured_path[59:30]};
            else
                rd_data <= {{2{captured_path[29]}}, captured_path[29:0]};
        end
    end

endmodule

`default_nettype wire
