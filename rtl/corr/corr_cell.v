// Correlator cell: one local path against the ring columns, accumulated in block RAM.
`default_nettype none

module corr_cell (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    input  wire [9:0]   in_address,        // {bank, subband, column}
    input  wire [11:0]  in_r_i,
    input  wire [11:0]  in_r_q,
    input  wire [11:0]  in_x_i,
    input  wire [11:0]  in_x_q,
    input  wire [5:0]   in_tag,
    input  wire         in_restart,        // block of the entry restarts its bank
    input  wire         in_product_valid,

    input  wire         rd_req,
    input  wire [9:0]   rd_address,
    output wire         rd_ack,
    output wire [89:0]  rd_word            // {tag, re, im}, valid with rd_ack
);

    // STAGE 0: INPUT REGISTERS
    // Every multiplier has its own pair of operand registers so that each
    // pair can be placed beside its MULT18X18D.
    reg               valid0;
    reg [9:0]         address0;
    reg [5:0]         tag0;
    reg               restart0;
    reg               product_valid0;
    reg signed [11:0] x_ii;
    reg signed [11:0] r_ii;
    reg signed [11:0] x_qq;
    reg signed [11:0] r_qq;
    reg signed [11:0] x_qi;
    reg signed [11:0] r_qi;
    reg signed [11:0] x_iq;
    reg signed [11:0] r_iq;

    // Cells fed by one fan-out copy hold identical pipeline registers. The
    // keep attribute stops synthesis from merging them across cells, which
    // would undo the fan-out tree, and from merging the operand copies.
    (* keep *)
    always @(posedge clk) begin
        valid0         <= in_valid & ~rst;
        address0       <= in_address;
        tag0           <= in_tag;
        restart0       <= in_restart;
        product_valid0 <= in_product_valid;
        x_ii           <= in_x_i;
        r_ii           <= in_r_i;
        x_qq           <= in_x_q;
        r_qq           <= in_r_q;
        x_qi           <= in_x_q;
        r_qi           <= in_r_i;
        x_iq           <= in_x_i;
        r_iq           <= in_r_q;
    end

    // READOUT REQUEST
    // A readout takes the read port in the first cycle without an entry.
    reg       rd_pending;
    reg [9:0] rd_address_r;

    wire rd_go = rd_pending & ~valid0;

    always @(posedge clk) begin
        if (rst)
            rd_pending <= 1'b0;
        else if (rd_req)
            rd_pending <= 1'b1;
        else if (rd_go)
            rd_pending <= 1'b0;

        if (rd_req)
            rd_address_r <= rd_address;
    end

    // ACCUMULATOR MEMORY
    // No word is read while a write to it is pending, so the collision
    // check is dropped and synthesis adds no bypass.
    (* no_rw_check *)
    reg [89:0] accumulators [0:1023];
    reg [89:0] read_word;
    reg        write_enable;
    reg [9:0]  write_address;
    reg [89:0] write_word;

    wire [9:0] read_address = valid0 ? address0 : rd_address_r;

    always @(posedge clk)
        read_word <= accumulators[read_address];

    always @(posedge clk)
        if (write_enable)
            accumulators[write_address] <= write_word;

    // Block RAM powers up cleared, and simulation starts the same way.
    integer k;
    initial begin
        for (k = 0; k < 1024; k = k + 1)
            accumulators[k] = 90'd0;
    end

    // STAGE 1: PARTIAL PRODUCTS
    reg               valid1;
    reg               rd1;
    reg [9:0]         address1;
    reg [5:0]         tag1;
    reg               restart1;
    reg               product_valid1;
    reg signed [23:0] product_ii;
    reg signed [23:0] product_qq;
    reg signed [23:0] product_qi;
    reg signed [23:0] product_iq;

    (* keep *)
    always @(posedge clk) begin
        valid1         <= valid0 & ~rst;
        rd1            <= rd_go & ~rst;
        address1       <= address0;
        tag1           <= tag0;
        restart1       <= restart0;
        product_valid1 <= product_valid0;
        product_ii     <= x_ii * r_ii;
        product_qq     <= x_qq * r_qq;
        product_qi     <= x_qi * r_qi;
        product_iq     <= x_iq * r_iq;
    end

    // STAGE 2: PRODUCT x conj(r) AND STORED WORD
    reg               valid2;
    reg               rd2;
    reg [9:0]         address2;
    reg [5:0]         tag2;
    reg signed [24:0] product_re;
    reg signed [24:0] product_im;
    reg [89:0]        word2;
    reg [23:0]        word_tags2;       // four copies of the stored tag
    reg [23:0]        tags2;            // four copies of tag1
    reg [3:0]         restarts2;        // four copies of restart1

    (* keep *)
    always @(posedge clk) begin
        valid2     <= valid1 & ~rst;
        rd2        <= rd1 & ~rst;
        address2   <= address1;
        tag2       <= tag1;
        word2      <= read_word;
        word_tags2 <= {4{read_word[89:84]}};
        tags2      <= {4{tag1}};
        restarts2  <= {4{restart1}};
        product_re <= product_valid1 ? {product_ii[23], product_ii} + {product_qq[23], product_qq} : 25'sd0;
        product_im <= product_valid1 ? {product_qi[23], product_qi} - {product_iq[23], product_iq} : 25'sd0;
    end

    assign rd_ack  = rd2;
    assign rd_word = word2;

    // STAGE 3: TAG CHECK
    // A word whose tag differs from the product's holds another second or
    // epoch, so it is overwritten instead of added to. So is every word
    // that a restart block reaches, whatever its tag.
    reg               valid3;
    reg [9:0]         address3;
    reg [5:0]         tag3;
    reg signed [24:0] product_re3;
    reg signed [24:0] product_im3;
    reg [41:0]        base_re;
    reg [41:0]        base_im;

    // Each quarter of the base word is cleared from its own copy of the tag
    // compare, because one compare routed to all 84 clears missed the core
    // clock on grade 7.
    wire [3:0] tag_match;

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_match
            assign tag_match[quarter] = word_tags2[6*quarter +: 6] == tags2[6*quarter +: 6] && !restarts2[quarter];
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        valid3         <= valid2 & ~rst;
        address3       <= address2;
        tag3           <= tag2;
        product_re3    <= product_re;
        product_im3    <= product_im;
        base_re[41:21] <= tag_match[3] ? word2[83:63] : 21'd0;
        base_re[20:0]  <= tag_match[2] ? word2[62:42] : 21'd0;
        base_im[41:21] <= tag_match[1] ? word2[41:21] : 21'd0;
        base_im[20:0]  <= tag_match[0] ? word2[20:0]  : 21'd0;
    end

    // STAGE 4: ACCUMULATE AND WRITE
    (* keep *)
    always @(posedge clk) begin
        write_enable  <= valid3 & ~rst;
        write_address <= address3;
        write_word    <= {tag3, base_re + {{17{product_re3[24]}}, product_re3},
                                base_im + {{17{product_im3[24]}}, product_im3}};
    end

`ifndef SYNTHESIS
    // SIMULATION CHECKS
    // The pipeline has no bypass, so a word read while an earlier entry for
    // it is still in stages 1 to 4 would lose that entry.
    always @(posedge clk) begin
        if (~rst & valid0 & ((valid1 & (address1 == address0)) |
                             (valid2 & (address2 == address0)) |
                             (valid3 & (address3 == address0)) |
                             (write_enable & (write_address == address0)))) begin
            $display("%m: word %0d touched twice within the pipeline at %0t", address0, $time);
            $stop;
        end
    end
`endif

endmodule
