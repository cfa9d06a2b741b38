// Correlator of the twelve local paths against the ring, with readout and bank completion.
`default_nettype none

module correlator (
    input  wire         clk,
    input  wire         rst,

    input  wire         tick,
    input  wire [31:0]  tick_second,
    input  wire [17:0]  tick_block,
    input  wire         tick_seated,
    input  wire         tick_disturbed,
    input  wire [3:0]   tick_epoch,
    input  wire         tick_valid_a,
    input  wire         tick_valid_b,
    input  wire         tick_last_block,
    input  wire [2:0]   ring_size_m1,
    /* verilator lint_off UNUSED */
    input  wire [2:0]   position,          // completion is the same at every position
    /* verilator lint_on UNUSED */

    input  wire         issue_valid,
    input  wire [8:0]   issue_index,
    input  wire [71:0]  issue_i,
    input  wire [71:0]  issue_q,
    input  wire [31:0]  select_slots,
    input  wire [7:0]   select_number,
    output wire [4:0]   store_slot,

    input  wire         corr_valid,
    input  wire [2:0]   corr_source,
    input  wire [1:0]   corr_j,
    input  wire [3:0]   corr_p,
    input  wire [11:0]  corr_r_i,
    input  wire [11:0]  corr_r_q,
    input  wire [4:0]   corr_store_block,
    input  wire         corr_bank,
    input  wire [5:0]   corr_tag,
    input  wire         corr_restart,
    input  wire         corr_product_valid,
    input  wire [7:0]   corr_select_number,

    output reg  [31:0]  complete_second,
    output reg          complete_valid,
    output reg          complete_disturbed,
    output reg          complete_bank,
    output reg  [3:0]   complete_epoch,

    input  wire         rd_req,
    input  wire [3:0]   rd_cell,
    input  wire         rd_bank,
    input  wire [1:0]   rd_j,
    input  wire [6:0]   rd_m,
    output reg          rd_ack,
    output reg  [41:0]  rd_re,
    output reg  [41:0]  rd_im,
    output reg  [5:0]   rd_tag,

    input  wire         cnt_req,
    input  wire [5:0]   cnt_addr,
    output wire         cnt_ack,
    output wire [17:0]  cnt_data
);

    // OWN SAMPLE STORE
    wire [4:0]   info_block;
    wire         info_filled;
    wire [3:0]   info_epoch;
    wire [7:0]   info_select_number;
    wire         info_valid_a;
    wire         info_valid_b;
    wire [7:0]   info_alias;
    wire [7:0]   read_address;
    wire [143:0] read_data;

    own_store store (
        .clk                (clk),
        .rst                (rst),
        .tick               (tick),
        .tick_seated        (tick_seated),
        .tick_epoch         (tick_epoch),
        .tick_valid_a       (tick_valid_a),
        .tick_valid_b       (tick_valid_b),
        .issue_valid        (issue_valid),
        .issue_index        (issue_index),
        .issue_i            (issue_i),
        .issue_q            (issue_q),
        .select_slots       (select_slots),
        .select_number      (select_number),
        .store_slot         (store_slot),
        .info_block         (info_block),
        .info_filled        (info_filled),
        .info_epoch         (info_epoch),
        .info_select_number (info_select_number),
        .info_valid_a       (info_valid_a),
        .info_valid_b       (info_valid_b),
        .info_alias         (info_alias),
        .read_address       (read_address),
        .read_data          (read_data)
    );

    // FAN-OUT
    wire [11:0]  cell_valid;
    wire [119:0] cell_address;
    wire [143:0] cell_r_i;
    wire [143:0] cell_r_q;
    wire [71:0]  cell_tag;
    wire [11:0]  cell_restart;
    wire [11:0]  cell_product_valid;
    wire [143:0] cell_x_i;
    wire [143:0] cell_x_q;

    fanout distribution (
        .clk                (clk),
        .rst                (rst),
        .tick               (tick),
        .tick_seated        (tick_seated),
        .corr_valid         (corr_valid),
        .corr_source        (corr_source),
        .corr_j             (corr_j),
        .corr_p             (corr_p),
        .corr_r_i           (corr_r_i),
        .corr_r_q           (corr_r_q),
        .corr_store_block   (corr_store_block),
        .corr_bank          (corr_bank),
        .corr_tag           (corr_tag),
        .corr_restart       (corr_restart),
        .corr_product_valid (corr_product_valid),
        .corr_select_number (corr_select_number),
        .info_block         (info_block),
        .info_filled        (info_filled),
        .info_epoch         (info_epoch),
        .info_select_number (info_select_number),
        .info_valid_a       (info_valid_a),
        .info_valid_b       (info_valid_b),
        .info_alias         (info_alias),
        .read_address       (read_address),
        .read_data          (read_data),
        .cnt_req            (cnt_req),
        .cnt_addr           (cnt_addr),
        .cnt_ack            (cnt_ack),
        .cnt_data           (cnt_data),
        .cell_valid         (cell_valid),
        .cell_address       (cell_address),
        .cell_r_i           (cell_r_i),
        .cell_r_q           (cell_r_q),
        .cell_tag           (cell_tag),
        .cell_restart       (cell_restart),
        .cell_product_valid (cell_product_valid),
        .cell_x_i           (cell_x_i),
        .cell_x_q           (cell_x_q)
    );

    // READOUT REQUEST
    // One readout is in flight at a time. A request for a cell above 11 is
    // answered with zeros so that the register bus never waits forever.
    reg        rd_busy;
    reg        rd_none;
    reg [11:0] cell_rd_req;
    reg [9:0]  cell_rd_address;

    wire [11:0] cell_rd_ack;
    wire [89:0] cell_rd_word [0:11];

    reg         group_ack;
    reg [359:0] group_word;            // one word per group of three cells

    always @(posedge clk) begin
        cell_rd_req <= 12'd0;
        rd_none     <= 1'b0;
        if (rst) begin
            rd_busy <= 1'b0;
        end else if (rd_req & ~rd_busy) begin
            rd_busy         <= 1'b1;
            rd_none         <= (rd_cell >= 4'd12);
            cell_rd_req     <= (rd_cell < 4'd12) ? 12'd1 << rd_cell : 12'd0;
            cell_rd_address <= {rd_bank, rd_j, rd_m};
        end else if (group_ack | rd_none) begin
            rd_busy <= 1'b0;
        end
    end

    // CELLS
    genvar c;
    generate
        for (c = 0; c < 12; c = c + 1) begin : path
            corr_cell unit (
                .clk              (clk),
                .rst              (rst),
                .in_valid         (cell_valid[c]),
                .in_address       (cell_address[10 * c +: 10]),
                .in_r_i           (cell_r_i[12 * c +: 12]),
                .in_r_q           (cell_r_q[12 * c +: 12]),
                .in_x_i           (cell_x_i[12 * c +: 12]),
                .in_x_q           (cell_x_q[12 * c +: 12]),
                .in_tag           (cell_tag[6 * c +: 6]),
                .in_restart       (cell_restart[c]),
                .in_product_valid (cell_product_valid[c]),
                .rd_req           (cell_rd_req[c]),
                .rd_address       (cell_rd_address),
                .rd_ack           (cell_rd_ack[c]),
                .rd_word          (cell_rd_word[c])
            );
        end
    endgenerate

    // READOUT RETURN
    // Only the cell that acknowledges passes its word, so the words of a
    // group of three are or-ed in one cycle and the four groups in the next.
    integer g;

    always @(posedge clk) begin
        group_ack <= (|cell_rd_ack) & ~rst;
        for (g = 0; g < 4; g = g + 1)
            group_word[90 * g +: 90] <= (cell_rd_word[3 * g]     & {90{cell_rd_ack[3 * g]}}) |
                                        (cell_rd_word[3 * g + 1] & {90{cell_rd_ack[3 * g + 1]}}) |
                                        (cell_rd_word[3 * g + 2] & {90{cell_rd_ack[3 * g + 2]}});
    end

    wire [89:0] selected_word = group_word[89:0] | group_word[179:90] | group_word[269:180] | group_word[359:270];

    always @(posedge clk) begin
        rd_ack <= (group_ack | rd_none) & ~rst;
        if (rst | rd_none) begin
            rd_tag <= 6'd0;
            rd_re  <= 42'd0;
            rd_im  <= 42'd0;
        end else if (group_ack) begin
            rd_tag <= selected_word[89:84];
            rd_re  <= selected_word[83:42];
            rd_im  <= selected_word[41:0];
        end
    end

    // CONFIGURATION COPY
    // Kept apart from the other units' copies so that no single flop fans
    // out across the device.
    reg [2:0] ring_size_m1_copy;

    (* keep *)
    always @(posedge clk)
        ring_size_m1_copy <= ring_size_m1;

    // BANK COMPLETION
    // The bank of second S is complete at tick (S + 1, 4N - 1) and is valid
    // until the first tick of S + 2. A second is disturbed when the tick bus
    // says so, or when it did not run on into the next second (a jump). A
    // second entered anywhere but at block 0 (a reset or seating inside it) is
    // never reported, because part of it was not integrated. The epoch
    // reported is that of the second's own latest tick, which its words carry,
    // because a jump can change the epoch before the bank completes.
    wire [4:0] complete_delay = {ring_size_m1_copy, 2'b11};

    reg        second_known;
    reg [31:0] second_current;
    reg [31:0] second_following;
    reg        current_disturbed;
    reg [3:0]  current_epoch;
    reg [3:0]  pending_epoch;
    reg        current_whole;
    reg        pending_whole;
    reg        last_seen;
    reg        pending;
    reg [31:0] pending_second;
    reg        pending_disturbed;
    reg [4:0]  pending_count;

    // Tick comparisons, one cycle ahead
    reg        tick_d;
    reg [31:0] second_d;
    reg        same_second_d;
    reg        following_second_d;
    reg        first_block_d;
    reg        last_block_d;
    reg        disturbed_d;
    reg [3:0]  epoch_d;

    always @(posedge clk) begin
        tick_d             <= tick & tick_seated & ~rst;
        second_d           <= tick_second;
        same_second_d      <= (tick_second == second_current);
        following_second_d <= (tick_second == second_following);
        first_block_d      <= (tick_block == 18'd0);
        last_block_d       <= tick_last_block;
        disturbed_d        <= tick_disturbed;
        epoch_d            <= tick_epoch;
    end

    wire new_second = ~second_known | ~same_second_d;
    wire continuous = second_known & last_seen & following_second_d & first_block_d;

    always @(posedge clk) begin
        if (rst) begin
            second_known       <= 1'b0;
            pending            <= 1'b0;
            complete_valid     <= 1'b0;
            complete_second    <= 32'd0;
            complete_disturbed <= 1'b0;
            complete_bank      <= 1'b0;
            complete_epoch     <= 4'd0;
        end else if (tick_d) begin
            last_seen     <= last_block_d;
            current_epoch <= epoch_d;
            if (new_second) begin
                second_known      <= 1'b1;
                second_current    <= second_d;
                second_following  <= second_d + 32'd1;
                current_disturbed <= disturbed_d | (second_known & ~continuous);
                current_whole     <= first_block_d;
                pending           <= second_known;
                pending_whole     <= current_whole;
                pending_second    <= second_current;
                pending_disturbed <= current_disturbed | ~continuous;
                pending_epoch     <= current_epoch;
                pending_count     <= complete_delay;
                complete_valid    <= 1'b0;
            end else begin
                current_disturbed <= current_disturbed | disturbed_d;
                if (pending) begin
                    pending_count <= pending_count - 5'd1;
                    if (pending_count == 5'd1) begin
                        pending            <= 1'b0;
                    end
                    if (pending_count == 5'd1 && pending_whole) begin
                        complete_valid     <= 1'b1;
                        complete_second    <= pending_second;
                        complete_disturbed <= pending_disturbed;
                        complete_bank      <= pending_second[0];
                        complete_epoch     <= pending_epoch;
                    end
                end
            end
        end
    end

endmodule
