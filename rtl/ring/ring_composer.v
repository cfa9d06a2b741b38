// Ring frame composer: saturating adder, group forwarding and correlator stream.
`default_nettype none

module ring_composer #(
    parameter SECOND_BLOCKS_EVEN = 0,   // simulation override of the second length, 0 for the real one
    parameter SECOND_BLOCKS_ODD = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [2:0]   position,
    input  wire [2:0]   ring_size_m1,
    input  wire         mode_200,           // 200 MHz clock mode

    // TICK BUS
    input  wire         tick,
    input  wire [31:0]  tick_second,
    input  wire [17:0]  tick_block,
    input  wire         tick_seated,
    input  wire         tick_disturbed,
    input  wire [3:0]   tick_epoch,
    input  wire         tick_restart,       // first seated tick of a marked bank
    input  wire         tick_valid_a,
    input  wire         tick_valid_b,
    input  wire         tick_valid_ring,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         tick_last_block,    // tick bus taken whole
    /* verilator lint_on UNUSEDSIGNAL */

    // ACTIVE SETS
    input  wire [7:0]   weight_set_number,
    input  wire [7:0]   idle_weight_set_number,
    input  wire [7:0]   select_set_number,
    input  wire [31:0]  select_slots,
    input  wire         active_bank,        // weight bank of the lanes

    // SAMPLE ISSUE
    input  wire         issue_valid,
    input  wire [8:0]   issue_index,
    input  wire [71:0]  issue_i,
    input  wire [71:0]  issue_q,

    // LOCAL PARTIAL DELAY
    output wire         partial_rd_en,
    output wire [4:0]   partial_rd_delay,
    output wire [8:0]   partial_rd_index,
    input  wire [17:0]  partial_rd_i,
    input  wire [17:0]  partial_rd_q,

    // RING RECEIVE BUFFERS
    input  wire [3:0]   slot_ok,
    input  wire [127:0] slot_second,
    input  wire [71:0]  slot_block,
    output reg  [9:0]   sums_rd_addr,
    input  wire [63:0]  sums_rd_data,
    output reg  [8:0]   group_rd_addr,
    input  wire [63:0]  group_rd_data,

    // RING TRANSMITTER
    input  wire         tx_ready,
    output reg          tx_start,
    output reg          tx_slot,
    output reg          tx_sums_we,
    output reg  [9:0]   tx_sums_addr,
    output reg  [39:0]  tx_sums_data,
    output reg          tx_group_we,
    output reg  [9:0]   tx_group_addr,
    output reg  [31:0]  tx_group_data,

    // OUTGOING SUMS
    output reg          sum_valid,
    output reg  [8:0]   sum_index,
    output reg  [19:0]  sum_i,
    output reg  [19:0]  sum_q,
    output reg          sat_event,
    output reg          out_header_valid,
    output reg  [31:0]  out_second,
    output reg  [17:0]  out_block,
    output reg  [7:0]   out_contributors,
    output reg  [7:0]   out_partial,
    output reg          out_saturated,
    output reg          out_disturbed,
    output reg          out_grid_lost,
    output reg          out_code_bank,      // physical bank of the frame's fine-scale codes
    output reg  [7:0]   out_weight_set,
    output reg          out_idle_grid,      // closing board, frame on the idle bank's grid

    // CORRELATOR STREAM
    output reg          corr_valid,
    output reg  [2:0]   corr_source,
    output reg  [1:0]   corr_j,
    output reg  [3:0]   corr_p,
    output reg  [11:0]  corr_r_i,
    output reg  [11:0]  corr_r_q,
    output reg  [4:0]   corr_store_block,
    output reg          corr_bank,
    output reg  [5:0]   corr_tag,
    output reg          corr_restart,       // block of the product restarts its bank
    output reg          corr_product_valid,
    output reg  [7:0]   corr_select_number
);

    localparam [19:0] SUM_LIMIT = 20'd524287;

    // Cycle after the tick at which each step starts. ring_tx starts the
    // frame TX_LEAD cycles after the tick and then takes 1.2 sums a cycle
    // against the one a cycle written here, so the sums must start early.
    localparam [9:0] STEP_HISTORY  = 10'd1;     // history write and read A
    localparam [9:0] STEP_WRAPPED  = 10'd2;     // history read W
    localparam [9:0] STEP_FETCH    = 10'd3;     // group path reads
    localparam [9:0] STEP_WRAP     = 10'd4;
    localparam [9:0] STEP_LOOKUP   = 10'd5;     // tag compare, then encode
    localparam [9:0] STEP_PREFETCH = 10'd7;     // two frame header entries
    localparam [9:0] STEP_SUMS     = 10'd9;
    localparam [9:0] STEP_DECIDE   = 10'd11;
    localparam [9:0] TX_LEAD       = 10'd100;

    localparam [3:0] META_ROW = 4'd8;

    // CONFIGURATION
    // The composer keeps its own copy of the configuration and of the values
    // derived from it, kept apart from the other units' copies so that no
    // single flop fans out across the device. Every copy loads from the
    // ports in the same cycle, so the unit never sees a mix of old and new.
    reg [2:0] own_position;
    reg [2:0] own_size_m1;
    reg       own_mode_200;
    reg       position_zero;
    reg       position_last;
    reg [7:0] position_bit;                     // 1 << position
    reg [2:0] ring_size;                        // N modulo 8
    reg [4:0] twice_size;
    reg [4:0] own_age;
    reg [4:0] wrapped_age;

    wire [3:0] size_sum = {1'b0, ring_size_m1} + 4'd1;
    wire [4:0] age_sum  = {1'b0, position, 1'b0} + 5'd2;

    (* keep *)
    always @(posedge clk) begin
        own_position  <= position;
        own_size_m1   <= ring_size_m1;
        own_mode_200  <= mode_200;
        position_zero <= position == 3'd0;
        position_last <= position == ring_size_m1;
        position_bit  <= 8'd1 << position;
        ring_size     <= size_sum[2:0];
        twice_size    <= {size_sum, 1'b0};
        own_age       <= age_sum;
        wrapped_age   <= age_sum + {size_sum, 1'b0};
    end

    assign partial_rd_delay = own_age;

    function [2:0] source_of;                   // (position - g) mod N
        input [3:0] g;
        reg   [3:0] difference;
        begin
            difference = {1'b0, own_position} - g;
            source_of  = difference[3] ? difference[2:0] + ring_size : difference[2:0];
        end
    endfunction

    // SCHEDULE
    // Steps are decoded a cycle ahead into registered strobes, so no counter
    // compare sits in front of the enables it drives.
    reg [9:0]  step;                            // cycles since the tick, held at the top
    reg [14:1] at_step;                         // at_step[n] is high n cycles after the tick
    reg        at_lead;                         // TX_LEAD - 1

    always @(posedge clk) begin
        if (rst) begin
            step    <= 10'h3FF;
            at_step <= 14'd0;
            at_lead <= 1'b0;
        end else begin
            if (tick)
                step <= 10'd1;
            else if (step != 10'h3FF)
                step <= step + 10'd1;
            at_step <= {at_step[13:1], tick};
            at_lead <= !tick && step == TX_LEAD - 10'd2;
        end
    end

    // TICK CAPTURE
    reg [31:0] now_second;
    reg [17:0] now_block;
    reg        now_seated;
    reg        now_disturbed;
    reg [3:0]  now_epoch;
    reg        now_restart;
    reg        now_valid_a;
    reg        now_valid_b;
    reg        now_valid_ring;
    reg [31:0] now_slots;
    reg [4:0]  tick_count;                      // runs with the own store slot

    always @(posedge clk) begin
        if (rst) begin
            tick_count <= 5'd0;
            now_seated <= 1'b0;
        end else if (tick) begin
            tick_count <= tick_count + 5'd1;
            now_seated <= tick_seated;
        end
        if (tick) begin
            now_second     <= tick_second;
            now_block      <= tick_block;
            now_disturbed  <= tick_disturbed;
            now_epoch      <= tick_epoch;
            now_restart    <= tick_restart;
            now_valid_a    <= tick_valid_a;
            now_valid_b    <= tick_valid_b;
            now_valid_ring <= tick_valid_ring;
        end
        // The active sets are read in the cycle after the tick, when a swap
        // at the tick has settled whichever way its registers are built.
        if (at_step[STEP_HISTORY])
            now_slots <= select_slots;
    end

    // Lowest subband that selects the same slot, two bits a subband.
    function [7:0] alias_map;
        input [31:0] slots;
        reg   [1:0]  alias1, alias2, alias3;
        begin
            alias1 = (slots[15:8] == slots[7:0]) ? 2'd0 : 2'd1;
            alias2 = (slots[23:16] == slots[7:0]) ? 2'd0 : (slots[23:16] == slots[15:8]) ? 2'd1 : 2'd2;
            alias3 = (slots[31:24] == slots[7:0]) ? 2'd0 : (slots[31:24] == slots[15:8]) ? 2'd1 :
                     (slots[31:24] == slots[23:16]) ? 2'd2 : 2'd3;
            alias_map = {alias3, alias2, alias1, 2'd0};
        end
    endfunction

    // OWN STORE
    // Rows {block, subband, pol} hold the six lanes of one issue cycle, and
    // row 8 of each block holds what was known at its tick. A slot selected
    // for several subbands is stored once, under the lowest of them. Issue
    // rows are written two cycles late, after the history write, so the two
    // never meet.
    reg          issue_valid_1, issue_valid_2;
    reg [8:0]    issue_index_1, issue_index_2;
    reg [143:0]  issue_row_1, issue_row_2;
    integer      lane;

    always @(posedge clk) begin
        issue_valid_1 <= issue_valid && !rst;
        issue_valid_2 <= issue_valid_1 && !rst;
        issue_index_1 <= issue_index;
        issue_index_2 <= issue_index_1;
        for (lane = 0; lane < 6; lane = lane + 1)
            issue_row_1[24 * lane +: 24] <= {issue_i[12 * lane +: 12], issue_q[12 * lane +: 12]};
        issue_row_2 <= issue_row_1;
    end

    wire [7:0] issue_slot = issue_index_2[8:1];
    wire [3:0] issue_hit  = {now_slots[31:24] == issue_slot, now_slots[23:16] == issue_slot,
                             now_slots[15:8] == issue_slot, now_slots[7:0] == issue_slot};
    wire [1:0] first_hit  = issue_hit[0] ? 2'd0 : issue_hit[1] ? 2'd1 : issue_hit[2] ? 2'd2 : 2'd3;

    wire         history_write  = at_step[STEP_HISTORY] && !rst;
    wire         own_write      = history_write || (issue_valid_2 && |issue_hit);
    wire [8:0]   own_write_addr = history_write ? {tick_count, META_ROW}
                                                : {tick_count, 1'b0, first_hit, issue_index_2[0]};
    wire [143:0] own_write_data = history_write ?
        {53'd0, now_restart, active_bank, idle_weight_set_number, alias_map(select_slots), select_set_number,
         weight_set_number, now_epoch, now_disturbed, now_valid_b, now_valid_a, now_block, now_second} : issue_row_2;

    reg [31:0] history_valid;

    always @(posedge clk) begin
        if (rst)
            history_valid <= 32'd0;
        else if (history_write)
            history_valid[tick_count] <= now_seated;
    end

    // The write is registered once more before the memory, so the slot
    // compare and the row select reach it from flops and not through the
    // memory's routing. A row is read only for blocks at least two ticks
    // old, and the writes go to the block of this tick, one cycle later than
    // they were formed. The one read that can meet a write at its address is
    // the W history row at position 7 of an eight-board ring (2N + 16 ticks
    // back is the present slot), and W is used only for groups above the
    // position, of which position 7 has none.
    (* no_rw_check *)
    reg [143:0] own_memory [0:511];
    reg [8:0]   own_read_addr;
    reg [143:0] own_read;
    reg         own_write_q;
    reg [8:0]   own_write_addr_q;
    reg [143:0] own_write_data_q;

    always @(posedge clk) begin
        own_write_q      <= own_write;
        own_write_addr_q <= own_write_addr;
        own_write_data_q <= own_write_data;
        if (own_write_q)
            own_memory[own_write_addr_q] <= own_write_data_q;
        own_read <= own_memory[own_read_addr];
    end

    // HISTORY OF BLOCK T AND T - 2N
    // A is the block 2 + 2k ticks back, whose frame is formed now. W is
    // 2N ticks before it, the block of wrapped groups.
    reg [4:0]  a_slot;
    reg [4:0]  w_slot;
    reg        compose;                         // frame of block T is formed
    reg        frame_tx;                        // and sent
    reg        w_valid;

    reg [31:0] a_second;
    reg [17:0] a_block;
    reg        a_valid_a;
    reg        a_valid_b;
    reg        a_disturbed;
    reg [3:0]  a_epoch;
    reg [7:0]  a_weight_set;
    reg [7:0]  a_select_set;
    reg [7:0]  a_alias;
    reg [7:0]  a_idle_set;
    reg        a_bank;
    reg        a_restart;

    reg [3:0]  w_epoch;
    reg        w_restart;

    reg        a_present;                       // block T was ticked seated

    always @(posedge clk) begin
        if (at_step[STEP_HISTORY]) begin
            a_slot    <= tick_count - own_age;
            w_slot    <= tick_count - wrapped_age;
            a_present <= now_seated && history_valid[tick_count - own_age];
            w_valid   <= history_valid[tick_count - wrapped_age];
        end

        if (rst) begin
            compose  <= 1'b0;
            frame_tx <= 1'b0;
            tx_slot  <= 1'b0;
        end else if (tick) begin
            compose  <= 1'b0;
            frame_tx <= 1'b0;
        end else if (at_step[STEP_WRAPPED]) begin
            compose  <= a_present;
            frame_tx <= a_present && tx_ready;
            if (a_present)
                tx_slot <= !tx_slot;
        end else if (!tx_ready) begin
            // A frame whose buffers missed a write while ring_tx was in
            // reset is not sent.
            frame_tx <= 1'b0;
        end

        if (at_step[STEP_WRAPPED]) begin
            a_second     <= own_read[31:0];
            a_block      <= own_read[49:32];
            a_valid_a    <= own_read[50];
            a_valid_b    <= own_read[51];
            a_disturbed  <= own_read[52];
            a_epoch      <= own_read[56:53];
            a_weight_set <= own_read[64:57];
            a_select_set <= own_read[72:65];
            a_alias      <= own_read[80:73];
            a_idle_set   <= own_read[88:81];
            a_bank       <= own_read[89];
            a_restart    <= own_read[90];
        end
        if (at_step[STEP_FETCH]) begin
            w_epoch   <= own_read[56:53];
            w_restart <= own_read[90];
        end
    end

    // Timestamp of the wrapped block, T - 2N. Its epoch is the one stored
    // with it, or the present one when the board was not seated then, and
    // an unseated tick never restarts a bank.
    reg [31:0] wrap_second;
    reg [17:0] wrap_block;
    reg [3:0]  wrap_epoch;
    reg        wrap_restart;

    localparam SIM = SECOND_BLOCKS_EVEN != 0 && SECOND_BLOCKS_ODD != 0;
    localparam [17:0] EVEN_LENGTH = SIM ? SECOND_BLOCKS_EVEN : 18'd195313;
    localparam [17:0] ODD_LENGTH  = SIM ? SECOND_BLOCKS_ODD : 18'd195312;
    localparam [17:0] EVEN_160    = SIM ? SECOND_BLOCKS_EVEN : 18'd156250;
    localparam [17:0] ODD_160     = SIM ? SECOND_BLOCKS_ODD : 18'd156250;

    wire [17:0] previous_length = !own_mode_200 ? (a_second[0] ? EVEN_160 : ODD_160) :
                                  a_second[0] ? EVEN_LENGTH : ODD_LENGTH;

    always @(posedge clk) begin
        if (at_step[STEP_WRAP]) begin
            if (a_block >= {13'd0, twice_size}) begin
                wrap_second <= a_second;
                wrap_block  <= a_block - {13'd0, twice_size};
            end else begin
                wrap_second <= a_second - 32'd1;
                wrap_block  <= a_block + previous_length - {13'd0, twice_size};
            end
            wrap_epoch   <= w_valid ? w_epoch : now_epoch;
            wrap_restart <= w_valid && w_restart;
        end
    end

    // UPSTREAM LOOKUP
    // Position 0 takes the frame of T - 2N, for its groups only.
    wire [31:0] look_second = position_zero ? wrap_second : a_second;
    wire [17:0] look_block  = position_zero ? wrap_block : a_block;

    reg [3:0]  up_match;
    reg        up_found;
    reg [1:0]  up_slot;
    integer    slot;

    always @(posedge clk) begin
        if (at_step[STEP_LOOKUP])
            for (slot = 0; slot < 4; slot = slot + 1)
                up_match[slot] <= slot_ok[slot] && slot_second[32 * slot +: 32] == look_second &&
                                  slot_block[18 * slot +: 18] == look_block;
        if (at_step[STEP_LOOKUP + 10'd1]) begin
            up_found <= now_valid_ring && |up_match;
            up_slot  <= up_match[3] ? 2'd3 : up_match[2] ? 2'd2 : up_match[1] ? 2'd1 : 2'd0;
        end
    end

    // HEADER READS
    // Entries 240 and 241 of the slot hold the frame header, read before the
    // sums. Entries 242 to 248 hold the group headers, each read at sample
    // HEADER_N of the group before. That cycle falls on sum 7 of every 8,
    // where the sums path reads nothing, because both paths start at fixed
    // steps: during group g the read is at step STEP_FETCH + 3 + 48 g +
    // HEADER_N, and that less STEP_SUMS must be 7 modulo 8.
    localparam [5:0] HEADER_N = 6'd42;

    reg        prefetch_read;
    reg        prefetch_second;                 // second of the two entries
    reg        header_read;                     // set by the group path
    reg [2:0]  header_group;                    // group G of the header read
    reg        frame_header_1, frame_header_2;
    reg        group_header_1, group_header_2;
    reg [52:0] expected_1, expected_2;          // {second, block, source} of the group read

    reg [7:0]  up_weight_set;
    reg [17:0] up_word3;

    always @(posedge clk) begin
        if (rst || tick) begin
            prefetch_read   <= 1'b0;
            prefetch_second <= 1'b0;
        end else if (compose && at_step[STEP_PREFETCH - 10'd1]) begin
            prefetch_read   <= 1'b1;
            prefetch_second <= 1'b0;
        end else if (prefetch_read) begin
            prefetch_read   <= !prefetch_second;
            prefetch_second <= 1'b1;
        end

        frame_header_1 <= prefetch_read && prefetch_second && !rst;
        frame_header_2 <= frame_header_1 && !rst;
        group_header_1 <= header_read && !rst;
        group_header_2 <= group_header_1 && !rst;
        expected_1     <= header_group > own_position ? {wrap_second, wrap_block, source_of({1'b0, header_group})}
                                                      : {a_second, a_block, source_of({1'b0, header_group})};
        expected_2     <= expected_1;

        if (frame_header_2) begin
            up_weight_set <= sums_rd_data[63:56];
            up_word3      <= sums_rd_data[17:0];
        end
    end

    // A group header is used when it is present and carries the expected
    // source and timestamp.
    wire header_used = up_found && sums_rd_data[31] &&
                       {sums_rd_data[63:32], sums_rd_data[17:0], sums_rd_data[20:18]} == expected_2;

    reg [63:0] head;
    reg        head_used;

    always @(posedge clk) begin
        if (group_header_2) begin
            head      <= sums_rd_data;
            head_used <= header_used;
        end
    end

    // FRAME DECISIONS
    reg        use_sums;
    reg        contributes;
    reg [7:0]  frame_weight_set;
    reg [7:0]  frame_contributors;
    reg [7:0]  frame_partial;
    reg        frame_saturated;
    reg        frame_disturbed;
    reg        grid_idle;                       // sums on the grid of the idle bank
    reg        grid_lost;                       // on neither bank's grid
    reg        saturated_now;                   // a sum of this frame saturated
    reg        saturated_last;                  // one of the frame formed at the previous tick

    wire       decide_use   = up_found && !position_zero;
    wire [7:0] decide_set   = decide_use ? up_weight_set : a_weight_set;
    wire       decide_own   = (a_valid_a || a_valid_b) && (!decide_use || a_weight_set == up_weight_set);
    wire [7:0] own_bit      = decide_own ? position_bit : 8'd0;
    wire [7:0] half_bit     = (a_valid_a && a_valid_b) ? 8'd0 : own_bit;

    always @(posedge clk) begin
        if (at_step[STEP_DECIDE]) begin
            use_sums           <= decide_use;
            contributes        <= decide_own;
            frame_weight_set   <= decide_set;
            frame_contributors <= (decide_use ? up_word3[7:0] : 8'd0) | own_bit;
            frame_partial      <= (decide_use ? up_word3[15:8] : 8'd0) | half_bit;
            frame_saturated    <= (decide_use && up_word3[16]) || saturated_last;
            frame_disturbed    <= (decide_use && up_word3[17]) || a_disturbed;
            grid_idle          <= decide_set != a_weight_set && decide_set == a_idle_set;
            grid_lost          <= decide_set != a_weight_set && decide_set != a_idle_set;
        end
    end

    always @(posedge clk) begin
        out_header_valid <= !rst && compose && at_step[STEP_DECIDE + 10'd1];
        out_idle_grid    <= !rst && compose && at_step[STEP_DECIDE + 10'd1] && position_last && grid_idle;
        if (at_step[STEP_DECIDE + 10'd1]) begin
            out_second       <= a_second;
            out_block        <= a_block;
            out_contributors <= frame_contributors;
            out_partial      <= frame_partial;
            out_saturated    <= frame_saturated;
            out_disturbed    <= frame_disturbed;
            out_grid_lost    <= grid_lost;
            out_code_bank    <= a_bank ^ grid_idle;
            out_weight_set   <= frame_weight_set;
        end
    end

    // SUMS PATH
    // Upstream sums are stored as received, four in five words, so two
    // entries are kept and each sum is cut out at its own byte offset.
    reg        sums_read;
    reg [8:0]  sums_count;
    reg [7:0]  sums_entry;
    wire [2:0] sums_phase = sums_count[2:0];
    wire       sums_load  = sums_phase == 3'd0 || sums_phase == 3'd1 || sums_phase == 3'd3 ||
                            sums_phase == 3'd4 || sums_phase == 3'd6;

    assign partial_rd_en    = sums_read;
    assign partial_rd_index = sums_count;

    always @(posedge clk) begin
        if (rst || tick) begin
            sums_read <= 1'b0;
        end else if (compose && at_step[STEP_SUMS - 10'd1]) begin
            sums_read  <= 1'b1;
            sums_count <= 9'd0;
            sums_entry <= 8'd0;
        end else if (sums_read) begin
            sums_count <= sums_count + 9'd1;
            if (sums_load)
                sums_entry <= sums_entry + 8'd1;
            if (sums_count == 9'd383)
                sums_read <= 1'b0;
        end
    end

    always @(*) begin
        if (prefetch_read)
            sums_rd_addr = {up_slot, 7'd120, prefetch_second};
        else if (header_read)
            sums_rd_addr = {up_slot, 8'd241 + {5'd0, header_group}};
        else
            sums_rd_addr = {up_slot, sums_entry};
    end

    reg        sums_valid_1, sums_valid_2, sums_valid_3, sums_valid_4, sums_valid_5;
    reg        sums_load_1, sums_load_2;
    reg [8:0]  sums_index_1, sums_index_2, sums_index_3, sums_index_4;
    reg [95:0] sums_window;                    // low half of the older entry, then the newer
    reg [17:0] local_i_3, local_q_3;
    reg [39:0] upstream_4;
    reg [17:0] local_i_4, local_q_4;
    reg [20:0] raw_i_5, raw_q_5;
    reg [8:0]  sums_index_5;

    // Byte offset of the sum in the two-entry window, by sum modulo 8.
    reg [2:0]  sum_byte;
    always @(*) begin
        case (sums_index_3[2:0])
            3'd0:    sum_byte = 3'd3;
            3'd1:    sum_byte = 3'd6;
            3'd2:    sum_byte = 3'd1;
            3'd3:    sum_byte = 3'd4;
            3'd4:    sum_byte = 3'd7;
            3'd5:    sum_byte = 3'd2;
            3'd6:    sum_byte = 3'd5;
            default: sum_byte = 3'd0;
        endcase
    end

    wire [39:0] upstream_sum = sums_window[{1'b0, sum_byte, 3'd0} +: 40];

    wire [20:0] add_i = {upstream_4[39], upstream_4[39:20]} + {{3{local_i_4[17]}}, local_i_4};
    wire [20:0] add_q = {upstream_4[19], upstream_4[19:0]} + {{3{local_q_4[17]}}, local_q_4};

    function [19:0] saturate;
        input [20:0] value;
        begin
            if (!value[20] && value[19:0] > SUM_LIMIT)
                saturate = SUM_LIMIT;
            else if (value[20] && value[19:0] <= ~SUM_LIMIT)
                saturate = -SUM_LIMIT;
            else
                saturate = value[19:0];
        end
    endfunction

    function clipped;
        input [20:0] value;
        begin
            clipped = (!value[20] && value[19:0] > SUM_LIMIT) || (value[20] && value[19:0] <= ~SUM_LIMIT);
        end
    endfunction

    always @(posedge clk) begin
        sums_valid_1 <= sums_read && !rst && !tick;
        sums_valid_2 <= sums_valid_1 && !rst;
        sums_valid_3 <= sums_valid_2 && !rst;
        sums_valid_4 <= sums_valid_3 && !rst;
        sums_valid_5 <= sums_valid_4 && !rst;
        sums_load_1  <= sums_load;
        sums_load_2  <= sums_load_1;
        sums_index_1 <= sums_count;
        sums_index_2 <= sums_index_1;
        sums_index_3 <= sums_index_2;
        sums_index_4 <= sums_index_3;
        sums_index_5 <= sums_index_4;

        if (sums_valid_2 && sums_load_2)
            sums_window <= {sums_window[31:0], sums_rd_data};
        local_i_3 <= partial_rd_i;
        local_q_3 <= partial_rd_q;

        upstream_4 <= use_sums ? upstream_sum : 40'd0;
        local_i_4  <= contributes ? local_i_3 : 18'd0;
        local_q_4  <= contributes ? local_q_3 : 18'd0;

        raw_i_5 <= add_i;
        raw_q_5 <= add_q;
    end

    always @(posedge clk) begin
        sum_valid <= sums_valid_5 && !rst;
        sum_index <= sums_index_5;
        sum_i     <= saturate(raw_i_5);
        sum_q     <= saturate(raw_q_5);
        sat_event <= sums_valid_5 && !rst && (clipped(raw_i_5) || clipped(raw_q_5));

        if (rst) begin
            saturated_now  <= 1'b0;
            saturated_last <= 1'b0;
        end else if (tick) begin
            saturated_now  <= 1'b0;
            saturated_last <= saturated_now;
        end else if (sat_event) begin
            saturated_now <= 1'b1;
        end
    end

    // Header words 1 to 3 go to entries 384 to 386 of the slot ahead of the
    // sums, and ring_tx sends them from there.
    always @(posedge clk) begin
        tx_sums_we   <= 1'b0;
        tx_sums_addr <= {tx_slot, sum_index};
        tx_sums_data <= {sum_i, sum_q};

        if (!rst && frame_tx && tx_ready) begin
            if (at_step[STEP_DECIDE + 10'd1]) begin
                tx_sums_we   <= 1'b1;
                tx_sums_addr <= {tx_slot, 9'd384};
                tx_sums_data <= {8'd0, a_second};
            end else if (at_step[STEP_DECIDE + 10'd2]) begin
                tx_sums_we   <= 1'b1;
                tx_sums_addr <= {tx_slot, 9'd385};
                tx_sums_data <= {8'd0, frame_weight_set, own_size_m1, own_position, a_block};
            end else if (at_step[STEP_DECIDE + 10'd3]) begin
                tx_sums_we   <= 1'b1;
                tx_sums_addr <= {tx_slot, 9'd386};
                tx_sums_data <= {22'd0, frame_disturbed, frame_saturated, frame_partial, frame_contributors};
            end else if (sum_valid) begin
                tx_sums_we <= 1'b1;
            end
        end
    end

    // TRANSMIT START
    always @(posedge clk)
        tx_start <= !rst && frame_tx && tx_ready && at_lead;

    // GROUP PATH, READS
    // Group G = 0 is the own group, G = 1 to 7 are upstream groups 0 to 6.
    // Reads run three cycles ahead of the sample they feed.
    reg        fetch_active;
    reg [8:0]  fetch_count;
    reg [2:0]  fetch_group;
    reg [5:0]  fetch_n;
    reg [1:0]  fetch_j;
    reg [3:0]  fetch_p;
    reg [6:0]  fetch_entry;

    wire fetch_own    = fetch_group == 3'd0;
    wire fetch_row    = fetch_own && fetch_p <= 4'd1;
    wire fetch_window = !fetch_own && (fetch_count[2:0] == 3'd0 || fetch_count[2:0] == 3'd2 ||
                                       fetch_count[2:0] == 3'd5);

    always @(posedge clk) begin
        if (rst || tick) begin
            fetch_active <= 1'b0;
        end else if (a_present && at_step[STEP_FETCH - 10'd1]) begin
            fetch_active <= 1'b1;
            fetch_count  <= 9'd0;
            fetch_group  <= 3'd0;
            fetch_n      <= 6'd0;
            fetch_j      <= 2'd0;
            fetch_p      <= 4'd0;
            fetch_entry  <= 7'd0;
        end else if (fetch_active) begin
            fetch_count <= fetch_count + 9'd1;
            if (fetch_count == 9'd383)
                fetch_active <= 1'b0;
            if (fetch_n == 6'd47) begin
                fetch_n     <= 6'd0;
                fetch_group <= fetch_group + 3'd1;
            end else begin
                fetch_n <= fetch_n + 6'd1;
            end
            if (fetch_p == 4'd11) begin
                fetch_p <= 4'd0;
                fetch_j <= fetch_j + 2'd1;
            end else begin
                fetch_p <= fetch_p + 4'd1;
            end
            if (fetch_window)
                fetch_entry <= fetch_entry + 7'd1;
        end
    end

    wire [1:0] alias_of_j = a_alias[{fetch_j, 1'b0} +: 2];

    always @(*) begin
        if (at_step[STEP_HISTORY])
            own_read_addr = {tick_count - own_age, META_ROW};
        else if (at_step[STEP_WRAPPED])
            own_read_addr = {w_slot, META_ROW};
        else
            own_read_addr = {a_slot, 1'b0, alias_of_j, fetch_p[0]};
        group_rd_addr = {up_slot, fetch_entry};
    end

    reg        row_a_1, row_b_1, window_1, window_2;
    reg [143:0] row_pol0;
    reg [143:0] row_pol1;
    reg [79:0]  group_window;

    always @(posedge clk) begin
        row_a_1  <= fetch_active && fetch_row && !fetch_p[0];
        row_b_1  <= fetch_active && fetch_row && fetch_p[0];
        window_1 <= fetch_active && fetch_window;
        window_2 <= window_1;

        // Rows arrive one cycle ahead of the group window, which is harmless
        // because each row is replaced only after its last sample.
        if (row_a_1)
            row_pol0 <= own_read;
        if (row_b_1)
            row_pol1 <= own_read;
        if (window_2)
            group_window <= {group_window[15:0], group_rd_data};
    end

    // GROUP PATH, SAMPLES
    reg        form_active;
    reg [8:0]  form_count;
    reg [2:0]  form_group;
    reg [5:0]  form_n;
    reg [1:0]  form_j;
    reg [3:0]  form_p;
    reg [5:0]  form_word;                       // data word within the group
    reg [8:0]  form_base;                       // 38 G

    wire form_last = form_n == 6'd47;
    wire form_next = (compose && at_step[STEP_FETCH + 10'd2]) || (form_active && form_last && form_group != 3'd7);
    wire [2:0] next_group = form_active ? form_group + 3'd1 : 3'd0;

    always @(posedge clk) begin
        if (rst || tick) begin
            form_active <= 1'b0;
        end else if (compose && at_step[STEP_FETCH + 10'd2]) begin
            form_active <= 1'b1;
            form_count  <= 9'd0;
            form_group  <= 3'd0;
            form_n      <= 6'd0;
            form_j      <= 2'd0;
            form_p      <= 4'd0;
            form_word   <= 6'd0;
            form_base   <= 9'd0;
        end else if (form_active) begin
            form_count <= form_count + 9'd1;
            if (form_count == 9'd383)
                form_active <= 1'b0;
            if (form_last) begin
                form_n     <= 6'd0;
                form_group <= form_group + 3'd1;
                form_word  <= 6'd0;
                form_base  <= form_base + 9'd38;
            end else begin
                form_n <= form_n + 6'd1;
                if (form_n[1:0] != 2'd0)
                    form_word <= form_word + 6'd1;
            end
            if (form_p == 4'd11) begin
                form_p <= 4'd0;
                form_j <= form_j + 2'd1;
            end else begin
                form_p <= form_p + 4'd1;
            end
        end
    end

    // Group set-up, in the cycle before the group's first sample.
    reg [31:0] group_header0;
    reg [31:0] group_header1;
    reg [2:0]  group_source;
    reg        group_data;                      // samples sent, else zeros
    reg        group_used;
    reg        group_link_a;
    reg        group_link_b;
    reg        group_corr;                      // streamed to the correlator
    reg        group_tx;                        // written to the frame
    reg        group_blank;                     // written as zeros
    reg        group_bank;
    reg [5:0]  group_tag;
    reg        group_restart;
    reg [4:0]  group_store;
    reg [7:0]  group_select;

    wire        head_wrap   = next_group > own_position;
    wire        head_absent = {1'b0, next_group} > {1'b0, own_size_m1};
    wire        head_blank  = next_group >= own_size_m1;
    wire [2:0]  head_source = source_of({1'b0, next_group});
    wire [31:0] head_second = head_wrap ? wrap_second : a_second;
    wire [17:0] head_block  = head_wrap ? wrap_block : a_block;

    always @(*) begin
        header_read  = form_active && form_n == HEADER_N && form_group != 3'd7;
        header_group = form_group + 3'd1;
    end

    always @(posedge clk) begin
        if (form_next) begin
            if (next_group == 3'd0) begin
                group_header0 <= a_second;
                group_header1 <= {1'b1, a_select_set, a_valid_b, a_valid_a, own_position, a_block};
                group_source  <= own_position;
                group_data    <= 1'b1;
                group_used    <= 1'b1;
                group_link_a  <= a_valid_a;
                group_link_b  <= a_valid_b;
                group_corr    <= 1'b1;
                group_tx      <= 1'b1;
                group_blank   <= 1'b0;
                group_bank    <= a_second[0];
                group_tag     <= {a_epoch, a_second[1:0]};
                group_restart <= a_restart;
                group_store   <= a_slot;
                group_select  <= a_select_set;
            end else begin
                if (up_found) begin
                    group_header0 <= head[63:32];
                    group_header1 <= head[31:0];
                end else begin
                    group_header0 <= head_second;
                    group_header1 <= {11'd0, head_source, head_block};
                end
                group_source  <= head_source;
                group_data    <= up_found && !head_absent && head[31];
                group_used    <= head_used;
                group_link_a  <= head[21];
                group_link_b  <= head[22];
                group_corr    <= !head_absent;
                group_tx      <= next_group != 3'd7;
                group_blank   <= head_blank;
                group_bank    <= head_second[0];
                group_tag     <= {head_wrap ? wrap_epoch : a_epoch, head_second[1:0]};
                group_restart <= head_wrap ? wrap_restart : a_restart;
                group_store   <= head_wrap ? w_slot : a_slot;
                group_select  <= head[30:23];
            end
        end
    end

    // Sample of the cycle: lane p / 2 of the pol p % 2 row, or the next 24
    // bits of the upstream group. A group window holds two entries, and each
    // sample starts at its own byte offset.
    reg [2:0] group_byte;
    always @(*) begin
        case (form_count[2:0])
            3'd0:    group_byte = 3'd5;
            3'd1:    group_byte = 3'd2;
            3'd2:    group_byte = 3'd7;
            3'd3:    group_byte = 3'd4;
            3'd4:    group_byte = 3'd1;
            3'd5:    group_byte = 3'd6;
            3'd6:    group_byte = 3'd3;
            default: group_byte = 3'd0;
        endcase
    end

    wire [143:0] own_row       = form_p[0] ? row_pol1 : row_pol0;
    reg  [23:0]  own_sample;

    always @(*) begin
        case (form_p[3:1])
            3'd0:    own_sample = own_row[23:0];
            3'd1:    own_sample = own_row[47:24];
            3'd2:    own_sample = own_row[71:48];
            3'd3:    own_sample = own_row[95:72];
            3'd4:    own_sample = own_row[119:96];
            default: own_sample = own_row[143:120];
        endcase
    end

    wire [23:0]  form_sample = form_group == 3'd0 ? own_sample :
                               group_data ? group_window[{1'b0, group_byte, 3'd0} +: 24] : 24'd0;

    reg        sample_valid;
    reg [23:0] sample;
    reg        sample_corr;
    reg        sample_write;
    reg        sample_blank;
    reg [1:0]  sample_kind;                     // 0 data, 1 first header word, 2 second
    reg [1:0]  sample_phase;
    reg [8:0]  sample_word;
    reg [2:0]  sample_source;
    reg [1:0]  sample_j;
    reg [3:0]  sample_p;
    reg        sample_product;
    reg [4:0]  sample_store;
    reg        sample_bank;
    reg [5:0]  sample_tag;
    reg        sample_restart;
    reg [7:0]  sample_select;
    reg [31:0] sample_header0;
    reg [31:0] sample_header1;

    always @(posedge clk) begin
        sample_valid   <= form_active && !rst && !tick;
        sample         <= form_sample;
        sample_corr    <= form_active && !rst && !tick && group_corr;
        sample_write   <= form_active && !rst && !tick && group_tx &&
                          (form_n[1:0] != 2'd0 || form_n == 6'd0 || form_n == 6'd4);
        sample_blank   <= group_blank;
        sample_kind    <= form_n == 6'd0 ? 2'd1 : form_n == 6'd4 ? 2'd2 : 2'd0;
        sample_phase   <= form_n[1:0];
        sample_word    <= form_n == 6'd0 ? form_base :
                          form_n == 6'd4 ? form_base + 9'd1 : form_base + 9'd2 + {3'd0, form_word};
        sample_source  <= group_source;
        sample_j       <= form_j;
        sample_p       <= form_p;
        sample_product <= group_used && (form_p < 4'd6 ? group_link_a : group_link_b);
        sample_store   <= group_store;
        sample_bank    <= group_bank;
        sample_tag     <= group_tag;
        sample_restart <= group_restart;
        sample_select  <= group_select;
        sample_header0 <= group_header0;
        sample_header1 <= group_header1;
    end

    // GROUP PATH, OUTPUTS
    // Four samples pack into three words, most significant bit first.
    reg [23:0] pack_hold;
    reg [31:0] packed_word;

    always @(*) begin
        case (sample_phase)
            2'd1:    packed_word = {pack_hold, sample[23:16]};
            2'd2:    packed_word = {pack_hold[15:0], sample[23:8]};
            default: packed_word = {pack_hold[7:0], sample};
        endcase
    end

    always @(posedge clk) begin
        if (sample_valid) begin
            case (sample_phase)
                2'd0:    pack_hold <= sample;
                2'd1:    pack_hold <= {8'd0, sample[15:0]};
                default: pack_hold <= {16'd0, sample[7:0]};
            endcase
        end

        tx_group_we   <= sample_write && frame_tx && tx_ready && !rst;
        tx_group_addr <= {tx_slot, sample_word};
        // Outgoing groups above N - 2 are zero, header included, though
        // upstream group N - 2 still reaches the correlator. The clear is a
        // synchronous reset of the word, so it adds no logic level.
        if (sample_blank)
            tx_group_data <= 32'd0;
        else
            tx_group_data <= sample_kind == 2'd1 ? sample_header0 :
                             sample_kind == 2'd2 ? sample_header1 : packed_word;

        corr_valid         <= sample_corr && !rst;
        corr_source        <= sample_source;
        corr_j             <= sample_j;
        corr_p             <= sample_p;
        corr_r_i           <= sample[23:12];
        corr_r_q           <= sample[11:0];
        corr_store_block   <= sample_store;
        corr_bank          <= sample_bank;
        corr_tag           <= sample_tag;
        corr_restart       <= sample_restart;
        corr_product_valid <= sample_product;
        corr_select_number <= sample_select;
    end

endmodule

`default_nettype wire
