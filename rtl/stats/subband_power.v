// Subband power of every local path and slot, summed over the second in two tagged banks.
`default_nettype none

module subband_power (
    input  wire         clk,
    input  wire         rst,

    // TICK BUS
    input  wire         tick,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  tick_second,        // only the low two bits form the tag
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   tick_epoch,
    input  wire         tick_seated,
    input  wire         tick_restart,

    // SAMPLE ISSUE
    input  wire         issue_valid,
    input  wire [8:0]   issue_index,        // 2 slot + pol
    input  wire [71:0]  issue_i,
    input  wire [71:0]  issue_q,

    // READOUT
    input  wire         rd_req,
    input  wire         rd_unit,
    input  wire         rd_bank,
    input  wire [11:0]  rd_index,           // 192 path + slot
    output reg          rd_ack,
    output reg  [56:0]  rd_data,
    output reg  [5:0]   rd_tag
);

    localparam LANES = 6;

    // BLOCK CONTEXT
    // The tick stores the context of the block that it opens, and the first
    // issue cycle takes it over, so a tick may come before the previous
    // block has finished issuing.
    reg       next_seated;
    reg       next_bank;
    reg [5:0] next_tag;
    reg       next_restart;
    reg       block_seated;
    reg       block_bank;
    reg [5:0] block_tag;
    reg       block_restart;

    wire       issue_first = issue_valid && issue_index == 9'd0;
    wire       use_seated  = issue_first ? next_seated : block_seated;
    wire       use_bank    = issue_first ? next_bank : block_bank;
    wire [5:0] use_tag     = issue_first ? next_tag : block_tag;
    wire       use_restart = issue_first ? next_restart : block_restart;

    always @(posedge clk) begin
        if (rst) begin
            next_seated   <= 1'b0;
            next_restart  <= 1'b0;
            block_seated  <= 1'b0;
            block_restart <= 1'b0;
        end else begin
            if (tick) begin
                next_seated  <= tick_seated;
                next_bank    <= tick_second[0];
                next_tag     <= {tick_epoch, tick_second[1:0]};
                next_restart <= tick_restart;
            end
            if (issue_first) begin
                block_seated  <= next_seated;
                block_bank    <= next_bank;
                block_tag     <= next_tag;
                block_restart <= next_restart;
            end
        end
    end

    // ISSUE PIPELINE CONTROL
    reg       s0_valid, s1_valid, s2_valid, s3_valid;
    reg [9:0] s0_address, s1_address, s2_address, s3_address;
    reg [5:0] s0_tag, s1_tag, s2_tag, s3_tag;
    reg       s0_restart, s1_restart, s2_restart;

    always @(posedge clk) begin
        s0_valid <= !rst && issue_valid && use_seated;
        s1_valid <= !rst && s0_valid;
        s2_valid <= !rst && s1_valid;
        s3_valid <= !rst && s2_valid;

        s0_address <= {use_bank, issue_index};
        s1_address <= s0_address;
        s2_address <= s1_address;
        s3_address <= s2_address;

        s0_tag <= use_tag;
        s1_tag <= s0_tag;
        s2_tag <= s1_tag;
        s3_tag <= s2_tag;

        s0_restart <= use_restart;
        s1_restart <= s0_restart;
        s2_restart <= s1_restart;
    end

    // READOUT REQUEST
    // A read uses the memory read port only while the issue pipeline is
    // empty, so it never meets a write to the same word.
    reg        read_pending;
    reg [2:0]  read_lane;
    reg [9:0]  read_address;
    reg        read_fetch;
    reg        read_fetched;
    reg [2:0]  read_lane_fetched;

    wire       pipeline_busy = s0_valid || s1_valid || s2_valid || s3_valid;
    wire       read_go       = read_pending && !pipeline_busy;

    // 192 path + slot split by the upper six bits, which count 64-slot
    // thirds: path in bits 5:2, third in bits 1:0. A table rather than a
    // divide by three, which took 4.9 ns of logic on grade 8.
    function [5:0] split;
        input [5:0] thirds;
        begin
            case (thirds)
                6'd0: split = {4'd0, 2'd0};  6'd1: split = {4'd0, 2'd1};  6'd2: split = {4'd0, 2'd2};
                6'd3: split = {4'd1, 2'd0};  6'd4: split = {4'd1, 2'd1};  6'd5: split = {4'd1, 2'd2};
                6'd6: split = {4'd2, 2'd0};  6'd7: split = {4'd2, 2'd1};  6'd8: split = {4'd2, 2'd2};
                6'd9: split = {4'd3, 2'd0};  6'd10: split = {4'd3, 2'd1};  6'd11: split = {4'd3, 2'd2};
                6'd12: split = {4'd4, 2'd0};  6'd13: split = {4'd4, 2'd1};  6'd14: split = {4'd4, 2'd2};
                6'd15: split = {4'd5, 2'd0};  6'd16: split = {4'd5, 2'd1};  6'd17: split = {4'd5, 2'd2};
                6'd18: split = {4'd6, 2'd0};  6'd19: split = {4'd6, 2'd1};  6'd20: split = {4'd6, 2'd2};
                6'd21: split = {4'd7, 2'd0};  6'd22: split = {4'd7, 2'd1};  6'd23: split = {4'd7, 2'd2};
                6'd24: split = {4'd8, 2'd0};  6'd25: split = {4'd8, 2'd1};  6'd26: split = {4'd8, 2'd2};
                6'd27: split = {4'd9, 2'd0};  6'd28: split = {4'd9, 2'd1};  6'd29: split = {4'd9, 2'd2};
                6'd30: split = {4'd10, 2'd0};  6'd31: split = {4'd10, 2'd1};  6'd32: split = {4'd10, 2'd2};
                6'd33: split = {4'd11, 2'd0};  6'd34: split = {4'd11, 2'd1};  6'd35: split = {4'd11, 2'd2};
                default: split = 6'b111100;
            endcase
        end
    endfunction

    // The request is registered first, because the divide by three behind
    // it does not fit in one core cycle from the register block's flops.
    reg        request_valid;
    reg        request_bank;
    reg [11:0] request_index;

    always @(posedge clk) begin
        request_valid <= !rst && rd_req && !rd_unit;
        request_bank  <= rd_bank;
        request_index <= rd_index;
    end

    // The divide itself takes a second stage of its own.
    reg        split_valid;
    reg        split_bank;
    reg [5:0]  split_slot;
    reg [5:0]  request_split;

    always @(posedge clk) begin
        split_valid   <= !rst && request_valid;
        split_bank    <= request_bank;
        split_slot    <= request_index[5:0];
        request_split <= split(request_index[11:6]);
    end

    wire [3:0] request_path  = request_split[5:2];
    wire [1:0] request_third = request_split[1:0];

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else if (split_valid && !read_pending) begin
            read_pending <= 1'b1;
            read_lane    <= request_path[3:1];
            read_address <= {split_bank, request_third, split_slot, request_path[0]};
        end else if (read_go) begin
            read_pending <= 1'b0;
        end

        read_fetch        <= !rst && read_go;
        read_fetched      <= !rst && read_fetch;
        read_lane_fetched <= read_lane;
    end

    wire [9:0] memory_read_address = s0_valid ? s0_address : read_address;

    // LANES
    wire [46:0] lane_word [0:LANES-1];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            reg        [11:0] s0_i, s0_q;
            wire       [23:0] s1_square_i, s1_square_q;
            reg        [46:0] s1_word;
            reg        [46:0] s2_word;
            reg        [23:0] s2_power;
            reg        [40:0] s3_sum;

            // Word: tag in bits 46:41, power in bits 40:0. Configuration
            // loads zero, which is tag 0.
            (* no_rw_check *)
            reg [46:0] memory [0:1023];
            integer    word;

            initial
                for (word = 0; word < 1024; word = word + 1)
                    memory[word] = 47'd0;

            // Own input flops beside the multipliers. They load only on
            // issue cycles, because keep alone still lets synthesis merge
            // the plain copies of the other units on the issue stream into
            // them, and the merged flop then sits far from here.
            (* keep *)
            always @(posedge clk)
                if (issue_valid) begin
                    s0_i <= issue_i[12*lane +: 12];
                    s0_q <= issue_q[12*lane +: 12];
                end

            // SQUARE AND READ
            // The squares come from the multipliers' output registers.
            mult_square #(.WIDTH (12)) square_i (.clk (clk), .value (s0_i), .square (s1_square_i));
            mult_square #(.WIDTH (12)) square_q (.clk (clk), .value (s0_q), .square (s1_square_q));

            always @(posedge clk)
                s1_word <= memory[memory_read_address];

            // The memory output is registered once more before the adder,
            // because its clock-to-out leaves too little of the cycle.
            always @(posedge clk) begin
                s2_word  <= s1_word;
                s2_power <= s1_square_i + s1_square_q;
            end

            // ADD OR RESTART, WRITE
            wire tag_match = s2_word[46:41] == s2_tag && !s2_restart;

            always @(posedge clk)
                s3_sum <= tag_match ? s2_word[40:0] + {17'd0, s2_power} : {17'd0, s2_power};

            always @(posedge clk)
                if (s3_valid)
                    memory[s3_address] <= {s3_tag, s3_sum};

            assign lane_word[lane] = s2_word;
        end
    endgenerate

    // READOUT RESPONSE
    wire [46:0] read_word = read_lane_fetched < 3'd6 ? lane_word[read_lane_fetched] : 47'd0;

    always @(posedge clk) begin
        rd_ack <= !rst && read_fetched;
        if (read_fetched) begin
            rd_data <= {16'd0, read_word[40:0]};
            rd_tag  <= read_word[46:41];
        end
    end

endmodule

`default_nettype wire
