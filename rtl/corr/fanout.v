// Correlator stream distribution to the twelve cells, with own samples and valid-block counts.
`default_nettype none

module fanout (
    input  wire          clk,
    input  wire          rst,

    input  wire          tick,
    input  wire          tick_seated,

    input  wire          corr_valid,
    input  wire [2:0]    corr_source,
    input  wire [1:0]    corr_j,
    input  wire [3:0]    corr_p,
    input  wire [11:0]   corr_r_i,
    input  wire [11:0]   corr_r_q,
    input  wire [4:0]    corr_store_block,
    input  wire          corr_bank,
    input  wire [5:0]    corr_tag,
    input  wire          corr_restart,
    input  wire          corr_product_valid,
    input  wire [7:0]    corr_select_number,

    output wire [4:0]    info_block,
    input  wire          info_filled,
    input  wire [3:0]    info_epoch,
    input  wire [7:0]    info_select_number,
    input  wire          info_valid_a,
    input  wire          info_valid_b,
    input  wire [7:0]    info_alias,
    output wire [7:0]    read_address,
    input  wire [143:0]  read_data,

    input  wire          cnt_req,
    input  wire [5:0]    cnt_addr,
    output reg           cnt_ack,
    output reg  [17:0]   cnt_data,

    output wire [11:0]   cell_valid,
    output wire [119:0]  cell_address,     // {bank, subband, column} per cell
    output wire [143:0]  cell_r_i,
    output wire [143:0]  cell_r_q,
    output wire [71:0]   cell_tag,
    output wire [11:0]   cell_restart,
    output reg  [11:0]   cell_product_valid,
    output reg  [143:0]  cell_x_i,
    output reg  [143:0]  cell_x_q
);

    // STAGE A: INPUT AND BLOCK INFORMATION
    reg         a_valid;
    reg [2:0]   a_source;
    reg [1:0]   a_j;
    reg [1:0]   a_alias;
    reg [3:0]   a_p;
    reg [11:0]  a_r_i;
    reg [11:0]  a_r_q;
    reg [4:0]   a_block;
    reg         a_bank;
    reg [5:0]   a_tag;
    reg         a_restart;
    reg         a_product_valid;
    reg [7:0]   a_number;
    reg         a_filled;
    reg [3:0]   a_epoch;
    reg [7:0]   a_own_number;
    reg         a_own_a;
    reg         a_own_b;

    assign info_block = corr_store_block;

    always @(posedge clk) begin
        a_valid         <= corr_valid & tick_seated & ~rst;
        a_source        <= corr_source;
        a_j             <= corr_j;
        a_alias         <= info_alias[2 * corr_j +: 2];
        a_p             <= corr_p;
        a_r_i           <= corr_r_i;
        a_r_q           <= corr_r_q;
        a_block         <= corr_store_block;
        a_bank          <= corr_bank;
        a_tag           <= corr_tag;
        a_restart       <= corr_restart;
        a_product_valid <= corr_product_valid;
        a_number        <= corr_select_number;
        a_filled        <= info_filled;
        a_epoch         <= info_epoch;
        a_own_number    <= info_select_number;
        a_own_a         <= info_valid_a;
        a_own_b         <= info_valid_b;
    end

    // OWN SAMPLE READ
    // A new (block, subband) reads its pol 0 word at once and its pol 1 word
    // in the next cycle, so the key may change at most every second entry.
    reg        key_valid;
    reg [4:0]  key_block;
    reg [1:0]  key_j;
    reg [1:0]  key_alias;
    reg        pol1_pending;

    wire key_change = a_valid & (~key_valid | (a_block != key_block) | (a_j != key_j));

    assign read_address = pol1_pending ? {key_block, key_alias, 1'b1} : {a_block, a_alias, 1'b0};

    always @(posedge clk) begin
        if (rst)
            key_valid <= 1'b0;
        else if (key_change)
            key_valid <= 1'b1;
        else if (tick)
            key_valid <= 1'b0;

        if (key_change) begin
            key_block <= a_block;
            key_j     <= a_j;
            key_alias <= a_alias;
        end

        pol1_pending <= key_change & ~rst;
    end

    // STAGE B: COLUMN AND PRODUCT VALIDITY
    // The own block counts as stored only when its slot was filled while
    // seated in the current epoch, because a jump or reset since then means
    // the slot holds another block.
    wire own_ok = a_filled & (a_epoch == a_tag[5:2]) & (a_own_number == a_number);

    reg         b_valid;
    reg         b_key_change;
    reg [2:0]   b_source;
    reg [1:0]   b_j;
    reg [6:0]   b_m;
    reg         b_half;
    reg [11:0]  b_r_i;
    reg [11:0]  b_r_q;
    reg         b_bank;
    reg [5:0]   b_tag;
    reg         b_restart;
    reg         b_valid_a;
    reg         b_valid_b;
    reg         b_count_event;

    always @(posedge clk) begin
        b_valid       <= a_valid & ~rst;
        b_key_change  <= key_change;
        b_source      <= a_source;
        b_j           <= a_j;
        b_m           <= {1'b0, a_source, 3'd0} + {2'd0, a_source, 2'd0} + {3'd0, a_p};
        b_half        <= (a_p >= 4'd6);
        b_r_i         <= a_r_i;
        b_r_q         <= a_r_q;
        b_bank        <= a_bank;
        b_tag         <= a_tag;
        b_restart     <= a_restart;
        b_valid_a     <= a_product_valid & own_ok & a_own_a;
        b_valid_b     <= a_product_valid & own_ok & a_own_b;
        b_count_event <= a_valid & ~rst & (a_j == 2'd0) & ((a_p == 4'd0) | (a_p == 4'd6));
    end

    // VALID-BLOCK COUNTS
    // One word per (bank, source, source half) holds the tag and the counts
    // of both own halves, updated at the first entry of each half of a group.
    // The update takes three cycles (address, read, add), which is safe
    // because updates come at least six entries apart.
    reg [41:0] counts [0:31];          // {tag, own half 1, own half 0}

    reg        cnt_pending;
    reg [5:0]  cnt_addr_r;
    wire       cnt_go = cnt_pending & ~b_count_event;

    reg        count_event1;
    reg        count_read1;
    reg        count_half1;
    reg [4:0]  count_address1;
    reg [5:0]  count_tag1;
    reg        count_clear1;
    reg        count_inc_a1;
    reg        count_inc_b1;

    always @(posedge clk) begin
        count_event1   <= b_count_event & ~rst;
        count_read1    <= cnt_go & ~rst;
        count_half1    <= cnt_addr_r[0];
        count_address1 <= b_count_event ? {b_bank, b_source, b_half} : cnt_addr_r[5:1];
        count_tag1     <= b_tag;
        count_clear1   <= b_count_event & b_restart;
        count_inc_a1   <= b_valid_a;
        count_inc_b1   <= b_valid_b;
    end

    reg        count_event2;
    reg        count_read2;
    reg        count_half2;
    reg [4:0]  count_address2;
    reg [5:0]  count_tag2;
    reg        count_inc_a2;
    reg        count_inc_b2;
    reg [41:0] count_word2;

    always @(posedge clk) begin
        count_event2   <= count_event1 & ~rst;
        count_read2    <= count_read1 & ~rst;
        count_half2    <= count_half1;
        count_address2 <= count_address1;
        count_tag2     <= count_tag1;
        count_inc_a2   <= count_inc_a1;
        count_inc_b2   <= count_inc_b1;
        count_word2    <= count_clear1 ? 42'd0 : counts[count_address1];
    end

    // A restart block's update starts from a cleared word, whatever its
    // tag, which keeps the restart out of the tag compare in front of the
    // adders.
    wire        count_tag_same = (count_word2[41:36] == count_tag2);
    wire [17:0] count_new_a = (count_tag_same ? count_word2[17:0]  : 18'd0) + {17'd0, count_inc_a2};
    wire [17:0] count_new_b = (count_tag_same ? count_word2[35:18] : 18'd0) + {17'd0, count_inc_b2};

    reg        count_write;
    reg [4:0]  count_write_address;
    reg [41:0] count_write_data;

    always @(posedge clk) begin
        count_write         <= count_event2 & ~rst;
        count_write_address <= count_address2;
        count_write_data    <= {count_tag2, count_new_b, count_new_a};
    end

    always @(posedge clk)
        if (count_write)
            counts[count_write_address] <= count_write_data;

    integer k;
    initial begin
        for (k = 0; k < 32; k = k + 1)
            counts[k] = 42'd0;
    end

    // Count read in a cycle without an update
    wire count_busy = cnt_pending | count_read1 | count_read2;

    always @(posedge clk) begin
        if (rst) begin
            cnt_pending <= 1'b0;
            cnt_ack     <= 1'b0;
            cnt_data    <= 18'd0;
        end else begin
            cnt_ack <= count_read2;
            if (count_read2)
                cnt_data <= count_half2 ? count_word2[35:18] : count_word2[17:0];
            if (cnt_go)
                cnt_pending <= 1'b0;
            else if (cnt_req & ~count_busy)
                cnt_pending <= 1'b1;
            if (cnt_req & ~count_busy)
                cnt_addr_r <= cnt_addr;
        end
    end

    // STAGE C: POL 0 WORD
    reg         c_valid;
    reg [9:0]   c_address;
    reg [11:0]  c_r_i;
    reg [11:0]  c_r_q;
    reg [5:0]   c_tag;
    reg         c_restart;
    reg         c_valid_a;
    reg         c_valid_b;
    reg [143:0] word;

    always @(posedge clk) begin
        c_valid      <= b_valid & ~rst;
        c_address    <= {b_bank, b_j, b_m};
        c_r_i        <= b_r_i;
        c_r_q        <= b_r_q;
        c_tag        <= b_tag;
        c_restart    <= b_restart;
        c_valid_a    <= b_valid_a;
        c_valid_b    <= b_valid_b;
        word         <= read_data;
    end

    // STAGE D: POL 1 WORD
    reg         d_valid;
    reg [9:0]   d_address;
    reg [11:0]  d_r_i;
    reg [11:0]  d_r_q;
    reg [5:0]   d_tag;
    reg         d_restart;
    reg         d_valid_a;
    reg         d_valid_b;

    always @(posedge clk) begin
        d_valid      <= c_valid & ~rst;
        d_address    <= c_address;
        d_r_i        <= c_r_i;
        d_r_q        <= c_r_q;
        d_tag        <= c_tag;
        d_restart    <= c_restart;
        d_valid_a    <= c_valid_a;
        d_valid_b    <= c_valid_b;
    end

    // STAGE E: PER-CELL OUTPUTS
    // Each group of three cells has its own copy of the broadcast fields and
    // of the key-change enables, and the keep attribute stops synthesis from
    // merging the copies. Cell c takes lane c / 2 of the word of pol c % 2,
    // and holds it until the next key change reaches this stage.
    genvar g;
    genvar c;
    generate
        for (g = 0; g < 4; g = g + 1) begin : copy
            reg        key_change_c;
            reg        key_change_d;
            reg        valid;
            reg [9:0]  address;
            reg [11:0] r_i;
            reg [11:0] r_q;
            reg [5:0]  tag;
            reg        restart;

            (* keep *)
            always @(posedge clk) begin
                key_change_c <= b_key_change;
                key_change_d <= key_change_c;
                valid        <= d_valid & ~rst;
                address      <= d_address;
                r_i          <= d_r_i;
                r_q          <= d_r_q;
                tag          <= d_tag;
                restart      <= d_restart;
            end

            assign cell_valid[3 * g +: 3]     = {3{valid}};
            assign cell_address[30 * g +: 30] = {3{address}};
            assign cell_r_i[36 * g +: 36]     = {3{r_i}};
            assign cell_r_q[36 * g +: 36]     = {3{r_q}};
            assign cell_tag[18 * g +: 18]     = {3{tag}};
            assign cell_restart[3 * g +: 3]   = {3{restart}};

            for (c = 3 * g; c < 3 * g + 3; c = c + 1) begin : lane
                reg [11:0] hold_i;
                reg [11:0] hold_q;

                always @(posedge clk) begin
                    cell_product_valid[c] <= (c < 6) ? d_valid_a : d_valid_b;
                    if (c % 2 == 0) begin
                        if (key_change_c) begin
                            hold_i <= word[72 + 12 * (c / 2) +: 12];
                            hold_q <= word[12 * (c / 2) +: 12];
                        end
                        if (key_change_d) begin
                            cell_x_i[12 * c +: 12] <= hold_i;
                            cell_x_q[12 * c +: 12] <= hold_q;
                        end
                    end else if (key_change_d) begin
                        cell_x_i[12 * c +: 12] <= word[72 + 12 * (c / 2) +: 12];
                        cell_x_q[12 * c +: 12] <= word[12 * (c / 2) +: 12];
                    end
                end
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // SIMULATION CHECKS
    always @(posedge clk) begin
        if (~rst & key_change & pol1_pending) begin
            $display("%m: own sample key changed in consecutive entries at %0t", $time);
            $stop;
        end
        if (~rst & count_event1 & ((count_event2 & (count_address2 == count_address1)) |
                                   (count_write & (count_write_address == count_address1)))) begin
            $display("%m: valid-block count updated twice within its pipeline at %0t", $time);
            $stop;
        end
    end
`endif

endmodule
